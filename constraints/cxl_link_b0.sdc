# B0 stepping, read after either mode's own constraints (times in ps)

# Revised fast-corner and aging figures
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]

# The limit is set on the outputs as well, because not every timer carries the design's limit to
# its output ports.
set_max_transition 90 [all_outputs]
