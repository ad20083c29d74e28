#!/usr/bin/env python3
import argparse
import sys
import tomllib
from collections import defaultdict


def feed_points(path):
    points = defaultdict(list)
    with open(path) as sources:
        for line in sources:
            net, layer, x, y = line.split()
            points[net].append([layer, round(float(x), 3), round(float(y), 3)])
    if set(points) != {"VDD", "VSS"}:
        sys.exit(f"expected feed points for VDD and VSS in {path}, found {sorted(points)}")
    return points


def main():
    parser = argparse.ArgumentParser(description="Bump feed points of the power grid as sign-off [power] sources")
    parser.add_argument("--check", metavar="TOML", help="compare with the sources in this configuration instead of printing")
    parser.add_argument("sources", help="the power-grid stage's sources.txt")
    args = parser.parse_args()
    points = feed_points(args.sources)

    if args.check:
        with open(args.check, "rb") as config:
            listed = tomllib.load(config).get("power", {}).get("sources", {})
        stale = [net for net in ("VDD", "VSS") if listed.get(net) != points[net]]
        if stale:
            print(f"FAIL bump sources of {', '.join(stale)} in {args.check} differ from {args.sources}: "
                  f"rerun scripts/bump_sources.py and paste its output under [power]")
            sys.exit(1)
        print(f"PASS bump sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points match the grid")
        return

    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for index in range(0, len(points[net]), 4):
            print("  " + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net][index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
