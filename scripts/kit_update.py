#!/usr/bin/env python3
import argparse
import functools
import gzip
import json
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

# wire capacitance factors by routing layer
CAPACITANCE_FACTOR = {
    "M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10,
    "M5": 1.06, "M6": 1.06, "M7": 1.06,
    "M8": 1.00, "M9": 1.00, "Pad": 1.00,
}

# The wire RC averages of setRC.tcl are scaled by the capacitance-weighted
# mean factor of the layers that the router gives each kind of net.
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_LAYERS = ["M4", "M5", "M6", "M7"]

VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
MIN_INPUTS = 6
WORKERS = 4

BANNED_LIST = "banned.txt"
BANNED_TABLE = "banned.json"
DONT_USE_LIST = "dont_use.txt"


class KitError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1") as file:
        return file.read()


def write_text(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w", encoding="latin-1") as file:
        file.write(text)
    os.replace(path + ".new", path)


def installed_path(kit, name):
    folder, base = os.path.split(name)
    if folder == "lib":
        for candidate in (base, base + ".gz"):
            path = os.path.join(kit, "lib", "NLDM", candidate)
            if os.path.isfile(path):
                return path
        raise KitError(f"no installed Liberty for {name}")
    path = os.path.join(kit, name)
    if not os.path.isfile(path):
        raise KitError(f"no installed file for {name}")
    return path


# drive strength from the name
# The field after the last x is the drive, with p for the decimal point and
# an optional letter suffix (f, DC): xp33 is 0.33, x1p5 is 1.5, x12f is 12.
def drive_strength(cell):
    base = cell.split("_ASAP7_")[0]
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", base)
    if not match or not (match.group(1) or match.group(2)):
        raise KitError(f"no drive field in {cell}")
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}")


