#!/usr/bin/env python3
"""Compares the flow's parasitics of a routed htp_core with sign-off's, net by net, and fits layer RC.

Per-layer wire lengths and via counts come from the routed DEF.  For each SPEF of the
flow (an extraction, or an estimate written by estimate_parasitics -spef_file) and each
set_layer_rc file applied to the routed lengths, the script prints the ratio of total
capacitance, total resistance and wire Elmore delay to sign-off's, by length band.
Given sign-off's timing folder and the flow's slack lines of the same layout, it also
sets the worst slack of each scene and path group beside sign-off's.

The layer RC is made in two passes.  The first (--fit --base PLATFORM_SETRC --write-tcl
FIRST) fits unit R and C per layer, and R per cut, to sign-off's nets on their routed
lengths.  The estimates of the placement and of the global routes measure length their
own way, so the router then reads the routed database, sources FIRST and writes both
estimates (estimate_parasitics -placement -spef_file and -global_routing -spef_file).
The second pass (--estimated-with FIRST --placement SPEF --global SPEF --write-tcl
flow/layer_rc.tcl) scales the wire values until the estimates' median ratio to sign-off
is one.  Cut resistance stays as fitted, since extraction reads it from the database.
"""

import argparse
import math
import os
import random
import re
import sys
from collections import defaultdict

import numpy

METALS = ("li1", "met1", "met2", "met3", "met4", "met5")
CUTS = ("mcon", "via", "via2", "via3", "via4")
VIA_CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
BANDS = ((0.0, 20.0), (20.0, 100.0), (100.0, 300.0), (300.0, 1000.0), (1000.0, math.inf))
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|\S+")


def plain(name):
    return name.replace("\\", "")


# SPEF
class Net:
    __slots__ = ("name", "total_c", "resistance", "elmore", "driver")

    def __init__(self, name, total_c):
        self.name = name
        self.total_c = total_c
        self.resistance = 0.0
        self.elmore = None
        self.driver = None


def read_spef(path):
    """Nets by plain name, and each driving pin (INSTANCE/PIN or port) to its net."""
    names = {}
    nets = {}
    drivers = {}
    in_map = False
    net = None
    part = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                    continue
                if fields:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                net = Net(names.get(fields[1], plain(fields[1])), float(fields[2]))
                conn, caps, coupled, resistors = [], defaultdict(float), [], []
                part = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                part = "conn"
            elif line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                finish_net(net, conn, caps, coupled, resistors, names)
                nets[net.name] = net
                if net.driver:
                    drivers[net.driver] = net.name
                net = None
            else:
                fields = line.split()
                if not fields:
                    continue
                if part == "conn" and fields[0] in ("*I", "*P"):
                    conn.append((fields[0], fields[1], fields[2]))
                elif part == "cap" and len(fields) == 3:
                    caps[fields[1]] += float(fields[2])
                elif part == "cap" and len(fields) >= 4:
                    coupled.append((fields[1], fields[2], float(fields[3])))
                elif part == "res" and len(fields) >= 4:
                    resistors.append((fields[1], fields[2], float(fields[3])))
    return nets, drivers


def node_name(node, names):
    if ":" in node:
        key, pin = node.rsplit(":", 1)
        return "%s/%s" % (names.get(key, plain(key)), pin)
    return names.get(node, plain(node))


