#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind of cell, from its per-instance table."""

import argparse
import collections
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
UNITS = ["u_framer", "u_equalizer", "u_normalizer.u_divider0", "u_normalizer.u_divider1", "u_normalizer",
         "u_orbit", "u_turn", "u_packet.u_fifo", "u_packet"]
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").strip()


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit.replace(".", "_") + "_"):
            return unit
    return None


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
    if not cells:
        fail(f"no cell instance read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a sign-off run with power/ and report.json")
    parser.add_argument("--netlist", required=True, help="the layout's final Verilog netlist")
    parser.add_argument("--limits", required=True, help="the sign-off limits file with power.macro_mw")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Sign-off's figures and table
    try:
        report = json.load(open(f"{args.run}/report.json"))
        figures = report["figures"]
        signoff_total = float(figures["power_mw"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power figure in {args.run}/report.json ({error})")
    limits = tomllib.load(open(args.limits, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} gives no power.macro_mw")

    power = {}
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in instances.tsv: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instances.tsv line {number} has {len(fields)} fields")
            power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    clock_cells = set()
    with open(f"{args.run}/power/clocks.log") as log:
        for line in log:
            if line.startswith("GROUP clock "):
                clock_cells.add(line.split(None, 2)[2].strip().replace("\\", ""))
    if not clock_cells:
        fail("clocks.log names no clock cell")

    cells = read_netlist(args.netlist)
    missing = [name for name in power if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    # Connectivity: driver and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)

    # A register is gated when its clock pin traces back through buffers to a clock gate
    def clock_source(name):
        seen = 0
        cell, pins = cells[name]
        net = pins.get("CLK") or pins.get("GATE") or pins.get("GATE_N") or pins.get("clk0")
        while net in driver and seen < 64:
            source = driver[net]
            source_cell, source_pins = cells[source]
            if "lclkp" in source_cell:
                return source
            net = source_pins.get("A")
            seen += 1
        return None

    # Units: by name, then by the nets a cell shares with named cells
    unit = {}
    for name, (cell, pins) in cells.items():
        found = unit_of(name)
        if found is None:
            votes = collections.Counter(unit_of(net) for net in pins.values() if net)
            votes.pop(None, None)
            if votes:
                found = votes.most_common(1)[0][0]
        if found:
            unit[name] = found
    for _ in range(6):
        added = {}
        for name, (cell, pins) in cells.items():
            if name in unit:
                continue
            votes = collections.Counter()
            for net in pins.values():
                if net in driver and driver[net] in unit:
                    votes[unit[driver[net]]] += 1
                for load in loads.get(net, ())[:8]:
                    if load in unit:
                        votes[unit[load]] += 1
            if votes:
                added[name] = votes.most_common(1)[0][0]
        if not added:
            break
        unit.update(added)

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    extra = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        owner = unit.get(name, "top level")
        if cell.startswith("sky130_sram"):
            added = float(macro_mw.get(cell, 0.0))
            kind = "SRAM macros (Liberty)"
            extra += added
            kinds["SRAM macros (fixed share of the limits file)"][0] += 1
            kinds["SRAM macros (fixed share of the limits file)"][1] += added
            by_unit[owner][1] += added
        elif name.startswith("spare_"):
            kind = "spare cells"
        elif "lclkp" in cell:
            kind = "clock gates"
        elif name in clock_cells and (re.search(r"clkdlybuf|dlygate|dlymetal", cell) or name.startswith("clk_pad")):
            kind = "clock tree delay cells of the balance"
        elif name in clock_cells:
            kind = "clock tree buffers"
        elif re.search(r"__(s?df|dl|edf|sedf)", cell):
            gate = clock_source(name)
            kind = "registers behind a gate" if gate else "registers, ungated"
            kind = f"{kind}, {owner}"
        elif re.search(r"fill|tapvpwrvgnd|decap|diode", cell):
            kind = "fill, taps, decap and diodes"
        elif owner.startswith("u_normalizer.u_divider"):
            kind = "divider logic"
        elif owner == "u_equalizer":
            kind = "equalizer logic (filter trees)"
        else:
            kind = f"other logic, {owner}"
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += total
        entry[2] += internal
        entry[3] += switching
        by_unit[owner][0] += 1
        by_unit[owner][1] += total
    table_total = sum(entry[1] for entry in kinds.values())
    if abs(table_total - signoff_total) > 0.05:
        fail(f"the table sums to {table_total:.2f} mW, sign-off gives {signoff_total:.2f} mW")

    with open(args.out, "w") as out:
        out.write(f"# made by scripts/power_breakdown.py from {args.run}/power/instances.tsv and {args.netlist}\n")
        out.write(f"sign-off total {signoff_total:.2f} mW; " + ", ".join(
            f"{key[:-9]} {float(figures[key]):.2f}" for key in sorted(figures)
            if key.endswith("_power_mw")) + " mW\n\n")
        out.write(f"{'kind':58s} {'cells':>7s} {'mW':>8s} {'share':>6s} {'internal':>9s} {'switching':>9s}\n")
        for kind, (count, total, internal, switching) in sorted(kinds.items(), key=lambda item: -item[1][1]):
            out.write(f"{kind:58s} {count:7d} {total:8.2f} {100 * total / signoff_total:5.1f}% "
                      f"{internal:9.2f} {switching:9.2f}\n")
        out.write(f"\n{'unit (cells attributed by name and connection)':58s} {'cells':>7s} {'mW':>8s}\n")
        for owner, (count, total) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
            out.write(f"{owner:58s} {count:7d} {total:8.2f}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
