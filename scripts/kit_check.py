#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

# the Liberty query of the update, imported without leaving byte code in
# the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_update  # noqa: E402

CHECK = "kit-check"

# expected ratios of the copy to the installed kit
CAPACITANCE_RATIO = {
    "M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10,
    "M5": 1.06, "M6": 1.06, "M7": 1.06,
    "M8": 1.00, "M9": 1.00, "Pad": 1.00,
}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_LAYERS = ["M4", "M5", "M6", "M7"]

# The copies are written with six significant digits.
TOLERANCE = 1e-4
WORKERS = 4


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1") as file:
        return file.read()


def installed_path(kit, name):
    folder, base = os.path.split(name)
    if folder == "lib":
        for candidate in (base, base + ".gz"):
            path = os.path.join(kit, "lib", "NLDM", candidate)
            if os.path.isfile(path):
                return path
    path = os.path.join(kit, name)
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no installed file for {name}")
    return path


def ratio(copy, installed):
    copy, installed = float(copy), float(installed)
    if installed == 0:
        return 1.0 if copy == 0 else float("inf")
    return copy / installed


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * expected


class Ranges:
    def __init__(self):
        self.ranges = {}

    def add(self, key, value):
        low, high = self.ranges.get(key, (value, value))
        self.ranges[key] = (min(low, value), max(high, value))

    def off(self, key, expected):
        low, high = self.ranges[key]
        return not (close(low, expected) and close(high, expected))

    def text(self, key):
        low, high = self.ranges[key]
        return f"x{low:.3f}" if round(low, 3) == round(high, 3) else f"x{low:.3f} to x{high:.3f}"


def routing_layers(tech_lef):
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", tech_lef, re.M)


# extraction rules, row by row
# Rows under RESOVER hold no capacitance and must be unchanged. Elsewhere
# the columns are distance, coupling, fringe and resistance.
def check_rules(installed, copy, layers, problems, report):
    before, after = installed.split("\n"), copy.split("\n")
    if len(before) != len(after):
        problems.append(f"rules have {len(after)} lines, installed {len(before)}")
        return
    count = re.search(r"^LayerCount\s+(\d+)", installed, re.M)
    if not count or int(count.group(1)) != len(layers):
        problems.append("rules' layer count differs from the technology LEF")
        return
    capacitance, rows, scaled_rows, changed = Ranges(), {}, {}, set()
    metal, family, in_table = None, None, False
    for number, (old, new) in enumerate(zip(before, after), 1):
        old_fields, new_fields = old.split(), new.split()
        if old.startswith("Metal "):
            metal, family = layers[int(old_fields[1]) - 1], old_fields[2]
        elif old.startswith("DIST count"):
            in_table = True
        elif old.startswith("END DIST"):
            in_table = False
        if not in_table or old.startswith("DIST count"):
            if old != new:
                problems.append(f"rules line {number} differs outside the tables")
            continue
        if len(old_fields) != 4 or len(new_fields) != 4:
            problems.append(f"rules line {number}: not four columns")
            continue
        rows[metal] = rows.get(metal, 0) + 1
        if family == "RESOVER":
            if [float(value) for value in old_fields] != [float(value) for value in new_fields]:
                changed.add(f"{metal} RESOVER")
            continue
        scaled_rows[metal] = scaled_rows.get(metal, 0) + 1
        if float(old_fields[0]) != float(new_fields[0]):
            changed.add(f"{metal} distance")
        if float(old_fields[3]) != float(new_fields[3]):
            changed.add(f"{metal} resistance")
        for column in (1, 2):
            if float(old_fields[column]) == 0:
                if float(new_fields[column]) != 0:
                    changed.add(f"{metal} zero capacitance")
            else:
                capacitance.add(metal, ratio(new_fields[column], old_fields[column]))
    for item in sorted(changed):
        problems.append(f"rules {item} changed")
    for layer in layers:
        if layer not in rows:
            problems.append(f"rules hold no table for {layer}")
        elif layer in capacitance.ranges and capacitance.off(layer, CAPACITANCE_RATIO[layer]):
            problems.append(f"rules {layer} capacitance {capacitance.text(layer)}, "
                            f"expected x{CAPACITANCE_RATIO[layer]:.2f}")
        if layer in capacitance.ranges:
            report.append(f"rules {layer}: capacitance {capacitance.text(layer)} in {scaled_rows[layer]} rows")


