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
