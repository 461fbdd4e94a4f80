# ==============================================================================
# Makefile
# Build, test and sign-off targets of the engine
# ==============================================================================

.DEFAULT_GOAL := all

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include tools/views.mk
include tools/sim.mk
include tools/verify.mk
include tools/triage.mk
include flow/reports.mk

SIGNOFF            ?= signoff
SIGNOFF_JOBS       ?= 8
SIGNOFF_CONFIG     := signoff/bpe.toml
ECO_SIGNOFF_CONFIG := signoff/bpe_eco2.toml
ECO3_SIGNOFF_CONFIG := signoff/bpe_eco3.toml
STAMPS             := build/stamps

.PHONY: all netlist layout routed placed-netlist place-checks equiv-placed \
        equiv-final model-test early signoff-ci ci signoff picture views handoff \
        handoff-2.0 eco-source eco-netlist eco-edits eco eco-views signoff-ci-eco eco-masks eco-clock-slews \
        eco3-source eco3-netlist eco3-edits eco3 eco3-views eco3-masks check-status-hold

all: layout

# ==============================================================================
# Stages, redone when the content of their inputs changes
# ==============================================================================

NETLIST_INPUTS := tools/synth.tcl tools/synth.mk design.json $(SYNTH_SOURCES) \
                  $(SYNTH_SDC) constraints/long_life.tcl
