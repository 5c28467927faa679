#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

HORIZONTAL = ("M2", "M4", "M6")
BANDS = ("lane_strip", "macro_band", "crossbar_band", "north_strip")
CLASSES = ("broadcast", "selects", "repair buffers", "control", "clocks", "scan", "other")
PLAN_REACH_UM = 120.0


def fail(message):
    print(f"centre line: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_meta(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return dict(line.rstrip("\n").split("\t", 1) for line in path.open() if "\t" in line)


def edges_over(report, centre, pitch):
    """Gcell edges over capacity in a congestion report: all, within a column pitch of the line, at it."""
    if not report.is_file():
        fail(f"{report} is missing")
    total = middle = at_line = 0
    for line in report.open():
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if not match:
            continue
        x0, _, x1, _ = (float(value) for value in match.groups())
        total += 1
        if abs((x0 + x1) / 2 - centre) < pitch:
            middle += 1
        if x0 <= centre <= x1:
            at_line += 1
    return total, middle, at_line


def overflow_by_layer(log):
    """Tracks over capacity by layer, from the router's final congestion table of the global route."""
    if not log.is_file():
        fail(f"{log} is missing")
    lines = log.read_text().splitlines()
    for index, line in enumerate(lines):
        if "Final congestion report" not in line:
            continue
        layers = {}
        for row in lines[index + 1:index + 20]:
            match = re.match(r"(M\d+|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", row)
            if match:
                layers[match.group(1)] = int(match.group(2))
            if row.startswith("Total"):
                return layers
    fail(f"{log} has no final congestion table")


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    out = []
    for row in [headers] + rows:
        cells = [str(item).ljust(width) if index == 0 else str(item).rjust(width)
                 for index, (item, width) in enumerate(zip(row, widths))]
        out.append("  ".join(cells).rstrip())
    out.insert(1, "  ".join("-" * width for width in widths))
    return out


def share(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole else "-"


def tracks_of(rows, band="all"):
    return {row["layer"]: row for row in rows if row["band"] == band}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--grt-log", required=True, type=Path)
    args = parser.parse_args()

    runs = {"grt": "global route guides", "route": "routed wires"}
    meta = {stem: read_meta(args.dir / f"{stem}_meta.tsv") for stem in runs}
    centre = float(meta["grt"]["centre_um"])
    pitch = float(meta["grt"]["column_pitch_um"])
    out = []

    out.append("Databases")
    for stem in runs:
        out.append(f"  {stem}: {meta[stem]['database']} ({meta[stem]['source']})")
    out.append(f"  centre line x = {centre:.3f} um; macro cut x = {meta['grt']['macro_cut_um']} um "
               f"through {meta['grt']['macro_cut_through']}; macro column pitch {pitch:.3f} um")
    out.append("")

    out.append("Global route overflow (gcell edges over the adjusted capacity)")
    rows = []
    for name, label in (("congestion.rpt", "global route, as the flow reports it"),
                        ("congestion_post_repair_timing.rpt", "after the repairs on global routes")):
        total, middle, at_line = edges_over(args.reports / name, centre, pitch)
        rows.append([label, total, middle, at_line])
    out += table(["report", "edges over", f"within {pitch:.1f} um of the line", "at the line"], rows)
    by_layer = overflow_by_layer(args.grt_log)
    out.append("  tracks over by layer, global route: " +
               ", ".join(f"{layer} {by_layer[layer]}" for layer in sorted(by_layer) if layer != "Total") +
               f", total {by_layer.get('Total', 0)}")
    if rows[0][1] == 0:
        fail("the global route report lists no edge over capacity, so the overflow was not read")
    out.append("")

    for cut, label in (("centre", f"centre line x = {centre:.3f} um"),
                       ("macro", f"macro cut x = {meta['grt']['macro_cut_um']} um")):
        tracks = read_table(args.dir / f"grt_{cut}_tracks.tsv")
        whole = tracks_of(tracks)
        if not whole:
            fail(f"no tracks in grt_{cut}_tracks.tsv")
        out.append(f"Tracks across the {label} (router adjustment applied)")
        out += table(["layer", "tracks", "under macro", "ended by macro", "under straps", "adjustment",
                      "usable at cut", "usable across"],
                     [[layer, row["tracks"], row["macro_at_cut"], row["macro_near_cut"], row["straps"],
                       row["adjustment"], row["usable_at_cut"], row["usable_across"]]
                      for layer, row in whole.items()]
                     + [["total", "", "", "", "", "", sum(int(row["usable_at_cut"]) for row in whole.values()),
                         sum(int(row["usable_across"]) for row in whole.values())]])
        out.append("")

        for stem, source in runs.items():
            classes = {row["class"]: row for row in read_table(args.dir / f"{stem}_{cut}_classes.tsv")}
            layers = [layer for layer in classes["broadcast"] if re.match(r"M\d+$", layer)]
            vertical = [layer for layer in layers if layer not in HORIZONTAL]
            wrong_way = sum(int(classes[name][layer]) for name in CLASSES for layer in vertical)
            out.append(f"Nets across the {label}, {source}")
            rows = []
            totals = Counter()
            for name in CLASSES:
                row = classes[name]
                crossings = [int(row[layer]) for layer in HORIZONTAL]
                totals.update({"nets": int(row["nets"]), **dict(zip(HORIZONTAL, crossings))})
                rows.append([name, row["nets"], *crossings, sum(crossings),
                             *[share(int(row[layer]), int(whole[layer]["usable_across"])) for layer in HORIZONTAL]])
            demand = [totals[layer] for layer in HORIZONTAL]
            supply = [int(whole[layer]["usable_across"]) for layer in HORIZONTAL]
            rows.append(["total", totals["nets"], *demand, sum(demand),
                         *[share(d, s) for d, s in zip(demand, supply)]])
            rows.append(["usable across", "", *supply, sum(supply), "", "", ""])
            out += table(["class", "nets", *HORIZONTAL, "crossings", *[f"{layer} share" for layer in HORIZONTAL]], rows)
            out.append(f"  demand against tracks usable across: {sum(demand)} of {sum(supply)} "
                       f"({share(sum(demand), sum(supply))}); " +
                       ", ".join(f"{layer} {d} of {s} ({share(d, s)})" for layer, d, s in zip(HORIZONTAL, demand, supply)))
            ended = classes["crossings in ended"]
            out.append(f"  crossings on tracks that a macro ends within a column pitch: " +
                       ", ".join(f"{layer} {ended[layer]}" for layer in HORIZONTAL) +
                       f"; crossings on vertical layers: {wrong_way}")
            rows = []
            for band in BANDS:
                band_tracks = tracks_of(tracks, band)
                crossings = [int(classes[f"crossings in {band}"][layer]) for layer in HORIZONTAL]
                usable = [int(band_tracks[layer]["usable_across"]) for layer in HORIZONTAL]
                rows.append([band, *[f"{c} / {u}" for c, u in zip(crossings, usable)],
                             f"{sum(crossings)} / {sum(usable)}", share(sum(crossings), sum(usable))])
            out += table(["band", *[f"{layer} crossings / usable" for layer in HORIZONTAL], "all", "share"], rows)
            out.append("")

        for stem, source in runs.items():
            nets = read_table(args.dir / f"{stem}_{cut}_nets.tsv")
            repair = Counter(row["source"] for row in nets if row["class"] == "repair buffers")
            other = Counter(row["start"] for row in nets if row["class"] == "other")
            out.append(f"Repair buffer nets across the {label} by the class of their start, {source}: " +
                       ", ".join(f"{name} {count}" for name, count in repair.most_common()))
            out.append(f"Other nets across the {label} by start, {source}: " +
                       "; ".join(f"{name} {count}" for name, count in other.most_common(8)) +
                       (f"; {sum(other.values()) - sum(count for _, count in other.most_common(8))} more"
                        if len(other) > 8 else ""))
        out.append("")

    slots = read_table(args.dir / "route_slots.tsv")
    if not slots:
        fail("no slot registers in route_slots.tsv")
    out.append("Slot and assembly registers against their slot's column (x of the median register)")
    out += table(["slot", "column um", "slot registers um", "across the line", "assembly um", "across the line"],
                 [[row["slot"], f"{row['column_from_um']} to {row['column_to_um']}", row["slot_median_um"],
                   row["slot_across"], row["assembly_median_um"], row["assembly_across"]] for row in slots])
    out.append("")

    out.append("Lockstep read enable")
    lengths = {}
    for stem in runs:
        for row in read_table(args.dir / f"{stem}_enable.tsv"):
            entry = lengths.setdefault(row["net"], {"driver": row["driver"], "loads": row["loads"],
                                                    "farthest": float(row["farthest_load_um"])})
            entry[stem] = float(row["length_um"])
    reach = read_table(args.dir / "route_reach.tsv")
    estimate = {row["lane"]: row for row in read_table(args.dir / "grt_reach.tsv")}
    if not lengths or not reach:
        fail("the enable tables are empty")
    rows = [[net, value["driver"], value["loads"], f"{value.get('grt', 0):.2f}", f"{value.get('route', 0):.2f}",
             f"{value['farthest']:.2f}"] for net, value in lengths.items()]
    rows.append(["total", "", "", f"{sum(v.get('grt', 0) for v in lengths.values()):.2f}",
                 f"{sum(v.get('route', 0) for v in lengths.values()):.2f}", ""])
    out += table(["net", "driver", "loads", "global route um", "routed um", "farthest load um"], rows)
    out += table(["lane", "ren_in um", "wire to ren_in um", "nets um, routed", "nets um, global route",
                  "read gate um", "wire to read gate um", "read pointer um"],
                 [[row["lane"], row["ren_in_um"], row["ren_in_wire_um"], row["ren_in_nets_um"],
                   estimate[row["lane"]]["ren_in_nets_um"], row["gate_um"], row["gate_wire_um"], row["pointer_um"]]
                  for row in reach])
    out.append("  um: Manhattan distance from E's output pin; wire: routed wire along the way from E; "
               "nets: the whole nets on the way, an upper bound")
    farthest = max(reach, key=lambda row: float(row["ren_in_um"]))
    longest = max(reach, key=lambda row: float(row["ren_in_wire_um"]))
    out.append(f"  farthest ren_in pin: lane {farthest['lane']}, {farthest['ren_in_um']} um from E (Manhattan); "
               f"longest routed way: lane {longest['lane']}, {longest['ren_in_wire_um']} um; "
               f"the plan allows {PLAN_REACH_UM:.0f} um")

    text = "\n".join(out) + "\n"
    (args.dir / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
