# Usage: python3 scripts/layout_picture.py INSTS.txt OUT.png "title"
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Patch, Rectangle

if len(sys.argv) != 4:
    sys.exit("usage: layout_picture.py INSTS.txt OUT.png TITLE")
source, target, title = sys.argv[1:]

CLASSES = {
    "u_intake": ("intake and CRC", "#1f77b4"),
    "u_holding": ("holding buffer", "#2ca02c"),
    "u_slots": ("slot table", "#e377c2"),
    "u_scheduler": ("retry scheduler", "#9467bd"),
    "u_ring": ("reorder ring", "#ff7f0e"),
    "u_releaser": ("releaser and CRC", "#d62728"),
    "u_regs": ("registers", "#8c564b"),
    "u_ring_node": ("ring node", "#bcbd22"),
    "clock": ("clock tree", "#3c3c3c"),
    "buffer": ("repair, port, scan buffers, other", "#a8a8a8"),
    "unassigned": ("repair, port, scan buffers, other", "#a8a8a8"),
}
FIELDS = {"die": 6, "core": 5, "macro": 6, "cell": 6, "spare": 6, "end": 3}


def fail(number, message):
    sys.exit(f"{source}:{number}: {message}")


# DUMP
outline = {}
macros = []
cells = []
spares = []
ended = None
try:
    lines = open(source)
except OSError as error:
    sys.exit(f"{source}: {error.strerror}")
with lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            fail(number, f"unparsed line: {line.rstrip()}")
        if ended is not None:
            fail(number, "line after the end record")
        kind = fields[0]
        try:
            numbers = [int(value) for value in fields[1:5]]
        except ValueError:
            fail(number, f"unparsed coordinates: {line.rstrip()}")
        if kind == "die":
            outline["units"] = float(fields[5])
            outline["die"] = numbers
        elif kind == "core":
            outline["core"] = numbers
        elif kind == "end":
            ended = (number, numbers[0], numbers[1])
        elif "die" not in outline:
            fail(number, "instance before the die record")
        elif kind == "macro":
            macros.append((numbers, fields[5]))
        elif kind == "cell":
            if fields[5] not in CLASSES:
                fail(number, f"no colour for class {fields[5]}")
            cells.append((numbers, fields[5]))
        else:
            spares.append((numbers, fields[5]))
if ended is None:
    sys.exit(f"{source}: no end record, the dump is cut short")
if (ended[1], ended[2]) != (len(cells), len(spares)):
    fail(ended[0], f"end record counts {ended[1]} cells and {ended[2]} spares, read {len(cells)} and {len(spares)}")
if "core" not in outline or not macros or not cells:
    sys.exit(f"{source}: no core outline, macros or cells")

units = outline["units"]
die = np.array(outline["die"]) / units
core = np.array(outline["core"]) / units

# CELL MAP
# Each 1 um bin shows the class with the most cell area around it (3 x 3
# bins), faded by the cell density there.
bin_um = 1.0
columns = int(np.ceil((die[2] - die[0]) / bin_um))
rows = int(np.ceil((die[3] - die[1]) / bin_um))
names = list(CLASSES)
boxes = np.array([box for box, _ in cells], dtype=float) / units
index = np.array([names.index(name) for _, name in cells])
column = (((boxes[:, 0] + boxes[:, 2]) / 2 - die[0]) / bin_um).astype(int).clip(0, columns - 1)
row = (((boxes[:, 1] + boxes[:, 3]) / 2 - die[1]) / bin_um).astype(int).clip(0, rows - 1)
area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
share = np.zeros((len(names), rows, columns))
np.add.at(share, (index, row, column), area)

near = np.pad(share, ((0, 0), (1, 1), (1, 1)))
near = sum(near[:, 1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1))

colours = np.array([matplotlib.colors.to_rgb(CLASSES[name][1]) for name in names])
density = near.sum(axis=0) / (9 * bin_um * bin_um)
strength = np.where(density > 0.08, np.clip(density / 0.8, 0.35, 1.0), 0.0)
strength = np.round(strength * 4) / 4
image = 1 - strength[..., None] * (1 - colours[near.argmax(axis=0)])

