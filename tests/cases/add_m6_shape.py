# Bad revision for the layer diff: a copy of a GDS with one 0.5 um square
# added on M6 (60/0) in the top cell, placed where the layout has no M6.
# Run with the klayout Python module: add_m6_shape.py INPUT OUTPUT TOP
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} holds no cell {top_name}")
m6 = layout.layer(60, 0)
side = int(0.5 / layout.dbu)

# first free spot on a 2 um grid across the outline
outline = top.bbox()
step = int(2.0 / layout.dbu)
for y in range(outline.bottom + step, outline.top - step, step):
    for x in range(outline.left + step, outline.right - step, step):
        square = db.Box(x, y, x + side, y + side)
        if top.begin_shapes_rec_touching(m6, square).at_end():
            top.shapes(m6).insert(square)
            layout.write(target)
            print(f"added a 0.5 um square on M6 at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um in {top_name}")
            sys.exit(0)
sys.exit(f"no free spot for an M6 square in {top_name}")
