# ==============================================================================
# clock_slew_repair.tcl
# Tree drivers sized up for the clock slew limit
# ==============================================================================

# The timer leaves set_max_transition -clock_path out on propagated clocks, so
# the routed repair never sees a slow clock net. The tree nets are read here
# in OpenROAD with sign-off's extraction (clock_slew_nets.tcl), because the
# extraction of this session read release 2.0's trunk nets up to 13% under
# it, and 38.5 ps where sign-off read 40.1 ps. The buffer that drives a net
# above the aim is sized up within its family, placed where it fits and
# routed again. The aim keeps 1 ps of the 40 ps limit for the repairs and
# reroutes that follow, which move wires beside the tree.
set clock_slew_limit 40.0
set clock_slew_aim   39.0
set block [ord::get_db_block]

proc signoff_tree_slews {} {
  set ::env(CLOCK_SLEW_DEF)  $::env(RESULTS_DIR)/5_2_clock_slew.def
  set ::env(CLOCK_SLEW_SPEF) $::env(RESULTS_DIR)/5_2_clock_slew.spef
  set ::env(CLOCK_SLEW_NETS) $::env(RESULTS_DIR)/5_2_clock_slew_nets.txt
  set ::env(CLOCK_SLEW_SDC)  $::env(LAYOUT_SDC)
  write_def $::env(CLOCK_SLEW_DEF)
  file delete $::env(CLOCK_SLEW_NETS)
  if { [catch { exec $::env(CLOCK_SLEW_TIMER) -no_splash -no_init -threads $::env(NUM_CORES) \
                  -exit $::env(FLOW_SCRIPTS)/clock_slew_nets.tcl \
                  > $::env(LOG_DIR)/5_2_clock_slew_nets.log 2>@1 } error] } {
    utl::error FLW 980 "The clock slew of the tree could not be read: $error"
  }
  set slews [dict create]
  set handle [open $::env(CLOCK_SLEW_NETS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
      utl::error FLW 987 "Unread line in the clock slew list: $line"
    }
    dict set slews {*}$line
  }
  close $handle
  if { [dict size $slews] == 0 } {
    utl::error FLW 988 "The clock slew list is empty."
  }
  file delete $::env(CLOCK_SLEW_DEF) $::env(CLOCK_SLEW_SPEF)
  return $slews
}

proc slow_nets {slews bound} {
  return [dict keys [dict filter $slews script {name slew} { expr {$slew > $bound} }]]
}

proc listed {slews names} {
  return [lmap name $names { format "%s %.1f" $name [dict get $slews $name] }]
}

# Slew of a net in this session's own extraction
proc session_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc net_driver {net_name} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if { [get_property $pin direction] eq "output" } {
      return [get_cells -of_objects $pin]
    }
  }
  return ""
}

# Stronger buffers of the driver's own family, smallest first
proc stronger_buffers {master} {
  if { ![regexp {^BUFx[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $master -> family] } {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set sizes {}
  foreach cell [get_lib_cells */BUFx*$family] {
    if { [regexp {^BUFx[0-9]+f?_} [get_name $cell]] && [get_property $cell area] > $area
         && ![get_property $cell dont_use] } {
      lappend sizes [list [get_property $cell area] $cell]
    }
  }
  return [lmap size [lsort -real -index 0 $sizes] { lindex $size 1 }]
}

# ------------------------------------------------------------------------------
# Slow tree nets
# ------------------------------------------------------------------------------
set slews [signoff_tree_slews]
set slow [slow_nets $slews $clock_slew_aim]
utl::info FLW 981 "Clock tree nets above $clock_slew_aim ps: [llength $slow] [join [listed $slews $slow] ", "]"

# ------------------------------------------------------------------------------
# Stronger drivers
# ------------------------------------------------------------------------------
# Each size is timed on the present wires in this session's extraction, and
# the first that cuts the net's slew by the ratio of the aim to the slew read
# above is kept.
set sized_nets {}
foreach name $slow {
  set driver [net_driver $name]
  if { $driver eq "" || ![string match clkbuf_* [get_name $driver]] } {
    utl::warn FLW 982 "Clock net $name is not driven by a tree buffer and keeps its driver."
    continue
  }
  lappend sized_nets $name
}

set resized {}
if { [llength $sized_nets] > 0 } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_clock_slew_session.spef
  read_spef $::env(RESULTS_DIR)/5_2_clock_slew_session.spef
  global_route -start_incremental
}
foreach name $sized_nets {
  set driver   [net_driver $name]
  set original [get_property $driver ref_name]
  set bound    [expr {[session_slew $name] * $clock_slew_aim / [dict get $slews $name]}]
  foreach cell [stronger_buffers $original] {
    replace_cell $driver $cell
    if { [session_slew $name] <= $bound } {
      break
    }
  }
  lappend resized [get_name $driver]
  utl::info FLW 983 "[get_name $driver]: $original to [get_property $driver ref_name] for $name."
}

# ------------------------------------------------------------------------------
# Placement and routes of the resized buffers
# ------------------------------------------------------------------------------
# Every other cell is locked, so only the resized buffers move.
if { [llength $resized] > 0 } {
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Connecting a pin again marks the net for the incremental global route
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_clock_slew_drc.rpt -verbose 1
  if { ![design_is_routed] } {
    utl::error FLW 984 "Nets of the resized clock buffers are left unrouted."
  }

  set slews [signoff_tree_slews]
  set slow [slow_nets $slews $clock_slew_limit]
  if { [llength $slow] > 0 } {
    utl::error FLW 985 "Clock tree nets above $clock_slew_limit ps after sizing: [join [listed $slews $slow] ", "]"
  }
  set slow [slow_nets $slews $clock_slew_aim]
  utl::info FLW 986 "Clock tree nets above $clock_slew_aim ps after sizing: [llength $slow] [join [listed $slews $slow] ", "]"
}
