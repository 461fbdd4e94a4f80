# ==============================================================================
# write_handoff_sdc.tcl
# Stand-alone constraints of one mode at one corner
# ==============================================================================

set mode      $::env(VIEWS_MODE)
set process   $::env(VIEWS_PROCESS)
set block_sdc $::env(VIEWS_SDC)
set target    $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Libraries of this corner only
# ------------------------------------------------------------------------------

# Sign-off times each corner in a session of its own, and the register nearest
# the mean clock arrival is chosen within that corner.
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $::env(VIEWS_CORNER) $::env(VIEWS_WORK)/liberty

# ------------------------------------------------------------------------------
# Routed block, parasitics and the block's constraints
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $block_sdc

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Source commands
# ------------------------------------------------------------------------------

# Each element is one comment, blank line or whole command of the file.
proc read_commands {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set commands {}
  set command ""
  foreach line $lines {
    append command $line
    if {[info complete $command] && ![regexp {\\$} $command]} {
      lappend commands $command
      set command ""
    } else {
      append command "\n"
    }
  }
  if {$command ne ""} {
    error "$path ends inside a command"
  }
  return $commands
}

# The block's constraints with every outside file and procedure resolved. An
# inlined file loses its banner and section rules, and keeps its comments.
proc resolve {path inlined} {
  global process
  set lines {}
  set pending {}
  set banner 1
  foreach command [read_commands $path] {
    if {$banner && [string match "#*" $command]} {
      continue
    }
    set banner 0
    if {$command eq "" || [string match "#*" [string trimleft $command]]} {
      if {!($inlined && [regexp {^# [-=]{20,}$} $command])} {
        lappend pending $command
      }
      continue
    }
    set note {}
    set body {}
    regexp {^\s*(\S+)\s*(.*)$} $command -> word arguments

    if {$word eq "source"} {
      set file [subst [string map [list {[info script]} [list $path]] $arguments]]
      # The sign-off tool's procedures are resolved below, so its file is left out.
      set folder [file dirname [file normalize $file]]
      if {$folder eq [file dirname [file normalize $path]]} {
        set body [resolve $file 1]
      } elseif {$folder ne "/opt/signoff"} {
        error "$path sources $file, which the hand-off set does not hold"
      }
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> variable clock]} {
      set words [at_mean_arrival $clock]
      set index [lsearch -exact $words -reference_pin]
      if {$index < 0} {
        error "at_mean_arrival $clock gave no reference pin: $words"
      }
      set pin_name [get_full_name [lindex $words $index+1]]
      if {[llength [get_pins -quiet $pin_name]] != 1} {
        error "reference pin $pin_name does not name exactly one pin"
      }
      set mean [format %.1f [mean_clock_arrival $clock]]
      lappend note "# Ports on $clock count from the register clock pin nearest the mean"
      lappend note "# $clock arrival, which is $mean ps at $process."
      lappend body "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
      puts "handoff: $clock reference pin $pin_name, mean arrival $mean ps at $process"
    } elseif {$word eq "if" && [string match "*clock_tree_built*" $command]} {
      if {[llength $command] != 3} {
        error "unexpected form of the clock tree condition: $command"
      }
      lappend note "# The clocks are propagated through the routed tree."
      foreach line [split [string trim [lindex $command 2]] "\n"] {
        lappend body [string trim $line]
      }
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|info script} $command]} {
      error "no rule resolves this command of $path: $command"
    } else {
      set body [list $command]
    }

    # A resolved command takes a comment of its own in place of the source's
    if {[llength $note]} {
      while {[llength $pending] && [lindex $pending end] ne ""} {
        set pending [lrange $pending 0 end-1]
      }
    }
    lappend lines {*}$pending {*}$note {*}$body
    set pending {}
  }
  lappend lines {*}$pending
  return $lines
}

# ------------------------------------------------------------------------------
# Stand-alone file
# ------------------------------------------------------------------------------

# Dropped commands leave blank lines behind, which are merged
set lines {}
foreach line [resolve $block_sdc 0] {
  if {$line ne "" || ([llength $lines] && [lindex $lines end] ne "")} {
    lappend lines $line
  }
}

set origin [file tail [file dirname $block_sdc]]/[file tail $block_sdc]
set rule "# [string repeat = 78]"
set file [open $target.part w]
puts $file $rule
puts $file "# [file tail $target]"
puts $file "# Generated by flow/views/write_handoff_sdc.tcl, $mode mode at $process"
puts $file $rule
puts $file ""
puts $file "# Written from $origin on the routed layout, and read alone."
puts $file "# It holds at $process only, because the reference pins are chosen for each corner."
puts $file ""
puts $file [join $lines "\n"]
close $file

# ------------------------------------------------------------------------------
# Outside references left
# ------------------------------------------------------------------------------

set file [open $target.part]
set number 0
set failures 0
foreach line [split [read $file] "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_tree_built|info|open|exec|glob)\M|/opt/} $line]} {
    puts "handoff: line $number still reads outside the file: $line"
    incr failures
  }
}
close $file
if {$failures} {
  exit 1
}
file rename -force $target.part $target
puts "handoff: wrote $target"
