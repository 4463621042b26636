# ============================================================================
# latency.tcl
# Register clock latency, port registers and SRAM lead
# ============================================================================

# One line for each corner: the mean clk_dsp latency at the registers, the
# widest distance of a port register from it (west and east groups apart),
# and the lead of the SRAM clock pins over the read-data registers
proc latency_summary {} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_dsp]
    set die_cx [expr {([[[ord::get_db_block] getDieArea] xMax]) / 2000.0}]

    # Port registers by edge
    set west {}
    set east {}
    set south {}
    set control_ports {clk_dsp cfg_clk rst_dsp_n rst_cfg_n scan_en scan_mode}
    set port_pins {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in $control_ports} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            lappend port_pins [list $port [file dirname [get_full_name $pin]]]
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            lappend port_pins [list $port [file dirname [get_full_name $pin]]]
        }
    }
    foreach entry $port_pins {
        lassign $entry port register
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set x [expr {[[$bterm getBBox] xCenter] / 1000.0}]
        if {$x < 1.0} {
            lappend west $register
        } elseif {$x > 2 * $die_cx - 1.0} {
            lappend east $register
        } else {
            lappend south $register
        }
    }

    # SRAM clock pins and the read-data registers
    set sram_pins {}
    set data_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [get_cells [$inst getName]]
        lappend sram_pins [get_pins -of_objects $cell -filter "name == A_CLK"]
        foreach load [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
            if {$clock_pin ne ""} {
                lappend data_pins $clock_pin
            }
        }
    }

    set lines {}
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} $latencies {
            lappend values [expr {1e9 * [dict get $corners $corner]}]
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "%-5s clk_dsp latency mean %.3f min %.3f max %.3f ns" $corner $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        foreach group {west east south} {
            set worst 0.0
            set sum 0.0
            set count 0
            dict for {pin corners} $latencies {
                if {[file dirname [get_full_name $pin]] in [set $group]} {
                    set offset [expr {1e9 * [dict get $corners $corner] - $mean}]
                    set sum [expr {$sum + $offset}]
                    incr count
                    if {abs($offset) > abs($worst)} {
                        set worst $offset
                    }
                }
            }
            if {$count > 0} {
                append line [format ", %s ports %+.3f mean %+.3f worst" $group [expr {$sum / $count}] $worst]
            }
        }
        foreach group {sram_pins data_pins} {
            set total 0.0
            foreach pin [set $group] {
                set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_dsp $corner]}]
            }
            set group_mean($group) [expr {1e9 * $total / [llength [set $group]]}]
        }
        append line [format ", SRAM lead %.3f ns" [expr {$group_mean(data_pins) - $group_mean(sram_pins)}]]
        lappend lines $line
    }
    return [join $lines \n]
}
