#!/usr/bin/env python3
"""List a netlist's registers whose data input is a constant.

Synthesis keeps every register of the source, so that the proofs pair registers by name, and a
register whose data input can only be 0 or 1 stays as a scan flop with its data pin on a tie cell.
This report reads a flat structural Verilog netlist, finds each register's data pin, and counts the
registers whose data net a tie cell drives or that a literal constant sets, by register group, with
the tie cells that drive nothing but such pins. Spare cells (names starting with the spare prefix)
are left out, since they are tied on purpose.

It fails on a netlist with no instances, with no registers, or with a register whose data pin it
cannot read.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "reg"}
LITERAL = re.compile(r"^\d*'[bB][01]$")


def group_of(name):
    """A register's group: its name with bit and index numbers taken out."""
    name = name.lstrip("\\")
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--registers", default=r"^(DFF|SDF)", help="pattern of the register cells")
    parser.add_argument("--ties", default=r"^TIE(LO|HI)", help="pattern of the tie cells")
    parser.add_argument("--data-pin", default="D", help="the registers' data pin")
    parser.add_argument("--spare-prefix", default="spare_", help="prefix of the spare cells, left out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    register = re.compile(args.registers)
    tie = re.compile(args.ties)
    cells = {}
    pins = {}
    tie_nets = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        cells[name] = cell
        pins[name] = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if tie.search(cell):
            for net in pins[name].values():
                tie_nets[net] = name
        else:
            for net in pins[name].values():
                loads[net].append(name)
    if not cells:
        sys.exit(f"constant registers: FAIL no instances read from {args.netlist}")

    registers = [name for name, cell in cells.items()
                 if register.search(cell) and not name.lstrip("\\").startswith(args.spare_prefix)]
    if not registers:
        sys.exit(f"constant registers: FAIL no registers matching {args.registers} in {args.netlist}")

    constant = []
    for name in registers:
        data = pins[name].get(args.data_pin)
        if data is None or data == "":
            sys.exit(f"constant registers: FAIL register {name} ({cells[name]}) has no {args.data_pin} pin")
        if data in tie_nets or LITERAL.match(data):
            constant.append(name)

    # Tie cells whose every load is a constant register's data pin
    constant_set = set(constant)
    ties_for_registers = 0
    for net, name in tie_nets.items():
        if name.lstrip("\\").startswith(args.spare_prefix):
            continue
        if loads[net] and all(load in constant_set for load in loads[net]):
            ties_for_registers += 1

    groups = collections.Counter(group_of(name) for name in constant)
    print(f"constant registers: {args.netlist}: {len(cells):,} instances, {len(registers):,} registers "
          f"without spares")
    print(f"constant registers: {len(constant):,} registers with a constant data input, "
          f"{ties_for_registers:,} tie cells that drive only them")
    width = max([len(group) for group in groups] + [len("Register group")])
    print(f"{'Register group':<{width}}  Registers")
    for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        print(f"{group:<{width}}  {count:>9,}")


if __name__ == "__main__":
    main()
