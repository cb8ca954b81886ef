"""Table of the failing and near-failing endpoints of a placement judgement.

Reads the endpoints file that flow/place_judge.tcl writes (one path per
endpoint at SS, slack under 50 ps) and prints, as reStructuredText:

- for each unit and stage, the start and end registers, the number of
  endpoints, how many of them fail, and the worst slack;
- the lattice's two half-period paths apart: address registers to the
  macros, and the macros' read data to the read registers;
- the worst path of each unit.

A unit is the first part of an instance's name (u_interp, u_lattice, ...);
a port is its own unit. A stage is the register's name with bit indices
and the synthesis suffix taken off. Usage:

    python3 scripts/endpoint_table.py ENDPOINTS.tsv

It fails on a file with no header or an unparsed line.
"""
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"\.u_macro$")


def instance(pin):
    """Instance of a pin, or the port itself."""
    if "/" in pin:
        return pin.rsplit("/", 1)[0]
    return pin


def unit_of(name):
    if "." not in name:
        return "port"
    return name.split(".", 1)[0]


def stage_of(name):
    """Register name without bit indices and the synthesis suffix."""
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    if "." in name:
        name = name.split(".", 1)[1]
    return name


def half(start, end):
    if MACRO.search(start):
        return "lattice read half (macro to read register)"
    if MACRO.search(end):
        return "lattice address half (address register to macro)"
    return ""


def main(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "clock\tstart\tend\tslack_ps":
            sys.exit(f"{path}: no header, found {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
            clock, start, end, slack = fields
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed slack {slack!r}")
            rows.append((clock, instance(start), instance(end), slack))
    if not rows:
        print("no endpoint under 50 ps at SS")
        return

    groups = defaultdict(list)
    for clock, start, end, slack in rows:
        key = (clock, unit_of(end), stage_of(start) if unit_of(start) == unit_of(end) or unit_of(start) == "port"
               else f"{unit_of(start)}.{stage_of(start)}", stage_of(end), half(start, end))
        groups[key].append((slack, start, end))

    failing = sum(1 for row in rows if row[3] < 0)
    print(f"{len(rows)} endpoints under 50 ps at SS, {failing} failing, worst {min(r[3] for r in rows):.1f} ps")
    print()
    print("Endpoints by unit and stage")
    print()
    table = [("clock", "unit", "start", "end", "endpoints", "failing", "worst (ps)", "lattice half")]
    for key in sorted(groups, key=lambda k: min(s for s, _, _ in groups[k])):
        clock, unit, start, end, lattice = key
        slacks = [s for s, _, _ in groups[key]]
        table.append((clock, unit, start, end, str(len(slacks)), str(sum(1 for s in slacks if s < 0)),
                      f"{min(slacks):.1f}", lattice.split(" (")[0] if lattice else ""))
    print_table(table)
    print()

    print("Lattice halves")
    print()
    halves = [("half", "endpoints", "failing", "worst (ps)")]
    for name in ("lattice address half (address register to macro)", "lattice read half (macro to read register)"):
        slacks = [r[3] for r in rows if half(r[1], r[2]) == name]
        halves.append((name, str(len(slacks)), str(sum(1 for s in slacks if s < 0)),
                       f"{min(slacks):.1f}" if slacks else "none under 50 ps"))
    print_table(halves)
    print()

    print("Worst path of each unit")
    print()
    worst = {}
    for clock, start, end, slack in rows:
        unit = unit_of(end)
        if unit not in worst or slack < worst[unit][3]:
            worst[unit] = (clock, start, end, slack)
    table = [("unit", "clock", "startpoint", "endpoint", "slack (ps)")]
    for unit in sorted(worst, key=lambda u: worst[u][3]):
        clock, start, end, slack = worst[unit]
        table.append((unit, clock, start, end, f"{slack:.1f}"))
    print_table(table)


def print_table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(cell.ljust(w) for cell, w in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
