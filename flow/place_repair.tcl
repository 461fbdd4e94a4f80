# ==============================================================================
# place_repair.tcl
# Tie placement and design repair after legalisation
# ==============================================================================

source $::env(FLOW_SCRIPTS)/power_test.tcl

# ------------------------------------------------------------------------------
# Tie cells of macro pins
# ------------------------------------------------------------------------------
# Each tied macro pin has a tie cell of its own. The channel that the pins face
# is blocked, so legalisation can put a tie on the far side of its macro, or
# beyond the facing column, and the router then takes its net round a macro
# column (101 um to one level-2 pin, 76 ps of slew at sign-off). Every tie
# below the top of its column goes to the mouth of its pin's channel, above
# the column, before the repairs. The ties of the spare clusters stay where the
# floorplan fixed them.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output eq "" || [$output getNet] eq "NULL" } {
    continue
  }
  set net [$output getNet]
  set loads [lsearch -all -inline -not [$net getITerms] $output]
  if { [llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock] } {
    continue
  }
  set macro [[lindex $loads 0] getInst]
  set macro_box [$macro getBBox]
  set pin_box [[lindex $loads 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  lassign [$inst getLocation] tie_x tie_y
  set pin_west [expr { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x }]

  # Top of the column of macros that holds the pin's macro
  set top [$macro_box yMax]
  foreach box $macro_boxes {
    if { [$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin] && [$box yMax] > $top } {
      set top [$box yMax]
    }
  }

  # A tie below the top of the column, wherever it stands
  if { $tie_y >= $top } {
    continue
  }
  set channel_x [expr { $pin_west ? [$macro_box xMin] - 2 * $row_height : [$macro_box xMax] + $row_height }]
  $inst setLocation $channel_x [expr { $top + $row_height }]
  incr moved
}
utl::info FLW 960 "Moved $moved macro tie cells to the mouths of their channels."

# ------------------------------------------------------------------------------
# Shared ties of macro pins
# ------------------------------------------------------------------------------
# Ties of neighbouring pins with one value on one macro merge into one. A group
# may hold as many pins as keep the tie net's Elmore delay under 15 ps when its
# whole length, to the group's farthest pin, runs on M2 (46 ohm and 0.19 fF per
# um) with every pin load (5 fF) at its end. That holds the pins' slew near half
# of the 70 ps limit on any route.
proc pins_within_limit { length_um } {
  set delay_limit_ohm_ff 15000.0
  set wire_ohm_per_um    46.0
  set wire_ff_per_um     0.19
  set macro_pin_ff       5.0
  set length_um [expr { max($length_um, 0.5) }]
  set room [expr { $delay_limit_ohm_ff / ($wire_ohm_per_um * $length_um) - $wire_ff_per_um * $length_um }]
  return [expr { int(floor($room / $macro_pin_ff)) }]
}

set dbu [$block getDbUnitsPerMicron]

set tied_pins [dict create]
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output eq "" || [$output getNet] eq "NULL" } {
    continue
  }
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  if { [llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock] } {
    continue
  }
  set load [lindex $loads 0]
  set pin_box [$load getBBox]
  set key "[[$load getInst] getName]/[[$inst getMaster] getName]"
  dict lappend tied_pins $key [list [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }] \
    [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] $inst $load]
}

# Groups from the top of each macro down, each kept by its first pin's tie
set groups {}
dict for {key pins} $tied_pins {
  set group {}
  foreach pin [lsort -real -decreasing -index 0 $pins] {
    if { [llength $group] > 0 } {
      lassign [[lindex $group 0 2] getLocation] tie_x tie_y
      set farthest 0.0
      foreach member [concat $group [list $pin]] {
        lassign $member pin_y pin_x
        set length [expr { (abs($pin_x - $tie_x) + abs($pin_y - $tie_y)) / double($dbu) }]
        set farthest [expr { max($farthest, $length) }]
      }
      if { [llength $group] + 1 <= [pins_within_limit $farthest] } {
        lappend group $pin
        continue
      }
      lappend groups $group
    }
    set group [list $pin]
  }
  lappend groups $group
}

# The repairs would give every pin its own tie again, so shared ties and
# their nets are held.
set removed_ties 0
foreach group $groups {
  set kept_net [[lindex $group 0 3] getNet]
  foreach member [lrange $group 1 end] {
    lassign $member - - tie load
    set old_net [$load getNet]
    $load disconnect
    $load connect $kept_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
    incr removed_ties
  }
  if { [llength $group] > 1 } {
    $kept_net setDoNotTouch 1
    [lindex $group 0 2] setDoNotTouch 1
  }
}
utl::info FLW 961 "Shared macro tie cells in [llength $groups] groups, $removed_ties ties removed."
detailed_placement

# ------------------------------------------------------------------------------
# Repairs after legalisation
# ------------------------------------------------------------------------------
# Global placement leaves some read-data multiplexers over the macro row, next
# to the data pins at the foot of each channel. Legalisation lifts them to the
# channel mouths, some 30 um away, after the first repair_design has run, so
# their nets are repaired again here.
repair_design

# Setup is first repaired on the built tree. A setup repair here sized every
# cell of the placement together, 20,289 of them up and 1,400 flip-flops to
# drives that the flow bars, for paths that mostly met once the tree was
# built.

detailed_placement
check_placement
estimate_parasitics -placement
