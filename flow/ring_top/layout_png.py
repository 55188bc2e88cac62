import os
import re
import pya

# Run as: klayout -zz -r layout_png.py -rd def=DEF -rd lef=TILE_LEF -rd png=PNG
# The tiles are drawn as grey boxes with their names, the top's cells as
# boxes colored by the unit that owns them, over the M9 straps and pins.
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    globals()["lef"],
]
units = [
    ("u_link", 0x1f77b4),
    ("u_master", 0xd62728),
    ("u_counters", 0x2ca02c),
    ("u_starve", 0xff7f0e),
    ("u_regs", 0x9467bd),
    ("u_reg_port", 0x8c564b),
    ("port", 0xe377c2),
    ("clock", 0x000000),
    ("other", 0x7f7f7f),
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_inst_names = True

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# The reader leaves the cells empty, so their sizes come from the LEF.
sizes = {}
for path in lefs[1:]:
    with open(path) as text:
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text.read(), re.S):
            sizes[macro] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# UNIT BOXES
unit_layers = {name: layout.layer(300 + index, 0) for index, (name, color) in enumerate(units)}
tile_layer = layout.layer(400, 0)
label_layer = layout.layer(401, 0)
for instance in top.each_inst():
    name = str(instance.property(1) or "")
    cell = instance.cell.name
    if cell not in sizes or cell.startswith("TAPCELL"):
        continue
    box = sizes[cell].transformed(instance.trans)
    if cell == "ring_stop":
        top.shapes(tile_layer).insert(box)
        top.shapes(label_layer).insert(pya.Text(name, pya.Trans(box.center())))
        continue
    if re.match(r"^(input|output)\d+$", name):
        unit = "port"
    elif re.match(r"^clk(buf|load)?_", name):
        unit = "clock"
    else:
        match = re.match(r"^(u_[a-z_]+?)\d*/", name)
        unit = match.group(1) if match and match.group(1) in unit_layers else "other"
    top.shapes(unit_layers[unit]).insert(box)
top.clear_insts()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "6")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name

# LAYERS
shown = {"M9": 0xc8a000, "M4.PIN": 0x000000, "M5.PIN": 0x000000}
layout = view.active_cellview().layout()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    color = None
    pattern = 5
    for name, unit_color in units:
        if unit_layers[name] == layer_index:
            color = unit_color
            pattern = 0
    if layer_index == tile_layer:
        color = 0xd0d0d0
        pattern = 0
    elif layer_index == label_layer:
        color = 0x000000
    elif color is None and info.name in shown:
        color = shown[info.name]
    if color is None:
        continue
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.name = info.name or str(info.layer)
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 900)
print("picture:", png)
