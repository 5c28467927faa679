#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIES = {"TIEHI": "1", "TIELO": "0"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[()\[\]{},;:.=]")


# cell pins from the LEF views
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"outputs": set(), "inputs": set(), "clocks": set(), "block": False}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[macro]["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    cells[macro]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    cells[macro]["inputs"].discard(pin)
                    cells[macro]["outputs"].discard(pin)
                elif pin and words[0] == "USE" and words[1] == "CLOCK":
                    cells[macro]["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, cell in cells.items():
        if SEQUENTIAL.match(name) and "CLK" in cell["inputs"]:
            cell["clocks"].add("CLK")
    return cells


def function(master):
    base = re.match(r"^([A-Z]+[0-9]*?[A-Z]*[0-9]*)(x|_)", master)
    return base.group(1) if base else master


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


# flat gate netlist, every bus split into bits
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            self.parse(tokens(handle.read()))
        for name, (master, pins) in self.instances.items():
            cell = self.cell(master)
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in cell["inputs"]:
                    self.loads[net].append((name, pin))

    @staticmethod
    def bits(name, msb, lsb):
        step = -1 if msb > lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, stream, token):
        if token == "{":
            nets = []
            token = next(stream)
            while token != "}":
                if token == ",":
                    token = next(stream)
                    continue
                more, token = self.expression(stream, token)
                nets.extend(more)
            return nets, next(stream)
        if token in (")", ";"):
            return [], token
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16))[2:] if value[0] == "h" else value[1:]
            return [f"const:{digit}" for digit in digits.rjust(int(width), "0")], next(stream)
        name = token
        token = next(stream)
        if token == "[":
            msb = int(next(stream))
            token = next(stream)
            if token == ":":
                lsb = int(next(stream))
                next(stream)
                return self.bits(name, msb, lsb), next(stream)
            return [f"{name}[{msb}]"], next(stream)
        if name in self.vectors:
            return self.bits(name, *self.vectors[name]), token
        return [name], token

    def parse(self, stream):
        for token in stream:
            if token == "module":
                while next(stream) != ";":
                    pass
            elif token in ("input", "output", "wire"):
                kind = token
                token = next(stream)
                span = None
                if token == "[":
                    msb = int(next(stream))
                    next(stream)
                    lsb = int(next(stream))
                    next(stream)
                    span = (msb, lsb)
                    token = next(stream)
                while token != ";":
                    if token != ",":
                        if span:
                            self.vectors[token] = span
                        bits = self.bits(token, *span) if span else [token]
                        if kind == "input":
                            self.inputs.update(bits)
                        elif kind == "output":
                            self.outputs.update(bits)
                    token = next(stream)
            elif token == "assign":
                left, token = self.expression(stream, next(stream))
                right, token = self.expression(stream, next(stream))
                for target, source in zip(left, right):
                    self.instances[f"assign:{target}"] = ("BUFassign", {"A": source, "Y": target})
            elif token == "endmodule":
                break
            else:
                master, name = token, next(stream)
                next(stream)
                pins = {}
                token = next(stream)
                while token != ")":
                    if token != ".":
                        token = next(stream)
                        continue
                    pin = next(stream)
                    next(stream)
                    nets, token = self.expression(stream, next(stream))
                    token = next(stream)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                next(stream)
                self.instances[name] = (master, pins)

    def cell(self, master):
        if master == "BUFassign":
            return {"outputs": {"Y"}, "inputs": {"A"}, "clocks": set(), "block": False}
        if master not in self.cells:
            raise SystemExit(f"eco cones: no LEF view of {master}")
        return self.cells[master]

    def sequential(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or self.cell(master)["block"]


# structure of a net's fan-in cone, with buffers dropped and leaves named
# Equal structures over the same leaves compute the same function, so a net of the new netlist
# whose structure a net of the start database has is taken from the database. Only the database's
# own netlist serves here, since the layout restructures some logic of the old netlist.
class Shapes:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        if net.startswith("const:"):
            shape = self.intern(("const", net[6:]))
        elif net in netlist.inputs:
            shape = self.intern(("port", net))
        elif net not in netlist.driver:
            shape = self.intern(("undriven", net))
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            kind = function(master)
            cell = netlist.cell(master)
            if netlist.sequential(name):
                shape = self.intern(("leaf", name, pin))
            elif kind in TIES:
                shape = self.intern(("const", TIES[kind]))
            elif BUFFER.match(kind) or master == "BUFassign":
                shape = self.of(netlist, pins["A"], memo)
            else:
                inputs = tuple((input_pin, self.of(netlist, pins[input_pin], memo))
                               for input_pin in sorted(pins) if input_pin in cell["inputs"])
                shape = self.intern(("gate", kind, pin, inputs))
        memo[net] = shape
        return shape


def clock_source(netlist, net):
    # named clock cells and ports; unnamed buffers and inverters are passed through
    inverted = 0
    while True:
        if net in netlist.inputs:
            return ("port", net, "", inverted)
        if net not in netlist.driver:
            return ("undriven", net, "", inverted)
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        kind = function(master)
        if name.startswith("_") and (BUFFER.match(kind) or kind == "INV"):
            inverted ^= kind == "INV"
            net = pins["A"]
            continue
        return ("cell", name, pin, inverted)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(text):
    if re.search(r"[{}]", text):
        raise SystemExit(f"eco cones: name {text} cannot be written")
    return "{" + text + "}"


def write_stubs(args, cells):
    # the old netlist with a flop for each new register, so that registers pair by name
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    lines = []
    for name in sorted(set(new.instances) - set(old.instances)):
        master, pins = new.instances[name]
        if name.startswith("assign:") or not new.sequential(name):
            continue
        cell = new.cell(master)
        connections = []
        for pin in sorted(pins):
            if pin in cell["outputs"]:
                connections.append(f".{pin}()")
            elif pin in cell["clocks"]:
                kind, source, source_pin, inverted = clock_source(new, pins[pin])
                if kind == "port" and not inverted:
                    clock = source
                elif kind == "cell" and not inverted and source in old.instances:
                    clock = old.instances[source][1][source_pin]
                else:
                    raise SystemExit(f"eco cones: the clock of new register {name} is not in the old netlist")
                connections.append(f".{pin}({clock if clock in old.inputs else chr(92) + clock + ' '})")
            else:
                connections.append(f".{pin}(1'b1)" if pin in ("RESETN", "SETN") else f".{pin}(1'b0)")
        lines.append(f"  {master} \\{name}  ( {', '.join(connections)} );\n")
    with open(args.old) as handle:
        text = handle.read()
    end = text.rindex("endmodule")
    with open(args.out, "w") as handle:
        handle.write(text[:end] + "".join(lines) + text[end:])
    print(f"eco cones: {len(lines)} stub registers added to the old netlist")


def write_patch(args, cells):
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("eco cones: the ports differ between the netlists")
    new_registers = sorted(name for name in new.instances
                           if not name.startswith("assign:") and new.sequential(name) and name not in old.instances)
    gone = sorted(name for name in old.instances
                  if not name.startswith("assign:") and old.sequential(name) and name not in new.instances)
    for name in new_registers:
        master = new.instances[name][0]
        if not master.startswith(("DFF", "SDF")):
            raise SystemExit(f"eco cones: new {master} {name} is not a flop")

    # registers and ports whose next state or value differs
    changed = []
    with open(args.changed) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            name, kind = words[0], words[1]
            if name in new_registers:
                continue
            if name in new.outputs:
                raise SystemExit(f"eco cones: output port {name} changed, which the stage does not patch")
            if name not in new.instances:
                raise SystemExit(f"eco cones: changed point {name} is in neither netlist")
            if kind == "clock":
                raise SystemExit(f"eco cones: the clock of {name} changed")
            master, pins = new.instances[name]
            cell = new.cell(master)
            if cell["block"] or master.startswith("ICG"):
                raise SystemExit(f"eco cones: {master} {name} changed, which the stage does not patch")
            for pin in sorted(pins):
                if pin in cell["inputs"] and pin not in cell["clocks"] and (name, pin) not in changed:
                    changed.append((name, pin))

    # cones to copy, from the changed registers and the new ones
    starts = [new.instances[name][1][pin] for name, pin in changed]
    for name in new_registers:
        master, pins = new.instances[name]
        cell = new.cell(master)
        starts += [net for pin, net in pins.items() if pin in cell["inputs"] and pin not in cell["clocks"]]
    shapes = Shapes()
    new_memo = {}
    database = Netlist(args.database, cells)
    database_memo = {}
    kept = {}
    for net, (name, pin) in sorted(database.driver.items()):
        master = database.instances[name][0]
        if name.startswith("assign:") or database.sequential(name) or function(master) in TIES \
                or BUFFER.match(function(master)):
            continue
        kept.setdefault(shapes.of(database, net, database_memo), (net, name))
    gates = set()
    nets = set()
    reused = {}
    stack = list(starts)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if net.startswith("const:") or net in new.inputs or net not in new.driver:
            continue
        name, pin = new.driver[net]
        if new.sequential(name):
            continue
        shape = shapes.of(new, net, new_memo)
        if shape in kept:
            reused[net] = kept[shape]
            continue
        gates.add(name)
        master, pins = new.instances[name]
        cell = new.cell(master)
        stack += [pins[input_pin] for input_pin in pins if input_pin in cell["inputs"]]

    def reference(net):
        if net.startswith("const:"):
            raise SystemExit(f"eco cones: constant {net} on a copied pin")
        if net in new.inputs:
            return f"port {tcl(net)}"
        if net not in new.driver:
            raise SystemExit(f"eco cones: {net} has no driver")
        if net in reused:
            return f"net {tcl(reused[net][0])} {tcl(reused[net][1])}"
        name, pin = new.driver[net]
        if name in gates or name in new_registers:
            return f"new {tcl(net)}"
        return f"pin {tcl(name)} {tcl(pin)}"

    with open(args.patch, "w") as patch:
        for name in new_registers:
            master, pins = new.instances[name]
            kind, source, source_pin, inverted = clock_source(new, pins["CLK"])
            if inverted or kind == "undriven":
                raise SystemExit(f"eco cones: the clock of {name} is inverted or undriven")
            patch.write(f"register {tcl(name)} {master} {kind} {tcl(source)} {tcl(source_pin)}\n")
        for name in sorted(gates):
            patch.write(f"gate {tcl(name)} {new.instances[name][0]}\n")
        for name in sorted(gates) + new_registers:
            master, pins = new.instances[name]
            cell = new.cell(master)
            for pin, net in sorted(pins.items()):
                if pin in cell["clocks"]:
                    continue
                if pin in cell["outputs"]:
                    if new.loads.get(net) or net in new.outputs:
                        patch.write(f"connect {tcl(name)} {pin} new {tcl(net)}\n")
                elif pin in cell["inputs"]:
                    patch.write(f"connect {tcl(name)} {pin} {reference(net)}\n")
        for name, pin in changed:
            patch.write(f"endpoint {tcl(name)} {tcl(pin)} {reference(new.instances[name][1][pin])}\n")
        for name in gone:
            patch.write(f"gone {tcl(name)}\n")

    print(f"eco cones: {len(changed)} changed register inputs, {len(new_registers)} new registers, "
          f"{len(gone)} registers gone, {len(gates)} gates to copy, {len(reused)} nets taken from the database")
    for name, pin in changed:
        print(f"eco cones: changed {name}/{pin}")
    for name in new_registers:
        print(f"eco cones: new {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["stubs", "patch"])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed")
    parser.add_argument("--database")
    parser.add_argument("--out")
    parser.add_argument("--patch")
    args = parser.parse_args()
    cells = read_lefs(args.lef)
    if args.action == "stubs":
        write_stubs(args, cells)
    else:
        write_patch(args, cells)


if __name__ == "__main__":
    main()
