#!/usr/bin/env python3
"""Streams the final DEF to GDS with KLayout, the cells as instances of the kit's cell layouts."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def tcl_values(path):
    """The values of 'set tech(NAME) VALUE' lines, lists split into words."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set tech\((\w+)\) \{?(.*?)\}?$", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology.tcl of the layout stages")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty", default="fakeram.*", help="cells that may have no layout")
    args = parser.parse_args()

    tech = tcl_values(args.tech)
    platform = Path(tech["platform"][0])
    gds_files = sorted(str(path) for path in (platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")
                       if not path.name.endswith("_SRAM_220121a.gds"))

    # The kit's layer map and reader settings; LEF files with full paths, and no LEF geometry for cells,
    # which come from the cell layouts.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = tech["lef_tech"] + tech["lef_cells"] + tech["lef_macros"]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = gds_files
    lefdef.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # every placed cell must have a layout, the SRAMs aside
    empty = re.compile(args.empty)
    missing = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                      if layout.cell(inst.cell_index).is_empty() and not empty.fullmatch(layout.cell(inst.cell_index).name)})
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")

    # no time stamps, so that a rebuild gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {top.name} with {top.child_instances()} instances, {layout.cells()} cells, written to {args.out}")


if __name__ == "__main__":
    main()
