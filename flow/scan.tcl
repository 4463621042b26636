# ============================================================================
# scan.tcl
# Scan flop replacement and placement-ordered chain stitching
# ============================================================================

# The caller sets scan_step to "replace" (before the grid) or "stitch"
# (after global placement).

set block      [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

if {$scan_step eq "replace"} {

    # Scan flops
    # scan_replace crashes on this kit once the grid exists, so it runs here.
    set_dft_config -max_length 700 -clock_mixing no_mix
    scan_replace

    # Test enables
    # Every scan flop and every clock gate listens to scan_en. Gates inferred
    # in synthesis come with SCE tied low.
    foreach inst [$block getInsts] {
        set enable [$inst findITerm SCE]
        if {$enable eq "NULL" || [$enable getNet] eq $scan_enable} continue
        if {[string match spare_* [$inst getName]]} continue
        $enable disconnect
        $enable connect $scan_enable
    }
    return
}

# Chain order
# Flops are ordered in horizontal bands, alternating direction, rising on
# the given side of the strip and falling on the other.
proc serpentine {flops band rising} {
    set banded {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 == ($rising ? 0 : 1) ? $x : -$x}]
        lappend banded [list $row $key $flop]
    }
    set banded [lsort -integer -index 1 $banded]
    set banded [lsort -integer -index 0 [expr {$rising ? "-increasing" : "-decreasing"}] $banded]
    return [lmap entry $banded {lindex $entry 2}]
}

# A chain must not end on a flop whose output feeds only another flop's data
# pin: that is the first stage of a synchronizer, and the scan output would
# become a second load on it.
proc may_end_chain {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        return 1
    }
    set load [lindex $loads 0]
    return [expr {[[$load getInst] findITerm SCD] eq "NULL" || [[$load getMTerm] getName] ne "D"}]
}

# A free place on the south edge near x (um), four tracks clear of every
# other pin there
proc free_south_x {x} {
    set block [ord::get_db_block]
    set die_ly [[$block getDieArea] yMin]
    set taken {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMin] <= $die_ly + 1000 && [$box yMax] > $die_ly && [$box xMax] > [$box xMin]} {
            lappend taken [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        }
    }
    set pitch [expr {4 * $::track_x}]
    set x [expr {$::track_x * round($x / $::track_x)}]
    for {set step 0} {$step < 1000} {incr step} {
        set candidate [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $pitch}]
        set clear 1
        foreach other $taken {
            if {abs($other - $candidate) < $pitch} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $candidate
        }
    }
    error "no free place for a scan pin near $x um"
}

# Chains
# clk_dsp has sixteen chains over sixteen strips from the west, cfg_clk one.
# Spare flops stay out of every chain, with their scan pins tied, until a
# metal-only change uses them.
set max_length 700
set band       [expr {40 * 1000}]
set chain_plan {clk_dsp {0 16} cfg_clk {16 1}}

dict for {clock plan} $chain_plan {
    lassign $plan first count
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] > $count * $max_length} {
        error "$clock has [llength $flops] scan flops, more than $count chains of $max_length"
    }
    set flops [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]

    for {set i 0} {$i < $count} {incr i} {
        set from [expr {$i * [llength $flops] / $count}]
        set to   [expr {($i + 1) * [llength $flops] / $count - 1}]
        set strip [lrange $flops $from $to]
        set half  [expr {[llength $strip] / 2}]
        set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                          [serpentine [lrange $strip $half end] $band 0]]

        # Keep the tail off a synchronizer's first stage
        for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
            if {[may_end_chain [lindex $order $tail]]} break
        }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

        set chain_index [expr {$first + $i}]
        set scan_in  [$block findBTerm scan_in\[$chain_index\]]
        set scan_out [$block findBTerm scan_out\[$chain_index\]]
        set previous [$scan_in getNet]
        foreach flop $order {
            [$flop findITerm SCD] connect $previous
            set output [$flop findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$flop getName]_scan]
            }
            set previous [$output getNet]
        }
        $scan_out disconnect
        $scan_out connect $previous

        # Scan pins beneath the chain ends
        foreach {port flop} [list scan_in [lindex $order 0] scan_out [lindex $order end]] {
            set x [free_south_x [expr {[lindex [$flop getLocation] 0] / 1000.0}]]
            place_pin -pin_name $port\[$chain_index\] -layer $vertical_pin_layer \
                -location [list $x [expr {[[$block getDieArea] yMin] / 1000.0}]] -force_to_die_boundary
        }
        puts "Chain $chain_index ($clock): [llength $order] flops"
    }
}
