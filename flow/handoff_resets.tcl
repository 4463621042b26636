# ============================================================================
# handoff_resets.tcl
# Timing model with reset recovery and removal arcs
# ============================================================================

source flow/handoff_model.tcl

# ----------------------------------------------------------------------------
# Reset release against each clock
# ----------------------------------------------------------------------------

# write_timing_model files the recovery check of a reset pin as a setup arc,
# and the SDC's hold false path takes its removal check away. Both checks are
# timed here as the tool times the other arcs: from a zero input delay,
# without derates, against the clock pin with the insertion delay inside.
set resets {rst_dsp_n rst_cfg_n}
set clocks {clk_dsp cfg_clk}

unset_timing_derate
unset_path_exceptions -hold -from [get_ports $resets]

set release [dict create]
foreach clock $clocks {
    set_input_delay 0 -clock $clock [get_ports $resets]
    foreach reset $resets {
        foreach end [find_timing_paths -rise_from [get_ports $reset] -to [get_clocks $clock] -path_delay min_max \
                         -group_path_count 1000 -endpoint_path_count 1] {
            set target [$end target_clk]
            if {$target eq "NULL" || [get_name $target] ne $clock} continue
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set check recovery
                set value [expr {$arrival - $latency + [$end margin]}]
            } else {
                set check removal
                set value [expr {$latency - $arrival + [$end margin]}]
            }
            set key [list $reset $clock $check]
            if {![dict exists $release $key] || $value > [lindex [dict get $release $key] 0]} {
                dict set release $key [list $value $arrival $latency [$end margin]]
            }
        }
    }
    unset_input_delay -clock $clock [get_ports $resets]
}

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

# The parts of each arc go to the log for the integration notes
dict for {key parts} $release {
    lassign $parts value arrival latency margin
    puts "reset arc [join $key { }]: [ns $value] ns, pin to synchronizer [ns $arrival] ns,\
          clock insertion [ns $latency] ns, library [ns $margin] ns"
}

# ----------------------------------------------------------------------------
# Reset arcs in the model
# ----------------------------------------------------------------------------

set handle [open $model]
set text [read $handle]
close $handle

foreach reset $resets {
    set start [string first "\n    pin(\"$reset\") \{\n" $text]
    set stop  [string first "\n    \}\n" $text $start]
    if {$start < 0 || $stop < 0} {
        error "the model has no pin $reset in the expected form"
    }
    set group [string range $text $start $stop]

    # Every arc of a reset pin must be a release (rise) setup arc that the
    # measurement above reproduces to the picosecond.
    set arcs [regexp -all -inline {related_pin : "([^"]+)";\n\s*timing_type : (\S+);\n\s*(\S+)\(scalar\) \{\n\s*values\("([^"]+)"\);} $group]
    if {![llength $arcs] || [regexp -all {timing\(\)} $group] != [llength $arcs] / 5} {
        error "pin $reset has arcs of an unexpected form"
    }
    set tool_values [dict create]
    foreach {-> clock type constraint value} $arcs {
        if {$type ne "setup_rising" || $constraint ne "rise_constraint"} {
            error "pin $reset has a $type $constraint arc against $clock"
        }
        foreach check {recovery removal} {
            if {![dict exists $release [list $reset $clock $check]]} {
                error "no $check check of $reset against $clock was timed"
            }
        }
        set recovery [lindex [dict get $release [list $reset $clock recovery]] 0]
        if {abs($recovery * 1e9 - $value) > 0.001} {
            error "recovery of $reset against $clock is [ns $recovery] ns, and the tool gave $value ns"
        }
        dict set tool_values $clock $value
    }

    # The tool orders a pin's arcs differently from run to run, so the arcs
    # are written again in the order of the clock list, recoveries first.
    set arc_groups ""
    foreach type {recovery removal} {
        foreach clock $clocks {
            if {![dict exists $tool_values $clock]} continue
            if {$type eq "recovery"} {
                set value [dict get $tool_values $clock]
            } else {
                set value [ns [lindex [dict get $release [list $reset $clock removal]] 0]]
            }
            append arc_groups "      timing() \{\n" \
                              "        related_pin : \"$clock\";\n" \
                              "        timing_type : ${type}_rising;\n" \
                              "        rise_constraint(scalar) \{\n" \
                              "          values(\"$value\");\n" \
                              "        \}\n" \
                              "      \}\n"
        }
    }
    foreach clock [dict keys $tool_values] {
        dict unset release [list $reset $clock recovery]
        dict unset release [list $reset $clock removal]
    }
    set head [string range $group 0 [string first "\n      timing() \{\n" $group]]
    set text [string replace $text $start $stop $head$arc_groups]
}
if {[dict size $release]} {
    error "reset checks without an arc in the model: [dict keys $release]"
}

# The header names this script as the generator
set header_end [string first "*/\n" $text]
if {[string first "/* Timing model of $design at the $corner corner," $text] != 0 || $header_end < 0} {
    error "the model has no header comment in the expected form"
}
set header "/* Timing model of $design at the $corner corner, func mode, generated by make handoff\n"
append header "   (flow/handoff_resets.tcl) from [file tail $database] and [file tail $spef]. */\n"

set handle [open $model w]
puts -nonewline $handle $header[string range $text $header_end+3 end]
close $handle
