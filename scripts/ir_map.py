#!/usr/bin/env python3
"""Picture of the static IR drop of a level, from the sign-off run's ir/NET.voltage.csv files."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

# blue through green and yellow to red
COLOURS = numpy.array([[48, 18, 59], [70, 134, 251], [26, 228, 182], [164, 252, 60],
                       [251, 185, 56], [228, 70, 10], [122, 4, 3]], dtype=float)
DIGITS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "%": ["101", "001", "010", "100", "101"],
    " ": ["000", "000", "000", "000", "000"], "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"], "S": ["011", "100", "010", "001", "110"],
}


def read_drops(path, rail):
    xs, ys, drops = [], [], []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"X location", "Y location", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            sys.exit(f"ERROR {path}: no {', '.join(sorted(needed))} columns")
        for number, row in enumerate(reader, 2):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                drops.append(abs(rail - float(row["Voltage"])))
            except ValueError:
                sys.exit(f"ERROR {path}:{number}: unreadable row")
    if not drops:
        sys.exit(f"ERROR {path}: no rows")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def worst_per_pixel(xs, ys, drops, width, height, scale):
    image = numpy.full((height, width), numpy.nan)
    columns = numpy.clip((xs / scale).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (ys / scale).astype(int), 0, height - 1)
    order = numpy.argsort(drops)
    image[rows[order], columns[order]] = drops[order]
    return image


def colour(image, top):
    rgb = numpy.full(image.shape + (3,), 255, dtype=numpy.uint8)
    known = ~numpy.isnan(image)
    fraction = numpy.clip(image[known] / top, 0, 1) * (len(COLOURS) - 1)
    low = numpy.floor(fraction).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    weight = (fraction - low)[:, None]
    rgb[known] = (COLOURS[low] * (1 - weight) + COLOURS[high] * weight).astype(numpy.uint8)
    return rgb


def text(canvas, row, column, words, size=2):
    for character in words:
        glyph = DIGITS.get(character, DIGITS[" "])
        for y, line in enumerate(glyph):
            for x, bit in enumerate(line):
                if bit == "1":
                    canvas[row + y * size:row + (y + 1) * size, column + x * size:column + (x + 1) * size] = 0
        column += 4 * size


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply of the sign-off corner, V")
    parser.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--full-scale", type=float, required=True, help="drop at the top of the colour bar, percent")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    panels = []
    for net, rail in (("VDD", arguments.supply), ("VSS", 0.0)):
        path = Path(arguments.ir) / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"ERROR {path} is missing")
        panels.append((net, *read_drops(path, rail)))
    width = int(max(panel[1].max() for panel in panels) / arguments.scale) + 1
    height = int(max(panel[2].max() for panel in panels) / arguments.scale) + 1
    top = arguments.full_scale / 100 * arguments.supply

    gap, bar, label = 10, 14, 16
    canvas = numpy.full((height + label + bar + 4 * gap, 2 * width + 3 * gap, 3), 255, dtype=numpy.uint8)
    for index, (net, xs, ys, drops) in enumerate(panels):
        left = gap + index * (width + gap)
        canvas[gap:gap + height, left:left + width] = colour(worst_per_pixel(xs, ys, drops, width, height,
                                                                             arguments.scale), top)
        worst = drops.max() / arguments.supply * 100
        text(canvas, gap + height + 4, left, f"{net} {worst:.2f}%")
        print(f"{net}: worst drop {drops.max() * 1000:.2f} mV ({worst:.2f}% of {arguments.supply} V)")
    ramp = numpy.linspace(0, top, 2 * width + gap)[None, :].repeat(bar, axis=0)
    bar_top = 2 * gap + height + label
    canvas[bar_top:bar_top + bar, gap:gap + 2 * width + gap] = colour(ramp, top)
    text(canvas, bar_top + bar + 2, gap, "0")
    scale_text = f"{arguments.full_scale:g}%"
    text(canvas, bar_top + bar + 2, gap + 2 * width + gap - 8 * len(scale_text), scale_text)
    write_png(arguments.out, canvas)
    print(f"IR map in {arguments.out}")


if __name__ == "__main__":
    main()
