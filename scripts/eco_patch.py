#!/usr/bin/env python3
# Functional ECO patch from a routed netlist and a resynthesized one

import argparse
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

from pysat.solvers import Cadical153

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
FLOP = re.compile(r"^(DFFHQNx\d|SDFHx\d)_ASAP7_75t_\w+$")
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


# Liberty functions
def liberty_files():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    names = sorted(os.listdir(lib_dir))
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = [n for n in names if n.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm_")]
            if not found:
                raise SystemExit(f"eco patch: no {group} {vt} SS Liberty in {lib_dir}")
            files.append(os.path.join(lib_dir, found[0]))
    return files


def read_functions(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def parse_function(text):
    """Liberty function as a tree of ('and'|'or'|'xor', [terms]), ('not', term), ('pin', name) or ('const', 0|1)."""
    tokens = TOKENS.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = expr_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def expr_and():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def expr_xor():
        terms = [expr_and()]
        while peek() == "^":
            take()
            terms.append(expr_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expr_or():
        terms = [expr_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(expr_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expr_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


TOKENS = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!*&+|^()'])")


def compile_function(text):
    """Turn a Liberty function into a Python function of a pin-value dict."""
    tokens = TOKENS.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def expr_and():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def expr_xor():
        terms = [expr_and()]
        while peek() == "^":
            take()
            terms.append(expr_and())
        return " ^ ".join(f"({t})" for t in terms)

    def expr_or():
        terms = [expr_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(expr_xor())
        return " | ".join(f"({t})" for t in terms)

    body = expr_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return eval(f"lambda v: {body}", {"MASK": MASK})


# Simulation of one flat netlist
class Simulation:
    def __init__(self, design, functions, values):
        self.design = design
        self.port_bits = {bit for bit, direction in design.top.port_bits() if direction == "input"}
        self.functions = functions
        self.values = values
        self.cache = {}
        self.compiled = {}

    def source_value(self, net):
        design = self.design
        name = design.net_names[net]
        if design.back_links[net]:
            return ("net", design.back_links[net][0])
        drivers = design.drivers[net]
        if not drivers:
            if name in self.port_bits:
                return ("value", self.values.ports[name])
            return ("value", 0)
        instance, pin = drivers[0]
        master = design.instance_masters[instance]
        inst_name = design.instance_names[instance]
        if FLOP.match(master):
            return ("value", MASK ^ self.values.state(inst_name))
        if not design.library.kind.get(master) == "CORE" or master not in self.functions:
            return ("value", self.values.block(inst_name, pin))
        if master.startswith("ICG"):
            return ("value", self.values.block(inst_name, pin))
        return ("cell", instance, pin)

    def value(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            source = self.source_value(current)
            if source[0] == "value":
                self.cache[current] = source[1]
                stack.pop()
                continue
            if source[0] == "net":
                upstream = source[1]
                if upstream in self.cache:
                    self.cache[current] = self.cache[upstream]
                    stack.pop()
                else:
                    stack.append(upstream)
                continue
            instance, pin = source[1], source[2]
            pins = self.design.instance_pins[instance]
            master = self.design.instance_masters[instance]
            missing = []
            inputs = {}
            for input_pin, nets in pins.items():
                if self.design.library.direction(master, input_pin) == "output":
                    continue
                input_net = nets[0]
                if input_net is None:
                    inputs[input_pin] = 0
                elif input_net in self.cache:
                    inputs[input_pin] = self.cache[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[master][pin])
            self.cache[current] = self.compiled[key](inputs)
            stack.pop()
        return self.cache[net]


class Encoder:
    """Clauses of net functions in one solver, with start points shared between netlists."""

    def __init__(self, functions):
        self.functions = functions
        self.solver = Cadical153()
        self.count = 0
        self.shared = {}
        self.trees = {}
        self.true = self.new_var()
        self.solver.add_clause([self.true])
        self.checks = 0

    def new_var(self):
        self.count += 1
        return self.count

    def start(self, key):
        if key not in self.shared:
            self.shared[key] = self.new_var()
        return self.shared[key]

    def tree(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.tree(tree[1], pins)
        terms = [self.tree(t, pins) for t in tree[1]]
        out = self.new_var()
        add = self.solver.add_clause
        if kind == "and":
            for t in terms:
                add([-out, t])
            add([out] + [-t for t in terms])
        elif kind == "or":
            for t in terms:
                add([out, -t])
            add([-out] + terms)
        else:
            current = terms[0]
            for t in terms[1:]:
                joined = self.new_var()
                add([-joined, current, t])
                add([-joined, -current, -t])
                add([joined, -current, t])
                add([joined, current, -t])
                current = joined
            out = current
        return out

    def cell(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.functions[master][pin])
        return self.tree(self.trees[key], inputs)

    def equal(self, first, second):
        """True when two literals are equal for every start state."""
        self.checks += 1
        differ = self.new_var()
        add = self.solver.add_clause
        add([-differ, first, second])
        add([-differ, -first, -second])
        return not self.solver.solve(assumptions=[differ])


class Literals:
    """Solver literal of each net of one netlist, made on demand."""

    def __init__(self, simulation, encoder, held):
        self.simulation = simulation
        self.encoder = encoder
        self.held = held
        self.cache = {}

    def literal(self, net):
        sim = self.simulation
        design = sim.design
        encoder = self.encoder
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            name = design.net_names[current]
            if design.back_links[current]:
                upstream = design.back_links[current][0]
                if upstream in self.cache:
                    self.cache[current] = self.cache[upstream]
                    stack.pop()
                else:
                    stack.append(upstream)
                continue
            drivers = design.drivers[current]
            if not drivers:
                if name in sim.port_bits:
                    if name in self.held:
                        value = encoder.true if self.held[name] else -encoder.true
                    else:
                        value = encoder.start(("port", name))
                else:
                    value = -encoder.true
                self.cache[current] = value
                stack.pop()
                continue
            instance, pin = drivers[0]
            master = design.instance_masters[instance]
            inst_name = design.instance_names[instance]
            if FLOP.match(master):
                self.cache[current] = -encoder.start(("state", register_key(inst_name)))
                stack.pop()
                continue
            if design.library.kind.get(master) != "CORE" or master not in sim.functions or master.startswith("ICG"):
                self.cache[current] = encoder.start(("block", f"{inst_name}/{pin}"))
                stack.pop()
                continue
            inputs = {}
            missing = []
            for input_pin, nets in design.instance_pins[instance].items():
                if design.library.direction(master, input_pin) == "output":
                    continue
                input_net = nets[0]
                if input_net is None:
                    inputs[input_pin] = -encoder.true
                elif input_net in self.cache:
                    inputs[input_pin] = self.cache[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            self.cache[current] = encoder.cell(master, pin, inputs)
            stack.pop()
        return self.cache[net]


class StartValues:
    """The same random value for a port, a register or a block pin in both netlists."""

    def __init__(self, seed, held):
        self.seed = seed
        self.ports = _KeyedValues(seed, "port", held)
        self.states = _KeyedValues(seed, "state", {})
        self.blocks = _KeyedValues(seed, "block", {})

    def __getitem__(self, key):
        return getattr(self, key)

    def state(self, name):
        return self.states[register_key(name)]

    def block(self, name, pin):
        return self.blocks[f"{name}/{pin}"]


class _KeyedValues(dict):
    def __init__(self, seed, kind, held):
        super().__init__()
        self.seed = seed
        self.kind = kind
        self.held = held

    def __contains__(self, key):
        return True

    def __missing__(self, key):
        if key in self.held:
            value = MASK if self.held[key] else 0
        else:
            value = random.Random(f"{self.seed}:{self.kind}:{key}").getrandbits(WIDTH)
        self[key] = value
        return value


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"eco patch: cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def register_key(name):
    return name.replace("\\", "")


def load(path, top, library):
    modules = netlist.read_verilog([path])
    return netlist.FlatDesign(modules, top, library)


# Changed points and the cones behind them
def compare_points(new, old):
    """(kind, name, pin, new net, old net or None) for every point that both netlists must agree on."""
    old_instances = {register_key(n): i for i, n in enumerate(old.instance_names)}
    points = []
    for instance, name in enumerate(new.instance_names):
        master = new.instance_masters[instance]
        key = register_key(name)
        if FLOP.match(master):
            data_pins = ["D"]
        elif master.startswith("ICG"):
            data_pins = ["ENA"]
        elif new.library.kind.get(master) == "BLOCK":
            data_pins = [p for p, nets in new.instance_pins[instance].items()
                         if new.library.direction(master, p) == "input" and p not in ("clk",)]
        else:
            continue
        for pin in data_pins:
            nets = new.instance_pins[instance].get(pin) or []
            old_nets = []
            if key in old_instances:
                old_nets = old.instance_pins[old_instances[key]].get(pin) or []
            for index, net in enumerate(nets):
                if net is None:
                    continue
                label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                old_net = old_nets[index] if index < len(old_nets) else None
                kind = "register" if FLOP.match(master) else ("gate" if master.startswith("ICG") else "block")
                points.append((kind, name, label, net, old_net))
    for bit, direction in new.top.port_bits():
        if direction != "output" or bit.startswith("scan_out"):
            continue
        if bit in new.net_index:
            points.append(("port", bit, None, new.net_index[bit], old.net_index.get(bit)))
    return points


def main():
    parser = argparse.ArgumentParser(description="copy the changed cones of a resynthesized netlist into a routed one")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", default="bfu")
    parser.add_argument("--lef", nargs="+", required=True, help="block LEF files besides the kit's")
    parser.add_argument("--hold", default="scan_en=0", help="ports held at a value, NAME=0|1,...")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--gate-cell", default="ICGx4_ASAP7_75t_SL", help="master of a copied clock gate")
    parser.add_argument("--out", required=True, help="patch record (JSON)")
    parser.add_argument("--tcl", required=True, help="patch commands for the layout session")
    parser.add_argument("--except-list", help="TOML list of the routed cells that the patch removes")
    args = parser.parse_args()

    library = netlist.CellLibrary(netlist.kit_lef_files() + args.lef)
    functions = read_functions(liberty_files())
    held = {}
    for item in filter(None, args.hold.split(",")):
        name, value = item.split("=")
        held[name] = int(value)
    print("eco patch: reading netlists")
    old = load(args.old, args.top, library)
    new = load(args.new, args.top, library)
    values = StartValues(1, held)
    old_sim = Simulation(old, functions, values)
    new_sim = Simulation(new, functions, values)

    # Compare every register input, clock gate enable, block input and output port
    # Equal values under random states only propose equality, so the solver decides each such point.
    encoder = Encoder(functions)
    old_literals = Literals(old_sim, encoder, held)
    new_literals = Literals(new_sim, encoder, held)
    points = compare_points(new, old)
    changed = []
    proved = 0
    for kind, name, pin, new_net, old_net in points:
        if old_net is None or new_sim.value(new_net) != old_sim.value(old_net):
            changed.append((kind, name, pin, new_net, old_net))
        elif not encoder.equal(new_literals.literal(new_net), old_literals.literal(old_net)):
            changed.append((kind, name, pin, new_net, old_net))
        else:
            proved += 1
    print(f"eco patch: {len(points)} points compared, {proved} proved equal, {len(changed)} changed")
    for kind, name, pin, _, old_net in changed[:60]:
        print(f"eco patch:   {kind} {name} {pin or ''}{' (new)' if old_net is None else ''}")

    # Index the routed design's nets by value
    # A constant net matches only a constant, because rare functions look constant under random values.
    by_value = defaultdict(list)
    old_ports = {bit for bit, _ in old.top.port_bits()}
    for net in range(len(old.net_names)):
        if not old.drivers[net] and not old.back_links[net] and old.net_names[net] not in old_ports:
            continue
        value = old_sim.value(net)
        if value in (0, MASK):
            continue
        drivers = old.drivers[net]
        master = old.instance_masters[drivers[0][0]] if drivers else ""
        if master.startswith("ICG") or (drivers and old.library.kind.get(master) != "CORE"
                                        and not old.library.kind.get(master) == "BLOCK"):
            continue
        rank = 1 if master.startswith(("BUF", "HB")) else 0
        by_value[value].append((rank, net))
    for value in by_value:
        by_value[value].sort()

    # Copy each changed cone back to nets that the routed design has
    new_cells = {}
    net_refs = {}
    order = []
    old_instances = {register_key(n): i for i, n in enumerate(old.instance_names)}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        value = new_sim.value(net)
        for _, candidate in by_value.get(value, [])[:8]:
            if encoder.equal(new_literals.literal(net), old_literals.literal(candidate)):
                ref = {"old": old.net_names[candidate]}
                net_refs[net] = ref
                return ref
        name = new.net_names[net]
        if not new.drivers[net] and not new.back_links[net]:
            if name in dict(new.top.port_bits()):
                ref = {"old": name}
                net_refs[net] = ref
                return ref
            raise SystemExit(f"eco patch: net {name} has no driver in the new netlist")
        if new.back_links[net]:
            ref = reference(new.back_links[net][0])
            net_refs[net] = ref
            return ref
        instance, pin = new.drivers[net][0]
        master = new.instance_masters[instance]
        if master.startswith("ICG") or (new.library.kind.get(master) == "BLOCK"):
            raise SystemExit(f"eco patch: the cone reaches {new.instance_names[instance]} ({master}), "
                             "which the patch does not copy")
        ref = {"new": f"{args.prefix}_net_{len(net_refs)}"}
        net_refs[net] = ref
        copy_cell(instance)
        return ref

    def copy_cell(instance):
        if instance in new_cells:
            return
        name = new.instance_names[instance]
        master = new.instance_masters[instance]
        cell = {"source": name, "master": master, "pins": {}}
        new_cells[instance] = cell
        if FLOP.match(master):
            base = FLOP.match(master).group(1)
            cell["name"] = register_key(name)
            cell["master"] = master.replace(base, SCAN_TWIN.get(base, base))
            cell["register"] = True
        elif master.startswith("ICG"):
            cell["name"] = register_key(name)
            cell["master"] = args.gate_cell
            cell["gate"] = True
        else:
            cell["name"] = f"{args.prefix}_cell_{len(order)}"
        order.append(instance)
        for pin, nets in new.instance_pins[instance].items():
            net = nets[0]
            if net is None:
                continue
            direction = new.library.direction(master, pin)
            if direction == "output":
                if net not in net_refs:
                    net_refs[net] = {"new": f"{args.prefix}_net_{len(net_refs)}"}
                cell["pins"][pin] = net_refs[net]
            elif pin in new.library.clock_pins.get(master, ()):
                cell["pins"][pin] = clock_reference(net, "gate" if master.startswith("ICG") else "register")
            elif pin == "SE" and new.net_names[net] in held:
                cell["pins"][pin] = {"scan": new.net_names[net]}
            else:
                cell["pins"][pin] = reference(net)

    # A clock pin joins a copied gate's output, or else a leaf of the routed tree next to a peer on the same clock
    def clock_reference(net, kind):
        while new.back_links[net]:
            net = new.back_links[net][0]
        drivers = new.drivers[net]
        if drivers:
            instance = drivers[0][0]
            if new.instance_masters[instance].startswith("ICG") \
                    and register_key(new.instance_names[instance]) not in old_instances:
                copy_cell(instance)
                return net_refs[net]
        return {"clock": f"{new.net_names[net]}|{kind}"}

    rewire = []
    for kind, name, pin, new_net, old_net in changed:
        if kind in ("register", "gate") and register_key(name) not in old_instances:
            instance = new.instance_index(name) if hasattr(new, "instance_index") else new.instance_names.index(name)
            copy_cell(instance)
            continue
        if kind in ("port", "block") or old_net is None:
            raise SystemExit(f"eco patch: {kind} {name} {pin or ''} changed, which the patch does not handle")
        instance = old_instances[register_key(name)]
        rewire.append({"inst": old.instance_names[instance], "pin": pin, "net": reference(new_net),
                       "was": old.net_names[old_net]})

    # Drop routed cells that no longer drive anything
    moved_pins = {(r["inst"], r["pin"]) for r in rewire}
    loads = defaultdict(int)
    for net in range(len(old.net_names)):
        loads[net] = len([s for s in old.sinks[net] if (old.instance_names[s[0]], s[1]) not in moved_pins])
        loads[net] += len(old.links[net])
        if old.net_names[net] in old_ports:
            loads[net] += 1
    used_old = {ref["old"] for cell in new_cells.values() for ref in cell["pins"].values() if "old" in ref}
    used_old |= {r["net"]["old"] for r in rewire if "old" in r["net"]}
    removed = []
    queue = [old.net_index[r["was"]] for r in rewire]
    seen_removed = set()
    while queue:
        net = queue.pop()
        if loads[net] > 0 or old.net_names[net] in used_old:
            continue
        for instance, _ in old.drivers[net]:
            master = old.instance_masters[instance]
            if instance in seen_removed or FLOP.match(master) or master.startswith("ICG") \
                    or old.library.kind.get(master) != "CORE":
                continue
            outputs = old.outputs(instance)
            if any(loads[o] > 0 or old.net_names[o] in used_old for o in outputs):
                continue
            seen_removed.add(instance)
            removed.append(old.instance_names[instance])
            for input_net in old.inputs(instance):
                loads[input_net] -= 1
                queue.append(input_net)

    cells = [new_cells[i] for i in order]
    registers = [c for c in cells if c.get("register")]
    kinds = defaultdict(int)
    for cell in cells:
        kinds[cell["master"]] += 1
    patch = {
        "changed": [{"kind": k, "name": n, "pin": p, "new": o is None} for k, n, p, _, o in changed],
        "cells": cells,
        "rewire": rewire,
        "remove": removed,
        "counts": {"cells": len(cells), "registers": len(registers), "rewired_pins": len(rewire),
                   "removed": len(removed), "by_master": dict(sorted(kinds.items()))},
    }
    # Name the routed registers and gates on each clock net that a new cell joins
    wanted = {ref["clock"] for cell in cells for ref in cell["pins"].values() if "clock" in ref}
    clock_peers = defaultdict(list)
    for instance, name in enumerate(new.instance_names):
        master = new.instance_masters[instance]
        kind = "gate" if master.startswith("ICG") else ("register" if FLOP.match(master) else None)
        if kind is None or register_key(name) not in old_instances:
            continue
        clock_net = new.instance_pins[instance].get("CLK", [None])[0]
        if clock_net is None:
            continue
        while new.back_links[clock_net]:
            clock_net = new.back_links[clock_net][0]
        key = f"{new.net_names[clock_net]}|{kind}"
        if key in wanted:
            clock_peers[key].append(old.instance_names[old_instances[register_key(name)]])
    for key in wanted:
        if not clock_peers.get(key):
            raise SystemExit(f"eco patch: no routed {key.split('|')[1]} shares clock net {key.split('|')[0]}")
    patch["clock_peers"] = dict(clock_peers)

    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    if args.except_list:
        with open(args.except_list, "w") as handle:
            handle.write("# Generated by scripts/eco_patch.py: routed cells that the patch leaves without a load\n")
            handle.write("removed = [\n")
            for index in range(0, len(removed), 8):
                handle.write("    " + ", ".join(f'"{name}"' for name in sorted(removed)[index:index + 8]) + ",\n")
            handle.write("]\n")
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py\n")
        for clock, peers in patch["clock_peers"].items():
            handle.write(f"eco_peers {tcl_word(clock)} {{{' '.join(tcl_word(p) for p in peers)}}}\n")
        for name in removed:
            handle.write(f"eco_remove {tcl_word(name)}\n")
        for cell in cells:
            pins = []
            for pin, ref in cell["pins"].items():
                (kind, value), = ref.items()
                pins.append(f"{pin} {kind} {tcl_word(value)}")
            handle.write(f"eco_cell {tcl_word(cell['name'])} {cell['master']} {{{' '.join(pins)}}}\n")
        for item in rewire:
            (kind, value), = item["net"].items()
            handle.write(f"eco_rewire {tcl_word(item['inst'])} {item['pin']} {kind} {tcl_word(value)}\n")
    print(f"eco patch: {encoder.checks} solver checks")
    print(f"eco patch: {len(cells)} cells to add ({len(registers)} registers), "
          f"{len(rewire)} pins to rewire, {len(removed)} cells left without a load")
    for master, count in sorted(kinds.items()):
        print(f"eco patch:   {count:5d} {master}")


if __name__ == "__main__":
    main()
