# ==============================================================================
# check_reserved_tracks.py    Reserved tracks in the final layout and abstract
# ==============================================================================
# Run by KLayout's Python module.  Prints a PASS or FAIL line for each check
# and exits 1 if any fails, or 2 if an input cannot be read.

import argparse
import re
import sys

import klayout.db as db


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def reserved_tracks(targets_file):
    found = re.findall(r"^\s*set\s+target\(reserved_tracks\)\s+\{(\S+)\s+([\d.]+)\s+([\d.]+)\}\s*$",
                       read_text(targets_file), re.MULTILINE)
    if len(found) != 1:
        raise InputError(f"{targets_file} sets target(reserved_tracks) {len(found)} times")
    layer, offset, pitch = found[0]
    return layer, float(offset), float(pitch)


def layer_rules(tech_lef, layer):
    block = re.search(rf"^LAYER\s+{re.escape(layer)}\s*$(.*?)^END\s+{re.escape(layer)}\s*$",
                      read_text(tech_lef), re.MULTILINE | re.DOTALL)
    if not block:
        raise InputError(f"no layer {layer} in {tech_lef}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.MULTILINE)
    direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", block.group(1), re.MULTILINE)
    if not width or not direction:
        raise InputError(f"layer {layer} of {tech_lef} has no WIDTH or DIRECTION")
    return float(width.group(1)), direction.group(1) == "VERTICAL"


# ------------------------------------------------------------------------------
# LEF macros
# ------------------------------------------------------------------------------
# Each macro as {"size": (w, h), "rects": [...]} in um, with the shapes of
# one layer as (kind, x0, y0, x1, y1) or, for a polygon, (kind, points), kind
# PIN or OBS.  The keywords that open a macro and its blocks are taken at
# the start of a line, where the writers put them.  Any geometry on that
# layer other than RECT and POLYGON, and any VIA, is refused, because its
# metal could not be placed.

def read_macros(path, layer):
    macros = {}
    macro = None
    kind = None
    current = None
    statement = ""
    definitions = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if definitions or words[0] == "PROPERTYDEFINITIONS":
            definitions = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if kind is None:
            if words[0] == "MACRO":
                macro = {"size": None, "rects": []}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0, 0):
                raise InputError(f"{path}:{number}: ORIGIN other than 0 0 is not handled")
            elif macro is not None and words[0] in ("PORT", "OBS"):
                kind = "OBS" if words[0] == "OBS" else "PIN"
                current = None
            continue
        statement = f"{statement} {line}".strip()
        if statement == "END":
            kind = None
            statement = ""
            continue
        if not statement.endswith(";"):
            continue
        words = statement.rstrip(";").split()
        statement = ""
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "VIA":
            raise InputError(f"{path}:{number}: VIA in a macro's geometry is not handled")
        elif current != layer:
            continue
        elif words[0] in ("RECT", "POLYGON"):
            if words[1] == "MASK":
                words = words[:1] + words[3:]
            points = [float(value) for value in words[1:]]
            if words[0] == "RECT":
                macro["rects"].append((kind, *points))
            else:
                macro["rects"].append((kind, points))
        else:
            raise InputError(f"{path}:{number}: {words[0]} on {layer} is not handled")
    if kind is not None or statement:
        raise InputError(f"{path} ends inside a geometry block")
    return macros


def shape_region(rects, dbu):
    region = db.Region()
    for rect in rects:
        if len(rect) == 5:
            kind, x0, y0, x1, y1 = rect
            region.insert(db.DBox(x0, y0, x1, y1).to_itype(dbu))
        else:
            kind, points = rect
            corners = [db.DPoint(points[i], points[i + 1]) for i in range(0, len(points), 2)]
            region.insert(db.DPolygon(corners).to_itype(dbu))
    return region


# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

def track_region(die, offset, pitch, half, vertical):
    """Every reserved track over the die, its wire width wide, in dbu."""
    region = db.Region()
    low, high = (die.left, die.right) if vertical else (die.bottom, die.top)
    centre = low + offset
    while centre + half <= high:
        if vertical:
            region.insert(db.Box(centre - half, die.bottom, centre + half, die.top))
        else:
            region.insert(db.Box(die.left, centre - half, die.right, centre + half))
        centre += pitch
    return region


def track_faults(hits, dbu, offset, pitch, die, vertical, label):
    """One fault for each piece of metal on a track, named by the track."""
    start = die.left if vertical else die.bottom
    faults = []
    for polygon in hits.each():
        box = polygon.bbox()
        middle = (box.left + box.right) / 2 if vertical else (box.bottom + box.top) / 2
        track = start + offset + round((middle - start - offset) / pitch) * pitch
        along = (box.bottom, box.top) if vertical else (box.left, box.right)
        faults.append(f"{label} on {track * dbu:.3f}, {along[0] * dbu:.3f} to {along[1] * dbu:.3f} um along")
    return faults


