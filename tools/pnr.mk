# ==============================================================================
# pnr.mk
# Layout stages with laypnr in the ORFS make flow
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
LAYPNR        ?= /usr/local/bin/laypnr
OPENROAD      ?= openroad
PNR_THREADS   ?= 8

PNR_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_DIR       ?= $(PNR_ROOT)/build/pnr
PNR_NETLIST   ?= build/synth/bpe.v
PNR_SDC       ?= constraints/bpe_func.sdc
PNR_CONFIG    := $(PNR_ROOT)/flow/config.mk
PNR_POWER_VCD ?= $(PNR_ROOT)/build/power/workload_ports.vcd

PNR_WORK      := $(PNR_DIR)/orfs
PNR_RESULTS   := $(PNR_WORK)/results/asap7/bpe/base
PNR_LOGS      := $(PNR_WORK)/logs/asap7/bpe/base
PNR_REPORTS   := $(PNR_DIR)/reports
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEFS := $(FLOW_HOME)/platforms/asap7/lef

# ------------------------------------------------------------------------------
# laypnr settings
# ------------------------------------------------------------------------------
# The synthesized netlist stands in for the flow's own synthesis, whose
# outputs make must not remake. The steps price power by the workload's port
# trace (tools/power_test.tcl), and from the tree on the wire estimates follow
# the extraction rules (tools/estimate_rules.tcl). The flow's hooks source both.
PNR_FLOW = env -u MAKEFLAGS -u MAKELEVEL \
  POWER_TEST_TCL=$(PNR_ROOT)/tools/power_test.tcl POWER_TEST_VCD=$(abspath $(PNR_POWER_VCD)) \
  ESTIMATE_RULES_TCL=$(PNR_ROOT)/tools/estimate_rules.tcl \
  $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) \
  WORK_HOME=$(PNR_WORK) \
  PNR_DIR=$(PNR_DIR) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  -o $(PNR_RESULTS)/1_2_yosys.v \
  -o $(PNR_RESULTS)/1_2_yosys.sdc

PNR_FLOOR_SCRIPTS = $(addprefix $(PNR_ROOT)/flow/,config.mk pins.tcl macro_place.tcl \
  tapcell.tcl spares/spare_cells.tcl pdn.tcl scan_insert.tcl)
PNR_POWER_TEST    = $(PNR_ROOT)/flow/power_test.tcl $(PNR_ROOT)/tools/power_test.tcl $(PNR_POWER_VCD)
PNR_ESTIMATES     = $(PNR_ROOT)/flow/estimate_rules.tcl $(PNR_ROOT)/tools/estimate_rules.tcl
PNR_PLACE_SCRIPTS = $(addprefix $(PNR_ROOT)/flow/,scan_stitch.tcl place_unbuffer.tcl place_repair.tcl) \
                    $(PNR_POWER_TEST)
PNR_CTS_SCRIPTS   = $(addprefix $(PNR_ROOT)/flow/,cts_setup.tcl cts_repair.tcl tree_constraints.tcl clock_trunk.tcl trunk_padding.tcl) $(PNR_SDC) \
                    $(PNR_ROOT)/flow/config.mk $(PNR_POWER_TEST) $(PNR_ESTIMATES)
PNR_GRT_SCRIPTS   = $(addprefix $(PNR_ROOT)/flow/,grt_setup.tcl grt_repair.tcl tree_constraints.tcl clock_trunk.tcl trunk_padding.tcl) \
                    $(PNR_ROOT)/tools/trunk_routing.tcl $(PNR_ESTIMATES)
PNR_ROUTE_SCRIPTS = $(PNR_ROOT)/tools/route_eco.tcl $(PNR_ROOT)/flow/clock_reroute.tcl \
                    $(PNR_ROOT)/flow/clock_slew_repair.tcl $(PNR_ROOT)/flow/clock_slew_nets.tcl \
                    $(PNR_ROOT)/flow/cut_resistance.tcl \
                    $(PNR_ROOT)/flow/clock_trunk.tcl $(PNR_ROOT)/flow/trunk_padding.tcl \
                    $(PNR_ROOT)/tools/trunk_routing.tcl \
                    $(PNR_ROOT)/scripts/clock_report.py $(PNR_ESTIMATES)

