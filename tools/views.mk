# ==============================================================================
# views.mk
# Hand-off views written by laypnr from the routed database
# ==============================================================================

VIEWS_DIR     ?= build/views
VIEWS_STAMPS  ?= $(STAMPS)/views
VIEWS_ODB     ?= build/pnr/bpe_final.odb
VIEWS_DEF     ?= build/pnr/final.def
VIEWS_GDS     ?= build/pnr/final.gds
VIEWS_NETLIST ?= build/pnr/final.v
VIEWS_THREADS ?= 4

VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_CORNERS := slow fast typical
VIEWS_MODEL    = $(VIEWS_WORK)/bpe_func_model.sdc
VIEWS_CHANGED  = python3 scripts/if_changed.py

# The flow's logs and results go below the views, away from the layout stages.
VIEWS_FLOW = $(PNR_FLOW) WORK_HOME=$(abspath $(VIEWS_WORK))/orfs NUM_CORES=$(VIEWS_THREADS)

VIEWS_ENV = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
            VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEWS_DEF=$(abspath $(VIEWS_DEF))

# Each Liberty corner reads the parasitic view of its process
VIEWS_PROCESS_slow    := SS
VIEWS_PROCESS_fast    := FF
VIEWS_PROCESS_typical := TT

.PHONY: view-files view-copies view-sdc view-lef view-spef view-liberty view-check \
        $(addprefix view-liberty-,$(VIEWS_CORNERS))

view-files: view-check

# ------------------------------------------------------------------------------
# GDS and netlist
# ------------------------------------------------------------------------------

view-copies:
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/gds $(VIEWS_DIR)/bpe.gds $(VIEWS_GDS) -- \
	  cp $(VIEWS_GDS) $(VIEWS_DIR)/bpe.gds
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/netlist $(VIEWS_DIR)/bpe.v $(VIEWS_NETLIST) -- \
	  cp $(VIEWS_NETLIST) $(VIEWS_DIR)/bpe.v

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

view-sdc:
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/sdc $(VIEWS_MODEL) \
	  constraints/bpe_func.sdc constraints/bpe_shift.sdc constraints/long_life.tcl tools/views.mk -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_MODEL)

# A timing model can count the driver of the clock port into every arc, so the
# models are written from a copy of the functional constraints without drivers.
$(VIEWS_MODEL):
	mkdir -p $(VIEWS_DIR) $(@D)
	cp constraints/bpe_func.sdc constraints/bpe_shift.sdc constraints/long_life.tcl $(VIEWS_DIR)/
	cp constraints/long_life.tcl $(@D)/
	sed '/^[[:space:]]*set_driving_cell/d' constraints/bpe_func.sdc > $@
	! grep -n set_driving_cell $@

# Stand-alone constraints for hand-off, with the sign-off tool's reference pins
# resolved on the routed layout. Sign-off times each corner in a session of its
# own, and the register nearest the mean clock arrival differs by corner, so
# there is one file for each mode and corner. They are written and checked in
# openroad, as sign-off times the layout, from the routed DEF, because openroad
# can't read the database of laypnr.
VIEWS_MODES          := func shift
VIEWS_SDC_PROCESSES  := SS FF TT
VIEWS_SDC_CHECKED    ?= $(VIEWS_SDC_PROCESSES)
VIEWS_SIGNOFF_REPORT ?= build/signoff/bpe/report.json
VIEWS_SDC_TIMEOUT    ?= 1200

VIEWS_CORNER_SS := slow
VIEWS_CORNER_FF := fast
VIEWS_CORNER_TT := typical

VIEWS_SDC_NAMES   = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_SDC_PROCESSES)))
VIEWS_SDC_CHECKS  = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_SDC_CHECKED)))
VIEWS_ALONE_SDCS  = $(foreach name,$(VIEWS_SDC_NAMES),$(VIEWS_DIR)/bpe_$(name).sdc)
VIEWS_SDC_MODE    = $(firstword $(subst _, ,$*))
VIEWS_SDC_PROCESS = $(lastword $(subst _, ,$*))

.PHONY: view-sdc-alone view-sdc-check $(addprefix view-sdc-,$(VIEWS_SDC_NAMES))

view-sdc-alone: $(addprefix view-sdc-,$(VIEWS_SDC_NAMES))

$(addprefix view-sdc-,$(VIEWS_SDC_NAMES)): view-sdc-%: view-spef
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/sdc_$* $(VIEWS_DIR)/bpe_$*.sdc \
	  $(VIEWS_DEF) $(VIEWS_DIR)/bpe_$(VIEWS_SDC_PROCESS).spef constraints/bpe_$(VIEWS_SDC_MODE).sdc \
	  constraints/long_life.tcl /opt/signoff/sdc.tcl flow/views/write_handoff_sdc.tcl flow/views/corner_libraries.tcl \
	  flow/config.mk tools/views.mk -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_DIR)/bpe_$*.sdc

