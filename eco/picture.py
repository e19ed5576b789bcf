import csv

# The release picture, with each cell that the functional ECO added marked on top.
source = open("flow/picture.py").read()
drawing, image = source.split("# IMAGE\n")
exec(drawing)

with open(cells) as listing:
    added = {row["instance"].replace("\\", "") for row in csv.DictReader(listing, delimiter="\t") if row["change"] == "added"}
if not added:
    raise RuntimeError(f"{cells}: no added cells listed")

# Cells are a fraction of a micrometre wide, so each mark is enlarged to be seen.
eco_layer = layout.layer(pya.LayerInfo(242, 0))
eco_mark = int(0.6 * um)
drawn = 0
for inst in top.each_inst():
    if str(inst.property(lefdef.instance_property_name)).replace("\\", "") in added:
        top.shapes(eco_layer).insert(inst.bbox().enlarged(eco_mark, eco_mark))
        drawn += 1
if drawn != len(added):
    raise RuntimeError(f"{design}: {drawn} of {len(added)} added cells found")

top.shapes(eco_layer).insert(pya.Box(x, y, x + swatch, y + swatch))
region = lettering("cell added by the release 1.2 ECO", 2.8)
region.move(x + swatch + int(1.5 * um) - region.bbox().left, y + swatch // 2 - region.bbox().center().y)
top.shapes(legend_layer).insert(region)

exec(image)

# The release drawing has no style for the marks: add it and draw again.
properties = pya.LayerPropertiesNode()
properties.source = "242/0@1"
properties.frame_color = 0xc2187a
properties.fill_color = 0xc2187a
properties.dither_pattern = 0
properties.width = 1
view.insert_layer(view.end_layers(), properties)
view.save_image_with_options(output, width, round(width * area.height() / area.width()), 2, 0, 0, pya.DBox(), False)
print(f"marked {drawn} added cells")
