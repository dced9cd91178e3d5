#!/usr/bin/env python3
"""Picture of the flat static IR drop of the agent: each block copy's own drop map, placed and oriented as in the top, raised by the top's drop at that copy, over the top's own map."""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy

from grid_straps import Unreadable, read_def
from ir_map import colour, text, worst_per_pixel, write_png


def read_points(path, rail):
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            raise Unreadable(f"{path}: no {', '.join(sorted(needed))} columns")
        for number, row in enumerate(reader, 2):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                drops.append(abs(rail - float(row["Voltage"])))
            except (TypeError, ValueError):
                raise Unreadable(f"{path}:{number}: unreadable row")
            names.append(row["Instance"].replace("\\", ""))
    if not drops:
        raise Unreadable(f"{path}: no rows")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def placed(xs, ys, origin, orientation, width, height):
    """Block coordinates taken into the top through a DEF orientation."""
    flips = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
    if orientation not in flips:
        raise Unreadable(f"orientation {orientation} is not handled")
    flip_x, flip_y = flips[orientation]
    return origin[0] + (width - xs if flip_x else xs), origin[1] + (height - ys if flip_y else ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="the top's sign-off run, with ir/ and layout/final.def")
    parser.add_argument("--block-run", required=True, help="the block's own sign-off run, with ir/ and layout/final.def")
    parser.add_argument("--block-master", required=True, help="cell name of the block in the top")
    parser.add_argument("--block-instances", required=True, help="regular expression of the block's copies at the top")
    parser.add_argument("--copies", type=int, required=True, help="number of copies of the block")
    parser.add_argument("--supply", type=float, required=True, help="supply of the sign-off corner, V")
    parser.add_argument("--scale", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--full-scale", type=float, required=True, help="drop at the top of the colour bar, percent")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top_run, block_run = Path(arguments.top_run), Path(arguments.block_run)
    nets = (("VDD", arguments.supply), ("VSS", 0.0))
    inputs = [run / "ir" / f"{net}.voltage.csv" for run in (top_run, block_run) for net, _ in nets]
    inputs += [top_run / "layout" / "final.def", block_run / "layout" / "final.def"]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"ERROR agent ir map: missing {', '.join(missing)}")
        return 1

    pattern = re.compile(arguments.block_instances)
    panels = []
    try:
        top_units, top_die, _, _, placements = read_def(top_run / "layout" / "final.def", {arguments.block_master})
        block_units, block_die, _, _, _ = read_def(block_run / "layout" / "final.def")
        copies = {name: placement for name, placement in placements.items()
                  if placement[0] == arguments.block_master and pattern.fullmatch(name)}
        if len(copies) != arguments.copies:
            raise Unreadable(f"{len(copies)} copies of {arguments.block_master} match {arguments.block_instances}, "
                             f"{arguments.copies} wanted")
        block_width = (block_die[2] - block_die[0]) / block_units
        block_height = (block_die[3] - block_die[1]) / block_units
        for net, rail in nets:
            names, xs, ys, drops = read_points(top_run / "ir" / f"{net}.voltage.csv", rail)
            _, block_xs, block_ys, block_drops = read_points(block_run / "ir" / f"{net}.voltage.csv", rail)
            feeds = {name: drop for name, drop in zip(names, drops) if name in copies}
            if set(feeds) != set(copies):
                raise Unreadable(f"{net}: no drop in the top for {', '.join(sorted(set(copies) - set(feeds)))}")
            own = numpy.array([name not in copies for name in names])
            layers = [(xs[own], ys[own], drops[own])]
            for name, (_, x0, y0, orientation) in sorted(copies.items()):
                copy_xs, copy_ys = placed(block_xs, block_ys, (x0 / top_units, y0 / top_units), orientation,
                                          block_width, block_height)
                layers.append((copy_xs, copy_ys, block_drops + feeds[name]))
                print(f"{net}: {name} ({orientation}) fed at {1e3 * feeds[name]:.2f} mV, worst inside "
                      f"{1e3 * (block_drops.max() + feeds[name]):.2f} mV")
            panels.append((net, *(numpy.concatenate(parts) for parts in zip(*layers))))
    except (Unreadable, OSError) as error:
        print(f"ERROR agent ir map: {error}")
        return 1

    width = int(top_die[2] / top_units / arguments.scale) + 1
    height = int(top_die[3] / top_units / arguments.scale) + 1
    top = arguments.full_scale / 100 * arguments.supply
    gap, bar, label = 10, 14, 16
    canvas = numpy.full((height + label + bar + 4 * gap, 2 * width + 3 * gap, 3), 255, dtype=numpy.uint8)
    for index, (net, xs, ys, drops) in enumerate(panels):
        left = gap + index * (width + gap)
        canvas[gap:gap + height, left:left + width] = colour(worst_per_pixel(xs, ys, drops, width, height,
                                                                             arguments.scale), top)
        worst = drops.max() / arguments.supply * 100
        text(canvas, gap + height + 4, left, f"{net} {worst:.2f}%")
        print(f"{net}: worst flat drop {drops.max() * 1000:.2f} mV ({worst:.2f}% of {arguments.supply} V)")
    ramp = numpy.linspace(0, top, 2 * width + gap)[None, :].repeat(bar, axis=0)
    bar_top = 2 * gap + height + label
    canvas[bar_top:bar_top + bar, gap:gap + 2 * width + gap] = colour(ramp, top)
    text(canvas, bar_top + bar + 2, gap, "0")
    scale_text = f"{arguments.full_scale:g}%"
    text(canvas, bar_top + bar + 2, gap + 2 * width + gap - 8 * len(scale_text), scale_text)
    write_png(arguments.out, canvas)
    print(f"IR map in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
