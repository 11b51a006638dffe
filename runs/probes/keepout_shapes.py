# ============================================================================
# keepout_shapes.py
# Shapes of a GDS inside the north-east keep-out
# ============================================================================

import sys

import klayout.db as db

# Keep-out corners in um, one database unit inside
KEEPOUT = (2259.12, 2260.44, 2727.84, 2729.16)

if len(sys.argv) != 2:
    sys.exit("usage: keepout_shapes.py GDS")

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
unit = layout.dbu
box = db.Box(round(KEEPOUT[0] / unit) + 1, round(KEEPOUT[1] / unit) + 1,
             round(KEEPOUT[2] / unit) - 1, round(KEEPOUT[3] / unit) - 1)

total = 0
for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
    info = layout.get_info(index)
    shapes = top.begin_shapes_rec_overlapping(index, box)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        print(f"{info.layer}/{info.datatype} {count}")
        total += count

if total == 0:
    sys.exit("no shape overlaps the keep-out; wrong file or outline")
