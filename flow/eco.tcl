# ============================================================================
# eco.tcl
# Timing and routing repair round on the final database
# ============================================================================

source flow/setup.tcl
source flow/clock_slew.tcl

# The caller names the database to repair and the one to write, so that a
# second round can start from the first one's result. ECO_MODE is
# "repair" (slew, capacitance, setup and hold repair) or "electrical"
# (drivers near an electrical limit upsized, nothing added); ECO_GDS = 0
# leaves out the GDS of a round that only feeds the next.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "repair"}]
set eco_gds  [expr {[info exists ::env(ECO_GDS)] ? $::env(ECO_GDS) : 1}]
if {$eco_mode ni {repair electrical}} {
    error "ECO_MODE must be repair or electrical, not $eco_mode"
}

file mkdir $build/reports
read_db $build/$eco_from.odb
source $rc_settings
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use

# Scan enable setup paths exist only in shift, at 40 ns.
set_false_path -setup -from [get_ports scan_en]

# Routing layers and reserves as in the routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]
set db    [ord::get_db]

# Extracted parasitics, one scaled copy for each corner
# A net or pin that the database lacks stops the stage, because it means
# the SPEF belongs to another layout.
proc read_checked_spef {spef} {
    utl::teeStringBegin
    read_corner_spef $spef
    if {[string match "*WARNING STA*" [utl::teeStringEnd]]} {
        error "$spef does not match the database"
    }
}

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

# The router restores its routes from the stored guides, whose segments
# need not end at a pin's position. Removing a buffer joins two such routes
# at its pins and stops with GRT-0703, so repair keeps every buffer.
global_route -start_incremental
set before [instance_signatures]

# Parasitics
# Every net keeps the extraction of the routed database that the finishing
# stage wrote beside it. Extracting here would strip the router's patches
# from the wires that are written back. Nets that repair adds or changes
# are estimated from their new global routes.
estimate_parasitics -global_routing
read_checked_spef $build/$eco_from.spef

# Nets that extraction leaves open
# A pin that the router reaches only through a patch, which extraction
# drops, leaves its net partly annotated, and sign-off fails it (run
# close-1: one tie net of SRAM test pins). Such nets lose their wires and
# are routed again below.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::teeStringEnd] \n]
set open_nets {}
set partial 0
foreach line $annotation {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial 1
    } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
        lappend open_nets [[sta::sta_to_db_net [get_nets -of_objects [get_pins $driver]]] getName]
    }
}
puts "ECO: [llength $open_nets] nets with open parasitics: $open_nets"

if {$eco_mode eq "repair"} {

# Slew and capacitance are repaired with a 25% margin, because the SRAM
# inputs allow 20% less slew at the typical corner, which the flow does not
# load, than at the slow one.
repair_design -slew_margin 25 -cap_margin 25

# SRAM data outputs
# repair_design leaves an SRAM output over its 64 fF limit where the
# read-data register stands 300 um away, so a buffer at the pin drives
# every such wire over 200 um. This follows repair_design, which readies
# the legalizer that insert_buffer calls (ahead of it, insert_buffer
# crashes there).
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        lassign [$output getAvgXY] found x y
        set span 0.0
        foreach iterm [[$output getNet] getITerms] {
            lassign [$iterm getAvgXY] found load_x load_y
            set span [expr {max($span, (abs($load_x - $x) + abs($load_y - $y)) / 1000.0)}]
        }
        if {$span < 200.0} continue
        insert_buffer -net [get_nets [[$output getNet] getName]] -buffer_cell sg13g2_buf_2 \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name sram_drive_$sram_buffers -net_name sram_output_$sram_buffers
        incr sram_buffers
    }
}
puts "ECO: $sram_buffers SRAM outputs buffered"

