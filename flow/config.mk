# ==============================================================================
# config.mk
# Layout settings of the backlog propagation engine
# ==============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PNR_DIR     ?= $(PROJECT_DIR)/build/pnr

export DESIGN_NAME     = bpe
export DESIGN_NICKNAME = bpe
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/bpe.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/bpe_func.sdc

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeregfile_128x64 fakeregfile_32x46
MACRO_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform assigns its own list after this file is read, and bars every
# scan flop and clock gate. The list below keeps them usable for sizing and bars
# the Q-output flops that have no scan twin. Scan flops of drive 3 and 4 are
# barred as well: without the placer's buffers the repairs had upsized 2,118
# flip-flops to drive 4, whose clock pins drew 1.35 mW of the workload's power,
# where a buffer behind a smaller flop draws power only when its data moves.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFHx3* SDFHx4*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
-include $(PNR_DIR)/floorplan.mk

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PNR_DIR)/macro_slots.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_insert.tcl

export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54

# The platform keeps cells 10 um off every macro by soft blockages. Over the
# strip that takes 20 um from the centre gap and 12 um from the band above
# the wings, so the gap packs to 80% and its edges overflow. The halo is cut
# to the row halo.
export MACRO_PLACE_HALO    = 1.0 1.0

export PIN_ORDER_FILE      = $(PNR_DIR)/pin_order.txt

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The placer's own repair buffers go before the placement's repair (design
# specification, section 6.6). Placement and its repairs price the power of
# the workload test.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/power_test.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/place_unbuffer.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAIN_FILE               = $(PNR_DIR)/scan_chains.txt
export RTL_DIR                       = $(PROJECT_DIR)/rtl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.05

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree step leaves timing repair to the hook, which first reads the
# constraints again so that the port delays count from the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(PROJECT_DIR)/constraints/bpe_func.sdc
export FLOW_SCRIPTS           = $(FLOW_DIR)

# Skew is bounded well inside the port-register window of 62.5 ps around the
# mean arrival, since the tree builder otherwise spends skew on setup. Left
# to itself it closes most leaf clusters at 9 to 11 registers, and clusters of
# up to 48 registers within 80 um took 80 leaves and 89 buffers out of the
# tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 \
                  -sink_clustering_size 48 -sink_clustering_max_diameter 80

# The repairs after the tree stop at 75 ps of setup slack, not at zero. With
# no margin the routed worst slack was wherever the last repair happened to
# stop, on the 28-bit update adders (+133.6 and +30.3 ps on two placements
# of nearly the same netlist), and the router takes up to 44 ps from the
# buses that pass the level-2 channel. From global routing on the wire
# estimates follow the extraction rules, and on the trials with them sign-off
# read the worst slack from 10 ps below to 54 ps above a 75 ps margin (design
# specification, section 9.4).
export SETUP_SLACK_MARGIN     = 75
export HOLD_SLACK_MARGIN      = 5

# ------------------------------------------------------------------------------
# Routing layers and global route
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
