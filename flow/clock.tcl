# ============================================================================
# clock.tcl
# Clock trees, early SRAM branch and post-tree repair
# ============================================================================

source flow/setup.tcl
source flow/latency.tcl

file mkdir $build/reports
read_db $build/3_place.odb
source $rc_settings
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer and no logic. The clock ports keep
# their tree roots instead.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# SRAM clock pins
# The SRAMs leave the clk_dsp net before the register tree is built and get
# an early branch of their own afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm A_CLK] disconnect
    }
}

# The kit's fanout limit of 8 holds on clock nets too, so register leaves
# and clock gate clusters take at most eight sinks. The tree builder uses
# its root buffer for the top levels of every gated tree, not only at the
# clock port: with buf_16 there, 1,378 buf_16 stood in the tree of run
# eco-1, 948 of them driving leaves of four to six registers. buf_8 serves
# as root and trunk, and leaves take buf_4. Long runs are buffered every
# 200 um, which buf_8 drives within the clock-pin slew target. Clusters of
# 80 um fill more leaves to eight registers than 50 um did.
clock_tree_synthesis \
    -root_buf                      sg13g2_buf_8 \
    -tree_buf                      sg13g2_buf_8 \
    -sink_clustering_buffer        sg13g2_buf_4 \
    -buf_list                      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size          8 \
    -sink_clustering_max_diameter  80 \
    -macro_clustering_size         8 \
    -macro_clustering_max_diameter 150 \
    -distance_between_buffers      200 \
    -apply_ndr                     none \
    -repair_clock_nets

# Tree nets over the fanout limit
# With 200 um between buffers the tree builder left three report queue
# roots driving 16 buffers each. Such a driver gets copies beside it on its
# own input, each taking up to eight of its loads in order along x, so that
# every branch keeps its depth and its place.
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8 || [llength $drivers] != 1} continue
    set driver [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        puts "Clock net [$net getName]: [llength $loads] loads behind [$driver getName], left as built"
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    for {set g 1} {$g < $groups} {incr g} {
        set group  [lrange $loads [expr {$g * [llength $loads] / $groups}] [expr {($g + 1) * [llength $loads] / $groups - 1}]]
        set copy   [odb::dbInst_create $block [$driver getMaster] clock_fanout_$split_count]
        set output [odb::dbNet_create $block clock_fanout_$split_count]
        $output setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm X] connect $output
        foreach load $group {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $output
        }
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        incr split_count
    }
}
puts "Tree drivers copied for the fanout limit: $split_count"

# Sinks on upper tree nets
# The tree builder hangs a few registers directly on upper nets of the
# register tree. In run close-1 four such clock pins read 158.9 ps against
# the 150 ps limit at typical, on nets of 740 to 930 um half-perimeter
# driven by buf_8, the only misses among 8,775 clock pins. Where a tree net
# that drives further tree cells also drives sinks and is longer than a
# leaf cluster can reach (300 um of half-perimeter, against the 80 um
# cluster diameter), its sinks get leaf buffers of their own, one for each
# group of sinks within 50 um, placed at the group's centre,
# so that no clock pin hangs on a long upper net. Sinks of one such net lie
# far apart: a single buffer at their common centre left three of them at
# 204 to 208 ps at the slow corner of the global-route estimate. Tree
# buffers, inverters and the tree's dummy loads stay where they are. Leaf
# nets, whose loads are all sinks, are left as built: a buffer would only
# delay them.
set tree_cells   {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set leaf_limit   300.0
set group_limit  50.0
set leaf_count   0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set tree_cell 0
        foreach pattern $tree_cells {
            if {[string match $pattern $master]} {
                set tree_cell 1
            }
        }
        if {!$tree_cell} {
            lappend sinks [list $iterm $x $y]
        }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[llength $sinks] == 0 || [llength $sinks] == $loads} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span < $leaf_limit} continue

    # Groups: each sink joins the first group whose first sink lies within
    # the cluster diameter, or starts a group of its own.
    set groups {}
    foreach sink $sinks {
        lassign $sink iterm x y
        set joined 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g 0] first_iterm first_x first_y
            if {(abs($x - $first_x) + abs($y - $first_y)) / 1000.0 <= $group_limit} {
                lset groups $g end+1 $sink
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $sink]
        }
    }
    foreach group $groups {
        set x [expr {round([::tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        set inst   [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] clock_leaf_$leaf_count]
        set output [odb::dbNet_create $block clock_leaf_$leaf_count]
        $output setSigType CLOCK
        foreach sink $group {
            [lindex $sink 0] connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "Leaf buffer clock_leaf_%d: %d sinks of %s (%.0f um) at %.1f %.1f um" \
            $leaf_count [llength $group] [$net getName] $span [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr leaf_count
    }
}
puts "Leaf buffers for sinks on upper tree nets: $leaf_count"

# ----------------------------------------------------------------------------
# Leaves beside the spare groups
# ----------------------------------------------------------------------------

# The leaf nearest each spare group keeps at most seven loads, so that a
# metal-only change can hook a spare flop or the group's spare buffer onto
# it within the fanout limit of 8. A full leaf hands its sink farthest
# from the buffer to the nearest leaf of the same clock and tree depth with
# at most six loads. Where no such leaf lies within 150 um, a copy of the
# buffer on the same input takes the farther half of the sinks.
set spare_leaf_loads 7
set spare_reach      150.0

proc leaf_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_loads {inst} {
    set net [[$inst findITerm X] getNet]
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Clock buffers that drive register clock pins, with the net above their
# buffers and their depth below it
set leaves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [string match spare_* $name] || [string match sram_clock_* $name]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [leaf_loads $inst] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers == 0} continue
    set depth 0
    set root [[$inst findITerm A] getNet]
    while {$depth < 64} {
        set drivers [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[[lindex $drivers 0] getInst] getMaster] getName]]} break
        set root [[[[lindex $drivers 0] getInst] findITerm A] getNet]
        incr depth
    }
    dict set leaves $name [list $inst [$root getName] $depth]
}

