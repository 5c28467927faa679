#!/usr/bin/env python3
"""Figures of the metal-only ECO against its start: spares, rerouted nets, wire by layer, cells."""
import collections
import pathlib
import re
import sys

FUNCTIONS = {
    "INVx2": "Y = !A", "INVx4": "Y = !A", "BUFx2": "Y = A", "BUFx4": "Y = A",
    "NAND2x1": "Y = !(A & B)", "NOR2x1": "Y = !(A | B)",
    "AOI21x1": "Y = !(A1 & A2 | B)", "OAI21x1": "Y = !((A1 | A2) & B)",
    "AOI22x1": "Y = !(A1 & A2 | B1 & B2)", "OAI22x1": "Y = !((A1 | A2) & (B1 | B2))",
    "AO22x1": "Y = A1 & A2 | B1 & B2", "SDFHx1": "flop",
}


def sections(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for name, master, place in re.findall(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", place)
        components[name] = (master, placed.groups() if placed else None)
    nets = {}
    body = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S)[1]
    for statement in body.split(" ;\n")[:-1]:
        statement = statement.strip()
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        nets[name] = (pins, " ".join(routing.split()))
    return units, components, nets


def wire(routing):
    """Length of the segments on each layer, in database units, and the vias of each name."""
    lengths, vias = collections.Counter(), collections.Counter()
    for path in re.split(r"\s*NEW\s+", routing):
        words = path.split()
        if not words:
            continue
        layer, point = words[0], None
        for token in re.findall(r"\( ([^)]*) \)|RECT|(\S+)", " ".join(words[1:])):
            numbers, word = token if isinstance(token, tuple) else (token, "")
            if numbers:
                values = numbers.split()
                if len(values) == 4:
                    continue
                here = tuple(point[index] if value == "*" else int(value) for index, value in enumerate(values[:2]))
                if point is not None:
                    lengths[layer] += abs(here[0] - point[0]) + abs(here[1] - point[1])
                point = here
            elif word and word.startswith("VIA"):
                vias[word] += 1
    return lengths, vias


def shapes(routing):
    """Every segment, patch and via of a net's wiring, on each layer that it draws."""
    found = collections.defaultdict(set)
    for path in re.split(r"\s*NEW\s+", routing):
        words = path.split()
        if not words:
            continue
        layer, point, rect = words[0], None, False
        for token in re.findall(r"\( [^)]* \)|RECT|\S+", " ".join(words[1:])):
            if token == "RECT":
                rect = True
            elif token.startswith("("):
                values = token.strip("() ").split()
                if rect:
                    found[layer].add(("patch", point, tuple(map(int, values))))
                    rect = False
                    continue
                here = tuple(point[index] if value == "*" else int(value) for index, value in enumerate(values[:2]))
                if point is not None:
                    found[layer].add(("wire",) + tuple(sorted((point, here))))
                point = here
            elif token.startswith("VIA"):
                bottom, top = int(token[3]), int(token[4])
                for name in (f"M{bottom}", f"V{bottom}", f"M{top}"):
                    found[name].add((token, point))
                layer = f"M{top}" if layer == f"M{bottom}" else f"M{bottom}"
    return found


def main(work, start, final):
    work = pathlib.Path(work)
    units, old_cells, old_nets = sections(start)
    _, new_cells, new_nets = sections(final)

    print("Metal-only ECO against release 1.3's final DEF")
    print()
    print("spares used (label, cell, master, group, function, um from the cell it goes beside)")
    for line in (work / "spares_used.txt").read_text().split("\n"):
        if line.startswith("spare "):
            _, label, cell, master, group, distance, near = line.split()
            function = FUNCTIONS.get(master.split("_")[0], "")
            print(f"  {label:14s} {cell:26s} {master:20s} {group:10s} {function:26s} {distance:>6s} from {near}")
    print()

    added = sorted(new_cells.keys() - old_cells.keys())
    removed = sorted(old_cells.keys() - new_cells.keys())
    common = old_cells.keys() & new_cells.keys()
    resized = sorted(name for name in common if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in common if old_cells[name][1] != new_cells[name][1])
    for label, names in (("cells added", added), ("cells removed", removed), ("cells resized", resized), ("cells moved", moved)):
        print(f"{label:15s} {len(names)}" + (f"  ({' '.join(names[:8])})" if names else ""))
    print()

    changed = sorted(name for name in old_nets.keys() | new_nets.keys() if old_nets.get(name) != new_nets.get(name))
    rerouted = [name for name in changed if old_nets.get(name, ((), ""))[1] != new_nets.get(name, ((), ""))[1]]
    print(f"nets with other pins or wiring: {len(changed)}; rerouted: {len(rerouted)}")
    total_old, total_new = collections.Counter(), collections.Counter()
    vias_old, vias_new = collections.Counter(), collections.Counter()
    for name in rerouted:
        lengths, vias = wire(old_nets.get(name, ((), ""))[1])
        total_old.update(lengths)
        vias_old.update(vias)
        lengths, vias = wire(new_nets.get(name, ((), ""))[1])
        total_new.update(lengths)
        vias_new.update(vias)
        print(f"  {name}")
    print()
    print("wire of the rerouted nets by layer (um): release 1.3, release 1.4, added")
    for layer in sorted(total_old.keys() | total_new.keys(), key=lambda name: int(name[1:])):
        before, after = total_old[layer] / units, total_new[layer] / units
        print(f"  {layer:4s} {before:9.2f} {after:9.2f} {after - before:+9.2f}")
    before, after = sum(total_old.values()) / units, sum(total_new.values()) / units
    print(f"  all  {before:9.2f} {after:9.2f} {after - before:+9.2f}")
    print("shapes of the rerouted nets by layer: new, gone")
    old_shapes, new_shapes = collections.defaultdict(set), collections.defaultdict(set)
    for name in rerouted:
        for layer, found in shapes(old_nets.get(name, ((), ""))[1]).items():
            old_shapes[layer] |= found
        for layer, found in shapes(new_nets.get(name, ((), ""))[1]).items():
            new_shapes[layer] |= found
    order = {f"M{level}": 2 * level for level in range(1, 10)} | {f"V{level}": 2 * level + 1 for level in range(0, 10)}
    for layer in sorted(old_shapes.keys() | new_shapes.keys(), key=lambda name: order.get(name, 99)):
        print(f"  {layer:4s} {len(new_shapes[layer] - old_shapes[layer]):5d} {len(old_shapes[layer] - new_shapes[layer]):5d}")
    outside = [line for line in (work / "m1_outside.txt").read_text().splitlines() if line.strip()]
    reshaped = [line for line in (work / "reshaped.txt").read_text().splitlines() if line.strip()]
    print(f"M1 shapes of the rerouted nets outside the pins they join: {len(outside)}")
    print(f"old shapes of the rerouted nets that the router reshaped: {len(reshaped)}")
    masks = (work / "masks.txt").read_text().splitlines()
    print(f"masks that differ from release 1.3's GDS ({masks[0]} um): {masks[1].removeprefix('changed ') or 'none'}")
    print("vias of the rerouted nets: release 1.3, release 1.4")
    for via in sorted(vias_old.keys() | vias_new.keys()):
        print(f"  {via:8s} {vias_old[via]:5d} {vias_new[via]:5d}")
    print()

    for label, name in (("release 1.3", "timing_start.txt"), ("release 1.4", "timing.txt")):
        timing = work / name
        if not timing.exists():
            print(f"timing of {label}: no report ({name} missing)")
            return 1
        print(f"timing of {label} (the flow's extraction)")
        for line in timing.read_text().splitlines():
            print("  " + line.removeprefix("timing "))
        print()
    return 1 if added or removed or resized or moved else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
