#!/usr/bin/env python3
# Layer by layer comparison of two GDS files of one design: a base and its
# revision. Each layer is flattened through the whole hierarchy under the
# top cell, so a moved or swapped standard cell shows on the cell's own
# layers. Needs the klayout Python module.
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")


def fail(reason):
    print(f"FAIL cannot compare: {reason}")
    sys.exit(2)


def read_layer_names(path):
    # the .lyp names read "19 / 0 M1 drawing"; drawing keeps the bare name
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", properties.findtext("name") or "").split()
        if not source or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = words.pop().lower()
            name = "_".join(words) if purpose == "drawing" else "_".join(words) + "." + purpose
        else:
            name = "_".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} can't be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} holds no cell {top_name}")
    return layout, top


def parse_names(text):
    return None if text is None else text.replace(",", " ").split()


# the two layouts are read once; the workers are forked and share them
layouts = {}


def flat_shapes(side, key):
    layout, top = layouts[side]
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), []
    polygons = db.Region(top.begin_shapes_rec(index))
    polygons.flatten()
    texts = [str(text) for text in db.Texts(top.begin_shapes_rec(index)).each()]
    return polygons, texts


def compare_layer(key):
    base, base_text_list = flat_shapes("base", key)
    revision, revision_text_list = flat_shapes("revision", key)
    base_texts, revision_texts = set(base_text_list), set(revision_text_list)

    # shapes are matched exactly, each on its own, before any merge
    base.merged_semantics = False
    revision.merged_semantics = False
    added = revision.not_in(base).count() + len(revision_texts - base_texts)
    removed = base.not_in(revision).count() + len(base_texts - revision_texts)

    # The same set of shapes on both sides merges to the same geometry, so
    # the XOR, the slow step, runs only where some shape differs.
    area = 0
    if added or removed:
        base.merged_semantics = True
        revision.merged_semantics = True
        area = (base ^ revision).area()

    # A layer counts as changed when its merged geometry or its labels
    # differ. Shapes that are only cut or joined otherwise show in the counts.
    return {
        "key": key,
        "base": base.count() + len(base_text_list),
        "revision": revision.count() + len(revision_text_list),
        "added": added,
        "removed": removed,
        "area": area,
        "changed": area > 0 or base_texts != revision_texts,
    }


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    default_properties = None
    if os.environ.get("FLOW_HOME"):
        default_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    parser = argparse.ArgumentParser(description="Compare the flattened shapes of two GDS files layer by layer.")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("revision", help="GDS of the revision")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--layer-properties", default=default_properties,
                        help="KLayout layer properties (.lyp) of the kit, which name the layers")
    parser.add_argument("--out", help="file for the table and the list of changed layers")
    parser.add_argument("--may-change", metavar="LAYERS",
                        help="the only layers that may change; M1 stands for every M1 purpose, 19/5 for an unnamed layer")
    parser.add_argument("--expect-change", metavar="LAYERS", help="layers that must have changed")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    arguments = parser.parse_args()
    start = time.time()

    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)
    if not arguments.layer_properties:
        fail("no layer properties file named and FLOW_HOME is not set")
    try:
        layer_names = read_layer_names(arguments.layer_properties)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer properties can't be read: {error}")
    if not layer_names:
        fail(f"no layer names in {arguments.layer_properties}")

    layouts["base"] = read_layout(arguments.base, arguments.top)
    layouts["revision"] = read_layout(arguments.revision, arguments.top)
    if abs(layouts["base"][0].dbu - layouts["revision"][0].dbu) > 1e-12:
        fail(f"database units differ: {layouts['base'][0].dbu} and {layouts['revision'][0].dbu} um")
    dbu = layouts["base"][0].dbu

    keys = set()
    for layout, top in layouts.values():
        for index in layout.layer_indexes():
            if not top.begin_shapes_rec(index).at_end():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
    for path, (layout, top) in zip((arguments.base, arguments.revision), layouts.values()):
        if not any(not top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
            fail(f"{path} has no shapes under {arguments.top}")

    # large layers first, so that no worker is left with one at the end
    def size(key):
        layout, top = layouts["base"]
        index = layout.find_layer(*key)
        return 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()

    ordered = sorted(keys, key=size, reverse=True)
    try:
        with multiprocessing.get_context("fork").Pool(max(1, arguments.jobs)) as pool:
            results = pool.map(compare_layer, ordered, chunksize=1)
    except Exception as error:
        fail(f"layer comparison stopped: {error}")
    results.sort(key=lambda result: result["key"])

    # report
    def name_of(key):
        return layer_names.get(key, f"{key[0]}/{key[1]}")

    header = ["Layer", "GDS", "Base", "Revision", "Added", "Removed", "XOR (um2)", "Changed"]
    rows = [[name_of(result["key"]), f"{result['key'][0]}/{result['key'][1]}", result["base"], result["revision"],
             result["added"], result["removed"], f"{result['area'] * dbu * dbu:.6f}",
             "yes" if result["changed"] else "no"] for result in results]
    changed = [name_of(result["key"]) for result in results if result["changed"]]
    report = (f"Layers of {arguments.top}, {arguments.base} (base) against {arguments.revision} (revision):\n\n"
              + rst_table(header, rows) + "\n\n"
              + f"Changed layers: {' '.join(changed) if changed else 'none'}\n")
    print(report)
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(report)

    # checks
    failures = 0
    may_change = parse_names(arguments.may_change)
    if may_change is not None:
        shown = " ".join(may_change) if may_change else "no layer"
        outside = [name for name in changed if name not in may_change and name.split(".")[0] not in may_change]
        for name in outside:
            print(f"FAIL {name} changed, and only {shown} may change")
        if not outside:
            print(f"PASS only layers that may change changed ({shown})")
        failures += len(outside)
    expect_change = parse_names(arguments.expect_change)
    if expect_change:
        missing = [name for name in expect_change
                   if not any(layer == name or layer.split(".")[0] == name for layer in changed)]
        for name in missing:
            print(f"FAIL {name} did not change, and it was expected to")
        if not missing:
            print(f"PASS every layer expected to change changed ({' '.join(expect_change)})")
        failures += len(missing)
    print(f"compared {len(results)} layers in {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
