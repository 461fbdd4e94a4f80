# ==============================================================================
# estimate_rules.tcl
# Wire estimates from the extraction rules
# ==============================================================================

# From global routing on, the wire estimates follow the rules that sign-off
# extracts with, when the make include names a file that sets them up.
if { [info exists ::env(ESTIMATE_RULES_TCL)] && $::env(ESTIMATE_RULES_TCL) ne "" } {
  source $::env(ESTIMATE_RULES_TCL)
}
