#!/usr/bin/env python3
import csv
import sys
from pathlib import Path


def rows(path):
    with open(path, newline="") as handle:
        return list(csv.reader(handle, delimiter="\t"))


def table(header, body):
    cells = [[str(cell) for cell in row] for row in [header] + body]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def slack(value):
    return f"{float(value):+.1f}"


def classes(folder, modes):
    merged = {}
    order = []
    for mode in modes:
        for row in rows(folder / f"classes_{mode}.txt"):
            if row[1] == "unclassed":
                continue
            key = (row[1], row[2])
            if key not in merged:
                merged[key] = {}
                order.append(key)
            merged[key][mode] = row
    body = []
    for key in order:
        line = [key[0], key[1], merged[key][modes[0]][3]]
        for mode in modes:
            row = merged[key].get(mode)
            line += [slack(row[5]), f"{float(row[6]):.1f}", row[4]] if row else ["", "", ""]
        body.append(line)
    header = ["Class", "Paths", "Ends"]
    for mode in modes:
        header += [f"{mode.upper()} WNS (ps)", "TNS (ps)", "Failing"]
    return table(header, body)


def worst_paths(folder, modes):
    out = []
    for mode in modes:
        body = []
        for row in rows(folder / f"classes_{mode}.txt"):
            if row[1] == "unclassed" or float(row[5]) >= 0:
                continue
            start, cells, count, wires, longest, longest_delay = row[9:15]
            launch, capture, crpr, margin = row[16:20]
            body.append([row[2], slack(row[5]), row[7], row[8], launch, capture, start, f"{cells} ({count})", wires,
                         f"{longest} um, {longest_delay} ps", margin])
        if body:
            out.append(f"Failing classes, {mode.upper()}:\n")
            out.append(table(["Paths", "WNS (ps)", "Start", "End", "Launch clock (ps)", "Capture clock (ps)",
                              "At start (ps)", "Cells (ps, stages)", "Wires (ps)", "Longest wire", "Setup (ps)"], body))
    return "\n".join(out)


def by_unit(folder, modes, kind):
    body = {}
    for mode in modes:
        for row in rows(folder / f"{kind}_{mode}.txt"):
            body.setdefault(int(row[1]), []).append(row)
    lines = []
    for unit in sorted(body):
        line = [unit]
        for row in body[unit]:
            if kind == "slots":
                line += [slack(row[4]), row[3]]
            else:
                line += [slack(row[4]), slack(row[9])]
        lines.append(line)
    if kind == "slots":
        header = ["Slot"] + [f"{mode.upper()} {name}" for mode in modes for name in ("worst (ps)", "failing")]
    else:
        header = ["Lane"] + [f"{mode.upper()} {name}" for mode in modes for name in ("into (ps)", "out of (ps)")]
    return table(header, lines)


def path_tables(folder, mode, count):
    paths = []
    current = None
    for row in rows(folder / f"worst_{mode}.txt"):
        if row[0] == "path":
            current = {"rank": int(row[1]), "slack": row[2], "start": row[3], "end": row[4], "clocks": row[6:10],
                       "stages": []}
            paths.append(current)
        elif row[0] == "stage":
            current["stages"].append(row[2:8])
    out = []
    for path in paths[:count]:
        launch, capture, crpr, margin = path["clocks"]
        out.append(f"Path {path['rank']}, {mode.upper()}, slack {slack(path['slack'])} ps, "
                   f"{path['start']} to {path['end']}, clock {launch} ps at launch and {capture} ps at capture, "
                   f"{crpr} ps of pessimism removed, {margin} ps of setup or output budget:\n")
        body = [[kind, pin, cell, delay, fanout if kind == "cell" else "", distance if kind == "wire" else ""]
                for kind, pin, cell, delay, fanout, distance in path["stages"]]
        out.append(table(["Stage", "Pin", "Cell", "Delay (ps)", "Fanout", "Distance (um)"], body))
    return "\n".join(out)


def modes_table(folder):
    body = [[row[0], "setup" if row[1] == "max" else "hold", row[2].split("_")[1].upper(), row[3], row[4], row[5],
             slack(row[6]), row[7]] for row in rows(folder / "modes.txt")]
    return table(["Mode", "Check", "Corner", "Group", "Ends", "Failing", "WNS (ps)", "TNS (ps)"], body)


def enable_table(folder):
    lines = rows(folder / "enable.txt")
    tree = lines[0]
    srams = {}
    for row in lines[1:]:
        sram = srams.setdefault(row[2].split(".")[0], {"geometry": row[4:7]})
        sram[row[1]] = slack(row[3])
    body = [[name, sram.get("FULL", ""), sram.get("HALF", ""), *sram["geometry"]] for name, sram in srams.items()]
    body.sort(key=lambda row: -float(row[4]))
    head = f"{tree[2]} nets from {tree[1]} to the 16 ren_in pins, {tree[3]} um in all.\n"
    return head + "\n" + table(["SRAM", "FULL slack (ps)", "HALF slack (ps)", "Nets", "Pin to pin (um)",
                                 "Nets' length (um)"], body)


def clocks_tables(folder):
    path = folder / "clocks.txt"
    if not path.exists():
        return ""
    lines = rows(path)
    trees = [[row[1], row[2].upper().replace("SLOW", "SS").replace("FAST", "FF"), row[3], row[4], row[5], row[6],
              row[7], row[8]] for row in lines if row[0] == "tree"]
    ports = [[row[1], row[2].upper().replace("SLOW", "SS").replace("FAST", "FF"), row[3], row[4], row[5], row[6],
              row[7]] for row in lines if row[0] == "ports"]
    slots = {}
    for row in lines:
        if row[0] == "slot":
            slots.setdefault(int(row[3]), []).append(f"{row[5]} to {row[6]}")
    columns = [f"{row[1]} {row[2].upper().replace('SLOW', 'SS').replace('FAST', 'FF')}" for row in lines
               if row[0] == "slot" and row[3] == "0"]
    out = [table(["Mode", "Corner", "Clock", "Registers", "Earliest (ps)", "Latest (ps)", "Mean (ps)", "Spread (ps)"],
                 trees)]
    out.append(table(["Mode", "Corner", "Ports", "Registers", "Clock", "Worst from the mean (ps)", "Register"], ports))
    out.append(table(["Slot"] + columns, [[slot] + slots[slot] for slot in sorted(slots)]))
    return "\n".join(out)


def main():
    folder = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    modes = ["full", "half"]
    print(modes_table(folder))
    print(classes(folder, modes))
    print(worst_paths(folder, modes))
    print(by_unit(folder, modes, "slots"))
    print(by_unit(folder, modes, "lanes"))
    print(enable_table(folder))
    clocks = clocks_tables(folder)
    if clocks:
        print(clocks)
    for mode in modes:
        print(path_tables(folder, mode, count))


if __name__ == "__main__":
    main()
