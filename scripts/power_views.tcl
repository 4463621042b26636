# ============================================================================
# power_views.tcl
# Kit views for the power runs, typical corner included
# ============================================================================

# The flow's own setup defines only the slow and fast corners, and a corner
# cannot be added once Liberty is read, so the power runs read the same
# views here with the corners that they name in power_corners.
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram        RM_IHPSG13_1P_512x64_c2_bm_bist
set dont_use    {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set corner_name [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_name   [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef

define_corners {*}$power_corners
foreach corner $power_corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_name $corner].lib
    read_liberty -corner $corner $sram_views/lib/${sram}_[dict get $sram_name $corner].lib
}
set_thread_count $power_threads

# Wire estimates with the capacitance factors of sign-off's extraction,
# set once a database is read
set rc_scale [dict create]
foreach corner $power_corners {
    dict set rc_scale $corner [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
}
proc read_wire_rc {} {
    uplevel #0 source flow/rc.tcl
}

# Constraints as sign-off reads them, with scan_en and scan_mode held
proc read_checked_sdc {sdc} {
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $sdc
    if {[string match "*not found*" [utl::teeStringEnd]]} {
        error "$sdc names an object that does not exist"
    }
}

proc read_checked_spef {corner spef} {
    utl::teeStringBegin
    read_spef -corner $corner $spef
    if {[string match "*WARNING STA*" [utl::teeStringEnd]]} {
        error "$spef does not match the database"
    }
}

# Pin activity from a table of Tcl lines of the form
#   set "::so::activity(inst.pin)" {density duty}
# in which hierarchy separators are dots. The file is parsed, not sourced.
proc read_activity_table {path} {
    set handle [open $path]
    set values [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            dict set values [string map {\\ {}} $name] [list $density $duty]
        }
    }
    close $handle
    if {[dict size $values] == 0} {
        error "$path holds no pin activity"
    }
    set ::activity_values $values
    set pins 0
    set ports 0
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[dict exists $values $name]} {
            lassign [dict get $values $name] density duty
            sta::set_power_pin_activity $pin $density $duty
            incr pins
        }
    }
    foreach port [get_ports *] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[dict exists $values $name]} {
            lassign [dict get $values $name] density duty
            sta::set_power_input_port_activity $port $density $duty
            incr ports
        }
    }
    puts "activity: [dict size $values] entries, $pins pins and $ports ports set"
}

# Power report in JSON
# OpenSTA keeps its power results until an activity changes, and a new
# parasitic estimate alone leaves them stale, so one port activity is set
# again first.
proc report_fresh_power {corner path args} {
    set port [get_ports clk_dsp]
    if {[info exists ::activity_values] && [dict exists $::activity_values clk_dsp]} {
        sta::set_power_input_port_activity $port {*}[dict get $::activity_values clk_dsp]
    } else {
        lassign [get_property [lindex [get_pins -of_objects [get_nets clk_dsp] -filter "direction == input"] 0] activity] density duty
        sta::set_power_input_port_activity $port $density $duty
    }
    report_power -scene $corner -digits 6 -format json {*}$args > $path
}
