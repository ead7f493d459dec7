#!/usr/bin/env python3
# =============================================================================
# handoff_gds.py
# Check that the top's GDS holds the partition's layout
# =============================================================================

import argparse
import sys

import klayout.db as db


def subtree(path, name):
    """The cell and everything below it, in a layout of its own"""
    source = db.Layout()
    source.read(path)
    if source.cell(name) is None:
        sys.exit(f"handoff_gds.py: no cell {name} in {path}")
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell(name)
    cell.copy_tree(source.cell(name))

    # Layers that the subtree leaves empty would count as differences
    for index in list(layout.layer_indexes()):
        if cell.bbox_per_layer(index).empty():
            layout.delete_layer(index)
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description="Check that the top's GDS holds the partition's layout.")
    parser.add_argument("--top", required=True, help="top GDS")
    parser.add_argument("--part", required=True, help="partition GDS")
    parser.add_argument("--cell", required=True, help="partition cell name")
    args = parser.parse_args()

    merged, merged_cell = subtree(args.top, args.cell)
    own, own_cell = subtree(args.part, args.cell)
    shapes = sum(merged_cell.shapes(index).size() for index in merged.layer_indexes())
    instances = merged_cell.child_instances()
    if shapes + instances == 0:
        sys.exit(f"handoff_gds.py: {args.cell} is empty in {args.top}, so the partition was not merged")

    # The flow's merge reads the partition's copies of the library cells into
    # the top's own, so each cell used at both levels holds its shapes twice.
    # Such exact repeats are ignored here and counted below.
    faults = []
    diff = db.LayoutDiff()
    for event in ("on_cell_in_a_only", "on_cell_in_b_only", "on_layer_in_a_only", "on_layer_in_b_only",
                  "on_box_in_a_only", "on_box_in_b_only", "on_polygon_in_a_only", "on_polygon_in_b_only",
                  "on_path_in_a_only", "on_path_in_b_only", "on_text_in_a_only", "on_text_in_b_only",
                  "on_instance_in_a_only", "on_instance_in_b_only"):
        setattr(diff, event, lambda *_, name=event: faults.append(name))
    flags = db.LayoutDiff.SmartCellMapping | db.LayoutDiff.IgnoreDuplicates
    if not diff.compare(merged, own, flags) or faults:
        kinds = sorted(set(faults))
        sys.exit(f"handoff_gds.py: {args.cell} in {args.top} differs from {args.part} "
                 f"({len(faults)} differences: {', '.join(kinds) or 'cells or bounding boxes'})")
    print(f"handoff_gds.py: {args.top} holds {args.cell} as in {args.part}, "
          f"{instances} instances and {shapes} shapes of its own")

    top = db.Layout()
    top.read(args.top)
    repeated, cells, empty = 0, 0, []
    for cell in top.each_cell():
        seen = set()
        before = repeated
        for index in top.layer_indexes():
            for shape in cell.shapes(index).each():
                key = (index, str(shape))
                repeated += key in seen
                seen.add(key)
        cells += repeated > before
        if cell.is_empty() and cell.child_instances() == 0 and cell.parent_cells() > 0:
            empty.append(cell.name)
    print(f"note: {repeated} shapes stand twice in {cells} cells of {args.top}")
    if empty:
        print(f"note: cells without layout: {', '.join(sorted(empty))}")


if __name__ == "__main__":
    main()
