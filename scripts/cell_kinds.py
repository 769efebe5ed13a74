#!/usr/bin/env python3
# Placed cells by kind

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# Kinds in the order of the tables, with whether they count as placed cells
KINDS = [
    ("synthesized", "Synthesized logic", True),
    ("scan", "Scan flops", True),
    ("gate", "Clock gates", True),
    ("feedthrough", "Feedthrough buffers", True),
    ("clock", "Clock tree", True),
    ("timing", "Setup repair buffers and logic", True),
    ("slew", "Slew and capacitance repair buffers", True),
    ("hold", "Hold buffers", True),
    ("port", "Port buffers", True),
    ("tie", "Tie cells", True),
    ("eco", "ECO cells", True),
    ("unclassified", "Unclassified", True),
    ("spare", "Spares", True),
    ("sram", "SRAMs", False),
    ("lane", "Lane instances", False),
    ("physical", "Taps, fill and decaps", False),
]
LABELS = {kind: label for kind, label, _ in KINDS}
PLACED = {kind for kind, _, counted in KINDS if counted}

# Cell names by kind, as the flow writes them
NAME_RULES = [
    ("spare", re.compile(r"spare_")),
    ("feedthrough", re.compile(r"u_feedthrough\.")),
    ("clock", re.compile(r"clkbuf_|clock_")),
    ("timing", re.compile(r"rebuffer|split|remap|clone|max_length|wire")),
    ("slew", re.compile(r"load_slew")),
    ("hold", re.compile(r"hold")),
    ("port", re.compile(r"port_buffer|input|output|scan_out_|scan_enable_branch")),
    ("eco", re.compile(r"eco")),
]
MASTER_RULES = [
    ("scan", re.compile(r"SDFH")),
    ("gate", re.compile(r"ICG")),
    ("tie", re.compile(r"TIE")),
]
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")
SRAM = re.compile(r"fakeram")
LANE = "bfu_lane"

# Name shapes of synthesized cells, used when no netlist is given
GENERATED = re.compile(r"_\d+_$")
HIERARCHICAL = re.compile(r"[ug]_\w*[.\[]")

# Share of unclassified cells, or of netlist cells of another function, that fails the check
LIMIT_PCT = 0.5

VERILOG_KEYWORDS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
DRIVE = re.compile(r"(x[0-9p]+f?)?_ASAP7\w*$")


class InputError(Exception):
    pass


