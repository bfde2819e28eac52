# Generates the spare-cell map of htp_core (doc/spare_map.rst) from the final DEF, the scan report and B1's ECO log
"""Spare-cell map: every spare group with its place, cells and scan positions, the cells that B1 uses, and
the spare cells within reach of the places that B1 changes."""

import argparse
import collections
import math
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
FILL = re.compile(r"__(fill|decap)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class MapError(Exception):
    pass


def read_def(path, points):
    """Spare cells by group, the count of instances other than fill and decap, the database units, and the
    places of the cells that each point's pattern names."""
    groups = collections.defaultdict(list)
    places = collections.defaultdict(list)
    fill = 0
    units = None
    instances = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    instances = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-" and len(words) > 2 and FILL.search(words[2]):
                fill += 1
            found = COMPONENT.match(line)
            if found and not found.group(1).startswith("spare_"):
                name = found.group(1).replace("\\", "")
                for label, pattern in points.items():
                    if pattern.search(name):
                        places[label].append((int(found.group(3)), int(found.group(4))))
            elif found:
                name, master, x, y = found.groups()
                group = re.match(r"^(spare_.+)_(?:tie|flop_\d+|%s_\d+)$" % re.escape(short(master)), name)
                if not group:
                    raise MapError("spare cell %s (%s) has a name of no group" % (name, master))
                groups[group.group(1)].append((name, master, int(x), int(y)))
            elif words[0] == "-" and words[1].startswith("spare_"):
                raise MapError("unread spare component line: %s" % line.strip())
    if units is None or instances is None:
        raise MapError("%s has no UNITS or COMPONENTS line" % path)
    if not groups:
        raise MapError("%s holds no spare cells" % path)
    for label in points:
        if not places[label]:
            raise MapError("no cell of %s matches the pattern of %s" % (path, label))
    return groups, instances - fill, units, places


def read_scan(path):
    """Chain, position and length of every flop in the scan report."""
    positions = {}
    lengths = collections.Counter()
    chain = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^chain (\d+)$", line.strip())
            if found:
                chain = int(found.group(1))
                continue
            if chain is not None and line.startswith("  ") and line.strip():
                words = line.split()
                lengths[chain] += 1
                positions[words[0]] = (chain, lengths[chain])
    if not positions:
        raise MapError("%s lists no chain" % path)
    return positions, lengths


def read_b1(path, spares):
    """Spare cells that B1 uses, each with the delta instance it carries, its role and its pins."""
    used = {}
    delta = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "delta":
                delta = " ".join(words[1:])
            elif words[0] == "spare":
                if len(words) < 5:
                    raise MapError("unread spare line in %s: %s" % (path, line.strip()))
                name, master, instance, role = words[1:5]
                if name not in spares:
                    raise MapError("%s names %s, which is no spare cell of the DEF" % (path, name))
                if spares[name] != master:
                    raise MapError("%s gives %s as a %s, the DEF as a %s" % (path, name, master, spares[name]))
                used[name] = (instance, role, [pin.replace("\\", "") for pin in words[5:]])
            elif words[0] not in ("load", "net"):
                raise MapError("unread line in %s: %s" % (path, line.strip()))
    if delta is None:
        raise MapError("%s has no delta line" % path)
    return used, delta


def short(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: %s" % " ".join(str(w) for w in widths), ""]
    for row in [headers] + rows:
        lines.append("   * - %s" % (row[0] or " "))
        for cell in row[1:]:
            lines.append("     - %s" % (cell if cell != "" else " "))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of revision A0")
    parser.add_argument("--scan", required=True, help="scan chain report of the same layout")
    parser.add_argument("--b1", help="spare-cell log of the B1 ECO stage")
    parser.add_argument("--point", action="append", default=[], metavar="REGISTER=PATTERN",
                        help="a B1 register and a pattern of the A0 cells whose place it changes")
    parser.add_argument("--reach", type=float, default=150.0, help="distance in um within which a group must hold each type")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    points = {}
    for point in arguments.point:
        label, _, pattern = point.partition("=")
        if not label or not pattern:
            print("spare_map: --point %s is not REGISTER=PATTERN" % point, file=sys.stderr)
            return 1
        points[label] = re.compile(pattern)
    try:
        groups, instances, units, places = read_def(arguments.def_file, points)
        positions, lengths = read_scan(arguments.scan)
        spares = {name: master for cells in groups.values() for name, master, _, _ in cells}
        used, delta = read_b1(arguments.b1, spares) if arguments.b1 else ({}, None)
    except (MapError, OSError) as error:
        print("spare_map: %s" % error, file=sys.stderr)
        return 1

    # Groups
    rows = []
    centres = {}
    for group in sorted(groups, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        cells = groups[group]
        xs = [x for _, _, x, _ in cells]
        ys = [y for _, _, _, y in cells]
        centres[group] = ((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units)
        kinds = collections.Counter(short(master) for _, master, _, _ in cells)
        flops = sorted(name for name, _, _, _ in cells if re.search(r"_flop_\d+$", name))
        if len(flops) != 2:
            print("spare_map: group %s has %d spare flops, not two" % (group, len(flops)), file=sys.stderr)
            return 1
        scan = []
        for flop in flops:
            if flop not in positions:
                print("spare_map: %s is in no scan chain of %s" % (flop, arguments.scan), file=sys.stderr)
                return 1
            chain, position = positions[flop]
            scan.append("chain %d, %d of %d" % (chain, position, lengths[chain]))
        in_use = sum(1 for name, _, _, _ in cells if name in used)
        rows.append([group, "%.1f" % centres[group][0], "%.1f" % centres[group][1],
                     ", ".join("%s %d" % item for item in sorted(kinds.items())), scan[0], scan[1], str(in_use)])

    # Reach of each changed place: the nearest group with each type that its register's cells take
    reach_rows = []
    failures = 0
    for label in sorted(points):
        place = places[label]
        x = sum(px for px, _ in place) / len(place) / units
        y = sum(py for _, py in place) / len(place) / units
        needed = sorted({short(spares[name]) for name, (_, role, _) in used.items() if role.split(":", 1)[-1] == label})
        if not needed:
            needed = sorted({short(master) for master in spares.values()})
        for kind in needed:
            best = None
            for group, cells in groups.items():
                if any(short(master) == kind for _, master, _, _ in cells):
                    distance = math.hypot(centres[group][0] - x, centres[group][1] - y)
                    if best is None or distance < best[1]:
                        best = (group, distance)
            result = "PASS" if best and best[1] <= arguments.reach else "FAIL"
            failures += result == "FAIL"
            reach_rows.append([label, "%d" % len(place), "%.1f, %.1f" % (x, y), kind, best[0] if best else "none",
                               "%.1f" % best[1] if best else "", result])

    total = sum(len(cells) for cells in groups.values())
    lines = [
        ".. Generated by scripts/spare_map.py from %s and %s%s; make spare-map writes it again."
        % (arguments.def_file, arguments.scan, " with %s" % arguments.b1 if arguments.b1 else ""),
        "",
        "==============",
        "Spare-cell map",
        "==============",
        "",
        "Revision A0 holds %d spare groups with %d spare cells, %.1f%% of its %d instances other than fill and decap." % (
            len(groups), total, 100.0 * total / instances, instances),
        "Every logic input of a group is tied low by the group's own ``conb_1``, and its two",
        "``sdfxtp_1`` flops are clocked from a ``core_clk`` leaf and stitched into the scan",
        "chains at the positions given, counted from ``scan_in``.",
        "A flop that takes a function keeps its place in the chain.",
        "Positions are the centres of the groups in um from the die's origin, and the cell",
        "names of a group begin with the group's name.",
        "",
    ]
    lines += table(["group", "x (um)", "y (um)", "cells", "flop_0", "flop_1", "used by B1"], rows, [12, 8, 8, 40, 14, 14, 6])
    lines.append("")

    # Cells that B1 uses
    lines += ["Revision B1", "===========", ""]
    if not arguments.b1:
        lines += ["Revision B1 is not built yet, so no spare cell is in use.", ""]
    else:
        lines += ["Revision B1 (%s) uses %d spare cells. Each carries one instance of the delta netlist," % (delta, len(used)),
                  "with its pins on the nets given. Inputs that are not listed stay tied low.", ""]
        used_rows = []
        for name in sorted(used, key=lambda cell: (used[cell][1].split(":", 1)[-1], used[cell][1], used[cell][0])):
            instance, role, pins = used[name]
            kind, _, register = role.partition(":")
            function = {"register": "register %s", "next": "next state of %s", "gate": "load gate of %s",
                        "buffer": "buffer of %s"}.get(kind, role + " %s")
            used_rows.append([name, short(spares[name]), instance, function % register if "%s" in function else function,
                              " ".join("``%s``" % pin for pin in pins)])
        lines += table(["spare cell", "type", "delta cell", "function", "pins"], used_rows, [22, 10, 10, 22, 40])
        lines.append("")

    # Reach
    if reach_rows:
        lines += ["Reach", "=====", "",
                  "Each place that B1 changes has a group within %.0f um that holds every cell type that its" % arguments.reach,
                  "register's cells take (every spare type before B1 is built). Places are the centres of the A0",
                  "cells that the pattern names.", ""]
        lines += table(["register", "cells", "place (um)", "type", "nearest group", "distance (um)", "result"], reach_rows,
                       [20, 6, 14, 10, 12, 10, 6])
        lines.append("")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    for row in reach_rows:
        print("reach %s %s: %s at %s um %s" % (row[0], row[3], row[4], row[5], row[6]))
    print("spare_map: %d groups, %d spare cells, %d used by B1, %d reach checks failed, written to %s" % (
        len(groups), total, len(used), failures, arguments.output))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
