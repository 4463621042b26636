# ============================================================================
# port_timing.tcl
# Port setup, hold and clock-to-output of the flat layout or its model
# ============================================================================

set design    vence_prd
set view      $::env(PORT_VIEW)
set corner    $::env(HANDOFF_CORNER)
set out       $::env(HANDOFF_DIR)
set sdc       $::env(PORT_SDC)
set report    $::env(PORT_REPORT)
set clocks    {clk_dsp cfg_clk}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
    set database  $::env(FINAL_ODB)
    set spef      $out/${design}_$corner.spef
    source flow/handoff_corner.tcl
} elseif {$view eq "model"} {
    set setup [interp create]
    $setup eval {source flow/setup.tcl}
    set tech_lef [$setup eval {set tech_lef}]
    interp delete $setup
    read_lef $tech_lef
    read_lef $::env(MODEL_LEF)
    read_liberty $::env(MODEL_LIB)

    # Wrapper with the block's ports, taken from the netlist's header
    set handle [open $out/$design.v]
    set names {}
    set declarations {}
    set connections {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend names $name
            lappend declarations "    $direction $range$name;"
            lappend connections ".$name\($name\)"
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
            break
        }
    }
    close $handle
    set wrapper $report.top.v
    set handle [open $wrapper w]
    puts $handle "module top ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "    $design block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design top

    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
} else {
    error "PORT_VIEW must be flat or model"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $clocks} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set lines {}

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

proc captured {end clock} {
    set target [$end target_clk]
    return [expr {$target ne "NULL" && [get_name $target] eq $clock}]
}

# Each port is timed from a zero delay against one clock at a time, and only
# checks on that clock count. The model is made the same way, from the port
# with the clock's source edge at time zero and without derates.
foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        foreach edge {rise fall} {
            set worst [dict create]
            foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min_max \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                if {![captured $end $clock]} continue
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                if {[$end min_max] eq "max"} {
                    set kind setup
                    set value [expr {$arrival - $latency + [$end margin]}]
                } else {
                    set kind hold
                    set value [expr {$latency - $arrival + [$end margin]}]
                }
                if {![dict exists $worst $kind] || $value > [dict get $worst $kind]} {
                    dict set worst $kind $value
                }
            }
            dict for {kind value} $worst {
                lappend lines [join [list $kind [get_name $port] $clock $edge [ns $value]] \t]
            }
        }
    }
    unset_input_delay -clock $clock $inputs

    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach side {max min} {
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    if {![captured $end $clock] || [$end is_path_delay]} continue
                    lappend lines [join [list clock_out_$side [get_name $port] $clock $edge [ns [$end data_arrival_time]]] \t]
                }
            }
        }
    }
    unset_output_delay -clock $clock $outputs
}

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts "port timing: [llength $lines] figures in $report"
