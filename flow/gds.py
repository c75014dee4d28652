# GDS of a level: its DEF through the platform's layer map, with each cell's
# own layout in place of its LEF view (klayout -zz -rd design= -rd def_file= ...)
import os
import sys

import pya

technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder; naming every
# LEF in full keeps the vias wherever the DEF lies
lef_folder = os.path.join(kit, "lef")
cell_lefs = [
    os.path.join(lef_folder, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
options.lefdef_config.lef_files = cell_lefs + lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in the DEF")

# Empty every cell but the top and the vias, then fill them from the cells'
# GDS, the hardened blocks' last, whose vias and cells replace the same ones
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
gds_files = [
    os.path.join(kit, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(kit, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
] + gds.split()
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in gds_files:
    layout.read(name, stream_options)

# Only the top's tree goes out, so the libraries' unused cells stay behind
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"{len(empty)} cells have no layout, such as {empty[0]}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"{len(orphans)} cells are outside the top, such as {orphans[0]}")
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
# Without timestamps the same DEF gives the same bytes, so a GDS that is
# written again still matches the sign-off run that judged it
save_options.gds2_write_timestamps = False
result.write(output, save_options)
print(f"{output}: {sum(1 for _ in result.each_cell())} cells")
