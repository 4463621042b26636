# ----------------------------------------------------------------------------
# vence_prd.toml
# Sign-off configuration of the flat vence_prd block
# ----------------------------------------------------------------------------

include = "signoff/vence_prd.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/8_pins.odb"
gds   = "build/flow/8_pins.gds"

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
# Data slew limit
# ----------------------------------------------------------------------------

# Both SDC modes hold data nets to 1.263 ns, a table point of the kit's
# Liberty, in place of the library's 2.507 ns.
[timing]
max_slew_ns = 1.263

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
scheme = "synchroniser"
from   = ["u_reg_port.dsp_ack"]
reason = "register acknowledge from clk_dsp into cfg_clk"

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
committed = "views/vence_prd.lef"
built     = "build/handoff/vence_prd.lef"

[[rebuilt]]
committed = "views/vence_prd_*.lib"
built     = "build/handoff/vence_prd_*.lib"

# ----------------------------------------------------------------------------
# Power goal
# ----------------------------------------------------------------------------

# Set from the plan of measures in runs/power12.rst before the first layout
# run: 50.17 mW of release 1.2 less 0.68 mW of RTL measures and 3.0 mW of
# clock tree changes, plus 0.25 mW for the data slew limit.
[[goal]]
figure = "power_mw"
max    = 46.74
