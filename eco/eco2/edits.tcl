# Engineering change 2

# The rise detector's memory of SLOW_EN resets to 0, the shadow's reset value, as the AND with the released core
# reset in front of its D pin gives. The gate takes the released reset from the net of its buffer tree nearest the
# register that is wired on M4 and below.
set edits {
    u_slow_loop.previous_slow_en core_reset_released_near eco2_previous_slow_en
}
set change eco2
set name cpe_top_$change
set spare_group slow_loop
