"""Group positions of a base's spare cells, by placed-cell density.

Reads the globally placed standard cells (x, y, area in um, one a line,
tab-separated, after a header) and writes the group centres, one a line.
The count starts at GROUPS. The cells are cut into that many runs of equal
cell area along a serpentine through bands of BAND um, and each group
starts at its run's centre; Lloyd's iterations, weighted by cell area, then
move each group to the centre of the cells nearest it. Where a cell lies
further than REACH um from every group, a group is added at the furthest
such cell and the iterations run again, until every cell has a group within
REACH. The result depends only on the input (no random start).

Plan, section "Metal-only revision (release 1.5)", "Spare cells".

usage: spare_groups.py CELLS GROUPS_OUT --groups N --reach UM [--band UM]
"""

import argparse
import math
import sys


def read_cells(path):
    cells = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["x", "y", "area"]:
            sys.exit(f"{path}: expected the header 'x y area', read {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected three fields, read {line!r}")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def serpentine_runs(cells, count, band):
    """Cuts the cells into count runs of equal area along a serpentine."""
    def key(cell):
        row = int(cell[1] // band)
        return (row, cell[0] if row % 2 == 0 else -cell[0])

    ordered = sorted(cells, key=key)
    total = sum(cell[2] for cell in ordered)
    centres = []
    run = []
    run_area = 0.0
    done = 0.0
    for cell in ordered:
        run.append(cell)
        run_area += cell[2]
        if run_area >= total / count and len(centres) < count - 1:
            centres.append(weighted_centre(run))
            done += run_area
            run = []
            run_area = 0.0
    if run:
        centres.append(weighted_centre(run))
    return centres


def weighted_centre(cells):
    area = sum(cell[2] for cell in cells)
    return (sum(cell[0] * cell[2] for cell in cells) / area, sum(cell[1] * cell[2] for cell in cells) / area)


def nearest(centres, x, y):
    best = None
    best_distance = math.inf
    for index, (cx, cy) in enumerate(centres):
        distance = (cx - x) ** 2 + (cy - y) ** 2
        if distance < best_distance:
            best = index
            best_distance = distance
    return best, math.sqrt(best_distance)


def lloyd(cells, centres, rounds):
    for _ in range(rounds):
        members = [[] for _ in centres]
        for cell in cells:
            index, _ = nearest(centres, cell[0], cell[1])
            members[index].append(cell)
        moved = [weighted_centre(group) if group else centre for group, centre in zip(members, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("groups_out")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--band", type=float, default=10.0)
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--most", type=int, default=80)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    centres = lloyd(cells, serpentine_runs(cells, args.groups, args.band), args.rounds)
    while True:
        furthest = None
        furthest_distance = 0.0
        for cell in cells:
            _, distance = nearest(centres, cell[0], cell[1])
            if distance > furthest_distance:
                furthest = cell
                furthest_distance = distance
        if furthest_distance <= args.reach:
            break
        if len(centres) >= args.most:
            sys.exit(f"{len(centres)} groups leave a cell {furthest_distance:.1f} um from the nearest group")
        centres = lloyd(cells, centres + [(furthest[0], furthest[1])], args.rounds)

    members = [0] * len(centres)
    areas = [0.0] * len(centres)
    for cell in cells:
        index, _ = nearest(centres, cell[0], cell[1])
        members[index] += 1
        areas[index] += cell[2]
    with open(args.groups_out, "w") as handle:
        handle.write("group\tx\ty\tcells\tcell_area\n")
        for index, (x, y) in enumerate(centres):
            handle.write(f"{index}\t{x:.3f}\t{y:.3f}\t{members[index]}\t{areas[index]:.2f}\n")
    print(f"spare groups: {len(centres)} (started at {args.groups}), every cell within "
          f"{furthest_distance:.1f} um of a group centre (reach {args.reach} um)")


if __name__ == "__main__":
    main()
