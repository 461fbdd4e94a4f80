# ==============================================================================
# sim.mk
# Testbench runs in Poppy and Verilator
# ==============================================================================

SIM_THREADS ?= 2

# ------------------------------------------------------------------------------
# Bench on the RTL
# ------------------------------------------------------------------------------

.PHONY: bench bench-verilator bench-l3-32

bench:
	python3 tools/run_bench.py --simulator poppy --out build/sim

bench-verilator:
	python3 tools/run_bench.py --simulator verilator --out build/sim --threads $(SIM_THREADS)

# The design built with 32 level-3 words, from a copy of the top level
build/l3_32/bpe.sv: rtl/bpe.sv
	mkdir -p $(dir $@)
	sed 's/parameter int L3_ENTRIES = 64/parameter int L3_ENTRIES = 32/' $< > $@
	grep -q 'parameter int L3_ENTRIES = 32' $@

bench-l3-32: build/l3_32/bpe.sv
	python3 tools/run_bench.py --simulator verilator --out build/l3_32 --threads $(SIM_THREADS) \
	  --replace rtl/bpe.sv=build/l3_32/bpe.sv

# ------------------------------------------------------------------------------
# Port trace of the workload test
# ------------------------------------------------------------------------------

# The layout steps price power by this trace of the engine's ports in the
# workload test of the bench, which is also the sign-off's power workload.
WORKLOAD_PORTS   := build/power/workload_ports.vcd
WORKLOAD_SOURCES := $(SYNTH_SOURCES) rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_32x46.sv \
                    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
                    tests/workload_ports.sv

.PHONY: workload-ports

workload-ports:
	python3 scripts/if_changed.py $(STAMPS)/workload_ports $(WORKLOAD_PORTS) \
	  $(filter-out $(FLOW_HOME)/%,$(WORKLOAD_SOURCES)) design.json tools/sim.mk -- \
	  $(MAKE) --no-print-directory -B $(WORKLOAD_PORTS)

$(WORKLOAD_PORTS):
	mkdir -p $(@D)
	cd $(@D) && poppy sim $(abspath $(WORKLOAD_SOURCES)) -I$(abspath rtl) --top bpe_tb --top bpe_workload_ports \
	  --timescale 1ns/1ps --threads 1 +test=workload +period_ns=1.25 +ports_vcd=$(notdir $@) \
	  > workload_ports.log 2>&1 || { tail -n 20 workload_ports.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/workload_ports.log
	test -s $@
