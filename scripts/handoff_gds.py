#!/usr/bin/env python3
"""Merged block layouts in a hand-off GDS"""

import argparse
import os
import sys

import klayout.db as db


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"gds check: FAIL, {path} missing or empty")
    layout = db.Layout()
    layout.read(path)
    return layout


def contents(layout, name):
    """Shapes per layer and child instances of every cell under name, by cell name"""
    root = layout.cell(name)
    if root is None:
        return None
    found = {}
    for index in [root.cell_index()] + list(root.called_cells()):
        cell = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = cell.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = count
        children = {}
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index).name
            children[child] = children.get(child, 0) + instance.size()
        found[cell.name] = (shapes, children)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("block_gds")
    parser.add_argument("--top", default="mbin_top")
    parser.add_argument("--block", default="mbin_slice")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()

    print(f"gds check: {args.block} from {args.block_gds} in {args.top_gds}")
    top_layout = read(args.top_gds)
    block_layout = read(args.block_gds)
    misses = []

    # Count the block's copies under the top cell
    top = top_layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds check: FAIL, no cell {args.top} in {args.top_gds}")
    copies = sum(inst.size() for inst in top.each_inst() if top_layout.cell(inst.cell_index).name == args.block)
    print(f"gds check: {args.top} places {copies} copies of {args.block}")
    if copies != args.copies:
        misses.append(f"{copies} copies of {args.block}, expected {args.copies}")

    # Compare the block's cells, shape for shape count, with its own layout
    merged = contents(top_layout, args.block)
    own = contents(block_layout, args.block)
    if own is None:
        raise SystemExit(f"gds check: FAIL, no cell {args.block} in {args.block_gds}")
    own_shapes = sum(sum(shapes.values()) for shapes, _ in own.values())
    if own_shapes == 0:
        misses.append(f"{args.block_gds} holds no shape under {args.block}")
    if merged is None:
        misses.append(f"no cell {args.block} in {args.top_gds}")
    else:
        merged_shapes = sum(sum(shapes.values()) for shapes, _ in merged.values())
        print(f"gds check: {args.block} holds {merged_shapes} shapes in {len(merged)} cells in the top, "
              f"{own_shapes} in {len(own)} cells in its own layout")
        for name in sorted(set(own) | set(merged)):
            if name not in merged:
                misses.append(f"cell {name} missing from the top")
            elif name not in own:
                misses.append(f"cell {name} only in the top")
            elif merged[name] != own[name]:
                misses.append(f"cell {name} differs from the block's own layout")
        block_box = block_layout.cell(args.block).dbbox()
        merged_box = top_layout.cell(args.block).dbbox()
        if block_box != merged_box:
            misses.append(f"outline {merged_box} in the top, {block_box} in the block's layout")

    for miss in misses[:20]:
        print(f"  miss: {miss}")
    if misses:
        print(f"gds check: FAIL, {len(misses)} misses")
        return 1
    print(f"gds check: PASS, {args.top} holds {args.copies} copies of the layout in {args.block_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
