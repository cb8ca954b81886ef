"""Worst setup at SS and hold at FF of a routed layout, by path class.

Reads the path files that flow/eco_paths.tcl writes (one path per endpoint,
timed as sign-off times them) and prints one table row for each class: the
lattice's two half-period paths apart, the clock gate enables, the ports,
the crossings, and register to register paths by clock and unit.

    python3 scripts/path_classes.py PATHS.tsv..

It fails on a file without the expected columns, an unparsed slack, or no
path at all.
"""
import csv
import sys

COLUMNS = {"mode", "check", "corner", "start", "start_master", "start_clock", "end", "end_master", "end_clock",
           "slack_ps"}


def port(name):
    return "/" not in name


def path_class(row):
    start, end = row["start"], row["end"]
    if row["end_master"].startswith("fakeram"):
        return "lattice address half (register to macro)"
    if row["start_master"].startswith("fakeram"):
        return "lattice read half (macro to register)"
    if row["end_master"].startswith("ICG"):
        return "clock gate enables"
    if port(start) or port(end):
        name = start if port(start) else end
        for prefix, label in (("pix_", "pixel inputs"), ("key_", "key outputs"), ("ahb_", "AHB ports"),
                              ("hrst_n", "AHB ports"), ("scan_", "scan ports")):
            if name.startswith(prefix):
                return label
        return f"port {name.split('[')[0]}"
    if row["start_clock"] != row["end_clock"]:
        return "crossings"
    unit = end.split(".")[0].split("/")[0]
    return f"{row['end_clock']} register to register, {unit}"


def main(paths):
    worst = {}
    count = 0
    for path in paths:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if not reader.fieldnames or not COLUMNS <= set(reader.fieldnames):
                sys.exit(f"{path}: expected the columns {sorted(COLUMNS)}")
            for row in reader:
                try:
                    slack = float(row["slack_ps"])
                except ValueError:
                    sys.exit(f"{path}: unparsed slack {row['slack_ps']!r}")
                key = (row["mode"], path_class(row))
                entry = worst.setdefault(key, {"setup": None, "hold": None, "endpoints": 0})
                if row["check"] == "setup":
                    entry["endpoints"] += 1
                side = row["check"]
                if entry[side] is None or slack < entry[side][0]:
                    entry[side] = (slack, row["start"], row["end"])
                count += 1
    if not count:
        sys.exit("no path in " + " ".join(paths))

    header = ("mode", "class", "endpoints", "setup SS (ps)", "hold FF (ps)", "worst setup path")
    rows = []
    for (mode, name), entry in sorted(worst.items(), key=lambda item: (item[0][0], item[1]["setup"][0]
                                                                      if item[1]["setup"] else 1e9)):
        setup = entry["setup"]
        hold = entry["hold"]
        rows.append((mode, name, str(entry["endpoints"]), f"{setup[0]:+.1f}" if setup else "none",
                     f"{hold[0]:+.1f}" if hold else "none",
                     f"{setup[1]} to {setup[2]}" if setup else ""))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(sys.argv[1:])
