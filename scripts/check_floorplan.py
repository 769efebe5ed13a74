#!/usr/bin/env python3
"""Lane floorplan and scan check"""

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

SRAM = "fakeram_256x64"
MAX_UTILIZATION = 0.80
START_UTILIZATION = 0.62
START_TOLERANCE = 0.01


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match and not match.group(2).startswith("["):
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    entry = []
    with opener(path, "rt") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                if words[0] == "-":
                    entry = words
                else:
                    entry += words
                if entry and entry[-1] == ";":
                    store(design, section, entry)
                    entry = []
    return design


def store(design, section, words):
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM")), None)
        place = None
        if status:
            at = words.index(status)
            place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        design["components"][name] = (words[2], place)
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for status in ("FIXED", "PLACED"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]))
        design["pins"][name] = (layer, place)
    else:
        pins = []
        for at, word in enumerate(words):
            if word == "(" and at + 2 < len(words):
                pins.append((words[at + 1].replace("\\", ""), words[at + 2]))
        design["nets"][name] = pins


def bus_width(pins, name):
    """Bits of one lane bus, counted from the DEF's pins."""
    pattern = re.compile(re.escape(name) + r"\[(\d+)\]$")
    return sum(1 for pin in pins if pattern.match(pin))


def link_pins(slot, prefix, result_bits, argument_bits):
    """Signals of one link band, south to north, as the floorplan places them."""
    if prefix == "":
        names = [f"res_data[{bit}]" for bit in range(result_bits)] + ["res_valid"]
        names += [f"arg_data[{bit}]" for bit in range(argument_bits)] + ["arg_valid", "hold", "rst_n"]
        return names
    names = [f"{prefix}res_data[{result_bits * slot + bit}]" for bit in range(result_bits)] + [f"{prefix}res_valid[{slot}]"]
    names += [f"{prefix}arg_data[{argument_bits * slot + bit}]" for bit in range(argument_bits)]
    names += [f"{prefix}arg_valid[{slot}]", f"{prefix}hold[{slot}]", f"{prefix}rst_n[{slot}]"]
    return names


def start_utilization(path, sizes, margin_um):
    """Cell and SRAM area of the floorplan's netlist over its core, taps left out."""
    design = read_def(path)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    margin = round(margin_um * dbu)
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) / dbu / dbu
    area = 0.0
    missing = set()
    for name, (master, place) in design["components"].items():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    return area / core_area, core_area, missing


