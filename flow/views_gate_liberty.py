#!/usr/bin/env python3
import gzip
import re
import sys

# The kit's clock gates carry two CLK to GCLK fall arcs with conditions beside an
# unconditional arc. Once case analysis makes the open-gate condition true (scan_en
# high), the open timer keeps only that fall arc and drops the one with the rising
# edge. The copy drops the `when` of the open-gate arc and changes nothing else.


def open_while_scan_enabled(condition):
    expression = condition.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if not names <= {"ENA", "SE"}:
        return False
    return all(eval(expression, {}, {"ENA": enable, "SE": True}) for enable in (False, True))


def main(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as stream:
        lines = stream.readlines()

    gates = 0
    changed = set()
    cell = None
    depth = 0
    pin_depth = None
    gate_output = False
    timing_depth = None
    group = None
    kept = []
    for line in lines:
        text = line.strip()

        # cells, pins and timing groups by nesting
        found = re.match(r"cell\s*\(\s*(\S+?)\s*\)", text)
        if found and depth == 1:
            cell = found.group(1)
        if depth == 2 and text.startswith("clock_gating_integrated_cell"):
            gates += 1
        if depth == 2 and re.match(r"pin\s*\(", text):
            pin_depth = depth
            gate_output = False
        if pin_depth is not None and depth == pin_depth + 1 and re.match(r"clock_gate_out_pin\s*:\s*true", text):
            gate_output = True
        if gate_output and re.match(r"timing\s*\(", text):
            timing_depth = depth
            group = {}
        if group is not None and depth == timing_depth + 1:
            for key, pattern in (("related", r'related_pin\s*:\s*"(\w+)"'),
                                 ("type", r"timing_type\s*:\s*(\w+)"),
                                 ("when", r'when\s*:\s*"([^"]*)"')):
                match = re.match(pattern, text)
                if match:
                    group[key] = (match.group(1), len(kept))

        depth += line.count("{") - line.count("}")
        kept.append(line)

        # end of a timing group on the gate's output
        if group is not None and depth == timing_depth:
            related, kind, when = (group.get(key, (None, None))[0] for key in ("related", "type", "when"))
            if related == "CLK" and kind == "combinational_fall" and when and open_while_scan_enabled(when):
                kept[group["when"][1]] = None
                if cell in changed:
                    sys.exit(f"views_gate_liberty: {cell} has two open-gate arcs")
                changed.add(cell)
            group = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
            gate_output = False

    # every clock gate changed once
    if not gates or len(changed) != gates:
        sys.exit(f"views_gate_liberty: {source}: {gates} clock gates, {len(changed)} changed")

    with open(target, "w") as stream:
        stream.writelines(line for line in kept if line is not None)
    print(f"views_gate_liberty: {target}: open-gate condition removed in {gates} clock gates")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: views_gate_liberty.py KIT_LIBERTY OUT_LIBERTY")
    main(sys.argv[1], sys.argv[2])
