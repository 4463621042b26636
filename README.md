# Vence-PRD

Vence-PRD is the multi-beam LTE-M PRACH detector of a regenerative LEO
payload, built as one flat hard macro (`vence_prd`) on IHP SG13G2. It stores
one PRACH period of eight uplink beams in eight 512x64 SRAMs, correlates the
differential products of each beam against 64 roots at lags 1 and 2, and
refines up to four candidates a beam into 64-bit reports of root, metric,
frequency offset and timing advance. It also carries the payload's 136-bit
downlink sample bus from west to east through two register stages. The
detector runs on `clk_dsp` at 115 MHz (slow corner, 1.08 V, 125 C), and a
register port runs on the asynchronous 25 MHz `cfg_clk`. From release 1.2 a
register bit a beam (BEAM_ENABLE) stops the storing and search of a beam that
covers no terminals.

![Routed layout of release 1.3 (run power-1), its 35 spare groups in green](doc/layout.png)

## Releases

Each release is built from its release commit. A checkout carries no tags,
so the table names the commits.

| Release | Block | Run | Commit | Rebuilt by |
|---|---|---|---|---|
| 1.0 | the signed-off block | close-2 | a4bbfb6 | `git checkout a4bbfb6`, then `make signoff` |
| 1.1 | 1.0 rebuilt from a fresh clone, with exact LATENCY tests | close-3 | 35a4977 | `git checkout 35a4977`, then `make signoff` |
| 1.2 | 1.1 with BEAM_ENABLE, a functional ECO on the 1.1 final database | eco-1 | 9b63b18 | `git checkout 9b63b18`, then `make signoff` (1.1) and `make eco-signoff` |

Main holds release 1.3 in progress: a new implementation of the 1.2
function from RTL, for lower power on the workload, with a data slew limit
and spare cells in the base layers. Its RTL starts from that of 1.2 (the 1.1
RTL with the 1.2 patch applied), and its testbench and vectors are those
that signed off 1.2. `make signoff` on main builds and signs off the current
RTL with `signoff/vence_prd.toml`.

## Targets and results

The table gives the specification's targets against the figures of release
1.2, from run eco-1 and its sign-off, with those of 1.1 (run close-3) where
they differ. Runs are listed in `runs/index.rst`. At commit 9b63b18, `make
eco-signoff SIGNOFF_FLAGS=--record` on the eco-1 database ends SIGNOFF PASS (31 checks,
record written), and the release run (`--release`) ends SIGNOFF PASS with 32
checks. `make signoff`, run again on the 1.1 build after the ECO had landed,
ends SIGNOFF PASS with 31 checks and the close-3 figures
(`runs/eco1.rst`, section 6).