# setRC.tcl
def rc_values(line):
    values = dict(re.findall(r"(-resistance|-capacitance)\s+(\S+)", line))
    target = re.match(r"\s*(set_layer_rc\s+-layer|set_layer_rc\s+-via|set_wire_rc)\s+(\S+)", line)
    return (target.group(2) if target else None), values


def check_setrc(installed, copy, problems, report):
    before, after = installed.split("\n"), copy.split("\n")
    if len(before) != len(after):
        problems.append(f"setRC has {len(after)} lines, installed {len(before)}")
        return
    layer_capacitance = {}
    for line in before:
        target, values = rc_values(line)
        if line.lstrip().startswith("set_layer_rc -layer") and "-capacitance" in values:
            layer_capacitance[target] = float(values["-capacitance"])
    expected = dict(CAPACITANCE_RATIO)
    for kind, layers in (("-signal", SIGNAL_LAYERS), ("-clock", CLOCK_LAYERS)):
        expected[kind] = (sum(layer_capacitance[layer] * CAPACITANCE_RATIO[layer] for layer in layers)
                          / sum(layer_capacitance[layer] for layer in layers))
    ratios = []
    for number, (old, new) in enumerate(zip(before, after), 1):
        if old.lstrip().startswith("#") or "-capacitance" not in old:
            if old != new:
                problems.append(f"setRC line {number} differs")
            continue
        target, old_values = rc_values(old)
        _, new_values = rc_values(new)
        if target not in expected:
            problems.append(f"setRC line {number}: capacitance of no known layer")
            continue
        if old_values.get("-resistance") is not None and \
                float(old_values["-resistance"]) != float(new_values.get("-resistance", "nan")):
            problems.append(f"setRC {target} resistance changed")
        value = ratio(new_values.get("-capacitance", "nan"), old_values["-capacitance"])
        if not close(value, expected[target]):
            problems.append(f"setRC {target} capacitance x{value:.3f}, expected x{expected[target]:.3f}")
        ratios.append(f"{target} x{value:.3f}")
    report.append("setRC capacitance: " + ", ".join(ratios))


# technology LEF: capacitance statements by routing layer
def lef_capacitances(text):
    found = []
    for block in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        for value in re.findall(r"\b(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;", block.group(2)):
            found.append((block.group(1), value))
    return found


def check_tech_lef(installed, copy, problems, report):
    before, after = lef_capacitances(installed), lef_capacitances(copy)
    if not before:
        if installed != copy:
            problems.append("technology LEF holds no capacitance but differs from the installed one")
        report.append("technology LEF: no capacitance statements, copied unchanged")
        return 0
    if [layer for layer, _ in before] != [layer for layer, _ in after]:
        problems.append("technology LEF capacitance statements differ")
        return len(before)
    for (layer, old), (_, new) in zip(before, after):
        expected = CAPACITANCE_RATIO.get(layer, 1.0)
        if not close(ratio(new, old), expected):
            problems.append(f"technology LEF {layer} capacitance x{ratio(new, old):.3f}, expected x{expected:.2f}")
    report.append(f"technology LEF: {len(before)} capacitance statements scaled")
    return len(before)


# copies without the banned cells
# The copy must equal the installed file less each banned block, from the
# start of its first line to the end of its last, with the blank lines
# after it.
def blank_lines_end(text, position):
    return re.compile(r"(?:[ \t]*\n)*").match(text, position).end()


def without_blocks(text, spans):
    pieces, position = [], 0
    for start, end in sorted(spans):
        pieces.append(text[position:start])
        position = blank_lines_end(text, end)
    pieces.append(text[position:])
    return "".join(pieces)


