# Vence-PRD

Vence-PRD is the multi-beam LTE-M PRACH detector of a regenerative LEO
payload, built as one flat hard macro (`vence_prd`) on IHP SG13G2. It stores
one PRACH period of eight uplink beams in eight 512x64 SRAMs, correlates the
differential products of each beam against 64 roots at lags 1 and 2, and
refines up to four candidates a beam into 64-bit reports of root, metric,
frequency offset and timing advance. It also carries the payload's 136-bit
downlink sample bus from west to east through two register stages. The
detector runs on `clk_dsp` at 115 MHz (slow corner, 1.08 V, 125 C), and a
register port runs on the asynchronous 25 MHz `cfg_clk`.

![Routed layout of run close-3, the same picture as close-2's](doc/layout.png)

## Targets and results

The table gives the specification's targets against the latest measured
figures. Each figure names the run that made it; runs are listed in
`runs/index.rst`. Run close-3 built the block from a fresh clone of main at
commit a4bbfb6 (tag v1.0), and `make signoff SIGNOFF_FLAGS=--record` on that
clone at commit 8b3baa9, whose flow and view files are the same, ends SIGNOFF
PASS: 30 checks pass, and frozen, levels, faults and record do not apply to
that run. Every stage report of close-3 equals that of close-2, so the
records of both (`runs/close3.rst`, `runs/close2.rst`) describe this layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup, slow corner | 8.695 ns (115 MHz), no negative slack | +0.0004 ns in func, +1.068 ns in shift | close-3, sign-off |
| Hold, every corner | no negative slack | +0.067 ns at the fast corner, +0.129 ns typical, +0.195 ns slow | close-3, sign-off |
| Flow timing against sign-off | same worst paths within 2% of the period | the five worst setup (slow) and hold (fast) endpoints equal to the picosecond | close-3, final database |
| SRAM clock lead (R9) | about 0.9 ns at the slow corner | 0.886 ns after the clock tree, 0.803 ns routed (0.375 ns fast) | close-3 |
| Port registers near the mean clock arrival | within 500 ps | within 214 ps of the mean at slow, 147 ps typical, 133 ps fast | close-3, sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 69.1 ps worst of 8,775 register clock pins | close-3, sign-off |
| Slew and capacitance | Liberty and SDC limits | no miss at any corner (worst SRAM input 0.527 ns against 0.595 ns at slow) | close-3, sign-off |
| Search interval | at most 131,072/lanes cycles | 32,768 cycles at 4 lanes | bench `workload` |
| Report latency | at most 48,000 cycles | 42,131 cycles | bench `workload` |
| Lanes | 4 to 12, nearest 33,000 placed cells | 4 | trial count |
| Placed cells | about 33,000 (planned size corrected to about 59,000) | 59,429 routed, fill excluded | close-3, sign-off |
| Utilization | 46% within one point | 46.1% | close-3, sign-off |
| Outline | 2:1, long side east-west | die 3235.68 x 1617.84 um, frozen | close-3 |
| Global-route overflow | 0 at release | 0 | close-3, global route |
| Static IR drop | 3% per rail | 0.21% (2.47 mV, VDD) | close-3, sign-off |
| Current density | DC limits of the technology LEF | worst 0.336 of the limit | close-3, `scripts/check_current.py` |
| Power on the workload | reported | 50.1 mW (16.2 mW in the clock) | close-3, sign-off |
| Scan shift, four-state reset, feedthrough latency | every chain, no unknown control output, exactly two cycles | 17 of 17 chains (8,775 flops), 0 unknowns, 136 of 136 bits | close-3, own checks |
| DRC and LVS | clean | both pass (DRC without the kit's extra rules, as a release of this size) | close-3, sign-off |
| RTL against the final netlist | every register | passes, 263 of 28,757 points resting on the random runs | close-3, sign-off |
| Testbench, coverage, mutants | pass | 8 runs pass, 99.8% lines, 99.2% branches, 30 of 30 and 19 of 20 mutants | close-3, sign-off |

## Status

The RTL is frozen at the outline given in the specification. Since the
freeze it has changed once, with a failing testbench run as the reason:
LATENCY now counts each report from its own search start, even when the
beam's next search starts while that report waits in the report queue.

Run close-2 took the frozen RTL from an empty build folder through synthesis,
placement, the clock tree, routing and two ECO rounds to a GDS, and the whole
`signoff run` of that layout ends SIGNOFF PASS. The flow's timing equals
sign-off's, because its estimates and its extraction carry sign-off's
capacitance factors by corner. The ingress is placed compactly beside the west
SRAM column, the registers on the SRAM inputs stand beside their pins, and
synthesis keeps register arrays as named flops, so the RTL comparison passes.
Sinks that the tree builder hung on long upper clock nets get leaf buffers of
their own, which took the worst clock-pin slew at the typical corner from
158.9 ps (close-1) to 69.1 ps. The ECO stage repairs from the routed
extraction and then upsizes the drivers of pins within 5% of a slew or
capacitance limit, which cleared the last slew and capacitance misses. The
worst setup path keeps 0.4 ps of slack at the slow corner. Run close-3 built
the same layout again from a fresh clone, and every stage report, the netlist,
the LEF and the Liberty models came out identical.

The testbench reads LATENCY exactly once, in `reset_dsp`, from the search
start rule of the specification (section 6), and so catches mutant 22
(LATENCY one cycle low). Mutant 102, the saturation of the 24-bit interval
count after 2^24 cycles without a search, is out of reach of a top-level run
within the testbench's 40 s, and sign-off counts it as its one survivor. A
unit testbench of the sequencer (`make unit-bench`, in CI) reaches that count
through the sequencer's own ports and catches both mutants. The test plan
gives the details.

The hand-off views (`make handoff`) and `doc/integration.rst` give the
close-2 figures, which close-3 repeats, and the committed LEF and Liberty
models, built from the close-2 layout, are equal to those built from close-3
and held so by sign-off.

Release 1.0 (tag `v1.0`) is made from run close-2 and release 1.1 (tag
`v1.1`) from run close-3: a `signoff run --release` of each database ended
SIGNOFF PASS with nothing open (31 checks). `doc/release_notes.rst` says what
was released and what is known to remain, and `runs/release.rst` gives the
checksums of the hand-off views.

The runs are named in `runs/index.rst` with their commits.

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with NumPy and pytest. The IHP SG13G2 kit is
read from `$PDK_ROOT` and the OpenROAD flow scripts' platform files from
`$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lane check, unit testbench, testbench, coverage and mutants, the flow through placement, floorplan check and early sign-off |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make unit-bench` | runs the sequencer's unit testbench on the RTL and on the mutants listed in `tests/cases/sequencer_mutants.txt` |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database in `build/flow/` |
| `make signoff` | rebuilds the block to GDS through the repair and electrical ECO rounds, builds the hand-off views and runs `signoff` and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` passes through) |
| `make unit-map` | draws the placed cells by unit (`build/flow/3_place_units.png`) |
| `make handoff` | builds the hand-off views from the final database into `build/handoff/`: GDS, LEF, netlist, SPEF at slow and fast, Liberty at slow and fast, SDC by mode |
| `make check-views` | compares the committed views with the database and with flat timing, and the netlist and SPEF with sign-off's |
| `make update-views` | copies the built LEF and Liberty models into `views/` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and the sequencer's unit testbench |
| `model/` | bit-exact Python model and the vector generator |
| `tests/` | model tests and the generated vectors (`tests/cases/`) |
| `flow/` | Tcl flow by stage, constraints by mode (`flow/sdc/`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review, test plan, release notes |
| `runs/` | table of runs and their records |
| `views/` | LEF abstract and Liberty models for integration, generated by `make handoff` |
