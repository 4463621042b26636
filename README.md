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
covers no terminals. Release 1.3 implements the same function again from RTL
for lower power, with a data slew limit and spare cells in its base layers.
Release 1.4 repairs the register crossing at a clk_dsp reset and makes
LATENCY saturate, and is laid out again from RTL with the 1.3 flow.

![Routed layout of release 1.4 (run repair-1), its 35 spare groups in green](doc/layout.png)

## Releases

Each release is built from its release commit. A checkout carries no tags,
so the table names the commits.

| Release | Block | Run | Commit | Rebuilt by |
|---|---|---|---|---|
| 1.0 | the signed-off block | close-2 | a4bbfb6 | `git checkout a4bbfb6`, then `make signoff` |
| 1.1 | 1.0 rebuilt from a fresh clone, with exact LATENCY tests | close-3 | 35a4977 | `git checkout 35a4977`, then `make signoff` |
| 1.2 | 1.1 with BEAM_ENABLE, a functional ECO on the 1.1 final database | eco-1 | 9b63b18 | `git checkout 9b63b18`, then `make signoff` (1.1) and `make eco-signoff` |
| 1.3 | the 1.2 function implemented again for lower power, with a data slew limit and spare cells | power-1 | 55ca11d | `git checkout 55ca11d`, then `make signoff SIGNOFF_FLAGS=--release` |
| 1.4 | 1.3 with the register crossing and LATENCY repaired, laid out again from RTL | repair-1 | 4da9a57 | `git checkout 4da9a57`, then `make signoff SIGNOFF_FLAGS=--release` |

Main holds release 1.4: the RTL of 1.3 with two repairs, laid out again
from synthesis with the flow, constraints, floorplan, pins and spare cells
of 1.3. A clk_dsp reset that meets a register access before `reg_ack` no
longer lets `reg_ack` rise during the reset or loses the access, and
LATENCY saturates at 2^24 - 1. `make signoff` on main builds 1.4 from
synthesis to the ECO rounds, the scan pin stage and the hand-off views, and
signs it off with `signoff/vence_prd.toml`. Release 1.4 is a new layout and
no ECO of 1.3 exists, so every flow script in the tree runs in that build.
The scripts and patch of the 1.2 ECO run at commit 9b63b18 (table above).

## Targets and results

The table gives the specification's targets against the figures of release
1.4 from run repair-1 (`runs/repair1.rst`), with those of 1.3 (run power-1)
beside them. Runs are listed in `runs/index.rst`.

