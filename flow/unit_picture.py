#!/usr/bin/env python3
"""Picture of a routed DEF: macros, standard cells coloured by unit, and the power straps faint."""
import re
import sys
import numpy

from congestion_map import write_png

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
width = 640

# Unit colours, by the first part of an instance's name
colours = {
    "u_ingress": (230, 159, 0), "u_sched": (240, 228, 66), "u_regs": (240, 228, 66), "u_regport": (240, 228, 66),
    "u_seq": (86, 180, 233), "u_reorder": (0, 158, 115), "u_vfilt": (213, 94, 0), "u_hfilt": (204, 121, 167),
    "u_transpose": (0, 114, 178), "u_egress": (150, 220, 120),
}
other = (105, 105, 105)
background = (24, 24, 24)
macro_fill = (90, 90, 100)
strap = (60, 60, 60)

# Cell sizes from the LEFs
sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
scale = width / (x1 - x0)
height = int((y1 - y0) * scale) + 1
layers = len(colours) + 1
area = numpy.zeros((layers, height, width))
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = background
unit_names = list(colours)


def pixels(x, y, w, h):
    left = int((x - x0) * scale)
    bottom = int((y - y0) * scale)
    right = max(left + 1, int((x + w - x0) * scale))
    top = max(bottom + 1, int((y + h - y0) * scale))
    return slice(height - top, height - bottom), slice(left, right)


# Power straps on the top metals, from the special nets
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
for layer, w, xa, ya, xb, yb in re.findall(
        r"(TopMetal[12]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", special):
    w = int(w)
    xa, ya = int(xa), int(ya)
    xb = xa if xb == "*" else int(xb)
    yb = ya if yb == "*" else int(yb)
    rows, columns = pixels(min(xa, xb) - w // 2, min(ya, yb) - w // 2, abs(xb - xa) + w, abs(yb - ya) + w)
    image[rows, columns] = strap

# Cells and macros
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
macros = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    w, h = (value * units for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master.startswith("RM_IHPSG13"):
        macros.append((int(x), int(y), w, h))
        continue
    unit = name.replace("\\", "").split(".")[0]
    layer = unit_names.index(unit) if unit in colours else len(unit_names)
    rows, columns = pixels(int(x), int(y), w, h)
    area[layer, rows, columns] += 1

filled = area.sum(axis=0) > 0
winner = area.argmax(axis=0)
palette = numpy.array([colours[unit] for unit in unit_names] + [other], dtype=numpy.uint8)
image[filled] = palette[winner[filled]]
for x, y, w, h in macros:
    rows, columns = pixels(x, y, w, h)
    image[rows, columns] = macro_fill

write_png(png_path, width, height, image)
print(f"{png_path}: {width} x {height}, {len(macros)} macros")
