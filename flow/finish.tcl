# ============================================================================
# finish.tcl
# Fill, final database, netlist, extracted timing and GDS
# ============================================================================

source flow/setup.tcl
source flow/latency.tcl

file mkdir $build/reports
read_db $build/5_2_route.odb
source $rc_settings
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc

# Scan enable setup paths exist only in shift, at 40 ns.
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

# Net names
# A net named like an instance is read back from SPEF as that instance's
# pins, and its parasitics are lost. Such nets get a suffix.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Database, netlist and DEF
# ----------------------------------------------------------------------------

# These are written before extraction, which drops the router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $build/6_final_pg.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_corner_spef $build/6_final.spef

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
        incr cells
    }
}

utl::redirectFileBegin $build/reports/6_final.rpt
puts "Cells: $cells (fill excluded)"
report_design_area
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %8.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# Router markers, antennas and the SRAM clock lead
set markers 0
set handle [open $build/reports/5_2_route_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $handle
puts "Router markers: $markers"
check_antennas

puts [latency_summary]

report_check_types -max_slew -max_capacitance -max_fanout -violators

# Five worst endpoints of each corner, as sign-off lists them
foreach corner {slow fast} {
    foreach side {max min} {
        puts "Worst $side paths at $corner"
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -digits 3 -format end
    }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEF views relative to the DEF's folder, so the layer
# technology is written beside the DEF with paths from there. Streamed from
# elsewhere, the GDS would lose its signal vias with only a warning.
set lyt $build/vence_prd.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $lyt \
    --lef-files $tech_lef $cell_lef $sram_lef \
    --reference-dir $build --map-files $platform/sg13g2.map

# The SRAM's bit-cell kit cells are empty by design.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build/6_final.def \
    -rd "in_files=$platform/gds/sg13g2_stdcell.gds $sram_views/gds/$sram.gds" \
    -rd seal_file= \
    -rd out_file=$build/6_final.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
