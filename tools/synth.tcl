# ==============================================================================
# synth.tcl
# gatesyn script for bpe at the SS corner
# ==============================================================================

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeregfile_128x64.lef \
         $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# Fractional-drive cells are barred as in the layout flow. Scan flip-flops are
# swapped in after the floorplan, and DFFHQx4 has no scan twin, so every
# register maps to DFFHQN. Latches and set/reset flip-flops are never wanted.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}

# Flip-flops stay RVT, because the scan swap keeps each flip-flop's threshold.
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Sign-off follows the RTL register by register, and the equivalence check
# compares stored values, so registers keep their names and their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top bpe -parameter L3_ENTRIES=$::env(SYNTH_L3_ENTRIES) {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay as written, even where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/bpe.v
write_register_record $out_dir/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                            > $out_dir/results.txt
report_cell_usage                         > $out_dir/cell_usage.txt
report_checks -path_count 20              > $out_dir/paths.txt
report_checks -format end -path_count 500 > $out_dir/endpoints.txt
report_estimate -path_count 4             > $out_dir/estimate.txt
report_check_types                        > $out_dir/check_types.txt
report_self_check                         > $out_dir/self_check.txt

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

# Macros are left out of every count. Logic cells also leave out buffers and
# ties, as the sign-off size check does.
set counts [dict create cells 0 logic_cells 0 registers 0 slvt 0 lvt 0 macros 0]
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {![regexp {^(BUF|TIE)} $master]} { dict incr counts logic_cells }
    if {[regexp {^DFF} $master]}        { dict incr counts registers }
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
    if {[string match *_ASAP7_75t_L $master]}  { dict incr counts lvt }
}

set report [open $out_dir/counts.txt w]
dict for {name value} $counts { puts $report [format "%-12s %d" $name $value] }
puts $report [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "%-12s %.1f" cell_area $cell_area]
puts $report [format "%-12s %.1f" macro_area $macro_area]
puts $report [format "%-12s %.1f" wns_ps [worst_slack -max]]
puts $report [format "%-12s %.1f" tns_ps [total_negative_slack -max]]
close $report