def progress(message):
    print(f"cell kinds: {message}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def family(master):
    """Logic function of a master, so that resized, re-thresholded and scan-swapped cells compare equal."""
    base = DRIVE.sub("", master)
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base in ("INV", "CKINVDC"):
        return "INV"
    if base in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "BUF"
    return base


def read_def(path):
    """Design name and placed components (name, master) of a DEF."""
    progress(f"reading {path}")
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = None
    expected = None
    components = []
    unplaced = []
    statement = ""
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if expected is None:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: cannot read the component count")
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement = f"{statement} {line.strip()}".strip()
            if not statement.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 4 or fields[0] != "-":
                raise InputError(f"{path}:{number}: cannot read component line: {line.strip()}")
            if not {"PLACED", "FIXED", "COVER"} & set(fields):
                unplaced.append(plain(fields[1]))
            components.append((plain(fields[1]), fields[2]))
        else:
            if expected is None:
                raise InputError(f"{path} has no COMPONENTS section")
            raise InputError(f"{path} ends inside its COMPONENTS section")
    if len(components) != expected:
        raise InputError(f"{path} lists {len(components)} components against a count of {expected}")
    progress(f"{design}: {len(components):,} components")
    return design, components, unplaced


def read_netlist(path, module=None):
    """Leaf instances (name to master) of one module of a flat netlist."""
    progress(f"reading {path}")
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    modules = {}
    current = None
    in_comment = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            stripped = text.strip()
            if in_comment:
                in_comment = "*/" not in stripped
                continue
            if not stripped or stripped.startswith("//"):
                continue
            if stripped.startswith("/*"):
                in_comment = "*/" not in stripped
                continue
            if text.startswith("module "):
                current = re.match(r"module\s+([\w$]+)", text).group(1)
                modules[current] = {}
                continue
            if stripped == "endmodule":
                current = None
                continue
            if current is None or text.startswith("    ") or stripped in (");", ")"):
                continue
            if stripped.split()[0].rstrip(";") in VERILOG_KEYWORDS:
                continue
            match = INSTANCE.match(stripped)
            if not match:
                raise InputError(f"{path}:{number}: cannot read netlist line: {stripped}")
            modules[current][match.group(2).lstrip("\\")] = match.group(1)
    if not modules:
        raise InputError(f"{path} holds no module")
    if module is None:
        if len(modules) != 1:
            raise InputError(f"{path} holds {len(modules)} modules, name the design's")
        module = next(iter(modules))
    if module not in modules:
        raise InputError(f"{path} has no module {module}")
    progress(f"{module}: {len(modules[module]):,} instances in the netlist")
    return modules[module]


def classify(name, master, netlist=None):
    if master == LANE:
        return "lane"
    if SRAM.match(master):
        return "sram"
    if PHYSICAL.match(master):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    for kind, pattern in MASTER_RULES:
        if pattern.match(master):
            return kind
    for kind, pattern in NAME_RULES:
        if pattern.match(name):
            return kind
    if netlist is not None:
        return "synthesized" if name in netlist else "unclassified"
    if GENERATED.match(name) or HIERARCHICAL.match(name):
        return "synthesized"
    return "unclassified"


def mismatched(cells, netlist):
    """Synthesized cells whose layout master has another function than the netlist's."""
    found = []
    for name, master, kind in cells:
        if kind in ("synthesized", "scan", "gate") and name in netlist:
            if family(master) != family(netlist[name]):
                found.append((name, netlist[name], master))
    return found


def table(headers, lines):
    widths = [max(len(str(row[column])) for row in [headers] + lines) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in lines:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="count the placed cells of one level by kind")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of the level")
    parser.add_argument("--netlist", help="synthesized netlist of the same level")
    parser.add_argument("--report", help="sign-off report.json whose placed_cells the count must equal")
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()

    # Read the layout and the netlist
    try:
        design, components, unplaced = read_def(args.def_file)
        netlist = read_netlist(args.netlist, design) if args.netlist else None
        report = None
        if args.report:
            progress(f"reading {args.report}")
            with open(args.report) as handle:
                report = json.load(handle)["figures"]["placed_cells"]
    except (InputError, OSError, ValueError, KeyError) as error:
        progress(f"cannot run: {error}")
        return 2
    if netlist is None:
        progress("no netlist given, so synthesized cells are known by their name shape alone")

    # Sort the cells into kinds
    cells = [(name, master, classify(name, master, netlist)) for name, master in components]
    counts = Counter(kind for _, _, kind in cells)
    examples = defaultdict(list)
    for name, master, kind in cells:
        if len(examples[kind]) < args.examples:
            examples[kind].append(f"{name} ({master})")
    placed = sum(counts[kind] for kind in PLACED)
    goal = placed - counts["spare"]

    # Print the table
    lines = []
    for kind, label, counted in KINDS:
        if kind == "unclassified" and not counts[kind]:
            continue
        if not counted and not counts[kind]:
            continue
        share = f"{100.0 * counts[kind] / placed:.2f}" if counted and placed else ""
        lines.append([label, f"{counts[kind]:,}", share])
        if kind == "spare":
            lines.append(["Placed cells", f"{placed:,}", "100.00" if placed else ""])
            lines.append(["Placed cells without taps, fill, decaps and spares", f"{goal:,}", ""])
    print(f"{design}: placed cells by kind")
    print()
    print(table(["Kind", "Cells", "Share (%)"], lines))
    print()

    # Check the counts
    failed = False
    if unplaced:
        progress(f"FAIL {len(unplaced)} components are not placed, such as {', '.join(unplaced[:args.examples])}")
        failed = True
    unclassified_pct = 100.0 * counts["unclassified"] / placed if placed else 100.0
    if counts["unclassified"]:
        progress(f"unclassified: {counts['unclassified']:,} cells ({unclassified_pct:.2f}%), "
                 f"such as {', '.join(examples['unclassified'])}")
    if unclassified_pct > LIMIT_PCT:
        progress(f"FAIL {unclassified_pct:.2f}% of placed cells are unclassified, more than {LIMIT_PCT}%")
        failed = True
    if netlist is not None:
        wrong = mismatched(cells, netlist)
        matched = sum(1 for name, _, kind in cells if kind in ("synthesized", "scan", "gate") and name in netlist)
        wrong_pct = 100.0 * len(wrong) / matched if matched else 100.0
        progress(f"{len(wrong):,} of {matched:,} cells found in the netlist have another function in the layout")
        if wrong_pct > LIMIT_PCT:
            shown = ", ".join(f"{name} ({before} to {after})" for name, before, after in wrong[:args.examples])
            progress(f"FAIL the netlist does not match the layout ({wrong_pct:.1f}%), such as {shown}")
            failed = True
    if report is not None:
        if report == placed:
            progress(f"placed cells equal the sign-off's {report:,}")
        else:
            progress(f"FAIL {placed:,} placed cells against the sign-off's {report:,}")
            failed = True
    if failed:
        return 1
    progress(f"{design}: {goal:,} placed cells without taps, fill, decaps and spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
