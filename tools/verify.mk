# ==============================================================================
# verify.mk
# Scan shift and reset checks in Poppy
# ==============================================================================

VERIFY_NETLIST ?= build/pnr/bpe_place.v
VERIFY_CHAINS  ?= build/pnr/scan_chains.txt
RESET_DESIGNS  ?= rtl $(VERIFY_NETLIST)
RESET_OPTIONS  ?=

.PHONY: scan-shift reset-check

# ------------------------------------------------------------------------------
# Scan chains of the stitched netlist
# ------------------------------------------------------------------------------

scan-shift: placed-netlist
	python3 scripts/scan_shift.py --netlist $(VERIFY_NETLIST) --chains $(VERIFY_CHAINS)

# ------------------------------------------------------------------------------
# Control outputs after reset, on the RTL and the netlist
# ------------------------------------------------------------------------------

reset-check: placed-netlist
	python3 scripts/reset_check.py $(RESET_OPTIONS) $(RESET_DESIGNS)
