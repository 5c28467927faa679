#!/usr/bin/env python3

import csv
import struct
import sys
import zlib

BIN_UM = 1.0
SCALE = 4


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0, 0, 160), (0, 170, 90), (240, 220, 0), (220, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    part = position - low
    return bytes(round(a + (b - a) * part) for a, b in zip(stops[low], stops[high]))


def main(voltage_file, supply, limit_mv, width_um, height_um, out, macro_file=None, macro_size=None):
    supply = float(supply)
    boxes = {}
    if macro_file:
        # the voltage file gives a macro one point, so its drop is drawn over its whole outline
        width, height = (float(part) for part in macro_size.split("x"))
        with open(macro_file) as file:
            for record in csv.DictReader(file, delimiter="\t"):
                x, y = float(record["x_um"]), float(record["y_um"])
                boxes[record["instance"]] = (x, y, x + width, y + height)
    columns = int(float(width_um) / BIN_UM) + 1
    rows = int(float(height_um) / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    with open(voltage_file) as file:
        for record in csv.DictReader(file):
            x, y = float(record["X location"]), float(record["Y location"])
            drop = abs(supply - float(record["Voltage"])) * 1e3
            x0, y0, x1, y1 = boxes.get(record["Instance"], (x, y, x, y))
            for row in range(int(y0 / BIN_UM), int(y1 / BIN_UM) + 1):
                for column in range(int(x0 / BIN_UM), int(x1 / BIN_UM) + 1):
                    if worst[row][column] is None or drop > worst[row][column]:
                        worst[row][column] = drop
    pixels = bytearray()
    for row in reversed(range(rows)):
        line = b"\x00" + b"".join(
            b"\x28\x28\x28" * SCALE if drop is None else colour(drop / float(limit_mv)) * SCALE
            for drop in worst[row])
        pixels += line * SCALE

    # png with one filter byte a row
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", columns * SCALE, rows * SCALE, 8, 2, 0, 0, 0)
    with open(out, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(pixels), 9))
                   + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(*sys.argv[1:9])
