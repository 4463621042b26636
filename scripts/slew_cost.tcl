# ============================================================================
# slew_cost.tcl
# Cells, area and power that the data slew limit adds
# ============================================================================

set odb           $::env(SLEW_ODB)
set work          $::env(SLEW_WORK)
set spef_slow     $::env(SLEW_SPEF_SLOW)
set spef_typ      $::env(SLEW_SPEF_TYP)
set activity      $::env(SLEW_ACTIVITY)
set slew_margin   [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set sdc           flow/sdc/func.sdc
set slew_limit    1.263
set power_corners {slow typ}
set power_threads 4

foreach path [list $odb $spef_slow $spef_typ $activity $sdc] {
    if {![file isfile $path]} {
        error "$path is missing"
    }
}
file mkdir $work
source scripts/power_views.tcl

# The scratch copy keeps the source database untouched
file copy -force $odb $work/before.odb
read_db $work/before.odb
read_wire_rc
read_checked_sdc $sdc
set_dont_use $dont_use
set block [ord::get_db_block]

read_activity_table $activity

# Parasitics
# Power is compared with placement estimates on every net, before and
# after, so that nets that repair splits are not compared extracted against
# estimated. Repair itself sees the extraction on every net it leaves, and
# estimates on the nets it adds or changes.
estimate_parasitics -placement
report_fresh_power typ $work/power_before_estimate.json
read_checked_spef slow $spef_slow
read_checked_spef typ  $spef_typ

# Instance masters and areas, to find what repair changed
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc write_lines {path lines} {
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
}

# Data nets over the limit, with their driver and slew (ns) at the slow corner
proc slew_misses {limit} {
    set misses {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set worst 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
            if {[$iterm isOutputSignal]} {
                set driver [get_full_name $pin]
            }
        }
        if {$worst > $limit} {
            lappend misses [format "%s\t%s\t%.4f" [$net getName] $driver $worst]
        }
    }
    return $misses
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max
set clock_worst 0.0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set clock_worst [expr {max($clock_worst, [get_property $pin slew_max])}]
        }
    }
}
puts [format "slew: worst on clock nets %.4f ns at the slow corner" $clock_worst]

set misses [slew_misses $slew_limit]
write_lines $work/misses_before.tsv $misses
puts "slew: [llength $misses] data nets over $slew_limit ns before repair"
report_fresh_power typ $work/power_before.json
set before [instance_masters]
puts [format "slow setup WNS before %.4f ns" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_max_transition $slew_limit [current_design]
repair_design -slew_margin $slew_margin -verbose
sta::worst_slack_cmd max

set after [instance_masters]
set added {}
set resized {}
set added_area 0.0
dict for {name master} $after {
    if {![dict exists $before $name]} {
        lappend added "$name\t$master"
        set added_area [expr {$added_area + [master_area $master]}]
    } elseif {[dict get $before $name] ne $master} {
        lappend resized "$name\t[dict get $before $name]\t$master"
        set added_area [expr {$added_area + [master_area $master] - [master_area [dict get $before $name]]}]
    }
}
set removed 0
dict for {name master} $before {
    if {![dict exists $after $name]} {
        incr removed
        set added_area [expr {$added_area - [master_area $master]}]
    }
}
write_lines $work/added.tsv $added
write_lines $work/resized.tsv $resized
puts [format "repair: %d cells added, %d resized, %d removed, %.1f um2 added" \
    [llength $added] [llength $resized] $removed $added_area]

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------

set misses [slew_misses $slew_limit]
write_lines $work/misses_after.tsv $misses
puts "slew: [llength $misses] data nets over $slew_limit ns after repair"
puts [format "slow setup WNS after %.4f ns" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
report_fresh_power typ $work/power_after.json
estimate_parasitics -placement
report_fresh_power typ $work/power_after_estimate.json
set added_cells [lmap row $added {get_cells [lindex [split $row \t] 0]}]
if {[llength $added_cells] > 0} {
    report_fresh_power typ $work/power_added.json -instances $added_cells
}
write_db $work/after.odb
puts "slew cost done"
