#!/usr/bin/env python3
# lef_compare.py [--supply same] OLD.lef NEW.lef: size and signal pin shapes must match; supply pins and
# obstructions are listed, and with --supply same the supply pin shapes must match too
import argparse
import collections
import sys


def read(path):
    size = None
    pins = {}
    uses = {}
    obstructions = collections.defaultdict(set)
    name = None
    layer = None
    in_obs = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if in_obs:
                if words[0] == "END":
                    in_obs = False
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    obstructions[layer].add(" ".join(words))
            elif words[0] == "SIZE" and size is None:
                size = " ".join(words[1:])
            elif words[0] == "OBS" and name is None:
                in_obs = True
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
    return size, pins, uses, obstructions


parser = argparse.ArgumentParser()
parser.add_argument("--supply", choices=("listed", "same"), default="listed")
parser.add_argument("old")
parser.add_argument("new")
args = parser.parse_args()

old_size, old_pins, old_uses, old_obs = read(args.old)
new_size, new_pins, new_uses, new_obs = read(args.new)
failed = 0
print(f"size: {old_size} -> {new_size}: {'same' if old_size == new_size else 'DIFFERS'}")
failed += old_size != new_size

# pins
supply = {name for name, use in {**old_uses, **new_uses}.items() if use in ("POWER", "GROUND")}
supply_failed = 0
for name in sorted(set(old_pins) | set(new_pins)):
    if name in supply:
        same = old_pins.get(name) == new_pins.get(name)
        state = "same" if same else "moved"
        lines = f"{len(old_pins.get(name, []))} -> {len(new_pins.get(name, []))} shape lines"
        if not same and args.supply == "same":
            print(f"FAIL supply pin {name}: {lines}, moved")
            supply_failed += 1
        else:
            print(f"supply pin {name}: {lines}, {state}")
        continue
    if name not in old_pins or name not in new_pins:
        print(f"FAIL pin {name} only in {'new' if name in new_pins else 'old'}")
        failed += 1
    elif old_pins[name] != new_pins[name]:
        print(f"FAIL pin {name}: shapes differ")
        failed += 1
signal = len(set(old_pins) - supply)
print(f"signal pins: {signal} in the old LEF, {len(set(new_pins) - supply)} in the new, {failed} differences")

# obstructions, listed by layer
unchanged = []
for layer in sorted(set(old_obs) | set(new_obs)):
    old, new = old_obs.get(layer, set()), new_obs.get(layer, set())
    if old == new:
        unchanged.append(layer)
        continue
    print(f"obstructions {layer}: {len(old)} -> {len(new)} shapes, {len(new - old)} added, {len(old - new)} removed")
print(f"obstructions unchanged: {' '.join(unchanged) if unchanged else 'none'}")

sys.exit(1 if failed or supply_failed else 0)
