# ==============================================================================
# bpe_eco1.toml
# Sign-off configuration of the error-log ECO on release 1.0
# ==============================================================================

include = "signoff/bpe.limits.toml"
design  = "eco/eco1_design.json"
patience = 2

# The reference is the netlist synthesized from the patched RTL
[files]
synth = "build/eco1/synth/bpe.v"
def   = "build/eco1/pnr/final.def"
gds   = "build/eco1/pnr/final.gds"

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
from   = ["u_ctrl.sts_data"]
reason = "status snapshot, held while the status request is up"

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
# ECO on the routed database of release 1.0
# ------------------------------------------------------------------------------

[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """A functional ECO on the routed and signed-off database of release 1.0,
whose ports, pin shapes, pin order, outline, clock tree and cell places chip
integration already holds. The cells under except are gates and buffers of the
old lane choice of the two error logs, left without a load by the gate change
and removed by it (eco/eco1_edits.tcl)."""
except = [
          "_27985_", "_30024_", "_30026_", "_30028_", "_30046_", "_31006_",
          "_32507_", "_37266_", "_39509_", "_39527_", "_41526_", "_41527_",
          "_41528_", "_41529_", "_41530_", "_41531_", "_41532_", "_41533_",
          "_41534_", "_41535_", "_41536_", "_41537_", "_41538_", "_41539_",
          "_41540_", "_41541_", "_41603_", "_41604_", "_41606_", "_41607_",
          "_41608_", "_41609_", "_41610_", "_41611_", "_41612_", "_41613_",
          "_41614_", "_41615_", "_41616_", "_41785_", "_43839_", "_43915_",
          "_43916_", "_43919_", "load_slew38234", "load_slew38341", "load_slew38362", "load_slew38395",
          "load_slew38396", "load_slew38397", "load_slew38398", "load_slew38399", "load_slew38402", "load_slew38454",
          "load_slew38455", "load_slew38456", "load_slew38457", "load_slew38458", "load_slew38459", "rebuffer19861",
          "rebuffer19862", "rebuffer23748", "rebuffer23752", "rebuffer23753", "rebuffer23756", "rebuffer23759",
          "rebuffer26485", "rebuffer26486", "rebuffer26487", "rebuffer26490", "rebuffer26491", "rebuffer26493",
          "rebuffer26495", "rebuffer31669", "rebuffer35432", "rebuffer35812", "rebuffer35822", "rebuffer35824",
          "rebuffer35830", "rebuffer35832", "rebuffer35833", "rebuffer35834", "rebuffer35836", "rebuffer35848",
          "rebuffer35973", "rebuffer41475", "rebuffer41647", "rebuffer41648", "rebuffer41649", "rebuffer41650",
          "rebuffer41817", "rebuffer42337", "rebuffer42371", "rebuffer42375", "rebuffer42376", "rebuffer42377",
          "rebuffer42378", "rebuffer42379", "rebuffer42380", "rebuffer44510", "rebuffer44511", "rebuffer44512",
          "rebuffer44513", "rebuffer44519", "rebuffer44520", "rebuffer44592", "rebuffer44593", "rebuffer47251",
          "rebuffer47252", "rebuffer47377", "rebuffer47537", "rebuffer47538", "rebuffer47539", "rebuffer47540",
          "rebuffer47548", "rebuffer47549", "rebuffer47550", "rebuffer47551", "rebuffer47558", "rebuffer47559",
]

# Budgets of the change (ECO run record)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 120

[[goal]]
figure = "cells_added"
max    = 220

[[goal]]
figure = "nets_rerouted"
max    = 1600
