# ============================================================================
# clock_slew.tcl
# Worst slews at the register and SRAM clock pins
# ============================================================================

# Sign-off holds every clock pin to 150 ps at the typical corner, which the
# flow does not load. The slow corner's slew is the larger, so a clock pin
# under 150 ps here is under it at typical too; one over it is only a
# candidate, to be read in sign-off's report.
proc clock_pin_slew_summary {{count 5}} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
    }
    if {[llength $slews] == 0} {
        error "no register clock pins found"
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    set above 0
    foreach entry $slews {
        if {[lindex $entry 1] > 0.150} {
            incr above
        }
    }
    set lines [list [format "Clock pins: %d, worst slew %.1f ps, %d above 150 ps (largest corner loaded)" \
        [llength $slews] [expr {1000.0 * [lindex $slews 0 1]}] $above]]
    foreach entry [lrange $slews 0 [expr {$count - 1}]] {
        lappend lines [format "  %7.1f ps  %s" [expr {1000.0 * [lindex $entry 1]}] [lindex $entry 0]]
    }
    return [join $lines \n]
}
