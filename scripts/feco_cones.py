#!/usr/bin/env python3
"""Cone copy of the reset path ECO (plan, section "Reset path ECO (release 1.3)").

copy:   compares the routed start database (a dump of flow/feco_dump.tcl)
        with the patched netlist point by point, copies the fan-in cones of
        the changed points from the patched netlist and writes the edits.
verify: compares an edited database with the patched netlist and fails
        unless every point is equal.

Points are the data inputs of registers, clock gates and macros (matched by
instance name and pin) and the output ports. Both netlists are cut at the
outputs of registers, clock gates and macros and at the input ports, and
simulated on the same random patterns. Patterns only propose: every point
and every reused net taken as equal is proved equal by ABC's combinational
equivalence check, and a point that the check can't decide fails the stage.
"""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WORDS = 64          # pattern blocks
BLOCK = 256         # patterns a block
WIDTH = WORDS * BLOCK
MASK = (1 << WIDTH) - 1
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}
TEST_PORTS = ("scan_out",)


def fail(message):
    print(f"FAIL feco: {message}")
    sys.exit(1)


# Liberty: pin directions and the functions of combinational cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        depth += 1
                    elif body[pin_end] == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"(?<![_a-z])function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", body[bus.end():])
                pins.setdefault(bus.group(1), (direction.group(1) if direction else None, None))
            outputs = {p: f for p, (d, f) in pins.items() if d == "output"}
            combinational = not sequential and outputs and all(f is not None for f in outputs.values())
            cells[name] = {
                "pins": pins,
                "inputs": sorted(p for p, (d, _) in pins.items() if d == "input"),
                "outputs": sorted(outputs),
                "functions": {p: f for p, f in outputs.items()} if combinational else {},
                "combinational": bool(combinational),
            }
    return cells


# Liberty function to Python on pattern integers
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|0|1", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expr_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown name {token} in {text}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def expr_and():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expr_xor():
        value = expr_and()
        while peek() == "^":
            take()
            value = f"({value} ^ {expr_and()})"
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {expr_xor()})"
        return value

    code = expr_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return code


class Netlist:
    """Instances with their pin nets, and the ports."""

    def __init__(self, label):
        self.label = label
        self.insts = {}          # name -> master
        self.pins = defaultdict(dict)  # name -> pin -> net
        self.places = {}
        self.ports = {}          # port -> (net, direction)

    def drivers(self, cells):
        result = {}
        for inst, master in self.insts.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in self.pins[inst].items():
                if pin in cell["outputs"] and net:
                    result[net] = (inst, pin)
        return result


def norm(name):
    return name.replace("\\", "").strip()


