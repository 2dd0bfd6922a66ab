import os
import pya

platform = os.environ["PLATFORM_DIR"]
vts = os.environ.get("VTS", "L R").split()
memories = os.environ.get("MEMORIES", "").split()
partition_lef = os.path.abspath(os.environ["PARTITION_LEF"])
partition_gds = os.environ["PARTITION_GDS"]

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
# absolute paths, since the technology's own count from the DEF's folder
options.lefdef_config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in vts]
    + [platform + "/lef/%s.lef" % memory for memory in memories]
    + [partition_lef]
)

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# cells and the partition come in as LEF outlines, to be replaced by their drawn layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in vts:
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt, merge)
layout.read(partition_gds, merge)

# memories have no drawn layout in the kit and stay as outlines
missing = [layout.cell(index).name for index in top.called_cells()
           if layout.cell(index).is_empty() and layout.cell(index).name not in memories
           and not layout.cell(index).name.startswith("VIA")]
if missing:
    print("gds: cells without layout: %s" % " ".join(sorted(missing)[:10]))
    raise SystemExit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(out)
print("gds: wrote %s" % out)
