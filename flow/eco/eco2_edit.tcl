# ==============================================================================
# eco2_edit.tcl
# Gate change on the routed database of release 2.0
# ==============================================================================

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set eco_nets [dict create]
set eco_cells [dict create]
set start_pins [dict create]

# ------------------------------------------------------------------------------
# Edit command
# ------------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN [$bterm getName]"
  }
  return [lsort $pins]
}

# Pins of each net before its first edit; a net made by the edits has none
proc note_pins {net} {
  set name [$net getName]
  if { ![dict exists $::start_pins $name] } {
    dict set ::start_pins $name [net_pins $net]
  }
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 1001 "ECO: no instance $inst_name in the start database."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 1002 "ECO: $inst_name has no pin $pin."
  }
  set old_net [$iterm getNet]
  if { $old_net != "NULL" && [$old_net getName] == $net_name } {
    return
  }
  set net [$::block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
    dict set ::start_pins $net_name new
  }
  note_pins $net
  if { $old_net != "NULL" } {
    note_pins $old_net
  }

  # Spare cells and their tie nets are dont_touch, which bars any edit, so
  # the flag is lifted for the edit and set again after it.
  set flags [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if { $old_net != "NULL" } {
    lappend flags $old_net [$old_net isDoNotTouch]
  }
  foreach {object flag} $flags {
    $object setDoNotTouch 0
  }
  if { $old_net != "NULL" } {
    dict set ::eco_nets [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
  dict set ::eco_nets $net_name 1
  dict set ::eco_cells [$inst getName] 1
}

source $::env(ECO_EDITS)
utl::info FLW 1003 "ECO: [dict size $eco_nets] nets change pins on [dict size $eco_cells] cells."

# ------------------------------------------------------------------------------
# Grown and rerouted nets
# ------------------------------------------------------------------------------
# A net of release 2.0 that only gains pins keeps its wires, and only a branch
# to each new pin is routed. Every other changed net is routed again in full.
set grown {}
set full {}
foreach name [lsort [dict keys $eco_nets]] {
  set net [$block findNet $name]
  set before [dict get $start_pins $name]
  if { $before == "new" || [$net getWire] == "NULL" } {
    lappend full $name
    continue
  }
  set after [net_pins $net]
  set lost 0
  foreach pin $before {
    if { [lsearch -exact -sorted $after $pin] < 0 } {
      set lost 1
    }
  }
  if { $lost } {
    lappend full $name
  } elseif { $after == $before } {
    utl::warn FLW 1009 "ECO: net $name ends with the pins it had, so it keeps its wires."
  } else {
    lappend grown $name
  }
}
utl::info FLW 1010 "ECO: [llength $grown] nets only gain pins, [llength $full] are routed in full."

# ------------------------------------------------------------------------------
# Held layers
# ------------------------------------------------------------------------------
# A net routed in full loses all its wires and is routed again on M1 to M5, so
# one that had a wire or via on V5 or above would change a held mask. A grown
# net keeps such wires as they are.
set held_level 5
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set blocked {}
foreach name $full {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" } {
    continue
  }
  set layers {}
  $iterator begin [$net getWire]
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if { [$layer getRoutingLevel] > $held_level } {
      lappend layers [$layer getName]
    }
  }
  if { [llength $layers] > 0 } {
    utl::warn FLW 1004 "ECO: changed net $name has wires or vias up to [lindex [lsort -unique $layers] end]."
    lappend blocked $name
  }
}
if { [llength $blocked] > 0 } {
  utl::error FLW 1005 "ECO: [llength $blocked] nets to route in full reach the held layers above M5: [join $blocked {, }]."
}

# ------------------------------------------------------------------------------
# Unrouting
# ------------------------------------------------------------------------------
set removed {}
set routed {}
foreach name $full {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [$net getITermCount] + [$net getBTermCount] == 0 } {
    odb::dbNet_destroy $net
    lappend removed $name
  } else {
    lappend routed $name
  }
}
utl::info FLW 1006 "ECO: [llength $routed] changed nets to route in full, [llength $grown] to grow, [llength $removed] removed."

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set out [open $::env(ECO_CHANGED_NETS) w]
foreach name $routed {
  puts $out "route $name"
}
foreach name $grown {
  puts $out "grow $name"
}
foreach name $removed {
  puts $out "removed $name"
}
close $out

set out [open $::env(ECO_CHANGED_CELLS) w]
puts $out [join [lsort [dict keys $eco_cells]] "\n"]
close $out

# DEF holds no dont_touch flag, so the flags go with the DEF in a list of
# their own.
set out [open $::env(ECO_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    puts $out "net [$net getName]"
  }
}
close $out

write_def $::env(ECO_PATCHED_DEF)
