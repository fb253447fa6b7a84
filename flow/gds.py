"""Merges the final DEF with the cells' GDS into the block's GDS, by KLayout."""
import os
import re
import sys

import klayout.db as db

# The macros have no drawn view, so their cells stay empty.
EMPTY_ALLOWED = re.compile(r"^(fakeram|fakeregfile)_")


def main(def_path, gds_path, top):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # LEF paths of the technology file count from the DEF's folder, so they are given whole.
    lefdef = options.lefdef_config
    lef_folder = os.path.join(platform, "lef")
    lefdef.lef_files = [os.path.join(lef_folder, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeregfile_128x64.lef",
        "fakeregfile_64x64.lef",
    )]
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_path, options)

    # Cells from the kit's GDS fill the placeholders of the same name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for vt in ("R", "L", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), merge)

    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: no cell {top} in {def_path}")
    empty = []
    for index in top_cell.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {sorted(empty)[0]}")

    # Only the block and the cells under it are written.
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top_cell.cell_index():
            layout.delete_cell_rec(index)
    layout.write(gds_path)
    print(f"gds: wrote {gds_path} with {len(list(top_cell.called_cells()))} cells under {top}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
