#!/usr/bin/env python3
import sys
from pathlib import Path

# group, its clock and its direction
GROUPS = {
    "pixel_input": ("vclk", "input"),
    "key_output": ("vclk", "output"),
    "ahb_input": ("hclk", "input"),
    "ahb_output": ("hclk", "output"),
}
CORNERS = ("SS", "FF")
HEADER = ["group", "clock", "count", "mean_ps", "min_ps", "max_ps"]
LIMIT_PS = 10.0


class Unusable(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise Unusable(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Unusable(f"{path}: the header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            group, clock, count, mean, low, high = fields
            count = int(count)
            mean, low, high = float(mean), float(low), float(high)
        except ValueError:
            raise Unusable(f"{path}, line {number}: unparsed line {line!r}")
        if group not in GROUPS or clock != GROUPS[group][0] or group in rows \
                or count < 1 or not low <= mean <= high:
            raise Unusable(f"{path}, line {number}: unexpected row {line!r}")
        rows[group] = (count, mean)
    missing = sorted(GROUPS.keys() - rows.keys())
    if missing:
        raise Unusable(f"{path}: no group {', '.join(missing)}")
    return rows


def signed(value):
    return f"{value:+.0f}" if value else "0"


# range of a group and corner
def allowed(group, corner):
    if corner == "FF" and GROUPS[group][1] == "input":
        return -LIMIT_PS, 0.0
    return -LIMIT_PS, LIMIT_PS


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: arrival_compare.py REFERENCE_DIR LEVEL_DIR")
    reference_dir, level_dir = Path(sys.argv[1]), Path(sys.argv[2])
    title = f"clock arrival drop-in of {level_dir} against {reference_dir}"
    try:
        tables = {corner: (read_table(reference_dir / f"groups_{corner}.tsv"),
                           read_table(level_dir / f"groups_{corner}.tsv"))
                  for corner in CORNERS}
    except Unusable as reason:
        print(f"{title}: can't compare, {reason}")
        return 2

    print(f"{'group':<12} {'corner':<6} {'clock':<5} {'registers':>9} {'reference':>9} {'level':>9} "
          f"{'difference':>10} {'allowed':>16}  result")
    misses = []
    for corner in CORNERS:
        reference, level = tables[corner]
        for group, (clock, _) in GROUPS.items():
            reference_count, reference_mean = reference[group]
            level_count, level_mean = level[group]
            difference = level_mean - reference_mean
            low, high = allowed(group, corner)
            within = low <= round(difference, 3) <= high
            if not within:
                misses.append(f"{group} {corner}")
            print(f"{group:<12} {corner:<6} {clock:<5} {f'{reference_count}/{level_count}':>9} "
                  f"{reference_mean:>9.2f} {level_mean:>9.2f} {difference:>+10.2f} "
                  f"{f'{signed(low)} to {signed(high)} ps':>16}  {'pass' if within else 'fail'}")

    rows = len(CORNERS) * len(GROUPS)
    if misses:
        print(f"{title}: FAIL, {len(misses)} of {rows} means off their range: {', '.join(misses)}")
        return 1
    print(f"{title}: PASS, {rows} of {rows} means within their range")
    return 0


if __name__ == "__main__":
    sys.exit(main())
