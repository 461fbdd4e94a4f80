# ==============================================================================
# pins.tcl
# Port placement by edge and name pattern
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set core_low   [expr { [$core yMin] / double($dbu) }]
set core_high  [expr { [$core yMax] / double($dbu) }]

# The side pins stay above the macro row, whose M4 blockage would cut them off.
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_height [expr { max($macro_height, [$master getHeight] / double($dbu)) }]
  }
}
set side_low  [expr { $core_low + $macro_height + 2.0 }]
set side_high [expr { $core_high - 2.0 }]

set ::pin_edges [dict create]
set ::die_size  [list $die_width $die_height]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [dict exists $::pin_edges $name] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_row { edge names first step } {
  lassign $::die_size width height
  set position $first
  foreach name $names {
    switch $edge {
      south { set layer M5; set location [list $position 0] }
      north { set layer M5; set location [list $position $height] }
      west  { set layer M4; set location [list 0 $position] }
      east  { set layer M4; set location [list $width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set ::pin_edges $name [list $edge $layer]
    set position [expr { $position + $step }]
  }
}

proc spread { edge names low high } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($high - $low) / double($count) }]
  place_row $edge $names [expr { $low + $step / 2.0 }] $step
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
# clk sits at mid-length with rst_n to its east, the enqueue link fans out to
# the west and the dequeue link to the east.
set south_pitch 1.08
set middle [expr { $die_width / 2.0 }]

place_row south [ports_matching {clk}] $middle 0
place_row south [ports_matching {rst_n}] [expr { $middle + $south_pitch }] 0

set enqueue [ports_matching {enq_*}]
place_row south [lreverse $enqueue] [expr { $middle - $south_pitch }] [expr { -$south_pitch }]
set dequeue [ports_matching {deq_*}]
place_row south $dequeue [expr { $middle + 2 * $south_pitch }] $south_pitch

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------
spread north [ports_matching {upd_*}] 4.0 [expr { $die_width - 4.0 }]

# ------------------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------------------
spread west [ports_matching {ring_clk ring_rst_n ring_in_* scan_en scan_in*}] $side_low $side_high
spread east [ports_matching {ring_out_* scan_out*}] $side_low $side_high

# ------------------------------------------------------------------------------
# Leftovers and pin order
# ------------------------------------------------------------------------------
set unplaced [ports_matching {*}]
if { [llength $unplaced] > 0 } {
  utl::error FLW 910 "Ports without an edge: $unplaced"
}

set order_file [open $::env(PIN_ORDER_FILE) w]
puts $order_file "# [string repeat = 78]"
puts $order_file "# pin_order.txt"
puts $order_file "# Pin order of the engine by edge, west to east and south to north"
puts $order_file "# [string repeat = 78]"
puts $order_file ""
puts $order_file [format "%-6s %-24s %-5s %10s %10s" edge port layer x_um y_um]
foreach edge {south north west east} {
  set rows {}
  dict for {name entry} $::pin_edges {
    lassign $entry pin_edge layer
    if { $pin_edge ne $edge } {
      continue
    }
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    lappend rows [list $name $layer $x $y]
  }
  set key [expr { $edge in {south north} ? 2 : 3 }]
  foreach row [lsort -real -index $key $rows] {
    lassign $row name layer x y
    puts $order_file [format "%-6s %-24s %-5s %10.3f %10.3f" $edge $name $layer $x $y]
  }
}
close $order_file
utl::info FLW 911 "Placed [dict size $::pin_edges] pins."
