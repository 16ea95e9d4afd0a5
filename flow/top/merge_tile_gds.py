# ============================================================
# merge_tile_gds.py  Draws the tile from its own GDS into the top's GDS
# ============================================================
# Run as: $PYTHON_EXE flow/top/merge_tile_gds.py TOP_GDS TILE_GDS OUT_GDS
#
# The flow writes the top's GDS with the tile's cell empty. Read into one
# layout with the stock merge, the tile's GDS added its own copies of the
# standard cells and its own via cells to the top's cells of the same
# names, so the tile's cell was no longer drawn as in the tile's GDS
# (sign-off's lvs, top run 12). Here the tile's standard cells map to the
# top's (the same platform GDS), every other cell of the tile keeps its own
# drawing under a name prefixed with the tile's, and the tile's cell is
# filled from its GDS.

import os
import sys

import klayout.db as db

TILE = "lku_tile"
STANDARD_CELL_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


def main(top_path, tile_path, out_path):
    top = db.Layout()
    top.read(top_path)
    tile = db.Layout()
    tile.read(tile_path)
    if abs(top.dbu - tile.dbu) > 1e-12:
        sys.exit(f"merge_tile_gds: database units differ ({top.dbu} and {tile.dbu})")

    target = top.cell(TILE)
    source = tile.cell(TILE)
    if target is None or source is None:
        sys.exit(f"merge_tile_gds: no cell {TILE} in {'the top' if target is None else 'the tile'}")
    if not target.is_empty():
        sys.exit(f"merge_tile_gds: the top's {TILE} is not empty; write the top's GDS with it left empty")

    # Standard cells keep their names; any other cell of the tile whose name
    # the top also uses is renamed first. The renamed tile is then read into
    # the top, each cell of a name that both hold replacing the top's: the
    # tile's empty cell by its drawing, a standard cell by the same cell.
    shared = 0
    renamed = 0
    for cell in tile.each_cell():
        if cell.cell_index() == source.cell_index():
            continue
        existing = top.cell(cell.name)
        if existing is None:
            continue
        if cell.name.endswith(STANDARD_CELL_SUFFIXES):
            shared += 1
        else:
            cell.name = f"{TILE}_{cell.name}"
            renamed += 1
    renamed_path = out_path + ".tile.gds"
    tile.write(renamed_path)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    cells_before = top.cells()
    top.read(renamed_path, options)
    os.remove(renamed_path)
    created = top.cells() - cells_before
    target = top.cell(TILE)

    # The tile's drawing must come through unchanged: its shapes on every
    # layer, counted through the hierarchy, equal those of its own GDS.
    def counts(layout, cell):
        result = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            total = 0
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                shapes.next()
            if total:
                result[(info.layer, info.datatype)] = total
        return result

    before = counts(tile, source)
    after = counts(top, target)
    if before != after:
        differing = sorted(set(before) | set(after))
        sys.exit("merge_tile_gds: the tile's shapes changed: " + ", ".join(
            f"{key} {before.get(key)} -> {after.get(key)}" for key in differing if before.get(key) != after.get(key)))

    top.write(out_path)
    print(f"merge_tile_gds: {TILE} drawn from {tile_path}: {shared} standard cells shared, "
          f"{renamed} cells renamed, {created} cells added, "
          f"{sum(before.values())} shapes as in the tile's GDS; wrote {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: merge_tile_gds.py TOP_GDS TILE_GDS OUT_GDS")
    main(*sys.argv[1:])
