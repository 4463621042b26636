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

![Routed layout of run freeze-4](doc/layout.png)

## Targets and results

The table gives the specification's targets against the latest measured
figures. Each figure names the run that made it; runs are listed in
`runs/index.rst`. The block is not signed off: the whole `signoff run` of the
frozen layout (run freeze-4) ends with SIGNOFF FAIL, and its misses stand in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup, slow corner | 8.695 ns (115 MHz), no negative slack | -0.661 ns, 126 endpoints in the ingress | freeze-4, sign-off |
| Hold, every corner | no negative slack | -0.008 ns on 5 SRAM address pins (typical, fast) | freeze-4, sign-off |
| SRAM clock lead (R9) | about 0.9 ns at the slow corner | 0.861 ns after the clock tree, 0.755 ns routed (0.312 ns fast) | freeze-4 |
| Port registers near the mean clock arrival | within 500 ps | within 254 ps after the clock tree | freeze-4, clock tree |
| Search interval | at most 131,072/lanes cycles | 32,768 cycles at 4 lanes | bench `workload` |
| Report latency | at most 48,000 cycles | 42,131 cycles | bench `workload` |
| Lanes | 4 to 12, nearest 33,000 placed cells | 4 | trial count |
| Placed cells | about 33,000 | 53,774 at placement, 59,023 routed | freeze-4 |
| Utilization | 46% within one point | 45.5% routed | freeze-4, routed |
| Outline | 2:1, long side east-west | core 3175.20 x 1587.60 um, frozen | freeze-4 |
| Global-route overflow | 0 at release | 0 | freeze-4, global route |
| Setup and hold in both modes at all corners, extracted | no negative slack | misses as above, both modes | freeze-4, sign-off |
| Static IR drop | 3% per rail | 0.25% | freeze-4, sign-off |
| Current density | DC limits of the technology LEF | worst 0.295 of the limit | freeze-4, `scripts/check_current.py` |
| Scan shift, four-state reset, feedthrough latency | every chain, no unknown control output, exactly two cycles | 17 of 17 chains, 0 unknowns, 136 of 136 bits | freeze-4, own checks |
| DRC and LVS | clean | both pass (DRC without the kit's extra rules, as a release) | freeze-4, sign-off |
| Testbench, coverage, mutants | pass | pass, 99.8% lines, 99.2% branches, 29 of 30 and 19 of 20 mutants | `make function` |

## Status

The RTL is frozen at the outline given in the specification, and the block
has been taken to a GDS and through one whole `signoff run`. It is not
signed off.

Every testbench run passes, and CI holds coverage and the mutant bars. The
trial count set `LANES` to 4. Placed slow-corner WNS was -0.25 ns against the
-0.43 ns allowed at placement.

The frozen RTL on the frozen outline (run freeze-4) routed to a GDS with zero
overflow, no router marker and no antenna violation, at 45.5% utilization.
Its global route had stopped the flow on a hold estimate of -0.257 ns at the
west feedthrough inputs, and detailed routing was started by hand. That miss
did not survive extraction, and the flow now allows for it. The whole
`signoff run` of this layout passed 25 checks, DRC, LVS, IR drop, gate
simulation, equivalence and crossings among them. Setup (-0.661 ns), hold
(-0.008 ns), clock-pin slew, and slew and capacitance miss in the ingress and
on the SRAM address and read-data nets. The RTL-against-netlist proof finds
746 registers that differ or have no partner, and no figure record exists yet
(`runs/freeze.rst`). The project's own checks all pass on this layout. An
earlier layout of older RTL (run route-0) is recorded in `runs/route_first.rst`.

The placed cell count is well above the planned 33,000 at either lane count
(run record `runs/trial_lanes.rst`), and no function was cut to reduce it.

Two mutants survive, because no test that is independent of the hardware's
latency can see them. Mutant 22 makes LATENCY read one cycle low, and mutant
102 changes the saturation of a 24-bit counter after 2^24 idle cycles. LATENCY
also reads short if a beam's next search starts before the last report of its
previous period has left, which no run reaches.

The runs are named in `runs/index.rst` with their commits. The testbench
figures come from commit d5c230b.

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with NumPy and pytest. The IHP SG13G2 kit is
read from `$PDK_ROOT` and the OpenROAD flow scripts' platform files from
`$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lane check, testbench, coverage and mutants, the flow through placement, floorplan check and early sign-off |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database in `build/flow/` |
| `make signoff` | rebuilds the block to GDS through both ECO rounds and runs `signoff` and the project's own checks |
| `make unit-map` | draws the placed cells by unit (`build/flow/3_place_units.png`) |
| `make handoff` | builds the hand-off views from the final database into `build/handoff/`: GDS, LEF, netlist, SPEF at slow and fast, Liberty at slow and fast, SDC by mode |
| `make check-views` | compares the committed views with the database and with flat timing, and the netlist and SPEF with sign-off's |
| `make update-views` | copies the built LEF and Liberty models into `views/` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python model and the vector generator |
| `tests/` | model tests and the generated vectors (`tests/cases/`) |
| `flow/` | Tcl flow by stage, constraints by mode (`flow/sdc/`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review, test plan |
| `runs/` | table of runs and their records |
| `views/` | LEF abstract and Liberty models for integration, generated by `make handoff` |
