#!/usr/bin/env python3
"""Sum an instance power table by the classes and units of the estimate's own table.

usage: power_table.py ESTIMATE_INSTANCES.tsv [OTHER_INSTANCES.tsv]

With one table, its own figures are summed. With two, the second table's figures (for example
sign-off's power/instances.tsv) are summed under the first one's classes and units, and both
appear side by side.
"""

import csv
import sys
from collections import defaultdict


def read(path):
    with open(path, newline="") as handle:
        return {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    estimate = read(sys.argv[1])
    other = read(sys.argv[2]) if len(sys.argv) > 2 else None
    parts = ("internal_w", "switching_w", "leakage_w", "total_w")
    sums = defaultdict(lambda: [0, [0.0] * 4, [0.0] * 4])
    missing = 0
    for name, row in estimate.items():
        keys = ("class " + row["class"], "unit " + row["unit"], "all",
                "unit_class %s %s" % (row["unit"], row["class"]))
        theirs = other.get(name) if other is not None else row
        if theirs is None:
            missing += 1
            continue
        for key in keys:
            entry = sums[key]
            entry[0] += 1
            for index, part in enumerate(parts):
                entry[1][index] += float(row[part])
                entry[2][index] += float(theirs[part])
    header = "%-46s %7s %9s %9s %9s %9s" % ("", "cells", "internal", "switching", "leakage", "total")
    if other is not None:
        header += " %9s %7s" % ("estimate", "diff")
    print(header)
    for key in sorted(sums, key=lambda item: (item.split()[0], item)):
        count, mine, theirs = sums[key]
        line = "%-46s %7d" % (key, count) + "".join(" %9.2f" % (value * 1e3) for value in theirs)
        if other is not None:
            difference = 100.0 * (mine[3] - theirs[3]) / theirs[3] if theirs[3] else 0.0
            line += " %9.2f %+6.1f%%" % (mine[3] * 1e3, difference)
        print(line)
    if other is not None:
        extra = sum(1 for name, row in other.items() if name not in estimate and float(row["total_w"]) > 0)
        print("instances only in the estimate: %d, with power only in the other table: %d" % (missing, extra))


if __name__ == "__main__":
    main()
