# ==============================================================================
# bpe_eco3.toml
# Sign-off configuration of the urgency ECO
# ==============================================================================

include = "signoff/bpe.limits.toml"
design  = "eco/eco3_design.json"
patience = 2

# The reference is the netlist synthesized from the patched RTL
[files]
synth = "build/eco3/synth/bpe.v"
def   = "build/eco3/pnr/final.def"
gds   = "build/eco3/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpe_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports outside the locked budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "ring_rst_n"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_in[8]"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the main reset pin is asserted asynchronously and reaches the main domain through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.cmd_ack", "u_ctrl.sts_req", "u_ring.cmd_req", "u_ring.sts_ack"]
reason = "request and acknowledge bits of the four-phase command and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cmd_data", "u_ring.cmd_index"]
reason = "command address and data, held while the command request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.cmd_aborted"]
reason = "abort flag, held while the command acknowledge is up"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.sts_data", "spare_c11_sdfh_0"]
reason = "status snapshot, held while the status request is up; spare_c11_sdfh_0 holds its new bit, READBACK_STATUS[2]"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ------------------------------------------------------------------------------
# Metal-only ECO on the routed database of release 2.1
# ------------------------------------------------------------------------------

[frozen]
start  = "build/eco2/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "V6", "V7", "V8", "M6", "M7", "M8", "M9"]
reason = """A metal-only change on the routed and signed-off database of release 2.1,
itself a metal-only change of release 2.0. The cells, their places and the fill
are those of release 2.0, and only M1 to M5 and the vias up to V4 may change, so
the masks of V5 to V8 and M6 to M9 and the clock trunks on M5 to M7 stay as they
are. The spare flip-flop under except joins the clock tree on a leaf net with
clock slew to spare near it (eco/eco3_edits.tcl)."""
except = ["spare_c04_sdfh_0"]

# Budgets of the change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 34

# Release 2.0's margin, release 2.1's workload power plus 0.1% and its clock
# network power plus 0.5%
[[goal]]
figure = "setup_slack_ns"
min    = 0.0625

[[goal]]
figure = "power_mw"
max    = 56.674

[[goal]]
figure = "clock_power_mw"
max    = 2.367
