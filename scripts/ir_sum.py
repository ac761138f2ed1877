#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of each tile instance over both levels
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 2.4
MAP_SCALE = 1.25
MAP_LIMIT_PERCENT = 3.0
NETS = ("VDD", "VSS")
TILES = [f"u_tile{index}" for index in range(8)]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Largest difference between this script's worst drop of a level and the one
# that signoff reports, in percent of the supply
AGREEMENT_PERCENT = 0.001


class SumError(Exception):
    pass


# ----------------------------------------------------------------------------
# Signoff output
# ----------------------------------------------------------------------------

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise SumError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise SumError(f"{path} has no ir check")
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise SumError(f"{path} has no ir item drop/{net}")
        if item.get("status") not in ("pass", "fail"):
            raise SumError(f"{path}: ir drop/{net} did not run: {item.get('text')}")
        match = re.match(r"([-\d.e+]+) %", item.get("text", ""))
        if not match:
            raise SumError(f"{path}: cannot read the drop of {net} from '{item.get('text')}'")
        drops[net] = float(match.group(1))
    figures = check.get("figures", {})
    try:
        percent = float(figures["ir_drop_pct"]["value"])
        millivolts = float(figures["ir_drop_mv"]["value"])
    except (KeyError, TypeError, ValueError):
        raise SumError(f"{path} has no ir_drop_pct and ir_drop_mv figures")
    if percent <= 0 or millivolts <= 0:
        raise SumError(f"{path}: ir figures must be positive")
    supply = millivolts / (10.0 * percent)
    return {"path": path, "drops": drops, "supply": supply, "notes": check.get("notes", [])}


def read_voltages(folder, net):
    path = folder / "ir" / f"{net}.voltage.csv"
    voltages = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != VOLTAGE_HEADER:
                raise SumError(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(VOLTAGE_HEADER):
                    raise SumError(f"{path}:{number}: expected {len(VOLTAGE_HEADER)} fields")
                name = row[0].replace("\\", "")
                try:
                    voltages[name] = (float(row[3]), float(row[4]), float(row[5]))
                except ValueError:
                    raise SumError(f"{path}:{number}: a location or voltage is not a number")
    except OSError as error:
        raise SumError(f"cannot read {path}: {error.strerror}")
    if not voltages:
        raise SumError(f"{path} holds no voltages")
    return voltages


def read_def(folder):
    """Masters and placements of the components, and the die area, in um."""
    path = folder / "layout" / "final.def"
    try:
        text = path.read_text()
    except OSError as error:
        raise SumError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise SumError(f"{path} lacks its units, die area or components")
    scale = float(units.group(1))
    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        where = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components[name.replace("\\", "")] = (master, where)
    if not components:
        raise SumError(f"{path} holds no components")
    return {"path": path, "components": components,
            "die": tuple(int(value) / scale for value in die.groups())}


def read_level(folder, nets_fed_at_points=False):
    folder = Path(folder)
    level = read_report(folder)
    level["folder"] = folder
    level["def"] = read_def(folder)
    level["components"] = level["def"]["components"]
    level["die"] = level["def"]["die"]
    level["voltages"] = {net: read_voltages(folder, net) for net in NETS}
    if nets_fed_at_points:
        notes = " ".join(level["notes"])
        for net in NETS:
            if not re.search(rf"\b{net} at the \d+ points of power.sources", notes):
                raise SumError(f"{level['path']}: {net} was not fed at power.sources points, "
                               f"so the tile's drop does not start from the top's M7 landings")
    return level


# ----------------------------------------------------------------------------
# Drops
# ----------------------------------------------------------------------------

def drop(level, net, voltage):
    """Drop below VDD or rise above VSS, in volts."""
    return abs(level["supply"] - voltage) if net == "VDD" else abs(voltage)


def logic_cells(level, voltages):
    """Voltage rows of cells that draw current: no taps, fillers or decaps."""
    cells = {}
    for name, row in voltages.items():
        if name not in level["components"]:
            raise SumError(f"{name} of the voltage file is not in {level['def']['path']}")
        if not PHYSICAL.match(level["components"][name][0]):
            cells[name] = row
    if not cells:
        raise SumError(f"no logic cell in the voltages of {level['path']}")
    return cells


def worst(level, net, cells):
    name = max(cells, key=lambda cell: drop(level, net, cells[cell][2]))
    value = drop(level, net, cells[name][2])
    percent = 100.0 * value / level["supply"]
    reported = level["drops"][net]
    if abs(percent - reported) > max(AGREEMENT_PERCENT, 1e-4 * reported):
        raise SumError(f"{level['path']}: {net} worst drop {percent:.4f}% from the voltage file, "
                       f"but signoff reports {reported}%")
    return name, value


def sum_drops(top, tile):
    if abs(top["supply"] - tile["supply"]) > 1e-6:
        raise SumError(f"the levels were analysed at different supplies "
                       f"({top['supply']:.4f} V and {tile['supply']:.4f} V)")
    rows = []
    for net in NETS:
        top_cells = logic_cells(top, top["voltages"][net])
        tile_cells = logic_cells(tile, tile["voltages"][net])
        worst(top, net, top_cells)
        tile_worst, tile_drop = worst(tile, net, tile_cells)
        for instance in TILES:
            if instance not in top_cells:
                raise SumError(f"{instance} has no {net} voltage in the top's voltage file")
            if top["components"][instance][0] != "dxb_tile":
                raise SumError(f"{instance} is a {top['components'][instance][0]}, not a dxb_tile")
            top_drop = drop(top, net, top_cells[instance][2])
            rows.append((instance, net, top_drop, tile_drop, tile_worst))
        own = {name: row for name, row in top_cells.items() if name not in TILES}
        own_worst = max(own, key=lambda cell: drop(top, net, own[cell][2]))
        rows.append(("top cells", net, drop(top, net, own[own_worst][2]), 0.0, own_worst))
    tiles_placed = [name for name, (master, where) in top["components"].items() if master == "dxb_tile"]
    if sorted(tiles_placed) != sorted(TILES):
        raise SumError(f"the top places {len(tiles_placed)} tiles, not {', '.join(TILES)}")
    return rows


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

def tile_transform(top, tile, instance):
    """Maps a point of the tile's own layout into the top."""
    master, where = top["components"][instance]
    if where is None:
        raise SumError(f"{instance} is not placed in {top['def']['path']}")
    x0, y0, orient = where
    left, bottom, right, top_edge = tile["die"]
    width, height = right - left, top_edge - bottom
    flips = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}
    if orient not in flips:
        raise SumError(f"{instance} has the orientation {orient}, which the map does not draw")
    mirror_x, mirror_y = flips[orient]

    def place(x, y):
        x, y = x - left, y - bottom
        return (x0 + (width - x if mirror_x else x), y0 + (height - y if mirror_y else y))
    return place


