# ==============================================================================
# shape_on_track.py    Final GDS with one shape on a reserved track
# ==============================================================================
# Run by KLayout's Python module: shape_on_track.py TARGETS TECH_LEF LYT GDS OUT
# Draws a wire of the layer's width, 2 um long, in the top cell along the
# reserved track nearest the die's centre.

import re
import sys

import klayout.db as db


def main(targets_file, tech_lef, lyt_file, gds_file, out_file):
    layer, offset, pitch = re.search(r"^\s*set\s+target\(reserved_tracks\)\s+\{(\S+)\s+(\S+)\s+(\S+)\}",
                                     open(targets_file).read(), re.MULTILINE).groups()
    rules = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", open(tech_lef).read(), re.MULTILINE | re.DOTALL)
    width = float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", rules.group(1), re.MULTILINE).group(1))

    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    target = config.layer_map.mapping(config.layer_map.logical(db.LayerInfo(layer)))

    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cells()[0]
    die = top.dbbox()
    track = float(offset) + round((die.center().x - float(offset)) / float(pitch)) * float(pitch)
    box = db.DBox(track - width / 2, die.center().y - 1, track + width / 2, die.center().y + 1)
    top.shapes(layout.layer(target.layer, target.datatype)).insert(box)
    layout.write(out_file)
    print(f"shape_on_track: {layer} {box} on the track at {track:.3f} um")


if __name__ == "__main__":
    main(*sys.argv[1:])
