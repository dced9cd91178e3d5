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


PENDING_PREFIX = "agent:growth-targets:"


def read_pending(path):
    """Rows of the pending list that name a growth target, by item: a target still open."""
    rows = {}
    if path is None:
        return rows
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"pending list {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if not key.startswith(PENDING_PREFIX):
            continue
        if not reason.strip():
            raise Unreadable(f"{path}:{number}: the row for {key} gives no reason")
        rows[key[len(PENDING_PREFIX):]] = reason.strip()
    return rows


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
    parser.add_argument("--pending", help="pending list whose agent:growth-targets:ITEM rows keep a missed target open")
    arguments = parser.parse_args()

    passed = failed = opened = 0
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

        # A missed target with a pending row stays open, and a row under a met target fails,
        # as rows of the sign-off's pending list do.
        pending = read_pending(arguments.pending)
        targets = (
            ("scan-path-hold", "scan-path hold buffers in the agent", scan_total, arguments.scan_hold_max),
            ("input-port-hold", f"hold buffers behind {top_level}'s input ports", input_total,
             arguments.input_hold_max),
            ("routed-cells", "routed cells in the agent", routed_total, arguments.routed_max))
        for item in sorted(set(pending) - {target[0] for target in targets}):
            print(f"FAIL {LABEL} pending row {PENDING_PREFIX}{item} names no target")
            failed += 1
        for item, name, figure, target in targets:
            ok = figure <= target
            text = f"{LABEL} {name}: {figure:,}, target at most {target:,}"
            if ok and item in pending:
                print(f"FAIL {text}; the pending row {PENDING_PREFIX}{item} must be removed")
                failed += 1
            elif ok:
                print(f"PASS {text}")
                passed += 1
            elif item in pending:
                print(f"OPEN {text}; pending: {pending[item]}")
                opened += 1
            else:
                print(f"FAIL {text}")
                failed += 1
    except Unreadable as error:
        print(f"ERROR {LABEL}: {error}")
        print(f"{LABEL}: {passed} passed, {failed + 1} failed, {opened} open")
        return 2
    print(f"{LABEL}: {passed} passed, {failed} failed, {opened} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
