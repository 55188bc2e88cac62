import os
import re
import pya

# Run as: klayout -zz -r layout_png.py -rd def=DEF -rd png=PNG
# Cells are drawn as boxes colored by the unit that owns them, over the
# M5 and M6 straps and the pins.
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
units = [
    ("u_slot", 0x1f77b4),
    ("u_arbiter", 0xff7f0e),
    ("gen_queue", 0x2ca02c),
    ("u_eject", 0xd62728),
    ("u_inject", 0x9467bd),
    ("u_order", 0x8c564b),
    ("u_resv", 0xe377c2),
    ("other", 0xbbbbbb),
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
for lef in lefs[1:]:
    with open(lef) as text:
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text.read(), re.S):
            sizes[macro] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# UNIT BOXES
unit_layers = {name: layout.layer(300 + index, 0) for index, (name, color) in enumerate(units)}
for instance in top.each_inst():
    name = instance.property(1) or ""
    if not name:
        continue
    match = re.match(r"^(gen_queue|u_[a-z]+)", str(name))
    unit = match.group(1) if match and match.group(1) in unit_layers else "other"
    if instance.cell.name in sizes:
        top.shapes(unit_layers[unit]).insert(sizes[instance.cell.name].transformed(instance.trans))
top.clear_insts()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name

# LAYERS
shown = {"M5": 0x808080, "M6": 0xc8a000, "M4.PIN": 0x000000, "M5.PIN": 0x000000}
layout = view.active_cellview().layout()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    color = None
    for name, unit_color in units:
        if unit_layers[name] == layer_index:
            color = unit_color
    if color is None and info.name in shown:
        color = shown[info.name]
    if color is None:
        continue
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if info.layer >= 300 else 5
    props.name = info.name or str(info.layer)
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 1000)
print("picture:", png)
