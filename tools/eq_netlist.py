#!/usr/bin/env python3
"""Copies a flat netlist for eqcheck, with outputs taken off and, for the failing run, one gate swapped."""

import argparse
import re
import sys

# Gate swap
# The first NAND gate outside the spare cells becomes a NOR with the same pins, so the
# copy differs from the RTL by one gate.
SWAP_FROM = "sky130_fd_sc_hd__nand2_"
SWAP_TO = "sky130_fd_sc_hd__nor2_"


def remove_outputs(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"eq_netlist: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eq_netlist: {top} has no port {port}")
        names.remove(port)
    port_list = ",\n    ".join(names)
    text = text[: header.start()] + f"module {top} ({port_list});" + text[header.end():]

    # The port's nets stay as wires, still driven by the chain's last buffers
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"eq_netlist: expected one output declaration of {port}, found {count}")
    return text


def swap_gate(text):
    instance = re.compile(r"^(\s*)" + re.escape(SWAP_FROM) + r"(\d+)\s+(\S+)", re.M)
    for match in instance.finditer(text):
        name = match.group(3)
        if name.startswith("spare_"):
            continue
        swapped = f"{match.group(1)}{SWAP_TO}{match.group(2)} {name}"
        print(f"eq_netlist: {name} swapped from {SWAP_FROM}{match.group(2)} to {SWAP_TO}{match.group(2)}")
        return text[: match.start()] + swapped + text[match.end():]
    sys.exit(f"eq_netlist: no {SWAP_FROM}* gate to swap")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("--swap-gate", action="store_true")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    text = remove_outputs(text, arguments.top, arguments.ports)
    if arguments.swap_gate:
        text = swap_gate(text)
    with open(arguments.output, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
