# ============================================================================
# setup.tcl
# Kit views, corners and parasitics for every stage
# ============================================================================

# Design
set design      vence_prd
set build       [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set threads     4

# Kit
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram        RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef    $platform/lef/sg13g2_tech.lef
set cell_lef    $platform/lef/sg13g2_stdcell.lef
set sram_lef    $sram_views/lef/$sram.lef

set cell_lib(slow)  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)   $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast)  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(slow)  $sram_views/lib/${sram}_slow_1p08V_125C.lib
set sram_lib(typ)   $sram_views/lib/${sram}_typ_1p20V_25C.lib
set sram_lib(fast)  $sram_views/lib/${sram}_fast_1p32V_m55C.lib

# Cells
set site            CoreSite
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set clock_gate      sg13g2_slgcp_1
set dont_use        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Routing layers
set min_signal_layer  Metal2
set max_signal_layer  Metal5
set supply_pin_layer  TopMetal1
set horizontal_pin_layer  Metal3
set vertical_pin_layer    Metal2

# Tracks on Metal1 to Metal5
# The platform's tracks miss the cell grid, so every routing layer uses the
# site pitch across (0.48 um) and the Metal1 pitch along the rows (0.42 um).
set track_x  0.48
set track_y  0.42

# Yosys reads only the names above
if {[info commands read_lef] eq ""} {
    return
}

# Views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Timing corners
# The typical views serve power analysis only.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $sram_lib($corner)
}

set_thread_count $threads

# Parasitics by corner
# Sign-off extracts with the platform's rules and then scales capacitance
# by 1.12 at the slow corner (maximum RC) and by 0.88 at the fast corner
# (minimum RC), resistance unchanged. The flow applies the same factors to
# the platform's wire estimates and to its own extraction, so that its
# slack matches sign-off's. Without them the freeze-4 layout read -0.056 ns
# of setup in the flow and -0.661 ns in sign-off.
set rc_settings flow/rc.tcl
set rc_scale    [dict create slow 1.12 fast 0.88]

# Extracted SPEF read once for each corner, with that corner's unit
proc read_corner_spef {spef} {
    foreach {corner scale} $::rc_scale {
        set copy [file rootname $spef]_$corner.spef
        set found [exec sed -n {/^\*C_UNIT 1 PF$/=} $spef]
        if {[llength $found] != 1} {
            error "$spef has no capacitance unit line of 1 PF"
        }
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
        read_spef -corner $corner $copy
    }
}

# Constraints
# A name in the SDC that matches nothing stops the stage. The flow then
# frees scan_en and scan_mode, which sign-off holds in each mode, so that
# repair buffers the scan enable and reset bypass nets and times the paths
# of both modes.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    if {[string match "*not found*" [utl::teeStringEnd]]} {
        error "$sdc names an object that does not exist"
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
