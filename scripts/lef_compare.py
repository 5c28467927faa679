#!/usr/bin/env python3
# lef_compare.py [--supply same] [--pins listed] OLD.lef NEW.lef
import argparse
import collections
import re
import statistics
import sys

EDGES = ("north", "south", "west", "east")


def read(path):
    size = None
    pins = {}
    rects = {}
    uses = {}
    obstructions = collections.defaultdict(set)
    name = None
    layer = None
    in_obs = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if in_obs:
                if words[0] == "END":
                    in_obs = False
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    obstructions[layer].add(" ".join(words))
            elif words[0] == "SIZE" and size is None:
                size = " ".join(words[1:])
            elif words[0] == "OBS" and name is None:
                in_obs = True
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
                rects[name] = []
            elif name and words[0] == "USE":
                uses[name] = words[1].rstrip(";")
            elif name and words[0] in ("LAYER", "RECT", "POLYGON"):
                pins[name].append(" ".join(words))
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    rects[name].append((layer, *map(float, words[1:5])))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    if size is None or not pins:
        sys.exit(f"lef_compare: no SIZE or no PIN in {path}")
    match = re.match(r"([\d.]+) BY ([\d.]+)", size)
    if not match:
        sys.exit(f"lef_compare: SIZE '{size}' unparsed in {path}")
    return size, (float(match[1]), float(match[2])), pins, rects, uses, obstructions


def place(shapes, width, height):
    """Edge, offset along it (um from the south or west end) and layers of a pin."""
    if not shapes:
        return None, None, ""
    layers = "/".join(sorted({shape[0] for shape in shapes}))
    x1 = min(shape[1] for shape in shapes)
    y1 = min(shape[2] for shape in shapes)
    x2 = max(shape[3] for shape in shapes)
    y2 = max(shape[4] for shape in shapes)
    touching = [edge for edge, touch in zip(EDGES, (y2 >= height - 1e-6, y1 <= 1e-6, x1 <= 1e-6, x2 >= width - 1e-6))
                if touch]
    if len(touching) != 1:
        return None, None, layers
    edge = touching[0]
    offset = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
    return edge, offset, layers


def pitch(offsets):
    steps = [round(b - a, 3) for a, b in zip(offsets, offsets[1:])]
    if not steps:
        return "-"
    common = collections.Counter(steps).most_common(1)[0][0]
    return f"{common:g}" if min(steps) == common else f"{common:g} (least {min(steps):g})"


def moves(changes):
    return (f"moves {min(changes):+.3f} to {max(changes):+.3f} um, mean {statistics.mean(changes):+.3f} um")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def strap_pattern(shapes):
    if not shapes:
        return "no shapes"
    layers = "/".join(sorted({shape[0] for shape in shapes}))
    vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in shapes)
    across = [((x1 + x2) / 2 if vertical else (y1 + y2) / 2) for _, x1, y1, x2, y2 in shapes]
    widths = sorted({round(x2 - x1 if vertical else y2 - y1, 3) for _, x1, y1, x2, y2 in shapes})
    along = (min(y1 if vertical else x1 for _, x1, y1, x2, y2 in shapes),
             max(y2 if vertical else x2 for _, x1, y1, x2, y2 in shapes))
    across.sort()
    axis = ("x", "y") if vertical else ("y", "x")
    return (f"{len(shapes)} {'vertical' if vertical else 'horizontal'} on {layers}, width "
            f"{'/'.join(f'{w:g}' for w in widths)}, pitch {pitch(across)}, centres {axis[0]} = {across[0]:.3f} to "
            f"{across[-1]:.3f}, {axis[1]} = {along[0]:g} to {along[1]:g}")


parser = argparse.ArgumentParser()
parser.add_argument("--supply", choices=("listed", "same"), default="listed")
parser.add_argument("--pins", choices=("same", "listed"), default="same")
parser.add_argument("old")
parser.add_argument("new")
args = parser.parse_args()

old_size, (old_width, old_height), old_pins, old_rects, old_uses, old_obs = read(args.old)
new_size, (new_width, new_height), new_pins, new_rects, new_uses, new_obs = read(args.new)
failed = 0
if old_size == new_size:
    print(f"size: {old_size} -> {new_size}: same")
elif args.pins == "same":
    print(f"size: {old_size} -> {new_size}: DIFFERS")
    failed += 1
else:
    print(f"size: {old_size} -> {new_size}: {new_width - old_width:+.3f} by {new_height - old_height:+.3f} um")

