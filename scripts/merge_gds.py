#!/usr/bin/env python3
"""Streams a block's DEF to GDS with the kit's cell layouts merged in."""
import glob
import os
import re
import sys

import klayout.db as db


def main():
    platform, def_file, gds_file = sys.argv[1:4]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in
                        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))]
    config.macro_layout_files = [os.path.abspath(path) for path in
                                 sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))]
    # Cells take their FOREIGN layout from the kit's GDS. The memories, which
    # the kit ships as LEF alone, stay empty black boxes: drawn from their
    # LEF, the reader leaves a 24 nm gap between each M4 pin and the
    # obstruction around it, which the deck's M4 spacing rule counts.
    config.macro_resolution_mode = 0
    layout = db.Layout()
    layout.read(def_file, options)
    blocks = set()
    for lef in config.lef_files:
        blocks.update(re.findall(r"^MACRO\s+(\S+)\s*$(?:(?!^END).)*?^\s*CLASS\s+BLOCK", open(lef).read(), re.M | re.S))

    top = layout.top_cell()
    empty = [layout.cell(index).name for index in top.each_child_cell()
             if layout.cell(index).is_empty() and layout.cell(index).name not in blocks]
    if empty:
        sys.exit("merge_gds: cells without a layout: " + ", ".join(sorted(empty)))
    layout.write(gds_file)
    print(f"merge_gds: {top.name} written to {gds_file}")


if __name__ == "__main__":
    main()
