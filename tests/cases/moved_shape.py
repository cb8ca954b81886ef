# Bad input for the own check renamed-gds: a copy of a GDS with one shape of
# its top cell moved by 0.1 um. Run by KLayout with -rd input=... -rd output=...
import sys

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    if shapes.size():
        shape = next(iter(shapes.each()))
        shape.transform(pya.Trans(pya.Point(int(0.1 / layout.dbu), 0)))
        layout.write(output)
        print(f"moved one shape on layer {layout.get_info(layer)} of {top.name} by 0.1 um")
        break
else:
    sys.exit("the top cell has no shape to move")