def inst_key(name):
    """An instance's name without the suffix that names the kind of register
    synthesis inferred, which a change of the register's logic alone can
    alter: u_sampler.done$_SDFFE_PP0P_ and u_sampler.done$_SDFF_PP0_ are one
    register."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", norm(name))


def read_dump(path):
    netlist = Netlist(path)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                netlist.insts[fields[1]] = fields[2]
                netlist.places[fields[1]] = (int(fields[3]), int(fields[4]), fields[5])
            elif fields[0] == "P":
                netlist.pins[fields[1]][fields[2]] = None if fields[3] == "-" else fields[3]
            elif fields[0] == "B":
                netlist.ports[fields[1]] = (None if fields[2] == "-" else fields[2], fields[3])
    return netlist


def read_verilog(path, cells):
    """The structural netlist of synthesis: ports, wires, instances."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist(path)
    widths = {}
    tokens = re.findall(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-Fxz]+|\d+|[()\[\]{};:,.=]", text)
    position = 0

    def ident(token):
        return norm(token)

    statements = []
    current = []
    for token in tokens:
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    for statement in statements:
        head = statement[0]
        if head == "module":
            continue
        if head in ("input", "output", "wire", "inout"):
            items = statement[1:-1]
            width = None
            if items and items[0] == "[":
                width = (int(items[1]), int(items[3]))
                items = items[5:]
            for item in items:
                if item == ",":
                    continue
                name = ident(item)
                widths[name] = width
                if head in ("input", "output"):
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            netlist.ports[f"{name}[{bit}]"] = (f"{name}[{bit}]", head.upper())
                    else:
                        netlist.ports[name] = (name, head.upper())
            continue
        if head in ("endmodule",):
            continue
        if head == "assign":
            fail(f"{path}: assign statements are not read")
        master = ident(head)
        name = ident(statement[1])
        if master not in cells:
            fail(f"{path}: no Liberty cell {master} for {name}")
        netlist.insts[name] = master
        body = statement[3:-2]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                index += 2
                expression = []
                while index < len(body):
                    token = body[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
                    expression.append(token)
                    index += 1
                bits = []
                items = expression
                if items and items[0] == "{":
                    items = items[1:-1]
                part = []
                for token in items + [","]:
                    if token == ",":
                        if part:
                            bits.append(part)
                        part = []
                    else:
                        part.append(token)
                names = []
                for part in bits:
                    base = ident(part[0])
                    if len(part) == 4 and part[1] == "[":
                        names.append(f"{base}[{part[2]}]")
                    elif len(part) == 1:
                        if re.match(r"\d+'", part[0]):
                            fail(f"{path}: constant {part[0]} on {name}/{pin}")
                        width = widths.get(base)
                        if width:
                            high, low = width
                            step = -1 if high >= low else 1
                            names.extend(f"{base}[{bit}]" for bit in range(high, low + step, step))
                        else:
                            names.append(base)
                    elif not part:
                        continue
                    else:
                        fail(f"{path}: can't read the connection {' '.join(part)} of {name}/{pin}")
                if len(names) == 1:
                    netlist.pins[name][pin] = names[0]
                else:
                    for offset, net in enumerate(names):
                        netlist.pins[name][f"{pin}[{len(names) - 1 - offset}]"] = net
            else:
                index += 1
    return netlist


class Model:
    """A netlist cut at its registers, as functions of shared variables."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        # cells without Liberty (taps, fill, decap) may only stand unconnected
        for inst, master in list(netlist.insts.items()):
            if master not in cells:
                if any(net is not None for net in netlist.pins[inst].values()):
                    fail(f"{netlist.label}: no Liberty cell {master} for the connected {inst}")
                del netlist.insts[inst]
        for inst, master in netlist.insts.items():
            cell = cells.get(master)
            for pin, net in netlist.pins[inst].items():
                if net is None:
                    continue
                direction = cell["pins"].get(pin.split("[")[0] if pin not in cell["pins"] else pin, (None,))[0]
                if direction is None and "[" in pin:
                    direction = cell["pins"].get(pin.split("[")[0], (None,))[0]
                if pin in cell["outputs"] or direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        # variables: outputs of registers, clock gates and macros, input ports
        self.variables = {}
        for inst, master in netlist.insts.items():
            if not cells[master]["combinational"]:
                for pin, net in netlist.pins[inst].items():
                    if net is not None and (inst, pin) == self.driver.get(net):
                        self.variables[net] = f"out:{inst_key(inst)}/{pin}"
        for port, (net, direction) in netlist.ports.items():
            if direction == "INPUT" and net is not None:
                self.variables[net] = f"port:{norm(port)}"
        # points: data inputs of registers, clock gates and macros, output ports
        self.points = {}
        for inst, master in netlist.insts.items():
            if cells[master]["combinational"]:
                continue
            for pin, net in netlist.pins[inst].items():
                if net is None or (inst, pin) == self.driver.get(net):
                    continue
                if pin in SCAN_PINS or pin in CLOCK_PINS:
                    continue
                point = f"in:{inst_key(inst)}/{pin}"
                if point in self.points:
                    fail(f"{netlist.label}: two registers share the point {point}")
                self.points[point] = net
        for port, (net, direction) in netlist.ports.items():
            if direction == "OUTPUT" and not port.startswith(TEST_PORTS):
                self.points[f"port:{norm(port)}"] = net
        self.order = self.topological()

    def topological(self):
        order = []
        state = {}
        for net in list(self.driver):
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    continue
                state[current] = 1
                stack.append((current, True))
                if current in self.variables or current not in self.driver:
                    continue
                inst, _ = self.driver[current]
                master = self.netlist.insts[inst]
                for pin in self.cells[master]["inputs"]:
                    source = self.netlist.pins[inst].get(pin)
                    if source is not None and state.get(source) != 2:
                        if state.get(source) == 1:
                            fail(f"{self.netlist.label}: combinational loop through {source}")
                        stack.append((source, False))
        return order

    def simulate(self, values, compiled):
        signature = {}
        for net, variable in self.variables.items():
            signature[net] = values[variable]
        for net in self.order:
            if net in signature:
                continue
            inst, pin = self.driver[net]
            master = self.netlist.insts[inst]
            cell = self.cells[master]
            if not cell["combinational"]:
                continue
            inputs = []
            for name in cell["inputs"]:
                source = self.netlist.pins[inst].get(name)
                if source is None:
                    fail(f"{self.netlist.label}: {inst}/{name} is unconnected")
                inputs.append(signature.get(source, 0))
            signature[net] = compiled[(master, pin)](inputs)
        return signature


def patterns(names, seed):
    generator = random.Random(seed)
    values = {}
    for name in sorted(names):
        value = 0
        for block in range(WORDS):
            kind = block % 7
            word = generator.getrandbits(BLOCK)
            if kind in (1, 3, 5):
                for _ in range((kind + 1) // 2):
                    word &= generator.getrandbits(BLOCK)
            elif kind in (2, 4, 6):
                for _ in range(kind // 2):
                    word |= generator.getrandbits(BLOCK)
            value |= word << (block * BLOCK)
        values[name] = value
    return values


def compile_cells(cells):
    compiled = {}
    for master, cell in cells.items():
        for pin, function in cell["functions"].items():
            code = compile_function(function, cell["inputs"])
            compiled[(master, pin)] = eval(f"lambda v, M=M: {code}", {"M": MASK})
    return compiled


# proof by ABC's combinational equivalence check
def write_blif(path, model, outputs, names):
    used = set()
    lines = [".model cut"]
    stack = [net for net in outputs.values()]
    cone = []
    while stack:
        net = stack.pop()
        if net in used:
            continue
        used.add(net)
        if net in model.variables or net not in model.driver:
            continue
        cone.append(net)
        inst, _ = model.driver[net]
        for pin in model.cells[model.netlist.insts[inst]]["inputs"]:
            source = model.netlist.pins[inst].get(pin)
            if source is not None:
                stack.append(source)
    variables = sorted({model.variables[net] for net in used if net in model.variables})
    undriven = sorted(net for net in used if net not in model.variables and net not in model.driver)
    if undriven:
        fail(f"{model.netlist.label}: undriven nets {undriven[:5]}")
    lines.append(".inputs " + " ".join(names[v] for v in variables))
    lines.append(".outputs " + " ".join(sorted(outputs)))
    symbol = {}
    for net in used:
        symbol[net] = names[model.variables[net]] if net in model.variables else f"n{len(symbol)}"
    for net in cone:
        inst, pin = model.driver[net]
        master = model.netlist.insts[inst]
        cell = model.cells[master]
        inputs = cell["inputs"]
        code = compile_function(cell["functions"][pin], inputs)
        function = eval(f"lambda v, M=1: {code}")
        lines.append(".names " + " ".join(symbol[model.netlist.pins[inst][p]] for p in inputs) + f" {symbol[net]}")
        rows = 0
        for row in range(1 << len(inputs)):
            bits = [(row >> (len(inputs) - 1 - k)) & 1 for k in range(len(inputs))]
            if function(bits) & 1:
                lines.append("".join(str(b) for b in bits) + " 1" if inputs else "1")
                rows += 1
    for output, net in sorted(outputs.items()):
        lines.append(f".names {symbol[net]} {output}")
        lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return variables


def prove(work, start, patched, pairs, seconds):
    """pairs: output name -> (start net, patched net); returns the unproved ones."""
    os.makedirs(work, exist_ok=True)
    remaining = dict(pairs)
    differing = []
    for attempt in range(50):
        if not remaining:
            return differing
        variables = set()
        for model in (start, patched):
            variables |= {model.variables[n] for n in model.variables}
        names = {v: f"v{k}" for k, v in enumerate(sorted(variables))}
        start_vars = write_blif(f"{work}/start.blif", start, {o: s for o, (s, _) in remaining.items()}, names)
        patched_vars = write_blif(f"{work}/patched.blif", patched, {o: p for o, (_, p) in remaining.items()}, names)
        # both sides need the same inputs: a variable that one side lacks feeds nothing there
        for path, own in ((f"{work}/start.blif", start_vars), (f"{work}/patched.blif", patched_vars)):
            missing = sorted((set(start_vars) | set(patched_vars)) - set(own))
            if missing:
                with open(path) as handle:
                    text = handle.read()
                text = text.replace(".inputs ", ".inputs " + " ".join(names[v] for v in missing) + " ", 1)
                with open(path, "w") as handle:
                    handle.write(text)
        command = ["yosys-abc", "-c", f"cec -T {seconds} -C 100000 {work}/start.blif {work}/patched.blif"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds * 4 + 60)
        log = result.stdout + result.stderr
        with open(f"{work}/cec_{attempt}.log", "w") as handle:
            handle.write(log)
        if re.search(r"Networks are equivalent", log):
            return differing
        failed = re.findall(r"Output (\S+?): Value in Network1", log)
        failed = [name for name in failed if name in remaining]
        if re.search(r"Networks are NOT EQUIVALENT", log) and failed:
            for name in failed:
                differing.append(name)
                del remaining[name]
            continue
        fail(f"the equivalence check did not decide (see {work}/cec_{attempt}.log)")
    fail("the equivalence check kept finding differing points")


def copy_cones(changed, start, patched, cells, patched_signature, by_signature, port_net, banned):
    mapped = {}
    reused = {}
    copied = []
    edits = []

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in patched.variables:
            mapped[net] = port_net[patched.variables[net]]
            reused[net] = mapped[net]
            return mapped[net]
        signature = patched_signature[net]
        if signature in by_signature and net not in banned:
            mapped[net] = by_signature[signature]
            reused[net] = mapped[net]
            return mapped[net]
        inst, pin = patched.driver[net]
        master = patched.netlist.insts[inst]
        name = f"feco_{len(copied)}"
        copied.append((name, master))
        new_net = f"feco_net_{len(copied) - 1}"
        edits.append(("cell", name, master))
        edits.append(("net", new_net))
        mapped[net] = new_net
        for input_pin in cells[master]["inputs"]:
            source = patched.netlist.pins[inst][input_pin]
            edits.append(("conn", name, input_pin, map_net(source)))
        edits.append(("conn", name, pin, new_net))
        return new_net

    rewired = []
    for point in changed:
        target = map_net(patched.points[point])
        kind, rest = point.split(":", 1)
        if kind == "in":
            inst_name, pin = rest.rsplit("/", 1)
            insts = [i for i in start.netlist.insts if inst_key(i) == inst_name]
            edits.append(("disc", insts[0], pin))
            edits.append(("conn", insts[0], pin, target))
            rewired.append(f"{insts[0]}/{pin}")
        else:
            net = start.points[point]
            inst, pin = start.driver[net]
            master = start.netlist.insts[inst]
            if master.startswith("BUF") and cells[master]["combinational"]:
                edits.append(("disc", inst, "A"))
                edits.append(("conn", inst, "A", target))
                rewired.append(f"{inst}/A (output buffer of {rest})")
            else:
                buffer = f"feco_port_{len(rewired)}"
                edits.append(("disc", inst, pin))
                edits.append(("cell", buffer, "BUFx2_ASAP7_75t_L"))
                edits.append(("conn", buffer, "A", target))
                edits.append(("conn", buffer, "Y", net))
                copied.append((buffer, "BUFx2_ASAP7_75t_L"))
                rewired.append(f"{buffer}/Y (new buffer on {rest})")
    return edits, copied, reused, rewired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["copy", "verify"])
    parser.add_argument("--start", required=True, help="dump of the routed database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expected", help="file of the points that the change may alter")
    parser.add_argument("--edits", help="edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    compiled = compile_cells(cells)
    start = Model(read_dump(args.start), cells)
    patched = Model(read_verilog(args.patched, cells), cells)
    report = []

    # matching points and variables
    only_start = sorted(set(start.points) - set(patched.points))
    only_patched = sorted(set(patched.points) - set(start.points))
    if only_patched:
        fail(f"{len(only_patched)} points of the patched netlist are missing in the start database: {only_patched[:5]}")
    extra = [p for p in only_start if not p.startswith("in:")]
    if extra:
        fail(f"points of the start database missing in the patched netlist: {extra[:5]}")
    report.append(f"points: {len(patched.points)} compared; {len(only_start)} pins of the start database "
                  f"that the patched netlist lacks (scan and repair) left out")
    names = set(start.variables.values()) | set(patched.variables.values())
    missing = sorted(set(patched.variables.values()) - set(start.variables.values()))
    if missing:
        fail(f"variables of the patched netlist missing in the start database: {missing[:5]}")
    values = patterns(names, args.seed)
    start_signature = start.simulate(values, compiled)
    patched_signature = patched.simulate(values, compiled)

    changed = sorted(p for p, net in patched.points.items()
                     if start_signature.get(start.points[p]) != patched_signature.get(net))
    equal = {p: (start.points[p], patched.points[p]) for p in patched.points if p not in changed}
    report.append(f"patterns: {WIDTH}; points whose patterns differ: {len(changed)}")

    if args.mode == "verify":
        if changed:
            report.extend(f"differs: {p}" for p in changed)
            write(args.report, report)
            fail(f"{len(changed)} points differ from the patched netlist: {changed[:6]}")
        pairs = {f"o{k}": pair for k, pair in enumerate(equal.values())}
        unproved = prove(args.work, start, patched, pairs, args.seconds)
        if unproved:
            write(args.report, report)
            fail(f"{len(unproved)} points proved different from the patched netlist")
        report.append(f"proof: all {len(pairs)} points equal to the patched netlist")
        write(args.report, report)
        print(f"PASS feco verify: all {len(pairs)} points equal to the patched netlist, proved")
        return

    # points that look equal are proved so; a proved difference joins the changed ones
    pairs = {f"o{k}": (start.points[p], patched.points[p]) for k, p in enumerate(sorted(equal))}
    key = {f"o{k}": p for k, p in enumerate(sorted(equal))}
    unproved = prove(f"{args.work}/points", start, patched, pairs, args.seconds)
    for name in unproved:
        changed.append(key[name])
    changed.sort()
    report.append(f"proof: {len(pairs) - len(unproved)} points proved equal, {len(unproved)} more found different")
    report.extend(f"changed: {p}" for p in changed)

    if args.expected:
        with open(args.expected) as handle:
            allowed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        outside = [p for p in changed if not any(re.fullmatch(a, p) for a in allowed)]
        absent = [a for a in allowed if not any(re.fullmatch(a, p) for p in changed)]
        if outside or absent:
            write(args.report, report)
            fail(f"changed points differ from {args.expected}: unexpected {outside[:6]}, expected but equal {absent[:6]}")
        report.append(f"changed points as {args.expected} lists them")

    # cone copy: start nets that equal a patched net are reused, the rest copied
    by_signature = {}
    for net in start.order + list(start.variables):
        signature = start_signature.get(net)
        if signature is None:
            continue
        by_signature.setdefault(signature, net)
    for net, variable in start.variables.items():
        by_signature[start_signature[net]] = net
    # an input port is taken behind its input buffer, where the design has one
    port_net = {}
    for net, variable in start.variables.items():
        port_net[variable] = net
    for variable, net in list(port_net.items()):
        if variable.startswith("port:"):
            loads = start.loads.get(net, [])
            if len(loads) == 1:
                inst, pin = loads[0]
                master = start.netlist.insts[inst]
                if master.startswith("BUF") and cells[master]["combinational"]:
                    port_net[variable] = start.netlist.pins[inst]["Y"]

    banned = set()
    for attempt in range(20):
        edits, copied, reused, rewired = copy_cones(changed, start, patched, cells, patched_signature,
                                                    by_signature, port_net, banned)
        # reused nets are proved equal to the patched nets that they stand for
        items = sorted((p, n) for p, n in reused.items() if p not in patched.variables)
        cut = {f"c{k}": (start_net, patched_net) for k, (patched_net, start_net) in enumerate(items)}
        unproved = prove(f"{args.work}/cut_{attempt}", start, patched, cut, args.seconds) if cut else []
        if not unproved:
            break
        for name in unproved:
            banned.add(cut[name][1])
        report.append(f"cone: {len(unproved)} reused nets not equal to their patched nets, copied instead")
    else:
        fail("reused nets kept failing the proof")
    report.append(f"cone: {len(copied)} cells copied, {len(reused)} nets of the start database reused "
                  f"({len(cut)} proved equal, the rest registers and ports), {len(rewired)} pins rewired")
    report.extend(f"rewired: {r}" for r in rewired)
    report.extend(f"copied: {name} {master}" for name, master in copied)
    # a register whose inferred kind changed takes the patched netlist's
    # name, last, so that the final netlist names every register as
    # synthesis does
    patched_names = {inst_key(i): norm(i) for i, m in patched.netlist.insts.items()
                     if not cells[m]["combinational"]}
    for inst, master in sorted(start.netlist.insts.items()):
        if cells[master]["combinational"]:
            continue
        name = patched_names.get(inst_key(inst))
        if name is not None and name != norm(inst):
            edits.append(("rename", inst, name))
            report.append(f"renamed: {inst} to {name}")
    with open(args.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    write(args.report, report)
    print(f"PASS feco copy: {len(changed)} changed points, {len(copied)} cells copied, {len(reused)} nets reused")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
