# ==============================================================================
# aging_report.tcl
# Worst slack of one mode and corner, aged and fresh
# ==============================================================================

set corner $::env(REPORT_CORNER)
set macros {fakeregfile_128x64 fakeregfile_32x46}

# ------------------------------------------------------------------------------
# Kit views and layout
# ------------------------------------------------------------------------------

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach library $::env(REPORT_LIBERTY) {
  read_liberty -corner $corner $library
}
read_def $::env(REPORT_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The SDC sets port loads after the parasitics are in, and such a load is
# timed wrongly until they are read again, so they are read on both sides.
read_spef -corner $corner $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef -corner $corner $::env(REPORT_SPEF)

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

proc report_worst {label} {
  global macros
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      error "no $delay path in the $label timing"
    }
    set end [lindex $ends 0]
    set on_macro 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [[[$pin instance] cell] name] in $macros} {
        set on_macro 1
      }
    }
    puts [format "slack %s %s %.2f %d %s %s" $label $delay [get_property $end slack] $on_macro \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

report_worst aged

# Fresh silicon keeps the OCV part of each late cell derate. Early and net
# derates carry no aging and stay as the constraints set them.
set_timing_derate -cell_delay -late $::env(REPORT_FRESH_CELL)
set_timing_derate -cell_delay -late $::env(REPORT_FRESH_MACRO) [get_lib_cells */fakeregfile_*]
report_worst fresh
