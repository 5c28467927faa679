#!/usr/bin/env python3
# a copy of a final DEF with a delay cell between a port and its port buffer, as a hold repair puts it
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
direction = re.search(r"^    - " + re.escape(port) + r" \+ NET \S+ \+ DIRECTION (\w+)", pins, re.M).group(1)
nets_at = text.index("\nNETS ")
net = re.search(r"^    - " + re.escape(port) + r" (.*?);", text[nets_at:], re.M | re.S)
buffer, pin = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net.group(1)) if inst != "PIN"][0]
component = re.search(r"^    - " + re.escape(buffer) + r" \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
x, y = int(component.group(1)), int(component.group(2))

# the delay cell takes the buffer's place on the port's net, and a new net joins the two
if direction == "INPUT":
    port_side, buffer_side = "A", "Y"
else:
    port_side, buffer_side = "Y", "A"
start = nets_at + net.start(1)
end = nets_at + net.end(1)
text = text[:start] + text[start:end].replace(f"( {buffer} {pin} )", f"( case_delay {port_side} )", 1) + text[end:]
text = text.replace("\nEND NETS", f"\n    - case_delay_net ( case_delay {buffer_side} ) ( {buffer} {pin} ) + USE SIGNAL ;\nEND NETS", 1)
text = text.replace("\nEND COMPONENTS",
                    f"\n    - case_delay HB1xp67_ASAP7_75t_R + PLACED ( {x} {y + 270} ) N ;\nEND COMPONENTS", 1)
for section in ("COMPONENTS", "NETS"):
    text = re.sub(r"^" + section + r" (\d+) ;", lambda m: f"{section} {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
open(target, "w").write(text)
print(f"case_delay put between {port} ({direction.lower()}) and {buffer}")