$(VIEWS_ALONE_SDCS): $(VIEWS_DIR)/bpe_%.sdc:
	mkdir -p $(@D)
	rm -f $@
	$(VIEWS_ENV) VIEWS_MODE=$(VIEWS_SDC_MODE) VIEWS_PROCESS=$(VIEWS_SDC_PROCESS) \
	  VIEWS_CORNER=$(VIEWS_CORNER_$(VIEWS_SDC_PROCESS)) VIEWS_SDC=$(abspath constraints/bpe_$(VIEWS_SDC_MODE).sdc) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/bpe_$(VIEWS_SDC_PROCESS).spef) HANDOFF_SDC=$(abspath $@) \
	  timeout $(VIEWS_SDC_TIMEOUT) $(VIEWS_FLOW) run RUN_SCRIPT=$(abspath flow/views/write_handoff_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$* \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))

# Each file is read alone into a fresh session with the hand-off netlist and
# parasitics, and its worst slacks must match those of sign-off.
view-sdc-check: view-sdc-alone view-copies
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/sdc_check $(VIEWS_WORK)/sdc_check.log \
	  $(VIEWS_ALONE_SDCS) $(VIEWS_DIR)/bpe.v $(foreach process,$(VIEWS_SDC_CHECKED),$(VIEWS_DIR)/bpe_$(process).spef) \
	  $(VIEWS_SIGNOFF_REPORT) flow/views/check_handoff_sdc.tcl flow/views/corner_libraries.tcl flow/config.mk tools/views.mk -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_WORK)/sdc_check.log

$(VIEWS_WORK)/sdc_check.log: $(foreach name,$(VIEWS_SDC_CHECKS),$(VIEWS_WORK)/sdc_check_$(name).log)
	cat $^ > $@

$(VIEWS_WORK)/sdc_check_%.log:
	mkdir -p $(@D)
	rm -f $@
	$(VIEWS_ENV) VIEWS_MODE=$(VIEWS_SDC_MODE) VIEWS_PROCESS=$(VIEWS_SDC_PROCESS) \
	  VIEWS_CORNER=$(VIEWS_CORNER_$(VIEWS_SDC_PROCESS)) VIEWS_SDC=$(abspath $(VIEWS_DIR)/bpe_$*.sdc) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/bpe_$(VIEWS_SDC_PROCESS).spef) HANDOFF_NETLIST=$(abspath $(VIEWS_DIR)/bpe.v) \
	  VIEWS_SIGNOFF_REPORT=$(abspath $(VIEWS_SIGNOFF_REPORT)) \
	  timeout $(VIEWS_SDC_TIMEOUT) $(VIEWS_FLOW) run RUN_SCRIPT=$(abspath flow/views/check_handoff_sdc.tcl) \
	  RUN_LOG_NAME_STEM=views_sdc_check_$* \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))
	grep -h '^check:' $(VIEWS_LOGS)/views_sdc_check_$*.log > $@

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

view-lef:
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/lef $(VIEWS_DIR)/bpe.lef \
	  $(VIEWS_ODB) flow/views/write_abstract.tcl tools/views.mk -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_DIR)/bpe.lef

$(VIEWS_DIR)/bpe.lef:
	mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_LEF=$(abspath $@) \
	  $(VIEWS_FLOW) run RUN_SCRIPT=$(abspath flow/views/write_abstract.tcl) RUN_LOG_NAME_STEM=views_lef

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# laypnr's own extraction read 7% more wire capacitance than the sign-off
# extraction and moved the worst setup slack by 7.5 ps, so OpenROAD extracts
# the hand-off parasitics from the routed DEF.
view-spef:
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/spef $(VIEWS_DIR)/bpe_SS.spef \
	  $(VIEWS_DEF) flow/views/extract_parasitics.tcl flow/cut_resistance.tcl tools/views.mk -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_DIR)/bpe_SS.spef

$(VIEWS_DIR)/bpe_SS.spef:
	mkdir -p $(@D)
	rm -f $(VIEWS_DIR)/bpe_SS.spef $(VIEWS_DIR)/bpe_FF.spef $(VIEWS_DIR)/bpe_TT.spef
	$(VIEWS_ENV) $(VIEWS_FLOW) run RUN_SCRIPT=$(abspath flow/views/extract_parasitics.tcl) RUN_LOG_NAME_STEM=views_spef \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))
	test -s $(VIEWS_DIR)/bpe_FF.spef
	test -s $(VIEWS_DIR)/bpe_TT.spef

# ------------------------------------------------------------------------------
# Liberty, one session a corner
# ------------------------------------------------------------------------------

