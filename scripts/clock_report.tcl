# ==============================================================================
# clock_report.tcl
# Aged slack, clock latency and clock slew of a layout
# ==============================================================================

source [file join [file dirname [info script]] load_layout.tcl]
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The SDC sets port loads after the parasitics are in, and such a load is
# timed wrongly until they are read again, so they are read on both sides.
proc read_parasitics {spef corners} {
  if {$spef eq ""} {
    estimate_parasitics -placement
  } else {
    foreach corner $corners {
      read_spef -corner $corner [dict get $spef $corner]
    }
  }
}

read_parasitics $::env(REPORT_SPEF) $corners
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_parasitics $::env(REPORT_SPEF) $corners

# ------------------------------------------------------------------------------
# Aged slack
# ------------------------------------------------------------------------------
foreach corner $corners {
  foreach delay {max min} {
    puts "begin slack $corner $delay"
    report_checks -scenes $corner -path_delay $delay -format slack_only
    puts "end"
  }
}

if {!$::env(REPORT_LATENCY)} {
  exit
}

# ------------------------------------------------------------------------------
# Clock latency without derates
# ------------------------------------------------------------------------------
unset_timing_derate
foreach clock $::env(REPORT_CLOCKS) {
  foreach corner $corners {
    puts "begin latency $clock $corner"
    report_clock_latency -clocks [get_clocks $clock] -scenes $corner
    puts "end"
  }
}

# ------------------------------------------------------------------------------
# Clock-network slew
# ------------------------------------------------------------------------------
# The timer holds clock pins to the data limit, since it leaves out
# set_max_transition -clock_path on propagated clocks, so the slew is read
# here. The worst slew covers every pin that a clock reaches, tree buffers and
# gates included. The list by net holds only the Liberty clock pins of
# registers, gates and macros, tied spare flip-flops among them.
set worst_slew 0.0
set worst_pin  ""
set net_slew [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  set reached [expr {[llength [get_property $pin clocks]] > 0}]
  set sink    [get_property $pin is_clock]
  if {!$reached && !$sink} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$reached && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
  if {$sink} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $net_slew $net] || $slew > [dict get $net_slew $net]} {
      dict set net_slew $net $slew
    }
  }
}
puts "begin clock_slew"
puts [format "%.3f %s" $worst_slew $worst_pin]
puts "end"

puts "begin net_slew"
dict for {net slew} $net_slew {
  puts [format "%.2f %s" $slew $net]
}
puts "end"
