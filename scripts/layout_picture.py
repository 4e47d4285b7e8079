# ------------------------------------------------------------------
# layout_picture.py   floorplan picture from dumped instance boxes
# ------------------------------------------------------------------
import re
import sys

import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = 1200

# Unit colours
# Logic cells lose their unit's name in mapping, so only flops, clock
# gates and macros carry a unit colour. Other cells are drawn grey.
colours = {
    "u_lane0": 0xFF1F77B4, "u_lane1": 0xFF17BECF, "u_lane2": 0xFF2CA02C, "u_lane3": 0xFFBCBD22,
    "u_bank0": 0xFFD62728, "u_bank1": 0xFFFF7F0E, "u_bank2": 0xFF9467BD, "u_bank3": 0xFFE377C2,
    "u_xbar": 0xFF8C564B, "u_merge0": 0xFFFF9896, "u_merge1": 0xFFC5B0D5,
    "u_dist": 0xFF98DF8A, "u_regs": 0xFF7F7F7F, "u_ahb": 0xFF404040,
}
grey = 0xFFD8D8D8
macro = 0xFF202020

with open(boxes_file) as stream:
    _, x0, y0, x1, y1, _ = stream.readline().split()
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    height = int(width * (y1 - y0) / (x1 - x0))
    scale = width / (x1 - x0)
    image = lay.PixelBuffer(width, height)
    image.fill(0xFFFFFFFF)
    cells = [line.split() for line in stream]

# Plain cells first, then unit cells, then macros on top
def rank(cell):
    return 2 if cell[0] == "BLOCK" else (1 if re.match(r"u_\w+", cell[1]) else 0)

for kind, name, a, b, c, d in sorted(cells, key=rank):
    unit = re.match(r"(u_[a-z]+\d?)", name)
    colour = macro if kind == "BLOCK" else colours.get(unit.group(1), grey) if unit else grey
    left = int((int(a) - x0) * scale)
    right = max(left + 1, int((int(c) - x0) * scale))
    top = height - 1 - int((int(d) - y0) * scale)
    bottom = height - 1 - int((int(b) - y0) * scale)
    for x in range(max(left, 0), min(right, width)):
        for y in range(max(top, 0), min(bottom + 1, height)):
            image.set_pixel(x, y, colour)

image.write_png(png_file)
