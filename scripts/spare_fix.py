#!/usr/bin/env python3
# Release 1.3 fix from spare cells

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from eco_patch import (FLOP, Encoder, Literals, Simulation, StartValues, compare_points, liberty_files,  # noqa: E402
                       load, read_functions, register_key)

# Spare masters by the function that the fix asks of them
SPARE_MASTERS = {"nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2", "inv": "INVx2",
                 "buf": "BUFx4"}
INPUT_PINS = {"nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"], "or2": ["A", "B"], "inv": ["A"],
              "buf": ["A"]}
OUTPUT_PIN = "Y"


def fail(message):
    print(f"spare fix: {message}")
    print("spare fix: FAIL")
    sys.exit(1)


class Recipe:
    """The hub's signals that the fix reads, as functions of its registers."""

    def __init__(self, design, encoder):
        self.encoder = encoder
        self.names = {register_key(n): i for i, n in enumerate(design.instance_names)}
        self.pins = {}

    def register(self, vector, index=None):
        base = f"{vector}[{index}]" if index is not None else vector
        for suffix in ("$_DFF_P_", "$_DFFE_PP_", "$_DFFE_PN_"):
            if base + suffix in self.names:
                label = base
                self.pins[label] = self.encoder.start(("state", base + suffix))
                return ("pin", label)
        fail(f"no register {base} in the routed netlist")

    def signals(self):
        def conj(*terms):
            return ("and", list(terms))

        def neg(term):
            return ("not", term)

        rst_d = self.register("u_hub.u_control.rst_d")
        hold_d = self.register("u_hub.u_control.hold_d")
        packet_valid = self.register("u_hub.u_input.packet_valid")
        packet = [self.register("u_hub.u_input.packet", i) for i in range(78)]
        in_flight = [self.register("u_hub.u_dispatch.in_flight", i) for i in range(8)]
        address = packet[68:76]

        def address_is(value):
            return conj(*[address[i] if (value >> i) & 1 else neg(address[i]) for i in range(8)])

        take = conj(packet_valid, neg(hold_d), rst_d, conj(*[neg(bit) for bit in in_flight]))
        # Each signal is searched among the routed nets in true polarity
        return {
            "reset": neg(rst_d),
            "open_slot": conj(packet_valid, neg(hold_d), rst_d),
            "drained": conj(*[neg(bit) for bit in in_flight]),
            "write_kind": conj(packet[77], neg(packet[76])),
            "address_3": address_is(3),
            "register_read": conj(take, packet[77], packet[76]),
            "address_2": address_is(2),
        }


def cone_nets(design, roots, stop, depth):
    """Nets behind the roots through logic cells, up to depth cells, not past a stop net or a register."""
    seen = set(roots)
    frontier = list(roots)
    level = 0
    while frontier and level <= depth:
        following = []
        for net in frontier:
            if net in stop:
                continue
            upstream = list(design.back_links[net])
            for instance, _ in design.drivers[net]:
                master = design.instance_masters[instance]
                if FLOP.match(master) or master.startswith("ICG") or design.library.kind.get(master) != "CORE":
                    continue
                for pin, nets in design.instance_pins[instance].items():
                    if design.library.direction(master, pin) != "output" and nets and nets[0] is not None:
                        upstream.append(nets[0])
            for net_above in upstream:
                if net_above not in seen:
                    seen.add(net_above)
                    following.append(net_above)
        frontier = following
        level += 1
    return seen


def read_places(path):
    """Placed origin of every component of a DEF, in microns, and the master of each spare."""
    places = {}
    masters = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
    return places, masters


