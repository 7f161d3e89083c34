# Placement picture

import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef")]
palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
           "#f032e6", "#9a6324", "#469990", "#808000", "#000075", "#ffe119"]
other_colour = "#b0b0b0"
# Signal wires by layer, drawn over the cells of a routed design
routed = bool(globals().get("routed"))
wire_layers = [("M2", "#4363d8"), ("M3", "#3cb44b"), ("M4", "#f58231"),
               ("M5", "#911eb4"), ("M6", "#e6194b"), ("M7", "#808000")]

# Read cell sizes from the LEFs
sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the placed design
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.instance_property_name = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_pins = True
for kind in ("regions", "via_geometry", "routing", "special_routing", "lef_pins",
             "obstructions", "blockages", "fills", "labels"):
    setattr(config, "produce_" + kind, False)
config.produce_routing = routed
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
scale = 1.0 / layout.dbu
print("picture: read %s" % def_file)

# Gather cell outlines by module, taps left out, spare cells apart
cells = []
macros = pya.Region()
spares = pya.Region()
for inst in top.each_inst():
    master = inst.cell.name
    if master not in sizes or master.startswith("TAPCELL"):
        continue
    width, height = sizes[master]
    box = inst.trans * pya.Box(0, 0, round(width * scale), round(height * scale))
    name = inst.properties().get(1, "")
    if master.startswith("fakeregfile"):
        macros.insert(box)
    elif name.startswith("spare_"):
        spares.insert(box)
    else:
        cells.append((re.split(r"[./]", name), box))

# Split a top-level module that holds over a third of the cells into its parts
level_one = {}
for path, box in cells:
    level_one[path[0]] = level_one.get(path[0], 0) + box.area()
total = sum(level_one.values())
modules = {}
for path, box in cells:
    if len(path) == 1:
        module = "top-level buffers"
    elif len(path) > 2 and level_one[path[0]] > total / 3:
        module = path[0] + "." + path[1]
    else:
        module = path[0]
    modules.setdefault(module, pya.Region()).insert(box)

# Colour the largest modules, the rest together
ranked = sorted(modules, key=lambda module: -modules[module].area())
shown = ranked[:len(palette)]
rest = pya.Region()
for module in ranked[len(palette):]:
    rest += modules[module]

# Draw each module as solid patches, cells merged across small gaps
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3.0")
index = view.create_layout(True)
canvas = view.cellview(index).layout()
canvas.dbu = layout.dbu
picture = canvas.create_cell("picture")
view.select_cell(picture.cell_index(), index)
gap = round(0.6 * scale)

def add_layer(label, region, fill, frame, pattern=0):
    layer = canvas.layer(len(canvas.layer_indexes()) + 1, 0, label)
    picture.shapes(layer).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (len(canvas.layer_indexes()), index + 1)
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
    return layer

if routed:
    # Cells in grey under the wires
    placed = rest
    for module in shown:
        placed += modules[module]
    add_layer("cells", placed.sized(gap).sized(-gap // 2), "#d8d8d8", "#d8d8d8")
    for name, colour in wire_layers:
        index_of = layout.find_layer(pya.LayerInfo(name))
        if index_of is not None:
            add_layer(name, pya.Region(top.begin_shapes_rec(index_of)), colour, colour)
    keys = wire_layers
else:
    for module, colour in zip(shown, palette):
        add_layer(module, modules[module].sized(gap).sized(-gap // 2), colour, colour)
    add_layer("other", rest.sized(gap).sized(-gap // 2), other_colour, other_colour)
    keys = list(zip(shown, palette)) + [("other", other_colour)]

# Spare cells in black over the rest
if not spares.is_empty():
    add_layer("spare cells", spares.sized(round(0.5 * scale)), "#000000", "#000000")
    keys.append(("spare cells", "#000000"))

# Macros, soft blockages and pins
add_layer("macros", macros, "#f0f0d0", "#404040")
blockages = pya.Region(top.begin_shapes_rec(layout.find_layer(pya.LayerInfo("BLOCKAGE"))))
add_layer("soft blockages", blockages, "#ffffff", "#404040", 5)
# Leave out the supply pins, which are whole straps
pins = pya.Region()
for layer in layout.layer_indexes():
    if layout.get_info(layer).name.endswith(".PIN"):
        for shape in top.shapes(layer).each():
            if max(shape.bbox().width(), shape.bbox().height()) < 2.0 * scale:
                pins.insert(shape.bbox())
add_layer("pins", pins.sized(round(0.3 * scale)), "#000000", "#000000")
outline = pya.Region(top.begin_shapes_rec(layout.find_layer(pya.LayerInfo("OUTLINE"))))
add_layer("die", outline, "#ffffff", "#000000", 1)

# Legend in the notch
die = outline.bbox()
text_layer = add_layer("legend", pya.Region(), "#000000", "#000000")
x = die.left + round(0.64 * die.width())
y = die.top - round(0.06 * die.height())
step = round(0.032 * die.height())
for module, colour in keys:
    swatch = pya.Region(pya.Box(x, y, x + step // 2, y + step // 2))
    add_layer("key " + module, swatch, colour, colour)
    picture.shapes(text_layer).insert(pya.Text(module, pya.Trans(x + step, y)))
    y -= step

view.zoom_box(pya.DBox(die.left * layout.dbu - 2, die.bottom * layout.dbu - 2,
                       die.right * layout.dbu + 2, die.top * layout.dbu + 2))
view.max_hier()
view.save_image_with_options(image_file, 720, 720, 1, 1, 0, pya.DBox(), False)
print("picture: wrote %s" % image_file)