view-liberty: $(addprefix view-liberty-,$(VIEWS_CORNERS))

$(addprefix view-liberty-,$(VIEWS_CORNERS)): view-liberty-%: view-spef view-sdc
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/liberty_$* $(VIEWS_DIR)/bpe_$*.lib \
	  $(VIEWS_ODB) $(VIEWS_DIR)/bpe_$(VIEWS_PROCESS_$*).spef $(VIEWS_MODEL) $(VIEWS_WORK)/long_life.tcl \
	  /opt/signoff/sdc.tcl flow/views/write_timing_view.tcl tools/view_timer.tcl flow/config.mk tools/views.mk -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_DIR)/bpe_$*.lib

$(addprefix $(VIEWS_DIR)/bpe_,$(addsuffix .lib,$(VIEWS_CORNERS))): $(VIEWS_DIR)/bpe_%.lib:
	mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIB=$(abspath $@) VIEWS_SDC=$(abspath $(VIEWS_MODEL)) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/bpe_$(VIEWS_PROCESS_$*).spef) VIEWS_TIMER_TCL=$(abspath tools/view_timer.tcl) \
	  $(VIEWS_FLOW) run RUN_SCRIPT=$(abspath flow/views/write_timing_view.tcl) RUN_LOG_NAME_STEM=views_liberty_$*

# ------------------------------------------------------------------------------
# Read-back checks
# ------------------------------------------------------------------------------

# The views are read back in OpenROAD, as the chip's own flow reads them.
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,bpe.gds bpe.v bpe.lef bpe_func.sdc bpe_shift.sdc long_life.tcl \
                bpe_SS.spef bpe_FF.spef bpe_TT.spef $(foreach corner,$(VIEWS_CORNERS),bpe_$(corner).lib))
VIEWS_LOGS  = $(VIEWS_WORK)/orfs/logs/asap7/bpe/base

view-check: view-copies view-lef view-liberty
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/check $(VIEWS_WORK)/check.log \
	  $(VIEWS_FILES) $(VIEWS_DEF) flow/views/check_abstract.tcl flow/views/check_parasitics.tcl tools/views.mk -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_WORK)/check.log

$(VIEWS_WORK)/check.log:
	rm -f $@
	ls -l $(VIEWS_FILES)
	$(VIEWS_ENV) $(VIEWS_FLOW) run RUN_SCRIPT=$(abspath flow/views/check_abstract.tcl) RUN_LOG_NAME_STEM=views_check_abstract \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))
	$(VIEWS_ENV) $(VIEWS_FLOW) run RUN_SCRIPT=$(abspath flow/views/check_parasitics.tcl) RUN_LOG_NAME_STEM=views_check_parasitics \
	  OPENROAD_EXE=$$(command -v $(OPENROAD))
	grep -h '^check:' $(VIEWS_LOGS)/views_check_abstract.log $(VIEWS_LOGS)/views_check_parasitics.log > $@

# ==============================================================================
# Hand-off set
# ==============================================================================

# The routed database, the views, the stand-alone constraints, the pin order
# and the aging report are gathered into one folder for chip integration.
HANDOFF_DIR    ?= build/handoff
HANDOFF_STAMPS ?= $(STAMPS)/handoff

HANDOFF_VIEWS = bpe.gds bpe.v bpe.lef bpe_SS.spef bpe_FF.spef bpe_TT.spef \
                $(foreach corner,$(VIEWS_CORNERS),bpe_$(corner).lib) \
                $(notdir $(VIEWS_ALONE_SDCS)) bpe_aging_report.txt
HANDOFF_FILES = bpe_final.odb $(HANDOFF_VIEWS) bpe_pin_order.txt

.PHONY: handoff-files handoff-pin-order

# ------------------------------------------------------------------------------
# Aging report hook
# ------------------------------------------------------------------------------

# view-aging is defined with the aging report and must leave
# $(VIEWS_DIR)/bpe_aging_report.txt behind. The set is not gathered without it.
handoff-files: view-aging

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

handoff-pin-order:
	mkdir -p $(HANDOFF_DIR)
	$(VIEWS_CHANGED) $(HANDOFF_STAMPS)/pin_order $(HANDOFF_DIR)/bpe_pin_order.txt \
	  $(VIEWS_DEF) scripts/pin_order.py scripts/layout_files.py -- \
	  python3 scripts/pin_order.py --def $(VIEWS_DEF) --out $(HANDOFF_DIR)/bpe_pin_order.txt

# ------------------------------------------------------------------------------
# Gathering
# ------------------------------------------------------------------------------

