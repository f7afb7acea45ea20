# Settings of the 1100 MHz grade's build (GRADE=1100)

# Sign-off's configurations of the grade: signoff/cpe_part_1100.toml and signoff/cpe_top_1100.toml
GRADE_SUFFIX := _1100

# Core clock period in ps, which the constraints read; sign-off's configurations of the grade set it per mode
export CPE_CLK_PERIOD_PS := 909

# Read one file of each cell library, the one that sign-off reads
export KIT_ONE_RELEASE := 1

# Build the grade's RTL: clock gates on the SRAMs, the lanes' running sums and the top's solve
# The 1050 MHz grade reads the same sources without the macro, so releases 1.0 and 1.1 rebuild as they were.
export RTL_DEFINES := CPE_GATED_CLOCKS

# Synthesize the top from the released RTL with engineering change 1's patches, as release 1.1 does
GRADE_TOP_RTL = $(ECO1_RTL)

# Write the grade's Vt census beside the 1050 MHz grade's
CENSUS_REPORT := runs/census-1100.txt

# Widen the top's M8/M9 mesh to the layers' 2 um limit, and set five bump columns over each partition
# At the grade's current the 1050 MHz grade's grid read 2.51% on VSS at the top, at u_part1's supply pins; the
# wider mesh gave 2.42% and the denser columns 2.35% (runs/g1100-2.rst).
export TOP_MESH_WIDTH := 2.0
export TOP_MESH_SPACING := 2.32
export TOP_BUMP_SHARES := 0.1667 0.3333 0.5 0.6667 0.8333

# Match the partitions' clock pins at the top to the partition's register insertion
# The partition's clock gates move the insertion that its view carries by 13 ps while its registers stay within
# 0.2 ps, so the builder alone clocked the top's registers 17 ps after the partitions'.
TOP_PARTITION_MATCH := 1

# Pass-through in columns
# PASS_COLUMNS := 1, exported, would stand the pass-through's stages in columns over the whole bus band with their
# repeaters raised into its upper part. On the grade's top it left 6 tracks of global-route overflow against 8,
# with 1.9 ps less hold at FF before the ECO (runs/release-1.4.rst), so the grade keeps the blocks.

# Workload power in synthesis and layout
# POWER_HOOK := tools/power_test.tcl would have synthesis and each layout stage price the workload's power. It
# saved 0.74 mW a partition at sign-off, but that placement broke the partition's 0.5% static drop, and the
# wider M5 straps that mended it broke the deck's M4.W.3 at the SRAMs' vias (runs/power-1.rst), so the grade
# keeps release 1.2's layouts.

# Hold the top's own instances to their share of the block's power goal
# Sign-off's block figure counts each partition at its own run, so the breakdown bounds the rest.
BREAKDOWN_TOP_OWN_MAX := 31.1
