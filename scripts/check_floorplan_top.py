#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import re
import sys

CHANNEL_LIMIT = 12.0
ASPECT_TARGET = 2.2
ASPECT_TOLERANCE = 0.05
TOP_LAYER = 7


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lane_size(path):
    for line in open(path):
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"check_floorplan_top: no SIZE in {path}")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "groups": {}, "regions": {}}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    statements = []
    pending = ""
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not pending:
            section = None
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "GROUPS", "REGIONS", "SPECIALNETS") and not pending:
            section = words[0]
            continue
        if section is None:
            continue
        pending += " " + line.strip()
        if pending.rstrip().endswith(";"):
            statements.append((section, " ".join(pending.rstrip()[:-1].split())))
            pending = ""
    for section, statement in statements:
        if not statement.startswith("- "):
            continue
        words = statement[2:].split(" ")
        name = words[0].replace("\\", "")
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[1],
                "status": place.group(1) if place else "UNPLACED",
                "x": float(place.group(2)) / units if place else None,
                "y": float(place.group(3)) / units if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
                "x": float(place.group(1)) / units if place else None,
                "y": float(place.group(2)) / units if place else None,
            }
        elif section == "NETS":
            design["nets"][name] = [tuple(pair.replace("\\", "").split()) for pair in re.findall(r"\( ([^()]+) \)", statement)]
        elif section == "GROUPS":
            region = re.search(r"\+ REGION (\w+)", statement)
            members = [word for word in words[1:] if word != "+"]
            members = members[:members.index("REGION")] if "REGION" in members else members
            design["groups"][name] = {"members": [member.replace("\\", "") for member in members],
                                      "region": region.group(1) if region else None}
        elif section == "REGIONS":
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            design["regions"][name] = [[float(value) / units for value in box] for box in boxes]
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS " if passed else "FAIL ") + message)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    print(f"check_floorplan_top: reading {args.def_file}", flush=True)
    settings = read_settings(args.settings)
    lane_width, lane_height = read_lane_size(args.lane_lef)
    design = read_def(args.def_file)
    components = design["components"]
    pins = design["pins"]
    checker = Checker()
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0

    # Outline
    aspect = die_width / die_height
    checker.check(abs(aspect / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE,
                  f"outline {die_width:.3f} x {die_height:.3f} um, {aspect:.2f}:1 (target about {ASPECT_TARGET}:1)")

    # Lanes: index, row, column and orientation
    lanes = {}
    for name, component in components.items():
        if component["master"] == "bfu_lane":
            match = re.search(r"u_lane_(\d+)$", name)
            checker.check(match is not None, f"lane instance {name} has an index")
            if match:
                lanes[int(match.group(1))] = component
    checker.check(sorted(lanes) == list(range(8)), f"lanes 0 to 7 present ({len(lanes)} found)")
    if sorted(lanes) != list(range(8)):
        return 1
    for index, lane in sorted(lanes.items()):
        row, column = divmod(index, 4)
        wanted = "N" if row == 0 else "FS"
        checker.check(lane["status"] in ("FIXED", "FIRM") and lane["orient"] == wanted,
                      f"lane {index} is fixed in {lane['orient']} (row {row} wants {wanted})")
    for row in range(2):
        ys = {lanes[4 * row + column]["y"] for column in range(4)}
        checker.check(len(ys) == 1, f"row {row} lanes share one y")
        for column in range(3):
            west = lanes[4 * row + column]
            east = lanes[4 * row + column + 1]
            gap = east["x"] - (west["x"] + lane_width)
            checker.check(0 < gap <= CHANNEL_LIMIT, f"channel between lanes {4 * row + column} and {4 * row + column + 1}: {gap:.3f} um")
    middle = lanes[0]["y"] - (lanes[4]["y"] + lane_height)
    checker.check(0 < middle <= CHANNEL_LIMIT and lanes[0]["y"] > lanes[4]["y"], f"middle channel: {middle:.3f} um, north row above south row")
    for row in range(2):
        east_strip = die_x1 - (lanes[4 * row + 3]["x"] + lane_width)
        checker.check(0 < east_strip <= CHANNEL_LIMIT, f"east strip of row {row}: {east_strip:.3f} um")

    # Hub column: fence west of the lanes, with every member inside it
    hub_groups = [group for group in design["groups"].values() if group["region"]]
    checker.check(len(hub_groups) == 1, "one fenced group for the hub")
    hub_box = None
    if hub_groups:
        boxes = design["regions"].get(hub_groups[0]["region"], [])
        checker.check(len(boxes) == 1, "hub region is one rectangle")
        if boxes:
            hub_box = boxes[0]
            west_lane = min(lane["x"] for lane in lanes.values())
            gap = west_lane - hub_box[2]
            checker.check(0 <= gap <= CHANNEL_LIMIT, f"channel between hub and column 0: {gap:.3f} um")
            outside = 0
            members = 0
            for pattern in hub_groups[0]["members"]:
                for name in ([pattern] if pattern in components else []):
                    component = components[name]
                    members += 1
                    if not (hub_box[0] <= component["x"] < hub_box[2] and hub_box[1] <= component["y"] < hub_box[3]):
                        outside += 1
            checker.check(members > 0 and outside == 0, f"{members} hub cells, {outside} outside the column")
            hub_area = (hub_box[2] - hub_box[0]) * (hub_box[3] - hub_box[1])
            print(f"INFO hub column {hub_box[2] - hub_box[0]:.3f} x {hub_box[3] - hub_box[1]:.3f} um ({hub_area:.0f} um2)")

    # Tie cells only in the channels and the east strip
    tie_master = settings.get("tie_master", "TIELOx1_ASAP7_75t_R")
    lane_boxes = [(lane["x"], lane["y"], lane["x"] + lane_width, lane["y"] + lane_height) for lane in lanes.values()]
    misplaced = 0
    ties = 0
    for name, component in components.items():
        if component["master"] != tie_master or not name.startswith("tie_low"):
            continue
        ties += 1
        x, y = component["x"], component["y"]
        inside_lane = any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in lane_boxes)
        inside_hub = hub_box is not None and hub_box[0] <= x < hub_box[2]
        if inside_lane or inside_hub or x is None:
            misplaced += 1
    checker.check(ties > 0 and misplaced == 0, f"{ties} lane tie cells, {misplaced} outside the channels and east strip")

    # Pins: argument north and result south on the west edge, in bit order from the north
    def west_order(names, low, high, label):
        missing = [name for name in names if name not in pins]
        checker.check(not missing, f"{label}: all {len(names)} pins present")
        if missing:
            return
        on_edge = all(abs(pins[name]["x"] - die_x0) < 0.2 for name in names)
        inside = all(low <= pins[name]["y"] <= high for name in names)
        ordered = all(pins[a]["y"] > pins[b]["y"] for a, b in zip(names, names[1:]))
        checker.check(on_edge and inside and ordered, f"{label}: west edge, {low:.1f} to {high:.1f} um, north to south in bit order")

    half = die_y0 + die_height / 2
    west_order(["arg_valid", "arg_ready"] + [f"arg_data[{bit}]" for bit in range(77, -1, -1)], half, die_y1, "argument port")
    west_order(["res_valid", "res_ready"] + [f"res_data[{bit}]" for bit in range(587, -1, -1)], die_y0, half, "result port")

    chains = sorted(int(match.group(1)) for name in pins for match in [re.match(r"scan_in\[(\d+)\]$", name)] if match)
    scan_names = ["scan_en"] + [f"scan_{kind}[{chain}]" for chain in chains for kind in ("in", "out")]
    on_south = all(name in pins and abs(pins[name]["y"] - die_y0) < 0.2 for name in scan_names)
    ordered = on_south and all(pins[a]["x"] < pins[b]["x"] for a, b in zip(scan_names, scan_names[1:]))
    checker.check(len(chains) == 40 and on_south and ordered, f"scan pins: {len(chains)} chains on the south edge, west to east in chain order")

    clock = pins.get("clk")
    corner = clock and abs(clock["y"] - die_y1) < 0.2 and die_x1 - clock["x"] <= CHANNEL_LIMIT
    checker.check(bool(corner), "clk at the northeast corner")

    high_pins = [name for name, pin in pins.items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and int(pin["layer"][1:]) > TOP_LAYER]
    checker.check(not high_pins, f"no signal pin above M{TOP_LAYER} ({len(high_pins)} found)")
    signal_layers = settings.get("signal_layers", "")
    top_signal = int(signal_layers.split("-")[-1][1:]) if "-" in signal_layers else 99
    checker.check(top_signal <= TOP_LAYER, f"signal routing layers {signal_layers}")

    # Scan: hub chains complete and balanced, lane chains passed to their ports
    hub_chains = {}
    for line in open(args.chains):
        chain, name = line.split()
        name = name.replace("\\", "")
        hub_chains.setdefault(int(chain), []).append(name)
    lengths = [len(hub_chains.get(chain, [])) for chain in range(8)]
    # Spare flops stand outside the chains until a fix uses them
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDFH") and not name.startswith("spare_g")}
    listed = [name for names in hub_chains.values() for name in names]
    checker.check(sorted(hub_chains) == list(range(8)) and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
                  f"hub chains 0 to 7 with {min(lengths)} to {max(lengths)} flops")
    checker.check(set(listed) == scan_flops and len(listed) == len(scan_flops),
                  f"every hub scan flop in exactly one chain ({len(listed)} listed, {len(scan_flops)} placed)")
    lane_names = {index: name for name, component in components.items() if component["master"] == "bfu_lane"
                  for index in [int(re.search(r"u_lane_(\d+)$", name).group(1))]}
    pin_nets = {}
    for net_name, pairs in design["nets"].items():
        for pair in pairs:
            pin_nets[pair] = net_name

    # Follow a net through repair buffers, which have pins A and Y
    def buffered(net_name):
        reached = {net_name}
        queue = [net_name]
        while queue:
            for inst, pin in design["nets"].get(queue.pop(), []):
                master = components.get(inst, {}).get("master", "")
                if master.startswith("BUF") and pin in ("A", "Y"):
                    other = pin_nets.get((inst, "Y" if pin == "A" else "A"))
                    if other and other not in reached:
                        reached.add(other)
                        queue.append(other)
        return {pair for name in reached for pair in design["nets"].get(name, [])}

    passed = 0
    for index, lane_name in lane_names.items():
        for chain in range(4):
            port = 8 + 4 * index + chain
            for kind in ("in", "out"):
                net_name = pin_nets.get(("PIN", f"scan_{kind}[{port}]"))
                if net_name and (lane_name, f"scan_{kind}[{chain}]") in buffered(net_name):
                    passed += 1
    checker.check(passed == 64, f"lane chains on their top ports ({passed} of 64 pin pairs)")

    print(f"check_floorplan_top: {'PASS' if checker.failures == 0 else 'FAIL'} ({checker.failures} failed)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
