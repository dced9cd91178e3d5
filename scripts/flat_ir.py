#!/usr/bin/env python3
"""Flat static IR drop: a block's own drop added to the top's drop at each copy of it (exit 1 on a miss, 2 on an unreadable input)."""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = {"Instance", "Voltage"}


class Unreadable(Exception):
    pass


def voltage_file(folder, net):
    stem = re.sub(r"[^\w.!-]", "_", net)
    return Path(folder) / f"{stem}.voltage.csv"


def read_voltages(folder, net):
    """Voltage at each instance from the sign-off's ir/NET.voltage.csv."""
    path = voltage_file(folder, net)
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if not COLUMNS <= set(reader.fieldnames or []):
                raise Unreadable(f"{path}: no {' and '.join(sorted(COLUMNS))} columns")
            voltages = {}
            for number, row in enumerate(reader, 2):
                try:
                    voltages[row["Instance"].replace("\\", "")] = float(row["Voltage"])
                except (TypeError, ValueError):
                    raise Unreadable(f"{path}:{number}: can't read the voltage '{row['Voltage']}'")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not voltages:
        raise Unreadable(f"{path} holds no instance")
    return path, voltages


def drop_of(voltage, rail):
    return abs(rail - voltage)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, help="the top's ir folder of the sign-off run")
    parser.add_argument("--block-ir", required=True, help="the block's ir folder of its own sign-off run")
    parser.add_argument("--block-instances", required=True, help="regular expression of the block's copies at the top")
    parser.add_argument("--copies", type=int, required=True, help="number of copies of the block")
    parser.add_argument("--power", nargs="+", default=["VDD"], help="power nets")
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground nets")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the sign-off corner")
    parser.add_argument("--limit", type=float, required=True, help="largest flat drop at peak power, percent")
    parser.add_argument("--scale", type=float, default=1.0, help="factor of peak power that --scaled-limit is given for")
    parser.add_argument("--scaled-limit", type=float, help="largest flat drop at --scale times peak power, percent")
    arguments = parser.parse_args()

    pattern = re.compile(arguments.block_instances)
    passed = failed = 0
    try:
        nets = [(net, arguments.supply) for net in arguments.power] + [(net, 0.0) for net in arguments.ground]
        missing = [str(voltage_file(folder, net)) for folder in (arguments.top_ir, arguments.block_ir)
                   for net, _ in nets if not voltage_file(folder, net).is_file()]
        if missing:
            raise Unreadable(f"missing {', '.join(missing)}")
        results = []
        for net, rail in nets:
            top_path, top = read_voltages(arguments.top_ir, net)
            block_path, block = read_voltages(arguments.block_ir, net)
            copies = {name: drop_of(voltage, rail) for name, voltage in top.items() if pattern.fullmatch(name)}
            if len(copies) != arguments.copies:
                raise Unreadable(f"{top_path}: {len(copies)} copies match {arguments.block_instances}, "
                                 f"{arguments.copies} wanted")
            own = max(drop_of(voltage, rail) for name, voltage in top.items() if name not in copies)
            inner_name, inner = max(((name, drop_of(voltage, rail)) for name, voltage in block.items()),
                                    key=lambda entry: entry[1])
            results.append((net, copies, own, inner_name, inner))
    except Unreadable as error:
        print(f"ERROR flat ir: {error}")
        print("flat ir: 0 passed, 1 failed")
        return 2

    # Static drop scales with current, so the bound at a multiple of peak power is scaled back.
    scaled = arguments.scaled_limit / arguments.scale if arguments.scaled_limit is not None else arguments.limit
    bound = min(arguments.limit, scaled)
    for net, copies, own, inner_name, inner in results:
        copy, outside = max(copies.items(), key=lambda entry: entry[1])
        flat = outside + inner
        worst = max(flat, own)
        percent = 100.0 * worst / arguments.supply
        ok = percent <= bound
        print(f"{'PASS' if ok else 'FAIL'} flat ir {net}: {1e3 * outside:.2f} mV at {copy} and {1e3 * inner:.2f} mV "
              f"inside it (at {inner_name}) make {1e3 * flat:.2f} mV, the top's own cells {1e3 * own:.2f} mV; "
              f"worst {percent:.2f}% of {arguments.supply:g} V, at most {bound:.2f}% at peak power")
        if arguments.scaled_limit is not None:
            print(f"NOTE flat ir {net}: {percent * arguments.scale:.2f}% at {arguments.scale:g} x peak power, "
                  f"at most {arguments.scaled_limit:g}%")
        print(f"FIGURE flat_ir_drop_pct_{net} {percent:.3f}")
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)
    print(f"flat ir: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