def main():
    parser = argparse.ArgumentParser(description="make the release 1.3 change from spare cells and wiring alone")
    parser.add_argument("--old", required=True, help="routed netlist with spare cells")
    parser.add_argument("--new", required=True, help="netlist of the 1.3 RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the places of cells")
    parser.add_argument("--top", default="bfu")
    parser.add_argument("--lef", nargs="+", required=True, help="block LEF files besides the kit's")
    parser.add_argument("--hold", default="scan_en=0", help="ports held at a value, NAME=0|1,...")
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--fanout", type=int, default=12, help="loads on one spare buffer")
    parser.add_argument("--out", required=True, help="fix record (JSON)")
    parser.add_argument("--tcl", required=True, help="fix commands for the layout session")
    args = parser.parse_args()

    library = netlist.CellLibrary(netlist.kit_lef_files() + args.lef)
    functions = read_functions(liberty_files())
    held = {}
    for item in filter(None, args.hold.split(",")):
        name, value = item.split("=")
        held[name] = int(value)
    print("spare fix: reading netlists")
    old = load(args.old, args.top, library)
    new = load(args.new, args.top, library)
    values = StartValues(1, held)
    encoder = Encoder(functions)
    old_literals = Literals(Simulation(old, functions, values), encoder, held)
    new_literals = Literals(Simulation(new, functions, values), encoder, held)
    old_sim = old_literals.simulation
    new_sim = new_literals.simulation

    # Find the changed points
    def changed_points(design, literals):
        sim = literals.simulation
        found = []
        for kind, name, pin, new_net, old_net in compare_points(new, design):
            if old_net is None or new_sim.value(new_net) != sim.value(old_net) \
                    or not encoder.equal(new_literals.literal(new_net), literals.literal(old_net)):
                found.append((kind, name, pin, new_net, old_net))
        return found

    changed = changed_points(old, old_literals)
    print(f"spare fix: {len(changed)} changed points")
    count_points = [c for c in changed if "u_registers.result_count" in c[1] or "u_registers.u_count_gate" in c[1]]
    data_points = [c for c in changed if re.search(r"u_result_fifo\..*entry\[8\]|u_result_fifo\.res_data\[8\]", c[1])]
    other = [c for c in changed if c not in count_points and c not in data_points]
    for kind, name, pin, _, old_net in changed:
        print(f"spare fix:   {kind} {name} {pin or ''} on {old.net_names[old_net] if old_net is not None else '-'}")
    if other:
        fail(f"{len(other)} changed points lie outside the count and the read data's bit 8")
    if not data_points:
        fail("no changed point on bit 8 of the FIFO")

    # Take bit 8 of the write data where it leaves its mux, ahead of the buffers that copy it to each entry
    def buffer_root(net):
        while True:
            if old.back_links[net]:
                net = old.back_links[net][0]
                continue
            drivers = old.drivers[net]
            if not drivers or not old.instance_masters[drivers[0][0]].startswith(("BUF", "HB")):
                return net
            net = old.instance_pins[drivers[0][0]]["A"][0]

    entry_roots = sorted({buffer_root(c[4]) for c in data_points if ".g_entry[" in c[1]})
    head_roots = sorted({buffer_root(c[4]) for c in data_points if ".res_data[" in c[1]})
    if len(entry_roots) != 1 or len(head_roots) != 1:
        fail(f"bit 8 of the FIFO has {len(entry_roots)} entry roots and {len(head_roots)} head roots, not one each")
    entry_net = entry_roots[0]

    # Take the head's copy of the write data's bit 8 ahead of its mux, where it has slack to spare
    # ORed after the mux, the term cost the refill path from the FIFO's count 37 ps and its slack.
    entry_literal = old_literals.literal(entry_net)
    head_copies = []
    for net in sorted(cone_nets(old, [head_roots[0]], set(), 8)):
        if buffer_root(net) != net or net == entry_net:
            continue
        if encoder.equal(old_literals.literal(net), entry_literal):
            head_copies.append((net, "true"))
        elif encoder.equal(old_literals.literal(net), -entry_literal):
            head_copies.append((net, "inverted"))
    if len(head_copies) != 1:
        fail(f"{len(head_copies)} copies of the write data's bit 8 in the head's cone, not one")
    head_net, head_polarity = head_copies[0]

    # The entries need no gate of their own where their copy is the head's, through buffers and inverters
    def inverter_root(net):
        while True:
            if old.back_links[net]:
                net = old.back_links[net][0]
                continue
            drivers = old.drivers[net]
            if not drivers or not old.instance_masters[drivers[0][0]].startswith(("BUF", "HB", "INV")):
                return net
            net = old.instance_pins[drivers[0][0]]["A"][0]

    entry_follows_head = inverter_root(entry_net) == head_net
    print(f"spare fix: bit 8 of the entries on {old.net_names[entry_net]}, {len(old.sinks[entry_net])} loads")
    print(f"spare fix: bit 8 of the head's refill on {old.net_names[head_net]} ({head_polarity}), "
          f"{len(old.sinks[head_net])} loads, the entries' copy {'after' if entry_follows_head else 'apart from'} it")

    # Find the routed nets of the recipe's signals
    recipe = Recipe(old, encoder)
    targets = {name: encoder.tree(tree, recipe.pins) for name, tree in recipe.signals().items()}
    search_roots = [c[4] for c in changed]
    for instance, name in enumerate(old.instance_names):
        if name.startswith("u_hub") and old.instance_masters[instance].startswith("ICG"):
            search_roots.append(old.instance_pins[instance]["ENA"][0])
        # UNIT_INFO's set bits 3 and 9 decode a read of address 2 already
        if re.search(r"u_result_fifo\.(g_entry\[0\]\.entry|res_data)\[(3|9)\]", register_key(name)):
            search_roots.append(old.instance_pins[instance]["D"][0])
    candidates = cone_nets(old, search_roots, set(), 14)
    print(f"spare fix: {len(candidates)} candidate nets for {len(targets)} signals")
    places, masters = read_places(args.def_path)
    found = {name: [] for name in targets}
    inverse = {name: [] for name in targets}
    for net in sorted(candidates):
        literal = old_literals.literal(net)
        for name, target in targets.items():
            if encoder.equal(literal, target):
                found[name].append(net)
            elif encoder.equal(literal, -target):
                inverse[name].append(net)
    for name in targets:
        print(f"spare fix:   {name}: {len(found[name])} nets, {len(inverse[name])} inverted "
              f"({', '.join(old.net_names[n] for n in found[name][:4])})")
        if not found[name]:
            fail(f"no routed net carries {name}")

    def net_place(net):
        points = [places[register_key(old.instance_names[i])] for i, _ in old.drivers[net] + old.sinks[net]
                  if register_key(old.instance_names[i]) in places]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Collect the reset pins in the cone of the count's registers
    # The clock gate's enable is left out: its cone shares gates with the FIFO's write data, whose paths
    # would then carry the clear, so the enable gets the clear on a gate of its own.
    gate_points = [c for c in count_points if c[0] == "gate"]
    register_points = [c for c in count_points if c[0] == "register"]
    if len(gate_points) != 1:
        fail(f"{len(gate_points)} changed clock gate enables in the count, not one")
    enable_net = gate_points[0][4]
    reset_nets = set(found["reset"]) | set(inverse["reset"])
    count_cone = cone_nets(old, [c[4] for c in register_points], reset_nets, 40)
    reset_loads = {"true": [], "inverted": []}
    for net in count_cone - reset_nets:
        for instance, _ in old.drivers[net]:
            master = old.instance_masters[instance]
            for pin, nets in old.instance_pins[instance].items():
                if old.library.direction(master, pin) == "output" or not nets or nets[0] not in reset_nets:
                    continue
                polarity = "true" if nets[0] in found["reset"] else "inverted"
                reset_loads[polarity].append((instance, pin, nets[0]))
    print(f"spare fix: count cone of {len(count_cone)} nets, reset pins: {len(reset_loads['true'])} true, "
          f"{len(reset_loads['inverted'])} inverted")
    if not reset_loads["true"] and not reset_loads["inverted"]:
        fail("the count's cone reads no reset net")

    # Pick the nearest net of each signal to the count or the FIFO
    count_place = net_place(count_points[0][4])
    data_place = net_place(entry_net)

    # Prefer a signal's earliest copy, the fewest buffers and inverters from its register, then the nearest
    # The reset reaches the count's cone after six buffers and inverters, too late for two more gates.
    def stages_from_register(net):
        stages = 0
        while True:
            if old.back_links[net]:
                net = old.back_links[net][0]
                continue
            drivers = old.drivers[net]
            if not drivers:
                return 1000 + stages
            master = old.instance_masters[drivers[0][0]]
            if FLOP.match(master):
                return stages
            if not master.startswith(("BUF", "HB", "INV")):
                return 1000 + stages
            net = old.instance_pins[drivers[0][0]]["A"][0]
            stages += 1

    def nearest(nets, place):
        def cost(net):
            point = net_place(net)
            distance = abs(point[0] - place[0]) + abs(point[1] - place[1]) if point else 1e9
            return (stages_from_register(net), distance)
        return min(nets, key=cost)

    signal = {name: nearest(found[name], data_place if name in ("register_read", "address_2") else count_place)
              for name in targets}

    # Build clear = open_slot & drained & write_kind & address_3 and run = ~(reset | clear), open the count's
    # clock gate on a clear too, and OR a read of address 2 into bit 8 of the write data and of the head's copy
    gates = [
        ("slot_drained_n", "nand2", ["net:open_slot", "net:drained"]),
        ("write_3_n", "nand2", ["net:write_kind", "net:address_3"]),
        ("clear", "nor2", ["gate:slot_drained_n", "gate:write_3_n"]),
        ("run", "nor2", ["net:reset", "gate:clear"]),
        ("enable", "or2", ["old:enable", "gate:clear"]),
    ]
    if not entry_follows_head or head_polarity == "true":
        gates.append(("info_read", "and2", ["net:register_read", "net:address_2"]))
    if not entry_follows_head:
        gates.append(("entry_8", "or2", ["old:entry", "gate:info_read"]))
    if head_polarity == "true":
        gates.append(("head_8", "or2", ["old:head", "gate:info_read"]))
    else:
        gates.append(("info_read_n", "nand2", ["net:register_read", "net:address_2"]))
        gates.append(("head_8", "and2", ["old:head", "gate:info_read_n"]))
    if reset_loads["true"]:
        gates.append(("reset_or_clear", "or2", ["net:reset", "gate:clear"]))
    moves = []
    for instance, pin, _ in reset_loads["inverted"]:
        moves.append((instance, pin, "run"))
    for instance, pin, _ in reset_loads["true"]:
        moves.append((instance, pin, "reset_or_clear"))
    for instance, pin in old.sinks[enable_net]:
        moves.append((instance, pin, "enable"))
    if not entry_follows_head:
        for instance, pin in old.sinks[entry_net]:
            moves.append((instance, pin, "entry_8"))
    for instance, pin in old.sinks[head_net]:
        moves.append((instance, pin, "head_8"))

    old_nets = {"entry": entry_net, "head": head_net, "enable": enable_net}

    # Split a gate's loads over spare buffers by place
    def split_loads(gate_name):
        loads = [m for m in moves if m[2] == gate_name]
        if len(loads) <= args.fanout:
            return
        loads.sort(key=lambda m: places.get(register_key(old.instance_names[m[0]]), (0, 0)))
        groups = [loads[i:i + args.fanout] for i in range(0, len(loads), args.fanout)]
        for index, group in enumerate(groups):
            buffer_name = f"{gate_name}_buffer_{index}"
            gates.append((buffer_name, "buf", [f"gate:{gate_name}"]))
            for load in group:
                moves[moves.index(load)] = (load[0], load[1], buffer_name)

    for gate_name in ("run", "reset_or_clear", "entry_8", "head_8"):
        split_loads(gate_name)

    # Give each gate the nearest free spare of its kind, loads first
    spares = {name: master for name, master in masters.items() if name.startswith(args.spare_prefix)}
    used = {}
    anchor = {}

    def gate_place(gate_name):
        points = []
        for instance, _, target in moves:
            if target == gate_name:
                key = register_key(old.instance_names[instance])
                if key in places:
                    points.append(places[key])
        for other, _, inputs in gates:
            if f"gate:{gate_name}" in inputs and other in anchor:
                points.append(anchor[other])
        for _, kind, inputs in [g for g in gates if g[0] == gate_name]:
            for source in inputs:
                origin, label = source.split(":")
                if origin == "net":
                    points.append(net_place(signal[label]))
                elif origin == "old":
                    points.append(net_place(old_nets[label]))
                elif label in anchor:
                    points.append(anchor[label])
        points = [p for p in points if p]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    order = [g[0] for g in gates if g[1] == "buf"] + [g[0] for g in reversed(gates) if g[1] != "buf"]
    for gate_name in order:
        kind = next(g[1] for g in gates if g[0] == gate_name)
        place = gate_place(gate_name)
        wanted = SPARE_MASTERS[kind]
        free = [s for s, m in spares.items() if m.startswith(wanted + "_") and s not in used.values()]
        if not free:
            fail(f"no free spare {wanted} for {gate_name}")
        best = min(free, key=lambda s: abs(places[s][0] - place[0]) + abs(places[s][1] - place[1]))
        used[gate_name] = best
        anchor[gate_name] = places[best]

    # Apply the fix to the routed netlist's model, then prove every point against the 1.3 netlist
    spare_index = {register_key(n): i for i, n in enumerate(old.instance_names)}
    gate_nets = {}
    for gate_name, _, _ in gates:
        gate_nets[gate_name] = old.net(f"fix13_{gate_name}")

    def source_net(source):
        origin, label = source.split(":")
        if origin == "net":
            return signal[label]
        if origin == "old":
            return old_nets[label]
        return gate_nets[label]

    def reconnect(instance, pin, net):
        pins = old.instance_pins[instance]
        current = pins.get(pin, [None])[0]
        output = old.library.direction(old.instance_masters[instance], pin) == "output"
        if current is not None:
            table = old.drivers if output else old.sinks
            table[current].remove((instance, pin))
        pins[pin] = [net]
        (old.drivers if output else old.sinks)[net].append((instance, pin))

    for gate_name, kind, inputs in gates:
        instance = spare_index[used[gate_name]]
        for pin, source in zip(INPUT_PINS[kind], inputs):
            reconnect(instance, pin, source_net(source))
        reconnect(instance, OUTPUT_PIN, gate_nets[gate_name])
    for instance, pin, target in moves:
        reconnect(instance, pin, gate_nets[target])
    checked = Literals(Simulation(old, functions, values), encoder, held)
    remaining = changed_points(old, checked)
    print(f"spare fix: after the fix, {len(remaining)} points differ from the 1.3 netlist")
    for kind, name, pin, _, _ in remaining[:10]:
        print(f"spare fix:   still differs: {kind} {name} {pin or ''}")
    if remaining:
        fail("the fix does not make the routed netlist equal to the 1.3 netlist")

    # Write the record and the layout commands
    record = {"signals": {name: old.net_names[net] for name, net in signal.items()},
              "gates": [], "moves": [], "spares_used": {}}
    for gate_name, kind, inputs in gates:
        spare = used[gate_name]
        place = places[spare]
        record["gates"].append({"name": gate_name, "function": kind, "spare": spare, "master": spares[spare],
                                "inputs": [old.net_names[source_net(s)] for s in inputs],
                                "output": f"fix13_{gate_name}", "x_um": place[0], "y_um": place[1]})
        record["spares_used"][SPARE_MASTERS[kind]] = record["spares_used"].get(SPARE_MASTERS[kind], 0) + 1
    for instance, pin, target in moves:
        record["moves"].append({"instance": register_key(old.instance_names[instance]), "pin": pin,
                                "net": f"fix13_{target}"})

    # Measure how far each used spare stands from the cells that its output reaches
    for gate in record["gates"]:
        loads = [places[m["instance"]] for m in record["moves"] if m["net"] == gate["output"] and m["instance"] in places]
        loads += [(g["x_um"], g["y_um"]) for g in record["gates"] if gate["output"] in g["inputs"]]
        distances = [abs(x - gate["x_um"]) + abs(y - gate["y_um"]) for x, y in loads]
        gate["loads"] = len(distances)
        gate["load_distance_max_um"] = round(max(distances), 1) if distances else None
        gate["load_distance_mean_um"] = round(sum(distances) / len(distances), 1) if distances else None
    with open(args.out, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/spare_fix.py: the release 1.3 fix on spare cells\n")
        for gate in record["gates"]:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in zip(INPUT_PINS[gate["function"]], gate["inputs"]))
            handle.write(f"fix_gate {gate['spare']} {{{pins}}} {OUTPUT_PIN} {gate['output']}\n")
        for move in record["moves"]:
            handle.write(f"fix_move {{{move['instance']}}} {move['pin']} {move['net']}\n")
    for gate in record["gates"]:
        print(f"spare fix: {gate['name']} on {gate['spare']} at ({gate['x_um']:.1f}, {gate['y_um']:.1f}) um, "
              f"inputs {', '.join(gate['inputs'])}, {gate['loads']} loads at most {gate['load_distance_max_um']} um "
              f"(mean {gate['load_distance_mean_um']} um)")
    print(f"spare fix: {len(record['gates'])} spares used, {len(record['moves'])} pins moved, "
          f"{encoder.checks} solver checks")
    print("spare fix: PASS")


if __name__ == "__main__":
    main()