def map_points(top, tile, net):
    """Each logic cell's drop at MAP_SCALE times the power, in percent of the supply."""
    supply = top["supply"]
    top_cells = logic_cells(top, top["voltages"][net])
    tile_cells = logic_cells(tile, tile["voltages"][net])
    points = []
    for name, (x, y, voltage) in top_cells.items():
        if name not in TILES:
            points.append((x, y, 100.0 * MAP_SCALE * drop(top, net, voltage) / supply))
    for instance in TILES:
        place = tile_transform(top, tile, instance)
        base = drop(top, net, top_cells[instance][2])
        for x, y, voltage in tile_cells.values():
            points.append((*place(x, y), 100.0 * MAP_SCALE * (base + drop(tile, net, voltage)) / supply))
    return points


def draw_map(top, tile, net, png_file, bin_um=1.0, width_px=1400):
    import klayout.db as db
    import klayout.lay as lay

    bands = 12
    band_width = MAP_LIMIT_PERCENT / bands
    colors = ["#313695", "#3f5fa8", "#4a7fbb", "#74add1", "#9fcde3", "#d0e9e4",
              "#fee090", "#fdc070", "#fb9a56", "#f46d43", "#dc4030", "#b81f2c"]
    over_color = "#000000"

    worst_in_bin = {}
    for x, y, percent in map_points(top, tile, net):
        key = (int(x // bin_um), int(y // bin_um))
        worst_in_bin[key] = max(percent, worst_in_bin.get(key, 0.0))

    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("ir_map")
    layers = [picture.layer(number + 1, 0) for number in range(bands + 1)]
    outline = picture.layer(100, 0)
    label = picture.layer(101, 0)
    regions = [db.Region() for _ in layers]
    for (column, row), percent in worst_in_bin.items():
        band = min(int(percent / band_width), bands)
        regions[band].insert(db.DBox(column * bin_um, row * bin_um,
                                     (column + 1) * bin_um, (row + 1) * bin_um).to_itype(picture.dbu))
    for layer, region in zip(layers, regions):
        cell.shapes(layer).insert(region.merged())

    # Die and tile outlines
    left, bottom, right, top_edge = top["die"]
    cell.shapes(outline).insert(db.DPath([db.DPoint(left, bottom), db.DPoint(left, top_edge),
                                          db.DPoint(right, top_edge), db.DPoint(right, bottom),
                                          db.DPoint(left, bottom)], 0.4))
    tile_left, tile_bottom, tile_right, tile_top = tile["die"]
    for instance in TILES:
        place = tile_transform(top, tile, instance)
        corners = [place(tile_left, tile_bottom), place(tile_right, tile_top)]
        box = db.DBox(db.DPoint(*corners[0]), db.DPoint(*corners[1]))
        cell.shapes(outline).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                              db.DPoint(box.right, box.bottom), box.p1], 0.3))

    # Legend below the die
    text_size = 5.0
    key_width = (right - left) / (bands + 1)
    key_top = bottom - 10.0
    for band in range(bands + 1):
        x = left + band * key_width
        cell.shapes(layers[band]).insert(db.DBox(x, key_top - 6.0, x + key_width, key_top).to_itype(picture.dbu))
        words = f">= {MAP_LIMIT_PERCENT:g}" if band == bands else f"{band * band_width:.2f}"
        text = db.DText(words, db.DTrans(db.DPoint(x + key_width / 2, key_top - 8.0)))
        text.size = text_size
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignTop
        cell.shapes(label).insert(text)
    title = db.DText(f"{net} static drop at {MAP_SCALE:g} times the virus power, "
                     f"% of {top['supply']:g} V", db.DTrans(db.DPoint(left, top_edge + 6.0)))
    title.size = text_size * 1.4
    cell.shapes(label).insert(title)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(text_size))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    index = view.show_layout(picture, False)
    view.clear_layers()
    styles = [(layer, color) for layer, color in zip(layers, colors + [over_color])]
    styles += [(outline, "#404040"), (label, "#000000")]
    for layer, color in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        value = int(color[1:], 16)
        properties.frame_color = value
        properties.fill_color = value
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = cell.dbbox()
    view.save_image(str(png_file), width_px, int(width_px * box.height() / box.width()) + 20)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Static IR drop of every dxb_tile instance, the top's and the tile's added.")
    parser.add_argument("--top", default="build/signoff/dxb_top", help="signoff output folder of the top")
    parser.add_argument("--tile", default="build/signoff/dxb_tile", help="signoff output folder of the tile")
    parser.add_argument("--out", default="build/ir_sum", help="folder of the summary")
    parser.add_argument("--maps", help="folder for the drop maps of each rail (needs klayout)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT,
                        help="largest summed drop at the virus power, percent of the supply")
    args = parser.parse_args()

    try:
        top = read_level(args.top)
        tile = read_level(args.tile, nets_fed_at_points=True)
        rows = sum_drops(top, tile)
    except SumError as error:
        print(f"ir_sum FAIL {error}")
        return 1

    supply = top["supply"]
    lines = [
        "Static IR drop at the virus power, top and tile added",
        "",
        f"{'top':<8} {top['folder']}",
        f"{'tile':<8} {tile['folder']}",
        f"{'supply':<8} {supply:.3f} V",
        f"{'limit':<8} {args.limit:g}% of the supply ({10 * args.limit * supply:.1f} mV), "
        f"{args.limit * MAP_SCALE:g}% at {MAP_SCALE:g} times the power",
        "",
        f"{'Instance':<10} {'Rail':<4} {'Top mV':>8} {'Tile mV':>8} {'Sum mV':>8} {'Sum %':>7} "
        f"{'x1.25 %':>8}  Status",
    ]
    failures = []
    worst_row = None
    for instance, net, top_drop, tile_drop, where in rows:
        total = top_drop + tile_drop
        percent = 100.0 * total / supply
        status = "PASS" if percent <= args.limit else "FAIL"
        if status == "FAIL":
            failures.append(f"{instance} {net} {percent:.3f}%")
        if worst_row is None or percent > worst_row[0]:
            worst_row = (percent, instance, net)
        lines.append(f"{instance:<10} {net:<4} {1e3 * top_drop:8.2f} {1e3 * tile_drop:8.2f} "
                     f"{1e3 * total:8.2f} {percent:7.3f} {MAP_SCALE * percent:8.3f}  {status}")
    lines.append("")
    for net in NETS:
        tile_worst = next(row[4] for row in rows if row[1] == net and row[0] in TILES)
        lines.append(f"The tile's worst {net} cell is {tile_worst}.")

    if args.maps:
        maps = Path(args.maps)
        maps.mkdir(parents=True, exist_ok=True)
        try:
            for net in NETS:
                png = maps / f"ir_{net.lower()}.png"
                draw_map(top, tile, net, png)
                lines.append(f"Map of {net} at {MAP_SCALE:g} times the power: {png}")
        except (SumError, ImportError) as error:
            failures.append(f"map not drawn: {error}")

    percent, instance, net = worst_row
    if failures:
        result = f"ir_sum FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else "")
    else:
        result = f"ir_sum PASS worst {percent:.3f}% at {instance} {net} (limit {args.limit:g}%)"
    lines += ["", result]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(result)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
