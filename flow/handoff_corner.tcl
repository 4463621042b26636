# ============================================================================
# handoff_corner.tcl
# Flat extracted layout at one corner, for views and checks
# ============================================================================

# Expects design, corner, database, spef and sdc to be set.

# Kit views
# The flow's setup loads both corners, and a model written with two corners
# loaded takes its clock-to-output from the wrong one. The setup is therefore
# sourced in a child interpreter, which stops before loading, for its names.
set names [interp create]
$names eval {source flow/setup.tcl}
set cell_lib [$names eval [list set cell_lib($corner)]]
set sram_lib [$names eval [list set sram_lib($corner)]]
set threads  [$names eval {set threads}]
interp delete $names

read_liberty $cell_lib
read_liberty $sram_lib
read_db $database
set_thread_count $threads

# Escaped slashes made plain, as in the parasitics
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints as sign-off reads them
# ----------------------------------------------------------------------------

proc read_parasitics {file} {
    sta::set_path_divider |
    read_spef $file
    sta::set_path_divider /
}

read_parasitics $spef

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for clock arrivals leaves each net's reduced model behind.
read_parasitics $spef
