# ==============================================================================
# check_timing_view.tcl
# Port timing of the routed block or its Liberty view
# ==============================================================================

set design  $::env(DESIGN_NAME)
set views   $::env(VIEWS_DIR)
set corner  $::env(VIEWS_CORNER)
set side    $::env(CHECK_SIDE)
set process [dict get {slow SS fast FF} $corner]
set macros  {fakeregfile_128x64 fakeregfile_32x46}

read_lef $::env(TECH_LEF)

# ------------------------------------------------------------------------------
# Routed block, flat
# ------------------------------------------------------------------------------

if {$side eq "block"} {
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach library $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
    read_liberty $library
  }
  read_verilog $views/$design.v
  link_design $design
}

# ------------------------------------------------------------------------------
# Liberty view in a small top
# ------------------------------------------------------------------------------

# The top takes its ports from the abstract, each bus as one vector, and hands
# them straight to the block.
if {$side eq "abstract"} {
  read_lef $views/$design.lef
  read_liberty $::env(CHECK_LIB)

  set buses {}
  set singles {}
  foreach term [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} [$term getName] -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      lappend singles [$term getName]
      dict set directions [$term getName] $direction
    }
  }

  set top $::env(VIEWS_WORK)/${design}_wrapper_$corner.v
  set file [open $top w]
  set names [concat [dict keys $buses] $singles]
  puts $file "module ${design}_wrapper ([join $names {, }]);"
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    puts $file "  [dict get $directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
  }
  foreach name $singles {
    puts $file "  [dict get $directions $name] $name;"
  }
  puts $file "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $top
  link_design ${design}_wrapper
}

# ------------------------------------------------------------------------------
# Port constraints
# ------------------------------------------------------------------------------

# Every port delay is zero and the ports have no driver, so a figure is the
# block's own requirement or delay, measured from its clock pin.
create_clock -name clk      -period 1250  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Crossings are left out, so that each figure belongs to one clock.
set_false_path -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]

set interfaces {
  event_inputs   clk      input  {enq_valid enq_qid* enq_len* enq_flag deq_valid deq_qid* deq_len* deq_flag}
  event_outputs  clk      output {enq_ready deq_ready}
  update_outputs clk      output {upd_*}
  ring_inputs    ring_clk input  {ring_in_*}
  ring_outputs   ring_clk output {ring_out_*}
}

foreach {interface clock direction patterns} $interfaces {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
    set_load 4 $ports
  }
}

# The parasitics come after the port loads, which the timer would otherwise
# time wrongly.
if {$side eq "block"} {
  read_spef $views/${design}_$process.spef
  report_parasitic_annotation
}

# ------------------------------------------------------------------------------
# Figures by port
# ------------------------------------------------------------------------------

# An input's figures are its setup and hold requirements, and an output's its
# latest and earliest clock-to-output delays. A figure of the block whose
# worst path passes a macro is marked as an estimate, since the macros have a
# typical view only.
proc on_macro {port delay} {
  global macros
  foreach end [find_timing_paths -through $port -path_delay $delay -sort_by_slack] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [[[$pin instance] cell] name] in $macros} {
        return 1
      }
    }
  }
  return 0
}

proc write_figures {file rule} {
  global interfaces side
  foreach {interface clock direction patterns} $interfaces {
    set period [get_property [get_clocks $clock] period]
    foreach port [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]] {
      set late  [get_property [get_ports $port] slack_max]
      set early [get_property [get_ports $port] slack_min]
      foreach {delay slack} [list max $late min $early] {
        if {abs($slack) > 1e20} {
          puts $file "$rule $interface $port $delay none -"
          continue
        }
        if {$direction eq "input"} {
          set figure [expr {$delay eq "max" ? $period - $slack : -$slack}]
        } else {
          set figure [expr {$delay eq "max" ? $period - $slack : $slack}]
        }
        set estimate [expr {$side eq "block" && $rule eq "none" ? [on_macro [get_ports $port] $delay] : "-"}]
        puts $file [format "%s %s %s %s %.2f %s" $rule $interface $port $delay $figure $estimate]
      }
    }
  }
}

set file [open $::env(CHECK_FIGURES) w]
write_figures $file none

# The long-life derates of the constraints then apply to the block's cells,
# and in the small top to the view as one cell, as the chip applies its own.
source $views/long_life.tcl
write_figures $file aged
close $file
puts "figures of the $side at $corner written to $::env(CHECK_FIGURES)"