| Target | Specification | Measured, 1.2 (1.1) | Run |
|---|---|---|---|
| clk_dsp setup, slow corner | 8.695 ns (115 MHz), no negative slack | +0.0045 ns in func (+0.0004), +0.444 ns in shift (+1.068) | eco-1, sign-off |
| Hold, every corner | no negative slack | +0.021 ns at the fast corner (+0.067), +0.049 ns typical, +0.057 ns slow | eco-1, sign-off |
| ECO: 1.1 cells moved, resized, removed | 0 (goals set from the patch's plan) | 0, 0, 0 | eco-1, sign-off |
| ECO: cells added, nets rerouted | at most 140 and 400 (same goals) | 87 and 246 | eco-1, sign-off |
| ECO: frozen 1.1 layout | ports, pins, order, outline, placement, clock tree | unchanged, 16 new sinks listed | eco-1, sign-off |
| SRAM clock lead (R9) | about 0.9 ns at the slow corner | 0.886 ns after the clock tree, 0.803 ns routed (0.375 ns fast) | close-3 (unchanged by the ECO) |
| Port registers near the mean clock arrival | within 500 ps | within 215 ps of the mean at slow (214) | eco-1, sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 69.1 ps worst of 8,799 register clock pins | eco-1, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner | eco-1, sign-off |
| Search interval | at most 131,072/lanes cycles | 32,768 cycles at 4 lanes | bench `workload` |
| Report latency | at most 48,000 cycles | 42,131 cycles | bench `workload` |
| Lanes | 4 to 12, nearest 33,000 placed cells | 4 | trial count |
| Placed cells | about 33,000 (planned size corrected to about 59,000) | 59,530 routed, fill excluded (59,429) | eco-1, sign-off |
| Utilization | 46% within one point | 46.1% | eco-1, sign-off |
| Outline | 2:1, long side east-west | die 3235.68 x 1617.84 um, frozen | eco-1 |
| Global-route overflow | 0 at release | 0 | eco-1, patch stage |
| Static IR drop | 3% per rail | 0.21% (2.47 mV, VDD) | eco-1, sign-off |
| Current density | DC limits of the technology LEF | worst 0.336 of the limit | eco-1, `scripts/check_current.py` |
| Power on the workload | reported | 50.2 mW (16.2 mW in the clock) | eco-1, sign-off |
| Scan shift, four-state reset, feedthrough latency | every chain, no unknown control output, exactly two cycles | 17 of 17 chains (8,791 flops, at most 551 a chain), 0 unknowns, 136 of 136 bits | eco-1, own checks |
| DRC and LVS | clean | both pass (DRC without the kit's extra rules, as a release of this size) | eco-1, sign-off |
| Equivalence and RTL against the final netlist | every register | both pass, 167 of 28,805 RTL points resting on the random runs | eco-1, sign-off |
| Testbench, coverage, mutants | pass | 12 runs pass, 99.8% lines, 99.2% branches, 30 of 30 and 18 of 20 mutants | eco-1, sign-off |

## Status

Release 1.2 is signed off. The change was made as a functional ECO on the
final database of 1.1 (`runs/eco1.rst`). At commit 9b63b18,
`eco/find_nets.py` finds the nets
that the patch reuses by query, among them the period start compare, which
has no net of its own in the synthesized netlist and is found by random
simulation. `eco/patch.tcl` adds 86 cells beside their connections with every
1.1 cell locked, and the repair round added one hold buffer with every 1.1
cell and untouched net held. The first two layouts missed setup (-0.334 ns
through the new discard select, then -0.006 ns on the 1.1 worst path from
rerouted 1.1 nets beside it), and the third closed at +0.0045 ns. The
patched copy's testbench has twelve runs, four of them for the enable,
including the write near a period start whose whole period may follow
either value.

Releases 1.1 and 1.2 are rebuilt from their release commits (table
above). Run close-3 built 1.1 from a fresh clone with every stage report
equal to that of close-2 (`runs/close3.rst`).

Known and open (release notes, test plan):

- The worst setup path keeps 4.5 ps of slack at the slow corner (the 1.1
  path from the ingress queue head to a bank 0 address register, 0.4 ps in
  1.1). Rerouting beside it moved it by 10 ps in run eco-1b.
- Mutant 102 (saturation of the interval count after 2^24 cycles) survives
  the top-level testbench and is caught by the unit testbench of the
  sequencer (`make unit-bench`), which sign-off does not count. Mutant 96
  (`since_start` without reset) changes no output, but in the 1.2 run
  sign-off's proof did not finish in its time, so it counts as a survivor.
- The race check of `enable_race` is per beam, and the model's own timing
  never splits a race. The 1.2 evidence for the new logic beyond sign-off's
  draw comes from RTL variants and a second draw run by hand, not in CI.
- The RTL comparison rests 167 of 28,805 compare points on random runs.
- The timing models carry no derate. The integration notes give the margin
  the top adds (section 6.1) and the reset arcs of the 1.2 models (6.2).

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
| `make vectors` | regenerates `tests/cases/` from the model (the revision 2 cases in `tests/cases/eco/`, which the testbench reads, and the 1.1 cases) |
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
| `signoff/` | sign-off configurations of 1.1 and 1.2, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review, test plan, release notes |
| `runs/` | table of runs and their records |
| `views/` | LEF abstract and Liberty models for integration: 1.1 in `views/`, 1.2 in `views/1.2/`, each built by its release commit |
