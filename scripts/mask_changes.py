#!/usr/bin/env python3
"""Lists the masks that differ between two GDS files of one top cell."""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Purposes by what they carry
# Fill and slits are cut into the layer's own mask, so they count with its
# drawing. OPC purposes are counted as mask data too, to be safe.
MASK_PURPOSES = {"drawing", "filler", "slit", "mask", "OPC", "iOPC"}
PIN_PURPOSES = {"pin"}
MARKER_PURPOSES = {"boundary", "res", "diode", "nofill", "noqrc", "net", "lvs", "block", "drawing0", "esd",
                   "mom", "otp", "pcm", "pdiode", "tsv", "iprobe", "diffprb"}
TEXT_PURPOSES = {"text", "label"}
TEXT_LAYERS = {"TEXT"}

COLUMNS = ["kind", "layer", "gds", "before_shapes", "after_shapes", "changed", "differing_polygons",
           "differing_area_um2"]


class Failure(Exception):
    pass


def read_layer_table(path):
    """{(layer, datatype): (name, purpose)} and the kit's layer names in table order."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure("layer table %s unreadable: %s" % (path, error))
    table, order = {}, []
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        layer, dot, purpose = name.partition(".")
        number = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not dot or not number:
            raise Failure("layer table %s: entry %s with source %s is not LAYER.PURPOSE at L/D" % (path, name, source))
        table[(int(number.group(1)), int(number.group(2)))] = (layer, purpose)
        if layer not in order:
            order.append(layer)
    if not table:
        raise Failure("layer table %s holds no layers" % path)
    return table, order


def kind_of(layer, purpose):
    if layer in TEXT_LAYERS or purpose in TEXT_PURPOSES:
        return "text"
    if purpose in MASK_PURPOSES:
        return "mask"
    if purpose in PIN_PURPOSES:
        return "pin"
    if purpose in MARKER_PURPOSES:
        return "marker"
    return None


def read_gds(path, top):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure("%s unreadable: %s" % (path, str(error).splitlines()[0]))
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise Failure("%s has no cell %s" % (path, top))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure("%s has %d top cells (%s), so name one with --top" % (
                path, len(tops), " ".join(sorted(cell.name for cell in tops))))
        cell = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer < 0:
            raise Failure("%s: layer %s has a name but no number" % (path, info.name))
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


# Both layouts stay loaded in the parent, and forked workers share them. Each
# worker keeps one deep store, because building the store's copy of the
# hierarchy takes longer than most layers' XOR.
LOADED = {}
STORE = []


def compare(spec):
    """Flat polygon counts of both sides and their XOR, for one GDS layer."""
    if not STORE:
        STORE.append(kdb.DeepShapeStore())
        STORE[0].threads = 1
    store = STORE[0]
    regions = []
    for side in ("before", "after"):
        layout, cell, layers = LOADED[side]
        if spec in layers:
            regions.append(kdb.Region(cell.begin_shapes_rec(layers[spec]), store))
        else:
            regions.append(kdb.Region())
    difference = regions[0] ^ regions[1]
    dbu = LOADED["before"][0].dbu
    return spec, regions[0].count(), regions[1].count(), difference.count(), difference.area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released top")
    parser.add_argument("after", help="GDS of the revised top")
    parser.add_argument("--output", required=True, help="TSV to write")
    parser.add_argument("--top", help="top cell, where a file has more than one")
    parser.add_argument("--layer-table", help="the kit's layer properties (default: from PDK_ROOT)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    try:
        table_path = args.layer_table
        if not table_path:
            if not os.environ.get("PDK_ROOT"):
                raise Failure("PDK_ROOT is not set, so the kit's layer table can't be found")
            table_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                      "sg13g2.lyp")
        table, order = read_layer_table(table_path)

        LOADED["before"] = read_gds(args.before, args.top)
        LOADED["after"] = read_gds(args.after, args.top or LOADED["before"][1].name)
        if LOADED["before"][1].name != LOADED["after"][1].name:
            raise Failure("top cells differ: %s in %s, %s in %s" % (LOADED["before"][1].name, args.before,
                                                                    LOADED["after"][1].name, args.after))
        if abs(LOADED["before"][0].dbu - LOADED["after"][0].dbu) > 1e-12:
            raise Failure("database units differ: %g and %g um" % (LOADED["before"][0].dbu, LOADED["after"][0].dbu))

        # Classification
        specs = sorted(set(LOADED["before"][2]) | set(LOADED["after"][2]))
        unknown = ["%d/%d" % spec for spec in specs if spec not in table]
        if unknown:
            raise Failure("layers not in the kit's layer table: %s" % " ".join(unknown))
        unclassified = ["%d/%d (%s.%s)" % (spec + table[spec]) for spec in specs if kind_of(*table[spec]) is None]
        if unclassified:
            raise Failure("layers of no known purpose: %s" % " ".join(unclassified))
    except Failure as error:
        print("mask changes: %s" % error)
        return 1

    # Compare, biggest layers first
    # Labels are not compared: the XOR takes polygons only, so a text purpose
    # shows a change only where it also holds polygons.
    compared = list(specs)

    def weight(spec):
        total = 0
        for layout, _, layers in LOADED.values():
            if spec in layers:
                total += sum(cell.shapes(layers[spec]).size() for cell in layout.each_cell())
        return total

    compared.sort(key=weight, reverse=True)
    results = {}
    try:
        with multiprocessing.get_context("fork").Pool(args.threads) as pool:
            for spec, before, after, polygons, area in pool.imap_unordered(compare, compared):
                results[spec] = (before, after, polygons, area)
    except RuntimeError as error:
        print("mask changes: comparison failed: %s" % str(error).splitlines()[0])
        return 1

    # One row per kit layer with a drawing purpose, the others apart
    rows = []
    for layer in order:
        drawing = [spec for spec, entry in table.items() if entry == (layer, "drawing")]
        if not drawing or layer in TEXT_LAYERS:
            continue
        folded = {spec for spec in results if table[spec][0] == layer and kind_of(*table[spec]) == "mask"}
        rows.append(("mask", layer, sorted(set(drawing) | folded)))
    covered = {spec for _, _, members in rows for spec in members}
    rows += sorted((kind_of(*table[spec]), "%s.%s" % table[spec], [spec]) for spec in compared if spec not in covered)

    changed_masks = []
    lines = []
    for kind, name, members in rows:
        before, after, polygons, area = (sum(column) for column in zip(*(results.get(spec, (0, 0, 0, 0.0))
                                                                           for spec in members)))
        one_side = any((spec in LOADED["before"][2]) != (spec in LOADED["after"][2]) for spec in members)
        changed = polygons > 0 or one_side
        if changed and kind == "mask":
            changed_masks.append(name)
        lines.append([kind, name, ",".join("%d/%d" % spec for spec in members), str(before), str(after),
                      "yes" if changed else "no", str(polygons), "%.3f" % area])

    with open(args.output, "w") as file:
        file.write("# Masks of %s that differ, written by scripts/mask_changes.py\n" % LOADED["before"][1].name)
        for side, path in (("before", args.before), ("after", args.after)):
            with open(path, "rb") as gds:
                file.write("# %s %s (sha256 %s)\n" % (side, path, hashlib.file_digest(gds, "sha256").hexdigest()))
        file.write("# layer table %s\n" % table_path)
        file.write("# Flattened polygons compared by XOR. Rows of kind mask come first, one for each of the "
                   "kit's drawing layers, with fill, slit and other mask purposes of the layer folded in. "
                   "Pin, text and marker purposes are not masks and follow them. Labels are not compared.\n")
        file.write("\t".join(COLUMNS) + "\n")
        for line in lines:
            file.write("\t".join(line) + "\n")

    others = [line[1] for line in lines if line[0] != "mask" and line[5] == "yes"]
    print("mask changes: %d layers compared in %.0f s with %d workers" % (len(compared), time.time() - start,
                                                                         args.threads))
    print("mask changes: changed masks: %s" % (" ".join(changed_masks) or "none"))
    if others:
        print("mask changes: changed pin, text and marker layers: %s" % " ".join(others))
    return 0


if __name__ == "__main__":
    sys.exit(main())
