# ==============================================================================
# triage.mk
# Worst-path tables of a routed layout
# ==============================================================================

# TRIAGE_LAYOUT is a build folder with pnr/final.def and pnr/bpe_final.odb.
# Its hand-off parasitics are read from views/ unless TRIAGE_SPEF_DIR names
# another folder, which path-spef can fill from the database. The sessions
# also time the endpoints listed in TRIAGE_ENDPOINTS (another layout's
# endpoints.txt), and TRIAGE_COMPARE puts that layout's paths.json beside them.
TRIAGE_LAYOUT    ?= build
TRIAGE_OUT       ?= build/triage
TRIAGE_SPEF_DIR  ?= $(TRIAGE_LAYOUT)/views
TRIAGE_SIGNOFF   ?=
TRIAGE_ENDPOINTS ?=
TRIAGE_COMPARE   ?=
TRIAGE_THREADS   ?= 4
TRIAGE_TIMEOUT   ?= 3600
TRIAGE_SESSIONS  ?= func_slow func_fast shift_slow shift_fast

TRIAGE_DEF        = $(TRIAGE_LAYOUT)/pnr/final.def
TRIAGE_ODB        = $(TRIAGE_LAYOUT)/pnr/bpe_final.odb
TRIAGE_PROCESS_slow := SS
TRIAGE_PROCESS_fast := FF

.PHONY: path-report path-spef $(addprefix path-session-,$(TRIAGE_SESSIONS))

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

path-report: $(addprefix path-session-,$(TRIAGE_SESSIONS))
	python3 scripts/path_report.py --def $(TRIAGE_DEF) --reports $(TRIAGE_OUT) --sessions $(TRIAGE_SESSIONS) \
	  --out $(TRIAGE_OUT)/paths.txt --endpoints $(TRIAGE_OUT)/endpoints.txt \
	  $(if $(TRIAGE_SIGNOFF),--signoff $(TRIAGE_SIGNOFF)) $(if $(TRIAGE_COMPARE),--compare $(TRIAGE_COMPARE))

# ------------------------------------------------------------------------------
# One timer session for each mode and corner
# ------------------------------------------------------------------------------
# Each session is run again on every call, and its old reports go first, so
# that a failed session leaves nothing for the tables to read.
$(addprefix path-session-,$(TRIAGE_SESSIONS)): path-session-%:
	mkdir -p $(TRIAGE_OUT)
	rm -f $(TRIAGE_OUT)/$*.*
	test -s $(TRIAGE_DEF)
	test -s $(TRIAGE_SPEF_DIR)/bpe_$(TRIAGE_PROCESS_$(lastword $(subst _, ,$*))).spef
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PATH_CORNER=$(lastword $(subst _, ,$*)) \
	PATH_LAYOUT=$(abspath $(TRIAGE_DEF)) \
	PATH_SPEF=$(abspath $(TRIAGE_SPEF_DIR)/bpe_$(TRIAGE_PROCESS_$(lastword $(subst _, ,$*))).spef) \
	PATH_SDC=$(abspath constraints/bpe_$(firstword $(subst _, ,$*)).sdc) \
	PATH_OUT=$(abspath $(TRIAGE_OUT))/$* \
	PATH_ENDPOINTS=$(if $(TRIAGE_ENDPOINTS),$(abspath $(TRIAGE_ENDPOINTS))) \
	  timeout $(TRIAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(TRIAGE_THREADS) \
	  -exit scripts/path_report.tcl > $(TRIAGE_OUT)/$*.log 2>&1 || { tail -n 20 $(TRIAGE_OUT)/$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Parasitics of a layout without hand-off views
# ------------------------------------------------------------------------------

path-spef:
	mkdir -p $(TRIAGE_SPEF_DIR)
	rm -f $(addprefix $(TRIAGE_SPEF_DIR)/bpe_,SS.spef FF.spef TT.spef)
	test -s $(TRIAGE_ODB)
	VIEWS_ODB=$(abspath $(TRIAGE_ODB)) VIEWS_DIR=$(abspath $(TRIAGE_SPEF_DIR)) \
	  $(PNR_FLOW) PNR_DIR=$(abspath $(TRIAGE_LAYOUT))/pnr WORK_HOME=$(abspath $(TRIAGE_OUT))/orfs \
	  NUM_CORES=$(TRIAGE_THREADS) run RUN_SCRIPT=$(abspath flow/views/extract_parasitics.tcl) \
	  RUN_LOG_NAME_STEM=triage_spef
	test -s $(TRIAGE_SPEF_DIR)/bpe_SS.spef
	test -s $(TRIAGE_SPEF_DIR)/bpe_FF.spef
