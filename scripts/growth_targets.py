#!/usr/bin/env python3
"""The agent's growth figures, four slices and the top, from the growth reports, against their targets."""
import argparse
import re
import sys
from pathlib import Path

LABEL = "growth targets"
SCAN_HOLD = "hold buffers, scan paths"
FUNCTIONAL_HOLD = "hold buffers, functional paths"
INPUT_HOLD = f"{FUNCTIONAL_HOLD}/behind input ports"
HEADINGS = ("class ", "functional hold buffers by the pins that their loads end at")


class Unreadable(Exception):
    pass


def read_report(path, level):
    """Routed cells and every row of a growth report, a sub-row keyed under its parents."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"growth report {path}: {error}")
    if not lines:
        raise Unreadable(f"growth report {path} is empty")
    head = re.fullmatch(r"(\S+): (\d+) cells synthesized, (\d+) in the layout \(fill, taps and decaps left out\)",
                        lines[0])
    if not head:
        raise Unreadable(f"{path}:1: can't read '{lines[0]}'")
    if head.group(1) != level:
        raise Unreadable(f"{path} is the report of {head.group(1)}, not {level}")

    # The closing list of functional hold buffers by their load ends is keyed under "ends".
    rows = {}
    parents = []
    for number, line in enumerate(lines[1:], 2):
        if line.startswith(HEADINGS):
            parents = ["ends"] if line.startswith(HEADINGS[1]) else []
            continue
        match = re.fullmatch(r"( *)(\S.*?) +(-?\d+)(?: +(-?\d+\.\d+))?(?: +(\d+))? *", line)
        if not match:
            raise Unreadable(f"{path}:{number}: can't read '{line}'")
        depth = len(match.group(1)) // 2
        title = match.group(2)
        parents = parents[:depth] + [title]
        key = "/".join(parents)
        rows[key] = int(match.group(3))
    return int(head.group(3)), rows


def need(rows, key, path):
    if key not in rows:
        raise Unreadable(f"growth report {path} has no row '{key}'")
    return rows[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", nargs=2, metavar=("LEVEL", "REPORT"), required=True,
                        help="the hardened block's growth report")
    parser.add_argument("--copies", type=int, required=True, help="placements of the block in the top")
    parser.add_argument("--top", nargs=2, metavar=("LEVEL", "REPORT"), required=True, help="the top's growth report")
    parser.add_argument("--scan-hold-max", type=int, required=True)
    parser.add_argument("--input-hold-max", type=int, required=True)
    parser.add_argument("--routed-max", type=int, required=True)
    arguments = parser.parse_args()

    passed = failed = 0
    try:
        block_level, block_path = arguments.block
        top_level, top_path = arguments.top
        block_routed, block = read_report(block_path, block_level)
        top_routed, top = read_report(top_path, top_level)
        copies = arguments.copies

        def agent(block_figure, top_figure):
            return copies * block_figure + top_figure, f"{copies} x {block_figure:,} + {top_figure:,}"

        scan_total, scan_sum = agent(need(block, SCAN_HOLD, block_path), need(top, SCAN_HOLD, top_path))
        parts = []
        for part in ("links between registers", "hops between slices", "entries from scan_in ports",
                     "exits to scan_out ports", "other scan paths"):
            key = f"{SCAN_HOLD}/{part}"
            total, text = agent(need(block, key, block_path), need(top, key, top_path))
            parts.append(f"{part} {text} = {total:,}")
        print(f"FIGURE {LABEL} scan-path hold buffers in the agent: {scan_sum} = {scan_total:,}; " + "; ".join(parts))

        input_total = need(top, INPUT_HOLD, top_path)
        groups = [f"{key.rsplit('/', 1)[1]} {count:,}" for key, count in top.items()
                  if key.startswith(INPUT_HOLD + "/")]
        if not groups:
            raise Unreadable(f"growth report {top_path} splits no hold buffers behind input ports by port group")
        print(f"FIGURE {LABEL} hold buffers behind {top_level}'s input ports: {input_total:,} ({', '.join(groups)}); "
              f"its functional hold buffers that end at register pins alone: {top.get('ends/register', 0):,}")

        routed_total, routed_sum = agent(block_routed, top_routed)
        print(f"FIGURE {LABEL} routed cells in the agent, fill, taps and decaps left out: {routed_sum} = "
              f"{routed_total:,}")

        for name, figure, target in (
                ("scan-path hold buffers in the agent", scan_total, arguments.scan_hold_max),
                (f"hold buffers behind {top_level}'s input ports", input_total, arguments.input_hold_max),
                ("routed cells in the agent", routed_total, arguments.routed_max)):
            ok = figure <= target
            print(f"{'PASS' if ok else 'FAIL'} {LABEL} {name}: {figure:,}, target at most {target:,}")
            passed += ok
            failed += not ok
    except Unreadable as error:
        print(f"ERROR {LABEL}: {error}")
        print(f"{LABEL}: {passed} passed, {failed + 1} failed")
        return 2
    print(f"{LABEL}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
