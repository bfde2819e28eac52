#!/usr/bin/env python3
"""Layer XOR of one GDS against another on every layer from the substrate through li1.

Prints a line per layer (shapes in A, in B, XOR) and exits non-zero if any XOR is
not empty or a layout or layer cannot be read.
"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers from the substrate up to li1 and its contact, by the kit's names, with
# the mask layers that the foundry derives from them
BASE_LAYERS = [
    "dnwell", "pwell", "pwelliso", "nwell", "vhvi", "hvi", "diff", "tap", "fom",
    "nsdm", "psdm", "lvtn", "hvtp", "hvtr", "hvntm", "ldntm", "tunm", "nsm", "ncm",
    "poly", "npc", "rpm", "urpm", "licon1", "li1",
    "cfom", "cnwm", "cdnm", "clvtnm", "chvtpm", "chvtrm", "chvntm", "cldntm", "clvom",
    "ctunm", "conom", "cnsdm", "cpsdm", "cntm", "cnsm", "cncm", "cp1m", "cnpc", "crpm",
    "clicm1", "cli1m",
    "areaid", "npn", "pnp", "capacitor", "inductor",
]

# Layers from mcon up, which a metal-only change may alter
UPPER_LAYERS = [
    "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5",
    "pad", "rdl", "ubm", "bump", "capm", "capm2", "pmm", "pmm2", "padCenter",
    "cmm1", "cviam", "cmm2", "cviam2", "cmm3", "cviam3", "cmm4", "cviam4", "cmm5",
    "cctm1", "cpdm", "cpmm", "cpmm2", "ccu1m", "cubm", "cbump", "cpbo",
]

# A layout without these would pass for want of shapes
REQUIRED_LAYERS = ["nwell.drawing", "diff.drawing", "tap.drawing", "nsdm.drawing", "psdm.drawing",
                   "poly.drawing", "npc.drawing", "licon1.drawing", "li1.drawing"]


def read_layer_map(path):
    """GDS layer and datatype to the kit's name, from its KLayout layer properties."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        found = re.match(r"^(\d+)/(\d+)", source)
        if name and found:
            names.setdefault((int(found.group(1)), int(found.group(2))), name.split(" ")[0])
    return names


def root_of(name):
    return name.split(".")[0]


def read_layout(path):
    if not os.path.isfile(path):
        raise SystemExit("xor: %s is missing" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("xor: %s has %d top cells (%s), not one" % (path, len(tops), ", ".join(c.name for c in tops[:5])))
    return layout, tops[0]


def text_keys(layout, top, index):
    keys = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        keys[(text.string, text.x, text.y)] += 1
        iterator.next()
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a_gds", help="reference layout (A0)")
    parser.add_argument("b_gds", help="layout held to it (B1)")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.tech/klayout/tech/sky130A.lyp"), help="the kit's KLayout layer properties")
    parser.add_argument("--report", help="file that gets a copy of the lines printed")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.layer_map):
        raise SystemExit("xor: layer map %s is missing" % arguments.layer_map)
    names = read_layer_map(arguments.layer_map)
    known = {root_of(name) for name in names.values()}
    unmapped = [root for root in BASE_LAYERS + UPPER_LAYERS if root not in known]
    if unmapped:
        raise SystemExit("xor: the layer map names no %s" % ", ".join(unmapped))

    start = time.time()
    layout_a, top_a = read_layout(arguments.a_gds)
    layout_b, top_b = read_layout(arguments.b_gds)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise SystemExit("xor: database units differ, %g against %g" % (layout_a.dbu, layout_b.dbu))

    # Every layer of either layout is compared unless the map puts it above li1;
    # one that the map does not name is compared too.
    numbers = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    compared, skipped = [], []
    for number in sorted(numbers):
        name = names.get(number, "unnamed")
        (skipped if root_of(name) in UPPER_LAYERS else compared).append((number, name))
    for required in REQUIRED_LAYERS:
        if required not in [name for _, name in compared]:
            compared.append((next(number for number, name in names.items() if name == required), required))

    # Hierarchical XOR
    # Deep mode gives the result and the counts of a flat XOR from the top cell
    # while it works on each cell once.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    lines = []
    failures = []
    lines.append("Layer XOR through li1")
    lines.append("A  %s (top cell %s)" % (arguments.a_gds, top_a.name))
    lines.append("B  %s (top cell %s)" % (arguments.b_gds, top_b.name))
    lines.append("")
    lines.append("%-22s %-8s %12s %12s %10s  %s" % ("layer", "gds", "shapes_a", "shapes_b", "xor", "result"))
    print("\n".join(lines), flush=True)
    for (layer, datatype), name in sorted(compared, key=lambda item: item[0]):
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        deep_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        deep_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        count_a, count_b = deep_a.count(), deep_b.count()
        difference = (deep_a ^ deep_b).count()
        texts_a = text_keys(layout_a, top_a, index_a) if index_a is not None else collections.Counter()
        texts_b = text_keys(layout_b, top_b, index_b) if index_b is not None else collections.Counter()
        text_difference = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        if text_difference:
            difference += text_difference
        result = "PASS"
        if name in REQUIRED_LAYERS and count_a == 0:
            result = "FAIL no shapes in A"
        elif difference:
            result = "FAIL"
        if result != "PASS":
            failures.append(name)
        count_a += sum(texts_a.values())
        count_b += sum(texts_b.values())
        lines.append("%-22s %-8s %12d %12d %10d  %s" % (name, "%d/%d" % (layer, datatype), count_a, count_b, difference, result))
        print(lines[-1], flush=True)
    lines.append("")
    lines.append("skipped above li1: %s" % " ".join("%s(%d/%d)" % (name, *number) for number, name in skipped))
    if failures:
        lines.append("XOR FAIL: %d of %d layers differ or lack shapes: %s" % (len(failures), len(compared), " ".join(failures)))
    else:
        lines.append("XOR PASS: %d layers through li1 compared, every XOR empty" % len(compared))
    lines.append("time %.0f s" % (time.time() - start))
    for line in lines[-4:]:
        print(line)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
