#!/usr/bin/env python3
"""Order each scan chain's flops by clock arrival and location.

A flop's scan input may come from a flop whose clock arrives at most the
window earlier than its own, so the arrival may climb by at most the window
from one flop to the next and may fall by any amount. A flop's clock
arrival is taken as the mean of its leaf's, from which it differs only by the
leaf net's wire. The flops of one clock leaf follow each other, since a link between leaves loses the derate on their
unshared branches. The leaves are taken nearest first among those from which
the rest can still be ordered, and the flops of a leaf nearest first. The last
flop is never a synchronizer's first stage.

usage: chain_order.py FLOPS.tsv WINDOW_PS ORDER.tsv
"""

import bisect
import csv
import sys


def completes(arrivals, start, window):
    """The sorted arrivals can all be taken after one at start."""
    level = start
    for arrival in arrivals[bisect.bisect_right(arrivals, start):]:
        if arrival > level + window:
            return False
        level = arrival
    return True


def nearest_path(flops, x, y):
    """Nearest-neighbour path through one leaf's flops from a point."""
    left = list(flops)
    path = []
    while left:
        flop = min(left, key=lambda f: (abs(f["x"] - x) + abs(f["y"] - y), f["name"]))
        left.remove(flop)
        path.append(flop)
        x, y = flop["x"], flop["y"]
    return path


def order_chain(flops, start, end, window):
    leaves = {}
    for flop in flops:
        leaves.setdefault(flop["leaf"], []).append(flop)
    arrival = {leaf: sum(f["arrival"] for f in members) / len(members) for leaf, members in leaves.items()}

    # leaves in turn, each as one stretch of the chain
    left = sorted(leaves)
    levels = sorted(arrival[leaf] for leaf in left)
    order = []
    x, y = start
    level = None
    while left:
        def distance(leaf):
            return min(abs(f["x"] - x) + abs(f["y"] - y) for f in leaves[leaf])
        for leaf in sorted(left, key=lambda leaf: (distance(leaf), leaf)):
            if level is not None and arrival[leaf] > level + window:
                continue
            rest = levels[:]
            del rest[bisect.bisect_left(rest, arrival[leaf])]
            if completes(rest, arrival[leaf], window):
                break
        else:
            raise SystemExit(f"no order of the leaves within a window of {window} ps")
        left.remove(leaf)
        levels = rest
        order.extend(nearest_path(leaves[leaf], x, y))
        x, y, level = order[-1]["x"], order[-1]["y"], arrival[leaf]

    # the last leaf's stretch ends on a flop other than a synchronizer's first stage
    last_leaf = order[-1]["leaf"]
    stretch = [index for index, flop in enumerate(order) if flop["leaf"] == last_leaf]
    for index in reversed(stretch):
        if not order[index]["sync"]:
            order.append(order.pop(index))
            break
    else:
        raise SystemExit("the last leaf holds only synchronizer stages")
    return order


def length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def main():
    flops_file, window, order_file = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    chains = {}
    with open(flops_file) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = chains.setdefault(int(row["chain"]), {"flops": []})
            point = (float(row["x"]), float(row["y"]))
            if row["position"] in ("start", "end"):
                chain[row["position"]] = point
            else:
                chain["flops"].append({"name": row["flop"], "x": point[0], "y": point[1], "leaf": row["leaf"],
                                       "arrival": float(row["arrival_ps"]), "sync": row["sync"] == "1"})

    with open(order_file, "w") as handle:
        handle.write("chain\tflop\n")
        for index, chain in sorted(chains.items()):
            order = order_chain(chain["flops"], chain["start"], chain["end"], window)
            for flop in order:
                handle.write(f"{index}\t{flop['name']}\n")

            # a link may climb by the window at most, each flop taken at its leaf's mean arrival
            leaf_arrival = {}
            for flop in order:
                leaf_arrival.setdefault(flop["leaf"], []).append(flop["arrival"])
            leaf_arrival = {leaf: sum(values) / len(values) for leaf, values in leaf_arrival.items()}
            climbs = [leaf_arrival[b["leaf"]] - leaf_arrival[a["leaf"]] for a, b in zip(order, order[1:])]
            changes = sum(a["leaf"] != b["leaf"] for a, b in zip(order, order[1:]))
            if max(climbs) > window or order[-1]["sync"]:
                raise SystemExit(f"chain {index}: a link climbs {max(climbs):.1f} ps, or a synchronizer ends it")
            before = [chain["start"]] + [(f["x"], f["y"]) for f in chain["flops"]] + [chain["end"]]
            after = [chain["start"]] + [(f["x"], f["y"]) for f in order] + [chain["end"]]
            stitched = [b["arrival"] - a["arrival"] for a, b in zip(chain["flops"], chain["flops"][1:])]
            print(f"scan order chain {index}: {len(order)} flops, arrival {min(f['arrival'] for f in order):.1f} "
                  f"to {max(f['arrival'] for f in order):.1f} ps, links climbing over {window:g} ps "
                  f"{sum(c > window for c in stitched)} before and 0 after, {changes} changes of leaf, length {length(before):.0f} um "
                  f"before and {length(after):.0f} um after")


if __name__ == "__main__":
    main()
