# Lane placement picture

import re

import pya

units = [
    ("u_mac_array/", 0xD62728),
    ("u_tile_fetch/", 0x1F77B4),
    ("u_weight_fetch/", 0x9467BD),
    ("u_post_process/", 0x2CA02C),
    ("u_layer_sequencer/", 0xFF7F0E),
    ("u_row_writer/", 0x17BECF),
    ("u_lane_config/", 0x8C564B),
    ("u_result_register/", 0xE377C2),
]
other_color = 0xB0B0B0
sram_color = 0x606060
edge_color = 0x000000

# Read the placed design
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef
placed = pya.Layout()
placed.read(design, options)
source = placed.top_cell()
print(f"Picture: read {source.name}")

# Take each master's size from its LEF, since the cells come without shapes
sizes = {}
for path in lefs.split():
    with open(path) as stream:
        text = stream.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = pya.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# Draw one box a cell on the layer of its unit, and each SRAM with a bar on its pin edge
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(source.name)
layers = {prefix: picture.layer(index, 0) for index, (prefix, _) in enumerate(units)}
other = picture.layer(20, 0)
sram = picture.layer(21, 0)
edge = picture.layer(22, 0)
outline = picture.layer(23, 0)
pins = picture.layer(24, 0)

cells = 0
for instance in source.each_inst():
    master = instance.cell.name
    if master not in sizes or master.startswith("TAPCELL"):
        continue
    box = instance.trans * sizes[master]
    name = (instance.property("name") or "").replace("\\", "")
    if master.startswith("fakeram"):
        canvas.shapes(sram).insert(box)
        bar = round(0.4 / placed.dbu)
        if instance.trans.is_mirror():
            canvas.shapes(edge).insert(pya.Box(box.right - bar, box.bottom, box.right, box.top))
        else:
            canvas.shapes(edge).insert(pya.Box(box.left, box.bottom, box.left + bar, box.top))
        continue
    layer = next((layers[prefix] for prefix, _ in units if name.startswith(prefix)), other)
    canvas.shapes(layer).insert(box)
    cells += 1
print(f"Picture: {cells} cells drawn")

# Die outline and pins
die = source.bbox()
canvas.shapes(outline).insert(pya.Path([die.p1, pya.Point(die.left, die.top), die.p2,
                                        pya.Point(die.right, die.bottom), die.p1], 300))
signal_pins = placed.find_layer(pya.LayerInfo("M5.PIN"))
if signal_pins is not None:
    for shape in source.shapes(signal_pins).each():
        center = shape.bbox().center()
        canvas.shapes(pins).insert(pya.Box(center.x - 150, center.y - 1500, center.x + 150, center.y))

# Render
view = pya.LayoutView()
view.show_layout(picture, False)
view.active_cellview().cell = canvas
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
styles = [(layers[prefix], color) for prefix, color in units]
styles += [(other, other_color), (sram, sram_color), (edge, edge_color), (outline, edge_color), (pins, edge_color)]
for layer, color in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, 1100, 500)
print(f"Picture: wrote {png}")
