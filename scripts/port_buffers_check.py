#!/usr/bin/env python3
"""Port buffers at their pins, read from a final DEF.

usage: port_buffers_check.py DEF LIMIT_UM CLOCK_PORTS LEF...

Every signal port but the clock ports must have its port buffer as the first cell on its net: an
input port's net reaches the port and one cell input, that of a fixed buffer, and an output port's
net is driven by a fixed buffer and has no other load. A delay cell is not a port buffer. The
buffer's middle must lie within LIMIT_UM of the pin's middle, measured along both axes. Prints the
worst ports and the distribution, and exits 1 on any port that breaks a rule.
"""
import re
import sys


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                start = re.match(r"\s*MACRO\s+(\S+)", line)
                if start:
                    macro = start.group(1)
                    continue
                size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if size and macro:
                    sizes[macro] = (float(size.group(1)), float(size.group(2)))
                    continue
                name = re.match(r"\s*PIN\s+(\S+)", line)
                if name and macro:
                    pin = name.group(1)
                    continue
                direction = re.match(r"\s*DIRECTION\s+(\w+)", line)
                if direction and macro and pin:
                    directions[(macro, pin)] = direction.group(1)
                    pin = None
    return sizes, directions


def read_def(path):
    dbu = None
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient, status)
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                rect = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                use = re.search(r"\+ USE (\w+)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                if match and place and rect:
                    x, y = int(place.group(1)), int(place.group(2))
                    x0, y0, x1, y1 = (int(value) for value in rect.groups())
                    pins[match.group(1)] = (match.group(2), x + (x0 + x1) / 2, y + (y0 + y1) / 2,
                                            use.group(1) if use else "SIGNAL",
                                            direction.group(1) if direction else "INPUT")
            elif section == "NETS":
                match = re.match(r"- (\S+)", text)
                if match:
                    connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                    nets[match.group(1)] = connections
    return dbu, components, pins, nets


def main():
    def_path, limit, clock_ports = sys.argv[1], float(sys.argv[2]), set(sys.argv[3].split(","))
    sizes, directions = read_lefs(sys.argv[4:])
    dbu, components, pins, nets = read_def(def_path)
    if not dbu or not components or not pins or not nets:
        sys.exit(f"{def_path}: no units, components, pins or nets read")
    failures = []
    distances = []
    checked = 0
    for port, (net, px, py, use, port_direction) in sorted(pins.items()):
        if use != "SIGNAL" or port in clock_ports:
            continue
        checked += 1
        cells = [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN"]
        if not cells:
            failures.append(f"{port}: no cell on its net, want its port buffer")
            continue
        if any(inst not in components for inst, _ in cells):
            failures.append(f"{port}: a cell on its net is not placed")
            continue

        # the port buffer first on the pin's net
        if len(cells) != 1:
            names = ", ".join(f"{name}/{term} ({components[name][0]})" for name, term in cells)
            failures.append(f"{port}: {len(cells)} cell pins on its net ({names}), want its port buffer alone")
            continue
        inst, pin = cells[0]
        master, x, y, orient, status = components[inst]
        if master not in sizes or (master, pin) not in directions:
            failures.append(f"{port}: {inst} ({master}) has no LEF view with pin {pin}")
            continue
        if directions[(master, pin)] != port_direction:
            failures.append(f"{port}: {inst}/{pin} ({master}) is a {directions[(master, pin)].lower()} "
                            f"on the net of an {port_direction.lower()} port")
            continue
        if not master.startswith("BUF") or status != "FIXED":
            failures.append(f"{port}: first cell is {inst} ({master}, {status}), not a fixed port buffer")
            continue

        width, height = sizes[master]
        cx = x / dbu + width / 2
        cy = y / dbu + height / 2
        distance = abs(cx - px / dbu) + abs(cy - py / dbu)
        distances.append((distance, port, inst))
        if distance > limit:
            failures.append(f"{port}: {inst} ({master}) {distance:.2f} um from its pin")
    distances.sort(reverse=True)
    print(f"port buffers: {checked} ports checked, clock ports {','.join(sorted(clock_ports))} left out")
    if distances:
        values = sorted(distance for distance, _, _ in distances)
        print(f"port buffers: pin to buffer mean {sum(values) / len(values):.2f} um, "
              f"median {values[len(values) // 2]:.2f} um, most {values[-1]:.2f} um, limit {limit:.2f} um")
        for distance, port, inst in distances[:5]:
            print(f"  {port} {inst} {distance:.2f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"port buffers: FAIL, {len(failures)} ports")
        sys.exit(1)
    print("port buffers: PASS")


if __name__ == "__main__":
    main()
