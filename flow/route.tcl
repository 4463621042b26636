# ============================================================================
# route.tcl
# Global routing with repair, antennas and detailed routing
# ============================================================================

# The caller sets ROUTE_STEP to "global" (5_1_grt.odb) or "detail"
# (5_2_route.odb), so that each step restarts from the database before it.

source flow/setup.tcl
source flow/latency.tcl
source flow/clock_slew.tcl

set route_step $::env(ROUTE_STEP)
file mkdir $build/reports
set report $build/reports/route.txt

# Routing layers
# Signals and clocks use Metal2 to Metal5, with Metal1 only for pin access.
# TopMetal1 carries the supply and TopMetal2 stays empty.
set signal_layers Metal2-Metal5

# Slack (ns) and cell count, one line for each corner
proc stage_summary {stage} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
            incr cells
        }
    }
    set lines [list "$stage: $cells cells"]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "  %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %8.3f ns" $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    return [join $lines \n]
}

# Routed length (um) of the read-data nets, which the flops on the SRAM
# outputs drive, and of the nets under u_correlator, from the global
# guides or the detailed wires. Each net's length goes to a table.
proc detector_lengths {source} {
    set block [ord::get_db_block]
    set read_nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        foreach load [get_fanout -from $outputs -endpoints_only -flat] {
            set output [[sta::sta_to_db_inst [get_cells -of_objects $load]] findITerm Q]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend read_nets [$output getNet]
            }
        }
    }
    set correlator_nets {}
    foreach net [$block getNets] {
        if {[string match "u_correlator/*" [$net getName]] && ![$net isSpecial]} {
            lappend correlator_nets $net
        }
    }
    set result {}
    foreach {group nets} [list read_data $read_nets correlator $correlator_nets] {
        set table $::build/reports/lengths_${group}_$source.txt
        grt::create_wl_report_file $table 0
        foreach net $nets {
            grt::report_net_wire_length $net [expr {$source eq "global"}] [expr {$source eq "detail"}] 0 $table
        }
        set total 0.0
        set handle [open $table]
        foreach line [lrange [split [read $handle] \n] 1 end] {
            if {[llength $line] >= 3} {
                set total [expr {$total + [lindex $line 2]}]
            }
        }
        close $handle
        lappend result $group [llength $nets] $total
    }
    return $result
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

if {$route_step eq "global"} {

read_db $build/4_cts.odb
source $rc_settings
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use

# Scan enable setup paths exist only in shift, at 40 ns, as after the tree.
set_false_path -setup -from [get_ports scan_en]

# Crowding Metal2 slows detailed routing most, and the SRAM strips already
# close Metal1 to Metal4 over much of the outline, so the lower layers keep
# the largest reserve.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The first route may end congested, so that its overflow is logged and
# the stage stops below rather than inside the router.
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt \
    -allow_congestion -verbose
set router_log [utl::teeStringEnd]

# Overflow of the last congestion report, from its total line
set overflow -1
foreach line [split $router_log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
if {$overflow < 0} {
    error "no congestion report in the global router's output"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set log [open $report a]
puts $log "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] global route"
puts $log "  overflow $overflow"
puts $log [stage_summary "  first route"]
close $log
if {$overflow > 0} {
    write_db $build/5_1_grt-failed.odb
    error "global route overflows by $overflow, see $build/reports/congestion.rpt"
}

# Repair from the routed estimates
# The extracted capacitance of the longest read-data nets (1,770 um) was
# 0.38 pF at nominal RC in run freeze-4, over the 0.30 pF limit that
# repair here had met on the estimate, so slew and capacitance are
# repaired with a 25% margin.
repair_design -slew_margin 25 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

# The extracted layout of run freeze-4 read 0.05 ns less setup slack at
# the slow corner than this estimate, so setup is repaired with twice
# that margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.08
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# Antennas
# Diodes go in from the global routes, with a margin on the ratio, so that
# the detailed router rarely needs a second pass.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_db $build/5_1_grt.odb

# Judgement
# Detailed routing starts only from zero overflow and near-met timing.
set log [open $report a]
puts $log [stage_summary "  after repair"]
puts $log [latency_summary]
puts $log [clock_pin_slew_summary]
foreach {group count length} [detector_lengths global] {
    puts $log [format "  %-10s %5d nets %10.0f um (global)" $group $count $length]
}
close $log

# The estimate of the SRAM clock branch here gave a lead of 0.184 ns at the
# fast corner where the routed layout of run close-1 gave 0.390 ns, so hold
# at the SRAM inputs reads up to 0.2 ns short (-0.062 ns in that run, met
# at every SRAM pin once extracted). Hold at every other endpoint is judged
# against -0.1 ns. Hold at the SRAM pins is judged against -0.3 ns: run
# close-2 read -0.207 ns at an SRAM address pin here with the branch lead
# estimated at 0.550 ns (slow), against 0.891 ns at the clock tree, and the
# ECO stage repairs hold at these pins from the extraction.
set setup_floor     -0.2
set hold_floor      -0.1
set sram_hold_floor -0.3
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {1e9 * [sta::worst_slack_scene $scene max] < $setup_floor} {
        error "setup at global route is too far from met at the $corner corner for detailed routing"
    }
    set worst_logic 0.0
    set worst_sram  0.0
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path_end slack]
        set cell  [get_lib_cells -of_objects [get_cells -of_objects [get_property $path_end endpoint]]]
        if {[string match RM_IHPSG13_* [get_property $cell name]]} {
            set worst_sram [expr {min($worst_sram, $slack)}]
        } else {
            set worst_logic [expr {min($worst_logic, $slack)}]
        }
    }
    puts [format "Hold at global route, %s: %.3f ns at SRAM pins, %.3f ns elsewhere" $corner $worst_sram $worst_logic]
    if {$worst_logic < $hold_floor || $worst_sram < $sram_hold_floor} {
        error "hold at global route is too far from met at the $corner corner for detailed routing"
    }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $build/reports/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    >> $build/reports/5_1_grt_paths.rpt

}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

if {$route_step eq "detail"} {

read_db $build/5_1_grt.odb
source $rc_settings
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $signal_layers

detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# Rerouted nets can break the antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
        -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

write_db $build/5_2_route.odb

set log [open $report a]
puts $log "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] detailed route"
foreach {group count length} [detector_lengths detail] {
    puts $log [format "  %-10s %5d nets %10.0f um (detailed)" $group $count $length]
}
close $log

}