# PICTURE
figure = plt.figure(figsize=(12.4, 6.2), dpi=100)
axes = figure.add_axes((0.05, 0.08, 0.66, 0.84))
axes.imshow(image, origin="lower", extent=(die[0], die[0] + columns * bin_um, die[1], die[1] + rows * bin_um),
            interpolation="nearest")
axes.add_patch(Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black", linewidth=1.2))
axes.add_patch(Rectangle(core[:2], core[2] - core[0], core[3] - core[1], fill=False, edgecolor="0.4",
                         linewidth=0.6, linestyle="--"))


def macro_label(path):
    parts = [part for part in path.split(".") if part != "u_macro"]
    words = []
    for part in parts[1:]:
        part = re.sub(r"^[ug]_", "", part)
        part = re.sub(r"^sram_?", "", part)
        part = re.sub(r"\[(\d+)\]", r" \1", part)
        words.append(part.replace("_", " ").strip())
    label = " ".join(word for word in words if word)
    if label in ("", "low", "high"):
        label = f"{re.sub(r'^u_', '', parts[0])} {label}".strip()
    return label


# Narrow macros are labelled upright from their top edge, since the name
# does not fit inside.
for box, path in macros:
    x0, y0, x1, y1 = np.array(box) / units
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="#f4f4f0", edgecolor="black", linewidth=0.8))
    if x1 - x0 > 25:
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, macro_label(path), ha="center", va="center", fontsize=8.5)
    else:
        axes.text((x0 + x1) / 2, y1 + 0.8, macro_label(path), ha="center", va="bottom", fontsize=7, rotation=90,
                  bbox={"facecolor": "white", "edgecolor": "none", "pad": 0.6, "alpha": 0.8})

# Spare clusters are drawn as one box each, at least 3 um wide so that a
# cluster of a few cells stays visible.
clusters = {}
for box, cluster in spares:
    clusters.setdefault(cluster, []).append(box)
for cluster, members in sorted(clusters.items()):
    frame = np.array(members, dtype=float) / units
    x0, y0 = frame[:, 0].min(), frame[:, 1].min()
    x1, y1 = frame[:, 2].max(), frame[:, 3].max()
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    half_width, half_height = max(x1 - x0, 3.0) / 2, max(y1 - y0, 3.0) / 2
    axes.add_patch(Rectangle((centre_x - half_width, centre_y - half_height), 2 * half_width, 2 * half_height,
                             fill=False, edgecolor="black", linewidth=1.0))
    axes.text(centre_x + half_width + 0.5, centre_y + half_height, cluster, ha="left", va="bottom", fontsize=6)

axes.set_xlim(die[0], die[2])
axes.set_ylim(die[1], die[3])
axes.set_xlabel("x (um)", fontsize=8)
axes.set_ylabel("y (um)", fontsize=8)
axes.tick_params(labelsize=7)
axes.set_title(title, fontsize=11)

# LEGEND
counts = {}
for _, name in cells:
    key = CLASSES[name]
    counts[key] = counts.get(key, 0) + 1
handles = [Patch(facecolor=colour, label=f"{label} ({counts[(label, colour)]:,})")
           for label, colour in dict.fromkeys(CLASSES.values()) if (label, colour) in counts]
handles.append(Patch(facecolor="#f4f4f0", edgecolor="black", label=f"SRAM ({len(macros)})"))
if clusters:
    handles.append(Patch(fill=False, edgecolor="black", label=f"spare cell cluster ({len(clusters)}, {len(spares)} cells)"))
figure.legend(handles=handles, loc="center left", bbox_to_anchor=(0.725, 0.5), fontsize=9, frameon=False)

figure.savefig(target, dpi=100)
print(f"{target}: {len(cells)} cells, {len(macros)} macros, {len(clusters)} spare clusters, "
      f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
