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
