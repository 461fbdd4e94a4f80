# ==============================================================================
# estimate_rules.tcl
# laypnr: estimates foretell extraction from the platform's rules
# ==============================================================================

# -flow keeps the rules in force when the platform's setRC.tcl runs again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
