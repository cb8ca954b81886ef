"""Copies of a level's hand-off views under a cell name of their own.

The compact derivative is laid out and signed off as the module that the
locked testbench instantiates; its hand-off views carry the derivative's
name, so that a chip library can hold both releases. Each kind of view has
exactly the lines that name the cell, and each must be found exactly once,
else nothing is written and the script fails.

usage: rename_views.py OLD NEW IN_DIR OUT_DIR
  IN_DIR holds OLD.lef, OLD.v, OLD_{func,shift}.sdc, OLD_{ss,tt,ff}.lib and
  OLD_{ss,tt,ff}.spef; OUT_DIR gets the same views named NEW.
"""
import os
import re
import sys


def rules(old, new):
    """For each view, the lines that name the cell and their renamed form."""
    q = re.escape
    return {
        "lef": [(rf"^MACRO {q(old)}$", f"MACRO {new}"),
                (rf"^  FOREIGN {q(old)} ", f"  FOREIGN {new} "),
                (rf"^END {q(old)}$", f"END {new}")],
        "v": [(rf"^module {q(old)} \(", f"module {new} (")],
        "sdc": [(rf"^# {q(old)}, ", f"# {new}, "),
                (rf"^current_design {q(old)}$", f"current_design {new}")],
        "lib": [(rf"^library \({q(old)}_(ss|tt|ff)\) \{{", lambda m: f"library ({new}_{m.group(1)}) {{"),
                (rf'^  cell \("{q(old)}"\) \{{', f'  cell ("{new}") {{')],
        "spef": [(rf'^\*DESIGN "{q(old)}"$', f'*DESIGN "{new}"')],
    }


def rename(text, kind, old, new, name):
    lines = text.split("\n")
    for pattern, replacement in rules(old, new)[kind]:
        found = [i for i, line in enumerate(lines) if re.search(pattern, line)]
        if len(found) != 1:
            sys.exit(f"{name}: expected one line matching {pattern!r}, found {len(found)}")
        lines[found[0]] = re.sub(pattern, replacement, lines[found[0]])
    return "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    old, new, in_dir, out_dir = sys.argv[1:]
    views = [f"{old}.lef", f"{old}.v"]
    views += [f"{old}_{mode}.sdc" for mode in ("func", "shift")]
    views += [f"{old}_{corner}.{kind}" for corner in ("ss", "tt", "ff") for kind in ("lib", "spef")]
    renamed = {}
    for view in views:
        path = os.path.join(in_dir, view)
        if not os.path.isfile(path):
            sys.exit(f"no view {path}")
        kind = view.rsplit(".", 1)[1]
        renamed[new + view[len(old):]] = rename(open(path).read(), kind, old, new, path)
    os.makedirs(out_dir, exist_ok=True)
    for view, text in renamed.items():
        with open(os.path.join(out_dir, view), "w") as file:
            file.write(text)
        print(f"renamed {view}")


if __name__ == "__main__":
    main()
