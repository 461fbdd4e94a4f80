# ==============================================================================
# eco2_database.tcl
# ECO database from the spliced DEF, with its layout checks
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# dont_touch flags of the start database
# ------------------------------------------------------------------------------
set flags [open $::env(ECO_DONT_TOUCH)]
while { [gets $flags line] >= 0 } {
  regexp {^(\S+) (.*)$} $line whole kind name
  if { $kind == "inst" } {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if { $object == "NULL" } {
    utl::error FLW 1008 "ECO: dont_touch $kind $name is not in the spliced DEF."
  }
  $object setDoNotTouch 1
}
close $flags

# Supply rules of the power grid, which DEF does not hold either
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# ------------------------------------------------------------------------------
# Rules and antennas of the whole layout
# ------------------------------------------------------------------------------
drt::check_drc -output_file $::env(ECO_LAYOUT_DRC)
set antenna_nets [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
set out [open $::env(ECO_ANTENNA_COUNT) w]
puts $out $antenna_nets
close $out

write_db $::env(RESULTS_DIR)/6_1_fill.odb
