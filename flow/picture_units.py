# Placement picture by unit

import re
import pya

def_path = def_file
lef_paths = lefs.split()
png_path = out

# Read the placed DEF
print(f"picture_units: reading {def_path}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.instance_property_name = 1
source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()
die = top.dbbox()
print(f"picture_units: die {die.width():.3f} x {die.height():.3f} um")

# Units by instance path, first match wins
units = [
    ("Load pipe 0", "#1f5fa8", "g_pipe[0]", ["u_core/g_pipe[0]."]),
    ("Load pipe 1", "#5fa8e0", "g_pipe[1]", ["u_core/g_pipe[1]."]),
    ("Bank claim", "#7b4fb8", "u_claim", ["u_core/u_claim/"]),
    ("Recent-lookup table", "#8c5a3c", "u_table", ["u_core/u_table/"]),
    ("Load queue", "#f08a1c", "u_queue", ["u_core/u_queue/"]),
    ("Gathering buffer and store port", "#2e9e3e", "u_gather, u_lookup, u_store_port",
     ["u_core/u_gather/", "u_core/u_lookup/", "u_core/u_store_port/"]),
    ("Miss, refill and drain", "#d42a2a", "u_miss, u_drain, u_request",
     ["u_core/u_miss/", "u_core/u_drain/", "u_core/u_request/"]),
    ("Invalidation and tag write", "#e060b8", "u_invalidate, u_tag_write",
     ["u_core/u_invalidate/", "u_core/u_tag_write/"]),
    ("APB and sensor interface", "#a8a800", "u_apb, u_sensor_if", ["u_apb/", "u_sensor_if/"]),
]
other_label = "Clock tree, repair buffers, resets"
other_colour = "#b4b4b4"
spare_label = "Spare cells"
spare_colour = "#000000"
spare_name = re.compile(r"^spare_g(\d+)_")

# Repair buffers keep the path of the net that they drive, so they are told apart by their own name.
repair_leaf = re.compile(r"^(hold|place|wire|rebuffer|load_slew|delaybuf|clone)\d*")
physical_master = re.compile(r"^(TAPCELL|FILLER|DECAP|VIA_|via)")

# Sort the instances into units and macros
unit_boxes = [[] for _ in units]
other_boxes = []
spare_groups = {}
macros = []
for instance in top.each_inst():
    master = instance.cell.name
    if physical_master.match(master):
        continue
    name = str(instance.property(1) or "").replace("\\", "")
    box = instance.dbbox()
    if box.empty():
        raise RuntimeError(f"picture_units: {name} ({master}) has no outline, its LEF was not read")
    if master.startswith(("fakeram", "fakeregfile", "droop_temp_sensor")):
        macros.append((name, master, box))
        continue
    spare = spare_name.match(name)
    if spare:
        spare_groups.setdefault(spare.group(1), []).append(box)
        continue
    unit = None
    if "/" in name and not repair_leaf.match(name.rsplit("/", 1)[1]):
        for index, (label, colour, detail, prefixes) in enumerate(units):
            if name.startswith(tuple(prefixes)):
                unit = index
                break
    if unit is None:
        other_boxes.append(box)
    else:
        unit_boxes[unit].append(box)

for (label, colour, detail, prefixes), boxes in zip(units, unit_boxes):
    print(f"picture_units: {len(boxes):6d} cells  {label}")
    if not boxes:
        raise RuntimeError(f"picture_units: no placed cell under {', '.join(prefixes)}")
print(f"picture_units: {len(other_boxes):6d} cells  {other_label}")
spare_count = sum(len(boxes) for boxes in spare_groups.values())
print(f"picture_units: {spare_count:6d} cells  {spare_label}, {len(spare_groups)} groups")
print(f"picture_units: {len(macros):6d} macros")
if len(macros) != 24:
    raise RuntimeError(f"picture_units: expected 23 SRAM macros and the sensor, found {len(macros)}")

# Picture layout in micrometres
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("lsu_units")
font = pya.TextGenerator.default_generator()


def add_text(layer, text, x, y, height, centred=False, upright=False):
    # Cap height of the kit font is 0.7 of its unit size
    region = font.text(text, picture.dbu, height / 0.7)
    if centred:
        centre = region.bbox().center()
        region.move(-centre.x, -centre.y)
        if upright:
            region.transform(pya.ICplxTrans(1.0, 90, False, 0, 0))
    region.move(round(x / picture.dbu), round(y / picture.dbu))
    canvas.shapes(layer).insert(region)


layer_order = []


def new_layer(fill, frame, dither=0, width=1):
    index = picture.layer(len(layer_order) + 1, 0)
    layer_order.append((index, fill, frame, dither, width))
    return index


# Draw cells by unit
die_layer = new_layer("#ffffff", "#000000", 1, 2)
canvas.shapes(die_layer).insert(die)
other_layer = new_layer(other_colour, other_colour)
for box in other_boxes:
    canvas.shapes(other_layer).insert(box)
unit_layers = []
for (label, colour, detail, prefixes), boxes in zip(units, unit_boxes):
    layer = new_layer(colour, colour)
    unit_layers.append(layer)
    for box in boxes:
        canvas.shapes(layer).insert(box)

# Draw the spare cells, each group framed so that it shows at the picture's scale
spare_layer = new_layer(spare_colour, spare_colour)
spare_frame_layer = new_layer(spare_colour, spare_colour, 1, 2)
for group, boxes in sorted(spare_groups.items()):
    frame = pya.DBox()
    for box in boxes:
        canvas.shapes(spare_layer).insert(box)
        frame += box
    canvas.shapes(spare_frame_layer).insert(frame.enlarged(1.5, 1.5))

# Outline and name the macros
macro_layer = new_layer("#f7f3e8", "#303030", 0, 2)
sensor_layer = new_layer("#ffe0e0", "#c00000", 0, 3)
text_layer = new_layer("#000000", "#000000")
grey_text_layer = new_layer("#505050", "#505050")
for name, master, box in sorted(macros):
    centre = box.center()
    numbers = [int(number) for number in re.findall(r"\[(\d+)\]", name)]
    if master.startswith("droop_temp_sensor"):
        canvas.shapes(sensor_layer).insert(box)
        add_text(text_layer, "sensor", centre.x, centre.y, 2.0, True)
        continue
    canvas.shapes(macro_layer).insert(box)

    # Write along the narrow tag and buffer macros
    if master.startswith("fakeram"):
        add_text(text_layer, f"bank {numbers[0]}", centre.x, centre.y + 2.2, 2.6, True)
        add_text(text_layer, f"way {numbers[1]}", centre.x, centre.y - 2.2, 2.6, True)
    elif "g_tag" in name:
        add_text(text_layer, f"tag pipe {numbers[0]} half {numbers[1]}", centre.x, centre.y, 2.2, True, True)
    else:
        reader = "drain" if numbers[0] == 2 else f"pipe {numbers[0]}"
        add_text(text_layer, f"buffer {reader}", centre.x, centre.y, 2.2, True, True)

# Draw the legend below the die
columns = 3
column_width = die.width() / columns
row_pitch = 7.5
swatch = 4.0
legend_top = die.bottom - 4.0
entries = [(layer, label, detail, len(boxes))
           for layer, (label, colour, detail, prefixes), boxes in zip(unit_layers, units, unit_boxes)]
entries.append((other_layer, other_label, "hold, place, clkbuf, reset sync", len(other_boxes)))
if spare_groups:
    entries.append((spare_layer, spare_label, f"spare_g*, {len(spare_groups)} groups", spare_count))
entries.append((macro_layer, "SRAM macro", "data, tag copy, buffer copy", 23))
entries.append((sensor_layer, "Droop and temperature sensor", "u_sensor", 1))
rows = (len(entries) + columns - 1) // columns
for number, (layer, label, detail, count) in enumerate(entries):
    x = die.left + (number // rows) * column_width
    y = legend_top - (number % rows) * row_pitch - swatch
    canvas.shapes(layer).insert(pya.DBox(x, y, x + swatch, y + swatch))
    add_text(text_layer, label, x + swatch + 1.5, y + 1.9, 2.5)
    unit_text = "cells" if layer not in (macro_layer, sensor_layer) else ("macros" if count > 1 else "macro")
    add_text(grey_text_layer, f"{detail}, {count} {unit_text}", x + swatch + 1.5, y - 1.4, 2.0)
legend_bottom = legend_top - rows * row_pitch - 1.0

# Render the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, dither, width in layer_order:
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 2.0
target = pya.DBox(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
width_px = 1200
height_px = round(width_px * target.height() / target.width())
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, target, False)
print(f"picture_units: wrote {png_path} ({width_px} x {height_px})")
