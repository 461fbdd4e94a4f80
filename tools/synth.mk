# ==============================================================================
# synth.mk
# Synthesis with gatesyn and equivalence with eqcheck
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

SYNTH_MK      := $(lastword $(MAKEFILE_LIST))
SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= high
SYNTH_SDC     ?= constraints/bpe_func.sdc
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# RVT is read first, so it sets the units (ps, fF) and wins ties between equal
# cells. LVT and SLVT are offered for the late paths.
SYNTH_VTS  := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The macro views are in ns and pF, so they are read after the cells.
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib \
                    $(ASAP7_LIB_DIR)/fakeregfile_32x46.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth synth-l3-32

synth:       build/synth/bpe.v
synth-l3-32: build/synth_l3_32/bpe.v

build/synth/bpe.v:       SYNTH_L3_ENTRIES = 64
build/synth_l3_32/bpe.v: SYNTH_L3_ENTRIES = 32

# The ECO's netlist is synthesized from the patched copy of the RTL
ECO_SOURCE_DIR ?= build/eco2/src
build/eco2/synth/bpe.v:  SYNTH_L3_ENTRIES = 64
build/eco2/synth/bpe.v:  SYNTH_FROM = $(ECO_SOURCE_DIR)/

# The urgency ECO's netlist, from the copy with both ECOs' patches
build/eco3/synth/bpe.v:  SYNTH_L3_ENTRIES = 64
build/eco3/synth/bpe.v:  SYNTH_FROM = build/eco3/src/

build/synth/bpe.v build/synth_l3_32/bpe.v build/eco2/synth/bpe.v build/eco3/synth/bpe.v: tools/synth.tcl design.json \
    $(SYNTH_SOURCES) $(SYNTH_SDC) constraints/long_life.tcl
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(addprefix $(SYNTH_FROM),$(SYNTH_SOURCES)) $(@D)/rtl/
	@echo "gatesyn tools/synth.tcl: L3_ENTRIES=$(SYNTH_L3_ENTRIES), log in $(@D)/synth.log"
	@SYNTH_OUT=$(@D) \
	SYNTH_L3_ENTRIES=$(SYNTH_L3_ENTRIES) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBS="$(strip $(SYNTH_LIBS))" \
	SYNTH_MACRO_LIBS="$(strip $(SYNTH_MACRO_LIBS))" \
	SYNTH_SOURCES="$(addprefix $(@D)/rtl/,$(notdir $(SYNTH_SOURCES)))" \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	@cat $(@D)/counts.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The reference is built from the copy of the RTL that synthesis read, and
# that copy must still equal the RTL. eqcheck refuses paths through symbolic
# links and inputs in its working folder, so each job runs in a real folder
# with its inputs one level below.
EQ_NETLIST    ?= build/synth/bpe.v
EQ_STAGES     ?= build/synth/stages
EQ_RTL_COPY   ?= build/synth/rtl
EQ_L3_ENTRIES ?= 64
EQ_ROOT       ?= $(shell mkdir -p build && cd build && pwd -P)/eqcheck
EQ_DIR        := $(EQ_ROOT)/$(notdir $(patsubst %/,%,$(dir $(EQ_NETLIST))))

EQ_COMMA   := ,
EQ_SPACE   := $(subst x, ,x)
EQ_LIBERTY := $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(patsubst %,'%',$(strip $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS))))

.PHONY: equiv equiv-l3-32

equiv-l3-32: build/synth_l3_32/bpe.v
	$(MAKE) --no-print-directory -f $(SYNTH_MK) equiv EQ_NETLIST=$< \
	  EQ_STAGES=build/synth_l3_32/stages EQ_RTL_COPY=build/synth_l3_32/rtl EQ_L3_ENTRIES=32

equiv: $(EQ_NETLIST)
	@for file in $(SYNTH_SOURCES); do \
	  cmp -s $$file $(EQ_RTL_COPY)/$$(basename $$file) || { echo "$$file changed after synthesis"; exit 1; }; \
	done
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "gatesyn ref: L3_ENTRIES=$(EQ_L3_ENTRIES), log in $(EQ_DIR)/ref.log"
	@gatesyn ref --top bpe -G L3_ENTRIES=$(EQ_L3_ENTRIES) --remove-port scan_out \
	  $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found \
	  $(addprefix $(EQ_RTL_COPY)/,$(notdir $(SYNTH_SOURCES))) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	@sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|NOT VERIFIED|difference' $(EQ_DIR)/eqcheck.out; exit $$status
