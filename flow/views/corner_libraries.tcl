# ==============================================================================
# corner_libraries.tcl
# Kit and macro libraries of one corner, as sign-off reads them
# ==============================================================================

# OpenSTA passes no clock edge through the clock gates' conditional CLK to GCLK
# arc while case analysis holds SE at 1, so every gated register would go
# untimed in shift mode. A copy of each library with clock gates is read
# instead, in which that arc has no when condition, as at sign-off.
proc read_corner_libraries {corner folder} {
  set library_lists {
    slow    {SLOW_LIB_FILES}
    fast    {FAST_LIB_FILES}
    typical {TC_NLDM_LIB_FILES ADDITIONAL_LIBS}
  }
  foreach list [dict get $library_lists $corner] {
    foreach library $::env($list) {
      read_library_free_gates $library $folder
    }
  }
}

proc read_library_free_gates {library folder {corner ""}} {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set file [open $library]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  if {[string first clock_gate_out_pin $text] < 0} {
    read_liberty {*}$corner_option $library
    return
  }

  set lines {}
  set dropped 0
  set pin ""
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*(timing|internal_power)\s*\(} $line -> name]} {
      set group $name
    } elseif {$pin eq "GCLK" && $group eq "timing"
              && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  if {!$dropped} {
    error "$library has clock gates but no enabled CLK to GCLK arc"
  }
  file mkdir $folder
  set copy [file join $folder [file rootname [file tail [string map {.gz {}} $library]]].lib]
  set file [open $copy.[pid] w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  file rename -force $copy.[pid] $copy
  puts "libraries: $dropped clock gate conditions removed in [file tail $copy]"
  read_liberty {*}$corner_option $copy
}