def finish_net(net, conn, caps, coupled, resistors, names):
    nodes = set(caps)
    for one, two, _ in resistors:
        nodes.add(one)
        nodes.add(two)
    for _, node, _ in conn:
        nodes.add(node)

    # Coupling counts as grounded, on the node of this net
    for one, two, value in coupled:
        caps[one if one in nodes else two] += value
    net.resistance = sum(value for _, _, value in resistors)

    # Driver: an output pin of a cell, or an input port
    driver = None
    sinks = []
    for kind, node, direction in conn:
        drives = (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")
        if drives and driver is None:
            driver = node
        else:
            sinks.append(node)
    if driver is None:
        return
    net.driver = node_name(driver, names)

    # Wire Elmore delay from the driver to the farthest sink, ohm x pF = ps
    neighbours = defaultdict(list)
    for one, two, value in resistors:
        neighbours[one].append((two, value))
        neighbours[two].append((one, value))
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream[node]
    reached = [delay[node] for node in sinks if node in delay]
    if reached:
        net.elmore = max(reached)


# DEF
class Route:
    __slots__ = ("name", "use", "lengths", "vias")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.lengths = defaultdict(float)
        self.vias = defaultdict(int)

    def length(self):
        return sum(self.lengths.values())

    def dominant(self):
        return max(self.lengths, key=self.lengths.get) if self.lengths else "none"


def read_def(path):
    routes = {}
    generated = {}
    dbu = None
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("VIAS "):
                for line in lines:
                    if line.startswith("END VIAS"):
                        break
                    match = re.search(r"^\s*-\s+(\S+).*\+\s*LAYERS\s+\S+\s+(\S+)", line)
                    if match:
                        generated[match.group(1)] = match.group(2)
            elif line.startswith("NETS "):
                break
        if dbu is None:
            raise SystemExit("FAIL %s: no UNITS DISTANCE MICRONS line" % path)
        statement = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                route = parse_net(" ".join(statement), generated, dbu)
                if route:
                    routes[route.name] = route
                statement = []
    return routes


def parse_net(text, generated, dbu):
    match = re.match(r"\s*-\s+(\S+)", text)
    if not match:
        return None
    route = Route(plain(match.group(1)))
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    if use:
        route.use = use.group(1)
    routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if not routed:
        return route
    body = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY)\b", text[routed.end():])[0]
    for piece in re.split(r"\bNEW\b", body):
        tokens = list(TOKEN.finditer(piece))
        if not tokens:
            continue
        layer = tokens[0].group(0)
        last = None
        for token in tokens[1:]:
            word = token.group(0)
            if token.group(1) is not None:
                x = last[0] if token.group(1) == "*" else float(token.group(1))
                y = last[1] if token.group(2) == "*" else float(token.group(2))
                if last is not None:
                    route.lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
            elif word.startswith("RECT") or word in (";", "TAPER", "VIRTUAL", "MASK") or word.isdigit():
                continue
            else:
                cut = generated.get(word)
                if cut is None:
                    prefix = re.match(r"(L1M1|M1M2|M2M3|M3M4|M4M5)_", word)
                    cut = VIA_CUTS[prefix.group(1)] if prefix else None
                if cut:
                    route.vias[cut] += 1
    return route


# Worst paths of a timing report: the nets driven along each path
def read_paths(path, drivers):
    paths = []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "end": "", "nets": [], "slack": None}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "slack (" in line:
                current["slack"] = float(line.split()[0])
            elif current["slack"] is None:
                match = re.search(r"[\^v]\s+(\S+)\s+\(", line)
                net = drivers.get(plain(match.group(1))) if match else None
                if net and net not in current["nets"]:
                    current["nets"].append(net)
    if not paths:
        raise SystemExit("FAIL %s: no path found" % path)
    return paths


# Worst slack of each path group
def read_signoff_slack(folder, scene, corners):
    """Worst setup and hold slack by path group, and over all groups, of sign-off's reports for one scene."""
    mode, kind = scene.rsplit("_", 1)
    if kind not in corners:
        raise SystemExit("FAIL scene %s: no sign-off corner named for %s" % (scene, kind))
    worst = {}
    for check, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        path = os.path.join(folder, mode, corners[kind], report)
        if not os.path.exists(path):
            raise SystemExit("FAIL %s is missing" % path)
        group = None
        with open(path) as stream:
            for line in stream:
                if line.startswith("Path Group:"):
                    group = line.split(":", 1)[1].strip()
                elif "slack (" in line and group:
                    value = float(line.split()[0])
                    for key in ((check, group), (check, "all")):
                        worst[key] = min(worst.get(key, value), value)
                    group = None
        if (check, "all") not in worst:
            raise SystemExit("FAIL %s holds no path" % path)
    return worst


def read_flow_slack(path):
    """Lines 'SCENE setup|hold  CLOCK wns X ... all wns X' by scene: (check, group) to worst slack."""
    scenes = defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(\w+) (setup|hold)\s+(.*)$", line)
            if not match:
                continue
            for group, value in re.findall(r"(\S+) wns (\S+)", match.group(3)):
                scenes[match.group(1)][(match.group(2), group)] = float(value) if value else None
    if not scenes:
        raise SystemExit("FAIL %s has no slack lines" % path)
    return scenes