def liberty_spans(text, names):
    spans = []
    for match in re.finditer(r'^[ \t]*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        if match.group(1) not in names:
            continue
        depth = 0
        for brace in re.compile(r"[{}]").finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        line_end = text.find("\n", brace.end())
        spans.append((match.start(), len(text) if line_end < 0 else line_end + 1))
    return spans


def lef_spans(text, names):
    spans = []
    for match in re.finditer(r"^MACRO\s+(\S+)[ \t]*\n", text, re.M):
        if match.group(1) in names:
            end = re.compile(r"^END\s+" + re.escape(match.group(1)) + r"[ \t]*\n", re.M).search(text, match.end())
            spans.append((match.start(), end.end()))
    return spans


def first_difference(expected, copy):
    for number, (left, right) in enumerate(zip(expected.split("\n"), copy.split("\n")), 1):
        if left != right:
            return number
    return min(expected.count("\n"), copy.count("\n")) + 1


def compare_copy(name, installed, copy, banned, spans, pattern):
    problems = []
    left = sorted(banned & set(re.findall(pattern, copy, re.M)))
    for cell in left:
        problems.append(f"banned cell {cell} left in {name}")
    expected = without_blocks(installed, spans)
    if not left and expected != copy:
        problems.append(f"{name} differs from the installed file less its banned cells "
                        f"(line {first_difference(expected, copy)})")
    return problems


LIBERTY_CELL = r'^[ \t]*cell\s*\(\s*"?(\w+)'
LEF_MACRO = r"^MACRO\s+(\S+)"


def check_library(job):
    name, source, copy_path, banned = job
    vt = kit_update.library_vt(source)
    installed = read_text(source)
    cells = kit_update.library_cells(installed)
    found = [entry for entry in (kit_update.ban(cell, vt) for cell in cells) if entry]
    names = [cell["name"] for cell in cells]
    summary = {cell["name"]: (len(cell["inputs"]), cell["sequential"]) for cell in cells}
    if copy_path is None:
        return name, names, found, summary, [], 0
    copy = read_text(copy_path)
    present = banned & set(names)
    problems = compare_copy(name, installed, copy, banned, liberty_spans(installed, present), LIBERTY_CELL)
    return name, names, found, summary, problems, len(present)


# a second opinion on the query, from the names alone
def name_rule(cell, vt, inputs, sequential):
    base = cell.split("_ASAP7_75t_")[0]
    logic = re.match(r"^(AOI|OAI|[AO]\d[AO\d]*I)\d*xp\d+$", base) and inputs >= 6 and not sequential
    flop = vt == "SLVT" and re.match(r"^(DFF|SDF|DHL|DLL|ICG)", base)
    return bool(logic or flop)


def read_list(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def doc_table_cells(path):
    with open(path) as file:
        text = file.read()
    marker = re.search(r"^\.\. The tables below are generated by make kit-doc.*$", text, re.M)
    if not marker:
        raise ValueError(f"no generated tables in {path}")
    cells = set()
    lines = text[marker.end():].split("\n")
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line)]
    if len(rules) % 3 or not rules:
        raise ValueError(f"unreadable tables in {path}")
    for first, second, third in zip(rules[0::3], rules[1::3], rules[2::3]):
        columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[first])]
        spans = columns[:-1] + [(columns[-1][0], None)]
        header = [lines[first + 1][start:end].strip() for start, end in spans]
        for line in lines[second + 1:third]:
            row = dict(zip(header, (line[start:end].strip() for start, end in spans)))
            for suffix in row["Vt"].split():
                cells.add(f"{row['Cell']}_ASAP7_75t_{suffix}")
    return cells