| Target | Specification | Measured, 1.4 (1.3) | Run |
|---|---|---|---|
| clk_dsp setup, slow corner | 8.695 ns (115 MHz), no negative slack | +0.107 ns in func (+0.107), +2.589 ns in shift (+1.670) | repair-1, sign-off |
| Hold, every corner | no negative slack | +0.072 ns at the fast corner (+0.067), +0.120 ns typical, +0.222 ns slow | repair-1, sign-off |
| Power on the workload | at most 46.74 mW, the goal set from the plan of measures before the 1.3 layout | 43.64 mW, 9.91 mW in the clock network (43.43, 9.92) | repair-1, sign-off |
| Idle power and service average | reported as estimates | idle 18.38 mW (18.26), service average 24.14 mW (24.00), both estimates | repair-1, `scripts/idle_power.py` |
| Data slew | at most 1.263 ns on data nets in both modes | no miss at any corner | repair-1, sign-off |
| Spare cells | about 1%, spread, fixed, leaf nearest each group at most 7 sinks | 560 cells (0.93%) in 35 groups, nearest leaves at 1 to 7 sinks | repair-1, `scripts/check_spares.py` |
| Pins and abstract | as 1.2 | every pin equal to 1.2's, abstract equal to 1.3's | repair-1, `make check-abstract`, sign-off |
| SRAM clock lead (R9) | about 0.9 ns at the slow corner | 0.901 ns after the clock tree, 0.742 ns routed (0.873, 0.760) | repair-1, flow reports |
| Port registers near the mean clock arrival | within 500 ps | within 338 ps of the mean (296) | repair-1, sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 98.7 ps (87.0) | repair-1, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner | repair-1, sign-off |
| Search interval | at most 131,072/lanes cycles | 32,768 cycles at 4 lanes | bench `workload` |
| Report latency | at most 48,000 cycles | 42,131 cycles | bench `workload` |
| Placed cells | about 33,000 (planned size corrected to about 59,000) | 60,512 routed, fill excluded, 560 of them spare (60,163) | repair-1, sign-off |
| Utilization | 46% within one point | 45.8% (45.7%) | repair-1, sign-off |
| Outline | 2:1, long side east-west | die 3235.68 x 1617.84 um, as 1.2 | repair-1 |
| Global-route overflow | 0 at release | 0 | repair-1, global route |
| Static IR drop | 3% per rail | 0.12% (1.50 mV) (0.10%) | repair-1, sign-off |
| Current density | DC limits of the technology LEF | worst 0.161 of the limit (0.214) | repair-1, `scripts/check_current.py` |
| Scan shift, four-state reset, feedthrough latency | every chain, no unknown control output, exactly two cycles | 17 of 17 chains (8,826 flops, at most 547 a chain, 70 spare flops outside), 0 unknowns on the final netlist, 136 of 136 bits | repair-1, own checks |
| DRC and LVS | clean | both pass (DRC without the kit's extra rules, as a release of this size) | repair-1, sign-off |
| Testbench, coverage, mutants | pass | 12 runs pass, 99.8% lines, 98.8% branches, mutants 96.7% of the draw and 90% in control logic | repair-1, sign-off |
| Every output against the 1.2 RTL | equal in every cycle, except the register port in accesses that a clk_dsp reset meets | 12 of 12 runs equal outside those accesses | `make compare-rtl` |

## Status

Release 1.4 is built by run repair-1 (`runs/repair1.rst`). Its RTL differs
from that of 1.3 in the register port and the sequencer only. The repaired
crossing is tested by the new cases of run `reset_dsp` (20 accesses cut by
a clk_dsp reset between the acknowledge and `reg_ack`), by the port-level
crossing bench of `make repair-bench`, and LATENCY past 2^24 cycles by the
unit testbench; each fails on the 1.3 RTL. The RTL comparison with 1.2
finds every output equal in every cycle of the twelve runs outside the
accesses that a clk_dsp reset meets, where only `reg_ack` and `reg_rdata`
differ.

The layout reached the 1.3 figures within a few percent: setup +0.107 ns
at the slow corner, hold +0.072 ns at the fast corner and 43.64 mW on the
workload. The release run on commit 4da9a57 ended
SIGNOFF PASS with 31 checks, after a run with `--record` renewed
`runs/signoff.csv` from the same database, and the own checks and the view
checks passed. A fresh clone of that commit passed CI (`.ci/run`) with an
empty HOME in 27 minutes 8 seconds, beside the release run.

The four-state reset simulation now runs on the final netlist, where it
judged 806 clock edges with no unknown control output. Up to release 1.3 it
read the RTL, although the run records gave it as a check of the final
database; they now say so.

Releases 1.1 to 1.3 are rebuilt from their release commits (table above).

Known and open (release notes, test plan):

- The SRAM clock lead is 0.742 ns routed at the slow corner, short of the
  plan's 0.9 ns. Hold at the SRAM pins passes.
- Mutant 95 of sign-off's draw drops a term of the report queue's gate
  enable that is implied whenever it is true, so no run can catch it (test
  plan, section 7.3). Mutants 1 and 104 are caught by the unit testbench
  only, which sign-off does not count. In the repair bench's own list, the
  mutant that sets the crossing's reset flag only in the release phase
  survives and is taken as equivalent at the specification's clocks.
- The testbench times the reset of a cut access from cfg_clk edges, which
  places it between the acknowledge and `reg_ack` only at the
  specification's clocks, and every cut access meets an idle block.
- The flow's stitching still places scan pins at the chain ends, so every
  new placement needs the scan pin stage after the ECO rounds.
- The four-state reset simulation covers the reset and 64 idle cfg_clk
  cycles only.
- The idle and service-average figures are estimates from an own
  gate-level run, not sign-off figures.

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with NumPy and pytest. The IHP SG13G2 kit is
read from `$PDK_ROOT` and the OpenROAD flow scripts' platform files from
`$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lane check, unit testbench, RTL comparison, port tables, the four-state reset simulation's own tests, gate testbench, testbench, coverage and mutants, the flow through placement, floorplan and gate checks and early sign-off |
| `make vectors` | regenerates `tests/cases/` from the model (the revision 2 cases in `tests/cases/eco/`, which the testbench reads, and the 1.1 cases) |
| `make unit-bench` | runs the sequencer's unit testbench on the RTL and on the mutants listed in `tests/cases/sequencer_mutants.txt` |
| `make repair-bench` | runs the register crossing and LATENCY benches on the RTL, on the RTL before their repair and on the mutants in `tests/cases/repair_mutants.txt` (19 minutes at four threads, outside CI) |
| `make compare-rtl` | runs the 1.2 RTL and the current RTL side by side on the twelve runs and compares every output port in every cycle, allowing only `reg_ack` and `reg_rdata` to differ in the accesses that a clk_dsp reset meets |
| `make port-tables` | writes the port figures of the committed timing models by port group and fails unless the integration notes hold them as written |
| `make xcheck-test` | shows the four-state reset simulation failing on small bad netlists |
| `make gate-bench` | runs the gate testbench on the RTL and on the mutants in `tests/cases/gate_mutants.txt` |
| `make check-gates` | checks the test enable of every clock gate and the sequencer's clocks in the scan-replaced netlist |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database in `build/flow/` |
| `make signoff` | rebuilds the block to GDS through the repair and electrical ECO rounds and the scan pin stage, builds the hand-off views and runs `signoff` and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` passes through) |
| `make check-spares` | checks the spare groups' places, ties and nearest clock leaves (`SPARES_ODB` names the database) |
| `make power-table`, `make slew-cost`, `make idle-power` | power by unit, class, clock level and gate, the cost of the data slew limit, and the idle gate-level run, on a final database and its sign-off outputs |
| `make unit-map` | draws the placed cells by unit (`build/flow/3_place_units.png`) |
| `make handoff` | builds the hand-off views from the final database into `build/handoff/`: GDS, LEF, netlist, SPEF at slow and fast, Liberty at slow and fast, SDC by mode |
| `make check-views` | compares the committed views with the database and with flat timing, the netlist and SPEF with sign-off's, the reset arcs, the abstract's pins with 1.2's and the models with 1.2's by port group |
| `make derate-table` | times every port figure in flat timing with and without the SDC's derates and in the models under them, and writes the derate margin by port group |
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
| `signoff/` | sign-off configuration of 1.4 and the locked limits |
| `doc/` | specification, interface specification, integration notes, design review, test plan, release notes |
| `runs/` | table of runs and their records |
| `views/` | LEF abstract and Liberty models for integration: 1.4 in `views/`, 1.1 to 1.3 in `views/1.1/` to `views/1.3/`, each built by its release commit |
