#!/usr/bin/env python3
# every clock gate's enable comes from registers on the gate's own root, never from a port
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
ROOTS = ("u_clock_reset.u_core_test_mux.u_mux", "u_clock_reset.u_pclk_test_mux.u_mux",
         "u_clock_reset.u_ring_test_mux.u_mux")

netlist, report = sys.argv[1], sys.argv[2]
text = open(netlist).read()

module = text[text.index("module furling_lwc("):]
ports = set()
for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", module, re.M):
    ports.update(name.strip() for name in names.split(","))

# cells and the nets on their pins
cells = {}
cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
for master, name, body in cell.findall(module):
    if master in ("input", "output", "wire", "assign", "module"):
        continue
    name = name.lstrip("\\")
    pins = {}
    for pin_name, net in pin.findall(body.strip()):
        pins[pin_name] = [bit.strip() for bit in net.strip().strip("{}").split(",")]
    cells[name] = (master, pins)

driver = {}
for name, (master, pins) in cells.items():
    for pin_name, nets in pins.items():
        if pin_name in OUTPUTS:
            for net in nets:
                driver[net] = (name, pin_name)

def sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "fakeregfile"))

def base_port(net):
    return net.split("[")[0] if net.split("[")[0] in ports else None

def root_of(net):
    # through buffers, inverters and gates to a test mux or a port
    while True:
        if base_port(net):
            return base_port(net)
        if net not in driver:
            return "undriven " + net
        name, pin_name = driver[net]
        master, pins = cells[name]
        if name in ROOTS:
            return name
        if master.startswith("ICG"):
            net = pins["CLK"][0]
        elif master.startswith(("BUF", "INV", "HB")):
            net = pins["A"][0]
        else:
            return name

def enable_sources(net):
    seen = set()
    sources = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            continue
        if base_port(net):
            sources.add(("port", base_port(net)))
            continue
        if net not in driver:
            sources.add(("undriven", net))
            continue
        name, pin_name = driver[net]
        master, pins = cells[name]
        if sequential(master):
            sources.add(("register", name))
            continue
        for input_pin, nets in pins.items():
            if input_pin not in OUTPUTS:
                stack.extend(nets)
    return sources

failures = 0
lines = []
gates = [name for name, (master, _) in cells.items() if master.startswith("ICG")]
for gate in sorted(gates):
    if ".u_rate_mux." in gate:
        continue
    master, pins = cells[gate]
    root = root_of(pins["CLK"][0])
    problems = []
    for kind, source in sorted(enable_sources(pins["ENA"][0])):
        if kind != "register":
            problems.append(f"{kind} {source}")
        else:
            source_root = root_of(cells[source][1]["CLK"][0])
            if source_root != root:
                problems.append(f"register {source} on {source_root}")
    if problems:
        failures += 1
        lines.append(f"FAIL {gate} on {root}: " + "; ".join(problems))
    else:
        lines.append(f"pass {gate} on {root}")

checked = sum(1 for line in lines)
lines.append(f"{checked} gates checked, {failures} with an enable from a port or another root")
lines.append("GATE ENABLES PASS" if checked and not failures else "GATE ENABLES FAIL")
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("pass")))
sys.exit(0 if checked and not failures else 1)
