# ==============================================================================
# reports.mk
# Project reports on the placed or routed layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# REPORT_DEF moves to build/pnr/final.def once the layout is routed, and
# REPORT_SPEF_DIR to the folder of its extracted parasitics (bpe_SS.spef and
# bpe_FF.spef). Without them the clock report estimates wires from placement.
REPORT_DEF      ?= build/pnr/bpe_place.def
REPORT_SPEF_DIR ?=
FLOORPLAN_DEF  ?= build/pnr/bpe_floorplan.def
FUNC_SDC       ?= constraints/bpe_func.sdc
SHIFT_SDC      ?= constraints/bpe_shift.sdc
REPORT_DIR     ?= build/reports
REPORT_THREADS ?= 2
OPENROAD       ?= openroad

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: check-derates check-slvt check-spares clock-report check-utilization census

check-derates:
	python3 scripts/check_derates.py --def $(REPORT_DEF) --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) \
	  --openroad $(OPENROAD) --threads $(REPORT_THREADS)

check-slvt:
	python3 scripts/check_slvt.py --def $(REPORT_DEF)

check-spares:
	python3 scripts/check_spares.py --def $(REPORT_DEF) $(foreach edits,$(SPARES_USED),--used $(edits))

clock-report:
	mkdir -p $(REPORT_DIR)
	python3 scripts/clock_report.py --def $(REPORT_DEF) --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) \
	  $(if $(REPORT_SPEF_DIR),--spef slow=$(REPORT_SPEF_DIR)/bpe_SS.spef --spef fast=$(REPORT_SPEF_DIR)/bpe_FF.spef) \
	  --report $(REPORT_DIR)/clock_report.txt --net-slews $(REPORT_DIR)/clock_net_slews.txt \
	  --openroad $(OPENROAD) --threads $(REPORT_THREADS)

check-utilization:
	python3 scripts/check_utilization.py --def $(FLOORPLAN_DEF)

# ------------------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------------------
# The stage DEFs date each added cell, and the sign-off run's workload power by
# cell prices it. The limits are release 2.0's against the census of release
# 1.1 (run record of the census): 27,363 cells placed beyond synthesis less
# 30%, 10.879 mW of standard-cell power less 5%, no more than its 3.151 mW of
# clock network power, and at least 400 spare cells.
CENSUS_POWER  ?= build/signoff/bpe/power/instances.tsv
CENSUS_STAGES := floorplan=build/pnr/bpe_floorplan.def global_place=build/pnr/bpe_3_3_place_gp.def \
                 place_resize=build/pnr/bpe_3_4_place_resized.def place_repair=build/pnr/bpe_place.def \
                 clock_tree=build/pnr/bpe_cts.def global_route=build/pnr/bpe_grt.def route=build/pnr/final.def

census:
	python3 scripts/census.py --def $(REPORT_DEF) --netlist build/synth/bpe.v --power $(CENSUS_POWER) \
	  $(addprefix --stage ,$(CENSUS_STAGES)) --out $(REPORT_DIR)/census \
	  --max-added 19154 --max-cell-power-mw 10.335 --max-clock-power-mw 3.151 --min-spares 400