# Liberty functions
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = either()
            if take() != ("op", ")"):
                raise KitError(f"unbalanced parentheses in '{text}'")
        elif kind in ("name", "const"):
            node = (kind, value)
        else:
            raise KitError(f"can't parse '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def either():
        node = both()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise KitError(f"can't parse '{text}'")
    return tree


def truth_table(tree, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for index, name in enumerate(inputs):
        masks[name] = sum(1 << row for row in range(rows) if row >> index & 1)

    def value(node):
        kind = node[0]
        if kind == "name":
            if node[1] not in masks:
                raise KitError(f"{node[1]} is no input")
            return masks[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full & ~value(node[1])
        operands = [value(operand) for operand in node[1:]]
        result = operands[0]
        for operand in operands[1:]:
            result = {"and": result & operand, "or": result | operand, "xor": result ^ operand}[kind]
        return result

    return value(tree)


# read-once AND/OR decomposition of a positive unate function
# In a read-once formula two inputs share a prime implicant exactly when
# they meet under an AND, so the inputs split into the operands of an OR
# (no shared implicant) or of an AND (every pair shares one). The result is
# evaluated again, because some functions pass the splits without being
# read-once (majority, for one).
def components(nodes, linked):
    left = set(nodes)
    parts = []
    while left:
        part = {left.pop()}
        grown = True
        while grown:
            grown = False
            for node in list(left):
                if any(linked(node, member) for member in part):
                    part.add(node)
                    left.discard(node)
                    grown = True
        parts.append(sorted(part, key=nodes.index))
    return sorted(parts, key=lambda part: nodes.index(part[0]))


def read_once(implicants, names):
    if len(names) == 1:
        return ("name", names[0])
    share = {(a, b) for term in implicants for a in term for b in term}
    parts = components(names, lambda a, b: (a, b) in share)
    operator = "or"
    if len(parts) == 1:
        parts = components(names, lambda a, b: (a, b) not in share)
        operator = "and"
        if len(parts) == 1:
            return None
    operands = []
    for part in parts:
        terms = {frozenset(term & set(part)) for term in implicants} - {frozenset()}
        terms = {term for term in terms if not any(other < term for other in terms)}
        operand = read_once(terms, part)
        if operand is None:
            return None
        operands.append(operand)
    return (operator, *operands)


def decompose(table, inputs):
    rows = 1 << len(inputs)
    value = [table >> row & 1 for row in range(rows)]
    implicants = set()
    for row in range(rows):
        for index in range(len(inputs)):
            if not row >> index & 1 and value[row] > value[row | 1 << index]:
                return None
        if value[row] and all(not value[row & ~(1 << index)]
                              for index in range(len(inputs)) if row >> index & 1):
            implicants.add(frozenset(inputs[index] for index in range(len(inputs)) if row >> index & 1))
    if not implicants or frozenset() in implicants:
        return None
    used = [name for name in inputs if any(name in term for term in implicants)]
    if used != inputs:
        return None
    tree = read_once(implicants, inputs)
    if tree is None or truth_table(tree, inputs) != table:
        return None
    return tree


def formula(node, top=True):
    if node[0] == "name":
        return node[1]
    joined = (" * " if node[0] == "and" else " + ").join(formula(operand, False) for operand in node[1:])
    return joined if top else f"({joined})"


# complement of a read-once AND/OR formula that holds both operators
@functools.lru_cache(maxsize=None)
def inverted_and_or(function, inputs):
    inputs = list(inputs)
    table = ((1 << (1 << len(inputs))) - 1) & ~truth_table(parse_function(function), inputs)
    tree = decompose(table, inputs)
    if tree is None or all(operand[0] == "name" for operand in tree[1:]):
        return None
    return tree[0], f"!({formula(tree)})"


# Liberty cells
# Keywords are found with plain string search and a check of the
# characters around them, which is several times faster than one regular
# expression over tens of megabytes.
KEYWORDS = ["cell", "pin", "pg_pin", "direction", "function", "ff", "ff_bank", "latch", "latch_bank",
            "statetable", "clock_gating_integrated_cell"]
KEYWORD_VALUE = re.compile(r'\w+\s*[(:]\s*(?:"([^"]*)"|([^;)\n]*))')
SEQUENTIAL_KIND = {"ff": "flip-flop", "ff_bank": "flip-flop", "latch": "latch", "latch_bank": "latch",
                   "statetable": "state table", "clock_gating_integrated_cell": "clock gate"}


def keyword_positions(text, words):
    found = []
    for word in words:
        position = text.find(word)
        while position >= 0:
            after = position + len(word)
            before = text[position - 1] if position else " "
            if not (before.isalnum() or before == "_") and text[after:after + 40].lstrip()[:1] in ("(", ":"):
                found.append((position, word))
            position = text.find(word, after)
    return sorted(found)


def library_cells(text):
    cells, cell, pin = [], None, None
    for position, word in keyword_positions(text, KEYWORDS):
        match = KEYWORD_VALUE.match(text, position)
        value = (match.group(1) if match.group(1) is not None else match.group(2)).strip()
        if word == "cell":
            cell = {"name": value, "start": position, "inputs": [], "functions": [], "sequential": None}
            cells.append(cell)
            pin = None
        elif cell is None:
            raise KitError(f"{word} outside a cell")
        elif word in ("pin", "pg_pin"):
            pin = {"direction": None, "function": None}
            if word == "pin":
                cell.setdefault("pins", []).append((value, pin))
        elif word in ("direction", "function"):
            if pin is None:
                raise KitError(f"{word} outside a pin in {cell['name']}")
            pin[word] = pin[word] or value
        elif not cell["sequential"] or word == "clock_gating_integrated_cell":
            cell["sequential"] = SEQUENTIAL_KIND[word]
    for cell in cells:
        for name, pin in cell.pop("pins", []):
            if pin["direction"] is None:
                raise KitError(f"pin {name} of {cell['name']} has no direction")
            if pin["direction"] == "input":
                cell["inputs"].append(name)
            elif pin["direction"] == "output" and pin["function"]:
                cell["functions"].append(pin["function"])
    return cells


def library_vt(path):
    match = re.match(r"asap7sc7p5t_[A-Z]+_(RVT|LVT|SLVT|SRAM)_", os.path.basename(path))
    if not match:
        raise KitError(f"no threshold voltage in the name of {path}")
    return match.group(1)


# the ban, from the Liberty
# AND-OR-INVERT and OR-AND-INVERT cells of six or more inputs are banned at
# a drive below 1 in every threshold voltage, and every sequential cell
# (flip-flop, latch, clock gate) of the SLVT libraries.
def ban(cell, vt):
    name = cell["name"]
    if not name.endswith("_ASAP7_75t_" + VT_SUFFIX[vt]):
        raise KitError(f"{name} is not named for {vt}")
    drive = drive_strength(name)
    entry = {"cell": name, "vt": VT_SUFFIX[vt], "inputs": len(cell["inputs"]), "drive": drive}
    if cell["sequential"]:
        return dict(entry, kind=cell["sequential"], function="") if vt == "SLVT" else None
    if drive >= 1 or len(cell["inputs"]) < MIN_INPUTS or len(cell["functions"]) != 1:
        return None
    form = inverted_and_or(cell["functions"][0], tuple(cell["inputs"]))
    if form is None:
        return None
    kind = "AND-OR-INVERT" if form[0] == "or" else "OR-AND-INVERT"
    return dict(entry, kind=kind, function=form[1])


# cell removal
# A cell goes from the start of its first line to the end of the line of
# its closing brace, with the blank lines after it.
def block_end(text, opening):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, opening):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            break
    else:
        raise KitError("unbalanced braces")
    line_end = text.find("\n", match.end())
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[match.end():line_end].strip():
        raise KitError("text after a closing brace")
    return line_end


def skip_blank_lines(text, position):
    return re.compile(r"(?:[ \t]*\n)*").match(text, position).end()


def remove_cells(text, starts):
    pieces, position = [], 0
    for start, opening in starts:
        line_start = text.rfind("\n", 0, start) + 1
        end = block_end(text, opening)
        if re.search(r'"[^"\n]*[{}][^"\n]*"', text[line_start:end]):
            raise KitError("braces inside quoted strings")
        pieces.append(text[position:line_start])
        position = skip_blank_lines(text, end)
    pieces.append(text[position:])
    return "".join(pieces)


# one Liberty file: query, and the copy without its banned cells
def process_library(job):
    source, target = job
    vt = library_vt(source)
    text = read_text(source)
    try:
        cells = library_cells(text)
        banned = [entry for entry in (ban(cell, vt) for cell in cells) if entry]
    except KitError as error:
        raise KitError(f"{os.path.basename(source)}: {error}") from None
    if not cells:
        raise KitError(f"no cells in {source}")
    if target:
        names = {entry["cell"] for entry in banned}
        starts = [(cell["start"], text.index("{", cell["start"])) for cell in cells if cell["name"] in names]
        write_text(target, remove_cells(text, starts))
    return source, [cell["name"] for cell in cells], banned


MACRO_START = re.compile(r"^MACRO\s+(\S+)[ \t]*$", re.M)


def remove_lef_macros(text, banned):
    pieces, position, removed = [], 0, []
    for match in MACRO_START.finditer(text):
        name = match.group(1)
        if name not in banned:
            continue
        end = re.compile(r"^END\s+" + re.escape(name) + r"[ \t]*$", re.M).search(text, match.end())
        if not end:
            raise KitError(f"no END for MACRO {name}")
        line_end = text.find("\n", end.end())
        line_end = len(text) if line_end < 0 else line_end + 1
        pieces.append(text[position:match.start()])
        position = skip_blank_lines(text, line_end)
        removed.append(name)
    pieces.append(text[position:])
    return "".join(pieces), removed


# capacitance scaling
def routing_layers(tech_lef):
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", tech_lef, re.M)


def scaled(value, factor):
    return "0" if float(value) == 0 else f"{float(value) * factor:.6g}"


# OpenRCX rules
# Each row of a DIST table under OVER, UNDER, DIAGUNDER and OVER n UNDER m
# is distance, coupling capacitance, fringe capacitance and resistance, and
# only the two capacitances are scaled, by the factor of the layer of the
# wire (Metal N is the Nth routing layer). RESOVER rows hold two distances,
# a width and a resistance, and are copied as they stand.
def scale_rules(text, layers):
    lines = text.split("\n")
    family, metal, in_table, scaled_rows = None, None, False, 0
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("Metal "):
            metal, family = int(fields[1]), fields[2]
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table:
            if len(fields) != 4:
                raise KitError(f"rules line {index + 1}: expected four columns")
            if family != "RESOVER":
                factor = CAPACITANCE_FACTOR[layers[metal - 1]]
                fields[1], fields[2] = scaled(fields[1], factor), scaled(fields[2], factor)
                lines[index] = " ".join(fields)
                scaled_rows += 1
        elif fields and re.match(r"-?[\d.]", fields[0]):
            raise KitError(f"rules line {index + 1}: numbers outside a table")
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count or int(count.group(1)) != len(layers):
        raise KitError("the rules' layer count differs from the technology LEF")
    return "\n".join(lines), scaled_rows


def option_value(line, option):
    match = re.search(rf"{option}\s+(\S+)", line)
    if not match:
        raise KitError(f"no {option} in '{line.strip()}'")
    return match.group(1)


def wire_factor(capacitance, layers):
    total = sum(capacitance[layer] for layer in layers)
    return sum(capacitance[layer] * CAPACITANCE_FACTOR[layer] for layer in layers) / total


def scale_setrc(text):
    lines = text.split("\n")
    capacitance = {}
    for line in lines:
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)", line)
        if match and "-capacitance" in line:
            capacitance[match.group(1)] = float(option_value(line, "-capacitance"))
    factors = {"-signal": wire_factor(capacitance, SIGNAL_LAYERS),
               "-clock": wire_factor(capacitance, CLOCK_LAYERS)}
    for index, line in enumerate(lines):
        if "-capacitance" not in line or line.lstrip().startswith("#"):
            continue
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.match(r"\s*set_wire_rc\s+(-signal|-clock)\s", line)
        if layer:
            factor = CAPACITANCE_FACTOR[layer.group(1)]
        elif wire:
            factor = factors[wire.group(1)]
        else:
            raise KitError(f"setRC line {index + 1}: capacitance of no known layer")
        lines[index] = re.sub(r"(-capacitance\s+)(\S+)",
                              lambda found: f"{found.group(1)}{float(found.group(2)) * factor:.5E}", line)
    return "\n".join(lines), factors


# technology LEF: CAPACITANCE CPERSQDIST and EDGECAPACITANCE of each
# routing layer
def scale_tech_lef(text):
    count = 0

    def layer_block(match):
        nonlocal count
        name, block = match.group(1), match.group(0)
        if name not in CAPACITANCE_FACTOR:
            return block

        def statement(found):
            nonlocal count
            count += 1
            return found.group(1) + scaled(found.group(2), CAPACITANCE_FACTOR[name]) + found.group(3)

        return re.sub(r"(\b(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;)", statement, block)

    text = re.sub(r"^LAYER\s+(\S+)\s*\n.*?^END\s+\1\s*$", layer_block, text, flags=re.M | re.S)
    return text, count


# dont-use patterns
# A cell banned in every threshold voltage is named with a wildcard for the
# voltage, and the others one by one.
def dont_use_patterns(banned, kit_cells):
    patterns = []
    for base in sorted({cell.split("_ASAP7_75t_")[0] for cell in banned}):
        family = {cell for cell in kit_cells if cell.startswith(base + "_ASAP7_75t_")}
        if family <= banned:
            patterns.append(base + "_ASAP7_75t_*")
        else:
            patterns.extend(sorted(family & banned))
    return patterns


def update(arguments):
    kit, out = arguments.kit, arguments.out
    names = arguments.files
    libraries = [name for name in names
                 if name.startswith("lib/") and os.path.basename(name).startswith("asap7sc7p5t_")]
    macro_copies = [name for name in names if name.startswith("lib/") and name not in libraries]
    lefs = [name for name in names if name.endswith(".lef")]
    tech = [name for name in lefs if routing_layers(read_text(installed_path(kit, name)))]
    if len(tech) != 1:
        raise KitError(f"expected one technology LEF, found {len(tech)}")
    rules = [name for name in names if name.endswith(".rules")]
    setrc = [name for name in names if os.path.basename(name) == "setRC.tcl"]
    if len(rules) != 1 or len(setrc) != 1:
        raise KitError("expected one rules file and one setRC.tcl")
    unknown = set(names) - set(libraries + macro_copies + lefs + rules + setrc)
    if unknown:
        raise KitError(f"no rule for {' '.join(sorted(unknown))}")

    # Liberty query and copies
    # Each library is queried on its own, so the copies are written in the
    # same pass, and the libraries must then agree on every cell.
    jobs = [(installed_path(kit, name), os.path.join(out, name)) for name in libraries]
    jobs += [(path, None) for path in arguments.query]
    with ProcessPoolExecutor(WORKERS) as pool:
        results = list(pool.map(process_library, jobs))
    entries, kit_cells = {}, set()
    for path, cells, banned in results:
        kit_cells.update(cells)
        for entry in banned:
            if entries.setdefault(entry["cell"], entry) != entry:
                raise KitError(f"libraries disagree on {entry['cell']}")
    banned_cells = set(entries)
    for path, cells, banned in results:
        missed = banned_cells & set(cells) - {entry["cell"] for entry in banned}
        if missed:
            raise KitError(f"{os.path.basename(path)} keeps {' '.join(sorted(missed))}, banned elsewhere")
    if not banned_cells:
        raise KitError("the query found no cell")

    print(f"banned by the kit update: {len(banned_cells)} cells")
    for entry in sorted(entries.values(), key=lambda entry: (entry["kind"], entry["cell"])):
        print(f"  {entry['cell']:32} {entry['kind']:14} inputs {entry['inputs']:2}  "
              f"drive {entry['drive']:<5g} {entry['function']}")
    for path, cells, banned in results[:len(libraries)]:
        if banned:
            print(f"{os.path.basename(path)}: {len(banned)} of {len(cells)} cells removed")
    for name in macro_copies:
        write_text(os.path.join(out, name), read_text(installed_path(kit, name)))

    # LEF
    for name in lefs:
        text = read_text(installed_path(kit, name))
        if name in tech:
            layers = routing_layers(text)
            text, count = scale_tech_lef(text)
            print(f"{os.path.join(out, name)}: {count} capacitance statements scaled")
        else:
            text, removed = remove_lef_macros(text, banned_cells)
            print(f"{os.path.join(out, name)}: {len(removed)} macros removed")
        write_text(os.path.join(out, name), text)

    # extraction rules and wire RC
    text, rows = scale_rules(read_text(installed_path(kit, rules[0])), layers)
    write_text(os.path.join(out, rules[0]), text)
    print(f"{os.path.join(out, rules[0])}: {rows} capacitance rows scaled")
    text, factors = scale_setrc(read_text(installed_path(kit, setrc[0])))
    write_text(os.path.join(out, setrc[0]), text)
    print(f"{os.path.join(out, setrc[0])}: wire capacitance x{factors['-signal']:.4f} signal, "
          f"x{factors['-clock']:.4f} clock")

    # lists
    write_text(os.path.join(out, BANNED_LIST), "".join(cell + "\n" for cell in sorted(banned_cells)))
    write_text(os.path.join(out, DONT_USE_LIST),
               "".join(pattern + "\n" for pattern in dont_use_patterns(banned_cells, kit_cells)))
    table = sorted(entries.values(), key=lambda entry: entry["cell"])
    write_text(os.path.join(out, BANNED_TABLE), json.dumps(table, indent=1) + "\n")


# banned cells in the reference
# The tables close the document and replace all that follows the marker.
DOC_MARKER = ".. The tables below are generated by make kit-doc from the kit update's query. Don't edit them."


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def document(arguments):
    with open(os.path.join(arguments.out, BANNED_TABLE)) as file:
        table = json.load(file)
    families = {}
    for entry in table:
        base = entry["cell"].split("_ASAP7_75t_")[0]
        families.setdefault(base, dict(entry, vts=[]))["vts"].append(entry["vt"])
    order = list(VT_SUFFIX.values())
    logic_rows, sequential_rows, versions = [], [], 0
    for base, family in families.items():
        vts = " ".join(sorted(family["vts"], key=order.index))
        row = [base, family["kind"], family["inputs"], f"{family['drive']:g}", vts]
        if family["kind"].endswith("-INVERT"):
            logic_rows.append(row + [f"``{family['function']}``"])
            versions += len(family["vts"])
        else:
            sequential_rows.append(row)
    text = "\n\n".join([
        DOC_MARKER,
        "Banned logic cells\n------------------",
        f"{len(logic_rows)} cells in {versions} threshold voltage versions.",
        simple_table(["Cell", "Kind", "Inputs", "Drive", "Vt", "Function"], logic_rows),
        "Banned sequential cells\n-----------------------",
        f"{len(sequential_rows)} cells.",
        simple_table(["Cell", "Kind", "Inputs", "Drive", "Vt"], sequential_rows),
    ]) + "\n"
    with open(arguments.doc) as file:
        current = file.read()
    if DOC_MARKER not in current:
        raise KitError(f"no table marker in {arguments.doc}")
    write_text(arguments.doc, current[:current.index(DOC_MARKER)] + text)
    print(f"{arguments.doc}: {len(logic_rows)} logic and {len(sequential_rows)} sequential cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="folder of the updated copy")
    parser.add_argument("--query", nargs="*", default=[], help="further Liberty files read only for the query")
    parser.add_argument("--doc", help="rewrite the banned cell tables of this reference")
    parser.add_argument("files", nargs="*", help="files of the copy, relative to --out")
    arguments = parser.parse_args()
    try:
        if arguments.doc:
            document(arguments)
        else:
            if not arguments.kit or not arguments.files:
                raise KitError("--kit and the files of the copy are needed")
            update(arguments)
    except (KitError, OSError) as error:
        print(f"kit update: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
