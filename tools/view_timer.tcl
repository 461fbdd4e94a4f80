# ==============================================================================
# view_timer.tcl
# Timer settings of laypnr for the Liberty views
# ==============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, and OpenSTA times them one at a time, as sign-off does. The views
# follow sign-off, because a falling bit of enq_len that reaches two inputs of
# one AND-OR gate otherwise raised its hold requirement by up to 17 ps.
set_joint_inputs 0
