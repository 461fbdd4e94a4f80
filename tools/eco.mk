# ==============================================================================
# eco.mk
# Metal-only ECO stage on the routed database of release 2.0
# ==============================================================================

ECO_NAME     ?= eco2
ECO_DIR      := build/$(ECO_NAME)
ECO_PNR_DIR  := $(abspath $(ECO_DIR)/pnr)
ECO_WORK     := $(ECO_PNR_DIR)/orfs
ECO_RESULTS  := $(ECO_WORK)/results/asap7/bpe/base
ECO_REPORTS  := $(ECO_PNR_DIR)/reports
ECO_START    := $(PNR_RESULTS)
ECO_EDITS    ?= eco/$(ECO_NAME)_edits.tcl
ECO_START_DIR ?= $(PNR_DIR)
ECO_THREADS  ?= 4
ECO_SCRIPTS  := $(PNR_ROOT)/flow/eco
ECO_TECH_LEF := $(PLATFORM_LEFS)/asap7_tech_1x_201209.lef
ECO_CELL_LEFS := $(wildcard $(PLATFORM_LEFS)/asap7sc7p5t_*.lef)

# laypnr's detailed router mends antennas with metal bridges alone, so that
# the change adds no diode.
ECO_ROUTE_ARGS := -bridge_antennas

# The stage runs in a work folder of its own. The floorplan, pin order and
# scan chain files still come from release 2.0's layout folder.
ECO_FLOW = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) \
  WORK_HOME=$(ECO_WORK) \
  PNR_DIR=$(PNR_DIR) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  -o $(ECO_RESULTS)/1_2_yosys.v \
  -o $(ECO_RESULTS)/1_2_yosys.sdc

ECO_CHANGED := $(ECO_RESULTS)/eco_changed_nets.txt
ECO_PASSES  := clock grown routed
ECO_SPLICED := $(ECO_RESULTS)/eco_changed_spliced.txt

.PHONY: eco-layout

