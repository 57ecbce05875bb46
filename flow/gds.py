import os
import sys

import pya


def fail(message):
    # KLayout ends with status 0 and prints nothing on a plain exit, so the message goes to
    # stderr and the status is set by hand.
    print(f"gds: {message}", file=sys.stderr)
    os._exit(1)


def main():
    # def_file, gds_file, tech_file, lef_files and layout_files come from KLayout's -rd options.
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its layer map relative to itself and its LEF files relative
    # to the DEF. Both are given here as absolute paths, so that no via is dropped when the
    # DEF lies in another folder.
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in layout_files.split()]

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"the DEF gives {len(top)} top cells")
    top = top[0]

    # Every cell that the design places must come with its layout. Cells further down, inside
    # the SRAM layouts, are left as the kit ships them.
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed
                   if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_"))
    if empty:
        fail(f"{len(empty)} placed cells have no layout: {', '.join(empty[:10])}")

    layout.write(gds_file)
    print(f"wrote {gds_file}: top cell {top.name}, {len(top.called_cells())} cells below it")


main()
