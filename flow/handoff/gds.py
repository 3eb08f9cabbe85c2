#!/usr/bin/env python3
"""Hand-off GDS of the cluster: the streamed top, held to the tile's own GDS.

Usage: gds.py CLUSTER_GDS TILE_GDS OUT_GDS MEMORY_COUNT

The file handed off is the top's final.gds byte for byte, since that is the
layout that the top's DRC and LVS judge. The kit ships no layout for its
memories, so their cells are empty there, and the chip's merge fills them.
"""
import collections
import hashlib
import shutil
import sys

import klayout.db as db

TOP = "npu_cluster"
TILE = "npu_tile"
TILE_COUNT = 4
MEMORIES = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")


def fail(message):
    sys.exit(f"FAIL: {message}")


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def geometry(shape):
    """A shape without its properties, which carry net names only."""
    if shape.is_box():
        return str(shape.box)
    if shape.is_path():
        return str(shape.path)
    if shape.is_text():
        return str(shape.text)
    return str(shape.polygon)


def cell_content(layout, cell):
    """The cell's shapes and instances, each with the number of its copies."""
    content = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            content[(info.layer, info.datatype, geometry(shape))] += 1
    for inst in cell.each_inst():
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else ()
        content[(layout.cell(inst.cell_index).name, str(inst.cplx_trans), *array)] += 1
    return content


def placements(layout, top):
    """Instances of each cell under top, counted through the hierarchy."""
    counts = {}
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        name = layout.cell(iterator.inst_cell().cell_index()).name
        counts[name] = counts.get(name, 0) + 1
        iterator.next()
    return counts


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    cluster_path, tile_path, out_path, memory_total = sys.argv[1:5]
    memory_total = int(memory_total)

    cluster = db.Layout()
    cluster.read(cluster_path)
    tops = [cell.name for cell in cluster.top_cells()]
    if tops != [TOP]:
        fail(f"{cluster_path} has top cells {tops}, not {TOP}")
    top = cluster.cell(TOP)

    # the four tiles, placed directly in the top
    direct = [inst for inst in top.each_inst() if inst.cell.name == TILE]
    if len(direct) != TILE_COUNT:
        fail(f"{len(direct)} {TILE} instances in {TOP}, not {TILE_COUNT}")
    tile_cell = cluster.cell(TILE)
    if shape_count(cluster, tile_cell) == 0:
        fail(f"{TILE} is empty in {cluster_path}")

    # The tile there against the tile's own GDS, cell by cell and copy for
    # copy, so that a stream which adds the tile's cells to the kit's, and
    # draws each shape twice, fails. The kit's cells and the tile's own
    # wiring hold a few repeated shapes already, and those are counted. Net
    # names on the wires are left out.
    tile = db.Layout()
    tile.read(tile_path)
    if [cell.name for cell in tile.top_cells()] != [TILE]:
        fail(f"{tile_path} has no single top cell {TILE}")
    repeats = 0
    for index in [tile_cell.cell_index(), *tile_cell.called_cells()]:
        cell = cluster.cell(index)
        own = tile.cell(cell.name)
        if own is None:
            fail(f"{cell.name} in {TILE} of {cluster_path} is not in {tile_path}")
        shapes = cell_content(cluster, cell)
        if shapes != cell_content(tile, own):
            fail(f"{cell.name} in {cluster_path} differs from {tile_path}; stream the top again")
        repeats += sum(copies - 1 for copies in shapes.values())

    # memories: every instance counted, and their cells empty
    counts = placements(cluster, top)
    memories = {name: counts.get(name, 0) for name in MEMORIES}
    if sum(memories.values()) != memory_total:
        fail(f"{sum(memories.values())} memory instances, not {memory_total}: {memories}")
    empty = sorted(cell.name for cell in cluster.each_cell()
                   if shape_count(cluster, cell) == 0 and cell.child_instances() == 0)
    unexpected = [name for name in empty if name not in MEMORIES]
    if unexpected:
        fail(f"empty cells other than the memories: {unexpected}")

    shutil.copyfile(cluster_path, out_path)
    if digest(out_path) != digest(cluster_path):
        fail(f"{out_path} is not a copy of {cluster_path}")

    width = top.bbox().width() * cluster.dbu
    height = top.bbox().height() * cluster.dbu
    print(f"{TOP}: {width:.3f} x {height:.3f} um, {len(direct)} {TILE} instances, "
          f"{TILE} equal to {tile_path} with its {repeats} repeated shapes")
    for name in MEMORIES:
        state = "empty" if name in empty else "drawn"
        print(f"{name}: {memories[name]} instances, cell {state}")
    print(f"{out_path}: sha256 {digest(out_path)}")


if __name__ == "__main__":
    main()
