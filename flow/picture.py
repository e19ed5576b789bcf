# Picture of the routed block: standard cells, macros and the signal pins, without fill or wiring.
# Run as: klayout -zz -r flow/picture.py -rd platform=DIR -rd design=FILE.def -rd output=FILE.png
import pya

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = f"{platform}/lef"
lefdef.lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"] + \
    [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [f"{lef_dir}/{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeram7_64x28")]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_via_geometry = False
lefdef.produce_lef_pins = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
outline = layout.find_layer(pya.LayerInfo(235, 0))
macro_layer = layout.layer(pya.LayerInfo(236, 0))
pin_layer = layout.layer(pya.LayerInfo(237, 0))
die_layer = layout.layer(pya.LayerInfo(238, 0))

# The die's own outline would cover the core.
top.shapes(outline).clear()

# Fill, decap and tap cells would cover the rows; macros get a layer of their own.
for inst in list(top.each_inst()):
    name = inst.cell.name
    if name.startswith(("FILLER", "DECAP", "TAPCELL")):
        inst.delete()
    elif name.startswith("fakeram"):
        top.shapes(macro_layer).insert(inst.bbox())
        inst.delete()

# Signal pins are a few nanometres wide, so each is marked by a bar below the die edge.
die = top.bbox()
pins = layout.find_layer(pya.LayerInfo(50, 251))
if pins is None:
    raise RuntimeError(f"{design}: no pins on M5")
for index in (pins,):
    for shape in top.shapes(index).each():
        box = shape.bbox()
        center = box.center().x
        top.shapes(pin_layer).insert(pya.Box(center - 100, die.bottom - 4000, center + 100, die.bottom))
top.shapes(die_layer).insert(die)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {(238, 0): (0x808080, False), (235, 0): (0x3fa34d, True), (236, 0): (0x4a6fd1, True), (237, 0): (0xd14a4a, True)}
for (number, datatype), (color, filled) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(die.left * layout.dbu - 2, (die.bottom - 4500) * layout.dbu, die.right * layout.dbu + 2, die.top * layout.dbu + 2))
view.save_image_with_options(output, 1000, 530, 2, 0, 0, pya.DBox(), False)
print(f"wrote {output}")