def slack_table(folder, corners, flows, out):
    names = [label for label, _ in flows]
    out.append("worst slack by path group, ns: sign-off's reports in %s, and the flow's less sign-off's" % folder)
    out.append("  %-12s %-6s %-10s %9s%s" % ("scene", "check", "group", "sign-off",
                                           "".join(" %16s" % name for name in names)))
    scenes = sorted(set(scene for _, lines in flows for scene in lines))
    for scene in scenes:
        signoff = read_signoff_slack(folder, scene, corners)
        for check in ("setup", "hold"):
            groups = sorted(set(group for (kind, group) in signoff if kind == check and group != "all"))
            for group in groups + ["all"]:
                theirs = signoff.get((check, group))
                line = "  %-12s %-6s %-10s %9.4f" % (scene, check, group, theirs)
                for _, lines in flows:
                    mine = lines.get(scene, {}).get((check, group))
                    line += "          -      " if mine is None else " %7.3f (%+6.3f)" % (mine, mine - theirs)
                out.append(line)
    out.append("")


# Layer RC files
def read_layer_rc(path):
    """set_layer_rc and set_wire_rc values: metals in pF/um and kohm/um, cuts in kohm."""
    layers, vias, wires = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            flags = [word for word in words[1:] if word in ("-signal", "-clock")]
            options = dict(zip(*[iter([word for word in words[1:] if word not in ("-signal", "-clock")])] * 2))
            capacitance = float(options.get("-capacitance", 0))
            resistance = float(options.get("-resistance", 0))
            if words[0] == "set_wire_rc":
                for kind in flags or ["-signal", "-clock"]:
                    wires[kind[1:]] = options.get("-layer") or (capacitance, resistance)
            elif "-layer" in options:
                layers[options["-layer"]] = (capacitance, resistance)
            elif "-via" in options:
                vias[options["-via"]] = resistance
    return layers, vias, wires


def predict(route, layers, vias):
    """Total C (pF) and R (ohm) of a routed net from unit values; no Elmore."""
    capacitance = sum(layers.get(layer, (0, 0))[0] * length for layer, length in route.lengths.items())
    resistance = sum(layers.get(layer, (0, 0))[1] * length for layer, length in route.lengths.items())
    resistance += sum(vias.get(cut, 0.0) * count for cut, count in route.vias.items())
    return capacitance, resistance * 1000.0, None


# Statistics
def band_of(length):
    for number, (low, high) in enumerate(BANDS):
        if low <= length < high:
            return number
    return len(BANDS) - 1


def band_label(number):
    low, high = BANDS[number]
    return ">%g um" % low if math.isinf(high) else "%g-%g um" % (low, high)


def spread(values):
    if not values:
        return "-"
    return "%.3f/%.3f/%.3f" % tuple(float(numpy.quantile(values, q)) for q in (0.1, 0.5, 0.9))


def ratios(names, reference, candidate):
    """Ratios candidate/reference of C, R and Elmore over the nets both have."""
    columns = ([], [], [])
    for name in names:
        if name not in candidate:
            continue
        for index in range(3):
            mine, theirs = candidate[name][index], reference[name][index]
            if mine is not None and theirs:
                columns[index].append(mine / theirs)
    return columns


def ratio_table(title, names, routes, reference, candidate, out):
    out.append(title)
    out.append("  %-14s %6s  %-22s %-22s %-22s" % ("nets", "count", "C p10/median/p90", "R p10/median/p90",
                                                 "Elmore p10/median/p90"))
    rows = [(band_label(number), [name for name in names if band_of(routes[name].length()) == number])
            for number in range(len(BANDS))]
    rows.append(("clock nets", [name for name in names if routes[name].use == "CLOCK"]))
    rows.append(("all", list(names)))
    for label, members in rows:
        columns = ratios(members, reference, candidate)
        if columns[0]:
            out.append("  %-14s %6d  %-22s %-22s %-22s" % (label, len(columns[0]), *(spread(c) for c in columns)))


def median_ratio(names, reference, candidate, index, use=None, routes=None):
    values = []
    for name in names:
        if name in candidate and (use is None or (routes[name].use == "CLOCK") == (use == "clock")):
            mine, theirs = candidate[name][index], reference[name][index]
            if mine and theirs:
                values.append(mine / theirs)
    return float(numpy.median(values)) if values else None


