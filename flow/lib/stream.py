# ============================================================================
# stream.py : GDS from the final DEF and the cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

definition, output, design, *vts = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF
# read without it loses its vias with only a warning. The LEF paths are
# therefore set here in full, and no other LEF in the DEF's folder (such as
# the block's own abstract) is read.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts
]
config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Layout and cells
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {definition} has no cell {design}")

# The DEF reader leaves each standard cell as an outline. Those are cleared
# and filled from the kit's GDS, while the vias it made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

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
print(f"stream: {output} written, {final.cells()} cells")
