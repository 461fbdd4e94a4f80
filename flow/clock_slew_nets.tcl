# ==============================================================================
# clock_slew_nets.tcl
# Worst slew of each clock tree net, as sign-off extracts
# ==============================================================================

# Kit views and the routed layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_def $::env(CLOCK_SLEW_DEF)

# Extraction
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_SLEW_SPEF)
read_spef $::env(CLOCK_SLEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)

# ------------------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_trunk.tcl]

set names {}
foreach port {clk ring_clk} {
  lappend names [[[$block findBTerm $port] getNet] getName]
}
foreach name $clock_tree_cells {
  set net [clock_cell_output [$block findInst $name]]
  if { $net ne "NULL" } {
    lappend names [$net getName]
  }
}

set out [open $::env(CLOCK_SLEW_NETS) w]
foreach name [lsort -unique $names] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  puts $out [format "%s %.3f" $name $worst]
}
close $out
