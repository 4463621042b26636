# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

set shift_period    40.0
set crossing_bound  8.695

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_dsp -period $shift_period [get_ports clk_dsp]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 1.2  [get_clocks {clk_dsp cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_dsp cfg_clk}]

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

# Shift: every scan flop takes its scan data pin and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the reset ports drive the flops directly, past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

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

# clk_dsp ports
set dsp_inputs  [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid ft_in* rep_ready scan_en}]
set dsp_outputs [get_ports {s_axis_tready ft_out* rep_data* rep_valid}]
for {set i 0} {$i < 16} {incr i} {
    lappend dsp_inputs  [get_ports "scan_in\[$i\]"]
    lappend dsp_outputs [get_ports "scan_out\[$i\]"]
}
set_input_delay  {*}$dsp -max 16.0 $dsp_inputs
set_input_delay  {*}$dsp -min 0.0  $dsp_inputs
set_output_delay {*}$dsp -max 16.0 $dsp_outputs
set_output_delay {*}$dsp -min 0.0  $dsp_outputs

# cfg_clk ports
set cfg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[16]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay  {*}$cfg -max 16.0 $cfg_inputs
set_input_delay  {*}$cfg -min 0.0  $cfg_inputs
set_output_delay {*}$cfg -max 16.0 $cfg_outputs
set_output_delay {*}$cfg -min 0.0  $cfg_outputs

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The chains never mix the clocks, but the functional crossings keep the
# bound of mission mode (one functional clk_dsp period, without clock
# latency), so that a crossing does not depend on the mode it was timed in.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks cfg_clk]
# Same bound from cfg_clk into clk_dsp.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_dsp]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks cfg_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_dsp]

# The resets reach every flop through the scan bypass in this mode and are
# still asynchronous. Bound them as in mission mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_dsp_n rst_cfg_n}]
# An asynchronous input has no hold or removal requirement.
set_false_path -hold -from [get_ports {rst_dsp_n rst_cfg_n}]
