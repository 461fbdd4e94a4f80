# ==============================================================================
# macro_place.tcl
# Macro row and channel blockages of the strip
# ==============================================================================

# Instance names in the slot table are the netlist's, without escapes.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set macros_by_name [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
foreach slot $macro_slots {
  lassign $slot name x y orient
  if { ![dict exists $macros_by_name $name] } {
    utl::error FLW 901 "Macro $name of the floorplan is not in the netlist."
  }
  set inst [dict get $macros_by_name $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict unset macros_by_name $name
}

if { [dict size $macros_by_name] > 0 } {
  utl::error FLW 902 "Macros without a slot: [dict keys $macros_by_name]"
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
}

utl::info FLW 903 "Placed [llength $macro_slots] macros and [llength $channel_boxes] channel blockages."
