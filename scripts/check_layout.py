#!/usr/bin/env python3
"""Holds the final layout of htp_core and its flow reports to the rules that CI applies.

Prints one PASS, PENDING or FAIL line a check and exits non-zero if any check fails
or cannot be made.  A failing check that signoff/pending lists is PENDING.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

DESIGN = "htp_core"
MODES = ("func", "shift")

# Keys in signoff/pending that cover each check: sign-off's own and the project's
PENDING_KEYS = {
    "constrained": ["%s:constrained:{item}" % DESIGN, "layout_constrained"],
    "sdc": ["%s:sdc:{item}" % DESIGN, "%s:exceptions:{item}" % DESIGN, "layout_sdc"],
    "macros": ["%s:macros:{item}" % DESIGN, "%s:placement:{item}" % DESIGN, "layout_macros"],
    "supply": ["%s:grid:{item}" % DESIGN, "layout_supply"],
    "routing": ["%s:routing:{item}" % DESIGN, "layout_routing"],
    "drc": ["%s:routing:{item}" % DESIGN, "layout_drc"],
    "slack": ["%s:slack:{item}" % DESIGN, "layout_slack"],
    "antenna": ["%s:antenna:{item}" % DESIGN, "layout_antenna"],
    "electrical": ["%s:electrical:{item}" % DESIGN, "layout_electrical"],
    "tie": ["%s:drc:{item}" % DESIGN, "layout_tie"],
}

# A name that matches nothing, as the timer words it when the SDC is read
UNMATCHED = re.compile(r"not found|does nothing|matches nothing|no \w+ match", re.IGNORECASE)


class CheckError(Exception):
    pass


class Report:
    def __init__(self, stream, pending):
        self.stream = stream
        self.pending = pending
        self.failed = 0
        self.passed = 0
        self.waived = 0

    def write(self, line):
        print(line)
        if self.stream:
            self.stream.write(line + "\n")

    def result(self, check, item, ok, text):
        if ok:
            self.passed += 1
            self.write("PASS %s %s: %s" % (check, item, text))
            return
        row = self.pending_row(check, item)
        if row:
            self.waived += 1
            self.write("PENDING %s %s: %s (signoff/pending: %s)" % (check, item, text, row))
        else:
            self.failed += 1
            self.write("FAIL %s %s: %s" % (check, item, text))

    def pending_row(self, check, item):
        # A key of two parts covers every item of its check, as in sign-off
        for pattern in PENDING_KEYS[check]:
            key = pattern.format(item=item)
            for row in self.pending:
                parts = row.split(":")
                if fnmatch.fnmatchcase(key, row) or (len(parts) == 2 and fnmatch.fnmatchcase(key, row + ":*")):
                    return row
        return None


def read_pending(path):
    rows = []
    if not path or not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


def read_text(path):
    if not os.path.exists(path):
        raise CheckError("report %s is missing" % path)
    with open(path) as handle:
        return handle.read()


# Constraints
def check_constrained(report, reports):
    for mode in MODES:
        text = read_text(os.path.join(reports, "final_constraints_%s.rpt" % mode))
        gaps = []
        bounded = 0
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "check" and len(words) > 1 and words[1] == "gap":
                gaps.append(" ".join(words[2:]))
            elif words[0] == "unconstrained":
                gaps.append("%s %s" % (words[1], words[2]))
            elif words[0] == "bounded":
                bounded += 1
            elif words[0] != "check":
                raise CheckError("unread line in final_constraints_%s.rpt: %s" % (mode, line))
        report.result("constrained", mode, not gaps, "%d gaps that check_setup reports%s; %d ports or endpoints bounded by set_max_delay"
                      % (len(gaps), (": " + ", ".join(gaps[:5])) if gaps else "", bounded))


def check_sdc(report, reports):
    for mode in MODES:
        text = read_text(os.path.join(reports, "final_sdc_%s.log" % mode))
        unmatched = [line.strip() for line in text.splitlines() if UNMATCHED.search(line)]
        errors = [line.strip() for line in text.splitlines() if re.search(r"\bERROR\b|\[ERROR", line)]
        bad = unmatched + errors
        report.result("sdc", mode, not bad, "%d SDC lines that match nothing or fail%s"
                      % (len(bad), (": " + " | ".join(bad[:3])) if bad else ""))


# Layout facts written by the final stage
def read_layout_facts(reports):
    facts = {"macros": [], "supply": [], "grid": {}, "unrouted": [], "counts": {}}
    for line in read_text(os.path.join(reports, "final_layout.txt")).splitlines():
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "macro":
            facts["macros"].append({"name": words[1], "master": words[2], "status": words[3], "orient": words[4],
                                    "box": tuple(int(v) for v in words[5:9])})
        elif head == "supply_pin_unconnected":
            facts["supply"].append(words[1])
        elif head == "net_unrouted":
            facts["unrouted"].append(words[1])
        elif head == "grid":
            facts["grid"][words[1]] = " ".join(words[2:])
        elif head == "placement":
            facts["placement"] = " ".join(words[1:])
        elif head == "die":
            facts["die"] = tuple(int(v) for v in words[1:5])
        elif head == "dbu":
            facts["dbu"] = int(words[1])
        elif head in ("supply_pins_unconnected", "nets_unrouted"):
            facts["counts"][head] = int(words[1])
        else:
            raise CheckError("unread line in final_layout.txt: %s" % line)
    for key in ("die", "dbu", "placement"):
        if key not in facts:
            raise CheckError("final_layout.txt has no %s line" % key)
    for key in ("supply_pins_unconnected", "nets_unrouted"):
        if key not in facts["counts"]:
            raise CheckError("final_layout.txt has no %s line" % key)
    return facts


def check_macros(report, facts, grid):
    macros = facts["macros"]
    report.result("macros", "count", len(macros) > 0, "%d macros in the final layout" % len(macros))
    die = facts["die"]
    step = max(1, round(grid * facts["dbu"]))
    unplaced = ["%s %s" % (m["name"], m["status"]) for m in macros if m["status"] not in ("PLACED", "LOCKED", "FIRM", "COVER")]
    report.result("macros", "placed", not unplaced, "every macro placed%s" % ((": not " + ", ".join(unplaced[:4])) if unplaced else ""))
    outside = [m["name"] for m in macros if m["box"][0] < die[0] or m["box"][1] < die[1] or m["box"][2] > die[2] or m["box"][3] > die[3]]
    report.result("macros", "inside", not outside, "every macro inside the die%s" % ((": not " + ", ".join(outside[:4])) if outside else ""))
    off = [m["name"] for m in macros if m["box"][0] % step or m["box"][1] % step]
    report.result("macros", "grid", not off, "every macro on the %.3f um grid%s" % (grid, (": not " + ", ".join(off[:4])) if off else ""))
    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first["box"], second["box"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append("%s/%s" % (first["name"], second["name"]))
    report.result("macros", "overlap", not overlaps, "no two macros overlap%s" % ((": " + ", ".join(overlaps[:4])) if overlaps else ""))
    report.result("macros", "legal", facts["placement"] == "legal", "check_placement: %s" % facts["placement"])


def check_supply(report, facts, nets):
    count = facts["counts"]["supply_pins_unconnected"]
    report.result("supply", "pins", count == 0 and not facts["supply"], "%d supply pins on no supply net%s"
                  % (count, (": " + ", ".join(facts["supply"][:5])) if facts["supply"] else ""))
    for net in nets:
        state = facts["grid"].get(net)
        report.result("supply", net, state == "connected", "check_power_grid on %s: %s" % (net, state or "not run"))


# Routing
def check_drc(report, reports):
    summary = read_text(os.path.join(reports, "eco_summary.txt"))
    found = re.search(r"^detailed_route_violations (\d+)$", summary, re.M)
    if not found:
        raise CheckError("eco_summary.txt has no detailed_route_violations line")
    # The last detailed route is the clean-up's, or the routing stage's if it had nothing to mend
    named = re.search(r"^drc_report (\S+)$", summary, re.M)
    if not named:
        raise CheckError("eco_summary.txt has no drc_report line")
    path = os.path.join(reports, os.path.basename(named.group(1)))
    markers = len(re.findall(r"^\s*violation type", read_text(path), re.M))
    count = max(int(found.group(1)), markers)
    report.result("drc", "router", count == 0, "%d violations left by the last detailed route (%s)"
                  % (count, os.path.basename(path)))


def check_slack(report, reports):
    text = read_text(os.path.join(reports, "final_summary.txt"))
    lines = re.findall(r"^(\w+)_(\w+) (setup|hold) (.*)$", text, re.M)
    if not lines:
        raise CheckError("final_summary.txt has no slack lines")
    seen = set()
    for mode, corner, kind, rest in lines:
        values = re.findall(r"(\S+) wns (\S+)", rest)
        if not values:
            raise CheckError("unread slack line: %s_%s %s %s" % (mode, corner, kind, rest))
        negative = []
        for clock, value in values:
            if value in ("", "tns"):
                continue
            if float(value) < 0:
                negative.append("%s %s" % (clock, value))
        item = "%s/%s/%s" % (kind, mode, corner)
        seen.add(item)
        report.result("slack", item, not negative, "worst slack %s" % ", ".join("%s %s" % v for v in values))
    for mode in MODES:
        for kind in ("setup", "hold"):
            if not any(item.startswith("%s/%s/" % (kind, mode)) for item in seen):
                raise CheckError("final_summary.txt has no %s line for mode %s" % (kind, mode))


# Antennas, limits, port buffers and tie cells of the final DEF, as a fresh session read it
def check_electrical(report, reports):
    text = read_text(os.path.join(reports, "final_electrical.txt"))
    antennas = ports = ties = None
    unbuffered, abutting, scenes = [], [], []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "antennas" and len(words) == 2:
            antennas = int(words[1])
        elif head == "port_buffers" and len(words) == 5:
            ports = (int(words[2]), int(words[4]))
        elif head == "port_unbuffered":
            unbuffered.append(words[1])
        elif head == "tie_cells" and len(words) == 6:
            ties = (int(words[1]), int(words[3]), int(words[5]))
        elif head == "tie_abutting":
            abutting.append("%s/%s" % (words[1], words[3]))
        elif head == "scene" and len(words) == 8:
            scenes.append((words[1], dict(zip(words[2::2], (int(v) for v in words[3::2])))))
        else:
            raise CheckError("unread line in final_electrical.txt: %s" % line)
    if antennas is None or ports is None or ties is None or not scenes:
        raise CheckError("final_electrical.txt lacks its antennas, port_buffers, tie_cells or scene lines")
    report.result("antenna", "check_antennas", antennas == 0, "%d nets over an antenna ratio on the final DEF" % antennas)
    report.result("electrical", "port_buffers", ports[1] == 0 and not unbuffered, "%d ports with a buffer, %d without%s"
                  % (ports[0], ports[1], (": " + ", ".join(unbuffered[:5])) if unbuffered else ""))
    for scene, counts in scenes:
        over = sum(counts.values())
        report.result("electrical", "limits/%s" % scene, over == 0, "extracted: %s"
                      % ", ".join("%d over %s" % (count, kind) for kind, count in counts.items()))
    report.result("tie", "npc.2", ties[1] == 0 and not abutting, "%d tie cells, %d beside a logic cell%s; %d beside a decap"
                  % (ties[0], ties[1], (": " + ", ".join(abutting[:4])) if abutting else "", ties[2]))


# Wires of the final DEF, traced net by net
def read_lef(paths):
    layers, vias, pins = [], {}, {}
    grid = None
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = pin = via = layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if head == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif head == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif head == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif head == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
            elif head == "MACRO":
                macro = words[1]
                pins[macro] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
            elif macro and head == "SIZE":
                pins[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and head == "PIN":
                pin = words[1]
            elif head == "LAYER" and (via or pin):
                layer_now = words[1]
                if via:
                    vias[via].append(layer_now)
                else:
                    pins[macro]["current"] = layer_now
            elif macro and pin and head == "RECT":
                values = [float(v) for v in words[1:5]] if words[1] != "MASK" else [float(v) for v in words[3:7]]
                pins[macro]["pins"][pin].append((pins[macro].get("current"), values))
            elif head == "END" and len(words) > 1:
                if via and words[1] == via:
                    via = None
                elif pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
                elif layer and words[1] == layer:
                    layer = None
    return layers, vias, pins, grid


def place_rect(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        return None
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


def trace_def(path, layers, vias, cells):
    """Returns the signal nets without wires and those whose wires leave pins apart."""
    order = {name: index for index, name in enumerate(layers)}
    components = {}
    pin_shapes = {}
    unrouted, split, unknown = [], [], 0
    units = 1000.0
    section = None
    with open(path) as handle:
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-":
                continue
            if section == "VIAS":
                named = re.findall(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", text) or \
                    [tuple(re.findall(r"\+\s+RECT\s+(\S+)", text))]
                vias[words[1]] = [layer for pair in named for layer in pair]
            elif section == "COMPONENTS":
                found = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if found:
                    components[words[1]] = (words[2], (int(found.group(1)), int(found.group(2))), found.group(3))
            elif section == "PINS":
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if place and shape:
                    dx0, dy0, dx1, dy1 = (int(v) for v in shape.groups()[1:])
                    px, py = int(place.group(1)), int(place.group(2))
                    pin_shapes[words[1]] = (shape.group(1), (px + min(dx0, dx1), py + min(dy0, dy1), px + max(dx0, dx1), py + max(dy0, dy1)))
            elif section == "NETS":
                result = trace_net(text, order, vias, cells, components, pin_shapes, units)
                if result == "unrouted":
                    unrouted.append(words[1])
                elif result == "split":
                    split.append(words[1])
                elif result == "unknown":
                    unknown += 1
    return unrouted, split, unknown


def trace_net(text, order, vias, cells, components, pin_shapes, units):
    head, _, routing = text.partition("+ ROUTED")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    if len(connections) < 2:
        return "skip"
    if not routing:
        return "unrouted"

    # Points, segments and vias of the wiring
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[find(a)] = find(b)

    segments = defaultdict(list)
    patches = defaultdict(list)
    for piece in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", piece)
        layer = None
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if layer is None:
                if token in order:
                    layer = token
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if point and values[0] == "*" else int(values[0])
                y = point[1] if point and values[1] == "*" else int(values[1])
                node = (layer, x, y)
                find(node)
                if point is not None:
                    previous = (layer, point[0], point[1])
                    segments[layer].append((min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y), node))
                    join(previous, node)
                point = (x, y)
            elif token == "RECT" and point is not None and index < len(tokens):
                values = [int(v) for v in tokens[index].strip("()").split()]
                patches[layer].append((point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3],
                                       (layer, point[0], point[1])))
                index += 1
            elif token in vias and point is not None:
                cut = [name for name in vias[token] if name in order]
                if not cut:
                    return "unknown"
                for name in cut:
                    join((layer, point[0], point[1]), (name, point[0], point[1]))
                # A path that goes on after a via goes on in the via's other layer
                if layer in cut and len(cut) == 2:
                    layer = cut[1] if cut[0] == layer else cut[0]

    # Points that lie on a segment or patch of their layer join it
    nodes = list(parent)
    by_layer = defaultdict(list)
    for node in nodes:
        by_layer[node[0]].append(node)
    for layer, boxes in list(segments.items()) + list(patches.items()):
        for x0, y0, x1, y1, owner in boxes:
            for node in by_layer[layer]:
                if x0 <= node[1] <= x1 and y0 <= node[2] <= y1:
                    join(node, owner)

    # Pins reached, each by a point or a segment inside its shapes; a pin joins
    # every piece of wiring that it touches
    reached = []
    tolerance = round(0.05 * units)
    for instance, pin in connections:
        shapes = []
        if instance == "PIN":
            if pin in pin_shapes:
                shapes = [pin_shapes[pin]]
        elif instance in components:
            master, origin, orient = components[instance]
            cell = cells.get(master)
            if cell:
                size = (round(cell["size"][0] * units), round(cell["size"][1] * units))
                for layer, rect in cell["pins"].get(pin, []):
                    box = place_rect([round(v * units) for v in rect], origin, orient, size)
                    if box is None:
                        return "unknown"
                    shapes.append((layer, box))
        if not shapes:
            return "unknown"
        roots = set()
        for layer, (x0, y0, x1, y1) in shapes:
            x0, y0, x1, y1 = x0 - tolerance, y0 - tolerance, x1 + tolerance, y1 + tolerance
            for node in by_layer.get(layer, []):
                if x0 <= node[1] <= x1 and y0 <= node[2] <= y1:
                    roots.add(find(node))
            for sx0, sy0, sx1, sy1, owner in segments.get(layer, []) + patches.get(layer, []):
                if sx0 <= x1 and x0 <= sx1 and sy0 <= y1 and y0 <= sy1:
                    roots.add(find(owner))
        if not roots:
            return "split"
        roots = list(roots)
        for root in roots[1:]:
            join(root, roots[0])
        reached.append(roots[0])
    return "split" if len({find(root) for root in reached}) != 1 else "routed"


def check_routing(report, facts, def_path, lef_paths):
    count = facts["counts"]["nets_unrouted"]
    report.result("routing", "unrouted", count == 0, "%d signal nets without wires in the final database%s"
                  % (count, (": " + ", ".join(facts["unrouted"][:5])) if facts["unrouted"] else ""))
    layers, vias, cells, _ = read_lef(lef_paths)
    unrouted, split, unknown = trace_def(def_path, layers, vias, cells)
    if unknown:
        raise CheckError("%d nets of %s could not be traced (pin shapes or vias unknown)" % (unknown, def_path))
    report.result("routing", "traced", not unrouted and not split,
                  "%d nets without wires and %d whose wires leave pins apart in the final DEF%s"
                  % (len(unrouted), len(split), (": " + ", ".join((unrouted + split)[:5])) if unrouted or split else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="build folder of the flow, with reports/ and final.def")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lef", action="append", help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--supply", nargs="*", default=["VPWR", "VGND"])
    parser.add_argument("--report")
    arguments = parser.parse_args()

    reports = os.path.join(arguments.flow, "reports")
    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/sky130hd/lef")
        lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
                os.path.join(arguments.flow, "views/sky130_sram_2kbyte_1rw1r_32x512_8.lef")]
    stream = open(arguments.report, "w") if arguments.report else None
    report = Report(stream, read_pending(arguments.pending))
    steps = [
        ("constrained", lambda: check_constrained(report, reports)),
        ("sdc", lambda: check_sdc(report, reports)),
        ("drc", lambda: check_drc(report, reports)),
        ("slack", lambda: check_slack(report, reports)),
        ("electrical", lambda: check_electrical(report, reports)),
    ]
    try:
        facts = read_layout_facts(reports)
        grid = read_lef(lefs[:1])[3]
        if grid is None:
            raise CheckError("no MANUFACTURINGGRID in %s" % lefs[0])
        steps += [
            ("macros", lambda: check_macros(report, facts, grid)),
            ("supply", lambda: check_supply(report, facts, arguments.supply)),
            ("routing", lambda: check_routing(report, facts, os.path.join(arguments.flow, "final.def"), lefs)),
        ]
    except (OSError, CheckError, ValueError, IndexError) as error:
        report.failed += 1
        report.write("FAIL run layout: the check could not run: %s" % error)
    for name, step in steps:
        try:
            step()
        except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
            report.failed += 1
            report.write("FAIL run %s: the check could not run: %s" % (name, error))

    report.write("%d passed, %d pending, %d failed" % (report.passed, report.waived, report.failed))
    if stream:
        stream.close()
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
