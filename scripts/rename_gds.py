# The GDS under the hand-off cell name: the top cell is renamed and nothing
# else changes. Run by KLayout with RENAME_FROM, RENAME_TO, RENAME_IN and
# RENAME_OUT set.
import os
import sys

import pya

old, new = os.environ["RENAME_FROM"], os.environ["RENAME_TO"]
layout = pya.Layout()
layout.read(os.environ["RENAME_IN"])
tops = [cell.name for cell in layout.top_cells()]
if tops != [old]:
    sys.exit(f"expected the one top cell {old}, found {tops}")
if layout.has_cell(new):
    sys.exit(f"a cell named {new} exists already")
layout.top_cell().name = new
layout.write(os.environ["RENAME_OUT"])
print(f"renamed top cell {old} to {new} in {os.environ['RENAME_OUT']}")
