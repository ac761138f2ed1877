# ============================================================================
# image.py : picture of the placed dxb_top
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_pins = False
config.produce_obstructions = False
config.produce_placement_blockages = False

view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
view.max_hier()

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Cell and tile outlines as frames, under the M9 straps of the bump columns
shown = [("OUTLINE", 0x303030, 0x303030, 1), ("M9", 0x2050e0, 0x2050e0, 1)]
view.clear_layers()
for name, frame, fill, pattern in shown:
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name != name:
            continue
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 2400, 700)
