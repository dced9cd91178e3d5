#!/usr/bin/env python3
"""SLVT share of the standard cells at each level and over the whole agent (exit 1 on a miss, 2 on an unreadable input)."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


def count_cells(path, physical, blocks):
    """Cells of each flavour in the COMPONENTS section of a DEF, and the block instances by master."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"DEF {path}: no COMPONENTS section")
    entries = [entry for entry in re.split(r"^\s*-\s", section.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"DEF {path}: COMPONENTS says {section.group(1)}, found {len(entries)}")

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    instances = {}
    for entry in entries:
        fields = entry.split()
        if len(fields) < 2:
            raise Unreadable(f"DEF {path}: can't read component '{entry.strip()[:60]}'")
        master = fields[1]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in physical):
            continue
        match = CELL_NAME.search(master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        elif master in blocks:
            instances[master] = instances.get(master, 0) + 1
        else:
            raise Unreadable(f"DEF {path}: {fields[0]} is a {master}, neither a kit cell nor a listed macro")
    return counts, instances


def share(counts):
    total = sum(counts.values())
    return (100.0 * counts["SLVT"] / total if total else 0.0), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level and its placed or final DEF; hardened levels first")
    parser.add_argument("--macros", nargs="*", default=[], help="masters of the SRAMs, which are not counted")
    parser.add_argument("--physical", nargs="*", default=[], help="patterns of taps, fill and decap")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    names = [name for name, _ in arguments.level]
    passed = failed = 0
    whole = {flavour: 0 for flavour in FLAVOURS.values()}
    levels = {}
    try:
        for name, path in arguments.level:
            counts, instances = count_cells(path, arguments.physical, set(arguments.macros) | set(names))
            levels[name] = (counts, instances, path)
    except Unreadable as error:
        print(f"ERROR {error}")
        print("slvt: 0 passed, 1 failed")
        return 2

    # Each hardened level counts once for every placement of it, down from the top
    copies = {names[-1]: 1}
    for name in reversed(names):
        for block, number in levels[name][1].items():
            if block in levels:
                copies[block] = copies.get(block, 0) + number * copies.get(name, 0)

    for name in names:
        counts, _, path = levels[name]
        percent, total = share(counts)
        ok = total > 0 and percent <= arguments.limit
        print(f"{'PASS' if ok else 'FAIL'} slvt {name}: {counts['SLVT']} of {total} cells are SLVT, {percent:.1f}% "
              f"(RVT {counts['RVT']}, LVT {counts['LVT']}), at most {arguments.limit:g}%, from {path}")
        print(f"FIGURE slvt_share_pct_{name} {percent:.2f}")
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)
        for flavour in whole:
            whole[flavour] += counts[flavour] * copies.get(name, 0)

    if len(names) > 1:
        percent, total = share(whole)
        ok = percent <= arguments.limit
        placements = ", ".join(f"{copies.get(name, 0)} x {name}" for name in names)
        print(f"{'PASS' if ok else 'FAIL'} slvt agent: {whole['SLVT']} of {total} cells are SLVT, {percent:.1f}% "
              f"({placements}), at most {arguments.limit:g}%")
        print(f"FIGURE slvt_share_pct_agent {percent:.2f}")
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)

    print(f"slvt: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
