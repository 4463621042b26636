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

![Routed layout of release 1.3 (run power-1), its 35 spare groups in green](doc/layout.png)

## Releases

Each release is built from its release commit. A checkout carries no tags,
so the table names the commits.

| Release | Block | Run | Commit | Rebuilt by |
|---|---|---|---|---|
| 1.0 | the signed-off block | close-2 | a4bbfb6 | `git checkout a4bbfb6`, then `make signoff` |
| 1.1 | 1.0 rebuilt from a fresh clone, with exact LATENCY tests | close-3 | 35a4977 | `git checkout 35a4977`, then `make signoff` |
| 1.2 | 1.1 with BEAM_ENABLE, a functional ECO on the 1.1 final database | eco-1 | 9b63b18 | `git checkout 9b63b18`, then `make signoff` (1.1) and `make eco-signoff` |
| 1.3 | the 1.2 function implemented again for lower power, with a data slew limit and spare cells | power-1 | 55ca11d | `git checkout 55ca11d`, then `make signoff SIGNOFF_FLAGS=--release` |

Main holds release 1.3: a new implementation of the 1.2 function from RTL,
for lower power on the workload, with a data slew limit and spare cells in
the base layers. Its RTL starts from that of 1.2 (the 1.1 RTL with the 1.2
patch applied), and its testbench and vectors are those that signed off
1.2. `make signoff` on main builds 1.3 from synthesis to the ECO rounds, the
scan pin stage and the hand-off views, and signs it off with
`signoff/vence_prd.toml`.

## Targets and results

The table gives the specification's targets against the figures of release
1.3 from run power-1 (`runs/power1.rst`), with those of 1.2 (run eco-1)
beside them. Runs are listed in `runs/index.rst`.

