#!/usr/bin/env python3
# Argument and result transport in register stages

import argparse
import os
import sys
import tempfile
import time
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def explore(design, first, stops, end_nets=frozenset()):
    """Register graph from the first registers on, not past the stop registers."""
    successors = {}
    ends = set()
    stack = list(first)
    seen = set(first)
    while stack:
        register = stack.pop()
        if register in stops:
            successors[register] = set()
            continue
        reached, reached_end = design.cone_forward(design.outputs(register), end_nets)
        successors[register] = reached
        if reached_end:
            ends.add(register)
        for target in reached:
            if target not in seen:
                seen.add(target)
                stack.append(target)
    return successors, ends


def components(nodes, successors):
    """Strongly connected components of the register graph, iteratively (Tarjan)."""
    index = {}
    low = {}
    on_stack = set()
    stack = []
    result = {}
    counter = 0
    for root in nodes:
        if root in index:
            continue
        work = [(root, iter(sorted(successors.get(root, ()) & nodes)))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(sorted(successors.get(child, ()) & nodes))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    result[member] = node
                    if member == node:
                        break
    return result


def stage_range(successors, starts, targets):
    """Fewest and most register stages from a start to a target, both counted.

    Registers in a loop are left out: a path through them is control, not transport."""
    predecessors = defaultdict(set)
    for source, targets_of in successors.items():
        for target in targets_of:
            predecessors[target].add(source)
    useful = set()
    queue = deque(target for target in targets if target in successors)
    useful.update(queue)
    while queue:
        node = queue.popleft()
        for source in predecessors[node]:
            if source not in useful:
                useful.add(source)
                queue.append(source)
    nodes = useful & set(successors)
    starts = [start for start in starts if start in nodes]
    if not starts:
        return None

    # Take out register loops, which are control state (counters, pointers, handshakes) and carry no argument
    group = components(nodes, successors)
    members = defaultdict(list)
    for node, leader in group.items():
        members[leader].append(node)
    loops = [sorted(group_members) for group_members in members.values() if len(group_members) > 1]
    looped = {node for group_members in loops for node in group_members}
    nodes = nodes - looped
    members = {node: [node] for node in nodes}
    group = {node: node for node in nodes}
    group_successors = defaultdict(set)
    for node in nodes:
        for target in successors.get(node, ()):
            if target in nodes and target != node:
                group_successors[node].add(target)
    indegree = {leader: 0 for leader in members}
    for leader, targets_of in group_successors.items():
        for target in targets_of:
            indegree[target] += 1
    order = []
    queue = deque(leader for leader in members if indegree[leader] == 0)
    while queue:
        leader = queue.popleft()
        order.append(leader)
        for target in group_successors[leader]:
            indegree[target] -= 1
            if indegree[target] == 0:
                queue.append(target)
    starts = [start for start in starts if start in nodes]

    start_groups = {group[start] for start in starts}
    longest = {leader: (1 if leader in start_groups else None) for leader in members}
    shortest = dict(longest)
    parent = {}
    for leader in order:
        if longest[leader] is None:
            continue
        for target in group_successors[leader]:
            if longest[target] is None or longest[leader] + 1 > longest[target]:
                longest[target] = longest[leader] + 1
                parent[target] = leader
            if shortest[target] is None or shortest[leader] + 1 < shortest[target]:
                shortest[target] = shortest[leader] + 1
    target_groups = {group[target] for target in targets if target in nodes}
    reached = [leader for leader in target_groups if longest[leader] is not None]
    if not reached:
        return None
    worst = max(reached, key=lambda leader: longest[leader])
    path = [worst]
    while path[-1] in parent:
        path.append(parent[path[-1]])
    return {
        "most": longest[worst],
        "fewest": min(shortest[leader] for leader in reached),
        "path": [(leader, len(members[leader])) for leader in reversed(path)],
        "loops": loops,
    }


def lane_instances(design, lane_module):
    names = [path for path, master in design.boundary_master.items() if master == lane_module]
    return sorted(names, key=lambda name: (len(name), name))


def write_bad_case(folder):
    """Top that puts five registers ahead of the lane's own input register."""
    flop = "DFFHQNx1_ASAP7_75t_R"
    top = os.path.join(folder, "bad_top.v")
    lane = os.path.join(folder, "bad_lane.v")
    with open(lane, "w") as handle:
        handle.write("module bfu_lane(clk, arg_data, res_data);\n  input clk;\n  input [0:0] arg_data;\n"
                     "  output [0:0] res_data;\n  wire a;\n  wire b;\n")
        handle.write(f"  {flop} u_in (.CLK(clk), .D(arg_data[0]), .QN(a));\n")
        handle.write(f"  {flop} u_out (.CLK(clk), .D(a), .QN(b));\n")
        handle.write("  INVx1_ASAP7_75t_R u_drive (.A(b), .Y(res_data[0]));\nendmodule\n")
    with open(top, "w") as handle:
        handle.write("module bfu(clk, arg_data, res_data);\n  input clk;\n  input [0:0] arg_data;\n"
                     "  output [0:0] res_data;\n  wire [5:0] s;\n  wire r;\n  wire q;\n")
        handle.write("  assign s[0] = arg_data[0];\n")
        for index in range(5):
            handle.write(f"  {flop} u_stage_{index} (.CLK(clk), .D(s[{index}]), .QN(s[{index + 1}]));\n")
        handle.write("  bfu_lane u_lane_0 (.clk(clk), .arg_data(s[5]), .res_data(r));\n")
        handle.write(f"  {flop} u_capture (.CLK(clk), .D(r), .QN(q));\n")
        handle.write(f"  {flop} u_head (.CLK(clk), .D(q), .QN(res_data[0]));\nendmodule\n")
    return top, lane


def main():
    parser = argparse.ArgumentParser(description="register stages from arg_data to each lane and back to res_data")
    parser.add_argument("--top", help="netlist of the top level")
    parser.add_argument("--lane", help="netlist of the lane")
    parser.add_argument("--top-module", default="bfu")
    parser.add_argument("--lane-module", default="bfu_lane")
    parser.add_argument("--lanes", type=int, default=8, help="lane instances expected")
    parser.add_argument("--limit", type=int, default=4, help="most register stages each way")
    parser.add_argument("--bad-case", action="store_true", help="run on a made-up netlist pair that must fail")
    args = parser.parse_args()

    if args.bad_case:
        folder = tempfile.mkdtemp(prefix="transport_bad_")
        args.top, args.lane = write_bad_case(folder)
        args.lanes = 1
        print(f"transport: bad case in {folder} (six argument stages)")
    if not args.top or not args.lane:
        print("transport: --top and --lane are both needed")
        print("TRANSPORT FAIL: cannot run")
        return 2

    started = time.time()
    try:
        print(f"transport: reading {args.top} and {args.lane}")
        modules = netlist.read_verilog([args.top, args.lane])
        library = netlist.CellLibrary()
        design = netlist.FlatDesign(modules, args.top_module, library)
    except (netlist.NetlistError, OSError) as error:
        print(f"transport: {error}")
        print("TRANSPORT FAIL: cannot run")
        return 2
    registers = sum(1 for index in range(len(design.instance_names)) if design.is_register(index))
    print(f"transport: {len(design.instance_names)} cells, {registers} registers flat ({time.time() - started:.0f} s)")

    lanes = lane_instances(design, args.lane_module)
    problems = []
    if len(lanes) != args.lanes:
        problems.append(f"{len(lanes)} lane instances found, {args.lanes} expected")
    arg_ports = design.port_nets("arg_data")
    res_ports = set(design.port_nets("res_data"))
    if not arg_ports or not res_ports:
        print("transport: the top has no arg_data or res_data port")
        print("TRANSPORT FAIL: cannot run")
        return 2

    # Find each lane's input and output registers at its pins
    inputs = {}
    outputs = {}
    for lane in lanes:
        pins = design.boundary[lane]
        arg_pins = [net for bit, net in pins.items() if bit.startswith("arg_data[")]
        res_pins = [net for bit, net in pins.items() if bit.startswith("res_data[")]
        inputs[lane], _ = design.cone_forward(arg_pins)
        outputs[lane] = design.cone_backward(res_pins)
        print(f"transport: {lane}: {len(inputs[lane])} input registers, {len(outputs[lane])} output registers")
        if not inputs[lane] or not outputs[lane]:
            problems.append(f"{lane}: input or output register not found at its pins")

    # Walk the argument direction, stopping at the lane input registers
    # Registers inside the lanes end a walk, so that no walk runs through a lane's own logic
    prefixes = tuple(lane + "/" for lane in lanes)
    lane_registers = {index for index, name in enumerate(design.instance_names)
                      if name.startswith(prefixes) and design.is_register(index)}
    stops = lane_registers
    first, _ = design.cone_forward(arg_ports)
    successors, _ = explore(design, first, stops)
    print(f"transport: argument side explored, {len(successors)} registers")
    rows = []
    for lane in lanes:
        result = stage_range(successors, first, inputs[lane])
        rows.append(("argument", lane, result))

    # Walk the result direction from each lane's output register to res_data
    for lane in lanes:
        start, _ = design.cone_forward(
            [net for register in outputs[lane] for net in design.outputs(register)], res_ports)
        successors, ends = explore(design, start, lane_registers, frozenset(res_ports))
        result = stage_range(successors, start, ends)
        rows.append(("result", lane, result))
    print(f"transport: result side explored ({time.time() - started:.0f} s)")

    print(f"{'direction':<10} {'lane':<16} {'fewest':>7} {'most':>5}  longest path")
    worst = {"argument": 0, "result": 0}
    loop_sizes = {"argument": [], "result": []}
    for direction, lane, result in rows:
        if result is None:
            problems.append(f"{direction} path of {lane} not found")
            print(f"{direction:<10} {lane:<16} {'-':>7} {'-':>5}  no path")
            continue
        path = " > ".join(design.instance_names[node] for node, _ in result["path"])
        if len(path) > 150:
            path = path[:147] + "..."
        print(f"{direction:<10} {lane:<16} {result['fewest']:>7} {result['most']:>5}  {path}")
        loop_sizes[direction] = [len(loop) for loop in result["loops"]]
        worst[direction] = max(worst[direction], result["most"])
        if result["most"] > args.limit:
            problems.append(f"{direction} transport of {lane} takes {result['most']} stages")

    for direction, sizes in loop_sizes.items():
        if sizes:
            print(f"transport: {direction} side: {len(sizes)} register loop(s) of {sum(sizes)} registers left out as control")
    print(f"transport: argument at most {worst['argument']} stages, result at most {worst['result']}, "
          f"limit {args.limit} ({time.time() - started:.0f} s)")
    if problems:
        for problem in problems:
            print(f"transport: miss: {problem}")
        print(f"TRANSPORT FAIL: {len(problems)} miss(es)")
        return 1
    print(f"TRANSPORT PASS: argument {worst['argument']}, result {worst['result']} stages (limit {args.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
