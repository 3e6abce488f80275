# Routed M5 to M7 picture

import re
import pya

def_path = def_file
lef_paths = lefs.split()
png_path = out

# Read the routed DEF
print(f"picture_wires: reading {def_path}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()
die = top.dbbox()
metals = {}
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name in ("M5", "M6", "M7"):
        metals[info.name] = index
if len(metals) != 3:
    raise RuntimeError(f"picture_wires: {def_path} has no routing on {sorted({'M5', 'M6', 'M7'} - set(metals))}")

# Find the reserved M7 tracks, every third from the first
track_origin = None
with open(def_path) as stream:
    for line in stream:
        match = re.match(r"\s*TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
        if match:
            track_origin, track_count, track_step = (int(value) for value in match.groups())
            break
        if line.startswith("COMPONENTS"):
            break
if track_origin is None:
    raise RuntimeError(f"picture_wires: {def_path} has no vertical M7 tracks")
reserved_pitch = 3 * track_step * source.dbu
reserved = [(track_origin + track * track_step) * source.dbu for track in range(0, track_count, 3)]
print(f"picture_wires: {len(reserved)} reserved M7 tracks, {reserved_pitch:.3f} um apart")

# Collect the wires of each metal
wires = {}
for name in sorted(metals):
    wires[name] = pya.Region(top.begin_shapes_rec(metals[name]))
    print(f"picture_wires: {wires[name].count()} shapes on {name}")
macros = [instance.dbbox() for instance in top.each_inst()
          if instance.cell.name.startswith(("fakeram", "fakeregfile", "droop_temp_sensor"))]
if len(macros) != 24:
    raise RuntimeError(f"picture_wires: expected 23 SRAM macros and the sensor, found {len(macros)}")

# Choose the enlarged window where the most signal wires run on M7
# Straps are left out of the count because one strap covers as much area as many signal wires.
window_width = 12.0
window_height = 4.5
signal = wires["M7"].with_bbox_min(0, round(0.05 / source.dbu))
counts = {}
for polygon in signal.each():
    centre = polygon.bbox().center()
    key = (int(centre.x * source.dbu // window_width), int(centre.y * source.dbu // window_height))
    counts[key] = counts.get(key, 0) + 1
if not counts:
    raise RuntimeError("picture_wires: no signal wire on M7")
# Break a tie by the lowest column and row, not by the order in which the shapes come
column, row = max(sorted(counts), key=counts.get)
window = pya.DBox(column * window_width, row * window_height, (column + 1) * window_width, (row + 1) * window_height)
print(f"picture_wires: enlarged window {window}, {counts[(column, row)]} M7 signal wires")

# Picture layout in micrometres
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("lsu_wires")
font = pya.TextGenerator.default_generator()
layer_order = []


def new_layer(fill, frame, dither=0, width=1):
    index = picture.layer(len(layer_order) + 1, 0)
    layer_order.append((index, fill, frame, dither, width))
    return index


def add_text(layer, text, x, y, height):
    # Cap height of the kit font is 0.7 of its unit size
    region = font.text(text, picture.dbu, height / 0.7)
    region.move(round(x / picture.dbu), round(y / picture.dbu))
    canvas.shapes(layer).insert(region)


colours = {"M5": "#a6c8e8", "M6": "#f4b878", "M7": "#1b6e3a"}
inset_colours = {"M5": "#dde8f2", "M6": "#f8dcc0", "M7": "#1b6e3a"}

# Draw the whole block
die_layer = new_layer("#ffffff", "#000000", 1, 2)
canvas.shapes(die_layer).insert(die)
block_layers = {}
for name in ("M5", "M6", "M7"):
    block_layers[name] = new_layer(colours[name], colours[name])
    canvas.shapes(block_layers[name]).insert(wires[name])
macro_layer = new_layer("#ffffff", "#000000", 1, 2)
for box in macros:
    canvas.shapes(macro_layer).insert(box)

# Enlarge the window below the block
gap = 14.0
magnify = die.width() / window.width()
inset_left = die.left
inset_top = die.bottom - gap
transform = pya.DCplxTrans(magnify, 0, False, inset_left - window.left * magnify, inset_top - window.top * magnify)
inset = transform * window
for name in ("M5", "M6", "M7"):
    if name == "M7":
        lane_layer = new_layer("#f4a0a0", "#f4a0a0")
        for x in reserved:
            if window.left <= x <= window.right:
                lane = transform * pya.DBox(x - 0.016, window.bottom, x + 0.016, window.top)
                canvas.shapes(lane_layer).insert(lane)
    layer = new_layer(inset_colours[name], inset_colours[name])
    clipped = wires[name] & pya.Region(window.to_itype(source.dbu))
    canvas.shapes(layer).insert(clipped.transformed(transform.to_itrans(picture.dbu)))
inset_macro_layer = new_layer("#ffffff", "#000000", 1, 2)
for box in macros:
    if box.overlaps(window):
        canvas.shapes(inset_macro_layer).insert(transform * (box & window))

# Mark the window and join it to its enlargement
frame_layer = new_layer("#d00000", "#d00000", 1, 2)
canvas.shapes(frame_layer).insert(window)
canvas.shapes(frame_layer).insert(inset)
for corner, inset_corner in ((window.p1, inset.p1 + pya.DVector(0, inset.height())),
                             (pya.DPoint(window.right, window.bottom), inset.p2)):
    canvas.shapes(frame_layer).insert(pya.DPath([corner, inset_corner], 0.01))

# Mark the reserved tracks above and below the enlargement
tick_layer = new_layer("#d00000", "#d00000")
tick = 2.0
for x in reserved:
    if window.left <= x <= window.right:
        picture_x = transform * pya.DPoint(x, 0)
        width = 0.032 * magnify
        canvas.shapes(tick_layer).insert(pya.DBox(picture_x.x - width / 2, inset.top + 0.6, picture_x.x + width / 2, inset.top + 0.6 + tick))
        canvas.shapes(tick_layer).insert(pya.DBox(picture_x.x - width / 2, inset.bottom - 0.6 - tick, picture_x.x + width / 2, inset.bottom - 0.6))

# Write the legend
text_layer = new_layer("#000000", "#000000")
legend_top = inset.bottom - 6.0
swatch = 4.0
x = die.left
for name, label in (("M5", "M5 (vertical)"), ("M6", "M6 (horizontal)"), ("M7", "M7 (vertical)")):
    canvas.shapes(block_layers[name]).insert(pya.DBox(x, legend_top - swatch, x + swatch, legend_top))
    add_text(text_layer, label, x + swatch + 1.5, legend_top - swatch + 0.7, 2.5)
    x += 46.0
canvas.shapes(lane_layer).insert(pya.DBox(x, legend_top - swatch, x + swatch, legend_top))
add_text(text_layer, "Reserved M7 track", x + swatch + 1.5, legend_top - swatch + 0.7, 2.5)
x += 52.0
canvas.shapes(macro_layer).insert(pya.DBox(x, legend_top - swatch, x + swatch, legend_top))
add_text(text_layer, "Macro outline", x + swatch + 1.5, legend_top - swatch + 0.7, 2.5)
add_text(text_layer, f"Window enlarged {magnify:.0f} times ({window.width():.1f} x {window.height():.1f} um at "
         f"{window.left:.1f}, {window.bottom:.1f}). Every third M7 track is reserved, {reserved_pitch:.3f} um apart.",
         die.left, legend_top - swatch - 5.0, 2.0)
legend_bottom = legend_top - swatch - 6.0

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
print(f"picture_wires: wrote {png_path} ({width_px} x {height_px})")
