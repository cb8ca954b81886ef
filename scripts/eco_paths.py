"""Worst paths of a layout against those of an earlier one, by class."""
import csv
import sys

CLASSES = ["lattice half-cycle read", "spill product and key", "matrix", "blends", "ports", "crossings", "other"]


def path_class(row):
    if "/" not in row["start"] or "/" not in row["end"]:
        return "ports"
    if row["start_clock"] != row["end_clock"]:
        return "crossings"
    if row["start_master"].startswith("fakeram") or row["end_master"].startswith("fakeram"):
        return "lattice half-cycle read"
    unit = row["end"].split(".")[0]
    if unit == "u_output":
        return "spill product and key"
    if unit == "u_matrix":
        return "matrix"
    if unit in ("u_interp", "u_cluster"):
        return "blends"
    return "other"


def read_paths(paths):
    rows = {}
    for path in paths:
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                rows[(row["mode"], row["check"], row["end"])] = row
    return rows


def main():
    if len(sys.argv) < 4 or "--" not in sys.argv:
        sys.exit("usage: eco_paths.py BEFORE.tsv.. -- AFTER.tsv..")
    split = sys.argv.index("--")
    before = read_paths(sys.argv[1:split])
    after = read_paths(sys.argv[split + 1:])
    if not before or not after:
        sys.exit("eco_paths.py: no paths read")
    for mode in ("func", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            rows = [row for key, row in after.items() if key[0] == mode and key[1] == check]
            if not rows:
                sys.exit(f"eco_paths.py: no {check} paths in mode {mode}")
            lost = []
            for row in rows:
                old = before.get((mode, check, row["end"]))
                if old is not None:
                    lost.append(float(old["slack_ps"]) - float(row["slack_ps"]))
            print(f"{mode} {check} at {corner}: {len(rows)} endpoints within 1 ns, "
                  f"slack lost against before {min(lost):.1f} to {max(lost):.1f} ps, mean {sum(lost) / len(lost):.1f} ps")
            for name in CLASSES:
                members = sorted((row for row in rows if path_class(row) == name), key=lambda row: float(row["slack_ps"]))
                if not members:
                    continue
                print(f"  {name}:")
                for row in members[:10]:
                    old = before.get((mode, check, row["end"]))
                    was = f"{float(old['slack_ps']):7.1f}" if old else "      -"
                    change = f"{float(old['slack_ps']) - float(row['slack_ps']):5.1f}" if old else "    -"
                    print(f"    {float(row['slack_ps']):7.1f} ps (before {was}, lost {change})  "
                          f"{row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
