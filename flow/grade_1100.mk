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
