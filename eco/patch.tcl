# ============================================================================
# patch.tcl
# Beam enable netlist patch on the 1.1 final database
# ============================================================================

source flow/setup.tcl
package require json

set eco_build build/eco/flow
file mkdir $eco_build/reports

read_db $build/7_eco.odb
source $rc_settings
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use
set_false_path -setup -from [get_ports scan_en]

# Routing layers and reserves as in the 1.1 routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $eco_build/patch_nets.json]
set found [json::json2dict [read $handle]]
close $handle

# ----------------------------------------------------------------------------
# Editing helpers
# ----------------------------------------------------------------------------

set new_cells {}
set anchor {}
set touched {}
set max_fanout 8

# Bus bits carry escaped brackets in the database, as the 1.1 flow wrote them
proc odb_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

proc net_of {name} {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc inst_of {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc new_net {name} {
    set name [odb_name $name]
    if {[$::block findNet $name] ne "NULL"} {
        error "ECO: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::touched $name 1
    return $net
}

# Loads that the kit's fanout limit counts, antenna diodes aside
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        incr count
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# A cell with its pins given as pin net pairs; the output nets are new
proc add_cell {master name group pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell [odb_name $name]]
    foreach {pin net} $pins {
        attach $inst $pin $net
    }
    lappend ::new_cells [list $inst $group]
    return $inst
}

# Centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Signature of each 1.1 instance, to show at the end that none changed
proc instance_signatures {} {
    set signatures {}
    foreach inst [$::block getInsts] {
        dict set signatures [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $signatures
}
set before [instance_signatures]

# ----------------------------------------------------------------------------
# Control: BEAM_ENABLE at word address 0x006
# ----------------------------------------------------------------------------

set address {}
foreach name [dict get $found access_address] {
    lappend address [net_of $name]
}
set access       [net_of [dict get $found access]]
set access_write [net_of [dict get $found access_write]]

# Decode
set upper [new_net u_control/eco_address_upper]
add_cell sg13g2_nor4_1 u_control/eco_address_upper_gate control \
    [list A [lindex $address 9] B [lindex $address 8] C [lindex $address 7] D [lindex $address 6] Y $upper]
set lower [new_net u_control/eco_address_lower]
add_cell sg13g2_nor4_1 u_control/eco_address_lower_gate control \
    [list A [lindex $address 5] B [lindex $address 4] C [lindex $address 3] D [lindex $address 0] Y $lower]
set word_high [new_net u_control/eco_address_word_high]
add_cell sg13g2_and2_1 u_control/eco_address_word_high_gate control \
    [list A [lindex $address 2] B [lindex $address 1] X $word_high]
set word_low [new_net u_control/eco_address_word_low]
add_cell sg13g2_nor2_1 u_control/eco_address_word_low_gate control \
    [list A [lindex $address 2] B [lindex $address 1] Y $word_low]

set enable_read [new_net u_control/eco_enable_read]
add_cell sg13g2_and3_1 u_control/eco_enable_read_gate control \
    [list A $upper B $lower C $word_high X $enable_read]
set enable_select [new_net u_control/eco_enable_select]
add_cell sg13g2_and3_1 u_control/eco_enable_select_gate control \
    [list A $upper B $lower C $word_high X $enable_select]
set id_read [new_net u_control/eco_id_read]
add_cell sg13g2_and3_1 u_control/eco_id_read_gate control \
    [list A $upper B $lower C $word_low X $id_read]

set enable_write [new_net u_control/eco_enable_write]
add_cell sg13g2_and3_1 u_control/eco_enable_write_gate control \
    [list A $access B $access_write C $enable_select X $enable_write]
set enable_hold [new_net u_control/eco_enable_hold]
add_cell sg13g2_nand3_1 u_control/eco_enable_hold_gate control \
    [list A $access B $access_write C $enable_select Y $enable_hold]

# Registers
# Each flop stores the inverse of its enable, so that the reset clears it
# to the reset value 1, as the 1.1 synthesis maps reset-to-one registers.
# Q is the beam's disable and Q_N its enable.
set disabled {}
set enabled {}
set enable_flops {}
foreach bit {0 1 2 3 4 5 6 7} {
    set data   [net_of [lindex [dict get $found access_wdata] $bit]]
    set next   [new_net u_control/eco_enable_next\[$bit\]]
    set off    [new_net u_control/beam_disabled\[$bit\]]
    set on     [new_net u_control/beam_enabled\[$bit\]]
    lappend disabled $off
    lappend enabled $on
    add_cell sg13g2_a22oi_1 u_control/eco_enable_next_gate\[$bit\] control \
        [list A1 $enable_write A2 $data B1 $enable_hold B2 $on Y $next]
    lappend enable_flops [add_cell sg13g2_sdfrbp_1 "u_control/beam_enable\[$bit\]\$_DFF_PN1_" control \
        [list D $next Q $off Q_N $on]]
}

# Read-back and ID revision 2
# The 1.1 read multiplexer gives 0 at 0x018 and ID revision 1 at 0x000,
# so the new value is ORed in, and ID bits 0 and 1 are swapped.
foreach bit {0 1 2 3 4 5 6 7} {
    set hold [inst_of [lindex [dict get $found read_hold] $bit]]
    set old  [[$hold findITerm D] getNet]
    set base $old
    if {$bit == 0} {
        set base [new_net u_control/eco_id_clear]
        add_cell sg13g2_nor2b_1 u_control/eco_id_clear_gate control [list A $id_read B_N $old Y $base]
    } elseif {$bit == 1} {
        set base [new_net u_control/eco_id_set]
        add_cell sg13g2_or2_1 u_control/eco_id_set_gate control [list A $old B $id_read X $base]
    }
    set read [new_net u_control/eco_read_data\[$bit\]]
    add_cell sg13g2_a21o_1 u_control/eco_read_data_gate\[$bit\] control \
        [list A1 $enable_read A2 [lindex $enabled $bit] B1 $base X $read]
    attach $hold D $read
}

# ----------------------------------------------------------------------------
# Ingress: discard flags and the kept sample
# ----------------------------------------------------------------------------

set sample_valid [net_of [dict get $found sample_valid]]
set new_period   [net_of [dict get $found new_period]]

# Beam select copies
set beam_true {}
set beam_inverse {}
foreach bit {0 1 2} {
    set source [net_of [lindex [dict get $found sample_beam] $bit]]
    set copy [new_net u_ingress/eco_beam\[$bit\]]
    add_cell sg13g2_buf_2 u_ingress/eco_beam_buffer\[$bit\] source [list A $source X $copy]
    set inverse [new_net u_ingress/eco_beam_n\[$bit\]]
    add_cell sg13g2_inv_2 u_ingress/eco_beam_inverter\[$bit\] source [list A $source Y $inverse]
    lappend beam_true $copy
    lappend beam_inverse $inverse
}

# Period start of each beam, read with the raw sample valid
set start_n [new_net u_ingress/eco_period_start_n]
add_cell sg13g2_nand2_1 u_ingress/eco_period_start_gate ingress [list A $new_period B $sample_valid Y $start_n]

set discarding {}
set discard_flops {}
foreach beam {0 1 2 3 4 5 6 7} {
    set pins [list A $start_n]
    foreach bit {0 1 2} pin {B C D} {
        lappend pins $pin [lindex [expr {($beam >> $bit) & 1 ? $beam_inverse : $beam_true}] $bit]
    }
    set start [new_net u_ingress/eco_period_start\[$beam\]]
    add_cell sg13g2_nor4_1 u_ingress/eco_period_start_decode\[$beam\] ingress [concat $pins Y $start]
    set flag [new_net u_ingress/discarding\[$beam\]]
    set next [new_net u_ingress/eco_discard_next\[$beam\]]
    add_cell sg13g2_mux2_1 u_ingress/eco_discard_next_mux\[$beam\] ingress \
        [list A0 $flag A1 [lindex $disabled $beam] S $start X $next]
    lappend discard_flops [add_cell sg13g2_sdfrbpq_1 "u_ingress/discarding\[$beam\]\$_DFFE_PN0P_" ingress \
        [list D $next Q $flag]]
    lappend discarding $flag
}

# Discard decision: the enable at a period start, else the beam's flag
proc select8 {name words} {
    set halves {}
    foreach half {low high} first {0 4} {
        set net [new_net u_ingress/eco_${name}_$half]
        add_cell sg13g2_mux4_1 u_ingress/eco_${name}_${half}_mux ingress \
            [list A0 [lindex $words $first] A1 [lindex $words [expr {$first + 1}]] \
                  A2 [lindex $words [expr {$first + 2}]] A3 [lindex $words [expr {$first + 3}]] \
                  S0 [lindex $::beam_true 0] S1 [lindex $::beam_true 1] X $net]
        lappend halves $net
    }
    set net [new_net u_ingress/eco_$name]
    add_cell sg13g2_mux2_1 u_ingress/eco_${name}_mux ingress \
        [list A0 [lindex $halves 0] A1 [lindex $halves 1] S [lindex $::beam_true 2] X $net]
    return $net
}
set beam_disabled [select8 beam_disabled $disabled]
set beam_discarding [select8 beam_discarding $discarding]

set discard [new_net u_ingress/eco_discard]
add_cell sg13g2_mux2_1 u_ingress/eco_discard_mux ingress \
    [list A0 $beam_discarding A1 $beam_disabled S $new_period X $discard]
set kept [new_net u_ingress/sample_kept]
add_cell sg13g2_nor2b_2 u_ingress/eco_sample_kept_gate ingress [list A $discard B_N $sample_valid Y $kept]

# Gates that read the sample only at a period start take the enable
# directly, without the compare's select in their path.
set kept_start [new_net u_ingress/sample_kept_start]
add_cell sg13g2_nor2b_1 u_ingress/eco_sample_kept_start_gate ingress [list A $beam_disabled B_N $sample_valid Y $kept_start]

# Store, drop and capture decisions
# Gates fed straight from the sample valid take the kept sample. Gates whose
# cone also reaches the idle counters stay on the raw sample valid, and each
# decision input that they feed is gated with the discard beside its gate.
# This leaves the beam decode nets of the idle counters as they are routed.
foreach load [dict get $found kept_loads] {
    set inst [inst_of [dict get $load instance]]
    set pin  [dict get $load pin]
    if {[dict get $load from] eq "sample_valid"} {
        attach $inst $pin [expr {[dict get $load start_only] ? $kept_start : $kept}]
        continue
    }
    set decision [[$inst findITerm $pin] getNet]
    set gated [new_net [dict get $load instance]_kept]
    set gate [add_cell sg13g2_nor2b_1 [dict get $load instance]_kept_gate ingress \
        [list A $discard B_N $decision Y $gated]]
    dict set anchor [$gate getName] $inst
    attach $inst $pin $gated
}

# ----------------------------------------------------------------------------
# Clock, reset and scan of the new flops
# ----------------------------------------------------------------------------

# Source of a clock net, followed through buffers and inverters
proc clock_source {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Ungated clk_dsp leaf nets with room for another sink
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]] && ![string match clock_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0 || [load_count $net] >= $max_fanout} continue
    if {[clock_source $net] ne "clk_dsp"} continue
    lappend leaves [list $net [centre [$driver getInst]]]
}
puts "ECO: [llength $leaves] clk_dsp leaves with a free load"

# Driver at the end of a chain of buffers and inverters
proc source_cell {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Clock port of a flop, through the clock tree and clock gates
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops of clk_dsp on the synchronized clk_dsp reset, as insertion points
set reset_source [source_cell [[[inst_of {u_control/threshold[0]$_DFF_PN0_}] findITerm RESET_B] getNet]]
puts "ECO: clk_dsp reset from $reset_source"
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact [concat $enable_flops $discard_flops] $inst] >= 0} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL" || [source_cell $reset] ne $reset_source} continue
    if {[clock_domain $inst] ne "clk_dsp"} continue
    lappend chain_flops [list $inst [centre $inst]]
}
puts "ECO: [llength $chain_flops] clk_dsp scan flops on the clk_dsp reset"

