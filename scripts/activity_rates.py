#!/usr/bin/env python3
# Usage: scripts/activity_rates.py [--period-ns 1.0] build/signoff/lieksa_rrm/activity/activity.tcl
import argparse
import re
import sys

# One line a pin: set "::so::activity(PIN)" {TRANSITIONS_PER_SECOND FRACTION_HIGH},
# then the loop that applies them, which ends the list
END = "foreach {objects setter} "
LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Pin groups, first match wins
GROUPS = [
    ("clk port", re.compile(r"^clk$")),
    ("ring_clk port", re.compile(r"^ring_clk$")),
    ("register and SRAM clock pins", re.compile(r"\.(CLK|clk)$")),
    ("data ports in_data, rel_tdata", re.compile(r"^(in_data|rel_tdata)\\\[\d+\\\]$")),
    ("data register outputs (names with 'data')", re.compile(r"data.*\.QN$")),
    ("SRAM data inputs", re.compile(r"u_macro\.wd_in")),
    ("other register outputs", re.compile(r"\.QN$")),
]


def main():
    parser = argparse.ArgumentParser(description="Mean toggle rates of a sign-off activity file, by pin group")
    parser.add_argument("activity")
    parser.add_argument("--period-ns", type=float, default=1.0, help="clk period, to give transitions per cycle")
    args = parser.parse_args()

    totals = {name: [0, 0.0] for name, _ in GROUPS}
    every = [0, 0.0]
    with open(args.activity) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith(END):
                break
            match = LINE.match(line.strip())
            if not match:
                print(f"FAIL activity_rates: {args.activity}:{number}: unparsed line: {line.strip()[:120]}")
                sys.exit(1)
            pin, density = match.group(1), float(match.group(2))
            per_cycle = density * args.period_ns * 1e-9
            every[0] += 1
            every[1] += per_cycle
            for name, pattern in GROUPS:
                if pattern.search(pin):
                    totals[name][0] += 1
                    totals[name][1] += per_cycle
                    break
        else:
            print(f"FAIL activity_rates: {args.activity} ends without the loop that applies it")
            sys.exit(1)
    if not every[0]:
        print(f"FAIL activity_rates: {args.activity} has no pins")
        sys.exit(1)

    print(f"{'group':45s} {'pins':>7s}  transitions per clk cycle")
    for name, (count, total) in totals.items():
        if not count:
            print(f"FAIL activity_rates: no pin in group '{name}'")
            sys.exit(1)
        print(f"{name:45s} {count:7d}  {total / count:.3f}")
    print(f"{'every annotated pin':45s} {every[0]:7d}  {every[1] / every[0]:.3f}")


if __name__ == "__main__":
    main()
