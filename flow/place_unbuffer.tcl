# ==============================================================================
# place_unbuffer.tcl
# Removal of the timing-driven placer's buffer trees
# ==============================================================================

source $::env(FLOW_SCRIPTS)/power_test.tcl

# The placer's repair passes buffer for slew on a rough placement and keep
# those buffers and inverter pairs, some 15,000 cells. They are taken out here,
# with the cells left where the placer put them, and the repair that follows
# buffers the final placement. Each tree goes as a whole, its loads joined to
# the net that feeds it. Where the placer's logic changes left loads that take
# the inverted signal, one inverter of the tree stays to drive them.
set block [ord::get_db_block]

proc placer_repeater { inst } {
  return [expr { [string match rebuffer* [$inst getName]]
                 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] }]
}

proc repeater_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc repeater_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# ------------------------------------------------------------------------------
# Trees and their roots
# ------------------------------------------------------------------------------
set roots [dict create]
foreach inst [$block getInsts] {
  if { ![placer_repeater $inst] } {
    continue
  }
  set net [[repeater_input $inst] getNet]
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![placer_repeater $driver] } {
      break
    }
    set net [[repeater_input $driver] getNet]
  }
  dict set roots [$net getName] $net
}

# ------------------------------------------------------------------------------
# Removal
# ------------------------------------------------------------------------------
set removed 0
set kept_trees 0
set kept_inverters 0
dict for {name root} $roots {
  set repeaters {}
  set leaves {}
  set inverted 0
  set keep_tree 0
  set frontier [list [list $root 0]]
  while { [llength $frontier] > 0 } {
    lassign [lindex $frontier 0] net parity
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [placer_repeater $inst] } {
        lappend repeaters $inst
        set flip [string match INV* [[$inst getMaster] getName]]
        set output [[repeater_output $inst] getNet]
        if { $output ne "NULL" } {
          lappend frontier [list $output [expr { $parity ^ $flip }]]
        }
      } elseif { $net ne $root } {
        lappend leaves [list $iterm $parity]
        set inverted [expr { $inverted || $parity }]
      }
    }
    if { $net ne $root && [llength [$net getBTerms]] > 0 } {
      set keep_tree 1
    }
  }
  if { $keep_tree } {
    incr kept_trees
    continue
  }

  # One inverter stays for the inverted loads, fed from the root
  set keeper "NULL"
  set keeper_net "NULL"
  if { $inverted } {
    foreach inst $repeaters {
      if { [string match INV* [[$inst getMaster] getName]] } {
        set keeper $inst
        break
      }
    }
    set keeper_net [[repeater_output $keeper] getNet]
    set keeper_input [repeater_input $keeper]
    $keeper_input disconnect
    $keeper_input connect $root
    incr kept_inverters
  }
  foreach leaf $leaves {
    lassign $leaf iterm parity
    $iterm disconnect
    $iterm connect [expr { $parity ? $keeper_net : $root }]
  }
  foreach inst $repeaters {
    if { $inst eq $keeper } {
      continue
    }
    set output [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && $output ne $keeper_net } {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
utl::info FLW 962 "Removed $removed repeaters of the placer's repair from [expr { [dict size $roots] - $kept_trees }] nets, kept $kept_inverters inverters for inverted loads and $kept_trees trees at ports."
