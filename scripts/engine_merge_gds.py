#!/usr/bin/env python3
"""Streams the engine's DEF to GDS with the kit's cells and the routed lane merged in."""
import glob
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: engine_merge_gds.py PLATFORM DEF LANE_LEF LANE_GDS OUT_GDS")
    platform, def_file, lane_lef, lane_gds, gds_file = sys.argv[1:6]
    for path in (def_file, lane_lef, lane_gds):
        if not os.path.isfile(path):
            sys.exit(f"engine_merge_gds: {path} is missing")

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in
                        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + [lane_lef]]
    config.macro_layout_files = [os.path.abspath(path) for path in
                                 sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))) + [lane_gds]]
    # Every cell of the top, the lane included, has a GDS of its own, and the
    # default resolution takes it over the LEF
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    children = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
    empty = sorted(name for name, cell in children.items() if cell.is_empty())
    if empty:
        sys.exit("engine_merge_gds: cells without a layout: " + ", ".join(empty))
    lane = children.get("lane")
    if lane is None or lane.child_cells() == 0:
        sys.exit("engine_merge_gds: the lane's cell did not take the routed lane's GDS")
    layout.write(gds_file)
    print(f"engine_merge_gds: {top.name} with {lane.child_cells()} cells under lane written to {gds_file}")


if __name__ == "__main__":
    main()
