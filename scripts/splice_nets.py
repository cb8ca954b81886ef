"""Splices the wiring of the changed nets into the mapped DEF.

usage: splice_nets.py MAPPED_DEF ROUTED_DEF NETS OUT_DEF

MAPPED_DEF is the base with the change mapped and the changed nets' wires
taken off; ROUTED_DEF is the scratch session's DEF, in which these nets
alone are routed. Each changed net's entry in MAPPED_DEF is replaced by its
entry in ROUTED_DEF, whose connections must be the same. Every routing
statement of a changed net must lie on M1 to M4 or use a via of V1 to V3;
the splice fails otherwise, and where a net is missing or unrouted.
"""

import re
import sys

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4"}
ALLOWED_VIAS = re.compile(r"^VIA(12|23|34)")


def net_entries(lines):
    """The NETS section's entries: name -> (first line index, last line index)."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def connections(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    mapped_path, routed_path, nets_path, out_path = sys.argv[1:]
    mapped = open(mapped_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    names = [line.strip() for line in open(nets_path) if line.strip()]
    if not names:
        sys.exit(f"{nets_path}: no changed nets")
    mapped_entries = net_entries(mapped)
    routed_entries = net_entries(routed)
    replacements = {}
    layers = set()
    for name in names:
        for label, entries in (("mapped", mapped_entries), ("routed", routed_entries)):
            if name not in entries:
                sys.exit(f"net {name} is not in the {label} DEF's NETS section")
        first, last = mapped_entries[name]
        old = "\n".join(mapped[first:last + 1])
        first, last = routed_entries[name]
        new = routed[first:last + 1]
        new_text = "\n".join(new)
        if connections(old) != connections(new_text):
            sys.exit(f"net {name} connects differently in the routed DEF")
        if "ROUTED" not in new_text:
            sys.exit(f"net {name} is not routed in the routed DEF")
        for statement in re.findall(r"(?:ROUTED|NEW)\s+(\S+)([^N;]*)", new_text):
            layer, rest = statement
            if layer not in ALLOWED_LAYERS:
                sys.exit(f"net {name} is routed on {layer}, a held layer")
            layers.add(layer)
            for via in re.findall(r"\)\s+(\S+)", rest):
                if via.startswith("RECT") or via.startswith("("):
                    continue
                if not ALLOWED_VIAS.match(via):
                    sys.exit(f"net {name} uses the via {via}, on a held layer")
                layers.add(via)
        replacements[mapped_entries[name][0]] = (mapped_entries[name][1], new)
    out = []
    index = 0
    while index < len(mapped):
        if index in replacements:
            last, new = replacements[index]
            out.extend(new)
            index = last + 1
        else:
            out.append(mapped[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"spliced {len(names)} nets, wiring on {', '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
