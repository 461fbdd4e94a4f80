# ==============================================================================
# eco1.tcl
# Error-log ECO on the routed database of release 1.0
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
source $::env(FLOW_SCRIPTS)/tree_constraints.tcl

set block [ord::get_db_block]
set eco_cells {}
set eco_shrunk {}
set eco_at_driver {}

# ------------------------------------------------------------------------------
# Edit commands of the gate change
# ------------------------------------------------------------------------------
proc eco_net {name} {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_add_cell {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 980 "ECO cell $name: no master $master_name."
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend ::eco_cells $inst
}

# A buffer on a start net stands beside that net's driver
proc eco_add_buffer {name master_name input_net output_net} {
  eco_add_cell $name $master_name [list A $input_net Y $output_net]
  lappend ::eco_at_driver [$::block findInst $name]
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 981 "ECO: no instance $inst_name in the start database."
  }
  set iterm [$inst findITerm $pin]
  lappend ::eco_shrunk [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

# A removed cell must be the one that the change was derived from
proc eco_remove_cell {inst_name master_name} {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != $master_name } {
    utl::error FLW 982 "ECO: $inst_name is not a $master_name in the start database."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] && [$net getSigType] == "SIGNAL" } {
      lappend ::eco_shrunk $net
    }
  }
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Gate change
# ------------------------------------------------------------------------------
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental

source $::env(ECO_EDITS)
utl::info FLW 983 "ECO: [llength $eco_cells] cells added."

# Nets whose last pin went with a removed cell. A net that only lost a pin
# keeps its wires until the router, which sees its pins changed, routes it again.
foreach net [lsort -unique $eco_shrunk] {
  if { [$net getITermCount] + [$net getBTermCount] == 0 } {
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# New cells beside their loads
# ------------------------------------------------------------------------------
# Each new cell starts at the mean position of the placed cells on its output
# net, and a buffer of a start net at that net's driver. Cells are taken in
# creation order, in which a cell follows the first of its loads. Only new
# cells may move in legalisation.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

foreach inst $eco_cells {
  set sum_x 0
  set sum_y 0
  set count 0
  set net [output_net $inst]
  if { [lsearch -exact $eco_at_driver $inst] >= 0 } {
    set net [[$inst findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { $load == $inst || [$load getPlacementStatus] == "NONE" } {
      continue
    }
    if { $net != [output_net $inst] && ![$iterm isOutputSignal] } {
      continue
    }
    set box [$load getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 986 "ECO: no placed cell to put [$inst getName] beside."
  }
  $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Repair, legalisation and routing of the change
# ------------------------------------------------------------------------------
# Every net and cell of the start database that the change leaves alone is
# held, so a repair can only size new cells and buffer the changed nets. Cells
# that it adds join the change.
proc eco_signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# On extracted wires a second pass, with no margin, also buffers a net of the
# release that the router moved aside and that now misses. The release met
# every limit with this extraction reading under sign-off's, so a net that
# misses here has been moved by the change.
proc eco_repair {margin routed} {
  set masters [dict create]
  foreach inst $::eco_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_touch [get_nets *]
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells [lmap inst $::eco_cells { $inst getName }]]
  unset_dont_touch [get_nets [lmap net [eco_signal_nets $::eco_cells] { $net getName }]]
  repair_design -slew_margin $margin -cap_margin $margin
  if { $routed } {
    unset_dont_touch [get_nets *]
    repair_design
  }
  unset_dont_touch [get_nets *]
  unset_dont_touch [get_cells *]

  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start_cells $name] || [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    if { ![dict exists $masters $name] } {
      lappend ::eco_cells $inst
      lappend touched $inst
      utl::info FLW 987 "ECO repair: $name [[$inst getMaster] getName] added."
    } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
      lappend touched $inst
      utl::info FLW 988 "ECO repair: $name resized to [[$inst getMaster] getName]."
    }
  }
  return $touched
}

proc eco_legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_unroute {insts} {
  foreach net [eco_signal_nets $insts] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_detail_route {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  detailed_route {*}$route_args
  if { ![design_is_routed] } {
    utl::error FLW 985 "ECO: nets left unrouted."
  }
}

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_routed.spef
  read_spef $::env(RESULTS_DIR)/eco_routed.spef
}

# The route stage's own settings, the clock trunk's layer range among them
source $::env(FLOW_SCRIPTS)/grt_setup.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The changed nets are routed globally and repaired on those routes before
# the one detailed route, since each detailed route also moves neighbouring
# wires. A repair on the placement estimate alone buffered as many nets and
# still left misses. The margin covers the global-route estimate.
eco_legalize
eco_unroute $eco_cells
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set touched [eco_repair 20 0]
eco_legalize
eco_unroute $touched
global_route -end_incremental
eco_detail_route
eco_extract

# What the estimate missed is repaired on the extracted wires, with the margin
# of the release's routed repair, because this extraction reads slews about 9%
# under sign-off's. A buffer that legalisation moved can need one more round.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  set touched [eco_repair 12 1]
  if { [llength $touched] == 0 } {
    break
  }
  eco_legalize
  eco_unroute $touched
  global_route -end_incremental
  eco_detail_route
  eco_extract
}

foreach inst $eco_cells {
  set box [$inst getBBox]
  utl::info FLW 984 "ECO: [$inst getName] [[$inst getMaster] getName] at\
    [format %.3f [expr { [$box xMin] / 1000.0 }]] [format %.3f [expr { [$box yMin] / 1000.0 }]]"
}

# ------------------------------------------------------------------------------
# Timing of the change, fill and result
# ------------------------------------------------------------------------------
source $::env(ECO_REPORT_TCL)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
