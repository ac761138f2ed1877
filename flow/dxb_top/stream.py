# ============================================================================
# stream.py : dxb_top GDS with the eight tiles merged
# ============================================================================

import os
import re
import sys

import klayout.db as db

definition, output, design, tile_lef, tile_gds, tile_name, *vts = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

for path in (definition, tile_lef, tile_gds):
    if not os.path.exists(path):
        sys.exit(f"stream: {path} is missing")

# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------

# The LEF paths are given in full, because the reader takes them relative to
# the DEF's folder, and a DEF read without them loses its vias and its tiles
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.abspath(tile_lef)]
)
config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Layout, cells and tiles
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {definition} has no cell {design}")
tile = layout.cell(tile_name)
if tile is None:
    sys.exit(f"stream: {definition} places no {tile_name}")

# Standard cells and the tile are outlines from the DEF reader. They are
# cleared and filled from the kit's GDS and the tile's own GDS, while the
# vias that the reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The tile's GDS is read into a layout of its own and copied in, so its
# standard cells and vias come in as cells of their own and never merge with
# the top's cells of the same name
tile_layout = db.Layout()
tile_layout.read(tile_gds)
tile_top = tile_layout.cell(tile_name)
if tile_top is None:
    sys.exit(f"stream: {tile_gds} has no cell {tile_name}")
if abs(tile_layout.dbu - layout.dbu) > 1e-9:
    sys.exit(f"stream: {tile_gds} has a database unit of {tile_layout.dbu}, not {layout.dbu}")
tile.copy_tree(tile_top)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
errors = []
for cell in final.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    elif cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

# The tile's layout must lie inside the outline that the top placed
with open(tile_lef) as text:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.M)
if size is None:
    errors.append(f"{tile_lef} gives no SIZE")
else:
    outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    box = final.cell(tile_name).dbbox()
    if not outline.enlarged(0.001, 0.001).contains(box.p1) or not outline.enlarged(0.001, 0.001).contains(box.p2):
        errors.append(f"{tile_name} layout {box} lies outside its outline {outline}")
placed = sum(1 for _ in final.cell(design).each_inst() if _.cell.name == tile_name)
if placed != 8:
    errors.append(f"{placed} instances of {tile_name} placed, not 8")

# Every via that the DEF's wiring names must have come through with its
# layers, which a missing LEF drops with only a warning
with open(definition) as text:
    wiring = text.read().split("\nSPECIALNETS ", 1)[-1]
keywords = {"NEW", "MASK", "RECT", "VIRTUAL", "DO", "STEP", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER"}
names = set(re.findall(r"\)\s+([A-Za-z]\w*)", wiring)) - keywords
for name in sorted(names):
    cell = final.cell("VIA_" + name)
    if cell is None or cell.is_empty():
        errors.append(f"via {name} has no layout")
signal_vias = set(re.findall(r"\)\s+([A-Za-z]\w*)", wiring.split("\nNETS ", 1)[-1])) - keywords
if not signal_vias:
    errors.append("the DEF's signal nets are not routed")

if errors:
    for error in errors:
        print(f"stream: {error}", file=sys.stderr)
    sys.exit(1)

final.write(output)
print(f"stream: {output} written, {final.cells()} cells, {placed} tiles")
