# Settings of the two-lane derivative's build (GRADE=l2)

# Sign-off's configurations of the derivative: signoff/cpe_part_l2.toml and signoff/cpe_top_l2.toml
GRADE_SUFFIX := _l2

# Core clock period in ps, as in the 1050 MHz grade
export CPE_CLK_PERIOD_PS := 952

# Read one file of each cell library, the one that sign-off reads
export KIT_ONE_RELEASE := 1

# Build two lanes a partition, with release 1.4's clock gates
export RTL_DEFINES := CPE_GATED_CLOCKS CPE_LANES_2

# Synthesize the top from the RTL with engineering change 1's patches, as releases 1.1 and 1.4 do
GRADE_TOP_RTL = $(ECO1_RTL)

# Write the derivative's Vt census beside the grades'
CENSUS_REPORT := runs/census-l2.txt

# Match the partitions' clock pins at the top to the partition's register insertion, as the 1100 MHz grade does
TOP_PARTITION_MATCH := 1

# Outline
# 551 rows of 2102 sites give a 115.668 x 150.93 um partition, and 900 rows of 9040 sites a 490.32 x 245.16 um
# die, 2:1 (Specification, section The two-lane derivative, Sizes).
export PART_ROWS := 551
export PART_SITES := 2102
export TOP_ROWS := 900
export TOP_SITES := 9040

# History banks: three of each lane in a column at its side edge, the fourth banks back to back at the centre
# of the north edge
export PART_SRAM_PLAN := north_pair

# Hold the floorplan check to the derivative's own bank sites, since the centre pair breaks the rule of mirrored
# west and unmirrored east macros
PART_TARGETS := flow/cpe_part/targets_l2.toml

# Fill the pass-through's stage blocks to 35%
# At the grades' 50% the blocks' edges held 33 tracks of global-route overflow on the narrower die, 48 after the
# global route's repair; at 35% they held 3 and 24, and setup at SS after routing rose from +27.5 to +31.9 ps
# (runs/l2-1.rst).
export PASS_FENCE_FILL := 0.35

# Run the power reports on the derivative's own workload case
# The partition's run reads it through the locked bench, which looks under tests/cases.
GRADE_POWER_CASE_cpe_part := ../cases_l2/workload
GRADE_POWER_CASE_cpe_top := tests/cases_l2/workload

# Keep the power grid's via stacks off the pass-through's M6 tracks
# Each stack from M5 to the M8 mesh lands a pad on M6 at every M5 stripe, 0.44 um tall with six cuts, which cut
# seven M6 tracks at every M8 strap; the bits on them left their tracks every 5.4 um, and the top's first global
# route kept 12 tracks of overflow there. Stacks of two cuts block two tracks, and the pins keep off them.
export TOP_MESH_VIA_ROWS := 2
export PIN_MESH_KEEPOUT := 0.14

# Put the stage blocks' own clock buffers inside their fences, and route the repaired top globally again
# (runs/l2-2.rst)
export PASS_GROUP_TREES := 1
export GLOBAL_REROUTE := 1

# Measure the partition's register insertion for the top's match from its clock pin, at the top's 27 ps slew there
# The partition's constraints drive the pin with a stand-in BUFx4, whose delay counted into the insertion: 213.6 ps
# at SS against 192.7 ps that flat timing finds from the pin. The match then left the partitions' registers 21 ps
# ahead of the top's at SS and 7 ps at FF, and flat timing counts the port budgets from them too.
PART_INSERTION_SCRIPT := flow/cpe_part/clock_insertion_pin.tcl
PART_INSERTION_CLOCK_SLEW := 27
# With the match, flat timing reads the top's register hold as the top alone does (rst_n into
# u_axi_regs.s_axi_wready +55.5 ps flat against +50.9 ps alone at FF), so the top's ECO keeps its 5 ps floor.
