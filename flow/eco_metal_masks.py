"""Masks that the metal-only ECO changes: every layer of the two GDS files, flattened, in the touched nets' box."""
import html
import re

import pya

names = {}
for entry in re.findall(r"'([^']+)'", html.unescape(open(tech).read())):
    name, _, number = entry.partition(" : ")
    if number:
        names[tuple(map(int, number.split("/")))] = name

before, after = pya.Layout(), pya.Layout()
before.read(base)
after.read(eco)
x1, y1, x2, y2 = map(float, open(window).read().split())
box = pya.DBox(x1, y1, x2, y2).to_itype(before.dbu)

lines, changed = [], []
for info in sorted(before.layer_infos(), key=lambda layer: (layer.layer, layer.datatype)):
    regions = []
    for layout in (before, after):
        index = layout.find_layer(info)
        region = pya.Region() if index is None else pya.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
        regions.append((region & pya.Region(box)).merged())
    difference = regions[0] ^ regions[1]
    name = names.get((info.layer, info.datatype), "")
    area = difference.area() * before.dbu * before.dbu
    lines.append(f"{info.layer}/{info.datatype} {name or '-'} {difference.count()} {area:.4f}")
    if not difference.is_empty():
        changed.append(name or f"{info.layer}/{info.datatype}")

with open(out, "w") as stream:
    stream.write(f"window {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}\n")
    stream.write("changed " + " ".join(changed) + "\n")
    for line in lines:
        stream.write(line + "\n")
