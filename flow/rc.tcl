# ============================================================================
# rc.tcl
# Wire estimates scaled for each corner
# ============================================================================

# The platform's per-layer values, with each corner's capacitance factor
set handle [open $platform/setRC.tcl]
set rc_lines [split [read $handle] \n]
close $handle

foreach line $rc_lines {
    set line [string trim $line]
    if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
    set at [lsearch -exact $line -capacitance]
    foreach {corner scale} $rc_scale {
        set command $line
        if {$at >= 0} {
            set command [lreplace $command [expr {$at + 1}] [expr {$at + 1}] \
                [expr {[lindex $command [expr {$at + 1}]] * $scale}]]
        }
        {*}$command -corner $corner
    }
}
