"""Copy a Liberty file with the clock gates' timing arcs unconditioned.

The kit's clock gates (cells ICG*) give their CLK to GCLK arcs 'when' and
'sdf_cond' conditions on ENA and SE. A timer that holds SE or ENA constant,
as scan shift holds SE at 1, turns such an arc off and leaves every register
behind the gate unclocked. The copy drops these two attributes inside the
timing groups of the clock gates' GCLK pin, and changes nothing else.

    python3 scripts/icg_arcs.py IN.lib[.gz] OUT.lib

A library without clock gates is copied as it is. It fails when a clock gate
has no conditioned GCLK arc.
"""
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
CONDITION = re.compile(r"^\s*(when|sdf_cond)\s*:")


def main(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.readlines()

    depth = 0
    cell = None
    cell_depth = None
    timing_depth = None
    pin = None
    pin_depth = None
    gates = set()
    present = set()
    dropped = 0
    kept = []
    for line in lines:
        match = CELL.match(line)
        if match and cell is None:
            cell = match.group(1)
            cell_depth = depth
            if cell.startswith("ICG"):
                present.add(cell)
        elif cell and PIN.match(line) and pin is None:
            pin = PIN.match(line).group(1)
            pin_depth = depth
        elif cell and cell.startswith("ICG") and pin == "GCLK" and TIMING.match(line) and timing_depth is None:
            timing_depth = depth
        if timing_depth is not None and CONDITION.match(line):
            dropped += 1
            gates.add(cell)
        else:
            kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
        if cell is not None and depth <= cell_depth:
            cell = None
            cell_depth = None

    if depth != 0:
        sys.exit(f"{source}: unbalanced braces")
    if present and gates != present:
        sys.exit(f"{source}: no conditioned GCLK arc in {', '.join(sorted(present - gates))}")
    with open(target, "w") as handle:
        handle.writelines(kept)
    if present:
        print(f"{target}: {dropped} conditions dropped from the arcs of {len(gates)} clock gates")
    else:
        print(f"{target}: no clock gate, copied unchanged")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
