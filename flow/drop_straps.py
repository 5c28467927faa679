import re
import sys

DEF_PATH, MACRO_MASTER, MACRO_BOX, TABLE = sys.argv[1:5]
width_um, height_um = (float(value) for value in MACRO_BOX.split("x"))

dbu = None
macros = []
straps = {"VDD": [], "VSS": []}
section = None
net = None
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
stripe = re.compile(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")

with open(DEF_PATH) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("SPECIALNETS"):
            section = "specialnets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if match and match.group(2) == MACRO_MASTER:
                name, _, x, y, orient = match.groups()
                across = height_um if orient in ("E", "W", "FE", "FW") else width_um
                macros.append((name, int(x) / dbu, int(x) / dbu + across, int(y) / dbu))
        elif section == "specialnets":
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = stripe.search(line)
            if match and net in straps:
                wire, x0, y0, x1, y1 = match.groups()
                # upright straps only
                if x1 in ("*", x0):
                    half = int(wire) / 2
                    straps[net].append(((int(x0) - half) / dbu, (int(x0) + half) / dbu))

if dbu is None or not macros:
    sys.exit(f"{DEF_PATH}: no units or no {MACRO_MASTER} instance")
if not straps["VDD"] or not straps["VSS"]:
    sys.exit(f"{DEF_PATH}: no upright M7 strap on VDD or VSS")

# columns of macros sharing an x extent
columns = {}
for name, left, right, bottom in macros:
    columns.setdefault((left, right), []).append((bottom, name))

missing = 0
with open(TABLE, "w") as table:
    table.write("column_x_um\tmacros\tvdd_straps_x_um\tvss_straps_x_um\tvdd_offcentre_um\tvss_offcentre_um\tpair\n")
    for (left, right), members in sorted(columns.items()):
        middle = (left + right) / 2
        over = {}
        nearest = {}
        for supply, shapes in straps.items():
            centres = sorted((low + high) / 2 for low, high in shapes)
            over[supply] = [(low + high) / 2 for low, high in shapes if low >= left and high <= right]
            nearest[supply] = min(abs(centre - middle) for centre in centres)
        pair = bool(over["VDD"]) and bool(over["VSS"])
        missing += not pair
        names = ",".join(name for _, name in sorted(members))
        table.write(f"{left:.3f}-{right:.3f}\t{names}\t"
                    f"{' '.join(f'{x:.3f}' for x in sorted(over['VDD'])) or '-'}\t"
                    f"{' '.join(f'{x:.3f}' for x in sorted(over['VSS'])) or '-'}\t"
                    f"{nearest['VDD']:.3f}\t{nearest['VSS']:.3f}\t{'yes' if pair else 'no'}\n")

print(f"m7 straps: VDD {len(straps['VDD'])}, VSS {len(straps['VSS'])}; "
      f"{len(macros)} macros in {len(columns)} columns, {len(columns) - missing} with a pair over them")
if missing:
    sys.exit(f"{missing} macro columns have no VDD and VSS strap pair on M7 over them (table in {TABLE})")