# On the freeze-4 layout, margins of 0.05 ns left one setup endpoint at
# -0.026 ns and the SRAM address hold at +0.005 ns once the repaired nets
# were routed and extracted, so both margins are larger.
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
repair_timing -hold -hold_margin 0.08

} else {

# ----------------------------------------------------------------------------
# Electrical round
# ----------------------------------------------------------------------------

# Nets that repair adds are routed from estimates, and these can read low
# where a route turns round an SRAM to reach its pins. In run close-1 the
# repair round left two SRAM data inputs at 0.603 ns against 0.595 ns and
# one read-data register output at 304 fF against 300 fF, at the slow
# corner of the extraction, and a second repair round from that extraction
# added buffers whose new routes broke four other SRAM inputs (up to
# 0.64 ns). This round therefore adds no cell and splits no net: the
# driver of every pin within 5% of its slew or capacitance limit in the
# extraction, at the slow or the fast corner, takes the next larger drive
# of its own cell, and its nets are routed again with the same pins.
set near_fraction 0.05
set near_pins {}
foreach corner {slow fast} {
    foreach check {-max_slew -max_capacitance} {
        utl::redirectStringBegin
        report_check_types -scenes $corner $check -max_count 2000 -digits 4
        set lines [split [utl::redirectStringEnd] \n]
        set rows 0
        set near 0
        foreach line $lines {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
                incr rows
                if {$limit > 0 && $slack < $near_fraction * $limit} {
                    dict set near_pins $pin 1
                    incr near
                }
            }
        }
        # The report lists the worst pins of the check. A report with no
        # rows, or with every row near a limit, may be unread or cut short,
        # and the round stops rather than leave pins unseen.
        if {$rows == 0 || $near == $rows} {
            error "ECO: $rows rows of $check read at $corner, $near of them near the limit"
        }
    }
}

set upsized {}
set left {}
foreach pin_name [dict keys $near_pins] {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} {
        lappend left "$pin_name (no single driver)"
        continue
    }
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    if {[dict exists $upsized $inst_name]} continue
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(sg13g2_\w+_)(\d+)$} $master -> stem drive]} {
        lappend left "$pin_name (driver $inst_name is $master)"
        continue
    }
    set larger {}
    foreach size {2 4 8 16} {
        if {$size > $drive && [$db findMaster $stem$size] ne "NULL" && "$stem$size" ni $dont_use} {
            set larger $stem$size
            break
        }
    }
    if {$larger eq ""} {
        lappend left "$pin_name (driver $inst_name, $master has no larger drive)"
        continue
    }
    replace_cell $inst_name $larger
    dict set upsized $inst_name "$master -> $larger for $pin_name"
}
dict for {name change} $upsized {
    puts "ECO: $name $change"
}
foreach item $left {
    puts "ECO: left $item"
}
puts "ECO: [dict size $near_pins] pins within [expr {round(100 * $near_fraction)}]% of a limit, [dict size $upsized] drivers upsized, [llength $left] left"

}

# Only new and resized cells move. Everything else is locked while the
# placement is legalized and released afterwards.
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

# Nets on added, resized, moved or reconnected cells lose their wires, so
# that the router lays them again from new guides.
set after [instance_signatures]
set touched {}
foreach {this other} [list $before $after $after $before] {
    dict for {name signature} $this {
        if {[dict exists $other $name] && [dict get $other $name] eq $signature} continue
        foreach net_name [lindex $signature 3] {
            dict set touched $net_name 1
        }
    }
}
foreach net_name $open_nets {
    dict set touched $net_name 1
}
set rewired 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, $rewired nets to reroute"

global_route -end_incremental -congestion_report_file $build/reports/congestion_$eco_to.rpt
detailed_route -output_drc $build/reports/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted long nets can break the antenna rules again.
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

# New nets named like an instance would read back from SPEF as its pins.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

write_db  $build/$eco_to.odb
write_def $build/$eco_to.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/$eco_to.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction comes after the database is written, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_to.spef
read_checked_spef $build/$eco_to.spef

set markers 0
set handle [open $build/reports/${eco_to}_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $handle

utl::redirectFileBegin $build/reports/$eco_to.rpt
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
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
}
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

if {!$eco_gds} {
    exit
}

# KLayout finds the LEF views relative to the DEF's folder.
set lyt $build/vence_prd.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $lyt \
    --lef-files $tech_lef $cell_lef $sram_lef \
    --reference-dir $build --map-files $platform/sg13g2.map

# The SRAM's bit-cell kit cells are empty by design.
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
