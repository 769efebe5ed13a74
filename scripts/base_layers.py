#!/usr/bin/env python3
# Base-layer comparison of two GDS files

import argparse
import hashlib
import sys

import klayout.db as db

# Every layer below M1 (GDS 19): wells, fins, gates, diffusion, local interconnect and V0
BASE_LIMIT = 19


def cell_digests(path):
    """Digest of each cell's instances and of its own shapes on the base layers."""
    layout = db.Layout()
    layout.read(path)
    base = [index for index in layout.layer_indexes()
            if layout.get_info(index).layer < BASE_LIMIT]
    # Leave out instances of cells with nothing on the base layers, such as the router's via cells
    has_base = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = any(not cell.shapes(index).is_empty() for index in base)
        has_base[cell.cell_index()] = own or any(has_base[child] for child in cell.each_child_cell())
    digests = {}
    for cell in layout.each_cell():
        if not has_base[cell.cell_index()]:
            continue
        hasher = hashlib.sha256()
        instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.is_regular_array()} "
                           f"{inst.a} {inst.b} {inst.na} {inst.nb}" for inst in cell.each_inst()
                           if has_base[inst.cell_index])
        for line in instances:
            hasher.update(line.encode())
        for index in sorted(base, key=lambda i: str(layout.get_info(i))):
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                hasher.update(f"layer {layout.get_info(index)}".encode())
                for line in shapes:
                    hasher.update(line.encode())
        digests[cell.name] = hasher.hexdigest()
    tops = [cell.name for cell in layout.top_cells()]
    return digests, tops


def compare(path, reference):
    """Cells whose base layers or instances differ, and the top cells of each file."""
    digests, tops = cell_digests(path)
    reference_digests, reference_tops = cell_digests(reference)
    differ = sorted(name for name in set(digests) | set(reference_digests)
                    if digests.get(name) != reference_digests.get(name))
    return differ, tops, reference_tops


def main():
    parser = argparse.ArgumentParser(description="state whether two GDS files have the same base layers")
    parser.add_argument("gds")
    parser.add_argument("reference")
    args = parser.parse_args()
    print(f"base layers: {args.gds} against {args.reference}, layers below {BASE_LIMIT}", flush=True)
    differ, tops, reference_tops = compare(args.gds, args.reference)
    if tops != reference_tops:
        print(f"base layers: top cells {tops} against {reference_tops}")
    if differ or tops != reference_tops:
        print(f"base layers: {len(differ)} cells differ, first {differ[:5]}")
        print("BASE LAYERS DIFFER")
        return 1
    print("BASE LAYERS EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
