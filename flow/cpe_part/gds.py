# cpe_part GDS merge
import os
import sys

import klayout.db as db

kit = os.environ["KIT_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
top_name = "cpe_part"
sram_name = "fakeram_256x64"
tech_lef = f"{kit}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{kit}/lef/asap7sc7p5t_28_R_1x_220121a.lef", f"{kit}/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
sram_lef = f"{kit}/lef/{sram_name}.lef"
cell_gds = [f"{kit}/gds/asap7sc7p5t_28_R_220121a.gds", f"{kit}/gds/asap7sc7p5t_28_L_220121a.gds"]

# Take the layer map from the kit's technology file
technology = db.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")


def lefdef_options(lef_files, macro_mode):
    options = technology.load_layout_options.dup()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.macro_resolution_mode = macro_mode
    options.lefdef_config = config
    return options


# Read the routed DEF with the cells left empty
# Every cell LEF names a FOREIGN layout, so the cells come in empty and are filled from the kit's GDS.
layout = db.Layout()
layout.dbu = 0.00025
print(f"gds: reading {def_file}")
layout.read(def_file, lefdef_options([tech_lef] + cell_lefs + [sram_lef], 0))
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Fill the cells from the kit's GDS
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Leave the SRAM empty, as the kit's flow does
# The kit ships no layout for the fakeram. Drawn from its LEF, its M4 rails end 24 nm from its pins, which
# breaks M4 spacing inside the macro; empty, it stays a black box whose pins sign-off takes from the LEF.

# Copy the top cell's pin shapes onto the drawn metal
# The DEF reader puts pins on datatype 251 alone, and the rule deck reads metal on datatype 0.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(db.Region(top.shapes(index)))

# Drop library cells that the design does not use
for other in list(layout.top_cells()):
    if other.cell_index() != top.cell_index():
        layout.prune_cell(other.cell_index(), -1)

# Refuse a cell that is still empty, the SRAM aside
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and layout.cell(index).name != sram_name]
if empty:
    sys.exit(f"gds: cells without layout: {', '.join(sorted(set(empty)))}")

# Write no dates, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file} with {len(list(top.called_cells()))} cells under {top_name}")
