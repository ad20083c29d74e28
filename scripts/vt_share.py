#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.M)


def share(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = Counter()
    for match in CELL.finditer(text):
        name = match.group(1)
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour among standard cells")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share allowed, in percent")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        counts = share(path)
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no standard cells found")
            failed = True
            continue
        slvt = 100.0 * counts["SLVT"] / total
        mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("LVT", "RVT", "SLVT", "SRAM") if counts[flavour])
        verdict = "PASS" if slvt <= args.max else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {total} cells ({mix}), SLVT {slvt:.1f}% against {args.max:g}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
