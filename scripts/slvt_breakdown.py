#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FAMILY = re.compile(r"^([A-Z0-9]+?)(x[0-9p]+[a-z]*)?_ASAP7_75t_(?:R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
SET_ASIDE = {"CORE_SPACER", "CORE_WELLTAP", "BLOCK"}
TRAJECTORY_FIELDS = ["stage", "cells", "slvt", "slvt_area", "to_slvt", "from_slvt", "added_slvt", "removed_slvt"]

# rows of the stage table; the floorplan, grid and scan swap share one
STAGE_ROWS = [
    ("synthesis", ["1_synth"]),
    ("floorplan and scan swap", ["2_floorplan", "3_pdn", "4_scan_swap"]),
    ("global placement and spares", ["5_global_place"]),
    ("scan stitch", ["6_scan_stitch"]),
    ("placement repair", ["7_place"]),
    ("clock tree and its repair", ["8_cts"]),
    ("routing and its repair", ["9_route"]),
    ("hold ECO", ["9_hold"]),
    ("final", ["final"]),
]
SHORT = {"synthesis": "synth", "floorplan and scan swap": "fp", "global placement and spares": "gpl",
         "scan stitch": "stitch", "placement repair": "place", "clock tree and its repair": "cts",
         "routing and its repair": "route", "hold ECO": "hold", "final": "final"}

# cells without a unit in their name
NAMED_GROUPS = [
    (re.compile(r"^clkbuf_"), "clock tree"),
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^scan_en_"), "scan enable buffers"),
    (re.compile(r"^hold(_eco_)?[\d_]+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length)\d+$"), "repair buffers"),
]
UNNAMED_LOGIC = re.compile(r"^(_\d+_|remap\d+)$")


