# ==============================================================================
# slew_limit.sdc    Clock-path slew limit that no tree meets
# ==============================================================================
# Bad input for the clock check: 1 ps on every clock path, so every clock
# pin is over the limit.

set_max_transition 1.0 -clock_path [all_clocks]
