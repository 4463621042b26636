# ============================================================================
# units.tcl
# Instance outlines by unit, for the unit map
# ============================================================================

read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set handle [open $::env(UNIT_TABLE) w]

set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    if {[$master isBlock]} {
        set unit sram
    }
    set box [$inst getBBox]
    puts $handle "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