# Fit
def nonnegative(matrix, target):
    """Least squares with every coefficient at zero or above (active set)."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        if free:
            values, *_ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
            solution[free] = values
        negative = [index for index in free if solution[index] < 0]
        if not negative:
            return solution
        free.remove(min(negative, key=lambda index: solution[index]))


def fit(names, routes, signoff):
    """Per-layer unit C and R and R per cut, by least squares on the ratio to sign-off."""
    layers = [layer for layer in METALS if any(routes[name].lengths.get(layer, 0) > 0 for name in names)]
    cuts = [cut for cut in CUTS if any(routes[name].vias.get(cut, 0) > 0 for name in names)]
    rows_c, rows_r = [], []
    for name in names:
        route = routes[name]
        capacitance, resistance = signoff[name][0], signoff[name][1]
        if capacitance > 0 and resistance > 0:
            rows_c.append([route.lengths.get(layer, 0.0) / capacitance for layer in layers])
            rows_r.append([route.lengths.get(layer, 0.0) / resistance for layer in layers] +
                          [route.vias.get(cut, 0) / resistance for cut in cuts])
    rows_c = numpy.array(rows_c)
    rows_r = numpy.array(rows_r)
    unit_c = nonnegative(rows_c, numpy.ones(len(rows_c)))
    unit_r = nonnegative(rows_r, numpy.ones(len(rows_r)))

    # Least squares on ratios comes out low on scattered data; capacitance is
    # scaled so that the sample's median ratio is one.
    unit_c = unit_c / float(numpy.median(rows_c @ unit_c))
    layer_values = {layer: (unit_c[index], unit_r[index] / 1000.0) for index, layer in enumerate(layers)}
    via_values = {cut: unit_r[len(layers) + index] / 1000.0 for index, cut in enumerate(cuts)}
    return layer_values, via_values


def wire_mix(names, routes, layers, use):
    """Unit C and R of the nets of one use, by their layer mix."""
    totals = defaultdict(float)
    for name in names:
        if (routes[name].use == "CLOCK") == (use == "clock"):
            for layer, length in routes[name].lengths.items():
                totals[layer] += length
    total = sum(totals.values())
    return (sum(layers.get(layer, (0, 0))[0] * length for layer, length in totals.items()) / total,
            sum(layers.get(layer, (0, 0))[1] * length for layer, length in totals.items()) / total)


def sample_nets(routes, usable, count, seed, must):
    """Nets spread over length bands and dominant layers, the listed ones included."""
    strata = defaultdict(list)
    for name in sorted(usable):
        strata[(band_of(routes[name].length()), routes[name].dominant())].append(name)
    generator = random.Random(seed)
    per_stratum = max(1, count // len(strata))
    chosen = set(name for name in must if name in usable)
    for key in sorted(strata):
        chosen.update(generator.sample(strata[key], min(per_stratum, len(strata[key]))))
    return sorted(chosen)


def write_tcl(path, values, wired, command, calibrated):
    """values: layers, vias and wires; wired: the layers and cuts that signal routes use."""
    layers, vias, wires = values
    with open(path, "w") as stream:
        stream.write("# Generated by scripts/rc_compare.py; rerun it, do not edit\n")
        stream.write("# %s\n" % command)
        stream.write("# Units of the slow Liberty: pF and kohm per um, kohm per cut\n")
        if calibrated:
            stream.write("\n# Routing layers, scaled until global route estimates meet sign-off's extraction\n")
        else:
            stream.write("\n# Routing layers, fitted to sign-off's extraction on routed lengths\n")
        for layer in METALS:
            if layer in layers and layer in wired:
                stream.write("set_layer_rc -layer %s -capacitance %.4e -resistance %.4e\n" % (layer, *layers[layer]))
        stream.write("\n# Cuts, fitted; extraction reads them from the database\n")
        for cut in CUTS:
            if cut in vias and cut in wired:
                stream.write("set_layer_rc -via %s -resistance %.4e\n" % (cut, vias[cut]))
        if any(name not in wired for name in list(layers) + list(vias)):
            stream.write("\n# Layers and cuts without signal wires, as in the base file\n")
        for layer in METALS:
            if layer in layers and layer not in wired:
                stream.write("set_layer_rc -layer %s -capacitance %.4e -resistance %.4e\n" % (layer, *layers[layer]))
        for cut in CUTS:
            if cut in vias and cut not in wired:
                stream.write("set_layer_rc -via %s -resistance %.4e\n" % (cut, vias[cut]))
        if calibrated:
            stream.write("\n# Placement estimates, scaled until they meet sign-off's extraction\n")
        else:
            stream.write("\n# Placement estimates, by the layer mix of routed nets\n")
        for kind in ("signal", "clock"):
            stream.write("set_wire_rc -%s -resistance %.4e -capacitance %.4e\n" % (kind, wires[kind][1], wires[kind][0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same layout")
    parser.add_argument("--flow", action="append", default=[], help="a SPEF of the flow, extracted or estimated")
    parser.add_argument("--layer-rc", action="append", default=[], help="set_layer_rc file to apply to the routed lengths")
    parser.add_argument("--paths", help="sign-off's setup report; its paths' nets join the sample")
    parser.add_argument("--sample", type=int, default=400, help="nets in the sample, about")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fit", action="store_true", help="fit unit R and C to sign-off on the routed lengths")
    parser.add_argument("--base", help="layer RC file whose values stand for layers and cuts without signal wires")
    parser.add_argument("--estimated-with", help="layer RC file with which --placement and --global were made")
    parser.add_argument("--placement", help="SPEF of estimate_parasitics -placement")
    parser.add_argument("--global", dest="global_routes", help="SPEF of estimate_parasitics -global_routing")
    parser.add_argument("--write-tcl", help="write the layer RC settings here")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--timing", help="sign-off's timing folder; its setup and hold reports give the worst slack by group")
    parser.add_argument("--slack", action="append", default=[],
                        help="LABEL=FILE with the flow's worst slack lines (SCENE setup|hold  CLOCK wns X ...)")
    parser.add_argument("--corner", action="append", default=[],
                        help="KIND=NAME: sign-off's corner for the flow's scenes MODE_KIND (default slow=ss_100C_1v60, "
                             "fast=ff_n40C_1v95)")
    args = parser.parse_args()
    calibrating = args.estimated_with or args.placement or args.global_routes
    if calibrating and not (args.estimated_with and args.placement and args.global_routes):
        parser.error("--estimated-with, --placement and --global go together")
    if args.write_tcl and not (args.fit or calibrating):
        parser.error("--write-tcl needs --fit or the estimates to calibrate from")
    if bool(args.timing) != bool(args.slack):
        parser.error("--timing and --slack go together")
    if any("=" not in entry for entry in args.slack + args.corner):
        parser.error("--slack and --corner take LABEL=FILE and KIND=NAME")

    out = []
    routes = read_def(args.def_file)
    signoff_nets, drivers = read_spef(args.signoff)
    signoff = {name: (net.total_c, net.resistance, net.elmore) for name, net in signoff_nets.items()}
    usable = set(name for name in signoff if name in routes and routes[name].length() > 0 and signoff[name][0] > 0)

    out.append("%s: %d nets, %d routed; %s: %d nets, %d routed ones in both" % (
        args.def_file, len(routes), sum(1 for route in routes.values() if route.length() > 0), args.signoff,
        len(signoff), len(usable)))
    if len(usable) < 0.9 * len(signoff):
        print("\n".join(out))
        print("FAIL the DEF and sign-off's SPEF share too few nets: not the same layout")
        return 1

    candidates = []
    for title, path in ([("flow", path) for path in args.flow] +
                        ([("placement estimate", args.placement), ("global route estimate", args.global_routes)]
                         if calibrating else [])):
        nets, _ = read_spef(path)
        values = {name: (net.total_c, net.resistance, net.elmore) for name, net in nets.items()}
        lost = sum(1 for name in usable if name not in values)
        out.append("%s %s: %d nets, %d of the routed ones missing" % (title, path, len(values), lost))
        if lost > 0.1 * len(usable):
            print("\n".join(out))
            print("FAIL %s lacks more than a tenth of the routed nets" % path)
            return 1
        candidates.append(("%s %s" % (title, path), values))
    for path in args.layer_rc:
        layers, vias, _ = read_layer_rc(path)
        candidates.append(("layer RC %s on routed lengths" % path,
                           {name: predict(routes[name], layers, vias) for name in usable}))

    paths = read_paths(args.paths, drivers) if args.paths else []
    path_nets = [net for entry in paths for net in entry["nets"]]
    sample = sample_nets(routes, usable, args.sample, args.seed, path_nets)
    # Layers and cuts that the fit covers
    wired = set()
    for name in sample:
        wired.update(layer for layer, length in routes[name].lengths.items() if length > 0)
        wired.update(cut for cut, count in routes[name].vias.items() if count > 0)
    dominant = defaultdict(int)
    for name in sample:
        dominant[routes[name].dominant()] += 1
    out.append("sample of %d nets (seed %d), %d of them on %d worst paths; by dominant layer %s" % (
        len(sample), args.seed, len(set(path_nets) & set(sample)), len(paths),
        " ".join("%s %d" % item for item in sorted(dominant.items()))))
    out.append("")

    # First pass, on routed lengths
    fitted = None
    if args.fit:
        layers, vias = fit(sample, routes, signoff)
        wires = {use: wire_mix(usable, routes, layers, use) for use in ("signal", "clock")}
        fitted = (layers, vias, wires)
        out.append("fitted on the sample's routed lengths:")
        for layer in METALS:
            if layer in layers:
                out.append("  %-5s C %.4e pF/um  R %.4e kohm/um" % (layer, *layers[layer]))
        for cut in CUTS:
            if cut in vias:
                out.append("  %-5s R %.4e kohm" % (cut, vias[cut]))
        for use in ("signal", "clock"):
            out.append("  %s nets' layer mix: C %.4e pF/um  R %.4e kohm/um" % (use, *wires[use]))
        candidates.append(("fitted layer RC on routed lengths", {name: predict(routes[name], layers, vias)
                                                                for name in usable}))
        out.append("")

    # Second pass, from the estimates
    if calibrating:
        layers, vias, wires = read_layer_rc(args.estimated_with)
        placement = candidates[len(args.flow)][1]
        global_routes = candidates[len(args.flow) + 1][1]
        scale_c = 1.0 / median_ratio(sample, signoff, global_routes, 0)
        scale_r = 1.0 / median_ratio(sample, signoff, global_routes, 1)
        layers = {layer: (c * scale_c, r * scale_r) if layer in wired else (c, r) for layer, (c, r) in layers.items()}
        out.append("global route estimates: layer C scaled by %.3f and R by %.3f" % (scale_c, scale_r))
        for use in ("signal", "clock"):
            if not isinstance(wires.get(use), tuple):
                print("\n".join(out))
                print("FAIL %s gives no set_wire_rc -%s values" % (args.estimated_with, use))
                return 1
            # The sample holds few clock nets, so those are taken whole
            names = sample if use == "signal" else usable
            ratio_c = median_ratio(names, signoff, placement, 0, use, routes)
            ratio_r = median_ratio(names, signoff, placement, 1, use, routes)
            wires[use] = (wires[use][0] / ratio_c, wires[use][1] / ratio_r)
            out.append("placement estimates of %s nets: wire C scaled by %.3f and R by %.3f" % (
                use, 1.0 / ratio_c, 1.0 / ratio_r))
        fitted = (layers, vias, wires)
        out.append("")

    for title, values in candidates:
        ratio_table("%s / sign-off, sample" % title, sample, routes, signoff, values, out)
        ratio_table("%s / sign-off, all nets" % title, sorted(usable), routes, signoff, values, out)
        out.append("")

    # Worst paths: wire Elmore summed along each path
    timed = [(number, title, values) for number, (title, values) in enumerate(candidates)
             if any(entry[2] is not None for entry in list(values.values())[:100])]
    if paths:
        out.append("worst paths of %s: wire Elmore delay summed over the path's nets, ps" % args.paths)
        out.append("  %-8s %5s %9s%s" % ("slack", "nets", "sign-off", "".join(" %9s" % ("flow%d" % (number + 1))
                                                                            for number, _, _ in timed)))
        for entry in paths:
            nets = [net for net in entry["nets"] if net in usable]
            line = "  %-8.4f %5d %9.1f" % (entry["slack"], len(nets), sum(signoff[net][2] or 0.0 for net in nets))
            for _, _, values in timed:
                line += " %9.1f" % sum((values.get(net) or (0, 0, 0))[2] or 0.0 for net in nets)
            out.append(line + "  %s -> %s" % (entry["start"], entry["end"]))
        for number, title, _ in timed:
            out.append("  flow%d: %s" % (number + 1, title))
        out.append("")

    if args.timing:
        corners = dict(entry.split("=", 1) for entry in (args.corner or ["slow=ss_100C_1v60", "fast=ff_n40C_1v95"]))
        flows = [(label, read_flow_slack(path)) for label, path in (entry.split("=", 1) for entry in args.slack)]
        slack_table(args.timing, corners, flows, out)

    if args.write_tcl:
        layers, vias, wires = fitted
        if args.base:
            base_layers, base_vias, _ = read_layer_rc(args.base)
            layers = dict(base_layers, **layers)
            vias = dict(base_vias, **vias)
        # Files by name only, since they lie in build folders
        words = [os.path.basename(word) if os.sep in word else word for word in sys.argv[1:]]
        write_tcl(args.write_tcl, (layers, vias, wires), wired, "scripts/rc_compare.py " + " ".join(words),
                  bool(calibrating))
        out.append("wrote %s" % args.write_tcl)

    text = "\n".join(out)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
