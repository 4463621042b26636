# ============================================================================
# floorplan.tcl
# Outline, SRAM columns, keep-outs, pins, scan flops and grid
# ============================================================================

source flow/setup.tcl

# Netlist
read_verilog $build/1_synth.v
link_design $design
source $rc_settings
read_constraints flow/sdc/func.sdc
set_dont_use $dont_use

# Synthesis buffers
# Every buffer is stripped before placement, since repair sizes and buffers
# the nets again from their placed lengths. No clock tree exists yet.
remove_buffers

# Outline
# Fixed at RTL freeze. The clock-tree database of run booth-4 held
# 1,093,640 um2 of cells and 1,200,819 um2 of SRAMs, and routing adds about
# 2% more cells, so a core of 105 groups of four rows (1587.60 um) by twice
# that gives 46% at the routed stage.
set row_groups  105

set block       [ord::get_db_block]
set macros      {}
set macro_area  0.0
set cell_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set core_site [$lib findSite $site]
    if {$core_site ne "NULL"} break
}
set site_width  [expr {[$core_site getWidth] / 1000.0}]
set row_height  [expr {[$core_site getHeight] / 1000.0}]

# Core and die are both exactly 2:1. Rows are counted in fours, since four
# rows (15.12 um) are 63 sites wide when doubled, and the die margins are
# four rows and 63 sites.
set core_height [expr {$row_groups * 4 * $row_height}]
set core_width  [expr {2 * $core_height}]
set margin_y    [expr {4 * $row_height}]
set margin_x    [expr {63 * $site_width}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]] \
    -site $site

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM columns
# Two columns of two facing pairs. In each pair the lower macro is mirrored
# about the x axis, so both sets of pins face the channel between them, and
# the backs of the pairs meet across the mid-height corridor.
set edge_strip  120.0
set channel     200.0
set corridor    150.0
set keepout     20.0

if {[llength $macros] != 8} {
    error "expected eight SRAMs, found [llength $macros]"
}
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]

set core        [$block getCoreArea]
set core_lx     [expr {[$core xMin] / 1000.0}]
set core_ly     [expr {[$core yMin] / 1000.0}]
set core_ux     [expr {[$core xMax] / 1000.0}]
set core_uy     [expr {[$core yMax] / 1000.0}]
set macro_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / 1000.0}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1000.0}]

set stack_height [expr {4 * $macro_height + 2 * $channel + $corridor}]
set stack_bottom [expr {$core_ly + ($core_height - $stack_height) / 2.0}]
set column_x [list [expr {$core_lx + $edge_strip}] [expr {$core_ux - $edge_strip - $macro_width}]]
set slot_y [list \
    $stack_bottom \
    [expr {$stack_bottom + $macro_height + $channel}] \
    [expr {$stack_bottom + 2 * $macro_height + $channel + $corridor}] \
    [expr {$stack_bottom + 3 * $macro_height + 2 * $channel + $corridor}]]
set slot_orient {MX R0 MX R0}

foreach inst $macros index {0 1 2 3 4 5 6 7} {
    set x [lindex $column_x [expr {$index / 4}]]
    set y [lindex $slot_y [expr {$index % 4}]]
    set x [expr {$core_lx + $site_width * round(($x - $core_lx) / $site_width)}]
    set y [expr {$core_ly + $row_height * round(($y - $core_ly) / $row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $slot_orient [expr {$index % 4}]] -exact
    $inst setPlacementStatus LOCKED
}

# Macro legality
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Keep-outs
# Rows are cut back 20 um around every macro, so no cell can be placed in
# the keep-out, repair buffers included.
cut_rows -halo_width_x $keepout -halo_width_y $keepout

source flow/pins.tcl

set scan_step replace
source flow/scan.tcl

source flow/pdn.tcl

# Spare cells
# The groups are fixed here, beside the macros and the grid, so that the
# placer works around them and every later stage keeps their places. Scan
# replacement and its test enables are done by now and leave them as built.
source flow/spares.tcl

write_db $build/2_floorplan.odb
