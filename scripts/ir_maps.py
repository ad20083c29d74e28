#!/usr/bin/env python3
# Usage: scripts/ir_maps.py [--bumps build/lieksa_rrm/pdn/bumps.txt] [--out DIR] build/signoff/lieksa_rrm/ir
import argparse
import csv
import math
import os
import sys

try:
    import numpy as np
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
except ImportError as missing:
    print(f"FAIL ir_maps: {missing.name} is missing from {sys.executable} (pip install matplotlib)")
    sys.exit(1)

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LIMIT_BYTES = 100_000


def fail(message):
    print(f"FAIL ir_maps: {message}")
    sys.exit(1)


def ground_rail(net):
    if net.startswith(("VSS", "GND")):
        return True
    if net.startswith("VDD"):
        return False
    fail(f"cannot tell whether {net} is a power or a ground rail")


def read_voltages(path):
    points = []
    names = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                point = (float(row[3]), float(row[4]), float(row[5]))
                if not all(math.isfinite(value) for value in point):
                    raise ValueError("not a finite number")
                points.append(point)
                names.append(row[0].replace("\\", ""))
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error}): {','.join(row)}")
    if not points:
        fail(f"{path}: no voltages")
    return points, names


def read_bumps(path):
    bumps = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            try:
                if len(fields) != 3:
                    raise ValueError(f"{len(fields)} fields")
                bumps.setdefault(fields[0], []).append((float(fields[1]), float(fields[2])))
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
    if not bumps:
        fail(f"{path}: no bumps")
    return bumps


def render(net, drops, bumps, path, worst):
    # Worst drop in each bin. At most 10,000 bins and none under 2 um keep the
    # picture small and free of empty bins; a small regular grid of pins gets
    # one bin each.
    x, y, drop = drops[:, 0], drops[:, 1], drops[:, 2]
    width = max(x.max() - x.min(), 1e-3)
    height = max(y.max() - y.min(), 1e-3)
    bins = min(len(x), 10_000)
    columns = int(max(1, min(round(np.sqrt(bins * width / height)), width // 2 + 1)))
    rows = int(max(1, min(round(bins / columns), height // 2 + 1)))
    step_x = width / max(columns - 1, 1)
    step_y = height / max(rows - 1, 1)
    column = np.rint((x - x.min()) / step_x).astype(int)
    row = np.rint((y - y.min()) / step_y).astype(int)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, drop)
    grid = np.where(np.isfinite(flat), flat, np.nan).reshape(rows, columns)
    extent = (x.min() - step_x / 2, x.min() + (columns - 0.5) * step_x, y.min() - step_y / 2, y.min() + (rows - 0.5) * step_y)

    for dpi in (100, 80, 60):
        figure, axes = plt.subplots(figsize=(6.4, 4.4), dpi=dpi)
        image = axes.imshow(grid, origin="lower", extent=extent, cmap="inferno", interpolation="nearest", aspect="equal")
        figure.colorbar(image, ax=axes, shrink=0.8, label="drop (% of supply)")
        if bumps:
            bx, by = zip(*bumps)
            axes.scatter(bx, by, s=14, marker="s", facecolors="none", edgecolors="cyan", linewidths=0.8, label=f"{net} bumps")
            axes.legend(loc="upper right", fontsize=7, framealpha=0.6)
        axes.plot([worst[0]], [worst[1]], marker="x", color="lime", markersize=8)
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        axes.set_title(f"{net} static drop, worst {worst[2]:.3f}% at ({worst[0]:.1f}, {worst[1]:.1f})", fontsize=9)
        figure.tight_layout()
        figure.savefig(path, dpi=dpi)
        plt.close(figure)
        if os.path.getsize(path) < LIMIT_BYTES:
            return
    fail(f"{path} is {os.path.getsize(path)} bytes even at {dpi} dpi")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps from the sign-off voltage files")
    parser.add_argument("ir", help="the sign-off run's ir folder, with NET.voltage.csv for each rail")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--bumps", help="bump centres, one 'NET X Y' a line")
    parser.add_argument("--out", default="build/checks/ir_maps")
    args = parser.parse_args()

    bumps = read_bumps(args.bumps) if args.bumps else {}
    os.makedirs(args.out, exist_ok=True)
    summary = []
    for net in args.rails:
        path = os.path.join(args.ir, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            fail(f"no {path}")
        if args.bumps and net not in bumps:
            fail(f"{args.bumps} lists no bump of {net}")
        points, names = read_voltages(path)
        points = np.array(points)
        ground = ground_rail(net)
        drop = points[:, 2] if ground else args.supply - points[:, 2]

        # A rail beyond its own supply means the file is of another corner or net.
        if drop.min() < -0.001 * args.supply:
            fail(f"{net} has {points[drop.argmin(), 2]:.4f} V, beyond its nominal {0.0 if ground else args.supply} V")
        drops = np.column_stack([points[:, 0], points[:, 1], 100.0 * drop / args.supply])
        index = drops[:, 2].argmax()
        worst = drops[index]
        picture = os.path.join(args.out, f"{net}.png")
        render(net, drops, bumps.get(net, []), picture, worst)
        print(f"{net}: worst {worst[2]:.3f}% ({1000 * drop[index]:.2f} mV) at {names[index]} ({worst[0]:.2f}, {worst[1]:.2f}) um, "
              f"mean {drops[:, 2].mean():.3f}%, {len(drops)} pins; {picture} {os.path.getsize(picture)} bytes")
        summary.append(f"{net} {worst[2]:.3f}")

        # WORST INSTANCES
        # Macro pins and standard cells can differ by a factor of two, so the
        # few worst instances show which of them sets the figure.
        listed = []
        for point in np.argsort(-drops[:, 2]):
            if names[point] not in listed:
                listed.append(names[point])
                print(f"{net}:   {drops[point, 2]:.3f}% {names[point]} ({drops[point, 0]:.2f}, {drops[point, 1]:.2f})")
            if len(listed) == 5:
                break

        # SPLIT BY LAYERS (ESTIMATE)
        # Under a bump the M8 and M9 straps carry almost no drop, so the pin
        # nearest each bump shows what M7 down to the rails costs. The rest
        # of the worst drop is spreading in M8 and M9, plus the worst pin's
        # own connection where that pin is a macro's.
        if net in bumps:
            centres = np.array(bumps[net])
            distance = np.abs(drops[:, None, 0] - centres[None, :, 0]) + np.abs(drops[:, None, 1] - centres[None, :, 1])
            nearest = distance.argmin(axis=0)
            lower = float(np.median(drops[nearest, 2]))
            farthest = float(distance[nearest, np.arange(len(centres))].max())
            print(f"{net}: split estimate, M7 to the rails {lower:.3f}% (median at the pin nearest each of "
                  f"{len(centres)} bumps, at most {farthest:.1f} um away), the rest {worst[2] - lower:.3f}%")
    print("ir_worst_pct " + " ".join(summary))


if __name__ == "__main__":
    main()
