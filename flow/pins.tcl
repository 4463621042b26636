# ============================================================================
# pins.tcl
# Port sides, feedthrough rows and scan pin order
# ============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set die_lx [expr {[$die xMin] / 1000.0}]
set die_ly [expr {[$die yMin] / 1000.0}]
set die_ux [expr {[$die xMax] / 1000.0}]
set die_cx [expr {($die_lx + $die_ux) / 2.0}]

# Index of a bus bit
proc bit_index {port} {
    regexp {\[(\d+)\]$} [get_full_name $port] -> index
    return $index
}

# Feedthrough
# Bit i enters on the west edge and leaves on the east edge at the same
# height, two tracks apart, centred on the mid-height corridor.
set west_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < [$die xMax] / 2} {
        lappend west_macros [list [expr {[[$inst getBBox] yMin] / 1000.0}] [expr {[[$inst getBBox] yMax] / 1000.0}]]
    }
}
set west_macros [lsort -real -index 0 $west_macros]
set corridor_low  [lindex $west_macros 1 1]
set corridor_high [lindex $west_macros 2 0]
set corridor_mid  [expr {($corridor_low + $corridor_high) / 2.0}]

set feed_pitch  [expr {2 * $track_y}]
set feed_bits   [llength [get_ports ft_in*]]
foreach port [get_ports ft_in*] {
    set index [bit_index $port]
    set y [expr {$track_y * round(($corridor_mid + ($index - ($feed_bits - 1) / 2.0) * $feed_pitch) / $track_y)}]
    place_pin -pin_name ft_in\[$index\] -layer $horizontal_pin_layer -location [list $die_lx $y] -force_to_die_boundary
    place_pin -pin_name ft_out\[$index\] -layer $horizontal_pin_layer -location [list $die_ux $y] -force_to_die_boundary
}

# Clocks
# Both clock pins sit at the middle of the south edge, where the clk_dsp
# tree is rooted.
set clock_x [expr {$track_x * round($die_cx / $track_x)}]
place_pin -pin_name clk_dsp -layer $vertical_pin_layer -location [list $clock_x $die_ly] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer $vertical_pin_layer -location [list [expr {$clock_x + 20 * $track_x}] $die_ly] -force_to_die_boundary

# Scan
# The scan pins start spread along the south edge, chain 0 to the west and
# the cfg_clk chain beside the clock pins. Stitching later moves each pair
# beneath the ends of its chain.
set dsp_chains  16
set strip_width [expr {($die_ux - $die_lx) / $dsp_chains}]
foreach port [get_ports scan_in*] {
    set index [bit_index $port]
    if {$index < $dsp_chains} {
        set in_x  [expr {$die_lx + ($index + 0.25) * $strip_width}]
        set out_x [expr {$die_lx + ($index + 0.75) * $strip_width}]
    } else {
        set in_x  [expr {$clock_x - 40 * $track_x}]
        set out_x [expr {$clock_x - 60 * $track_x}]
    }
    place_pin -pin_name scan_in\[$index\] -layer $vertical_pin_layer \
        -location [list [expr {$track_x * round($in_x / $track_x)}] $die_ly] -force_to_die_boundary
    place_pin -pin_name scan_out\[$index\] -layer $vertical_pin_layer \
        -location [list [expr {$track_x * round($out_x / $track_x)}] $die_ly] -force_to_die_boundary
}

# Samples
# The sample pins form one ordered group on the west edge just above the
# feedthrough inputs, so that the ingress, placed beside the corridor, is
# reached by one short bundle.
set sample_pins {}
for {set i 0} {$i < 16} {incr i} {
    lappend sample_pins s_axis_tdata\[$i\]
}
for {set i 0} {$i < 3} {incr i} {
    lappend sample_pins s_axis_tuser\[$i\]
}
lappend sample_pins s_axis_tvalid s_axis_tready
set sample_y [expr {$corridor_mid + ($feed_bits / 2.0 + 8) * $feed_pitch}]
foreach pin $sample_pins {
    set y [expr {$track_y * round($sample_y / $track_y)}]
    place_pin -pin_name $pin -layer $horizontal_pin_layer -location [list $die_lx $y] -force_to_die_boundary
    set sample_y [expr {$sample_y + $feed_pitch}]
}

# Reports, register port, resets and scan controls on the middle third of the south edge
set middle_lx [expr {$die_lx + ($die_ux - $die_lx) / 3.0}]
set middle_ux [expr {$die_ux - ($die_ux - $die_lx) / 3.0}]
set_io_pin_constraint -pin_names [get_ports {rep_* reg_* rst_* scan_en scan_mode}] \
    -region bottom:$middle_lx-$middle_ux

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance_in_tracks -min_distance 2
