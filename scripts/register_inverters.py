#!/usr/bin/env python3
"""Count a netlist's inverters by what they join: registers, logic and ports.

The kit's scan flops have only an inverted output, and synthesis keeps each register's polarity for
the equivalence proofs, so an inverter stands wherever a register's true value meets a register,
logic or an output port. This report counts the inverters of one cell pattern by the kind of driver
of their input and the kinds of their loads, and names the register groups with the most inverters
between two registers. It reads a flat structural Verilog netlist and fails on a netlist with no
instances, or on an inverter whose pins it cannot read.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "reg"}


def group_of(name):
    """A register's group: its name with bit and index numbers taken out."""
    name = name.lstrip("\\")
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--cells", default=r"^INVx\d", help="pattern of the inverter cells counted")
    parser.add_argument("--registers", default=r"^(DFF|SDF)", help="pattern of the register cells")
    parser.add_argument("--groups", type=int, default=8, help="register groups listed")
    args = parser.parse_args()

    text = open(args.netlist).read()
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    pins = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        cells[name] = cell
        pins[name] = {}
        for pin, net in PIN.findall(body):
            net = net.strip()
            pins[name][pin] = net
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append(name)
    if not cells:
        sys.exit(f"register inverters: FAIL no instances read from {args.netlist}")

    inverter = re.compile(args.cells)
    register = re.compile(args.registers)

    def kind(name):
        if name is None:
            return "port"
        return "register" if register.search(cells[name]) else "logic"

    counts = collections.Counter()
    between = collections.Counter()
    total = 0
    for name, cell in cells.items():
        if not inverter.search(cell):
            continue
        total += 1
        if "A" not in pins[name] or "Y" not in pins[name]:
            sys.exit(f"register inverters: FAIL cannot read the pins of {name} ({cell})")
        source = kind(drivers.get(pins[name]["A"]))
        sinks = {kind(load) for load in loads.get(pins[name]["Y"], [])}
        sink = "port" if not sinks else (sinks.pop() if len(sinks) == 1 else "mixed")
        counts[(source, sink)] += 1
        if source == "register" and sink == "register":
            between[group_of(drivers[pins[name]["A"]])] += 1

    registers = sum(1 for cell in cells.values() if register.search(cell))
    print(f"register inverters: {args.netlist}: {len(cells)} cells, {registers} registers, {total} inverters")
    at_registers = 0
    for (source, sink), count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {count:6d}  from {source} to {sink}")
        if "register" in (source, sink):
            at_registers += count
    print(f"register inverters: {at_registers} of {total} inverters have a register at one end")
    for group, count in between.most_common(args.groups):
        print(f"  {count:6d}  between registers, driven by {group}")


if __name__ == "__main__":
    main()
