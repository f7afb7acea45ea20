# Workload power in placement and repair
# The layout steps then price the power of the workload's port activity, with 1% of power worth 1% of area,
# and give the slack beyond the target to power. The setting ends with the session, so each stage sources it.
puts "power: pricing the workload's power from $::env(POWER_VCD) at scope $::env(POWER_SCOPE)"
set_power_test -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)
set_opt_config -area_per_power 1 -spend_slack 1