proc nearest {items point {accept {}}} {
    set best {}
    set best_distance 1e9
    foreach item $items {
        set here [distance [lindex $item 1] $point]
        if {$here < $best_distance && ($accept eq "" || [{*}$accept [lindex $item 0]])} {
            set best $item
            set best_distance $here
        }
    }
    return [list [lindex $best 0] $best_distance]
}

proc room {net} {
    return [expr {[load_count $net] < $::max_fanout}]
}

# Nets on one pin of the chain flops, each with a cost: the distance from
# its driver plus half its span. A short net near the flop keeps its
# reroute small.
proc pin_nets {pin} {
    set nets {}
    foreach item $::chain_flops {
        set net [[[lindex $item 0] findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $nets $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        dict set nets $net [list [centre [$driver getInst]] $span]
    }
    return $nets
}

proc cheapest {nets point} {
    set best ""
    set best_cost 1e9
    dict for {net place} $nets {
        lassign $place driver span
        set cost [expr {[distance $driver $point] + $span / 2.0}]
        if {$cost < $best_cost && [room $net]} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "ECO: no net with a free load near $point"
    }
    return $best
}
set reset_nets [pin_nets RESET_B]
set scan_enable_nets [pin_nets SCE]

# Targets of the two groups
# The control group stands beside the read-hold and write-data registers of
# the register port, and the ingress group beside the sample valid register
# and the decision gates that it feeds.
proc group_centre {names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [centre [inst_of $name]] here_x here_y
        set x [expr {$x + $here_x}]
        set y [expr {$y + $here_y}]
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}
set control_names [dict get $found read_hold]
set ingress_names {}
lappend ingress_names [[[$sample_valid getFirstOutput] getInst] getName]
foreach load [dict get $found kept_loads] {
    lappend ingress_names [dict get $load instance]
}
set target [dict create control [group_centre $control_names] ingress [group_centre $ingress_names]]
puts "ECO: control group at [dict get $target control], ingress group at [dict get $target ingress]"

# Reset and scan enable of each group
# One buffer of each, taken from the cheapest net near the group, drives
# the group's eight flops, so that only one 1.1 net of each kind is routed
# again.
set group_reset {}
set group_scan_enable {}
foreach group {control ingress} unit {u_control u_ingress} {
    set point [dict get $target $group]
    set net [new_net $unit/eco_reset]
    add_cell sg13g2_buf_2 $unit/eco_reset_buffer $group [list A [cheapest $reset_nets $point] X $net]
    dict set group_reset $group $net
    set net [new_net $unit/eco_scan_enable]
    add_cell sg13g2_buf_2 $unit/eco_scan_enable_buffer $group [list A [cheapest $scan_enable_nets $point] X $net]
    dict set group_scan_enable $group $net
}

set flop_target {}
foreach flop [concat $enable_flops $discard_flops] group [concat [lrepeat 8 control] [lrepeat 8 ingress]] {
    set point [dict get $target $group]

    lassign [nearest $leaves $point room] leaf leaf_distance
    if {$leaf eq ""} {
        error "ECO: no clk_dsp leaf with a free load for [$flop getName]"
    }
    attach $flop CLK $leaf
    puts "ECO: [$flop getName] on [$leaf getName], [format %.0f $leaf_distance] um from its group"

    # A flop far from its group starts halfway to its leaf buffer, to keep
    # the leaf wire short.
    lassign [centre [[$leaf getFirstOutput] getInst]] leaf_x leaf_y
    lassign $point group_x group_y
    if {$leaf_distance > 60} {
        set point [list [expr {($leaf_x + $group_x) / 2.0}] [expr {($leaf_y + $group_y) / 2.0}]]
        dict set flop_target [$flop getName] $point
    }

    attach $flop RESET_B [dict get $group_reset $group]
    attach $flop SCE [dict get $group_scan_enable $group]

    # Into the chain ahead of the nearest scan flop
    lassign [nearest $chain_flops $point] next
    set scan_in [[$next findITerm SCD] getNet]
    attach $flop SCD $scan_in
    set flop_q [[$flop findITerm Q] getNet]
    attach $next SCD $flop_q
    puts "ECO: [$flop getName] shifts into [$next getName], reset [[[$flop findITerm RESET_B] getNet] getName], scan enable [[[$flop findITerm SCE] getNet] getName]"
}

# The kit's fanout limit holds on every net that the patch touched
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [load_count $net] > $max_fanout} {
        error "ECO: $name drives [load_count $net] loads"
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts between the centre of the 1.1 cells that it connects
# to and its group's target, and only new cells move while the placement is
# legalized. The beam select copies stand at their register, so that they
# add almost no wire to its critical fanout, and each decision gate stands
# beside the gate that it feeds.
set new_insts {}
foreach item $new_cells {
    lassign $item inst group
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[load_count $net] > 8} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $before [$peer getName]]} continue
            lassign [centre $peer] here_x here_y
            if {$group ne "source" && [distance [list $here_x $here_y] [dict get $target $group]] > 300} continue
            set x [expr {$x + $here_x}]
            set y [expr {$y + $here_y}]
            incr count
        }
    }
    if {[dict exists $anchor [$inst getName]]} {
        lassign [centre [dict get $anchor [$inst getName]]] x y
    } elseif {[dict exists $flop_target [$inst getName]]} {
        lassign [dict get $flop_target [$inst getName]] x y
    } elseif {$group eq "source"} {
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
    } elseif {$count == 0} {
        lassign [dict get $target $group] x y
    } else {
        lassign [dict get $target $group] target_x target_y
        set x [expr {($x / $count + $target_x) / 2.0}]
        set y [expr {($y / $count + $target_y) / 2.0}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
puts "ECO: [llength $new_insts] cells added, $moved 1.1 cells moved or resized"
if {$moved > 0} {
    error "ECO: the patch moved or resized 1.1 cells"
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set rewired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO: [dict size $touched] nets touched, $rewired of them had wires"

global_route -end_incremental -verbose -congestion_report_file $eco_build/reports/congestion_8_1_patch.rpt

set handle [open $eco_build/8_1_patch.nets w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $eco_build/8_1_patch.cells w]
foreach inst $new_insts {
    puts $handle "[$inst getName] [[$inst getMaster] getName] [centre $inst]"
}
close $handle

write_db $eco_build/8_1_patch.odb

# ----------------------------------------------------------------------------
# Estimated timing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
utl::redirectFileBegin $eco_build/reports/8_1_patch.rpt
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup WNS %7.3f  hold WNS %7.3f ns (global route estimates)" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
foreach name {u_ingress/sample_kept u_ingress/eco_discard u_control/eco_enable_write} {
    report_checks -scenes slow -path_delay max -through [get_nets $name] -fields {slew cap fanout} -digits 3
}
foreach flop [concat $enable_flops $discard_flops] {
    report_checks -scenes slow -path_delay max -to [get_pins [$flop getName]/D] -digits 3 -format end
    report_checks -scenes fast -path_delay min -to [get_pins [$flop getName]/D] -digits 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
