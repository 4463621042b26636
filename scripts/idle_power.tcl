# ============================================================================
# idle_power.tcl
# Typical-corner power of the idle activity
# ============================================================================

set odb           $::env(IDLE_ODB)
set spef          $::env(IDLE_SPEF)
set activity      $::env(IDLE_ACTIVITY)
set scope         $::env(IDLE_SCOPE)
set work          $::env(IDLE_WORK)
set sdc           flow/sdc/func.sdc
set power_corners {typ}
set power_threads 4

foreach path [list $odb $spef $activity $sdc] {
    if {![file isfile $path]} {
        error "$path is missing"
    }
}
source scripts/power_views.tcl

read_db $odb
read_wire_rc
read_checked_sdc $sdc
read_checked_spef typ $spef

if {[string match *.saif $activity]} {
    read_saif -scope $scope $activity
} else {
    read_vcd -scope $scope $activity
}

# Pins by the origin of their activity, for the coverage check
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} continue
    dict incr origins [lindex [get_property $pin activity] 2]
}
set handle [open $work/origins.txt w]
dict for {origin count} $origins {
    puts $handle "$origin $count"
}
# Mean toggle rate at the feedthrough inputs, whose data is random
set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_nets ft_in*] -filter "direction == input"] {
    set total [expr {$total + [lindex [get_property $pin activity] 0]}]
    incr count
}
puts $handle "ft_in [expr {$count ? $total / $count : 0.0}] $count"
foreach clock {clk_dsp cfg_clk} {
    set load [lindex [get_pins -of_objects [get_nets $clock] -filter "direction == input"] 0]
    puts $handle "$clock [get_property $load activity]"
}
close $handle

report_activity_annotation
report_power -scene typ -digits 6 -format json > $work/power.json
report_power -scene typ
puts "idle power done"