set spare_centers {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
        dict lappend spare_centers $group [leaf_center $inst]
    }
}

set moved_sinks  0
set split_leaves 0
dict for {group points} $spare_centers {
    set group_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set nearest ""
    set best -1
    dict for {name leaf} $leaves {
        lassign [leaf_center [lindex $leaf 0]] x y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$best < 0 || $distance < $best} {
            set nearest $name
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no clock leaf found for $group"
    }
    lassign [dict get $leaves $nearest] leaf root depth
    lassign [leaf_center $leaf] leaf_x leaf_y

    while {[llength [leaf_loads $leaf]] > $spare_leaf_loads} {
        set farthest ""
        set far -1
        foreach iterm [leaf_loads $leaf] {
            if {![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance > $far} {
                set farthest $iterm
                set far $distance
            }
        }
        if {$farthest eq ""} {
            error "leaf $nearest beside $group drives no register to hand over"
        }
        lassign [$farthest getAvgXY] found sink_x sink_y
        set target ""
        set reach [expr {$spare_reach * 1000}]
        dict for {name other} $leaves {
            if {$name eq $nearest || [lindex $other 1] ne $root || [lindex $other 2] != $depth} continue
            if {[llength [leaf_loads [lindex $other 0]]] >= $spare_leaf_loads} continue
            lassign [leaf_center [lindex $other 0]] x y
            set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
            if {$distance < $reach} {
                set target [lindex $other 0]
                set reach $distance
            }
        }
        if {$target ne ""} {
            $farthest disconnect
            $farthest connect [[$target findITerm X] getNet]
            incr moved_sinks
            continue
        }

        # No neighbour with room: split the leaf
        set sinks {}
        foreach iterm [leaf_loads $leaf] {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y $iterm]
        }
        set sinks [lrange [lsort -real -decreasing -index 0 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
        set copy   [odb::dbInst_create $block [$leaf getMaster] clock_split_$split_leaves]
        set output [odb::dbNet_create $block clock_split_$split_leaves]
        $output setSigType CLOCK
        [$copy findITerm A] connect [[$leaf findITerm A] getNet]
        [$copy findITerm X] connect $output
        foreach sink $sinks {
            [lindex $sink 3] disconnect
            [lindex $sink 3] connect $output
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set leaves [$copy getName] [list $copy $root $depth]
        incr split_leaves
    }
}
puts "Leaves beside spare groups: $moved_sinks sinks moved, $split_leaves leaves split"
detailed_placement

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------

# The branch leaves the clock pin beside the register tree's root, runs
# north to the middle of the mid-height corridor and from there along it to
# each column. A column buffer on the corridor feeds one buffer in each pair
# channel, which clocks the two facing SRAMs. Buffers stand at most 300 um
# apart.

# One buffer of the branch, placed at x y (um) and driven by input
proc branch_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    return $output
}

set clock_port [$block findBTerm clk_dsp]
set clock_net  [$clock_port getNet]
set core       [$block getCoreArea]
set root_x     [expr {[[$clock_port getBBox] xCenter] / 1000.0}]
set root_y     [expr {[$core yMin] / 1000.0 + 10.0}]

# SRAM clock pins by column, and the height of the corridor between the pairs
set columns {}
foreach sram $srams {
    lassign [[$sram findITerm A_CLK] getAvgXY] found x y
    dict lappend columns [expr {$x / 1000.0}] [list [expr {$y / 1000.0}] [$sram findITerm A_CLK]]
}
set heights    [lsort -integer [lmap sram $srams {lindex [[$sram findITerm A_CLK] getAvgXY] 2}]]
set corridor_y [expr {([lindex $heights 3] + [lindex $heights 4]) / 2000.0}]

# Trunk
set step    300.0
set trunk   [branch_buffer sram_clock_root sg13g2_buf_16 $root_x $root_y $clock_net]
set stages  [expr {int(ceil(($corridor_y - $root_y) / $step))}]
for {set i 1} {$i < $stages} {incr i} {
    set trunk [branch_buffer sram_clock_trunk_$i sg13g2_buf_8 $root_x [expr {$root_y + $i * $step}] $trunk]
}
set junction [branch_buffer sram_clock_junction sg13g2_buf_16 $root_x $corridor_y $trunk]

# Columns and pair channels
set channel 0
dict for {column_x pins} $columns {
    set side   [expr {$column_x < $root_x ? "west" : "east"}]
    set feed   $junction
    set stages [expr {int(ceil(abs($column_x - $root_x) / $step))}]
    for {set i 1} {$i < $stages} {incr i} {
        set x [expr {$root_x + ($column_x - $root_x) * $i / double($stages)}]
        set feed [branch_buffer sram_clock_${side}_$i sg13g2_buf_8 $x $corridor_y $feed]
    }
    set column [branch_buffer sram_clock_$side sg13g2_buf_16 $column_x $corridor_y $feed]

    set pins [lsort -real -index 0 $pins]
    foreach {lower upper} $pins {
        set channel_y [expr {([lindex $lower 0] + [lindex $upper 0]) / 2.0}]
        set leaf [branch_buffer sram_clock_channel_$channel sg13g2_buf_8 $column_x $channel_y $column]
        [lindex $lower 1] connect $leaf
        [lindex $upper 1] connect $leaf
        incr channel
    }
}
global_connect

# Branch delay
# With the propagated tree, delay cells go in front of the branch root until
# the SRAM clock pins lead the read-data registers (the flops on the SRAM
# outputs) by the target at the slow corner.
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
detailed_placement
estimate_parasitics -placement

# Mean clock latency (ns) of pins at a corner, midway between early and late
proc mean_latency {pins corner} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_dsp $corner]
        set total [expr {$total + $latency}]
    }
    return [expr {1e9 * $total / [llength $pins]}]
}

