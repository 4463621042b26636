# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

set dsp_period  8.695
set cfg_period  40.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.261 [get_clocks clk_dsp]
set_clock_uncertainty -setup 1.2   [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_dsp cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_dsp cfg_clk}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Mission mode: scan shift is off, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Mission mode: the reset bypass of scan is off.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]
# Data nets are held to the Liberty table point of 1.263 ns, because the
# library's own 2.507 ns let a weak driver run a long wire on the worst path.
set_max_transition 1.263 [current_design]

set dsp [at_mean_arrival clk_dsp]
set cfg [at_mean_arrival cfg_clk]

# Samples
set_input_delay  {*}$dsp -max 3.5 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay  {*}$dsp -min 0.0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_output_delay {*}$dsp -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$dsp -min 0.0 [get_ports s_axis_tready]

# Feedthrough
set_input_delay  {*}$dsp -max 3.9 [get_ports ft_in*]
set_input_delay  {*}$dsp -min 0.0 [get_ports ft_in*]
set_output_delay {*}$dsp -max 3.9 [get_ports ft_out*]
set_output_delay {*}$dsp -min 0.0 [get_ports ft_out*]

# Reports
set_input_delay  {*}$dsp -max 4.3 [get_ports rep_ready]
set_input_delay  {*}$dsp -min 0.0 [get_ports rep_ready]
set_output_delay {*}$dsp -max 4.3 [get_ports {rep_data* rep_valid}]
set_output_delay {*}$dsp -min 0.0 [get_ports {rep_data* rep_valid}]

# Register port
set_input_delay  {*}$cfg -max 16.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$cfg -min 0.0  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg -max 16.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg -min 0.0  [get_ports {reg_ack reg_rdata*}]

# Scan
# The scan flop checks its scan data pin whatever scan_en is held to, so
# the chain ends are timed in this mode too. Bit 16 is the cfg_clk chain.
set dsp_scan_in  {}
set dsp_scan_out {}
for {set i 0} {$i < 16} {incr i} {
    lappend dsp_scan_in  [get_ports "scan_in\[$i\]"]
    lappend dsp_scan_out [get_ports "scan_out\[$i\]"]
}
set_input_delay  {*}$dsp -max 3.9 [concat $dsp_scan_in [get_ports scan_en]]
set_input_delay  {*}$dsp -min 0.0 [concat $dsp_scan_in [get_ports scan_en]]
set_output_delay {*}$dsp -max 3.9 $dsp_scan_out
set_output_delay {*}$dsp -min 0.0 $dsp_scan_out
set_input_delay  {*}$cfg -max 3.9 [get_ports {scan_in[16]}]
set_input_delay  {*}$cfg -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg -max 3.9 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The register handshake crosses between the two clocks through two-flop
# synchronizers, with its address and data held stable. Bound each crossing
# to one clk_dsp period without clock latency, so that a value settles well
# before the second stage samples it.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks cfg_clk]
# Same bound from cfg_clk into clk_dsp.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_dsp]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks cfg_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_dsp]

# Both resets are asserted asynchronously and released through reset
# synchronizers. Bound their path to one clk_dsp period.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports {rst_dsp_n rst_cfg_n}]
# An asynchronous input has no hold or removal requirement.
set_false_path -hold -from [get_ports {rst_dsp_n rst_cfg_n}]