LAYOUT_INPUTS  := build/synth/bpe.v constraints/bpe_func.sdc constraints/long_life.tcl \
                  $(WORKLOAD_PORTS) tools/power_test.tcl tools/estimate_rules.tcl tools/pnr.mk $(wildcard flow/*.tcl flow/*.py flow/*.mk flow/spares/*.tcl) scripts/check_floorplan.py

netlist:
	python3 scripts/if_changed.py $(STAMPS)/netlist build/synth/bpe.v $(NETLIST_INPUTS) -- \
	  $(MAKE) --no-print-directory -B build/synth/bpe.v

layout: netlist workload-ports
	python3 scripts/if_changed.py $(STAMPS)/layout build/pnr/bpe_place.def $(LAYOUT_INPUTS) -- \
	  $(MAKE) --no-print-directory -B -f tools/pnr.mk place

# Clock tree, routing, the routed ECO and the final database and GDS
ROUTED_INPUTS := build/pnr/bpe_place.def $(LAYOUT_INPUTS) tools/route_eco.tcl \
                 scripts/clock_report.py scripts/layout_files.py

routed: layout
	python3 scripts/if_changed.py $(STAMPS)/routed build/pnr/final.def $(ROUTED_INPUTS) -- \
	  $(MAKE) --no-print-directory -f tools/pnr.mk final

# GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration, in build/views/
views: routed
	$(MAKE) --no-print-directory view-files

# The hand-off set for chip integration, in build/handoff/, is that of the
# urgency ECO's database (release 2.3), with the list of the masks that it
# changes against release 2.1. Its constraints are checked against the report
# of a sign-off run on the same layout. Release 2.0's set goes to
# build/handoff_2_0/.
ECO_VIEWS = VIEWS_DIR=build/eco2/views VIEWS_STAMPS=$(STAMPS)/eco2_views \
            VIEWS_ODB=build/eco2/pnr/bpe_final.odb VIEWS_DEF=build/eco2/pnr/final.def \
            VIEWS_GDS=build/eco2/pnr/final.gds VIEWS_NETLIST=build/eco2/pnr/final.v \
            VIEWS_SIGNOFF_REPORT=build/signoff/bpe_eco2/report.json
ECO3_VIEWS = VIEWS_DIR=build/eco3/views VIEWS_STAMPS=$(STAMPS)/eco3_views \
             VIEWS_ODB=build/eco3/pnr/bpe_final.odb VIEWS_DEF=build/eco3/pnr/final.def \
             VIEWS_GDS=build/eco3/pnr/final.gds VIEWS_NETLIST=build/eco3/pnr/final.v \
             VIEWS_SIGNOFF_REPORT=build/signoff/bpe_eco3/report.json

handoff: eco3 eco3-masks
	$(MAKE) --no-print-directory handoff-files $(ECO3_VIEWS) \
	  HANDOFF_DIR=build/handoff HANDOFF_STAMPS=$(STAMPS)/handoff_eco3
	cp build/eco3/masks.txt build/handoff/

handoff-2.0: routed
	$(MAKE) --no-print-directory handoff-files HANDOFF_DIR=build/handoff_2_0 \
	  HANDOFF_STAMPS=$(STAMPS)/handoff_2_0

# ==============================================================================
# Readback-status ECO on the routed database of release 2.0
# ==============================================================================

# Copy of the RTL, model and testbench with the ECO's patches applied
ECO_SOURCE  := build/eco2/src
ECO_PATCHES := $(sort $(wildcard eco/eco2_*.patch))
ECO_COPIED  := $(SYNTH_SOURCES) $(wildcard tb/*.sv model/*.py tests/*.py tests/*.sv)

eco-source:
	python3 scripts/if_changed.py $(STAMPS)/eco2_source $(ECO_SOURCE)/rtl/bpe_ctrl.sv $(ECO_PATCHES) $(ECO_COPIED) -- \
	  sh -c 'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model tests $(ECO_SOURCE)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done'

eco-netlist: eco-source
	python3 scripts/if_changed.py $(STAMPS)/eco2_netlist build/eco2/synth/bpe.v $(NETLIST_INPUTS) \
	  $(addprefix $(ECO_SOURCE)/,$(SYNTH_SOURCES)) -- \
	  $(MAKE) --no-print-directory -B build/eco2/synth/bpe.v

# The gate change is derived again from both netlists and the routed layout,
# and must equal the committed edit list, which the ECO stage applies.
ECO_MAP = python3 scripts/eco_spares.py build/pnr/final.v build/eco2/synth/bpe.v \
            --def build/pnr/final.def --chains build/pnr/scan_chains.txt --prefix eco2 --repair eco/eco2_repair.txt \
            --clock-slews eco/eco2_clock_slews.txt

eco-edits: routed eco-netlist
	mkdir -p build/eco2
	$(ECO_MAP) --out build/eco2/eco2_edits.tcl --chains-out build/eco2/scan_chains.txt --config $(ECO_SIGNOFF_CONFIG)
	diff -u eco/eco2_edits.tcl build/eco2/eco2_edits.tcl

ECO_INPUTS := build/pnr/final.def build/pnr/bpe_final.odb eco/eco2_edits.tcl eco/eco2_repair.txt \
              eco/eco2_clock_slews.txt $(wildcard flow/eco/*.tcl flow/eco/*.py) \
              tools/eco.mk $(LAYOUT_INPUTS)

eco: eco-edits
	python3 scripts/if_changed.py $(STAMPS)/eco2 build/eco2/pnr/final.def $(ECO_INPUTS) -- \
	  $(MAKE) --no-print-directory -f tools/pnr.mk -f tools/eco.mk eco-layout

eco-views: eco
	$(MAKE) --no-print-directory view-files $(ECO_VIEWS)

# The clock slew of each clock net of release 2.0, which the gate change reads
# to choose the clock leaves of its spare flip-flops, as the clock report of
# release 2.0 gives it
eco-clock-slews: views
	$(MAKE) --no-print-directory clock-report REPORT_DEF=build/pnr/final.def REPORT_SPEF_DIR=build/views \
	  REPORT_DIR=build/reports
	diff -u eco/eco2_clock_slews.txt build/reports/clock_net_slews.txt

# Layers whose shapes differ between the GDS of release 2.0 and of the ECO
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

eco-masks: eco
	$(LAYOUT_PYTHON) scripts/mask_diff.py build/pnr/final.gds build/eco2/pnr/final.gds \
	  --held V5,V6,V7,V8,M6,M7,M8,M9 --out build/eco2/masks.txt

# ==============================================================================
# Urgency ECO on the routed database of release 2.1
# ==============================================================================

# Copy of the RTL, model and testbench with both ECOs' patches applied
ECO3_SOURCE  := build/eco3/src
ECO3_PATCHES := $(sort $(wildcard eco/eco2_*.patch eco/eco3_*.patch))

eco3-source:
	python3 scripts/if_changed.py $(STAMPS)/eco3_source $(ECO3_SOURCE)/rtl/bpe_ctrl.sv $(ECO3_PATCHES) $(ECO_COPIED) -- \
	  sh -c 'rm -rf $(ECO3_SOURCE) && mkdir -p $(ECO3_SOURCE) && cp -r rtl tb model tests $(ECO3_SOURCE)/ && \
	    for patch in $(ECO3_PATCHES); do patch -s -d $(ECO3_SOURCE) -p1 < $$patch || exit 1; done'

eco3-netlist: eco3-source
	python3 scripts/if_changed.py $(STAMPS)/eco3_netlist build/eco3/synth/bpe.v $(NETLIST_INPUTS) \
	  $(addprefix $(ECO3_SOURCE)/,$(SYNTH_SOURCES)) -- \
	  $(MAKE) --no-print-directory -B build/eco3/synth/bpe.v

# The gate change is mapped by hand. Release 2.1's routed netlist with the
# edits applied, whose spare flip-flops stand for the registers that the edit
# lists give them, must match the netlist synthesized from the patched RTL at
# every register, clock gate, macro input and port. The check also writes the
# scan chains of the change.
ECO3_CHECK = python3 scripts/eco_spares.py build/eco2/pnr/final.v build/eco3/synth/bpe.v \
               --def build/eco2/pnr/final.def --chains build/eco2/scan_chains.txt --standing eco/eco2_edits.tcl

eco3-edits: eco eco3-netlist
	mkdir -p build/eco3
	$(ECO3_CHECK) --check eco/eco3_edits.tcl --chains-out build/eco3/scan_chains.txt --config $(ECO3_SIGNOFF_CONFIG)

ECO3_INPUTS := build/eco2/pnr/final.def build/eco2/pnr/bpe_final.odb eco/eco3_edits.tcl \
               $(wildcard flow/eco/*.tcl flow/eco/*.py) tools/eco.mk $(LAYOUT_INPUTS)

eco3: eco3-edits
	python3 scripts/if_changed.py $(STAMPS)/eco3 build/eco3/pnr/final.def $(ECO3_INPUTS) -- \
	  $(MAKE) --no-print-directory -f tools/pnr.mk -f tools/eco.mk eco-layout ECO_NAME=eco3 \
	    ECO_START_DIR=$(abspath build/eco2/pnr)

eco3-views: eco3
	$(MAKE) --no-print-directory view-files $(ECO3_VIEWS)

# Layers whose shapes differ between the GDS of release 2.1 and of this ECO
eco3-masks: eco3
	$(LAYOUT_PYTHON) scripts/mask_diff.py build/eco2/pnr/final.gds build/eco3/pnr/final.gds \
	  --held V5,V6,V7,V8,M6,M7,M8,M9 --out build/eco3/masks.txt

# The status snapshot's clock gate stays closed during its handshake, in the
# frozen RTL and in the patched copy
check-status-hold: eco3-source
	python3 scripts/check_status_hold.py rtl
	python3 scripts/check_status_hold.py $(ECO3_SOURCE)/rtl

# ------------------------------------------------------------------------------
# Placed netlist and its checks
# ------------------------------------------------------------------------------

placed-netlist: layout
	python3 scripts/if_changed.py $(STAMPS)/placed_netlist build/pnr/bpe_place.v build/pnr/bpe_place.odb -- \
	  env LAYOUT_ODB=$(abspath build/pnr/bpe_place.odb) LAYOUT_NETLIST=$(abspath build/pnr/bpe_place.v) \
	  $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/export_netlist.tcl) RUN_LOG_NAME_STEM=export_netlist

# Unconstrained endpoints, unmatched constraints, illegal macros and supplies
place-checks: layout
	CHECK_SDC=$(abspath constraints/bpe_func.sdc) \
	  $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks

equiv-placed: placed-netlist
	$(MAKE) --no-print-directory equiv EQ_NETLIST=build/pnr/bpe_place.v

equiv-final: routed
	$(MAKE) --no-print-directory equiv EQ_NETLIST=build/pnr/final.v

# The README's picture, reduced from the flow's image of the routed layout
picture: routed
	convert build/pnr/reports/route.png -resize 900x -strip -colors 64 PNG8:doc/images/bpe_route.png

# ==============================================================================
# Tests and sign-off
# ==============================================================================

model-test:
	python3 -m pytest -q tests

early: layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/pnr/bpe_place.def -j $(SIGNOFF_JOBS)

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci

signoff-ci-eco: eco3-source
	$(SIGNOFF) run $(ECO3_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_eco3

# The landing checks, as CI runs them
ci:
	bash .ci/run

# The whole sign-off of release 2.0 and of the urgency ECO (release 2.3), each
# followed by the project's own scripts on its routed layout and extracted
# parasitics. Release 2.1's layout is rebuilt as the ECO's start, and its
# sign-off configuration is kept for the record of that release.
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, which
# later runs are held to.
SIGNOFF_RECORD     ?=
PROJECT_SCRIPTS    := scan-shift reset-check check-derates check-slvt check-spares check-utilization clock-report census
ECO3_SCRIPT_ARGS   := VERIFY_NETLIST=build/eco3/pnr/final.v VERIFY_CHAINS=build/eco3/scan_chains.txt \
                      REPORT_DEF=build/eco3/pnr/final.def REPORT_SPEF_DIR=build/eco3/views REPORT_DIR=build/eco3/reports \
                      SPARES_USED="eco/eco2_edits.tcl eco/eco3_edits.tcl" \
                      CENSUS_POWER=build/signoff/bpe_eco3/power/instances.tsv \
                      RESET_OPTIONS="--rtl-patch eco/eco2_rtl.patch --rtl-patch eco/eco3_rtl.patch --out build/eco3/reset_check"

signoff: routed views eco3 eco3-views eco3-masks
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	for target in $(PROJECT_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target VERIFY_NETLIST=build/pnr/final.v REPORT_DEF=build/pnr/final.def \
	    REPORT_SPEF_DIR=build/views || status=1; \
	done; \
	diff -u eco/eco2_clock_slews.txt build/reports/clock_net_slews.txt || status=1; \
	$(MAKE) --no-print-directory check-status-hold || status=1; \
	$(SIGNOFF) run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	for target in $(PROJECT_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target $(ECO3_SCRIPT_ARGS) || status=1; \
	done; \
	exit $$status
