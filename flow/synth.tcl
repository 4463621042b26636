# ============================================================================
# synth.tcl
# Yosys synthesis with hierarchy and clock gates
# ============================================================================

source flow/setup.tcl
yosys -import

# Sources
package require json
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set handle [open $design_file]
set sources [dict get [json::json2dict [read $handle]] files]
close $handle

read_liberty -lib $cell_lib(slow)
read_liberty -lib $sram_lib(slow)
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top $design

# Register arrays
# Arrays with write ports become flops here, one register per word under its
# RTL name. The memory passes in synth would widen words and fold address
# flops into read ports, and the RTL comparison then finds no partner for
# those flops. Read mux inputs past the last word of an array are X, as in
# the RTL.
yosys proc
memory_collect
memory_map {t:$mem_v2} {r:WR_PORTS>0} %i
setundef -undriven -undef {w:$memory*}

# Generic synthesis
# Modules are not flattened, so register and net names keep their unit's
# instance path through to the layout. Booth multipliers make the four
# differential multipliers about a quarter smaller than the default array.
synth -top $design -booth -run :fine
opt -purge
synth -top $design -run fine:check

# Clock gates
# Registers that share an enable get the kit's gate with a test enable. Its
# SCE pin is tied low here and moved to scan_en when the scan flops go in.
clockgate -pos $clock_gate GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# Register names
splitnets
yosys rename -wire {t:$_*DFF*}

# Mapping
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 15.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib(slow) {*}$dont_use_args \
    -constr $constraints -D 8695

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Netlist
tee -o $build/1_synth.check check
tee -o $build/1_synth.stat stat -liberty $cell_lib(slow) -liberty $sram_lib(slow)
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
