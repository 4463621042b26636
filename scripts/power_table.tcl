# ============================================================================
# power_table.tcl
# Register and clock gate timing at the slow corner
# ============================================================================

source flow/setup.tcl

set odb     $::env(POWER_ODB)
set spef    $::env(POWER_SPEF)
set sdc     $::env(POWER_SDC)
set table   $::env(POWER_TIMING)

read_db $odb
set ::clock_tree_built 1

# Sign-off holds scan_en and scan_mode by case analysis in each mode, so
# the SDC is read as it stands, without the flow's unset.
utl::teeStringBegin
read_sdc $sdc
if {[string match "*not found*" [utl::teeStringEnd]]} {
    error "$sdc names an object that does not exist"
}

# The slow SPEF of sign-off already carries its capacitance factor
utl::teeStringBegin
read_spef -corner slow $spef
if {[string match "*WARNING STA*" [utl::teeStringEnd]]} {
    error "$spef does not match $odb"
}
sta::worst_slack_cmd max

set scene [sta::find_scene slow]
puts [format "slow setup WNS %.4f ns" [expr {1e9 * [sta::worst_slack_scene $scene max]}]]

# Slack of the worst setup check ending at a pin, and its setup time (ns)
proc check_at {pin} {
    set worst {}
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 4 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        set slack [expr {1e9 * [$path_end slack]}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {1e9 * [$path_end margin]}]]
        }
    }
    return $worst
}

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e6} {
        return "-"
    }
    return [format %.4f $value]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# One row for each register data pin, register or SRAM clock pin, and
# clock gate enable and clock pin: instance, pin, setup slack, rising
# clock arrival and setup time at the slow corner (ns)
set handle [open $table.part w]
puts $handle "instance\tpin\tslack\tarrival\tsetup"
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[string match sg13g2_*gcp_* $master]} {
        set gate [get_pins -of_objects [get_cells $name] -filter "name == GATE"]
        lassign [check_at $gate] slack setup
        puts $handle "$name\tGATE\t[format %.4f $slack]\t-\t[format %.4f $setup]"
        set clock [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
        puts $handle "$name\tCLK\t-\t[pin_value $clock arrival_max_rise]\t-"
        incr rows 2
    } elseif {[string match sg13g2_*df* $master]} {
        set data  [get_pins -of_objects [get_cells $name] -filter "name == D"]
        set clock [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
        puts $handle "$name\tD\t[pin_value $data slack_max]\t-\t-"
        puts $handle "$name\tCLK\t-\t[pin_value $clock arrival_max_rise]\t-"
        incr rows 2
    } elseif {[[$inst getMaster] isBlock]} {
        set clock [get_pins -of_objects [get_cells $name] -filter "name == A_CLK"]
        puts $handle "$name\tA_CLK\t-\t[pin_value $clock arrival_max_rise]\t-"
        incr rows
    }
}
close $handle
file rename -force $table.part $table
puts "timing rows: $rows"
