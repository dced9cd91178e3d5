#!/usr/bin/env python3
"""Register-to-register length of each scan chain, from a chain order table and its DEF."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="chain order table of make check-chains")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the table was traced on")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    chains = {}
    for line in open(args.order):
        if line.startswith("#") or line.startswith("chain\t"):
            continue
        chain, position, instance, clock, kind = line.rstrip("\n").split("\t")[:5]
        if kind != "register":
            continue
        if instance not in places:
            sys.exit(f"{instance} of chain {chain} is not placed in {args.def_file}")
        chains.setdefault(chain, []).append((int(position), places[instance]))
    if not chains:
        sys.exit(f"no chains in {args.order}")

    total = 0
    for chain, stages in sorted(chains.items(), key=lambda item: int(item[0])):
        stages.sort()
        length = sum(abs(a[1][0] - b[1][0]) + abs(a[1][1] - b[1][1]) for a, b in zip(stages, stages[1:]))
        total += length
        print(f"chain {chain:>3}  {len(stages):5d} registers  {length / units:9.1f} um")
    print(f"all chains {total / units / 1000:.1f} mm")


if __name__ == "__main__":
    main()
