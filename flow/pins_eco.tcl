# ============================================================================
# pins_eco.tcl
# Scan pins returned to their release 1.2 places
# ============================================================================

source flow/setup.tcl
source flow/clock_slew.tcl

# Stitching puts each scan pin beneath its chain end, so a new placement
# moves the 34 scan pins along the south edge. The abstract must keep the
# pins of release 1.2, so this stage moves them back to the places in the
# committed 1.2 abstract and reroutes their nets on the routed database.
set base_lef views/1.2/vence_prd.lef
set eco_from 7_eco
set eco_to   8_pins

file mkdir $build/reports
read_db $build/$eco_from.odb
source $rc_settings
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use

# Scan enable setup paths exist only in shift, at 40 ns, as in the ECO
# rounds. The stage's report then times the func paths that sign-off times
# in func mode, where scan_en is held at 0; nothing in the stage is driven
# by setup slack, so the database does not depend on it.
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pin places of release 1.2
# ----------------------------------------------------------------------------

set handle [open $base_lef]
set text [read $handle]
close $handle

set places [dict create]
set pin   ""
set layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*PIN (scan_(?:in|out)\[[0-9]+\])\s*$} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {[dict exists $places $pin]} {
            error "$base_lef gives $pin more than one shape"
        }
        dict set places $pin [list $layer $x0 $y0 $x1 $y1]
    }
}
if {[dict size $places] != 34} {
    error "$base_lef gives [dict size $places] scan pins, not 34"
}

# ----------------------------------------------------------------------------
# Move and reroute
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------------

# A driver that has no larger size can keep a long wire over the data slew
# limit through both repair rounds (in run power-1 an o21ai_1 of a lane
# rotator drove 277 um at 1.278 ns). From the ECO rounds' extraction, each
# driver over the limit at the slow corner gets a buffer beside it that
# takes its loads. Every other cell stays locked while the buffers are
# legalized.
read_corner_spef $build/$eco_from.spef
utl::teeStringBegin
report_check_types -scenes slow -max_slew -violators
set report [split [utl::teeStringEnd] \n]

set slew_drivers {}
foreach line $report {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
            lappend slew_drivers $name
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set slew_count 0
foreach name [lsort -unique $slew_drivers] {
    set sta_net [get_nets -of_objects [get_pins $name]]
    set net [sta::sta_to_db_net $sta_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name slew_buffer_$slew_count -net_name slew_net_$slew_count
    incr slew_count
}
if {$slew_count} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "Drivers over the data slew limit buffered: $slew_count ([lsort -unique $slew_drivers])"

set moved 0
dict for {name place} $places {
    lassign $place layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set now [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    if {abs([lindex $now 0] - $x0) < 0.001 && abs([lindex $now 1] - $x1) < 0.001} continue

    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] $y0] -force_to_die_boundary
    set wire [[$bterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr moved
}
puts "Scan pins moved to their 1.2 places: $moved"

# Every scan pin must now match the 1.2 abstract to the manufacturing grid.
dict for {name place} $places {
    lassign $place layer x0 y0 x1 y1
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach a $found b [list $x0 $y0 $x1 $y1] {
        if {abs($a - $b) > 0.001} {
            error "$name lies at $found, not at the 1.2 place $x0 $y0 $x1 $y1"
        }
    }
}

global_route -end_incremental -congestion_report_file $build/reports/congestion_$eco_to.rpt
detailed_route -output_drc $build/reports/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $build/reports/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/${eco_to}_antennas.rpt

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

write_db  $build/$eco_to.odb
write_def $build/$eco_to.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/$eco_to.v

# Extraction comes after the database is written, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_to.spef
utl::teeStringBegin
read_corner_spef $build/$eco_to.spef
if {[string match "*WARNING STA*" [utl::teeStringEnd]]} {
    error "$build/$eco_to.spef does not match the database"
}

set markers 0
set handle [open $build/reports/${eco_to}_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $handle

utl::redirectFileBegin $build/reports/$eco_to.rpt
puts "Scan pins moved to their 1.2 places: $moved"
puts "Drivers over the data slew limit buffered: $slew_count"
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
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
    report_checks -scenes $corner -path_delay min_max -through [get_ports scan_*] -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack -digits 3
}
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set lyt $build/vence_prd.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $lyt \
    --lef-files $tech_lef $cell_lef $sram_lef \
    --reference-dir $build --map-files $platform/sg13g2.map

set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build/$eco_to.def \
    -rd "in_files=$platform/gds/sg13g2_stdcell.gds $sram_views/gds/$sram.gds" \
    -rd seal_file= \
    -rd out_file=$build/$eco_to.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
