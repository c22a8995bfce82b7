#!/usr/bin/env python3
"""GDS of ll_port from its final DEF and the cell layouts."""

import glob
import os
import sys

import klayout.db as db


def main():
    source, target = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]

    # read the DEF with every LEF named by its full path, since a relative
    # path would count from the DEF's folder and lose the vias
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(source, options)
    top = layout.top_cell()
    print(f"read {source}: top cell {top.name}")

    # replace the cells' abstracts with their layouts
    cells = db.LoadLayoutOptions()
    cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        if "SRAM" in path:
            continue
        layout.read(path, cells)
        print(f"merged {os.path.basename(path)}")

    # Report the cells that still have no layout. The memories have none in
    # the kit, so they stay as their abstracts.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name)
    print(f"cells without layout: {len(empty)}: {', '.join(empty[:12])}")
    missing = [name for name in empty if not name.startswith("fake")]
    if missing:
        print("error: standard cells without layout")
        return 1

    # keep the top cell and what it uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # no time stamps, so that the same DEF gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(target, save)
    print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
