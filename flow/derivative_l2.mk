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
# 556 rows of 2113 sites give a 116.262 x 152.28 um partition, and 905 rows of 9090 sites a 493.02 x 246.51 um
# die, 2:1 (Specification, section Sizes of the two-lane derivative).
export PART_ROWS := 556
export PART_SITES := 2113
export TOP_ROWS := 905
export TOP_SITES := 9090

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
