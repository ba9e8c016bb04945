#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merged_gds.py : merged top layout with the partition drawn as its own
# -----------------------------------------------------------------------------
import argparse
from collections import Counter

import klayout.db as db

# The GDS merge reads the partition's layout into the top's, which already
# holds the kit's standard cells and the vias of the top's own DEF. A cell
# that both define gets the shapes of both. Where the two drawings are the
# same, every shape stands twice and half of them are removed. The kit's own
# cells hold some shapes twice already, so only a cell whose every shape
# stands an even number of times counts as doubled. Where the drawings
# differ (a via array of one name with other enclosures), the partition's
# shapes move to a copy of the cell that only the partition's instances use.


def shape_keys(layout, cell):
    keys = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            keys[(info.layer, info.datatype, str(shape))] += 1
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="layout from the merge")
    parser.add_argument("--partition", required=True, help="the partition's own layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    own = db.Layout()
    own.read(args.partition)
    own_cells = {cell.name: cell for cell in own.each_cell()}
    partition_name = own.top_cell().name

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    partition = layout.cell(partition_name)
    halved = 0
    split = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() in (top.cell_index(), partition.cell_index()) or cell.name not in own_cells:
            continue
        groups = {}
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each():
                groups.setdefault((layer, str(shape)), []).append(shape)
        merged = Counter({key: len(group) for key, group in groups.items()})
        theirs = shape_keys(own, own_cells[cell.name])
        if sum(merged.values()) == sum(theirs.values()):
            continue

        if all(count % 2 == 0 for count in merged.values()):
            for (layer, _), group in groups.items():
                for shape in group[len(group) // 2:]:
                    cell.shapes(layer).erase(shape)
            halved += 1
            continue

        # Two drawings under one name
        copy = layout.create_cell(f"{cell.name}_{partition_name}")
        for (layer, text), group in groups.items():
            info = layout.get_info(layer)
            for shape in group[:theirs[(info.layer, info.datatype, text)]]:
                copy.shapes(layer).insert(shape)
                cell.shapes(layer).erase(shape)
        for inst in partition.each_inst():
            if inst.cell_index == cell.cell_index():
                inst.cell_index = copy.cell_index()
        split += 1

    layout.write(args.out)
    print(f"merged_gds: {halved} doubled cells halved, {split} cells drawn apart for {partition_name}")


if __name__ == "__main__":
    main()
