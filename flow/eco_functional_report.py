#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def words(line):
    return [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def rows(path):
    if not path.exists():
        raise SystemExit(f"eco report: {path} is missing")
    return [words(line) for line in path.read_text().splitlines() if line.strip()]


def cells(path):
    return {row[0]: row[1:] for row in rows(path)}


def slacks(path):
    table = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        table[(parts[1], parts[2])] = (float(parts[3]), parts[6])
    return table


work = Path(sys.argv[1])
start_def = sys.argv[2]
start = cells(work / "start_cells.txt")
final = cells(work / "final_cells.txt")
added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
moved = sorted(name for name in set(start) & set(final) if start[name][1:] != final[name][1:])
rerouted = sum(int(row[0]) for row in rows(work / "rerouted_route.txt") + rows(work / "rerouted_repair.txt"))
flops = [row[0] for row in rows(work / "added_flops.txt")]

# the frozen table for the sign-off configuration, with the removed cells and the added flops
# Filler cells are not compared, so they are not listed.
removed_logic = [name for name in removed if not re.match(r"^(FILLER|DECAP)", start[name][0])]
listed = [f"  '{name}'," for name in removed_logic]
listed[-1:] = [listed[-1] if listed else "  # none"]
added_flops = [f"  '{name}'," for name in flops]
(work / "frozen.toml").write_text(
    "# written by the functional ECO stage (flow/eco_functional_report.py)\n"
    "[frozen]\n"
    f'start = "{start_def}"\n'
    'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
    "except = [\n"
    f"  # placement: {len(removed_logic)} gates of the old cones left without loads and swept\n"
    + "\n".join(listed) + "\n"
    f"  # clock tree: {len(flops)} flops of the new RTL, hung on existing leaf buffers and gates\n"
    + "\n".join(added_flops).rstrip(",") + "\n"
    "]\n"
    'reason = "functional ECO: the removed cells are dead gates of the old cones, '
    'and the added flops hang on existing clock leaves"\n')

print("Functional ECO")
print()
print(f"cells_added      {len(added)}")
print(f"cells_removed    {len(removed)}")
print(f"cells_resized    {len(resized)}")
print(f"cells_moved      {len(moved)}")
print(f"nets_rerouted    {rerouted}")
print()
print("Added cells by kind")
kinds = {}
for name in added:
    kind = "filler" if re.match(r"^(FILLER|DECAP)", final[name][0]) else "register" if name in flops else "logic"
    kinds[kind] = kinds.get(kind, 0) + 1
for kind, count in sorted(kinds.items()):
    print(f"  {kind:<10} {count}")
print("Removed cells by kind")
fillers = {row[0] for row in rows(work / "removed_fillers.txt") + rows(work / "removed_fillers_repair.txt")}
print(f"  filler     {sum(1 for name in removed if name in fillers)}")
print(f"  logic      {sum(1 for name in removed if name not in fillers)}")
for name in resized:
    print(f"resized {name} {start[name][0]} -> {final[name][0]}")
for name in moved:
    print(f"moved {name}")
print()
print("Changed registers")
for row in rows(work / "changed_registers.txt"):
    print(f"  {row[0]}/{row[1]}")
print()
print("New registers: clock leaf (driver, net, distance in um) and scan chain (chain, between)")
leaves = {row[0]: row[1:] for row in rows(work / "clock_leaves.txt")}
stitches = {row[0]: row[1:] for row in rows(work / "stitched.txt")}
for name in flops:
    driver, net, distance = leaves[name]
    chain = stitches.get(name)
    where = f"chain {chain[0]} between {chain[1]} and {chain[2]}" if chain else "off the chains"
    print(f"  {name}")
    print(f"    clock {driver} ({net}), {distance} um; {where}")
print()
print("Worst slack per mode and corner (ps), before and after the ECO")
before = slacks(work / "slacks_start.txt")
after = slacks(work / "slacks_final.txt")
print(f"  {'scene':<11} {'check':<5} {'before':>8} {'after':>8}  endpoint after")
for key in before:
    slack, _ = before[key]
    new_slack, endpoint = after.get(key, (float("nan"), "-"))
    print(f"  {key[0]:<11} {key[1]:<5} {slack:8.1f} {new_slack:8.1f}  {endpoint}")
ends = rows(work / "end_slacks.txt")[0]
print()
print(f"Changed cones after repair: setup {ends[0]} ps, hold {ends[1]} ps, {ends[2]} delay cells")