def read_table(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def function_of(cell):
    name = family(cell["master"])
    if cell["clock"] == "1" and not SEQUENTIAL.match(name):
        return "clock buffer"
    if re.match(r"^(BUF|INV|HB)", name):
        return "buffer/inverter"
    if SEQUENTIAL.match(name):
        return "sequential"
    if name.startswith("TIE"):
        return "tie"
    return "logic"


def unit_of_name(name):
    part = re.split(r"[./]", name, maxsplit=1)
    if len(part) == 2 and part[0]:
        return part[0]
    return None


def load_stages(table_dir, stages):
    tables = {}
    for stage in stages:
        cells = {}
        for row in read_table(f"{table_dir}/{stage}.tsv"):
            if row["class"] in SET_ASIDE:
                continue
            match = VT.search(row["master"])
            if not match:
                sys.exit(f"FAIL slvt breakdown: {row['master']} of {row['name']} in {stage} has no known threshold voltage")
            row["vt"] = match.group(1)
            row["family"] = family(row["master"])
            cells[row["name"]] = row
        if not cells:
            sys.exit(f"FAIL slvt breakdown: no standard cells in stage {stage}")
        tables[stage] = cells
    return tables


# unit of the registers that a cell feeds: the nearest register, macro or
# output port in its fan-out, the majority where several lie at the same depth
def fanout_units(loads_path, final_cells, macros):
    drivers_of = collections.defaultdict(list)
    for row in read_table(loads_path):
        load = f"port:{row['pin']}" if row["load"] == "port" else row["load"]
        drivers_of[load].append(row["driver"])

    label = {}
    for name, cell in final_cells.items():
        if SEQUENTIAL.match(cell["family"]):
            label[name] = unit_of_name(name) or group_of_name(name) or "registers without a unit"
    for name in macros:
        label[name] = unit_of_name(name) or "macros"
    for load in drivers_of:
        if load.startswith("port:"):
            label[load] = "output ports"

    frontier = sorted(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for load in frontier:
            for driver in drivers_of.get(load, []):
                if driver not in label and driver in final_cells:
                    votes[driver][label[load]] += 1
        for driver, counter in votes.items():
            label[driver] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = sorted(votes)
    return label


def group_of_name(name):
    for pattern, group in NAMED_GROUPS:
        if pattern.match(name):
            return group
    return None


def attribute(tables, stages):
    final = tables[stages[-1]]
    stage_of = {}
    how_of = {}
    for name, cell in final.items():
        if cell["vt"] != "SL":
            continue
        index = len(stages) - 1
        while index > 0:
            earlier = tables[stages[index - 1]].get(name)
            if earlier is None or earlier["vt"] != "SL" or earlier["family"] != cell["family"]:
                break
            index -= 1
        stage = stages[index]
        stage_of[name] = stage
        if index == 0:
            how_of[name] = "synthesis"
        else:
            earlier = tables[stages[index - 1]].get(name)
            if earlier is None:
                how_of[name] = "created"
            elif earlier["family"] != cell["family"]:
                how_of[name] = "rebuilt"
            else:
                how_of[name] = "resized"
    return stage_of, how_of


def trajectory(tables, stages):
    rows = []
    previous = None
    for stage in stages:
        cells = tables[stage]
        slvt = [cell for cell in cells.values() if cell["vt"] == "SL"]
        row = {"stage": stage, "cells": len(cells), "slvt": len(slvt),
               "slvt_area": sum(float(cell["area"]) for cell in slvt),
               "to_slvt": 0, "from_slvt": 0, "added_slvt": 0, "removed_slvt": 0}
        if previous is not None:
            for name, cell in cells.items():
                before = previous.get(name)
                if before is None:
                    row["added_slvt"] += cell["vt"] == "SL"
                elif before["vt"] != "SL" and cell["vt"] == "SL":
                    row["to_slvt"] += 1
                elif before["vt"] == "SL" and cell["vt"] != "SL":
                    row["from_slvt"] += 1
            row["removed_slvt"] = sum(1 for name, cell in previous.items() if name not in cells and cell["vt"] == "SL")
        rows.append(row)
        previous = cells
    return rows


def stage_row(stage):
    for row, members in STAGE_ROWS:
        if stage in members:
            return row
    return stage


def format_table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    lines = []
    for number, line in enumerate([header] + rows):
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(line)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def counts(cells, key):
    number = collections.Counter()
    area = collections.defaultdict(float)
    for cell in cells:
        number[cell[key]] += 1
        area[cell[key]] += float(cell["area"])
    return number, area


def read_level(cells_path, trajectory_path):
    cells = read_table(cells_path)
    rows = read_table(trajectory_path)
    for row in rows:
        for field in TRAJECTORY_FIELDS[1:]:
            row[field] = float(row[field]) if field == "slvt_area" else int(row[field])
    return cells, rows


def level_tables(cells):
    slvt = [cell for cell in cells if cell["vt"] == "SL"]
    stage_rows = [row for row, _ in STAGE_ROWS]
    tables = {}

    by_stage, area_stage = counts(slvt, "row")
    how = collections.defaultdict(collections.Counter)
    function = collections.defaultdict(collections.Counter)
    for cell in slvt:
        how[cell["row"]][cell["how"]] += 1
        function[cell["row"]][cell["function"]] += 1
    tables["stage"] = {row: [by_stage[row], area_stage[row], how[row]["created"], how[row]["resized"] + how[row]["rebuilt"],
                             function[row]["buffer/inverter"], function[row]["logic"], function[row]["clock buffer"]]
                       for row in stage_rows}

    for key in ("unit", "fanout_unit", "function"):
        matrix = collections.defaultdict(collections.Counter)
        area = collections.defaultdict(float)
        for cell in slvt:
            matrix[cell[key]][cell["row"]] += 1
            area[cell[key]] += float(cell["area"])
        tables[key] = {name: [sum(matrix[name].values()), area[name]] + [matrix[name][row] for row in stage_rows]
                       for name in matrix}
    return tables


UNIT_ORDER_LAST = ["output ports", "macros", "registers without a unit", "logic without a register", "repair buffers",
                   "hold buffers", "port buffers", "scan enable buffers", "clock tree", "spares", "other"]


def ordered(names):
    units = sorted(name for name in names if name not in UNIT_ORDER_LAST)
    return units + [name for name in UNIT_ORDER_LAST if name in names]


def number(value, area=False, signed=False):
    if area:
        return f"{value:+.2f}" if signed else f"{value:.2f}"
    return f"{value:+d}" if signed else str(value)


def stage_lines(table, subtract=None):
    header = ["stage", "SLVT cells", "area um2", "created", "resized", "buf/inv", "logic", "clock"]
    rows = []
    total = [0, 0.0, 0, 0, 0, 0, 0]
    for row, values in table.items():
        if subtract is not None:
            values = [a - b for a, b in zip(values, subtract[row])]
        total = [a + b for a, b in zip(total, values)]
        rows.append([row] + [number(value, index == 1, subtract is not None) for index, value in enumerate(values)])
    rows.append(["total"] + [number(value, index == 1, subtract is not None) for index, value in enumerate(total)])
    return format_table(header, rows)


def matrix_lines(title, table, subtract=None):
    stage_rows = [row for row, _ in STAGE_ROWS]
    empty = [0, 0.0] + [0] * len(stage_rows)
    header = [title, "cells", "area um2"] + [SHORT[row] for row in stage_rows]
    rows = []
    for name in ordered(set(table) | set(subtract or {})):
        values = table.get(name, empty)
        if subtract is not None:
            values = [a - b for a, b in zip(values, subtract.get(name, empty))]
            if not any(values[:1] + values[2:]) and abs(values[1]) < 0.005:
                continue
        rows.append([name] + [number(value, index == 1, subtract is not None) for index, value in enumerate(values)])
    return format_table(header, rows)


def trajectory_lines(rows, subtract=None):
    header = ["stage", "cells", "SLVT", "share %", "SLVT area", "to SLVT", "from SLVT", "new SLVT", "gone SLVT"]
    keys = ["cells", "slvt", "share", "slvt_area", "to_slvt", "from_slvt", "added_slvt", "removed_slvt"]
    lines = []
    for index, row in enumerate(rows):
        values = [100.0 * row["slvt"] / row["cells"] if key == "share" else row[key] for key in keys]
        if subtract is not None:
            other = subtract[index]
            values = [a - (100.0 * other["slvt"] / other["cells"] if key == "share" else other[key])
                      for key, a in zip(keys, values)]
        signed = "+" if subtract is not None else ""
        lines.append([row["stage"]] + [f"{value:{signed}.1f}" if key in ("share", "slvt_area") else f"{value:{signed}d}"
                                       for key, value in zip(keys, values)])
    return format_table(header, lines)


def write_cells(path, cells):
    fields = ["name", "master", "vt", "area", "function", "unit", "fanout_unit", "stage", "row", "how"]
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields, delimiter="\t", lineterminator="\n",
                                extrasaction="ignore")
        writer.writeheader()
        writer.writerows(cells)


def write_trajectory(path, rows):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=TRAJECTORY_FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "slvt_area": f"{row['slvt_area']:.5f}"})


