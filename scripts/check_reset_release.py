#!/usr/bin/env python3
"""Structure of a reset input that reaches only its synchronizer.

The top's constraints take the hold check off the path into each slice's rst_n pin, since
the slice synchronizes that reset again. This check shows, on the slice's routed netlist,
what that exception rests on: the reset input, through buffers and inverters only, reaches
the asynchronous pins of the synchronizer's stage registers and the synchronizer's test
bypass gate, and nothing else. A release that misses the removal time can then unsettle
only the first stage, whose data input is held high, and the second stage, which loads a
known low, takes it in. Anything else on the reset net, or a netlist that cannot be read,
fails the check.

Usage: check_reset_release.py --netlist FILE --port NAME --sync PREFIX [--port ... --sync ...]
"""

import argparse
import re
import sys

# cells that pass a net on unchanged or inverted
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
ASYNC_PINS = {"RESETN", "SETN", "RESET", "SET"}
MIN_STAGES = 2


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) of the first module in a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\((\s*\..*?)\)\s*;", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {p: unescape(n) for p, n in pin.findall(body)}
        instances.append((cell, name, pins))
    return instances


def trace(instances, port, sync):
    """Sinks of a port's net, through pass-through cells, and the problems found."""
    loads = {}
    for cell, name, pins in instances:
        for pin_name, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin_name, pins))
    stages = []
    bypass = []
    problems = []
    seen = set()
    frontier = [port]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin_name, pins in loads.get(net, []):
            if pins.get(pin_name) != net:
                continue
            if PASS_THROUGH.match(cell) and pin_name == "A" and "Y" in pins:
                frontier.append(pins["Y"])
            elif PASS_THROUGH.match(cell) and pin_name == "Y":
                continue
            elif name.startswith(sync + ".stage") and pin_name in ASYNC_PINS:
                stages.append(f"{name}/{pin_name}")
            elif pins.get("Y") == sync + ".bypass_low":
                bypass.append(f"{name}/{pin_name}")
            else:
                problems.append(f"{name}/{pin_name} ({cell})")
    return stages, bypass, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--sync", action="append", required=True)
    args = parser.parse_args()
    if len(args.port) != len(args.sync):
        print("ERROR reset-release: give one --sync for each --port")
        return 2
    try:
        instances = read_netlist(args.netlist)
    except OSError as error:
        print(f"FAIL reset-release {args.level}: cannot read {args.netlist}: {error}")
        print(f"reset-release {args.level}: 0 passed, 1 failed")
        return 1
    passed = failed = 0
    if len(instances) < 10:
        print(f"FAIL reset-release {args.level}: {args.netlist} holds {len(instances)} instances, not a netlist")
        failed += 1
    for port, sync in zip(args.port, args.sync):
        stages, bypass, problems = trace(instances, port, sync)
        if problems:
            print(f"FAIL reset-release {args.level}: {port} reaches {len(problems)} pins outside {sync}: "
                  + ", ".join(problems[:5]))
            failed += 1
        elif len(stages) < MIN_STAGES or len(bypass) != 1:
            print(f"FAIL reset-release {args.level}: {port} reaches {len(stages)} asynchronous stage pins and "
                  f"{len(bypass)} bypass gate pins of {sync}, expected {MIN_STAGES} or more and 1")
            failed += 1
        else:
            print(f"PASS reset-release {args.level}: {port} reaches only {sync}: "
                  f"{', '.join(stages)} and the bypass gate pin {bypass[0]}")
            passed += 1
    print(f"reset-release {args.level}: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
