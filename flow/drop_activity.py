#!/usr/bin/env python3

import re
import sys

NET_RECORD = re.compile(r"^\((\S+) (\(T0 .*\))\)\s*$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def verilog_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_saif(path):
    header, records = [], {}
    with open(path) as file:
        lines = file.read().splitlines()
    for line in lines:
        if line.startswith("(INSTANCE"):
            break
        header.append(line)
    for line in lines:
        match = NET_RECORD.match(line.strip())
        if match:
            records[unescape(match.group(1))] = match.group(2)
    return header, records


def read_cells(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        pins = []
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                nets = [verilog_name(part) for part in net[1:-1].split(",")]
                width = len(nets)
                pins += [(f"{pin}[{width - 1 - index}]", name) for index, name in enumerate(nets)]
            elif net:
                pins.append((pin, verilog_name(net)))
        yield verilog_name(match.group(2)), pins


# The simulator writes a record for each net and none for the pins of library cells, while the
# timer's SAIF reader annotates pins only. Every pin takes its net's record, which holds for a
# run without delays.
def main(saif_in, netlist, saif_out, scope):
    header, records = read_saif(saif_in)
    cells = pins = matched = 0
    with open(saif_out, "w") as out:
        out.write("\n".join(header) + "\n")
        for level in scope.split("/"):
            out.write(f"(INSTANCE {escape(level)}\n")
        out.write("(NET\n")
        for name, record in records.items():
            out.write(f"({escape(name)} {record})\n")
        out.write(")\n")
        for instance, connections in read_cells(netlist):
            cells += 1
            lines = []
            for pin, net in connections:
                pins += 1
                if net in records:
                    matched += 1
                    lines.append(f"({escape(pin)} {records[net]})")
            if lines:
                out.write(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        out.write(")\n" * (len(scope.split("/")) + 1))
    print(f"{len(records)} nets, {cells} cells, {matched} of {pins} pins given activity")
    return 0 if pins and matched / pins > 0.95 else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5]))
