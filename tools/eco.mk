# ==============================================================================
# eco.mk
# ECO stages on the routed database of release 1.0
# ==============================================================================

ECO_NAME     ?= eco1
ECO_DIR      := build/$(ECO_NAME)
ECO_PNR_DIR  := $(abspath $(ECO_DIR)/pnr)
ECO_WORK     := $(ECO_PNR_DIR)/orfs
ECO_RESULTS  := $(ECO_WORK)/results/asap7/bpe/base
ECO_START    := $(PNR_RESULTS)

# The ECO runs in a work folder of its own. The floorplan, pin order and scan
# chain files still come from release 1.0's layout folder.
ECO_FLOW = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) \
  WORK_HOME=$(ECO_WORK) \
  PNR_DIR=$(PNR_DIR) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_DIR)/synth/bpe.v) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  TRUNK_ROUTING_TCL=$(PNR_ROOT)/tools/trunk_routing.tcl \
  -o $(ECO_RESULTS)/1_2_yosys.v \
  -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco-layout

# ------------------------------------------------------------------------------
# Gate change, placement and routing, then the flow's final report and GDS
# ------------------------------------------------------------------------------
eco-layout:
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_PNR_DIR)/reports
	cp $(PNR_DIR)/bpe_final.odb $(ECO_RESULTS)/eco1_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco1_start.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(abspath $(PNR_NETLIST)) $(ECO_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(PNR_SDC))" > $(ECO_RESULTS)/1_2_yosys.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco/$(ECO_NAME).tcl RUN_LOG_NAME_STEM=$(ECO_NAME) \
	  ECO_EDITS=$(PNR_ROOT)/eco/$(ECO_NAME)_edits.tcl \
	  ECO_REPORT_TCL=$(PNR_ROOT)/flow/eco/eco_timing.tcl
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_PNR_DIR)/bpe_final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_PNR_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_PNR_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_PNR_DIR)/final.gds
	LAYOUT_DEF=$(ECO_PNR_DIR)/final.def IMAGE_FILE=$(ECO_PNR_DIR)/reports/route.png QT_QPA_PLATFORM=offscreen \
	  $(ECO_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=route_image \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))
