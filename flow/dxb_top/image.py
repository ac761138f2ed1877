# ============================================================================
# image.py : picture of the placed dxb_top
# ============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, floorplan_report, pad_file, png_file = sys.argv[1:5]
lef_files = sys.argv[5:]

WIDTH_PX = 1000
PAD_SIZE = 16.0

# ----------------------------------------------------------------------------
# Placed design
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
config.produce_regions = False
config.produce_routing = False
config.produce_special_routing = False
config.instance_property_name = "name"

placed = db.Layout()
placed.read(def_file, options)
design = placed.top_cell()

# The reader draws no outline for a standard cell, so each master's box is
# taken from its SIZE in the LEF
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = db.DBox(0, 0, float(width), float(height)).to_itype(placed.dbu)

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

# Cells are drawn by the unit they belong to, found from their instance path
groups = [
    ("forward input", re.compile(r"^u_xbar_fwd/u_in\d"), 0x3a7bd5),
    ("slice port", re.compile(r"^(u_xbar_fwd/u_port|u_xbar_rsp/u_in)\d"), 0x2e9e5b),
    ("centre", re.compile(r"^u_xbar_(fwd|rsp)/u_half\d"), 0xd9822b),
    ("registers", re.compile(r"^(u_apb|u_regs|u_apb_reset_sync)/"), 0x9b4dca),
    ("other", re.compile(r""), 0x8a8a8a),
]

picture = db.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("dxb_top")
layer = {}
for number, (name, pattern, color) in enumerate(groups):
    layer[name] = picture.layer(number + 1, 0, name)
for number, name in enumerate(["tile", "region", "VDD", "VSS", "label"]):
    layer[name] = picture.layer(number + 10, 0, name)

# ----------------------------------------------------------------------------
# Cells and tiles
# ----------------------------------------------------------------------------
label_height = 8.0
for instance in design.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    box = instance.trans * sizes[master]
    if master == "dxb_tile":
        name = instance.property("name")
        top.shapes(layer["tile"]).insert(box)
        text = db.Text(name, db.Trans(box.center()))
        text.size = int(label_height / picture.dbu)
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        top.shapes(layer["label"]).insert(text)
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    path = str(instance.property("name") or "").replace("\\", "")
    for name, pattern, color in groups:
        if pattern.search(path):
            top.shapes(layer[name]).insert(box)
            break

# ----------------------------------------------------------------------------
# Regions of the floorplan
# ----------------------------------------------------------------------------
region_labels = {"half0": "centre 0", "half1": "centre 1", "regs": "APB"}
with open(floorplan_report) as report:
    for line in report:
        fields = line.split()
        if fields[:1] != ["region"] or len(fields) != 6:
            continue
        name = fields[1]
        box = db.DBox(*[float(value) for value in fields[2:]])
        top.shapes(layer["region"]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                     db.DPoint(box.right, box.bottom), box.p1], 0.6))
        if name in region_labels:
            text = db.DText(region_labels[name], db.DTrans(box.center()))
            text.size = label_height
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(layer["label"]).insert(text)

# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------

# The pad list holds nine feed points per pad, and its centre is the mean
points = {}
with open(pad_file) as pads:
    next(pads)
    for line in pads:
        net, metal, x, y = line.split()
        column = round((float(x) - 25.0) / 50.0)
        row = round((float(y) - 25.0) / 50.0)
        points.setdefault((net, column, row), []).append((float(x), float(y)))
for (net, column, row), feed in points.items():
    x = sum(point[0] for point in feed) / len(feed)
    y = sum(point[1] for point in feed) / len(feed)
    half = PAD_SIZE / 2
    top.shapes(layer[net]).insert(db.DBox(x - half, y - half, x + half, y + half))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(label_height))
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(picture, False)
view.clear_layers()

# Later layers are drawn over earlier ones
styles = [("tile", 0x404040, 0xe8e8e8, 0)]
styles += [(name, color, color, 0) for name, pattern, color in groups]
styles += [
    ("region", 0x000000, 0x000000, 0),
    ("VDD", 0xc02020, 0xc02020, 5),
    ("VSS", 0x2030c0, 0x2030c0, 5),
    ("label", 0x000000, 0x000000, 0),
]
for name, frame, fill, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@{index + 1}"
    properties.source_layer_index = layer[name]
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
die = top.dbbox()
height_px = int(WIDTH_PX * die.height() / die.width()) + 20
view.save_image(png_file, WIDTH_PX, height_px)