handoff-files: view-files view-sdc-check view-timing-check handoff-pin-order
	test -s $(VIEWS_DIR)/bpe_aging_report.txt || { echo "handoff: no $(VIEWS_DIR)/bpe_aging_report.txt" >&2; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	$(VIEWS_CHANGED) $(HANDOFF_STAMPS)/database $(HANDOFF_DIR)/bpe_final.odb $(VIEWS_ODB) -- \
	  cp $(VIEWS_ODB) $(HANDOFF_DIR)/bpe_final.odb
	for name in $(HANDOFF_VIEWS); do \
	  $(VIEWS_CHANGED) $(HANDOFF_STAMPS)/$$name $(HANDOFF_DIR)/$$name $(VIEWS_DIR)/$$name -- \
	    cp $(VIEWS_DIR)/$$name $(HANDOFF_DIR)/$$name || exit 1; \
	done
	$(VIEWS_CHANGED) $(HANDOFF_STAMPS)/manifest $(HANDOFF_DIR)/bpe_handoff.sha256 \
	  $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) -- \
	  sh -c 'cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > bpe_handoff.sha256'

# ==============================================================================
# Port timing check and aging report
# ==============================================================================

# ------------------------------------------------------------------------------
# Liberty views against the routed block
# ------------------------------------------------------------------------------

# The flat block and its view are timed in one session each, at one corner.
# VIEWS_CHECKED names the folder of the Liberty views under test.
VIEWS_CHECKED     ?= $(VIEWS_DIR)
VIEWS_TIMING      = $(VIEWS_WORK)/timing_check
VIEWS_TIMEOUT     ?= 1800
VIEWS_CHECK_SIDES := block abstract

.PHONY: view-timing-check view-aging

view-timing-check: view-copies view-lef view-liberty-slow view-liberty-fast
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/timing_check $(VIEWS_TIMING)/report.txt \
	  $(VIEWS_DIR)/bpe.v $(VIEWS_DIR)/bpe.lef $(VIEWS_DIR)/bpe_SS.spef $(VIEWS_DIR)/bpe_FF.spef \
	  $(VIEWS_DIR)/long_life.tcl $(VIEWS_CHECKED)/bpe_slow.lib $(VIEWS_CHECKED)/bpe_fast.lib \
	  flow/views/check_timing_view.tcl scripts/check_timing_view.py flow/config.mk tools/views.mk -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_TIMING)/report.txt

$(VIEWS_TIMING)/report.txt:
	rm -rf $(VIEWS_TIMING)
	mkdir -p $(VIEWS_TIMING)
	for corner in slow fast; do \
	  for side in $(VIEWS_CHECK_SIDES); do \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner CHECK_SIDE=$$side CHECK_LIB=$(abspath $(VIEWS_CHECKED))/bpe_$$corner.lib \
	      CHECK_FIGURES=$(abspath $(VIEWS_TIMING))/$${side}_$$corner.txt \
	      timeout $(VIEWS_TIMEOUT) $(VIEWS_FLOW) run RUN_SCRIPT=$(abspath flow/views/check_timing_view.tcl) \
	      RUN_LOG_NAME_STEM=views_timing_$${side}_$$corner OPENROAD_EXE=$$(command -v $(OPENROAD)) || exit 1; \
	  done; \
	done
	python3 scripts/check_timing_view.py --figures $(VIEWS_TIMING) --report $@

# ------------------------------------------------------------------------------
# Aged slack and clock wire report
# ------------------------------------------------------------------------------

VIEWS_AGING_INPUTS = $(VIEWS_DEF) $(VIEWS_DIR)/bpe_SS.spef $(VIEWS_DIR)/bpe_FF.spef \
                     constraints/bpe_func.sdc constraints/bpe_shift.sdc constraints/long_life.tcl \
                     scripts/aging_report.py scripts/aging_report.tcl scripts/clock_report.py \
                     scripts/layout_files.py tools/views.mk

view-aging: view-spef
	$(VIEWS_CHANGED) $(VIEWS_STAMPS)/aging $(VIEWS_DIR)/bpe_aging_report.txt $(VIEWS_AGING_INPUTS) -- \
	  $(MAKE) --no-print-directory -B $(VIEWS_DIR)/bpe_aging_report.txt

$(VIEWS_DIR)/bpe_aging_report.txt:
	mkdir -p $(VIEWS_WORK)
	python3 scripts/aging_report.py --def $(VIEWS_DEF) \
	  --sdc constraints/bpe_func.sdc --shift-sdc constraints/bpe_shift.sdc --long-life constraints/long_life.tcl \
	  --spef slow=$(VIEWS_DIR)/bpe_SS.spef --spef fast=$(VIEWS_DIR)/bpe_FF.spef \
	  --report $@ --logs $(VIEWS_WORK) --openroad $(OPENROAD) --threads $(VIEWS_THREADS)
