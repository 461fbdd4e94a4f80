# ==============================================================================
# bpe_shift.sdc
# Scan-shift timing constraints of the engine
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# A second read after the clock tree would leave the clocks ideal otherwise.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every flip-flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Long-life settings, drivers and loads
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] long_life.tcl]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Scan chains 0 to 7 and main ports (clk)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]

set main_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
                             enq_valid enq_qid* enq_len* enq_flag deq_valid deq_qid* deq_len* deq_flag}]
set main_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
                             enq_ready deq_ready upd_*}]

set_input_delay  {*}$clk_outside -max 4000 $main_inputs
set_input_delay  {*}$clk_outside -min 0    $main_inputs
set_output_delay {*}$clk_outside -max 4000 $main_outputs
set_output_delay {*}$clk_outside -min 0    $main_outputs

# ------------------------------------------------------------------------------
# Scan chain 8 and register ring (ring_clk)
# ------------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {scan_in[8] ring_rst_n ring_in_*}]
set ring_outputs [get_ports {scan_out[8] ring_out_*}]

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# No chain crosses between the domains, but the command and status crossings
# still see both clocks. Their bound stays at the functional clk period of
# 1250 ps, because it is set by the handshake and not by the shift clock.
set crossing_bound 1250
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                                 -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold                                 -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Main reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously. Its path to the reset synchroniser keeps
# the functional bound and has no hold check. The gates to enq_ready and
# deq_ready are left to the port budgets of this mode, because a 1250 ps bound
# would have to hold the 4000 ps output delay as well.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
set_false_path -hold                                 -from [get_ports rst_n]
