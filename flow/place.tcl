# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

source flow/setup.tcl

read_db $build/2_floorplan.odb
source $rc_settings
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Ingress region
# ----------------------------------------------------------------------------

# Left free, the ingress spread along the west strip and its sample and
# energy paths missed setup by 0.66 ns in run freeze-4. Its fixed partners
# are the sample pins at the west end of the corridor and the write ports of
# both SRAM columns, reached along the corridor, so it gets a region at the
# inner edge of the west column, centred on the corridor. The region is
# twice the ingress's cell area, which leaves room for repair buffers at
# the placement density below.
set block [ord::get_db_block]
set ingress_area 0.0
set ingress {}
foreach inst [$block getInsts] {
    if {[string match u_ingress/* [$inst getName]]} {
        lappend ingress $inst
        set master [$inst getMaster]
        set ingress_area [expr {$ingress_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}

set west_edge 0
set heights {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < [[$block getDieArea] xMax] / 2} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
        lappend heights [$box yMin] [$box yMax]
    }
}
set heights      [lsort -integer $heights]
set corridor_mid [expr {([lindex $heights 3] + [lindex $heights 4]) / 2}]

set region_area   [expr {2.0 * $ingress_area}]
set region_height [expr {sqrt($region_area * 1.4)}]
set region_width  [expr {$region_area / $region_height}]
set region_lx     [expr {$west_edge + 30000}]
set region_ly     [expr {round($corridor_mid - $region_height * 500)}]
set region_ux     [expr {round($region_lx + $region_width * 1000)}]
set region_uy     [expr {round($corridor_mid + $region_height * 500)}]

set region [odb::dbRegion_create $block ingress]
odb::dbBox_create $region $region_lx $region_ly $region_ux $region_uy
set group [odb::dbGroup_create $region ingress]
foreach inst $ingress {
    $group addInst $inst
}
puts [format "Ingress region: %.0f um2 of cells, %.0f x %.0f um at (%.0f, %.0f)" \
    $ingress_area $region_width $region_height [expr {$region_lx / 1000.0}] [expr {$region_ly / 1000.0}]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The logic takes about a third of the free rows, so a moderate target
# density keeps related cells together without crowding the channel mouths.
global_placement -density 0.55 -routability_driven -pad_left 1 -pad_right 1

# The region only guides global placement. Repair and clock buffers join no
# group, and legalization pushed those of the ingress's nets out of the
# region by up to 280 um, so it is removed once the ingress is placed.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
write_db $build/3_1_global.odb

# SRAM input registers
# Every register that drives SRAM inputs moves beside its pins, just
# outside the keep-out, so that each SRAM pin sees a short wire and meets
# the macro's slew limit and hold with the designed clock lead. The long
# wires move to the registers' inputs, where repair buffers them. A
# register that feeds both SRAMs of a pair lands in the middle of their
# channel. The write-data register feeds all eight and stays where global
# placement put it.
set pin_offset 23000
set moved 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set sram_box [$sram getBBox]
    set sram_cy  [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal] || ![[[$driver getInst] getMaster] isSequential]} continue
            lassign [$iterm getAvgXY] found x y
            set y [expr {$y < $sram_cy ? [$sram_box yMin] - $pin_offset : [$sram_box yMax] + $pin_offset}]
            dict lappend sram_targets [[$driver getInst] getName] [list $x $y]
        }
    }
}
dict for {name points} $sram_targets {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > 250000 ||
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 800000} continue
    set inst [$block findInst $name]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "SRAM input registers placed beside their pins: $moved"

# Scan chains
set scan_step stitch
source flow/scan.tcl
write_db $build/3_2_stitched.odb

# Tie cells
# Synthesis leaves one tie cell per module for every constant pin in it
# (reset pins of flops without reset, the SRAMs' test inputs). Each tie net
# is split into groups of loads taken in order along 40 um bands, with a
# tie cell of its own at the middle of each group. A group holds eight cell
# pins or four SRAM pins, since the SRAM inputs allow only 0.38 ns of slew.
# Ties that lost their last load to the scan outputs go. The spares keep
# their own ties.
set tie_ports   [dict create {*}$tie_high {*}$tie_low]
set band        [expr {40 * 1000}]
set group_limit [dict create 0 8 1 4]

set ties {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[dict exists $tie_ports [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}
foreach inst $ties {
    set master [$inst getMaster]
    set port   [dict get $tie_ports [$master getName]]
    set net    [[$inst findITerm $port] getNet]
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set kind [[[$iterm getInst] getMaster] isBlock]
            lappend loads [list $kind [expr {($y / $band) * 100000000 + $x}] $x $y $iterm]
        }
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

    set groups {}
    set group  {}
    foreach load $loads {
        if {[llength $group] == [dict get $group_limit [lindex $load 0]] ||
            ([llength $group] > 0 && [lindex $group 0 0] != [lindex $load 0])} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    if {[llength $groups] == 1 || ([llength $groups] == 0 && [llength [$net getBTerms]] > 0)} continue

    set index 0
    foreach group $groups {
        set tie       [odb::dbInst_create $block $master [$inst getName]_$index]
        set group_net [odb::dbNet_create $block [$net getName]_$index]
        incr index
        [$tie findITerm $port] connect $group_net
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / double([llength $group]))}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach load $group {
            set iterm [lindex $load 4]
            $iterm disconnect
            $iterm connect $group_net
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
global_connect

# Every endpoint must be constrained once the chains are in.
if {![check_setup -unconstrained_endpoints -verbose]} {
    error "unconstrained endpoints after scan stitching"
}

# Electrical repair
# The longest read-data nets were extracted 25% above the 0.30 pF that
# repair had met on the estimates in run freeze-4, so slew and capacitance
# are repaired with a margin from here on.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalization
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin 0.0 -sequence unbuffer,sizeup,swap,buffer
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies
# Cells added since the floorplan join the grid, and every supply pin must
# reach it.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_place.odb
write_def $build/3_place.def

# Reports
estimate_parasitics -placement
utl::redirectFileBegin $build/3_place.rpt
report_design_area
set cells  0
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    } else {
        incr cells
    }
}
puts "Placed cells: $cells and $macros SRAMs"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
