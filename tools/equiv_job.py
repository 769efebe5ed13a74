#!/usr/bin/env python3
# Equivalence job set-up

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


def current(stage):
    inputs = stage.with_suffix(".inputs")
    odb = stage.with_suffix(".odb")
    if not odb.is_file() or not inputs.is_file():
        return False
    if odb.stat().st_mtime < inputs.stat().st_mtime:
        return False
    for line in inputs.read_text().splitlines():
        digest, _, name = line.partition("  ")
        path = Path(name)
        if not path.is_file():
            return False
        sha = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            return False
    return True


def pick(args):
    # Take the last layout stage whose database matches its recorded inputs
    build = Path(args.build)
    stages = sorted(p.with_suffix("") for p in build.glob("[0-9]_[0-9]_*.inputs"))
    for stage in reversed(stages):
        if current(stage):
            print(stage.with_suffix(".odb"))
            return 0
        print(f"equiv: skip {stage.name}, out of date", file=sys.stderr)
    synth = build / "synth.v"
    if not synth.is_file():
        print(f"equiv: no netlist in {build}", file=sys.stderr)
        return 1
    print(synth)
    return 0


def files(args):
    design = json.loads(Path(args.design).read_text())
    print(" ".join(design["files"]))
    return 0


def strip(args):
    # Turn the named outputs into plain wires in the top module
    text = Path(args.netlist).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        print(f"equiv: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    head_end = text.index(");", start.end())
    body_end = text.find("endmodule", head_end)
    head = text[start.end():head_end]
    body = text[head_end:body_end]
    for port in args.port:
        names = [n.strip() for n in head.split(",")]
        if port not in names:
            print(f"equiv: {args.top} has no port {port}", file=sys.stderr)
            return 1
        head = ",".join(n for n in head.split(",") if n.strip() != port)
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            print(f"equiv: no output declaration of {port}", file=sys.stderr)
            return 1
    # Drop the spare cells, whose clock pins are tied low and whose outputs are open
    dropped = 0
    for prefix in args.drop_prefix:
        body, count = re.subn(rf"^\s*\S+\s+\\?{re.escape(prefix)}\S*\s*\(.*?\);[ \t]*\n", "", body, flags=re.M | re.S)
        dropped += count
    Path(args.out).write_text(text[:start.end()] + head + body + text[body_end:])
    print(f"equiv: removed {' '.join(args.port)} from {args.top}" + (f", and {dropped} spare cells" if args.drop_prefix else ""))
    return 0


def quote(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job(args):
    lines = [
        "input_paths:",
        f"  - {quote([args.reference, args.reference + '.boxes'])}",
        f"  - {quote([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quote(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quote(args.clock)}",
        "constants: {" + ", ".join(f"{c}: 0" for c in args.zero) + "}",
        f"hints: {quote(args.hints)}",
        f"control_rule: {args.control_rule}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"equiv: wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("pick")
    command.add_argument("build")
    command.set_defaults(run=pick)

    command = commands.add_parser("files")
    command.add_argument("design")
    command.set_defaults(run=files)

    command = commands.add_parser("strip")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--top", required=True)
    command.add_argument("--port", action="append", required=True)
    command.add_argument("--drop-prefix", action="append", default=[])
    command.set_defaults(run=strip)

    command = commands.add_parser("job")
    command.add_argument("out")
    command.add_argument("--top", required=True)
    command.add_argument("--reference", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--lib", nargs="+", default=[])
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--zero", action="append", default=[])
    command.add_argument("--hints", action="append", default=[])
    command.add_argument("--control-rule", choices=["on", "off"], default="on")
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--wall", type=int, required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--log", required=True)
    command.set_defaults(run=job)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
