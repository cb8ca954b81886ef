# Own check renamed-gds: the hand-off GDS holds the signed-off layout under
# the hand-off cell name. Its one top cell must carry the new name, no cell
# may keep the old one, and with the top renamed back in memory KLayout's
# LayoutDiff must find it equal to the signed-off GDS, cell by cell and
# shape by shape. Run by KLayout with RENAMED_GDS, SIGNED_GDS, RENAME_FROM
# and RENAME_TO set; prints one OWN result line.
import os
import sys

import pya

check = "renamed-gds"


def result(passed, figure):
    print(f"OWN {check} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


try:
    old, new = os.environ["RENAME_FROM"], os.environ["RENAME_TO"]
    renamed_path, signed_path = os.environ["RENAMED_GDS"], os.environ["SIGNED_GDS"]
    for path in (renamed_path, signed_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            result(False, f"can't run: no file {path}")
    renamed = pya.Layout()
    renamed.read(renamed_path)
    signed = pya.Layout()
    signed.read(signed_path)
except Exception as error:
    result(False, f"can't run: {error}")

tops = [cell.name for cell in renamed.top_cells()]
if tops != [new]:
    result(False, f"top cells {tops}, expected {new}")
if renamed.has_cell(old):
    result(False, f"a cell named {old} is left in the hand-off GDS")
renamed.top_cell().name = old
differences = []
diff = pya.LayoutDiff()
diff.on_cell_in_a_only(lambda cell: differences.append(f"cell {cell.name} only in the hand-off GDS"))
diff.on_cell_in_b_only(lambda cell: differences.append(f"cell {cell.name} only in the signed-off GDS"))
diff.on_polygon_in_a_only(lambda polygon, prop_id: differences.append("polygon only in the hand-off GDS"))
diff.on_polygon_in_b_only(lambda polygon, prop_id: differences.append("polygon only in the signed-off GDS"))
diff.on_box_in_a_only(lambda box, prop_id: differences.append("box only in the hand-off GDS"))
diff.on_box_in_b_only(lambda box, prop_id: differences.append("box only in the signed-off GDS"))
diff.on_path_in_a_only(lambda path, prop_id: differences.append("path only in the hand-off GDS"))
diff.on_path_in_b_only(lambda path, prop_id: differences.append("path only in the signed-off GDS"))
diff.on_text_in_a_only(lambda text, prop_id: differences.append(f"text {text.string} only in the hand-off GDS"))
diff.on_text_in_b_only(lambda text, prop_id: differences.append(f"text {text.string} only in the signed-off GDS"))
equal = diff.compare(renamed, signed, pya.LayoutDiff.Verbose)
shapes = sum(cell.shapes(layer).size() for cell in signed.each_cell() for layer in signed.layer_indexes())
if not equal:
    shown = "; ".join(differences[:5]) if differences else "LayoutDiff found them unequal"
    result(False, f"{len(differences)} differences from the signed-off GDS: {shown}")
result(True, f"top cell {new}, no cell {old}; equal to the signed-off GDS by LayoutDiff "
             f"({signed.cells()} cells, {shapes} shapes)")
