# ==============================================================================
# stream_gds.py    Routed DEF to GDS with the kit's cell layouts
# ==============================================================================
# Run by KLayout's Python module: stream_gds.py DEF GDS LYT LEF... -- CELL_GDS...
# The LEF files are given with full paths, because the technology file names
# them relative to the DEF's folder, and a DEF read elsewhere would lose its
# vias with only a warning.

import os
import sys

import klayout.db as db


def main(arguments):
    def_file, gds_file, lyt_file = arguments[:3]
    split = arguments.index("--")
    lef_files, cell_files = arguments[3:split], arguments[split + 1:]

    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_layout_files = cell_files
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(def_file, options)

    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream_gds: {len(top)} top cells in {def_file}")

    # Every placed cell must have come from the kit's layouts, not as an
    # empty frame from its LEF, but for macros that have no layout at all
    # (STREAM_ABSTRACT_CELLS, names separated by spaces)
    abstract = set(os.environ.get("STREAM_ABSTRACT_CELLS", "").split())
    empty = sorted({layout.cell(instance.cell_index).name for instance in top[0].each_inst()
                    if layout.cell(instance.cell_index).is_empty()} - abstract)
    if empty:
        sys.exit(f"stream_gds: no layout for {', '.join(empty[:10])}")

    layout.write(gds_file)
    print(f"stream_gds: {gds_file} with {top[0].child_instances()} instances, top cell {top[0].name}")


if __name__ == "__main__":
    main(sys.argv[1:])