| Target | Specification | Measured, 1.3 (1.2) | Run |
|---|---|---|---|
| clk_dsp setup, slow corner | 8.695 ns (115 MHz), no negative slack | +0.107 ns in func (+0.0045), +1.670 ns in shift (+0.444) | power-1, sign-off |
| Hold, every corner | no negative slack | +0.067 ns at the fast corner (+0.021), +0.136 ns typical, +0.214 ns slow | power-1, sign-off |
| Power on the workload | at most 46.74 mW, the goal set from the plan of measures before any layout | 43.43 mW, 9.92 mW in the clock network (50.17, 16.21) | power-1, sign-off |
| Idle power and service average | reported as estimates | idle 18.26 mW (21.91), service average 24.00 mW (28.35), both estimates | power-1 and power-2, `make idle-power` |
| Data slew | at most 1.263 ns on data nets in both modes | no miss at any corner | power-1, sign-off |
| Spare cells | about 1%, spread, fixed, leaf nearest each group at most 7 sinks | 560 cells (0.93%) in 35 groups, nearest leaves at 1 to 7 sinks | power-1, `scripts/check_spares.py` |
| Pins and abstract | as 1.2 | every pin equal to 1.2's | power-1, `make check-abstract` |
| SRAM clock lead (R9) | about 0.9 ns at the slow corner | 0.873 ns after the clock tree, 0.760 ns routed (0.886, 0.803) | power-1, flow reports |
| Port registers near the mean clock arrival | within 500 ps | within 296 ps of the mean (215) | power-1, sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 87.0 ps (69.1) | power-1, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner | power-1, sign-off |
| Search interval | at most 131,072/lanes cycles | 32,768 cycles at 4 lanes | bench `workload` |
| Report latency | at most 48,000 cycles | 42,131 cycles | bench `workload` |
| Placed cells | about 33,000 (planned size corrected to about 59,000) | 60,163 routed, fill excluded, 560 of them spare (59,530) | power-1, sign-off |
| Utilization | 46% within one point | 45.7% (46.1%) | power-1, sign-off |
| Outline | 2:1, long side east-west | die 3235.68 x 1617.84 um, as 1.2 | power-1 |
| Global-route overflow | 0 at release | 0 | power-1, global route |
| Static IR drop | 3% per rail | 0.10% (1.24 mV) (0.21%) | power-1, sign-off |
| Current density | DC limits of the technology LEF | worst 0.214 of the limit (0.336) | power-1, `scripts/check_current.py` |
| Scan shift, four-state reset, feedthrough latency | every chain, no unknown control output, exactly two cycles | 17 of 17 chains (8,791 flops, at most 545 a chain, 70 spare flops outside), 0 unknowns, 136 of 136 bits | power-1, own checks |
| DRC and LVS | clean | both pass (DRC without the kit's extra rules, as a release of this size) | power-1, sign-off |
| Testbench, coverage, mutants | pass | 12 runs pass, 99.8% lines, 99.3% branches, mutants 100% of the draw and 85% in control logic | power-1, sign-off |
| Every output against the 1.2 RTL | equal in every cycle | 12 of 12 runs equal | `make compare-rtl` |

## Status

Release 1.3 is built by run power-1 (`runs/power1.rst`) from the plan of
measures of run power-1.2 (`runs/power12.rst`), which analysed the 1.2
database before any RTL change and set the power goal of at most 46.74 mW
in the sign-off configuration before the first layout. The five RTL
measures are clock gates and enables on registers whose qualifier keeps
over 1.09 ns of setup slack, and the clock tree takes smaller buffers,
further apart, with wider leaf clusters. The workload's power fell from
50.17 to 43.43 mW, 6.29 mW of it in the clock network, and setup rose from
+0.0045 to +0.107 ns at the slow corner. The RTL comparison finds every
output equal to 1.2's in every cycle of the twelve runs, and the gate
testbench shows the gates closing and opening as intended.

The sign-off run of the ECO rounds' database failed two checks: one data
net at 1.278 ns against the 1.263 ns slew limit, and the rebuilt check,
which ran before the views were copied. The abstract check also found the
34 scan pins moved from their 1.2 places. A stage after the ECO rounds
(`flow/pins_eco.tcl`) buffers the net and returns the scan pins, and the
release run judged its database (`runs/power1.rst`, section 7).

Run power-2 (`runs/power2.rst`) rebuilt release 1.3 with `make signoff`
from a clean checkout on a new machine in 129 minutes. It reproduced every
stage figure of power-1, the abstract and both timing models byte for byte,
and ended SIGNOFF PASS with 31 checks and 43.43 mW on the workload, the own
checks passing. Fresh clones passed CI (`.ci/run`) with an empty HOME in
13 minutes, beside that run and again on an idle machine.

Releases 1.1 and 1.2 are rebuilt from their release commits (table
above).

Known and open (release notes, test plan):

- The SRAM clock lead is 0.760 ns routed at the slow corner, 43 ps below
  1.2's and short of the plan's 0.9 ns. Hold at the SRAM pins passes.
- Mutant 95 of sign-off's draw drops a term of the report queue's gate
  enable that is implied whenever it is true, so no run can catch it (test
  plan, section 7.3). Mutant 103 is caught by the unit testbench only, and
  mutant 97 changes no output.
- Layout 1.3 needed a stage after the ECO rounds for the scan pins and one
  slew repair; the flow's stitching still places scan pins at the chain
  ends, so a new placement moves them again until that stage runs.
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
| `make ci` | the test command: model tests, lane check, unit testbench, RTL comparison, port tables, gate testbench, testbench, coverage and mutants, the flow through placement, floorplan and gate checks and early sign-off |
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
| `signoff/` | sign-off configuration of 1.3 and the locked limits |
| `doc/` | specification, interface specification, integration notes, design review, test plan, release notes |
| `runs/` | table of runs and their records |
| `views/` | LEF abstract and Liberty models for integration: 1.3 in `views/`, 1.1 in `views/1.1/` and 1.2 in `views/1.2/`, each built by its release commit |
