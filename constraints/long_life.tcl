# ==============================================================================
# long_life.tcl
# Aging and slew settings for long-life grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# Every standard cell takes 5% OCV times 4% end-of-life aging at SS.
set_timing_derate -cell_delay -late  1.092
set_timing_derate -cell_delay -early 0.95

# The macros have a typical view only, so they take 10% OCV times the aging.
# OpenSTA applies the most specific derate instead of combining them, so this
# value already holds both factors.
set_timing_derate -cell_delay -late  1.144 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -early 0.90  [get_lib_cells */fakeregfile_*]

set_timing_derate -net_delay  -late  1.05
set_timing_derate -net_delay  -early 0.95

# ------------------------------------------------------------------------------
# Transition limits
# ------------------------------------------------------------------------------

set_max_transition 70 [current_design]
set_max_transition 40 -clock_path [all_clocks]