set sram_pins {}
set data_pins {}
foreach sram $srams {
    set cell [get_cells [$sram getName]]
    lappend sram_pins [get_pins -of_objects $cell -filter "name == A_CLK"]
    foreach load [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        lappend data_pins [get_pins -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
    }
}

proc sram_lead {corner} {
    global sram_pins data_pins
    return [expr {[mean_latency $data_pins $corner] - [mean_latency $sram_pins $corner]}]
}

# Delay cells of about 0.2 ns come first and single buffers of about 0.1 ns
# last, so that the lead ends within 0.05 ns of the target.
set lead_target 0.9
set delays      0
set root        [$block findInst sram_clock_root]
foreach {delay_cell margin} {sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_2 0.05} {
    while {[sram_lead slow] > $lead_target + $margin && $delays < 16} {
        set input [[$root findITerm A] getNet]
        [$root findITerm A] disconnect
        [$root findITerm A] connect [branch_buffer sram_clock_delay_$delays $delay_cell \
            $root_x [expr {$root_y + 4.0 * ($delays + 1)}] $input]
        incr delays
        detailed_placement
        estimate_parasitics -placement
    }
}
global_connect

# The branch is locked where it was measured. Its delay cells drive short
# wires, and moved by later legalization they would change the lead.
foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
puts [format "SRAM clock branch: %d delay cells, lead %.3f ns slow, %.3f ns fast" \
    $delays [sram_lead slow] [sram_lead fast]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers, so the SDC
# is read again once the branch is final.
read_constraints flow/sdc/func.sdc
detailed_placement
write_db $build/4_1_tree.odb

# Scan enable
# The flow leaves scan_en free so that its nets are buffered and shift hold
# is repaired, but scan_en only switches in shift, where its paths have a
# 40 ns cycle. Its setup paths are not repaired at the mission period.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Margins as at placement for slew and capacitance. The extracted layout
# of run freeze-4 read 0.1 ns less setup slack at the slow corner than the
# estimate here, so setup is repaired with that margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
utl::redirectFileBegin $build/reports/4_cts.rpt

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts "Cells: $cells"

# Slack by corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# Register latencies, port registers and the SRAM lead
puts [latency_summary]

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
utl::redirectFileEnd
