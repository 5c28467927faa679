#!/usr/bin/env python3
# a copy of a final DEF with the port buffer of bus_ready moved 30 um into the core
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = text[text.index("\nNETS "):]
net = re.search(r"^    - bus_ready (.*?);", nets, re.M | re.S)
buffer = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", net.group(1)) if inst != "PIN"][0]
pattern = re.compile(r"^(    - " + re.escape(buffer) + r" \S+ .*?\( )(-?\d+) (-?\d+)( \))", re.M)
moved, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) - 30000}{m.group(4)}", text, count=1)
if count != 1:
    sys.exit(f"no component {buffer}")
open(target, "w").write(moved)
print(f"moved {buffer} by 30 um")
