"""Puts a hardened block's own GDS into the top's empty cell of that block.

def2stream reads every GDS into one layout and adds the shapes of cells of
the same name, so a block streamed in beside the kit's cells carried each
standard cell twice. Here the block's cells that the top already has are
taken from the top, and only the block's own cell is added.
Usage: python3 merge_block_gds.py TOP_GDS BLOCK_GDS BLOCK_NAME OUT_GDS
"""

import sys

import klayout.db as db


def main():
    top_path, block_path, block_name, out_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(top_path)
    stub = layout.cell(block_name)
    if stub is None:
        sys.exit(f"merge_block_gds: {top_path} has no cell {block_name}")
    if not stub.is_empty() or stub.child_instances() > 0:
        sys.exit(f"merge_block_gds: cell {block_name} of {top_path} is not empty")
    # Placements are kept as values, since reading into the layout
    # invalidates its instance references.
    placements = [(parent.parent_cell_index(), parent.child_inst().cell_inst.dup())
                  for parent in stub.each_parent_inst()]
    if not placements:
        sys.exit(f"merge_block_gds: {top_path} places no {block_name}")
    stub.name = block_name + "_abstract"
    stub_index = stub.cell_index()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(block_path, options)
    block = layout.cell(block_name)
    if block is None or block.is_empty() and block.child_instances() == 0:
        sys.exit(f"merge_block_gds: {block_path} has no cell {block_name} with content")

    for parent_index, array in placements:
        array.cell_index = block.cell_index()
        layout.cell(parent_index).insert(array)
    layout.delete_cell(stub_index)

    placed = sum(1 for parent in block.each_parent_inst())
    if placed != len(placements) or len(layout.top_cells()) != 1:
        sys.exit(f"merge_block_gds: {placed} of {len(placements)} instances of {block_name} placed, "
                 f"{len(layout.top_cells())} top cells")
    layout.write(out_path)
    print(f"merge_block_gds: {placed} instances of {block_name} from {block_path}")


if __name__ == "__main__":
    main()
