#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


class GdsError(Exception):
    pass


def read(path, top_name):
    if not Path(path).is_file():
        raise GdsError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise GdsError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise GdsError(f"{path} has the top cells {tops or 'none'}, not {top_name} alone")
    return layout


def labels(cell, index):
    """Every label under the cell on one layer, as text and place, each once."""
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def placements_of(parent, child_name):
    count = 0
    for instance in parent.each_inst():
        if instance.cell.name == child_name:
            count += instance.size()
    return count


def check(args):
    lines = []
    failures = []
    top = read(args.top, args.top_cell)
    block = read(args.block, args.block_cell)

    # BLOCK PLACEMENTS
    top_cell = top.cell(args.top_cell)
    merged = top.cell(args.block_cell)
    if merged is None:
        raise GdsError(f"{args.top} holds no cell {args.block_cell}")
    copies = placements_of(top_cell, args.block_cell)
    if copies != args.copies:
        failures.append(f"{args.top_cell} places {args.block_cell} {copies} times, not {args.copies}")

    # BLOCK CONTENT
    # The block in the top's file must draw exactly what its own GDS draws.
    # The merge joins cells of one name from several files, so the two
    # hierarchies can differ, and the layers are compared flat, by XOR.
    work = read(args.block, args.block_cell)
    copy = work.create_cell(f"{args.block_cell}_in_{args.top_cell}")
    copy.copy_tree(merged)
    store = db.DeepShapeStore()
    store.threads = args.threads
    own = work.cell(args.block_cell)
    layers = work.layer_indexes()
    differing = []
    for index in layers:
        name = work.get_info(index).to_s()
        extra = db.Region(own.begin_shapes_rec(index), store) ^ db.Region(copy.begin_shapes_rec(index), store)
        if not extra.is_empty():
            differing.append(f"{name} ({extra.count()} polygons)")
        elif labels(own, index) != labels(copy, index):
            differing.append(f"{name} (labels)")
    if differing:
        failures.append(f"{args.block_cell} in {args.top} differs from its own GDS on {', '.join(differing)}")

    # EMPTY CELLS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for path, name, layout in ((args.top, args.top_cell, top), (args.block, args.block_cell, block)):
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        stray = [cell for cell in empty if not (allowed and allowed.fullmatch(cell))]
        if stray:
            failures.append(f"{path} has {len(stray)} empty cells, first {stray[0]}")
        lines.append(f"GDS of {name}: {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")
    lines.append(f"{args.top_cell} places {args.block_cell} {copies} times, and "
                 f"{len(layers) - len(differing)} of {len(layers)} layers of it equal its own GDS")
    return top, block, lines, failures


def main():
    parser = argparse.ArgumentParser(description="Check the top's merged GDS and copy both without time stamps")
    parser.add_argument("--top", required=True, help="the top's final GDS")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--block", required=True, help="the hardened block's final GDS")
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--copies", type=int, required=True, help="placements of the block in the top cell")
    parser.add_argument("--allow-empty", help="names of cells that may be empty, as a regular expression")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out-top")
    parser.add_argument("--out-block")
    parser.add_argument("--report", help="written only when every item passes")
    args = parser.parse_args()

    try:
        top, block, lines, failures = check(args)
    except GdsError as error:
        lines, failures = [], [str(error)]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"GDS of {args.top_cell} with {args.block_cell}: {'FAIL' if failures else 'PASS'}, "
                 f"{len(failures)} failed items")
    print("\n".join(lines))
    if failures:
        return 1

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    for layout, path in ((top, args.out_top), (block, args.out_block)):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            partial = f"{path}.partial.gds"
            layout.write(partial, options)
            Path(partial).replace(path)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