def verdict(name, faults, figure, failures):
    if faults:
        print(f"FAIL {name:<16} {figure} {len(faults)} faults: {'; '.join(faults[:5])}")
        failures.append(name)
    else:
        print(f"PASS {name:<16} {figure}")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="block that must be placed in the top with its layout in the GDS")
    parser.add_argument("--block-lef", action="append", default=[],
                        help="abstract of a block that the GDS holds no layout of")
    arguments = parser.parse_args()

    layer, offset_um, pitch_um = reserved_tracks(arguments.targets)
    width_um, vertical = layer_rules(arguments.tech_lef, layer)

    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    names = [layer, layer + config.routing_suffix, layer + config.pins_suffix]
    metal_layers = sorted({(config.layer_map.mapping(config.layer_map.logical(db.LayerInfo(name))).layer,
                            config.layer_map.mapping(config.layer_map.logical(db.LayerInfo(name))).datatype)
                           for name in names if config.layer_map.is_mapped(db.LayerInfo(name))})
    outline = db.LayerInfo(config.cell_outline_layer)
    if not metal_layers or not config.layer_map.is_mapped(outline):
        raise InputError(f"{arguments.lyt} maps no {layer} or no {config.cell_outline_layer}")
    outline = config.layer_map.mapping(config.layer_map.logical(outline))

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    outline_index = layout.find_layer(outline.layer, outline.datatype)
    if outline_index is None or top.shapes(outline_index).size() != 1:
        raise InputError(f"{arguments.gds} has no single die outline on {outline.layer}/{outline.datatype}")
    die = top.shapes(outline_index).each().__next__().bbox()

    offset, pitch = round(offset_um / dbu), round(pitch_um / dbu)
    half = round(width_um / 2 / dbu)
    tracks = track_region(die, offset, pitch, half, vertical)
    figure = f"{tracks.count()} {layer} tracks every {pitch_um:.3f} um"
    failures = []

    # Metal of the layout, blocks without layout by their abstracts
    indexes = [index for index in (layout.find_layer(number, datatype) for number, datatype in metal_layers)
               if index is not None]
    metal = db.Region()
    for index in indexes:
        metal.insert(top.begin_shapes_rec(index))
    blocks = {}
    for path in arguments.block_lef:
        blocks.update(read_macros(path, layer))
    placed = {}
    wanted = {cell.cell_index() for cell in layout.each_cell()
              if cell.is_empty() or cell.name in blocks or cell.name in arguments.block}
    placements = db.RecursiveInstanceIterator(layout, top)
    placements.targets = list(wanted)
    for placement in placements.each():
        cell = placement.inst_cell()
        placed[cell.name] = placed.get(cell.name, 0) + 1
        if not cell.is_empty():
            continue
        if cell.name not in blocks:
            raise InputError(f"{cell.name} has no layout in {arguments.gds} and no abstract was given")
        shapes = shape_region(blocks[cell.name]["rects"], dbu)
        metal += shapes.transformed(placement.trans() * placement.inst_trans())
    for name in sorted(set(blocks) | set(arguments.block)):
        cell = layout.cell(name)
        if name not in placed:
            raise InputError(f"no instance of {name} in {arguments.gds}")
        if cell.is_empty() and name in arguments.block:
            raise InputError(f"{name} has no layout in {arguments.gds}")
        if cell.is_empty():
            source = f"no layout, its abstract's {len(blocks[name]['rects'])} {layer} shapes taken"
        else:
            count = sum(1 for index in indexes for _ in cell.begin_shapes_rec(index).each())
            source = f"its layout holds {count} {layer} shapes"
        print(f"NOTE {'':<16} {name} placed {placed[name]} times, {source}")

    # The streamed shapes carry their nets as properties, and shapes of
    # different properties are not merged, so the properties are dropped.
    metal.remove_properties()
    metal.merge()
    faults = track_faults(metal & tracks, dbu, offset, pitch, die, vertical, layer)
    if metal.is_empty():
        faults.append(f"no {layer} shape in the layout at all")
    verdict("layout_tracks", faults,
            f"{figure} in {arguments.gds}, {layer} {metal.area() * dbu * dbu:.3f} um2", failures)

    # Abstract
    abstracts = read_macros(arguments.abstract, layer)
    if len(abstracts) != 1:
        raise InputError(f"{arguments.abstract} holds {len(abstracts)} macros")
    (name, abstract), = abstracts.items()
    obstructions = [rect for rect in abstract["rects"] if rect[0] == "OBS"]
    pins = [rect for rect in abstract["rects"] if rect[0] == "PIN"]
    blocked = shape_region(abstract["rects"], dbu)
    blocked.merge()
    faults = track_faults(blocked & tracks, dbu, offset, pitch, die, vertical, layer)
    verdict("abstract_tracks", faults,
            f"{figure} in {arguments.abstract}: {len(obstructions)} OBS and {len(pins)} PIN rectangles on {layer}",
            failures)

    # The abstract's shapes cover the layout's metal on the layer
    faults = []
    size = tuple(round(value / dbu) for value in abstract["size"] or (0, 0))
    if size != (die.width(), die.height()):
        faults.append(f"{name} SIZE {abstract['size']} against the die {die.width() * dbu:.3f} "
                      f"by {die.height() * dbu:.3f} um")
    for polygon in (metal - blocked).each():
        box = polygon.bbox()
        faults.append(f"{layer} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                      f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um open in the abstract")
    verdict("abstract_cover", faults, f"{layer} of the layout under the abstract's OBS and PIN", failures)

    if failures:
        print(f"check_reserved_tracks: {len(failures)} checks failed")
        return 1
    print("check_reserved_tracks: every check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, RuntimeError, ValueError, IndexError) as error:
        print(f"check_reserved_tracks: cannot run: {error}")
        sys.exit(2)
