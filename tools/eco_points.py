#!/usr/bin/env python3

import json
import re
import sys


def main():
    golden, out, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
    counted = None
    points = set()
    for path in reports:
        report = json.load(open(path))
        if report["verdict"] == "EQUIVALENT":
            count = 0
        else:
            why = report.get("why", "")
            if " 0 are not decided" not in why:
                sys.exit(f"{path}: some points are left undecided: {why}")
            match = re.search(r"(\d+) compare points seem to differ", why)
            if not match:
                sys.exit(f"{path}: no count of differing points in: {why}")
            count = int(match.group(1))
        if counted is not None and count != counted:
            sys.exit(f"{path}: {count} differing points, where an earlier sweep counted {counted}")
        counted = count
        for failing in (report.get("diagnosis") or {}).get("failing") or []:
            points.add(failing["candidate"])

    # each listed point comes with its own counterexample, so the union holds only real differences
    print(f"{len(points)} of {counted} differing points listed over {len(reports)} sweeps")
    if len(points) != counted:
        sys.exit(3)

    # order of a complete sweep: registers as the golden netlist holds them, data first
    text = open(golden).read()

    def key(point):
        name, kind = point.rsplit(":", 1)
        place = text.find(" \\" + name + " ")
        if place < 0:
            place = text.find(" " + name + " ")
        if place < 0:
            sys.exit(f"{name} is not in the golden netlist")
        return (place, kind != "data", kind)

    with open(out, "w") as handle:
        for point in sorted(points, key=key):
            name, kind = point.rsplit(":", 1)
            handle.write(f"{name} {kind}\n")


if __name__ == "__main__":
    main()