class Checker:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser(description="Hold the placed lane to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--floorplan-def", required=True, help="the floorplan's DEF, for the starting utilization")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.chains, args.floorplan_def):
        if not os.path.isfile(path):
            print(f"check_floorplan: missing {path}")
            return 1

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes([os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
                           + [os.path.join(kit, f"{SRAM}.lef")])
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    check = Checker()

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = round(float(settings["die_margin"]) * dbu)
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    print(f"check_floorplan: die {(die_x1 - die_x0) / dbu:.3f} x {(die_y1 - die_y0) / dbu:.3f} um")

    # Utilization
    cell_area = 0.0
    macros = []
    unplaced = 0
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            check.expect(False, f"no LEF size for {master} of {name}")
            continue
        width, height = sizes[master]
        if place is None:
            unplaced += 1
        if master == SRAM:
            macros.append((name, place, width, height))
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    utilization = cell_area / core_area
    print(f"check_floorplan: utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core")
    check.expect(unplaced == 0, f"{unplaced} instances unplaced")
    check.expect(utilization <= MAX_UTILIZATION, f"utilization {100 * utilization:.1f}% over {100 * MAX_UTILIZATION:.0f}%")
    start, start_core, missing = start_utilization(args.floorplan_def, sizes, float(settings["die_margin"]))
    print(f"check_floorplan: starting utilization {100 * start:.1f}% of a {start_core:.0f} um2 core")
    check.expect(not missing, f"no LEF size for {sorted(missing)[:3]} in the floorplan")
    check.expect(abs(start - START_UTILIZATION) <= START_TOLERANCE,
                 f"starting utilization {100 * start:.1f}%, expected {100 * START_UTILIZATION:.0f}% within {100 * START_TOLERANCE:.0f} point")

    # SRAM rows, orientation and keep-outs
    check.expect(len(macros) == 16, f"{len(macros)} SRAMs, expected 16")
    # A row edge may sit up to one micron inside the core, where the placer snaps the pins to their tracks
    south = sorted((place[0], name, place) for name, place, width, height in macros
                   if place and core[1] <= place[1] < core[1] + dbu)
    north = sorted((place[0], name, place) for name, place, width, height in macros
                   if place and core[3] - dbu < place[1] + round(height * dbu) <= core[3])
    check.expect(len(south) == 8 and len(north) == 8, f"SRAM rows hold {len(south)} south and {len(north)} north, expected 8 and 8")
    for row_name, row in (("south", south), ("north", north)):
        orientations = [place[2] for x, name, place in row]
        check.expect(orientations == ["FN", "N"] * 4, f"{row_name} SRAM row orientations {orientations}, expected MY then R0 four times")
    halo = round(float(settings["macro_halo"]) * dbu)
    boxes = [(place[0] - halo, place[1] - halo, place[0] + round(width * dbu) + halo, place[1] + round(height * dbu) + halo)
             for name, place, width, height in macros if place]
    inside = 0
    for name, (master, place) in design["components"].items():
        if master == SRAM or place is None or master not in sizes:
            continue
        width, height = sizes[master]
        x1, y1 = place[0] + round(width * dbu), place[1] + round(height * dbu)
        if any(place[0] < box[2] and x1 > box[0] and place[1] < box[3] and y1 > box[1] for box in boxes):
            inside += 1
    check.expect(inside == 0, f"{inside} cells inside SRAM keep-outs")

    # Pin sides, bands and alignment
    layers = settings["pin_layers"].split()
    band_count = int(settings["band_count"])
    step = float(settings["band_step"])
    band_height = int((die_y1 - die_y0) / dbu / band_count / step) * step * dbu
    pins = design["pins"]

    def band_of(y):
        return int((y - die_y0) // band_height)

    def on_edge(name, edge, band):
        layer, place = pins.get(name, (None, None))
        if place is None:
            return check.expect(False, f"pin {name} missing or unplaced")
        x_ok = place[0] <= die_x0 + dbu if edge == "west" else place[0] >= die_x1 - dbu
        return (check.expect(x_ok, f"pin {name} not on the {edge} edge")
                and check.expect(band_of(place[1]) == band, f"pin {name} in band {band_of(place[1])}, expected {band}")
                and check.expect(layer in layers, f"pin {name} on {layer}, expected one of {layers}"))

    result_bits = bus_width(pins, "res_data")
    argument_bits = bus_width(pins, "arg_data")
    link_bits = result_bits + argument_bits + 4
    print(f"check_floorplan: links of {result_bits} result and {argument_bits} argument data bits")
    check.expect(result_bits > 0 and argument_bits > 0, "no link data pins")
    for prefix in ("ftw_", "fte_"):
        check.expect(bus_width(pins, prefix + "res_data") == 3 * result_bits, f"{prefix}res_data is not three slots wide")
        check.expect(bus_width(pins, prefix + "arg_data") == 3 * argument_bits, f"{prefix}arg_data is not three slots wide")
    bands = {("west", 0): link_pins(0, "", result_bits, argument_bits)}
    for slot in range(3):
        bands[("west", slot + 1)] = link_pins(slot, "ftw_", result_bits, argument_bits)
        bands[("east", slot)] = link_pins(slot, "fte_", result_bits, argument_bits)
    for (edge, band), names in bands.items():
        check.expect(len(names) == link_bits, f"band {band} {edge} lists {len(names)} signals")
        for name in names:
            on_edge(name, edge, band)
    misaligned = 0
    for slot in range(3):
        west = bands[("west", slot)]
        for east_name, west_name in zip(bands[("east", slot)], west):
            east_pin, west_pin = pins.get(east_name), pins.get(west_name)
            if east_pin and west_pin and east_pin[1] and west_pin[1]:
                if east_pin[1][1] != west_pin[1][1] or east_pin[0] != west_pin[0]:
                    misaligned += 1
    check.expect(misaligned == 0, f"{misaligned} east pins miss the next lane's west pins")
    for name in ["clk", "scan_en"] + [f"scan_{kind}[{chain}]" for kind in ("in", "out") for chain in range(4)]:
        layer, place = pins.get(name, (None, None))
        if check.expect(place is not None, f"pin {name} missing"):
            check.expect(place[1] <= die_y0 + dbu, f"pin {name} not on the south edge")
            check.expect(layer == settings["south_pin_layer"], f"pin {name} on {layer}")
    check.expect(len(pins) == 4 * link_bits + 3 * link_bits + 10 + 2, f"{len(pins)} pins")

    # Routing layers: signals up to the top signal layer, supply pins on M6
    top = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    high = [name for name, (layer, place) in pins.items() if layer and int(layer.lstrip("M")) > top]
    check.expect(not high, f"pins above M{top}: {high[:3]}")
    for supply in ("VDD", "VSS"):
        check.expect(pins.get(supply, (None,))[0] == "M6", f"supply pin {supply} on {pins.get(supply, (None,))[0]}, expected M6")

    # Scan chains
    chains = defaultdict(list)
    for line in open(args.chains):
        words = line.split()
        if len(words) == 2:
            chains[int(words[0])].append(words[1].replace("\\", ""))
    # Spare flops stand outside the chains until a fix uses them
    flops = {name for name, (master, place) in design["components"].items()
             if master.startswith("SDFH") and not name.startswith("spare_g")}
    plain = [name for name, (master, place) in design["components"].items() if master.startswith("DFF")]
    listed = Counter(name for chain in chains.values() for name in chain)
    print(f"check_floorplan: {len(flops)} scan flops in {len(chains)} chains of {sorted(len(c) for c in chains.values())}")
    check.expect(sorted(chains) == list(range(int(settings["scan_chains"]))), f"chains {sorted(chains)}")
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:2]}")
    check.expect(set(listed) == flops, f"{len(flops - set(listed))} scan flops off the chains, {len(set(listed) - flops)} listed flops missing")
    check.expect(max(listed.values(), default=1) == 1, "a flop stands in two chains")
    lengths = [len(chain) for chain in chains.values()]
    check.expect(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}")
    si_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "SI":
                si_nets[instance] = net
    # Trace each chain head back through repair buffers to its port
    buffer_input = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            master = design["components"].get(instance, ("",))[0]
            if master.startswith("BUF") and pin == "A":
                buffer_input[instance] = net
    net_driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "Y" and instance in buffer_input:
                net_driver[net] = instance
    for chain, members in chains.items():
        head = si_nets.get(members[0])
        for _ in range(20):
            if head not in net_driver:
                break
            head = buffer_input[net_driver[head]]
        check.expect(head is not None and ("PIN", f"scan_in[{chain}]") in design["nets"].get(head, []),
                     f"chain {chain} does not start at scan_in[{chain}]")
        out = [net for net, connections in design["nets"].items() if ("PIN", f"scan_out[{chain}]") in connections]
        drivers = [c for net in out for c in design["nets"][net] if c[1] in ("QN", "Y")]
        check.expect(len(drivers) == 1, f"scan_out[{chain}] has {len(drivers)} drivers")

    for miss in check.misses:
        print(f"check_floorplan: MISS {miss}")
    print(f"check_floorplan: {'FAIL' if check.misses else 'PASS'} ({len(check.misses)} misses)")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
