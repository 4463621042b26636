# ----------------------------------------------------------------------------
# vence_prd_eco.toml
# Sign-off of release 1.2, the beam enable ECO
# ----------------------------------------------------------------------------

include = "signoff/vence_prd.limits.toml"
name    = "vence_prd_eco"
design  = "eco/design.json"

# The patched RTL synthesized by the 1.1 script is the reference of equiv
[files]
synth = "build/eco/ref/build/flow/1_synth.v"
odb   = "build/eco/flow/8_eco.odb"
gds   = "build/eco/flow/8_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------

# The scan flop checks its scan data pin whatever scan_en is held to, so the
# chain ends are timed in mission mode with the feedthrough's budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name   = "clk_dsp"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "cfg_clk"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_*"
modes  = ["func"]
driver = "sg13g2_buf_4"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by placement, after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_dsp_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in shift the scan bypass drives every flop from the reset ports, which the tester holds still while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "rst_cfg_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released through the two-stage reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.cross_req"]
reason = "register request from cfg_clk into clk_dsp"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_port.dsp_ack"]
gated_by = ["cfg_dsp_rst_n"]
reason   = "register acknowledge from clk_dsp into cfg_clk, cleared while the cfg_clk copy of the clk_dsp reset is asserted"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_wdata"]
reason = "held by the cfg side from the request until the acknowledge, and used by clk_dsp only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_hold"]
reason = "loaded by clk_dsp before it raises the acknowledge, and read by cfg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "held at one value in each mode"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, and the two low bits are ignored as the interface specification states"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on this
# outline. A release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.2/vence_prd.lef"
built     = "build/eco/handoff/vence_prd.lef"

[[rebuilt]]
committed = "views/1.2/vence_prd_*.lib"
built     = "build/eco/handoff/vence_prd_*.lib"

# ----------------------------------------------------------------------------
# Frozen 1.1 layout
# ----------------------------------------------------------------------------

[frozen]
start = "build/flow/7_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.beam_enable*", "u_ingress.discarding*"]
reason = "the 16 BEAM_ENABLE and discard flops of release 1.2 are new sinks on existing clk_dsp leaf buffers"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# Set from the patch's plan: 66 gates and 16 flops are added, with up to
# 16 repeaters on the enable and read-back wires, up to 32 hold cells on
# the scan paths into and out of the new flops, and up to 10 antenna
# diodes. No 1.1 cell is removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 140

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# About 160 nets are created or reconnected by the patch, and the detailed
# router may move as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max    = 400