def report(level, cells, rows):
    tables = level_tables(cells)
    slvt = [cell for cell in cells if cell["vt"] == "SL"]
    area = sum(float(cell["area"]) for cell in cells)
    slvt_area = sum(float(cell["area"]) for cell in slvt)
    lines = [f"SLVT breakdown of {level}",
             "",
             f"Final layout: {len(slvt)} SLVT of {len(cells)} standard cells ({100.0 * len(slvt) / len(cells):.1f}%), "
             f"{slvt_area:.2f} of {area:.2f} um2 ({100.0 * slvt_area / area:.1f}%). Fill, decap and tap cells and the "
             "macros are set aside.",
             "",
             "SLVT cells of the final layout by the stage from which each stays SLVT (created: a new instance; "
             "resized: an earlier instance turned SLVT)",
             ""]
    lines += stage_lines(tables["stage"])
    lines += ["", "SLVT cells by unit (unnamed logic counts for the unit of the registers it feeds)", ""]
    lines += matrix_lines("unit", tables["unit"])
    lines += ["", "SLVT cells by the unit of the registers they feed, every kind of cell", ""]
    lines += matrix_lines("fan-out unit", tables["fanout_unit"])
    lines += ["", "SLVT cells by function", ""]
    lines += matrix_lines("function", tables["function"])
    lines += ["", "Standard cells and SLVT cells in each stage's database, with the changes from the stage before",
              ""]
    lines += trajectory_lines(rows)
    return lines


