# ============================================================================
# spares.tcl
# Spare cell groups, fixed before global placement
# ============================================================================

# Group recipe
# Each group holds the functions that a metal-only change reaches for
# first, and tie cells for every input. Nothing reads the outputs.
set spare_recipe {
    sg13g2_inv_1      2
    sg13g2_buf_1      1
    sg13g2_nand2_1    2
    sg13g2_nor2_1     1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_mux2_1     1
    sg13g2_sdfrbpq_1  2
    sg13g2_buf_8      1
}

# Inputs tied high, all others low
# The flops are held in reset with the clock pin low, so that their output
# is known in simulation and no spare switches.
set spare_high {
    sg13g2_nand2_1  {A B}
    sg13g2_o21ai_1  {A1 A2 B1}
    sg13g2_mux2_1   {S}
}
set spare_tie_loads 8

# Group places
# Seven columns across the core, on five lines: the strips below and above
# the SRAM stack, both pair channels and the mid-height corridor. The lines
# lie about 366 um apart, so the groups cover the standard-cell area evenly
# and every channel between SRAMs holds two of them. Each group sits 10 um
# above its line, clear of the SRAM clock branch, which runs along the
# middle of the channels and the corridor.
set spare_columns 7
set spare_lift    10.0

set block     [ord::get_db_block]
set db        [ord::get_db]
set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]

set stack {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
        lappend stack [list [$box yMin] [$box yMax]]
    }
}
if {[llength $stack] == 0} {
    error "spares: no SRAM column found"
}
set stack [lsort -integer -index 0 $stack]
set edges [list [$core yMin]]
foreach macro $stack {
    lappend edges {*}$macro
}
lappend edges [$core yMax]
set lines {}
foreach {bottom top} $edges {
    lappend lines [expr {($bottom + $top) / 2 + round($spare_lift * $dbu)}]
}

set pitch [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set places {}
foreach y $lines {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend places [list [expr {round([$core xMin] + ($column + 0.5) * $pitch)}] $y]
    }
}

# Rows by height, for the two rows of each group
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]

# Rows at height y and the next one up that both hold the span x0 to x1
proc spare_rows {rows y x0 x1} {
    set best {}
    set best_distance -1
    for {set i 0} {$i < [llength $rows]} {incr i} {
        lassign [lindex $rows $i] lower_y lower_x0 lower_x1
        if {$lower_x0 > $x0 || $lower_x1 < $x1} continue
        foreach upper [lrange $rows $i+1 end] {
            lassign $upper upper_y upper_x0 upper_x1
            if {$upper_y <= $lower_y} continue
            if {$upper_x0 <= $x0 && $upper_x1 >= $x1 &&
                $upper_y == $lower_y + [[lindex $rows $i 4] getHeight]} {
                set distance [expr {abs($lower_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list [lindex $rows $i] $upper]
                    set best_distance $distance
                }
                break
            }
            if {$upper_y > $lower_y + [[lindex $rows $i 4] getHeight]} break
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set tie(1) [$db findMaster [lindex $tie_high 0]]
set tie(0) [$db findMaster [lindex $tie_low 0]]
set tie_port(1) [lindex $tie_high 1]
set tie_port(0) [lindex $tie_low 1]

set spares {}
set group 0
foreach place $places {
    lassign $place center_x center_y
    set prefix [format spare_%02d $group]

    # Cells and their tie levels
    set cells {}
    set inputs(0) {}
    set inputs(1) {}
    dict for {name count} $spare_recipe {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name in the kit"
        }
        set high [expr {[dict exists $spare_high $name] ? [dict get $spare_high $name] : {}}]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_[string range $name 7 end]_$k]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set level [expr {[[$iterm getMTerm] getName] in $high}]
                lappend inputs($level) $iterm
            }
        }
    }

    # Tie cells, each driving at most the fanout limit
    foreach level {0 1} {
        set pins $inputs($level)
        for {set k 0} {$k * $spare_tie_loads < [llength $pins]} {incr k} {
            set kind [expr {$level ? "hi" : "lo"}]
            set inst [odb::dbInst_create $block $tie($level) ${prefix}_tie${kind}_$k]
            set net  [odb::dbNet_create $block ${prefix}_[expr {$level ? "high" : "low"}]_$k]
            [$inst findITerm $tie_port($level)] connect $net
            foreach iterm [lrange $pins [expr {$k * $spare_tie_loads}] [expr {($k + 1) * $spare_tie_loads - 1}]] {
                $iterm connect $net
            }
            lappend cells $inst
        }
    }

    # Two rows, widest cells first, each cell to the shorter row
    set cells [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells]
    set width(0) 0
    set width(1) 0
    set members(0) {}
    set members(1) {}
    foreach inst $cells {
        set line [expr {$width(1) < $width(0)}]
        lappend members($line) $inst
        incr width($line) [[$inst getMaster] getWidth]
    }
    set span [expr {max($width(0), $width(1))}]
    set x0   [expr {$center_x - $span / 2}]
    set pair [spare_rows $rows $center_y $x0 [expr {$x0 + $span}]]
    if {[llength $pair] != 2} {
        error "spares: no pair of rows for $prefix near ([expr {$center_x / $dbu}], [expr {$center_y / $dbu}]) um"
    }

    foreach line {0 1} row $pair {
        lassign $row row_y row_x0 row_x1 orient site
        set site_width [$site getWidth]
        set x [expr {$row_x0 + $site_width * (($x0 - $row_x0) / $site_width)}]
        foreach inst $members($line) {
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
        if {$x > $row_x1} {
            error "spares: $prefix runs past its row"
        }
    }

    lappend spares {*}$cells
    incr group
}

# Repair and buffer removal leave the spares alone. The flops stay free,
# since a dont_touch flop stops the tree builder (ODB-0370). global_connect
# skips dont_touch cells, so the supplies are connected first.
global_connect
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Overlaps among the spares
set boxes {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}
set boxes [lsort -integer -index 1 [lsort -integer -index 0 $boxes]]
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 a
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] bx0 by0 bx1 by1 b
        if {$bx0 >= $ax1} break
        if {$by0 < $ay1 && $ay0 < $by1} {
            error "spares: $a overlaps $b"
        }
    }
}
puts "Spare cells: [llength $spares] in $group groups"
