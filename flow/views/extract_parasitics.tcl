# ==============================================================================
# extract_parasitics.tcl
# Parasitics of the routed block for hand-off
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# The kit's technology LEF gives the cut layers no resistance. Each cut gets
# the resistance per via in ohms that the sign-off extraction takes for ASAP7,
# so that the hand-off parasitics time as the signed-off ones do.
source [file join [file dirname [info script]] .. cut_resistance.tcl]

# The kit's rules hold one model, so one extraction serves every corner and
# the three files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

foreach process {SS FF TT} {
  write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$process.spef
}