def compare(level, cells, rows, reference, reference_cells, reference_rows):
    tables = level_tables(cells)
    other = level_tables(reference_cells)
    slvt = sum(1 for cell in cells if cell["vt"] == "SL")
    other_slvt = sum(1 for cell in reference_cells if cell["vt"] == "SL")
    lines = [f"SLVT breakdown of {level} minus {reference}",
             "",
             f"Final layout: {slvt - other_slvt:+d} SLVT cells ({slvt} against {other_slvt}), "
             f"{len(cells) - len(reference_cells):+d} standard cells ({len(cells)} against {len(reference_cells)}), "
             f"share {100.0 * slvt / len(cells):.1f}% against {100.0 * other_slvt / len(reference_cells):.1f}%.",
             "",
             "By stage", ""]
    lines += stage_lines(tables["stage"], other["stage"])
    lines += ["", "By unit", ""]
    lines += matrix_lines("unit", tables["unit"], other["unit"])
    lines += ["", "By the unit of the registers fed", ""]
    lines += matrix_lines("fan-out unit", tables["fanout_unit"], other["fanout_unit"])
    lines += ["", "By function", ""]
    lines += matrix_lines("function", tables["function"], other["function"])
    if [row["stage"] for row in rows] == [row["stage"] for row in reference_rows]:
        lines += ["", "Stage databases", ""]
        lines += trajectory_lines(rows, reference_rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="SLVT cells of a level's final layout by stage, unit and function")
    parser.add_argument("table_dir", help="the stage tables of scripts/slvt_breakdown.tcl")
    parser.add_argument("out_dir")
    parser.add_argument("--stages", required=True, help="stage names in flow order, synthesis first")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reference", help="output folder of another level's breakdown, to subtract")
    parser.add_argument("--reference-level")
    args = parser.parse_args()

    stages = args.stages.split()
    known = [stage for _, members in STAGE_ROWS for stage in members]
    if stages[0] != "1_synth" or any(stage not in known for stage in stages):
        sys.exit(f"FAIL slvt breakdown: stages {' '.join(stages)} are not all among {' '.join(known)}, synthesis first")
    tables = load_stages(args.table_dir, stages)
    final = tables[stages[-1]]
    macros = [row["name"] for row in read_table(f"{args.table_dir}/{stages[-1]}.tsv") if row["class"] == "BLOCK"]
    fanout = fanout_units(f"{args.table_dir}/{stages[-1]}_loads.tsv", final, macros)
    stage_of, how_of = attribute(tables, stages)

    cells = []
    for name, cell in sorted(final.items()):
        fanout_unit = fanout.get(name, "logic without a register")
        group = group_of_name(name)
        if cell["clock"] == "1" and not SEQUENTIAL.match(cell["family"]):
            group = "clock tree"
        unit = unit_of_name(name) or group
        if unit is None:
            unit = fanout_unit if UNNAMED_LOGIC.match(name) else "other"
        stage = stage_of.get(name, "")
        cells.append({**cell, "function": function_of(cell), "unit": unit, "fanout_unit": fanout_unit,
                      "stage": stage, "row": stage_row(stage) if stage else "", "how": how_of.get(name, "")})
    rows = trajectory(tables, stages)

    write_cells(f"{args.out_dir}/cells.tsv", cells)
    write_trajectory(f"{args.out_dir}/stages.tsv", rows)
    lines = report(args.level, cells, rows)
    with open(f"{args.out_dir}/breakdown.txt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print(lines[2])

    if args.reference:
        reference_cells, reference_rows = read_level(f"{args.reference}/cells.tsv", f"{args.reference}/stages.tsv")
        lines = compare(args.level, cells, rows, args.reference_level or args.reference, reference_cells, reference_rows)
        with open(f"{args.out_dir}/compare.txt", "w") as file:
            file.write("\n".join(lines) + "\n")
        print(lines[2])


if __name__ == "__main__":
    main()
