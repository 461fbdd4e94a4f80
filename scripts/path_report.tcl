# ==============================================================================
# path_report.tcl
# Worst paths of one mode and corner
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(PATH_CORNER)
set layout   $::env(PATH_LAYOUT)
set spef     $::env(PATH_SPEF)
set sdc      $::env(PATH_SDC)
set out      $::env(PATH_OUT)
set macros   {fakeregfile_128x64 fakeregfile_32x46}
set process  [dict get {slow SS fast FF} $corner]

foreach input [list $layout $spef $sdc /opt/signoff/sdc.tcl] {
  if {![file readable $input]} {
    error "path_report: cannot read $input"
  }
}

# ------------------------------------------------------------------------------
# Timing views of the corner
# ------------------------------------------------------------------------------
# RVT comes first so that it sets the units, and the macro views last. The
# macros have a typical view only, which both corners read.
# The clock gates are read as sign-off reads them, so that shift mode times
# the registers behind them.
source [file join [file dirname [info script]] .. flow views corner_libraries.tcl]
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_library_free_gates [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*] \
      $out.liberty
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The SDC sets port loads, which the timer leaves out of nets that already
# carry parasitics until the SPEF is read once more.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
set fields {input_pin net cap slew fanout}

foreach {check delay} {setup max hold min} {
  set report $out.$check.rpt
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full -fields $fields -digits 3 > $report
  puts "path_report: $check paths in $report"
}

# Slack of named endpoints, for the worst paths of another layout
if {[info exists ::env(PATH_ENDPOINTS)] && $::env(PATH_ENDPOINTS) ne ""} {
  set handle [open $::env(PATH_ENDPOINTS)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach {check delay} {setup max hold min} {
    set report $out.$check.named.rpt
    close [open $report w]
    foreach name $names {
      lassign $name kind pin
      if {$kind ne $check} {
        continue
      }
      set found [get_pins -quiet $pin]
      if {$found eq ""} {
        set found [get_ports -quiet $pin]
      }
      if {$found eq ""} {
        set handle [open $report a]
        puts $handle "Missing endpoint: $pin"
        close $handle
        continue
      }
      report_checks -path_delay $delay -to $found -format full -fields $fields -digits 3 >> $report
    }
  }
}

# ------------------------------------------------------------------------------
# Endpoints within 50 ps of zero slack
# ------------------------------------------------------------------------------
set handle [open $out.groups.txt w]
set near [open $out.near.txt w]
puts $handle "corner $corner"
puts $handle "spef $spef"
foreach {check delay} {setup max hold min} {
  foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 50]
    foreach end $ends {
      puts $near [format "%s %s %.3f" $check [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    }
    set worst ""
    if {[llength $ends]} {
      set worst [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    } else {
      set top [find_timing_paths -path_delay $delay -path_group [list $group]]
      if {[llength $top]} {
        set worst [format %.3f [sta::time_sta_ui [[lindex $top 0] slack]]]
      }
    }
    puts $handle [format "group %-5s %-14s %6d %s" $check [string map {" " _} $group] [llength $ends] $worst]
  }
}
puts $handle "end"
puts $near "end"
close $handle
close $near
puts "path_report: endpoint counts in $out.groups.txt"
