# ----------------------------------------------------------------------------
# vence_prd.limits.toml
# Sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                       # twice the planned 33,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_dsp"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "ft_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "rep_*"
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 15

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# The search interval must not exceed 131,072/lanes cycles, rounded up.
[[goal]]
figure = "search_interval_times_lanes"
value  = "(bench_search_cycles - 1) * bench_lanes"
max    = 131071

[[goal]]
figure = "bench_lanes"
min    = 4
max    = 12

[[goal]]
figure = "bench_max_report_latency_cycles"
max    = 48000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: die 3235.68 x 1617.84 um, 2:1 with the long side
# east-west, from the 46% utilization of the specification.
[[goal]]
figure = "die_area_um2"
min    = 5234000
max    = 5235600

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.999
max    = 2.001
