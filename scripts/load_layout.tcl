# ==============================================================================
# load_layout.tcl
# Kit views and a layout DEF for the reports
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set macros   {fakeregfile_128x64 fakeregfile_32x46}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views by corner
# ------------------------------------------------------------------------------
# RVT is read first so that it sets the units, and the macro views last,
# because they are in ns and pF. The macros have a typical view only, which
# every corner shares. Libraries with clock gates are read as sign-off reads
# them, from copies in LIBRARY_COPIES.
source [file join [file dirname [info script]] .. flow views corner_libraries.tcl]

set corners  $::env(LAYOUT_CORNERS)
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
      read_library_free_gates \
        [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*] \
        $::env(LIBRARY_COPIES) $corner
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
read_def $::env(LAYOUT_DEF)
