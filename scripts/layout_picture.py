# Usage: python3 scripts/layout_picture.py INSTS.txt OUT.png "title"
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle

if len(sys.argv) != 4:
    sys.exit("usage: layout_picture.py INSTS.txt OUT.png TITLE")
source, target, title = sys.argv[1:]

# INSTANCES
macros = []
cells = []
with open(source) as lines:
    head = lines.readline().split()
    if head[:1] != ["die"] or len(head) != 6:
        sys.exit(f"{source}: first line is not the die")
    units = float(head[5])
    width = float(head[3]) / units
    height = float(head[4]) / units
    for number, line in enumerate(lines, 2):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("macro", "cell", "tap", "fill"):
            sys.exit(f"{source}:{number}: unparsed line")
        box = [float(value) / units for value in fields[1:5]]
        if fields[0] == "macro":
            macros.append((box, fields[5]))
        elif fields[0] == "cell":
            cells.append(box)
if not macros or not cells:
    sys.exit(f"{source}: no macros or no cells")

# CELL DENSITY
bin_um = 2.0
columns = int(np.ceil(width / bin_um))
rows = int(np.ceil(height / bin_um))
density = np.zeros((rows, columns))
boxes = np.array(cells)
centre_x = ((boxes[:, 0] + boxes[:, 2]) / 2 / bin_um).astype(int).clip(0, columns - 1)
centre_y = ((boxes[:, 1] + boxes[:, 3]) / 2 / bin_um).astype(int).clip(0, rows - 1)
area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
np.add.at(density, (centre_y, centre_x), area / (bin_um * bin_um))

# PICTURE
figure, axes = plt.subplots(figsize=(6.4, 4.4), dpi=100)
shown = axes.imshow(density, origin="lower", extent=(0, width, 0, height), cmap="viridis", vmin=0, vmax=1)
for box, name in macros:
    axes.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1], fill=True,
                             facecolor="0.85", edgecolor="black", linewidth=0.6))
axes.set_xlim(0, width)
axes.set_ylim(0, height)
axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.set_title(title, fontsize=9)
figure.colorbar(shown, ax=axes, fraction=0.03, label="cell area density")
figure.tight_layout()
figure.savefig(target, dpi=100)
print(f"{target}: {len(cells)} cells, {len(macros)} macros, die {width:.1f} x {height:.1f} um")
