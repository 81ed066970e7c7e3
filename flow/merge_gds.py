"""GDS merge of the routed block"""

import os
import re
import sys

import klayout.db as db


# Macros without a layout in the kit, kept as empty cells
EMPTY_ALLOWED = re.compile(r"^(fakeregfile_64x64|fakeram_256x64|droop_temp_sensor)$")


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    root = os.getcwd()

    # Take the kit's layer map and reader settings from its technology file
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # Give every LEF by its full path, since relative ones count from the DEF's folder
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
        os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")
    ] + [
        os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
        os.path.join(platform, "lef", "fakeram_256x64.lef"),
        os.path.join(root, "views", "droop_temp_sensor.lef"),
    ]
    lefdef.macro_resolution_mode = 2

    # Read the DEF, then the cells' layouts into its empty cells
    print(f"gds: reading {def_file}")
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    for flavour in ("R", "L", "SL"):
        cells = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
        print(f"gds: reading {cells}")
        layout.read(cells)

    # Copy the block alone into a clean layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # Check that every cell has a layout
    missing = []
    allowed = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        (allowed if EMPTY_ALLOWED.match(cell.name) else missing).append(cell.name)
    for name in sorted(allowed):
        print(f"gds: {name} has no layout in the kit and stays an empty cell")
    if missing:
        print(f"gds: FAIL {len(missing)} cells without a layout: {' '.join(sorted(missing)[:10])}")
        sys.exit(1)

    # Write without time stamps, so that the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(gds_file, save_options)
    print(f"gds: wrote {gds_file}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
