import argparse
import sys

import klayout.db as db


def geometry(layout, cell):
    found = set()
    for layer in layout.layer_indexes():
        info = str(layout.get_info(layer))
        for shape in cell.shapes(layer).each():
            found.add((info, str(shape)))
    for instance in cell.each_inst():
        found.add((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb))
    return found


def main():
    parser = argparse.ArgumentParser(description="merge the routed partition's GDS into the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    top = db.Layout()
    top.read(arguments.top)
    partition = db.Layout()
    partition.read(arguments.partition)

    if top.dbu != partition.dbu:
        sys.exit(f"handoff_gds: database units differ, {top.dbu} against {partition.dbu}")
    if len(list(top.top_cells())) != 1 or len(list(partition.top_cells())) != 1:
        sys.exit("handoff_gds: each GDS must have one top cell")
    top_name = top.top_cell().name
    block = partition.top_cell().name
    holder = top.cell(block)
    if holder is None:
        sys.exit(f"handoff_gds: {top_name} has no cell {block}")
    placed = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == block)
    if placed == 0:
        sys.exit(f"handoff_gds: {top_name} places no {block}")

    # Every cell of the partition replaces the top's cell of that name. The flow's own merge added
    # the partition's copies of the kit's cells to the top's, so each shape there stands twice.
    # Those copies must hold the same shapes, or the replacement would change the top's layout.
    for cell in partition.each_cell():
        if cell.name == block:
            continue
        own = top.cell(cell.name)
        if own is not None and geometry(top, own) != geometry(partition, cell):
            sys.exit(f"handoff_gds: cell {cell.name} differs between the two GDS files")
    same = geometry(top, holder) == geometry(partition, partition.top_cell())

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    top.read(arguments.partition, options)

    # checks of the merged layout
    merged = top.cell(block)
    expected = sum(partition.top_cell().shapes(layer).size() for layer in partition.layer_indexes())
    found = sum(merged.shapes(layer).size() for layer in top.layer_indexes())
    if found != expected:
        sys.exit(f"handoff_gds: {block} holds {found} shapes after the merge, its GDS {expected}")
    if [cell.name for cell in top.top_cells()] != [top_name]:
        sys.exit("handoff_gds: the merge left more than one top cell")
    again = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == block)
    if again != placed:
        sys.exit(f"handoff_gds: {top_name} places {again} {block} after the merge, {placed} before")

    saving = db.SaveLayoutOptions()
    saving.format = "GDS2"
    top.write(arguments.output, saving)
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty() and not cell.is_top())
    print(f"handoff_gds: {placed} {block} placed in {top_name}, {found} shapes each; "
          f"the top's own copy was {'the same' if same else 'different and is replaced'}")
    if empty:
        print(f"handoff_gds: cells without shapes: {' '.join(empty)}")


if __name__ == "__main__":
    main()
