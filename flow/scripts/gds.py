import os
import re
import sys

import klayout.db as db

# The LEF paths are given in full, because klayout otherwise counts them from the DEF's
# folder and drops the vias of a DEF read from elsewhere with a warning only.
technology_file, def_file, out_file, top_name = sys.argv[1:5]
lef_files = [os.path.abspath(name) for name in os.environ["GDS_LEFS"].split()]
gds_files = os.environ["GDS_CELLS"].split()
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)


def layer_widths(names):
    """Each routing layer's default wire width, in the LEF's microns, from the technology LEF."""
    widths = {}
    for name in names:
        layer = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:1] == ["END"]:
                    layer = None
                elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                    widths[layer] = float(words[1])
    return widths


def overshoots(path, widths):
    """The wire ends that the database draws and a DEF path does not.

    The database draws every segment of a routed wire with half the wire's width of extension
    at both ends, unless a point gives its own. A DEF path takes extensions at its two ends
    only. Where the router ends a wire with a short last segment of its own extension, such as
    ( 152760 * ) ( 152757 * 0 ), the segment before it reaches half a width past its end
    point in the database and not in the DEF path: run r24's GDS lacked nine such pieces of
    M2, up to 6 nm each. Each is returned as (layer, box) in DEF units."""
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):]
    nets = nets[:nets.index("\nEND NETS")]
    found = []
    token = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW)\s+(\S+)|"
                       r"(RECT|VIRTUAL)\s*\([^)]*\)(?:\s*\([^)]*\))?|(;)|(\S+)")
    layer = None
    points = []
    for match in token.finditer(nets):
        x, y, extension, start, start_layer, skipped, end, word = match.groups()
        if start:
            layer, points = start_layer, []
        elif end:
            layer, points = None, []
        elif skipped:
            continue
        elif x is not None and layer in widths:
            last = points[-1] if points else None
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if extension is not None and len(points) >= 2 and points[-1] != point:
                before, corner = points[-2], points[-1]
                half = round(widths[layer] * units / 2)
                dx, dy = corner[0] - before[0], corner[1] - before[1]
                if (dx == 0) != (dy == 0):
                    step = (half * (dx > 0) - half * (dx < 0), half * (dy > 0) - half * (dy < 0))
                    tip = (corner[0] + step[0], corner[1] + step[1])
                    across = (half if dx == 0 else 0, half if dy == 0 else 0)
                    found.append((layer, (min(corner[0], tip[0]) - across[0], min(corner[1], tip[1]) - across[1],
                                          max(corner[0], tip[0]) + across[0], max(corner[1], tip[1]) + across[1])))
            points.append(point)
        elif word is not None and layer is not None and word.startswith("VIA"):
            digits = re.match(r"VIA(\d)(\d)", word)
            if digits:
                lower, upper = "M" + digits.group(1), "M" + digits.group(2)
                layer = upper if layer == lower else lower if layer == upper else layer
            points = points[-1:]
    return units, found


# The technology LEF comes first in GDS_LEFS.
units, pieces = overshoots(def_file, layer_widths(lef_files[:1]))
for layer_name, (x1, y1, x2, y2) in pieces:
    number = 19 if layer_name == "M1" else int(layer_name[1:]) * 10
    scale = layout.dbu * units
    top.shapes(layout.layer(number, 0)).insert(db.Box(round(x1 / scale), round(y1 / scale), round(x2 / scale), round(y2 / scale)))
print(f"{def_file}: {len(pieces)} wire ends of the database added")

# cell views from the library streams
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds_files:
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in allowed_empty):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
# Without timestamps the same database streams to the same file, so a level's sign-off
# still matches its GDS after make streams it again in a new checkout (in run r24 it did
# not: the slice's GDS differed from the one that its sign-off had judged only in its dates).
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(out_file, save)
print(f"{out_file}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
