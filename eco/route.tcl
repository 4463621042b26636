# ============================================================================
# route.tcl
# Detailed routing, fill and extraction of an ECO stage
# ============================================================================

source flow/setup.tcl

set eco_build build/eco/flow
set eco_from  $::env(ECO_FROM)
set eco_to    $::env(ECO_TO)

read_db $eco_build/$eco_from.odb
source $rc_settings
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the nets that the stage before left without wires are routed, from
# the guides it stored.
detailed_route -output_drc $eco_build/reports/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $eco_build/reports/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $eco_build/reports/${eco_to}_antennas.rpt

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db  $eco_build/$eco_to.odb
write_def $eco_build/$eco_to.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco_build/$eco_to.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction comes after the database is written, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/$eco_to.spef
read_corner_spef $eco_build/$eco_to.spef

set markers 0
set handle [open $eco_build/reports/${eco_to}_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $handle

utl::redirectFileBegin $eco_build/reports/$eco_to.rpt
puts "Capacitance scaled by 1.12 at slow and 0.88 at fast"
report_design_area
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %8.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts "Router markers: $markers"
check_antennas
foreach corner {slow fast} {
    puts "\n$corner corner"
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
}
utl::redirectFileEnd
