# ==============================================================================
# check_handoff_sdc.tcl
# Stand-alone constraints timed against sign-off slack
# ==============================================================================

package require json

set mode      $::env(VIEWS_MODE)
set process   $::env(VIEWS_PROCESS)
set corner    $::env(VIEWS_CORNER)
set sdc       $::env(VIEWS_SDC)
set tolerance 1.0
set failures  0

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

# Sign-off gives the worst slack of each mode and corner as a figure, and the
# worst of each check role as an item such as output_setup/func/SS.
set file [open $::env(VIEWS_SIGNOFF_REPORT)]
set report [json::json2dict [read $file]]
close $file

set expected {}
foreach side {setup hold} {
  set figure ${side}_slack_${mode}_${process}_ns
  if {[dict exists $report figures $figure]} {
    dict set expected ${side}_slack [expr {[dict get $report figures $figure] * 1000.0}]
  }
}
foreach item [dict get $report checks slack items] {
  set name [dict get $item name]
  if {![regexp "^(setup|hold|output_setup|output_hold)/$mode/$process\$" $name -> role]} {
    continue
  }
  if {![regexp {^(-?[0-9.]+(?:e-?[0-9]+)?) ns} [dict get $item text] -> value]} {
    puts "check: unread sign-off item $name: [dict get $item text]"
    incr failures
    continue
  }
  dict set expected $role [expr {$value * 1000.0}]
}

# ------------------------------------------------------------------------------
# Nothing read from outside the file
# ------------------------------------------------------------------------------

set file [open $sdc]
set text [read $file]
close $file
set number 0
set references {}
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_tree_built|info|open|exec|glob)\M|/opt/} $line]} {
    puts "check: line $number of [file tail $sdc] reads outside the file: $line"
    incr failures
  }
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line] {
    lappend references $pin
  }
}

# ------------------------------------------------------------------------------
# Hand-off netlist and parasitics at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner $::env(VIEWS_WORK)/liberty
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEWS_SPEF)

read_sdc $sdc

# Each reference pin must match one pin of the netlist
if {![llength $references]} {
  puts "check: [file tail $sdc] has no reference pin"
  incr failures
}
foreach pin $references {
  if {[llength [get_pins -quiet $pin]] != 1} {
    puts "check: reference pin $pin is not in the netlist"
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Worst slack against sign-off
# ------------------------------------------------------------------------------

set measured {}
dict set measured setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
dict set measured hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set role [string map {" " _} [$end check_role]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $measured $role] || $slack < [dict get $measured $role]} {
      dict set measured $role $slack
    }
  }
}

foreach key {setup_slack hold_slack setup hold output_setup output_hold} {
  if {![dict exists $expected $key]} {
    puts "check: sign-off report has no $key figure for $mode at $process"
    incr failures
    continue
  }
  if {![dict exists $measured $key]} {
    puts "check: no $key path for $mode at $process"
    incr failures
    continue
  }
  set want [dict get $expected $key]
  set have [dict get $measured $key]
  set verdict [expr {abs($have - $want) <= $tolerance ? "match" : "MISMATCH"}]
  puts [format "check: %-5s %-2s %-12s %10.3f ps, sign-off %10.3f ps, %s" $mode $process $key $have $want $verdict]
  if {$verdict ne "match"} {
    incr failures
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
