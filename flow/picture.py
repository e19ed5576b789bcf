import re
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
um = 1 / layout.dbu
outline = layout.find_layer(pya.LayerInfo(235, 0))
macro_layer = layout.layer(pya.LayerInfo(236, 0))
pin_layer = layout.layer(pya.LayerInfo(237, 0))
die_layer = layout.layer(pya.LayerInfo(238, 0))
spare_layer = layout.layer(pya.LayerInfo(239, 0))
reach_layer = layout.layer(pya.LayerInfo(242, 0))
label_layer = layout.layer(pya.LayerInfo(240, 0))
legend_layer = layout.layer(pya.LayerInfo(241, 0))

# The die area would cover the core, so it moves to a layer that is drawn as a frame.
die = pya.Region(top.shapes(outline)).bbox()
top.shapes(outline).clear()
top.shapes(die_layer).insert(die)


def lettering(text, height):
    return pya.TextGenerator.default_generator().text(text, layout.dbu, height / 0.8)


def ring(centre, radius, width):
    outer = pya.Polygon.ellipse(pya.Box(centre, centre).enlarged(radius, radius), 180)
    inner = pya.Polygon.ellipse(pya.Box(centre, centre).enlarged(radius - width, radius - width), 180)
    return pya.Region(outer) - pya.Region(inner)


# MACROS AND SPARE GROUPS
short_names = [
    (r"gen_bank\\?\[(\d+)\\?\]", "bank {}"),
    (r"u_deskew(\d+)\.u_data_ram", "data {}"),
    (r"u_deskew(\d+)\.u_tag_ram", "tag {}"),
    (r"u_descriptors\.u_ram(\d+)", "desc {}"),
]
macros = 0
spare_groups = {}
for inst in top.each_inst():
    name = str(inst.property(lefdef.instance_property_name))
    spare = re.match(r"spare_(\d+)_[a-z]+\d*$", name)
    if spare:
        spare_groups[spare.group(1)] = spare_groups.get(spare.group(1), pya.Box()) + inst.bbox()
    elif inst.cell.name.startswith("fakeram"):
        box = inst.bbox()
        top.shapes(macro_layer).insert(box)
        label = next((text.format(*found.groups()) for pattern, text in short_names
                      if (found := re.search(pattern, name))), name.removesuffix(".u_macro"))
        # Labels run along the long side and shrink to fit the macro.
        region = lettering(label, 4.5)
        if box.height() > box.width():
            region.transform(pya.Trans.R90)
        scale = min(1, 0.85 * box.width() / region.bbox().width(), 0.85 * box.height() / region.bbox().height())
        region.transform(pya.ICplxTrans(scale))
        top.shapes(label_layer).insert(region.moved(box.center() - region.bbox().center()))
        macros += 1
# The drawing must show every macro and every spare group that the flow places.
expected_macros = int(expected_macros)
expected_spare_groups = int(expected_spare_groups)
if macros != expected_macros:
    raise RuntimeError(f"{design}: {macros} SRAM macros drawn, {expected_macros} expected")
if len(spare_groups) != expected_spare_groups:
    raise RuntimeError(f"{design}: {len(spare_groups)} spare groups drawn (instances "
                       f"spare_<group>_<kind>), {expected_spare_groups} expected")

# One mark at the centre of each spare group, and a ring at its reach
reach_radius = float(globals().get("reach_radius", 20.0))
mark = int(1.6 * um)
for group in spare_groups.values():
    top.shapes(spare_layer).insert(pya.Box(group.center(), group.center()).enlarged(mark, mark))
    top.shapes(reach_layer).insert(ring(group.center(), int(reach_radius * um), int(0.4 * um)) & pya.Region(die))

# Fill, decap and tap cells would cover the rows, and macros have their own layer.
for cell in layout.each_cell():
    if cell.name.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")):
        cell.shapes(outline).clear()

# PINS
# Signal pins are a few nanometres wide, so each is marked by a bar below the die edge.
pins = layout.find_layer(pya.LayerInfo(50, 251))
if pins is None:
    raise RuntimeError(f"{design}: no pins on M5")
for shape in top.shapes(pins).each():
    center = shape.bbox().center().x
    top.shapes(pin_layer).insert(pya.Box(center - 100, die.bottom - 4000, center + 100, die.bottom))

# LEGEND
x = die.left
y = die.bottom - int(9 * um)
swatch = int(3 * um)
legend = ((outline, "standard cells"), (macro_layer, "SRAM macro"), (spare_layer, "spare-cell group"),
          (reach_layer, f"reach of a group ({reach_radius:g} um)"), (pin_layer, "signal pin"))
for layer, text in legend:
    if layer == reach_layer:
        top.shapes(layer).insert(ring(pya.Point(x + swatch // 2, y + swatch // 2), swatch // 2, int(0.4 * um)))
    else:
        top.shapes(layer).insert(pya.Box(x, y, x + swatch, y + swatch))
    region = lettering(text, 2.8)
    region.move(x + swatch + int(1.5 * um) - region.bbox().left, y + swatch // 2 - region.bbox().center().y)
    top.shapes(legend_layer).insert(region)
    x = region.bbox().right + int(8 * um)

# IMAGE
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {
    (238, 0): (0x808080, 0x808080, False, 1),  # die
    (235, 0): (0x3fa34d, 0x3fa34d, True, 1),  # standard cells
    (236, 0): (0x1d2f6b, 0x4a6fd1, True, 2),  # macros
    (237, 0): (0xd14a4a, 0xd14a4a, True, 1),  # pins
    (239, 0): (0x202020, 0xf2a71b, True, 1),  # spare groups
    (242, 0): (0xf2a71b, 0xf2a71b, True, 1),  # reach of the spare groups
    (240, 0): (0xffffff, 0xffffff, True, 1),  # macro labels
    (241, 0): (0x202020, 0x202020, True, 1),  # legend text
}
for (number, datatype), (frame, fill, filled, line_width) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if filled else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
area = pya.DBox(die.left - 2 * um, y - 1 * um, die.right + 2 * um, die.top + 2 * um) * layout.dbu
view.zoom_box(area)
width = 1500
view.save_image_with_options(output, width, round(width * area.height() / area.width()), 2, 0, 0, pya.DBox(), False)
print(f"wrote {output}: {macros} macros, {len(spare_groups)} spare groups")
