#!/usr/bin/env python3
"""Holds the placed htp_core and the flow's settings to the floorplan and scan targets.

Reads the placed DEF, the placed netlist and flow/settings.tcl, prints one PASS or
FAIL line a check and exits non-zero if any check fails or cannot be made.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

CHECKS = ("settings", "utilization", "keepout", "pins", "macros", "capture", "spares", "scan", "layers")

SETTINGS = (
    "flow_dir platform_dir tech_lef cell_lef sram_master sram_lef utilization_target utilization_limit "
    "core_margin_x core_margin_y keepout_size macro_halo field_columns field_rows column_channels "
    "row_channel_min north_channel_min east_channel column_patterns macro_top_grid macro_top_offset "
    "signal_layer_min signal_layer_max clock_layer_min clock_layer_max pin_hor_layer pin_ver_layer "
    "port1_band power_net ground_net spare_pitch spare_fraction spare_flop spare_logic spare_tie tap_master "
    "sync_first_stage_pattern scan_chains scan_balance"
).split()

SIGNAL_LAYERS_ALLOWED = ("met1", "met2", "met3", "met4")

# Pin sides from the Ports table of the architecture
WEST = [r"in_valid", r"in_data\[\d+\]"]
NORTH = [r"core_clk"]
EAST = [r"out_valid", r"out_data\[\d+\]", r"link_clk", r"link_rst_n"]
SOUTH = [r"rst_n", r"turn_marker", r"freeze", r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"]
PORT_WIDTHS = {"in_data": 96, "out_data": 34, "scan_in": 8, "scan_out": 8}

# Core clock pin: within this distance east of the keep-out
CORE_CLK_REACH = 100.0


class Report:
    def __init__(self, stream):
        self.stream = stream
        self.passed = 0
        self.failed = 0

    def result(self, group, ok, text):
        line = "%s %s: %s" % ("PASS" if ok else "FAIL", group, text)
        print(line)
        if self.stream:
            self.stream.write(line + "\n")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, group, text):
        line = "note %s: %s" % (group, text)
        print(line)
        if self.stream:
            self.stream.write(line + "\n")


# Settings, read by Tcl itself
def read_settings(path):
    names = " ".join(SETTINGS)
    script = (
        "source {%s}\n"
        "foreach name {%s} {\n"
        "  if {![info exists $name]} { puts \"$name\\t\\x01missing\"; continue }\n"
        "  if {[catch {join [set $name] \\x1f} value]} { set value [set $name] }\n"
        "  puts \"$name\\t$value\"\n"
        "}\n" % (path, names)
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError("settings: tclsh failed: %s" % result.stderr.strip())
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if value == "\x01missing":
            continue
        settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


# LEF: sizes, classes, layers
def read_lef_macros(path, macros):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_lef_layers(path):
    layers = []
    grid = None
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "LAYER" and len(words) == 2:
                current = words[1]
            elif current and words[0] == "TYPE" and words[1] == "ROUTING":
                layers.append(current)
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
    return layers, grid


# DEF
def transform(rect, point, orient):
    (x0, y0, x1, y1) = rect
    px, py = point
    corners = [(x0, y0), (x1, y1)]
    mapped = []
    for x, y in corners:
        if orient == "N":
            mapped.append((x, y))
        elif orient == "S":
            mapped.append((-x, -y))
        elif orient == "E":
            mapped.append((-y, x))
        elif orient == "W":
            mapped.append((y, -x))
        elif orient == "FN":
            mapped.append((-x, y))
        elif orient == "FS":
            mapped.append((x, -y))
        elif orient == "FE":
            mapped.append((y, x))
        else:
            mapped.append((-y, -x))
    xs = [m[0] for m in mapped]
    ys = [m[1] for m in mapped]
    return (px + min(xs), py + min(ys), px + max(xs), py + max(ys))


def read_def(path):
    design = {
        "units": 1000.0, "die": None, "rows": [], "components": [], "pins": [], "blockages": [],
        "special_shapes": [], "routed_layers": defaultdict(int), "scanchains": [],
    }
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design["units"] = float(words[3])
                elif head == "DIEAREA":
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif head == "ROW":
                    design["rows"].append((words[1], int(words[3]), int(words[4]), words[5], int(words[7]),
                                           int(words[11]) if len(words) > 11 else 0))
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if head != "-":
                continue
            buffer = [line]
            while not buffer[-1].rstrip().endswith(";"):
                buffer.append(next(lines))
            text = " ".join(buffer)
            if section == "COMPONENTS":
                parse_component(design, text)
            elif section == "PINS":
                parse_pin(design, text)
            elif section == "BLOCKAGES":
                parse_blockage(design, text)
            elif section == "SPECIALNETS":
                parse_special(design, text)
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", text):
                    design["routed_layers"][layer] += 1
            elif section == "SCANCHAINS":
                design["scanchains"].append(text)
    return design


def parse_component(design, text):
    words = text.split()
    name, master = words[1], words[2]
    match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if match:
        status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    else:
        status, x, y, orient = "UNPLACED", 0, 0, "N"
    design["components"].append({"name": name.replace("\\", ""), "master": master, "status": status,
                                 "x": x, "y": y, "orient": orient})


def parse_pin(design, text):
    words = text.split()
    name = words[1]
    net = re.search(r"\+\s+NET\s+(\S+)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    shapes = []
    ports = re.split(r"\+\s+PORT\b", text)
    if len(ports) == 1:
        ports = [text]
    for port in ports:
        rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\S+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            continue
        point = (int(place.group(2)), int(place.group(3)))
        for layer, x0, y0, x1, y1 in rects:
            shapes.append((layer, transform((int(x0), int(y0), int(x1), int(y1)), point, place.group(4))))
    design["pins"].append({"name": name, "net": net.group(1) if net else name,
                           "use": use.group(1) if use else "SIGNAL", "shapes": shapes})


def parse_blockage(design, text):
    layer = re.search(r"-\s+LAYER\s+(\S+)", text)
    placement = re.search(r"-\s+PLACEMENT", text)
    soft = "+ SOFT" in text
    partial = re.search(r"\+\s+PARTIAL\s+(\S+)", text)
    for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        design["blockages"].append({
            "kind": "layer" if layer else ("placement" if placement else "other"),
            "layer": layer.group(1) if layer else None,
            "soft": soft, "partial": float(partial.group(1)) if partial else None,
            "rect": (int(x0), int(y0), int(x1), int(y1)),
        })


def parse_special(design, text):
    # Wires: LAYER WIDTH [+ SHAPE S] ( x y ) ( x|* y|* ) or a via name after one point
    for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)((?:\s+\+\s+\S+\s+\S+)*)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+\d+)?\s*\)(?:\s+\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\))?", text):
        layer, width = match.group(1), int(match.group(2))
        x0, y0 = int(match.group(4)), int(match.group(5))
        x1 = x0 if match.group(6) in (None, "*") else int(match.group(6))
        y1 = y0 if match.group(7) in (None, "*") else int(match.group(7))
        # Special wires end at their points; the width spreads across the wire only
        half = width // 2
        if y0 == y1 and x0 != x1:
            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        elif x0 == x1 and y0 != y1:
            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            rect = (x0, y0, x0, y0)
        design["special_shapes"].append((layer, rect))


def overlaps(a, b):
    if a[0] == a[2] and a[1] == a[3]:
        return b[0] < a[0] < b[2] and b[1] < a[1] < b[3]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def intersection_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


# Geometry shared by the checks
class Floorplan:
    def __init__(self, settings, design, macros):
        self.settings = settings
        self.design = design
        self.macros = macros
        self.dbu = design["units"]
        die = design["die"]
        if die is None:
            raise RuntimeError("the DEF has no DIEAREA")
        self.die = die
        mx = round(number(settings, "core_margin_x") * self.dbu)
        my = round(number(settings, "core_margin_y") * self.dbu)
        self.core = (die[0] + mx, die[1] + my, die[2] - mx, die[3] - my)
        size = round(number(settings, "keepout_size") * self.dbu)
        self.keepout = (die[0], die[3] - size, die[0] + size, die[3])
        self.sram_master = settings["sram_master"]
        self.halo = round(number(settings, "macro_halo") * self.dbu)
        row_ys = sorted({row[2] for row in design["rows"]})
        self.row_height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0)

    def um(self, value):
        return value / self.dbu

    def box(self, component):
        width, height = self.macros.get(component["master"], {"size": (0, 0)})["size"]
        return transform((0, 0, round(width * self.dbu), round(height * self.dbu)),
                         (component["x"], component["y"]), "N") if component["orient"] in ("N", "S", "FN", "FS") \
            else (component["x"], component["y"], component["x"] + round(height * self.dbu),
                  component["y"] + round(width * self.dbu))

    def srams(self):
        return [c for c in self.design["components"] if c["master"] == self.sram_master]

    def standard_cells(self):
        cells = []
        for component in self.design["components"]:
            macro = self.macros.get(component["master"])
            if macro and macro["class"].startswith("CORE"):
                cells.append(component)
        return cells


# Checks
def check_settings(report, settings, floorplan):
    ok = settings["signal_layer_min"] in SIGNAL_LAYERS_ALLOWED and settings["signal_layer_max"] in SIGNAL_LAYERS_ALLOWED
    report.result("settings", ok, "signal routing %s to %s (met1 to met4 allowed)"
                  % (settings["signal_layer_min"], settings["signal_layer_max"]))
    ok = settings["clock_layer_min"] in SIGNAL_LAYERS_ALLOWED and settings["clock_layer_max"] in SIGNAL_LAYERS_ALLOWED
    report.result("settings", ok, "clock routing %s to %s" % (settings["clock_layer_min"], settings["clock_layer_max"]))
    ok = settings["pin_hor_layer"] in SIGNAL_LAYERS_ALLOWED and settings["pin_ver_layer"] in SIGNAL_LAYERS_ALLOWED
    report.result("settings", ok, "pin layers %s and %s" % (settings["pin_hor_layer"], settings["pin_ver_layer"]))
    ok = abs(number(settings, "macro_halo") - 10.0) < 1e-6 and abs(number(settings, "keepout_size") - 360.0) < 1e-6
    report.result("settings", ok, "macro halo %s um, keep-out %s um" % (settings["macro_halo"], settings["keepout_size"]))
    ok = abs(number(settings, "spare_pitch") - 150.0) < 1e-6 and number(settings, "spare_fraction") >= 0.02
    report.result("settings", ok, "spare pitch %s um, spare share %s" % (settings["spare_pitch"], settings["spare_fraction"]))


def check_utilization(report, settings, floorplan):
    core = floorplan.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = intersection_area(floorplan.keepout, core)
    for sram in floorplan.srams():
        box = floorplan.box(sram)
        halo = (box[0] - floorplan.halo, box[1] - floorplan.halo, box[2] + floorplan.halo, box[3] + floorplan.halo)
        blocked += intersection_area(halo, core)
    free = core_area - blocked
    cell_area = 0.0
    tap_area = 0.0
    for cell in floorplan.standard_cells():
        width, height = floorplan.macros[cell["master"]]["size"]
        if cell["master"] == settings["tap_master"]:
            tap_area += width * height
        cell_area += width * height
    free_um2 = free / floorplan.dbu ** 2
    if free_um2 <= 0:
        report.result("utilization", False, "no free area left in the core")
        return
    utilization = cell_area / free_um2
    limit = number(settings, "utilization_limit")
    target = number(settings, "utilization_target")
    report.result("utilization", utilization <= limit,
                  "%.1f%% of %.0f um2 free (cells %.0f um2, of which taps %.0f um2); target %.0f%%, limit %.0f%%"
                  % (100 * utilization, free_um2, cell_area, tap_area, 100 * target, 100 * limit))
    if utilization < target - 0.10:
        report.note("utilization", "%.1f%% is far below the %.0f%% target: the outline is larger than the cells need"
                    % (100 * utilization, 100 * target))

    # Datapath strip: the rows west of the field's halos and below the keep-out, which hold the
    # framer, equalizer and dividers; reported as a figure, with no bound of its own
    srams = floorplan.srams()
    if srams:
        strip = (core[0], core[1], min(floorplan.box(s)[0] for s in srams) - floorplan.halo, floorplan.keepout[1])
        strip_area = intersection_area(strip, core) / floorplan.dbu ** 2
        strip_cells = 0.0
        for cell in floorplan.standard_cells():
            width, height = floorplan.macros[cell["master"]]["size"]
            if strip[0] <= cell["x"] < strip[2] and strip[1] <= cell["y"] < strip[3]:
                strip_cells += width * height
        if strip_area > 0:
            report.note("utilization", "datapath strip %.1f%% (cells and taps %.0f um2 over %.0f um2 of rows)"
                        % (100 * strip_cells / strip_area, strip_cells, strip_area))
        for name, region in field_regions(floorplan):
            area = intersection_area(region, core) / floorplan.dbu ** 2
            cells = 0.0
            for cell in floorplan.standard_cells():
                width, height = floorplan.macros[cell["master"]]["size"]
                if region[0] <= cell["x"] < region[2] and region[1] <= cell["y"] < region[3]:
                    cells += width * height
            if area > 0:
                report.note("utilization", "%s %.1f%% (cells and taps %.0f um2 over %.0f um2 between the halos)"
                            % (name, 100 * cells / area, cells, area))


def field_regions(floorplan):
    """The south band and the channels of the SRAM field, between the halos, named west to east and north to south"""
    srams = floorplan.srams()
    core = floorplan.core
    halo = floorplan.halo
    boxes = [floorplan.box(s) for s in srams]
    lefts = sorted({b[0] for b in boxes})
    rights = sorted({b[2] for b in boxes})
    bottoms = sorted({b[1] for b in boxes}, reverse=True)
    tops = sorted({b[3] for b in boxes}, reverse=True)
    field_x0 = lefts[0] - halo
    regions = [("north channel", (field_x0, tops[0] + halo, core[2], core[3]))]
    for index in range(len(bottoms) - 1):
        regions.append(("row channel %d" % (index + 1), (field_x0, tops[index + 1] + halo, core[2], bottoms[index] - halo)))
    regions.append(("south band", (core[0], core[1], core[2], bottoms[-1] - halo)))
    for index in range(len(lefts) - 1):
        regions.append(("column channel %d" % (index + 1), (rights[index] + halo, bottoms[-1] - halo, lefts[index + 1] - halo, tops[0] + halo)))
    regions.append(("east channel", (rights[-1] + halo, bottoms[-1] - halo, core[2], tops[0] + halo)))
    return regions


def check_keepout(report, settings, floorplan, routing_layers):
    keepout = floorplan.keepout
    inside = [c["name"] for c in floorplan.design["components"] if c["status"] != "UNPLACED"
              and overlaps(floorplan.box(c) if c["master"] in floorplan.macros else (c["x"], c["y"], c["x"] + 1, c["y"] + 1), keepout)]
    report.result("keepout", not inside, "%d instances in the keep-out%s" % (len(inside), (": " + ", ".join(inside[:5])) if inside else ""))

    placement = [b for b in floorplan.design["blockages"] if b["kind"] == "placement" and not b["soft"] and b["partial"] is None]
    core_part = (max(keepout[0], floorplan.core[0]), max(keepout[1], floorplan.core[1]),
                 min(keepout[2], floorplan.core[2]), min(keepout[3], floorplan.core[3]))
    ok = any(covers(b["rect"], core_part) for b in placement)
    report.result("keepout", ok, "hard placement blockage over the keep-out")

    missing = [layer for layer in routing_layers
               if not any(b["kind"] == "layer" and b["layer"] == layer and covers(b["rect"], keepout)
                          for b in floorplan.design["blockages"])]
    report.result("keepout", not missing, "routing blockage on every layer (%s)%s"
                  % (" ".join(routing_layers), (", missing " + " ".join(missing)) if missing else ""))

    rows = []
    for name, x, y, _, count, step in floorplan.design["rows"]:
        height = round(2.72 * floorplan.dbu)
        if overlaps((x, y, x + count * step, y + height), keepout):
            rows.append(name)
    report.result("keepout", not rows, "%d rows reach into the keep-out" % len(rows))

    straps = ["%s %s" % (layer, rect) for layer, rect in floorplan.design["special_shapes"] if overlaps(rect, keepout)]
    report.result("keepout", not straps, "%d power shapes in the keep-out (%d power shapes read)%s"
                  % (len(straps), len(floorplan.design["special_shapes"]), (": " + ", ".join(straps[:3])) if straps else ""))
    if not floorplan.design["special_shapes"]:
        report.result("keepout", False, "the DEF has no power grid to check")


def pin_side(floorplan, shapes):
    die = floorplan.die
    sides = set()
    for _, rect in shapes:
        if rect[0] <= die[0]:
            sides.add("west")
        if rect[2] >= die[2]:
            sides.add("east")
        if rect[1] <= die[1]:
            sides.add("south")
        if rect[3] >= die[3]:
            sides.add("north")
    return sides


def check_pins(report, settings, floorplan):
    pins = {p["name"]: p for p in floorplan.design["pins"]}
    signal = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    expected = {}
    for side, patterns in (("west", WEST), ("north", NORTH), ("east", EAST), ("south", SOUTH)):
        for pattern in patterns:
            for name in signal:
                if re.fullmatch(pattern, name):
                    expected[name] = side
    unknown = sorted(set(signal) - set(expected))
    report.result("pins", not unknown, "%d signal pins, %d not in the port list%s"
                  % (len(signal), len(unknown), (": " + " ".join(unknown[:8])) if unknown else ""))
    for bus, width in PORT_WIDTHS.items():
        count = len([n for n in signal if re.fullmatch(r"%s\[\d+\]" % re.escape(bus), n)])
        report.result("pins", count == width, "%s has %d of %d bits" % (bus, count, width))
    for name in ("core_clk", "rst_n", "turn_marker", "freeze", "in_valid", "link_clk", "link_rst_n", "out_valid",
                 "scan_en", "test_mode"):
        if name not in signal:
            report.result("pins", False, "port %s missing" % name)

    keepout_y0 = floorplan.keepout[1]
    srams = floorplan.srams()
    south_band_top = min((s["y"] for s in srams), default=floorplan.core[1]) - floorplan.halo
    wrong = []
    for name, side in sorted(expected.items()):
        pin = signal[name]
        if not pin["shapes"]:
            wrong.append("%s unplaced" % name)
            continue
        sides = pin_side(floorplan, pin["shapes"])
        rect = pin["shapes"][0][1]
        if sides != {side}:
            wrong.append("%s on %s, not %s" % (name, "/".join(sorted(sides)) or "no edge", side))
        elif side == "west" and rect[3] > keepout_y0:
            wrong.append("%s beside the keep-out" % name)
        elif side == "north" and not (floorplan.keepout[2] <= rect[0] and rect[2] <= floorplan.keepout[2] + CORE_CLK_REACH * floorplan.dbu):
            wrong.append("%s not within %.0f um east of the keep-out" % (name, CORE_CLK_REACH))
        elif side == "east" and rect[3] > south_band_top:
            wrong.append("%s above the south band" % name)
    report.result("pins", not wrong, "%d signal pins on their sides%s" % (len(expected) - len(wrong),
                  ("; wrong: " + ", ".join(wrong[:8])) if wrong else ""))

    supply = [p for p in pins.values() if p["use"] in ("POWER", "GROUND")]
    wrong = []
    for pin in supply:
        for layer, rect in pin["shapes"]:
            sides = pin_side(floorplan, [(layer, rect)])
            if layer != "met5" or not sides or not sides <= {"west", "east"}:
                wrong.append("%s %s on %s" % (pin["name"], layer, "/".join(sorted(sides)) or "no edge"))
    nets = sorted(p["name"] for p in supply)
    ok = not wrong and settings["power_net"] in nets and settings["ground_net"] in nets
    west = sum(1 for p in supply for l, r in p["shapes"] if "west" in pin_side(floorplan, [(l, r)]))
    east = sum(1 for p in supply for l, r in p["shapes"] if "east" in pin_side(floorplan, [(l, r)]))
    report.result("pins", ok, "supply pins %s: %d on the west edge, %d on the east edge, met5 only%s"
                  % (" ".join(nets), west, east, ("; wrong: " + ", ".join(wrong[:5])) if wrong else ""))


def check_macros(report, settings, floorplan, grid):
    srams = floorplan.srams()
    columns = int(settings["field_columns"])
    rows = int(settings["field_rows"])
    report.result("macros", len(srams) == columns * rows, "%d SRAMs for a field of %d x %d" % (len(srams), columns, rows))
    if not srams:
        return
    turned = ["%s %s" % (s["name"], s["orient"]) for s in srams if s["orient"] != "N"]
    report.result("macros", not turned, "every SRAM unrotated (R0)%s" % ((", turned: " + ", ".join(turned)) if turned else ""))
    loose = [s["name"] for s in srams if s["status"] != "FIXED"]
    report.result("macros", not loose, "every SRAM fixed%s" % ((", not: " + ", ".join(loose[:4])) if loose else ""))
    step = round(grid * floorplan.dbu)
    off = [s["name"] for s in srams if s["x"] % step or s["y"] % step]
    report.result("macros", not off, "on the %.3f um manufacturing grid%s" % (grid, (", off: " + ", ".join(off)) if off else ""))

    width, height = floorplan.macros[floorplan.sram_master]["size"]
    xs = sorted({s["x"] for s in srams})
    ys = sorted({s["y"] for s in srams}, reverse=True)
    cells = defaultdict(list)
    for sram in srams:
        if sram["x"] in xs and sram["y"] in ys:
            cells[(xs.index(sram["x"]), ys.index(sram["y"]))].append(sram)
    ok = len(xs) == columns and len(ys) == rows and all(len(v) == 1 for v in cells.values()) and len(cells) == columns * rows
    report.result("macros", ok, "%d columns and %d rows, one SRAM each" % (len(xs), len(ys)))
    if not ok:
        return

    um = floorplan.um
    column_gaps = [um(xs[i + 1] - xs[i]) - width for i in range(columns - 1)]
    targets = [float(t) for t in settings["column_channels"].split("\x1f")]
    report.result("macros", len(targets) == len(column_gaps) and all(t <= g < t + 1.0 for g, t in zip(column_gaps, targets)),
                  "column channels %s um (column_channels %s um, each up to 1 um wider)"
                  % (" ".join("%.2f" % g for g in column_gaps), " ".join("%.0f" % t for t in targets)))
    row_gaps = [um(ys[i] - ys[i + 1]) - height for i in range(rows - 1)]
    target = number(settings, "row_channel_min")
    grid_top = number(settings, "macro_top_grid")
    report.result("macros", all(target <= g < target + grid_top for g in row_gaps) and max(row_gaps) - min(row_gaps) < 0.01,
                  "row channels %s um (at least %.0f, equal)" % (" ".join("%.2f" % g for g in row_gaps), target))
    north = um(floorplan.core[3] - ys[0]) - height
    target = number(settings, "north_channel_min")
    report.result("macros", target <= north < target + grid_top, "north channel %.2f um (at least %.0f)" % (north, target))
    east = um(floorplan.core[2] - xs[-1]) - width
    target = number(settings, "east_channel")
    report.result("macros", target <= east < target + 1.0, "east channel %.2f um (at least %.0f)" % (east, target))
    offset = number(settings, "macro_top_offset")
    tops = [um(y) + height for y in ys]
    off = ["%.3f" % t for t in tops if abs(math.remainder(t - offset, grid_top)) > 0.003]
    report.result("macros", not off, "tops %.1f um above a multiple of %.1f um%s" % (offset, grid_top,
                  (", off: " + " ".join(off)) if off else ""))
    south_band = um(ys[-1] - floorplan.core[1]) - number(settings, "macro_halo")
    west_strip = um(xs[0] - floorplan.core[0]) - number(settings, "macro_halo")
    report.note("macros", "datapath strip %.1f um wide, south band %.1f um tall" % (west_strip, south_band))

    patterns = settings["column_patterns"].split("\x1f")
    wrong = []
    for (column, row), members in sorted(cells.items()):
        name = members[0]["name"]
        if column >= len(patterns) or not re.search(patterns[column], name.replace("\\", "")):
            wrong.append("%s in column %d" % (name, column))
    report.result("macros", not wrong, "orbit SRAMs in the west column, turn buffer SRAMs in the other two%s"
                  % ((": " + ", ".join(wrong)) if wrong else ""))


def check_capture(report, settings, floorplan):
    # Each macro's read-capture flops lie in the band above its top edge: their
    # read data comes after the falling edge and has half a cycle
    reach = floorplan.halo + round(number(settings, "port1_band") * floorplan.dbu)
    flops = defaultdict(list)
    for component in floorplan.design["components"]:
        match = re.match(r"(.*)[./]read_capture", component["name"].replace("\\", ""))
        if match:
            flops[match.group(1)].append(component)
    far = []
    counted = 0
    srams = floorplan.srams()
    for sram in srams:
        wrapper = re.sub(r"[./]u_sram$", "", sram["name"].replace("\\", ""))
        x0, _, x1, top = floorplan.box(sram)
        if not flops[wrapper]:
            far.append("%s has no capture flops" % wrapper)
        for flop in flops[wrapper]:
            counted += 1
            dx = max(x0 - flop["x"], 0, flop["x"] - x1)
            dy = flop["y"] - top
            if dy < 0:
                far.append("%s %.1f um below the top edge" % (flop["name"], -dy / floorplan.dbu))
            elif math.hypot(dx, dy) > reach:
                far.append("%s %.1f um" % (flop["name"], math.hypot(dx, dy) / floorplan.dbu))
    report.result("capture", bool(srams) and not far,
                  "%d read-capture flops of %d SRAMs within %.0f um above their macro's top edge%s"
                  % (counted, len(srams), reach / floorplan.dbu,
                     (": " + ", ".join(far[:4]) + (" and %d more" % (len(far) - 4) if len(far) > 4 else "")) if far else ""))


def check_spares(report, settings, floorplan):
    groups = defaultdict(list)
    for component in floorplan.design["components"]:
        match = re.match(r"(spare_(\d+_\d+|ch\d+))_", component["name"])
        if match:
            groups[match.group(1)].append(component)
    total = len(floorplan.design["components"])
    spare = sum(len(v) for v in groups.values())
    share = spare / total if total else 0.0
    report.result("spares", share >= number(settings, "spare_fraction"),
                  "%d spare cells in %d groups, %.2f%% of %d instances (at least %.0f%%)"
                  % (spare, len(groups), 100 * share, total, 100 * number(settings, "spare_fraction")))
    if not groups:
        report.result("spares", False, "no spare groups")
        return
    kinds = [settings["spare_flop"]] + settings["spare_logic"].split("\x1f") + [settings["spare_tie"]]
    incomplete = []
    centres = []
    for name, members in sorted(groups.items()):
        masters = defaultdict(int)
        for member in members:
            masters[member["master"]] += 1
        if masters[settings["spare_flop"]] != 2 or any(masters[k] < 1 for k in kinds):
            incomplete.append(name)
        centres.append((name, sum(m["x"] for m in members) / len(members), sum(m["y"] for m in members) / len(members)))
    report.result("spares", not incomplete, "each group holds two %s and one or more of each logic spare%s"
                  % (settings["spare_flop"], (": incomplete " + " ".join(incomplete[:5])) if incomplete else ""))

    # Reach: every point of a row clear of the SRAM halos and the keep-out, taken
    # every 5 um and at both ends, lies within the half diagonal of the pitch of a group
    pitch = number(settings, "spare_pitch") * floorplan.dbu
    reach = pitch / math.sqrt(2.0)
    bins = defaultdict(list)
    for name, x, y in centres:
        bins[(int(x // pitch), int(y // pitch))].append((name, x, y))
    blocked = [floorplan.keepout]
    blocked += [b["rect"] for b in floorplan.design["blockages"]
                if b["kind"] == "placement" and not b["soft"] and b["partial"] is None]
    for sram in floorplan.srams():
        box = floorplan.box(sram)
        blocked.append((box[0] - floorplan.halo, box[1] - floorplan.halo, box[2] + floorplan.halo, box[3] + floorplan.halo))
    # The same reach to the nearest spare cell of each type, at the cell's origin:
    # a group's cells spread round its centre, further in narrow channels
    kind_bins = {}
    for kind in kinds[:-1]:
        kind_bins[kind] = defaultdict(list)
    for members in groups.values():
        for member in members:
            if member["master"] in kind_bins:
                kind_bins[member["master"]][(int(member["x"] // pitch), int(member["y"] // pitch))].append(
                    (member["x"], member["y"]))
    step = round(5.0 * floorplan.dbu)
    worst = (0.0, None)
    kind_worst = dict((kind, (0.0, None)) for kind in kind_bins)
    points = 0
    for _, x0, y0, _, count, site in floorplan.design["rows"]:
        height = floorplan.row_height
        y = y0 + height / 2
        xs = list(range(x0, x0 + count * site, step)) + [x0 + count * site]
        for x in xs:
            if any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocked):
                continue
            points += 1
            bx, by = int(x // pitch), int(y // pitch)
            nearest = min((math.hypot(x - gx, y - gy) for i in (-1, 0, 1) for j in (-1, 0, 1)
                           for _, gx, gy in bins.get((bx + i, by + j), ())), default=float("inf"))
            if nearest > worst[0]:
                worst = (nearest, (x, y))
            for kind, cells in kind_bins.items():
                nearest = min((math.hypot(x - cx, y - cy) for i in (-1, 0, 1) for j in (-1, 0, 1)
                               for cx, cy in cells.get((bx + i, by + j), ())), default=float("inf"))
                if nearest > kind_worst[kind][0]:
                    kind_worst[kind] = (nearest, (x, y))
    where = "at (%.1f, %.1f)" % (worst[1][0] / floorplan.dbu, worst[1][1] / floorplan.dbu) if worst[1] else ""
    report.result("spares", points > 0 and worst[0] <= reach,
                  "every row point within %.1f um of a group, as on a %.0f um grid: farthest %.1f um %s (%d points)"
                  % (reach / floorplan.dbu, pitch / floorplan.dbu, worst[0] / floorplan.dbu, where, points))
    far_kind = max(kind_worst, key=lambda kind: kind_worst[kind][0])
    distance, point = kind_worst[far_kind]
    where = "at (%.1f, %.1f)" % (point[0] / floorplan.dbu, point[1] / floorplan.dbu) if point else ""
    far = "%.1f um" % (distance / floorplan.dbu) if distance < float("inf") else "none within %.0f um" % (pitch / floorplan.dbu)
    report.result("spares", points > 0 and distance <= reach,
                  "every row point within %.1f um of a spare cell of each of %d types: farthest %s, %s %s"
                  % (reach / floorplan.dbu, len(kind_worst), far, far_kind, where))


# Netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
    assigns = re.findall(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)", text)
    return instances, [(a.strip().lstrip("\\"), b.strip().lstrip("\\")) for a, b in assigns]


FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df\w*|sdf\w*)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df\w*_\d+$")
PASS_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|dlxtn|dlxtp)_\d+$")


def check_scan(report, settings, floorplan, netlist_path):
    chains_expected = int(settings["scan_chains"])
    balance = float(settings["scan_balance"])
    if floorplan is not None and floorplan.design["scanchains"]:
        report.note("scan", "the DEF has SCANCHAINS; chains are traced in the netlist all the same")
    if not netlist_path or not os.path.exists(netlist_path):
        report.result("scan", False, "no placed netlist to trace the chains in (%s)" % netlist_path)
        return
    instances, assigns = read_netlist(netlist_path)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)

    def next_element(net):
        # Follow buffers, inverters and lockup latches to the next scan input or a scan output port
        seen = set()
        frontier = [net]
        found = []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            frontier.extend(aliases.get(current, []))
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current))
            for name, pin in loads.get(current, []):
                cell = instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name))
                elif PASS_CELL.match(cell) and pin in ("A", "D"):
                    output = instances[name][1].get("X") or instances[name][1].get("Y") or instances[name][1].get("Q")
                    if output:
                        frontier.append(output)
        return found

    chains = []
    problems = []
    on_chain = set()
    for index in range(chains_expected):
        port = "scan_in[%d]" % index
        net = port
        length = 0
        end = None
        for _ in range(len(instances) + 1):
            found = next_element(net)
            if len(found) != 1:
                problems.append("chain %d forks or stops after %d flops (%s)" % (index, length,
                                ", ".join(f[1] for f in found[:3]) or "no next element"))
                break
            kind, name = found[0]
            if kind == "port":
                end = name
                break
            if name in on_chain:
                problems.append("chain %d loops at %s" % (index, name))
                break
            on_chain.add(name)
            length += 1
            net = instances[name][1].get("Q")
            if net is None:
                problems.append("chain %d: %s drives nothing" % (index, name))
                break
        chains.append(length)
        if end is not None and end != "scan_out[%d]" % index:
            problems.append("chain %d ends at %s" % (index, end))
    report.result("scan", not problems, "%d chains traced from scan_in to scan_out%s"
                  % (chains_expected, ("; " + "; ".join(problems[:4])) if problems else ""))
    longest = max(chains) if chains else 0
    shortest = min(chains) if chains else 0
    spread = (longest - shortest) / longest if longest else 1.0
    report.result("scan", longest > 0 and spread <= balance,
                  "chain lengths %s, %.1f%% apart (at most %.0f%%)" % (" ".join(map(str, chains)), 100 * spread, 100 * balance))

    first_stage = re.compile(settings["sync_first_stage_pattern"])
    flops = [n for n, (cell, _) in instances.items() if FLOP.match(cell)]
    excluded = [n for n in flops if first_stage.search(n)]
    missing = [n for n in flops if n not in on_chain and not first_stage.search(n)]
    wrongly = [n for n in excluded if n in on_chain]
    report.result("scan", not missing, "%d flops, %d on chains, %d synchronizer first stages left off%s"
                  % (len(flops), len(on_chain), len(excluded), (", not on a chain: " + " ".join(missing[:5])) if missing else ""))
    report.result("scan", not wrongly, "no synchronizer first stage on a chain%s" % ((": " + " ".join(wrongly[:5])) if wrongly else ""))
    spare = [n for n in flops if n.startswith("spare_")]
    report.result("scan", spare and all(n in on_chain for n in spare) and all(instances[n][1].get("CLK") == "core_clk" for n in spare),
                  "%d spare flops on chains and clocked by core_clk" % len(spare))

    # Every clock gate opens in shift: its test enable traces back through buffers and an even number
    # of inverters to scan_en
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    originals = {left: right for left, right in assigns}
    gates = [n for n, (cell, _) in instances.items() if re.match(r"sky130_fd_sc_hd__sdlclkp_\d+$", cell)]
    open_gates = []
    for name in gates:
        net = instances[name][1].get("SCE")
        inversions = 0
        for _ in range(64):
            if net is None or net == "scan_en":
                break
            if net in originals:
                net = originals[net]
                continue
            driver = drivers.get(net)
            cell = instances[driver][0] if driver else ""
            if re.match(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$", cell):
                inversions += 1
            elif not re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$", cell):
                net = None
                break
            net = instances[driver][1].get("A")
        if net != "scan_en" or inversions % 2:
            open_gates.append(name)
    report.result("scan", gates and not open_gates, "%d clock gates, each with its test enable on scan_en%s"
                  % (len(gates), (", not: " + " ".join(open_gates[:5])) if open_gates else ""))


def check_layers(report, settings, floorplan):
    bad = []
    for pin in floorplan.design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["shapes"]:
            if layer not in SIGNAL_LAYERS_ALLOWED:
                bad.append("%s on %s" % (pin["name"], layer))
    report.result("layers", not bad, "signal pins on met1 to met4%s" % ((": " + ", ".join(bad[:5])) if bad else ""))
    routed = floorplan.design["routed_layers"]
    if routed:
        wrong = {layer: count for layer, count in routed.items() if layer not in SIGNAL_LAYERS_ALLOWED}
        report.result("layers", not wrong, "signal wires on %s%s" % (" ".join(sorted(routed)),
                      ("; outside met1 to met4: %s" % wrong) if wrong else ""))
    else:
        report.note("layers", "no signal wires in the DEF yet; the routing range comes from the settings")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report")
    parser.add_argument("--only", nargs="*", choices=CHECKS)
    arguments = parser.parse_args()
    selected = arguments.only or list(CHECKS)

    stream = open(arguments.report, "w") if arguments.report else None
    report = Report(stream)
    try:
        settings = read_settings(arguments.settings)
        absent = [n for n in SETTINGS if n not in settings]
        if absent:
            raise RuntimeError("settings missing: %s" % " ".join(absent))
        macros = {}
        read_lef_macros(settings["cell_lef"], macros)
        sram_lef = settings["sram_lef"]
        if not os.path.exists(sram_lef):
            sram_lef = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef",
                                    settings["sram_master"] + ".lef")
        read_lef_macros(sram_lef, macros)
        routing_layers, grid = read_lef_layers(settings["tech_lef"])
        design = read_def(arguments.def_path)
        floorplan = Floorplan(settings, design, macros)

        if "settings" in selected:
            check_settings(report, settings, floorplan)
        if "utilization" in selected:
            check_utilization(report, settings, floorplan)
        if "keepout" in selected:
            check_keepout(report, settings, floorplan, routing_layers)
        if "pins" in selected:
            check_pins(report, settings, floorplan)
        if "macros" in selected:
            check_macros(report, settings, floorplan, grid)
        if "capture" in selected:
            check_capture(report, settings, floorplan)
        if "spares" in selected:
            check_spares(report, settings, floorplan)
        if "scan" in selected:
            check_scan(report, settings, floorplan, arguments.netlist)
        if "layers" in selected:
            check_layers(report, settings, floorplan)
    except (OSError, RuntimeError, KeyError, ValueError, IndexError) as error:
        report.result("run", False, "the check could not run: %s" % error)

    line = "%d passed, %d failed" % (report.passed, report.failed)
    print(line)
    if stream:
        stream.write(line + "\n")
        stream.close()
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
