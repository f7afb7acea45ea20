# Settings of the 1100 MHz grade's build (GRADE=1100)

# Sign-off's configurations of the grade: signoff/cpe_part_1100.toml and signoff/cpe_top_1100.toml
GRADE_SUFFIX := _1100

# Core clock period in ps, which the constraints read; sign-off's configurations of the grade set it per mode
export CPE_CLK_PERIOD_PS := 909

# Read one file of each cell library, the one that sign-off reads
export KIT_ONE_RELEASE := 1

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

# Recover power on the workload
# Synthesis and each layout stage price the power of the workload's port activity (tools/power_test.tcl and the
# synthesis script), placement swaps every LVT cell with 60 ps of slack to RVT, and the ECO repairs hold under
# the flow's 8 ps margin, which the power-priced placement left at 4.4 ps on one FF path (runs/power-1.rst).
POWER_HOOK := tools/power_test.tcl
export RVT_TARGET := 100
ECO_HOLD_TARGET_PS := 8

# Strengthen the partition's supply for the power-priced placement
# Its first build dropped 0.61% on VSS at a BUFx12f of the clock tree beside an SRAM halo, against the 0.5% limit.
# M5 straps of 0.216 um in place of 0.12 um, at the same 5.4 um pitch, and the tree's buffers kept one pitch away
# from the halos read 0.28% (runs/power-1.rst); straps at half the pitch read 0.24% but took the M5 tracks that
# the coef_valid path needed (-8.6 ps).
export PART_M5_WIDTH := 0.216
export CLOCK_KEEPOUT_UM := 5.4
