#!/usr/bin/env python3
"""GDS of a routed level."""

import argparse
import glob
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251
METALS = {f"M{n}": 19 if n == 1 else 20 if n == 2 else 10 * n for n in range(1, 10)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", action="append", default=[], help="GDS of a partition that the level places")
    args = parser.parse_args()
    platform = os.environ["PLATFORM_DIR"]

    # Read the DEF with the kit's layer map and every LEF given with absolute
    # paths, since the technology file counts its own paths from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
    for block in args.block:
        name = os.path.basename(os.path.dirname(os.path.abspath(block)))
        lefs.append(os.path.join(os.path.dirname(os.path.abspath(block)), "abstract", f"{name}.lef"))
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}", flush=True)

    # Empty the cells that the kit's layouts and the partitions' GDS replace,
    # and the SRAMs, which the kit leaves without a layout. Vias stay.
    sources = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + args.block
    replaced = set()
    for path in sources:
        library = db.Layout()
        library.read(path)
        replaced |= {cell.name for cell in library.each_cell()}
    for cell in layout.each_cell():
        if cell.name in replaced or cell.name.startswith("fakeregfile_"):
            cell.clear()

    # Merge the kit's cell layouts, then the partitions' own GDS
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in sources:
        layout.read(path, merge)
        print(f"gds: merged {path}", flush=True)

    # The SRAMs of the kit have no layout and stay empty; any other empty
    # cell that the top places is a fault
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(("fakeregfile_", "VIA_"))})
    if empty:
        sys.exit(f"gds: no layout for {', '.join(empty[:10])}")

    # Check that the pins stand on the pin datatype of each metal
    pins = 0
    for layer, number in METALS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            pins += top.shapes(index).size()
    if pins == 0:
        sys.exit("gds: the top cell has no pin shapes")

    # Write the top cell and what it places
    output = db.Layout()
    output.dbu = layout.dbu
    written = output.create_cell(top.name)
    written.copy_tree(top)
    output.write(args.out)
    print(f"gds: wrote {args.out} with {pins} pin shapes", flush=True)


if __name__ == "__main__":
    main()
