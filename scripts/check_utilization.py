#!/usr/bin/env python3
"""Outline, slice channels and utilization of a level beyond what the floorplan check holds (exit 1 on a miss, 2 on an unreadable input)."""

import argparse
import sys

from check_floorplan import Checker, Unreadable, box_of, check_utilization, read_def, read_lefs, read_settings


class LevelChecker(Checker):
    def __init__(self, level):
        super().__init__()
        self.level = level

    def result(self, name, ok, detail):
        super().result(f"{name} {self.level}", ok, detail)


def check_target(checker, settings, target):
    have = float(settings.get("CORE_UTILIZATION", "nan"))
    checker.result("utilization target", have == target,
                   f"the settings aim at {have:g}%, the specification's figure is {target:g}%")


def check_square(checker, design, tolerance):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    skew = 100.0 * abs(width / height - 1.0)
    checker.result("outline", skew <= tolerance,
                   f"{width:.3f} x {height:.3f} um, sides differ by {skew:.2f}%, at most {tolerance:g}%")
    print(f"FIGURE outline_aspect_pct_{checker.level} {skew:.2f}")


def check_channels(checker, design, masters, block_names, largest):
    boxes = [box_of(component, masters[component["master"]]) + (name,)
             for name, component in design["components"].items() if component["master"] in block_names]
    if len(boxes) < 2:
        raise Unreadable(f"fewer than two blocks of {' '.join(block_names)} in the layout")
    rows = {}
    for box in boxes:
        rows.setdefault(round(box[1], 3), []).append(box)
    channels = []
    for row in rows.values():
        row.sort()
        for west, east in zip(row, row[1:]):
            channels.append((east[0] - west[2], west[4].replace("\\", ""), east[4].replace("\\", "")))
    if not channels:
        raise Unreadable("no two blocks share a row")
    widest = max(channels)
    checker.result("block channels", widest[0] <= largest and min(channels)[0] >= 0,
                   f"{len(channels)} channels, {min(channels)[0]:.3f} to {widest[0]:.3f} um "
                   f"(widest between {widest[1]} and {widest[2]}), at most {largest:g} um")
    print(f"FIGURE block_channel_um_{checker.level} {widest[0]:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level in the results")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings (make include)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--target", type=float, help="the specification's utilization in percent")
    parser.add_argument("--square", type=float, help="largest difference of the die's sides in percent")
    parser.add_argument("--channel", type=float, help="widest channel between blocks in a row, in um")
    parser.add_argument("--utilization", action="store_true",
                        help="judge utilization too, on a layout after placement; the floorplan check judges the placed one")
    arguments = parser.parse_args()

    checker = LevelChecker(arguments.level)
    try:
        settings = read_settings(arguments.settings)
        masters, sites = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        missing = {component["master"] for component in design["components"].values()} - set(masters)
        if missing:
            raise Unreadable(f"no LEF for {', '.join(sorted(missing)[:5])}")
        if arguments.target is not None:
            check_target(checker, settings, arguments.target)
        if arguments.square is not None:
            check_square(checker, design, arguments.square)
        if arguments.channel is not None:
            blocks = settings.get("UTILIZATION_EXCLUDES", "").split()
            if not blocks:
                raise Unreadable("settings: UTILIZATION_EXCLUDES names no block")
            check_channels(checker, design, masters, blocks, arguments.channel)
        if arguments.utilization:
            check_utilization(checker, design, masters, sites, settings)
    except Unreadable as error:
        print(f"ERROR {error}")
        print(f"utilization {arguments.level}: {checker.passed} passed, {checker.failed + 1} failed")
        return 2
    print(f"utilization {arguments.level}: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
