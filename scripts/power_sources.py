#!/usr/bin/env python3
"""Copy the bump feed points that the top's grid stage writes into the sign-off configuration."""
import argparse
import sys

BEGIN = "# bump feed points, written by the grid stage and copied by scripts/power_sources.py\n"
END = "# end of bump feed points\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="power_sources.toml of the grid stage")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    args = parser.parse_args()

    with open(args.sources) as handle:
        lines = [line for line in handle if line.startswith("sources.")]
    if len(lines) != 2 or not all(line.startswith(("sources.VDD", "sources.VSS")) for line in lines):
        sys.exit(f"FAIL power sources: {args.sources} has no VDD and VSS feed points")
    section = BEGIN + "[power]\n" + "".join(lines) + END

    with open(args.config) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"FAIL power sources: {args.config} has no marked section of feed points")
    head, rest = text.split(BEGIN)
    old, tail = rest.split(END)
    if BEGIN + old + END == section:
        print(f"PASS power sources: {args.config} holds the feed points of {args.sources}")
        return
    if args.check:
        sys.exit(f"FAIL power sources: {args.config} differs from {args.sources}; run make power-sources")
    with open(args.config, "w") as handle:
        handle.write(head + section + tail)
    print(f"power sources: {args.config} updated from {args.sources}")


if __name__ == "__main__":
    main()
