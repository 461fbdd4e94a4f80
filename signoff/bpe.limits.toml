# ==============================================================================
# bpe.limits.toml
# Sign-off limits of the backlog propagation engine
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 98000                     # ceiling, twice the planned 49,000

[limits]
ir_drop_pct   = 2                 # per rail
clock_slew_ps = 40

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_32x46  = 0.7

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_slew_ns = 0.070

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "enq_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "deq_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "upd_*"
modes     = ["func"]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_uniform_events_per_kcycle"
min    = 1600

[[goal]]
figure = "bench_banked_events_per_kcycle"
min    = 2000

[[goal]]
figure = "bench_max_latency_cycles"
max    = 11

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze from 50% starting utilization
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 21086                    # die 316.170 x 66.690 um, core 311.850 x 62.370 um
