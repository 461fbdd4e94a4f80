# ==============================================================================
# bpe_func.sdc
# Functional-mode timing constraints of the engine
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period  1250
set ring_period 10000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# A second read after the clock tree would leave the clocks ideal otherwise.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Long-life settings, drivers and loads
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] long_life.tcl]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Event links and update bus (clk)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]

set event_inputs [get_ports {enq_valid enq_qid* enq_len* enq_flag deq_valid deq_qid* deq_len* deq_flag}]
set_input_delay  {*}$clk_outside -max 500 $event_inputs
set_input_delay  {*}$clk_outside -min 0   $event_inputs

set ready_outputs [get_ports {enq_ready deq_ready}]
set_output_delay {*}$clk_outside -max 550 $ready_outputs
set_output_delay {*}$clk_outside -min 0   $ready_outputs

set_output_delay {*}$clk_outside -max 625 [get_ports upd_*]
set_output_delay {*}$clk_outside -min 0   [get_ports upd_*]

# ------------------------------------------------------------------------------
# Register ring (ring_clk)
# ------------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs

set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set main_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$clk_outside  -max 625  $main_scan_in
set_input_delay  {*}$clk_outside  -min 0    $main_scan_in
set_output_delay {*}$clk_outside  -max 625  $main_scan_out
set_output_delay {*}$clk_outside  -min 0    $main_scan_out

set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Commands and status copies cross through two-stage synchronisers, and their
# data is held stable while the request is up. Only the skew between the bits
# matters, so each crossing is bounded to one clk period and has no hold check.
set_max_delay  $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay  $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                             -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold                             -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Main reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously. It reaches the reset synchroniser and, through
# the gates at the pins, enq_ready and deq_ready. Both paths are bounded to one
# clk period, as the crossings are, and have no hold check.
set_max_delay  $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                             -from [get_ports rst_n]
