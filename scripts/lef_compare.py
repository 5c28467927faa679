#!/usr/bin/env python3
# lef_compare.py OLD.lef NEW.lef: size and signal pin shapes must match; supply pins are listed
import re
import sys


def read(path):
    size = None
    pins = {}
    uses = {}
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = " ".join(words[1:])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif name and words[0] == "USE":
                uses[name] = words[1].rstrip(";")
            elif name and words[0] in ("LAYER", "RECT", "POLYGON"):
                pins[name].append(" ".join(words))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    if size is None or not pins:
        sys.exit(f"lef_compare: no SIZE or no PIN in {path}")
    return size, pins, uses


old_size, old_pins, old_uses = read(sys.argv[1])
new_size, new_pins, new_uses = read(sys.argv[2])
failed = 0
print(f"size: {old_size} -> {new_size}: {'same' if old_size == new_size else 'DIFFERS'}")
failed += old_size != new_size
supply = {name for name, use in {**old_uses, **new_uses}.items() if use in ("POWER", "GROUND")}
for name in sorted(set(old_pins) | set(new_pins)):
    if name in supply:
        state = "same" if old_pins.get(name) == new_pins.get(name) else "moved"
        print(f"supply pin {name}: {len(old_pins.get(name, []))} -> {len(new_pins.get(name, []))} shape lines, {state}")
        continue
    if name not in old_pins or name not in new_pins:
        print(f"FAIL pin {name} only in {'new' if name in new_pins else 'old'}")
        failed += 1
    elif old_pins[name] != new_pins[name]:
        print(f"FAIL pin {name}: shapes differ")
        failed += 1
signal = len(set(old_pins) - supply)
print(f"signal pins: {signal} in the old LEF, {len(set(new_pins) - supply)} in the new, {failed} differences")
sys.exit(1 if failed else 0)