# ------------------------------------------------------------------------------
# Edits, scratch route of the changed nets, splice, final report and GDS
# ------------------------------------------------------------------------------
# The changed nets are routed in three passes, each beside the wires of the
# passes before it. The clock leaves go first, so that their branches take the
# straightest tracks left between the held wires, since each micron of leaf wire
# costs about a picosecond of clock slew. The other grown nets follow, and the
# nets routed in full come last: a grown net keeps every old wire that the
# router moves, which a later pass then sees in place. In one pass, trial 17
# routed a new net where an old wire of a grown net had been, and the two
# shorted.
eco-layout:
	rm -rf $(ECO_WORK)
	rm -f $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/bpe_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(abspath $(PNR_NETLIST)) $(ECO_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(PNR_SDC))" > $(ECO_RESULTS)/1_2_yosys.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco2_edit.tcl RUN_LOG_NAME_STEM=eco2_edit \
	  ECO_START_ODB=$(ECO_START_DIR)/bpe_final.odb ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_CHANGED_NETS=$(ECO_CHANGED) ECO_CHANGED_CELLS=$(ECO_RESULTS)/eco_changed_cells.txt \
	  ECO_DONT_TOUCH=$(ECO_RESULTS)/eco_dont_touch.txt ECO_PATCHED_DEF=$(ECO_RESULTS)/eco_patched.def
	python3 $(ECO_SCRIPTS)/eco2_route_passes.py --def $(ECO_RESULTS)/eco_patched.def --changed $(ECO_CHANGED) \
	  $(foreach pass,$(ECO_PASSES),--$(pass)-out $(ECO_RESULTS)/eco_changed_$(pass).txt)
	cp $(ECO_RESULTS)/eco_patched.def $(ECO_RESULTS)/eco_spliced.def
	rm -f $(ECO_SPLICED)
	set -e; for pass in $(ECO_PASSES); do \
	  cp $(ECO_RESULTS)/eco_spliced.def $(ECO_RESULTS)/eco_before_$$pass.def; \
	  touch $(ECO_REPORTS)/eco2_route_$${pass}_drc.rpt; \
	  if [ ! -s $(ECO_RESULTS)/eco_changed_$$pass.txt ]; then continue; fi; \
	  python3 $(ECO_SCRIPTS)/eco2_held_nets.py --def $(ECO_RESULTS)/eco_before_$$pass.def \
	    --changed $(ECO_RESULTS)/eco_changed_$$pass.txt --tech-lef $(ECO_TECH_LEF) \
	    --start $(ECO_START_DIR)/final.def $(foreach lef,$(ECO_CELL_LEFS),--cell-lef $(lef)) \
	    --out $(ECO_RESULTS)/eco_scratch_$$pass.def; \
	  $(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco2_route.tcl RUN_LOG_NAME_STEM=eco2_route_$$pass \
	    ECO_SCRATCH_DEF=$(ECO_RESULTS)/eco_scratch_$$pass.def ECO_ROUTED_DEF=$(ECO_RESULTS)/eco_scratch_$${pass}_routed.def \
	    ECO_ROUTE_DRC=$(ECO_REPORTS)/eco2_route_$${pass}_drc.rpt ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)"; \
	  python3 $(ECO_SCRIPTS)/eco2_splice.py --def $(ECO_RESULTS)/eco_before_$$pass.def \
	    --routed $(ECO_RESULTS)/eco_scratch_$${pass}_routed.def --changed $(ECO_RESULTS)/eco_changed_$$pass.txt \
	    --tech-lef $(ECO_TECH_LEF) --out $(ECO_RESULTS)/eco_spliced.def \
	    --changed-out $(ECO_RESULTS)/eco_changed_$${pass}_spliced.txt; \
	  cat $(ECO_RESULTS)/eco_changed_$${pass}_spliced.txt >> $(ECO_SPLICED); \
	done
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco2_database.tcl RUN_LOG_NAME_STEM=eco2_database \
	  ECO_SPLICED_DEF=$(ECO_RESULTS)/eco_spliced.def ECO_DONT_TOUCH=$(ECO_RESULTS)/eco_dont_touch.txt \
	  ECO_LAYOUT_DRC=$(ECO_REPORTS)/eco2_layout_drc.rpt ECO_ANTENNA_REPORT=$(ECO_REPORTS)/eco2_antennas.rpt \
	  ECO_ANTENNA_COUNT=$(ECO_RESULTS)/eco_antenna_nets.txt
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco2_timing.tcl RUN_LOG_NAME_STEM=eco2_timing \
	  ECO_CHANGED_CELLS=$(ECO_RESULTS)/eco_changed_cells.txt
	cp $(ECO_WORK)/logs/asap7/bpe/base/eco2_timing.log $(ECO_REPORTS)/eco2_timing.txt
	python3 $(ECO_SCRIPTS)/eco2_check.py --start $(ECO_START_DIR)/final.def --final $(ECO_RESULTS)/6_final.def \
	  --changed $(ECO_SPLICED) $(foreach pass,$(ECO_PASSES),--route-drc $(ECO_REPORTS)/eco2_route_$(pass)_drc.rpt) \
	  --layout-drc $(ECO_REPORTS)/eco2_layout_drc.rpt --antenna-count $(ECO_RESULTS)/eco_antenna_nets.txt \
	  --tech-lef $(ECO_TECH_LEF) --report $(ECO_REPORTS)/eco2_checks.txt
	cp $(ECO_RESULTS)/6_final.odb $(ECO_PNR_DIR)/bpe_final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_PNR_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_PNR_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_PNR_DIR)/final.def
	LAYOUT_DEF=$(ECO_PNR_DIR)/final.def IMAGE_FILE=$(ECO_REPORTS)/route.png QT_QPA_PLATFORM=offscreen \
	  $(ECO_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=route_image \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))
