# ============================================================================
# repair.tcl
# One repair round on the ECO's new and touched nets
# ============================================================================

source flow/setup.tcl
source flow/clock_slew.tcl

set eco_build build/eco/flow
set eco_from  8_2_route
set eco_to    8_eco

read_db $eco_build/$eco_from.odb
source $rc_settings
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] \n]
    close $handle
    return $items
}

# ----------------------------------------------------------------------------
# What repair may change
# ----------------------------------------------------------------------------

# Every 1.1 instance is fixed in place and size, and every 1.1 net that the
# patch did not touch keeps its wires and gets no buffer.
set old_cells [dict create]
foreach name [read_list $eco_build/1.1.cells] {
    dict set old_cells $name 1
}
set touched [dict create]
foreach name [read_list $eco_build/8_1_patch.nets] {
    dict set touched $name 1
}

set fixed_cells 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr fixed_cells
    }
}
set fixed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set old 1
    foreach iterm [$net getITerms] {
        if {![dict exists $old_cells [[$iterm getInst] getName]]} {
            set old 0
            break
        }
    }
    if {$old} {
        $net setDoNotTouch 1
        incr fixed_nets
    }
}
puts "ECO: $fixed_cells 1.1 cells and $fixed_nets 1.1 nets held"

# Parasitics of the routed ECO database
read_corner_spef $eco_build/$eco_from.spef

# Signature of each instance, to find what repair changed
proc instance_signatures {} {
    set signatures {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set signatures [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $signatures
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set before [instance_signatures]

# Slew and capacitance keep the 1.1 round's margins. Setup and hold are
# repaired to zero and 0.02 ns, because the 1.1 paths, which repair cannot
# change, already sit within the 1.1 round's margins (hold 0.067 ns at
# sign-off) and would only make it search in vain.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin 0.02

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on added, resized, moved or reconnected cells lose their wires.
set after [instance_signatures]
set changed {}
foreach {this other} [list $before $after $after $before] {
    dict for {name signature} $this {
        if {[dict exists $other $name] && [dict get $other $name] eq $signature} continue
        if {[dict exists $old_cells $name]} {
            error "ECO: repair changed the 1.1 cell $name"
        }
        foreach net_name [lindex $signature 3] {
            dict set changed $net_name 1
        }
    }
}
set rewired 0
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO: repair added [expr {[dict size $after] - [dict size $before]}] cells, $rewired nets to reroute"

# With nothing changed, the routed database stands as it is.
global_route -end_incremental -verbose -congestion_report_file $eco_build/reports/congestion_$eco_to.rpt
if {[dict size $changed] > 0} {
    detailed_route -output_drc $eco_build/reports/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1
} else {
    file copy -force $eco_build/reports/${eco_from}_drc.rpt $eco_build/reports/${eco_to}_drc.rpt
}

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $eco_build/reports/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $eco_build/reports/${eco_to}_antennas.rpt

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# New nets named like an instance would read back from SPEF as its pins.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# Every cell that 1.1 lacks, fill aside, with its centre
set dbu [$block getDbUnitsPerMicron]
set handle [open $eco_build/$eco_to.cells w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $old_cells [$inst getName]] || [string match sg13g2_fill_* $master]} continue
    set box [$inst getBBox]
    puts $handle [format "%s %s %.2f %.2f" [$inst getName] $master \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handle

write_db  $eco_build/$eco_to.odb
write_def $eco_build/$eco_to.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco_build/$eco_to.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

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
puts [clock_pin_slew_summary]
check_antennas
foreach corner {slow fast} {
    puts "\n$corner corner"
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
}
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEF views relative to the DEF's folder.
set lyt $eco_build/vence_prd.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $lyt \
    --lef-files $tech_lef $cell_lef $sram_lef \
    --reference-dir $eco_build --map-files $platform/sg13g2.map

# The SRAM's bit-cell kit cells are empty by design.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$eco_build/$eco_to.def \
    -rd "in_files=$platform/gds/sg13g2_stdcell.gds $sram_views/gds/$sram.gds" \
    -rd seal_file= \
    -rd out_file=$eco_build/$eco_to.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
