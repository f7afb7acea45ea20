# cpe_top GDS merge
import os
import sys

import klayout.db as db

kit = os.environ["KIT_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
part_lef = os.environ["PART_LEF"]
part_gds = os.environ["PART_GDS"]
top_name = "cpe_top"
part_name = "cpe_part"
tech_lef = f"{kit}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{kit}/lef/asap7sc7p5t_28_R_1x_220121a.lef", f"{kit}/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
sram_name = "fakeram_256x64"
sram_lef = f"{kit}/lef/{sram_name}.lef"
cell_gds = [f"{kit}/gds/asap7sc7p5t_28_R_220121a.gds", f"{kit}/gds/asap7sc7p5t_28_L_220121a.gds"]

# Take the layer map from the kit's technology file
technology = db.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")

# Read the routed DEF with the cells, SRAMs and partitions left empty
# Every LEF here names a FOREIGN layout, so each master comes in as an empty cell that a GDS fills.
options = technology.load_layout_options.dup()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [tech_lef] + cell_lefs + [sram_lef, part_lef]]
config.macro_resolution_mode = 0
options.lefdef_config = config
layout = db.Layout()
layout.dbu = 0.00025
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Fill the partitions first, then the cells that only the top uses
# Empty cells take the content of a later read, and a cell that has content keeps it, so a library cell
# that the partition already brought is not drawn twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in [part_gds] + cell_gds:
    print(f"gds: merging {path}")
    layout.read(path, merge)

# Copy the top's pin shapes onto the drawn metal
# The DEF reader puts pins on datatype 251 alone, and the rule deck reads metal on datatype 0.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(db.Region(top.shapes(index)))

# Drop library cells that the design does not use
for other in list(layout.top_cells()):
    if other.cell_index() != top.cell_index():
        layout.prune_cell(other.cell_index(), -1)

# Refuse a cell that is still empty, the SRAM aside, and a partition without its routing
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and layout.cell(index).name != sram_name]
if empty:
    sys.exit(f"gds: cells without layout: {', '.join(sorted(set(empty)))}")
part = layout.cell(part_name)
if part is None or part.child_instances() == 0:
    sys.exit(f"gds: {part_name} came in without its cells from {part_gds}")

# Write no dates, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file} with {len(list(top.called_cells()))} cells under {top_name}")
