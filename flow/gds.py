# GDS of the routed block: the DEF's wiring on the kit's layers, with the standard cells' own GDS merged in.
# Run as: klayout -zz -r flow/gds.py -rd platform=DIR -rd design=FILE.def -rd output=FILE.gds
import pya

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = f"{platform}/lef"
lefdef.lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"] + \
    [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [f"{lef_dir}/{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeram7_64x28")]
# Cells are left empty here and filled from their GDS below; the SRAMs ship no GDS and stay abstract.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds", cell_options)

# The kit's libraries bring every cell; those that the design does not use go.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise RuntimeError(f"cells without layout: {unexpected[:10]}")
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in tops]}")
layout.write(output)
print(f"wrote {output}: {top.name}, {len(empty)} abstract SRAM cells")
