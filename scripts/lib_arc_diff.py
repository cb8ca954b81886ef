#!/usr/bin/env python3
"""Port arcs of two timing views that differ by more than a threshold.

Each timing group of each pin is keyed by pin, related pin, timing type and
table. The second view's table is interpolated at the first one's index
points, since the views' templates differ, and only at points a chip meets:
transitions up to 80 ps and loads up to 23 fF. An arc that one view has and
the other lacks is listed too.

usage: lib_arc_diff.py BEFORE.lib AFTER.lib THRESHOLD_PS
"""

import re
import sys


def groups(text, start, end):
    """Yield (head, body) of the groups directly inside text[start:end]."""
    pattern = re.compile(r'([A-Za-z_]+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            depth += (char == "{") - (char == "}")
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def numbers(text):
    return [float(v) for v in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


LIMITS = {"transition": 80.0, "capacitance": 23.04}


def indices(body):
    found = {}
    for number in (1, 2):
        match = re.search(r'index_%d\s*\(\s*"([^"]*)"\s*\)' % number, body)
        if match:
            found[number] = numbers(match.group(1))
        variable = re.search(r'variable_%d\s*:\s*(\w+)' % number, body)
        if variable:
            found["variable_%d" % number] = variable.group(1)
    return found


def within(variable, value):
    for kind, limit in LIMITS.items():
        if variable and kind in variable:
            return value <= limit
    return True


def arcs(path):
    text = open(path).read()
    found = {}
    templates = {}
    for kind, name, start, end in groups(text, 0, len(text)):
        if kind != "library":
            continue
        for kind, cell, cell_start, cell_end in groups(text, start, end):
            if kind == "lu_table_template":
                templates[cell] = indices(text[cell_start:cell_end])
            if kind != "cell":
                continue
            pins = []
            for kind, pin, pin_start, pin_end in groups(text, cell_start, cell_end):
                if kind == "pin":
                    pins.append((pin, pin_start, pin_end))
                elif kind == "bus":
                    pins.append((pin, pin_start, pin_end))
                    pins.extend((member, member_start, member_end) for member_kind, member, member_start, member_end
                                in groups(text, pin_start, pin_end) if member_kind == "pin")
            for pin, pin_start, pin_end in pins:
                for kind, _, timing_start, timing_end in groups(text, pin_start, pin_end):
                    if kind != "timing":
                        continue
                    body = text[timing_start:timing_end]
                    related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
                    timing_type = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', body)
                    for table, template, table_start, table_end in groups(text, timing_start, timing_end):
                        table_body = text[table_start:table_end]
                        values = re.search(r'values\s*\((.*?)\)\s*;', table_body, re.S)
                        if not values:
                            continue
                        axes = dict(templates.get(template, {}))
                        axes.update(indices(table_body))
                        first = axes.get(1, [0.0])
                        second = axes.get(2, [0.0])
                        flat = numbers(values.group(1))
                        if len(flat) != len(first) * len(second):
                            raise SystemExit(f"{path}: {pin} {table} has {len(flat)} values for "
                                             f"{len(first)} x {len(second)} index points")
                        grid = [flat[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
                        key = (pin, related.group(1) if related else "-",
                               timing_type.group(1) if timing_type else "combinational", table)
                        found[key] = (first, second, grid, axes.get("variable_1"), axes.get("variable_2"))
    if not found:
        raise SystemExit(f"{path}: no timing arc read")
    return found


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return index, index + 1, (value - low) / (high - low)


def lookup(table, x, y):
    first, second, grid = table[:3]
    i0, i1, u = bracket(first, x)
    j0, j1, v = bracket(second, y)
    return ((1 - u) * (1 - v) * grid[i0][j0] + u * (1 - v) * grid[i1][j0]
            + (1 - u) * v * grid[i0][j1] + u * v * grid[i1][j1])


def main():
    before, after, threshold = arcs(sys.argv[1]), arcs(sys.argv[2]), float(sys.argv[3])
    rows = []
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            rows.append((float("inf"), key, "only in " + ("the second" if key in after else "the first")))
            continue
        first, second, grid, variable_1, variable_2 = before[key]
        deltas = [lookup(after[key], x, y) - grid[i][j] for i, x in enumerate(first) for j, y in enumerate(second)
                  if within(variable_1, x) and within(variable_2, y)]
        if not deltas:
            raise SystemExit(f"{key}: no index point within the limits")
        worst = max(deltas, key=abs)
        if abs(worst) > threshold:
            rows.append((abs(worst), key, f"{worst:+.1f} ps at most, {sum(deltas) / len(deltas):+.1f} ps on average"))
    print(f"{len(before)} and {len(after)} tables read, {len(rows)} differ by more than {threshold:g} ps")

    # by port and kind of arc, the range of the largest moves
    groups = {}
    for _, (pin, related, timing_type, table), text in rows:
        if text.startswith("only"):
            continue
        kind = ("setup" if "setup" in timing_type else "hold" if "hold" in timing_type
                else "transition" if "transition" in table else "delay" if table.startswith("cell") else timing_type)
        groups.setdefault((pin.split("[")[0], related, kind), []).append(float(text.split()[0]))
    for (port, related, kind), moves in sorted(groups.items()):
        print(f"summary\t{port}\t{related}\t{kind}\t{len(moves)} tables\t{min(moves):+.1f} to {max(moves):+.1f} ps")

    for _, (pin, related, timing_type, table), text in sorted(rows, key=lambda row: (-row[0], row[1])):
        print(f"{pin}\t{related}\t{timing_type}\t{table}\t{text}")


if __name__ == "__main__":
    main()
