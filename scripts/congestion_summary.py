"""Summary of a global-routing congestion map away from the macros.

Reads the map that OpenROAD's dump_heatmap writes (x0,y0,x1,y1,value in
percent) and the placed DEF, leaves out the cells of the map that overlap a
block (the macros, whose lower layers are blocked), and prints the share of
the remaining cells at or above 80, 90 and 100 percent, for the whole core,
the band between the macro rows, the pin channels between the macros of a
row and the strip east of the rows.

usage: congestion_summary.py MAP.csv PLACED.def
"""
import csv
import re
import sys


def macro_boxes(def_path, sizes):
    """Boxes of the placed blocks, in microns."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) \S+", text):
        if master in sizes:
            width, height = sizes[master]
            x0, y0 = int(x) / units, int(y) / units
            boxes.append((x0, y0, x0 + width, y0 + height))
    return boxes


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    map_path, def_path = sys.argv[1:]
    boxes = macro_boxes(def_path, {"fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)})
    if len(boxes) not in (8, 16):
        sys.exit(f"expected 8 or 16 macros in {def_path}, found {len(boxes)}")
    rows = list(csv.reader(open(map_path)))
    if not rows or not rows[0][0].startswith("x0"):
        sys.exit(f"{map_path} is not a heat map dump")
    band_low = max(b[3] for b in boxes if b[1] < 50)
    band_high = min(b[1] for b in boxes if b[1] > 50)
    # pin channels: the gaps of at most 12 um between the macros of a row
    channels = []
    for row_boxes in ([b for b in boxes if b[1] < 50], [b for b in boxes if b[1] > 50]):
        row_boxes.sort()
        for west, east in zip(row_boxes, row_boxes[1:]):
            if 0 < east[0] - west[2] <= 12.0:
                channels.append((west[2], west[1], east[0], west[3]))
    if not channels:
        sys.exit(f"no pin channels between the macros in {def_path}")
    east_edge = max(b[2] for b in boxes)
    cells = {"core": [], "band": [], "channels": [], "east strip": []}
    for row in rows[1:]:
        x0, y0, x1, y1, value = map(float, row)
        if any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in boxes):
            continue
        cells["core"].append(value)
        if y0 >= band_low and y1 <= band_high:
            cells["band"].append(value)
        if any(x0 >= c[0] and x1 <= c[2] and y0 >= c[1] and y1 <= c[3] for c in channels):
            cells["channels"].append(value)
        if x0 >= east_edge:
            cells["east strip"].append(value)
    for region, values in cells.items():
        if not values:
            sys.exit(f"no map cells in the {region}")
        values.sort()
        shares = [100.0 * sum(v >= level for v in values) / len(values) for level in (80, 90, 100)]
        print(f"congestion {region}: {len(values)} map cells, median {values[len(values) // 2]:.0f}%, "
              f"95th percentile {values[int(0.95 * len(values))]:.0f}%, max {values[-1]:.0f}%, "
              f"at or above 80/90/100%: {shares[0]:.1f}/{shares[1]:.1f}/{shares[2]:.1f}% of cells")


if __name__ == "__main__":
    main()
