# ==============================================================================
# scan_insert.tcl
# Swap of plain flip-flops for scan flip-flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------
# DFFHQN and SDFH store the inverse of D and drive it out on QN, so one replaces
# the other pin for pin. The Q flops have no twin: they take an inverter on D,
# which makes QN of the scan flop equal to the old Q.
set swapped  0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge negated drive suffix] } {
    if { [string match DFFASR* $master_name] } {
      utl::error FLW 920 "[$inst getName] has an asynchronous set or reset and no scan twin."
    }
    continue
  }

  set twin [$db findMaster "SDF${edge}x${drive}_${suffix}"]
  set name [$inst getName]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr { $negated eq "N" ? "QN" : "Q" }]] getNet]

  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  if { $negated eq "" } {
    set inverter [odb::dbInst_create $block [$db findMaster "INVx1_${suffix}"] "${name}_d_inverter"]
    set inverted_data [odb::dbNet_create $block "${name}_d_inverted"]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    set data $inverted_data
    incr inverted
  }

  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  if { $output != "NULL" } {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  if { [$test_enable getNet] != $scan_enable } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

utl::info FLW 921 "Swapped $swapped flip-flops for scan flip-flops, $inverted of them with an inverter on D."
utl::info FLW 922 "Moved the test enable of $gates clock gates to scan_en."