# supply pins
supply = {name for name, use in {**old_uses, **new_uses}.items() if use in ("POWER", "GROUND")}
supply_failed = 0
for name in sorted(supply):
    same = old_pins.get(name) == new_pins.get(name)
    state = "same" if same else "moved"
    lines = f"{len(old_pins.get(name, []))} -> {len(new_pins.get(name, []))} shape lines"
    if not same and args.supply == "same":
        print(f"FAIL supply pin {name}: {lines}, moved")
        supply_failed += 1
    else:
        print(f"supply pin {name}: {lines}, {state}")
    if not same:
        print(f"  old: {strap_pattern(old_rects.get(name, []))}")
        print(f"  new: {strap_pattern(new_rects.get(name, []))}")

# signal pins: shapes, edges and order
# Every port must keep its edge and its place in the order along that edge. Offsets count
# from the south end of the west and east edges and from the west end of the others.
signal_failed = 0
old_place = {}
new_place = {}
for name in sorted((set(old_pins) | set(new_pins)) - supply):
    if name not in old_pins or name not in new_pins:
        print(f"FAIL pin {name} only in {'new' if name in new_pins else 'old'}")
        signal_failed += 1
        continue
    if args.pins == "same" and old_pins[name] != new_pins[name]:
        print(f"FAIL pin {name}: shapes differ")
        signal_failed += 1
    old_place[name] = place(old_rects[name], old_width, old_height)
    new_place[name] = place(new_rects[name], new_width, new_height)
    old_edge, new_edge = old_place[name][0], new_place[name][0]
    if new_edge is None:
        print(f"FAIL pin {name}: on no single edge of the new LEF")
        signal_failed += 1
    elif old_edge is not None and old_edge != new_edge:
        print(f"FAIL pin {name}: edge {old_edge} -> {new_edge}")
        signal_failed += 1

moved = 0
for edge in EDGES:
    old_names = sorted((n for n, p in old_place.items() if p[0] == edge), key=lambda n: (old_place[n][1], n))
    new_names = sorted((n for n, p in new_place.items() if p[0] == edge), key=lambda n: (new_place[n][1], n))
    if not old_names and not new_names:
        continue
    kept = [n for n in new_names if old_place[n][0] == edge]
    old_order = [n for n in old_names if n in set(kept)]
    wrong = [i for i, (a, b) in enumerate(zip(old_order, kept)) if a != b]
    if wrong:
        first = wrong[0]
        order = f"order changed at {len(wrong)} places"
        print(f"FAIL edge {edge}: pin order changed at {len(wrong)} of {len(kept)} places, first place {first + 1}: "
              f"{kept[first]} where {old_order[first]} was")
        signal_failed += 1
    else:
        order = "order kept"
    changes = [new_place[n][1] - old_place[n][1] for n in kept]
    moved += sum(1 for change in changes if abs(change) > 5e-4)
    layers = sorted({new_place[n][2] for n in new_names})
    relayered = sum(1 for n in kept if old_place[n][2] != new_place[n][2])
    print(f"edge {edge}: {len(old_names)} -> {len(new_names)} pins, {order}, {'/'.join(layers)}"
          f"{f' ({relayered} change layer)' if relayered else ''}, "
          f"pitch {pitch([old_place[n][1] for n in old_names])} -> {pitch([new_place[n][1] for n in new_names])} um, "
          f"{moves(changes) if changes else 'no pin in both'}")
    if args.pins == "listed":
        groups = collections.defaultdict(list)
        for n in kept:
            groups[bus(n)].append(n)
        for group, names in sorted(groups.items(), key=lambda item: new_place[item[1][0]][1]):
            offsets = [new_place[n][1] for n in names]
            if len(names) == 1:
                change = offsets[0] - old_place[names[0]][1]
                print(f"  {group}: 1 pin, {new_place[names[0]][2]}, at {offsets[0]:.3f} um, moves {change:+.3f} um")
                continue
            print(f"  {group}: {len(names)} pins, {new_place[names[0]][2]}, at {min(offsets):.3f} to {max(offsets):.3f} um, "
                  f"pitch {pitch([old_place[n][1] for n in names])} -> {pitch(offsets)} um, "
                  f"{moves([new_place[n][1] - old_place[n][1] for n in names])}")

signal = len(set(old_pins) - supply)
if args.pins == "same":
    print(f"signal pins: {signal} in the old LEF, {len(set(new_pins) - supply)} in the new, {signal_failed} differences")
else:
    print(f"signal pins: {signal} in the old LEF, {len(set(new_pins) - supply)} in the new, {moved} moved, "
          f"{signal_failed} failures")

# obstructions, listed by layer
unchanged = []
for layer in sorted(set(old_obs) | set(new_obs)):
    old, new = old_obs.get(layer, set()), new_obs.get(layer, set())
    if old == new:
        unchanged.append(layer)
        continue
    print(f"obstructions {layer}: {len(old)} -> {len(new)} shapes, {len(new - old)} added, {len(old - new)} removed")
print(f"obstructions unchanged: {' '.join(unchanged) if unchanged else 'none'}")

sys.exit(1 if failed or signal_failed or supply_failed else 0)