# The flow's own steps run unconditionally, since this file decides which
# stage is out of date.
PNR_STEP = $(PNR_FLOW) POST_DETAIL_ROUTE_TCL=$(PNR_ROOT)/tools/route_eco.tcl \
  PRE_DETAIL_ROUTE_TCL=$(PNR_ROOT)/tools/trunk_routing.tcl TRUNK_ROUTING_TCL=$(PNR_ROOT)/tools/trunk_routing.tcl \
  CLOCK_SLEW_TIMER=$$(command -v $(OPENROAD))

.PHONY: floorplan place cts grt route final pin_order clean_pnr

floorplan: $(PNR_DIR)/bpe_floorplan.def

place: $(PNR_DIR)/bpe_place.def

cts: $(PNR_DIR)/bpe_cts.odb

grt: $(PNR_DIR)/bpe_grt.odb

route: $(PNR_DIR)/bpe_route.odb

final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_DIR)/final.v

# ------------------------------------------------------------------------------
# Outline and macro row
# ------------------------------------------------------------------------------
$(PNR_DIR)/floorplan.mk $(PNR_DIR)/macro_slots.tcl &: $(PNR_NETLIST) $(PNR_ROOT)/flow/floorplan.py
	mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	python3 $(PNR_ROOT)/flow/floorplan.py \
	  --netlist $(abspath $(PNR_NETLIST)) \
	  --liberty "$(PLATFORM_LIBS)/asap7sc7p5t_*_SS_*" "$(PLATFORM_LIBS)/fakeregfile_*.lib" \
	  --lef $(PLATFORM_LEFS)/fakeregfile_128x64.lef $(PLATFORM_LEFS)/fakeregfile_32x46.lef \
	  --make $(PNR_DIR)/floorplan.mk \
	  --tcl $(PNR_DIR)/macro_slots.tcl \
	  --report $(PNR_REPORTS)/floorplan_size.rpt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Each new floorplan starts again from the netlist, since make is told to leave
