# ==============================================================================
# power_test.tcl
# laypnr: the steps price the power of the workload
# ==============================================================================

# The trace holds the engine's ports in the bench's workload test. A percent
# of its power is worth a percent of cell area, and the clock pins of the
# registers are priced by their clocks.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope bpe_tb/dut
set_opt_config -area_per_power 1
