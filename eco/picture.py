import csv

# The release picture, with each spare cell that the metal change uses marked on top.
source = open("flow/picture.py").read()
drawing, image = source.split("# IMAGE\n")
exec(drawing)

with open(cells) as listing:
    used = {row["spare"] for row in csv.DictReader(listing, delimiter="\t")}
if not used:
    raise RuntimeError(f"{cells}: no spare cells listed")

# Cells are a fraction of a micrometre wide, so each mark is enlarged to be seen.
eco_layer = layout.layer(pya.LayerInfo(243, 0))
eco_mark = int(0.8 * um)
drawn = 0
for inst in top.each_inst():
    if str(inst.property(lefdef.instance_property_name)).replace("\\", "") in used:
        top.shapes(eco_layer).insert(inst.bbox().enlarged(eco_mark, eco_mark))
        drawn += 1
if drawn != len(used):
    raise RuntimeError(f"{design}: {drawn} of {len(used)} used spare cells found")

top.shapes(eco_layer).insert(pya.Box(x, y, x + swatch, y + swatch))
region = lettering("spare in use (release 2.1)", 2.8)
region.move(x + swatch + int(1.5 * um) - region.bbox().left, y + swatch // 2 - region.bbox().center().y)
top.shapes(legend_layer).insert(region)

exec(image)

# The release drawing has no style for the marks: add it and draw again.
properties = pya.LayerPropertiesNode()
properties.source = "243/0@1"
properties.frame_color = 0xc2187a
properties.fill_color = 0xc2187a
properties.dither_pattern = 0
properties.width = 1
view.insert_layer(view.end_layers(), properties)
view.save_image_with_options(output, width, round(width * area.height() / area.width()), 2, 0, 0, pya.DBox(), False)
print(f"marked {drawn} used spare cells")