# the flow's synthesis outputs alone.
$(PNR_DIR)/bpe_floorplan.def: $(PNR_DIR)/floorplan.mk $(PNR_DIR)/macro_slots.tcl \
    $(PNR_NETLIST) $(PNR_SDC) $(PNR_FLOOR_SCRIPTS)
	rm -rf $(PNR_RESULTS) $(PNR_LOGS)
	mkdir -p $(PNR_RESULTS) $(PNR_REPORTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(PNR_SDC))" > $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) floorplan
	cp $(PNR_RESULTS)/2_floorplan.odb $(PNR_DIR)/bpe_floorplan.odb
	LAYOUT_ODB=$(PNR_DIR)/bpe_floorplan.odb LAYOUT_DEF=$@ \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/export_def.tcl RUN_LOG_NAME_STEM=export_floorplan

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The flow's stages are 3_1 (scan stitching), 3_3 (global placement with
# timing), 3_4 (repair_design) and 3_5 (detailed placement).
$(PNR_DIR)/bpe_place.def: $(PNR_DIR)/bpe_floorplan.def $(PNR_PLACE_SCRIPTS) \
    $(PNR_ROOT)/flow/place_report.tcl
	rm -f $(PNR_RESULTS)/3_*
	$(PNR_FLOW) place
	for stage in 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place; do \
	  LAYOUT_ODB=$(PNR_RESULTS)/$$stage.odb LAYOUT_DEF=$(PNR_DIR)/bpe_$$stage.def \
	    $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/export_def.tcl RUN_LOG_NAME_STEM=export_$$stage \
	    || exit 1; \
	done
	cp $(PNR_RESULTS)/3_place.odb $(PNR_DIR)/bpe_place.odb
	REPORT_DIR=$(PNR_REPORTS) \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	LAYOUT_DEF=$(PNR_DIR)/bpe_3_place.def IMAGE_FILE=$(PNR_REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=place_image \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --def $(PNR_DIR)/bpe_3_place.def \
	  --floorplan-def $(PNR_DIR)/bpe_floorplan.def --config $(PNR_CONFIG) \
	  --lef $(PLATFORM_LEFS) --rtl $(PNR_ROOT)/rtl
	mv $(PNR_DIR)/bpe_3_place.def $@

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Stage 4_1 builds the tree, and its hook reads the constraints again and
# repairs setup and hold at both corners.
$(PNR_DIR)/bpe_cts.odb: $(PNR_DIR)/bpe_place.def $(PNR_CTS_SCRIPTS)
	rm -f $(PNR_RESULTS)/4_* $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_*
	$(PNR_STEP) do-cts
	cp $(PNR_RESULTS)/4_cts.odb $@
	LAYOUT_ODB=$@ LAYOUT_DEF=$(PNR_DIR)/bpe_cts.def \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/export_def.tcl RUN_LOG_NAME_STEM=export_cts

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
$(PNR_DIR)/bpe_grt.odb: $(PNR_DIR)/bpe_cts.odb $(PNR_GRT_SCRIPTS)
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_*
	$(PNR_STEP) do-grt
	cp $(PNR_RESULTS)/5_1_grt.odb $@
	LAYOUT_ODB=$@ LAYOUT_DEF=$(PNR_DIR)/bpe_grt.def \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/export_def.tcl RUN_LOG_NAME_STEM=export_grt

# ------------------------------------------------------------------------------
# Detailed route and routed ECO
# ------------------------------------------------------------------------------
# The ECO hook runs on the routed database inside stage 5_2 and keeps a copy
# of the database from before it.
$(PNR_DIR)/bpe_route.odb: $(PNR_DIR)/bpe_grt.odb $(PNR_ROUTE_SCRIPTS)
	rm -f $(PNR_RESULTS)/5_2_* $(PNR_RESULTS)/5_3_* $(PNR_RESULTS)/5_route* $(PNR_RESULTS)/6_*
	$(PNR_STEP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PNR_RESULTS)/5_route.odb $@

# ------------------------------------------------------------------------------
# Final database, netlist and GDS
# ------------------------------------------------------------------------------
# The final report writes 6_final.def before it extracts parasitics, so the
# DEF keeps the router's patches.
$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds &: $(PNR_DIR)/bpe_route.odb \
    $(PNR_ROOT)/flow/layer_rc.tcl $(PNR_ROOT)/flow/layout_image.tcl
	rm -f $(PNR_RESULTS)/6_*
	$(PNR_STEP) do-finish
	$(PNR_STEP) do-gds
	cp $(PNR_RESULTS)/6_final.odb $(PNR_DIR)/bpe_final.odb
	cp $(PNR_RESULTS)/6_final.def $(PNR_DIR)/final.def
	cp $(PNR_RESULTS)/6_final.v $(PNR_DIR)/final.v
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/final.gds
	LAYOUT_DEF=$(PNR_DIR)/final.def IMAGE_FILE=$(PNR_REPORTS)/route.png QT_QPA_PLATFORM=offscreen \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=route_image \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))

# ------------------------------------------------------------------------------
# Pin order for hand-off
# ------------------------------------------------------------------------------
pin_order: $(PNR_DIR)/bpe_floorplan.def
	cp $(PNR_DIR)/pin_order.txt $(PNR_ROOT)/flow/pin_order.txt

clean_pnr:
	rm -rf $(PNR_DIR)

# ------------------------------------------------------------------------------
# Stage summaries
# ------------------------------------------------------------------------------
# make -f tools/pnr.mk report_4_cts, report_5_1_grt or report_6_final
report_%:
	REPORT_STAGE=$* REPORT_DIR=$(PNR_REPORTS) \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=report_$*
