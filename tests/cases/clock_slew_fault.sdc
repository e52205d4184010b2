# Deliberate fault for the clock check

# Limit the slew on every clock path to 10 ps, which no tree of the kit's
# cells meets
set_max_transition 0.01 -clock_path [all_clocks]
