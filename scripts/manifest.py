#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

VIEWS = {
    ".gds": "GDS",
    ".lef": "LEF abstract",
    ".lib": "Liberty",
    ".v": "netlist",
    ".spef": "SPEF",
    ".sdc": "SDC",
}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
MODES = ("func", "shift")


def describe(path):
    level, name = os.path.split(path)
    stem, extension = os.path.splitext(name)
    if extension not in VIEWS or not level or not stem.startswith(level):
        raise ValueError(f"{path} does not follow LEVEL/LEVEL[_CORNER|_MODE].EXT")
    suffix = stem[len(level):].lstrip("_")
    corner = "all"
    mode = "all"
    if suffix in CORNERS:
        corner = CORNERS[suffix]
    elif suffix in MODES:
        mode = suffix
    elif suffix:
        raise ValueError(f"{path}: {suffix} is neither a corner nor a mode")
    view = VIEWS[extension]

    # Liberty is written in func mode, and rests on the SRAM's typical-only model
    if view == "Liberty":
        mode = "func"
    estimate = "yes" if view == "Liberty" else "no"
    return level, view, corner, mode, estimate


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def source_commit():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "not a git checkout"
    return f"commit {commit}" + (", with uncommitted changes" if changes else "")


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False).split("\n") + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--out", help="manifest to write, default DIR/MANIFEST.rst")
    parser.add_argument("--made-by", nargs="+", action="append", required=True, metavar=("TARGET", "FILE"),
                        help="make target and the files, relative to DIR, that it made")
    parser.add_argument("--target", default="handoff", help="make target that writes the hand-off")
    parser.add_argument("--release", help="release that the hand-off belongs to")
    parser.add_argument("--database", nargs=2, action="append", default=[], metavar=("LEVEL", "PATH"),
                        help="database that a level's views come from")
    parser.add_argument("--compare", nargs=3, action="append", default=[], metavar=("FILE", "RELEASE", "REFERENCE"),
                        help="state whether FILE, relative to DIR, equals REFERENCE of an earlier RELEASE")
    args = parser.parse_args()
    out = args.out or os.path.join(args.dir, "MANIFEST.rst")

    # Describe every listed file
    listed = {}
    faults = []
    for target, *files in args.made_by:
        if not files:
            faults.append(f"target {target} lists no file")
        for path in files:
            if path in listed:
                faults.append(f"{path} is listed twice")
                continue
            try:
                listed[path] = (target,) + describe(path)
            except ValueError as error:
                faults.append(str(error))

    # Hash the files, each of which must be present and not empty
    rows = []
    digests = {}
    for path in sorted(listed, key=lambda name: (listed[name][1] != "bfu", name)):
        full = os.path.join(args.dir, path)
        if not os.path.isfile(full):
            faults.append(f"{path} is missing")
            continue
        size = os.path.getsize(full)
        if size == 0:
            faults.append(f"{path} is empty")
            continue
        target, level, view, corner, mode, estimate = listed[path]
        digest = sha256(full)
        digests[path] = digest
        print(f"manifest: {path} {size} bytes, {view}, corner {corner}, mode {mode}, from {target}", flush=True)
        rows.append([f"``{path}``", level, view, corner, mode, estimate, f"``{target}``", f"{size:,}", digest])

    # Hash the source databases
    databases = []
    for level, path in args.database:
        if not os.path.isfile(path):
            faults.append(f"database {path} of {level} is missing")
            continue
        print(f"manifest: {level} from {path}", flush=True)
        databases.append(f"The views of ``{level}`` come from the database ``{path}`` (SHA-256 {sha256(path)}).")

    # Compare files with those of an earlier release
    comparisons = []
    for path, release, reference in args.compare:
        if path not in listed:
            faults.append(f"{path} is compared but not listed")
            continue
        if path not in digests:
            continue
        if not os.path.isfile(reference) or os.path.getsize(reference) == 0:
            faults.append(f"{reference} of release {release} is missing or empty")
            continue
        digest = digests[path]
        reference_digest = sha256(reference)
        if digest == reference_digest:
            print(f"manifest: {path} equals {reference} of release {release}", flush=True)
            comparisons.append(f"``{path}`` is identical to ``{reference}`` of release {release}. "
                               f"Both have the SHA-256 {digest}.")
        else:
            print(f"manifest: {path} differs from {reference} of release {release}", flush=True)
            comparisons.append(f"``{path}`` differs from ``{reference}`` of release {release}. "
                               f"Its SHA-256 is {digest}, and that of release {release} is {reference_digest}.")

    # Refuse files that the list does not name
    written = os.path.relpath(os.path.abspath(out), os.path.abspath(args.dir))
    for folder, _, names in os.walk(args.dir):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), args.dir)
            if path not in listed and path != written:
                faults.append(f"{path} is in the folder but not listed")

    if faults:
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        print(f"manifest: FAIL, {len(faults)} faults, {out} not written", file=sys.stderr)
        return 1

    # Write the manifest
    lines = [
        "=================",
        "Hand-off manifest",
        "=================",
        "",
        f"This file is generated by ``scripts/manifest.py`` through ``make {args.target}``.",
        "Do not edit it. It lists every file of the hand-off folder with its level,",
        "view, corner, mode, the make target that made it, its size in bytes and its",
        "SHA-256.",
        "",
        f"Source: {source_commit()}.",
        "",
    ]
    origin = ([f"This hand-off is release {args.release}."] if args.release else []) + databases
    if origin:
        lines += paragraph(" ".join(origin))
    for text in comparisons:
        lines += paragraph(text)
    lines += [
        "The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).",
        "Liberty views are timing models of the ``func`` mode. Every Liberty view",
        "rests on the SRAM's typical-only timing model, derated at each corner, so",
        "its figures are estimates. The kit has no layout of the SRAM, so it stands",
        "in the GDS files as an empty cell of that name.",
        "",
    ]
    header = ["File", "Level", "View", "Corner", "Mode", "Estimate", "Made by", "Bytes", "SHA-256"]
    lines += table(header, rows)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {out}, {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