def run(arguments):
    kit, out = arguments.kit, arguments.copy
    problems, report = [], []
    for name in arguments.files + [kit_update.BANNED_LIST, kit_update.DONT_USE_LIST]:
        path = os.path.join(out, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} is missing from the copy")
    if problems:
        return problems, report, ""

    banned = set(read_list(os.path.join(out, kit_update.BANNED_LIST)))
    names = arguments.files
    libraries = [name for name in names
                 if name.startswith("lib/") and os.path.basename(name).startswith("asap7sc7p5t_")]
    lefs = [name for name in names if name.endswith(".lef")]
    rules = [name for name in names if name.endswith(".rules")]
    setrc = [name for name in names if os.path.basename(name) == "setRC.tcl"]
    plain = [name for name in names if name not in libraries + lefs + rules + setrc]

    # Liberty
    jobs = [(name, installed_path(kit, name), os.path.join(out, name), banned) for name in libraries]
    jobs += [(os.path.basename(path), path, None, banned) for path in arguments.query]
    with ProcessPoolExecutor(WORKERS) as pool:
        results = list(pool.map(check_library, jobs))
    query, kit_cells, removed = {}, set(), 0
    for name, cells, found, summary, library_problems, count in results:
        problems.extend(library_problems)
        kit_cells.update(cells)
        removed += count
        for entry in found:
            if query.setdefault(entry["cell"], entry) != entry:
                problems.append(f"libraries disagree on {entry['cell']}")
        vt = kit_update.library_vt(name)
        found_cells = {entry["cell"] for entry in found}
        for cell, (inputs, sequential) in summary.items():
            if name_rule(cell, vt, inputs, sequential) != (cell in found_cells):
                problems.append(f"query and name rule disagree on {cell}")
    if set(query) != banned:
        missing, extra = sorted(set(query) - banned), sorted(banned - set(query))
        problems.append(f"banned list differs from the query (missing {' '.join(missing[:3]) or 'none'}, "
                        f"extra {' '.join(extra[:3]) or 'none'})")

    # LEF
    tech = None
    for name in lefs:
        installed = read_text(installed_path(kit, name))
        copy = read_text(os.path.join(out, name))
        if routing_layers(installed):
            tech = name
            layers = routing_layers(installed)
            tech_statements = check_tech_lef(installed, copy, problems, report)
            continue
        macros = set(re.findall(r"^MACRO\s+(\S+)", installed, re.M))
        kit_cells.update(macros)
        spans = lef_spans(installed, banned & macros)
        problems.extend(compare_copy(name, installed, copy, banned, spans, LEF_MACRO))
        removed += len(banned & macros)
    if tech is None:
        return problems + ["no technology LEF among the copies"], report, ""

    # extraction rules, wire RC and plain copies
    for name in rules:
        check_rules(read_text(installed_path(kit, name)), read_text(os.path.join(out, name)),
                    layers, problems, report)
    for name in setrc:
        check_setrc(read_text(installed_path(kit, name)), read_text(os.path.join(out, name)), problems, report)
    for name in plain:
        if read_text(installed_path(kit, name)) != read_text(os.path.join(out, name)):
            problems.append(f"{name} differs from the installed file")

    # dont-use list and reference
    patterns = read_list(os.path.join(out, kit_update.DONT_USE_LIST))
    for cell in sorted(banned):
        if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            problems.append(f"banned cell {cell} is not in the dont-use list")
    for cell in sorted(kit_cells - banned):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            problems.append(f"dont-use list holds {cell}, which is not banned")
    documented = doc_table_cells(arguments.doc)
    if documented != banned:
        problems.append(f"reference table differs from the banned list ({len(documented)} cells, "
                        f"{len(banned)} banned)")

    logic = sum(1 for entry in query.values() if entry["kind"].endswith("-INVERT"))
    figure = (f"{len(banned)} banned cells ({logic} AOI and OAI, {len(banned) - logic} SLVT sequential), "
              f"{removed} removals from {len(libraries)} Liberty and {len(lefs) - 1} LEF copies, "
              f"in the dont-use list and the reference; capacitance x1.10 M1-M4, x1.06 M5-M7, x1.00 M8-M9 "
              f"in the rules and setRC, resistance unchanged; ")
    figure += ("technology LEF holds no capacitance and is copied unchanged" if tech_statements == 0
               else f"technology LEF scaled in {tech_statements} statements")
    return problems, report, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="installed ASAP7 platform folder")
    parser.add_argument("--copy", required=True, help="folder of the updated copy")
    parser.add_argument("--doc", required=True, help="reference with the banned cell tables")
    parser.add_argument("--query", nargs="*", default=[], help="further Liberty files read only for the query")
    parser.add_argument("files", nargs="+", help="files of the copy, relative to --copy")
    arguments = parser.parse_args()
    try:
        problems, report, figure = run(arguments)
    except Exception as error:
        print(f"OWN {CHECK} FAIL can't run: {type(error).__name__}: {error}")
        return 1
    for line in report:
        print(line)
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        shown = "; ".join(problems[:6]) + (f"; and {len(problems) - 6} more" if len(problems) > 6 else "")
        print(f"OWN {CHECK} FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}: {shown}")
        return 1
    print(f"OWN {CHECK} PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
