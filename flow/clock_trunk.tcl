# ==============================================================================
# clock_trunk.tcl
# Clock tree cells and trunk nets of the built tree
# ==============================================================================

# The tree is walked from the clock ports through buffers, inverters and clock
# gates. A trunk net has a buffer or inverter below it, directly or behind a
# clock gate, as in the clock report.
set block [ord::get_db_block]
set clock_tree_cells {}
set clock_trunk_nets {}

proc clock_tree_cell { iterm } {
  return [expr { [$iterm isInputSignal]
                 && [regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]] }]
}

proc clock_cell_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_buffer_below { net } {
  foreach iterm [$net getITerms] {
    if { ![clock_tree_cell $iterm] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set gated [clock_cell_output $inst]
    if { $gated ne "NULL" && [clock_buffer_below $gated] } {
      return 1
    }
  }
  return 0
}

set nets {}
foreach port {clk ring_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [clock_buffer_below $net] } {
    lappend clock_trunk_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    if { [clock_tree_cell $iterm] } {
      set inst [$iterm getInst]
      lappend clock_tree_cells [$inst getName]
      set output [clock_cell_output $inst]
      if { $output ne "NULL" } {
        lappend nets $output
      }
    }
  }
}
utl::info FLW 971 "Clock tree: [llength $clock_tree_cells] buffers, inverters and gates, [llength $clock_trunk_nets] trunk nets."
