.. ============================================================================
.. release_notes.rst
.. Release notes of the vence_prd hard macro
.. ============================================================================

=========================
Vence-PRD release notes
=========================

1.4
===

Released: the ``vence_prd`` hard macro of 1.3 with two faults of its RTL
repaired, laid out again from that RTL with the flow, constraints,
floorplan, pins, power grid and spare cells of 1.3. ID reads 0x5052_4402,
as in 1.2 and 1.3. The abstract's pins equal those of 1.2 and 1.3 (``make
check-abstract``). Every output port of the 1.4 RTL equals that of the 1.2
RTL in every cycle of the twelve runs, except ``reg_ack`` and
``reg_rdata`` during the accesses that a clk_dsp reset meets (``make
compare-rtl``).

Changes against 1.3:

- Register crossing (specification, section 3.2). In 1.3 a clk_dsp reset
  asserted after the cfg side had seen the acknowledge and before
  ``reg_ack`` rose cleared the acknowledge synchronizer, which looked like
  the end of the handshake. ``reg_ack`` then rose during the reset, a write
  that the reset had undone was never performed again, and a read returned
  the value from before the reset. In 1.4 ``reg_ack`` does not rise while
  the cfg_clk copy of the reset is low or after a reset seen during the
  access, and the request is carried across again and served after the
  reset. A normal access still takes eight cfg_clk cycles.
- LATENCY saturates at 2^24 - 1, as INTERVAL does (interface
  specification, section 3). In 1.3 it counted modulo 2^24.
- The timing models are rebuilt from the new layout (integration notes,
  section 6.3).

Run and commit: run repair-1 (``runs/repair1.rst``) from the RTL and flow
of commit 4e3d40d, judged by the release run of that record, which ended
SIGNOFF PASS with 31 checks. Release commit 4da9a57.

Open or known:

- The SRAM clock lead is 0.742 ns routed at the slow corner (0.274 ns
  fast), short of the plan's 0.9 ns. Hold at every SRAM pin passes.
- Stitching still places the scan pins beneath the chain ends, and the
  scan pin stage returns them to their 1.2 places (33 pins in this run).
- Mutant 95 of sign-off's draw survives and no run can catch it. Mutants 1
  and 104 are caught by the unit testbench, which sign-off does not count
  (test plan, section 7.3).
- A clk_dsp reset asserted just before the edge at which ``reg_ack``
  would rise is seen at that edge only through the cfg_clk copy of the
  reset, which falls with ``rst_dsp_n``, and a reset that close to the edge
  may be taken either way. The simulations are zero-delay RTL runs that keep
  every reset edge at least 0.25 ns from a clock edge, so that case is not
  simulated.
- The idle power (18.38 mW) and the service average (24.14 mW) are
  estimates from the project's gate-level run, not sign-off figures.

1.3
===

Released: the ``vence_prd`` hard macro of 1.2, implemented again from RTL for
lower power on the workload, with the function, ports, pins, outline,
floorplan, macro places and power grid of 1.2. ID reads 0x5052_4402 as in
1.2, since the function's revision is unchanged. Every output port of the
1.3 RTL equals that of the 1.2 RTL in every cycle of the twelve runs of the
1.2 testbench (``make compare-rtl``), and the abstract's pins equal those of
1.2 (``make check-abstract``).

Changes against 1.2:

- Clock gates and enables (specification, section 11.2): the detector's
  magnitude stages, the refinement's CORDIC stages and inputs, and idle
  gates on the select unit and the report queue, each with ``scan_en`` as
  its test enable. The sequencer, the feedthrough, the SRAM bank and
  read-data registers, the reset synchronizers and the register port are as
  in 1.2.
- A clock tree of buf_8 and buf_4 buffers, 200 um apart, with leaf clusters
  of 80 um. Its cells draw 9.9 mW on the workload against 16.2 mW, and the
  mean clk_dsp insertion at the slow corner is 2.82 ns against 3.56 ns.
- Both SDC modes hold data nets to 1.263 ns of slew, which sign-off now
  requires.
- 35 groups of 16 spare cells (560 cells), fixed at the floorplan stage,
  with the leaf buffer nearest each group at seven sinks or fewer
  (integration notes, section 15).
- The timing models are rebuilt. The shorter clock insertion moves every
  port arc, by up to 1.3 ns at the slow corner (integration notes, section
  6.3).
- Power on the workload 43.43 mW against 50.17 mW, under the goal of
  46.74 mW that the plan of measures set before any layout
  (``runs/power12.rst``).

Run and commit: run power-1 (``runs/power1.rst``) from the RTL, flow and
goal of commit 71536bc, with the scan pin stage of commits d070ed6 and
e6f5ae8, judged by the release run in ``runs/power1.rst`` (section 7),
which ended SIGNOFF PASS with 31 checks. Release commit 55ca11d. The
plan of measures and the goal come from run power-1.2
(``runs/power12.rst``).

Open or known:

- The SRAM clock lead is 0.760 ns routed at the slow corner (0.288 ns
  fast), 43 ps below 1.2's and short of the plan's 0.9 ns. Hold at every
  SRAM pin passes.
- Stitching still places the scan pins beneath the chain ends, and a stage
  after the ECO rounds returns them to their 1.2 places. A new placement
  needs that stage again.
- Mutant 95 of sign-off's draw survives and no run can catch it (test plan,
  section 7.3). Mutant 103 is caught by the unit testbench, which sign-off
  does not count, and mutant 97 changes no output.
- The idle power (18.26 mW) and the service average (24.00 mW) are
  estimates from the project's gate-level run, not sign-off figures.

After the release, run power-2 (``runs/power2.rst``) rebuilt 1.3 with
``make signoff`` from a clean checkout of commit 31c66ee, whose flow,
constraint, sign-off and view files are those of 55ca11d. It reproduced
every stage figure of power-1 and the abstract and both timing models byte
for byte, and ended SIGNOFF PASS with 31 checks. On its database the
integration notes now give the release 1.3 clock insertion, port figures,
derate margins, reset arcs, scan chains, IR drop and view comparison
(sections 5, 6, 8, 10 and 14), where 1.3 was released with the derate
margins of 1.2 and the port tables of 1.1, and the idle run on the final
database gave the figures above.

1.2
===

Released: the ``vence_prd`` hard macro of 1.1 with one enable bit a beam.
BEAM_ENABLE (0x018, reset 0x0000_00FF) lets the payload stop storing and
searching a beam that covers no terminals. A period that starts with its
beam's bit low is accepted and discarded whole, and changes neither the
region, ENERGY nor DROPS (specification, section 5.1). ID reads revision 2
(0x5052_4402). No port, pin, SRAM or clock is added, the LEF equals that of
1.1 apart from the database named in its first line, and with BEAM_ENABLE at
its reset value the block behaves as 1.1 except for the reads of ID and
0x018.

The change is a functional ECO on the final database of 1.1: 86 cells of
patch logic and flops, 14 antenna diodes and one hold buffer, with every 1.1
cell in its place and size (``runs/eco1.rst``). The 1.1 RTL, testbench, flow
and sign-off configuration are unchanged, so ``make signoff`` still builds
and signs off 1.1. The RTL and testbench changes are patches in ``eco/``.

Changes against 1.1 besides the function:

- The timing models carry recovery and removal arcs on both reset pins, and
  the integration notes give how the top applies sign-off's 5% derate to the
  models (sections 6.1 and 6.2), with figures measured on the 1.2 database.
- The testbench of 1.2 has four more runs (twelve in all) and catches two
  further mutants of a second draw (test plan, section 6).

Run and commit: run eco-1 (``runs/eco1.rst``) on the database of run
close-3, built by the ECO scripts of commit c66d59a and the repair round of
commit e23d0e5, which also holds the 1.2 views and recorded figures, and
signed off by ``make eco-signoff SIGNOFF_FLAGS=--record`` and by the release
run in ``runs/release.rst``. CI passed on commit 60cd677 (8 checks, 944 s).
Release commit 9b63b18.

Open or known:

- The worst setup path keeps 4.5 ps of slack at the slow corner (the 1.1
  path from the ingress queue head to a bank 0 address register). Rerouting
  beside it moved it by 10 ps in an earlier layout of the ECO.
- Mutants 102 (as in 1.1) and 96 (equivalent, but its proof did not finish
  in sign-off's time) survive the default draw of the 1.2 testbench. Mutants
  106 and 108 of a second draw change no output at the specified clocks.
- The race check of ``enable_race`` is per beam, and the model's own timing
  never splits a race (test plan, section 6.7).
- The RTL comparison rests 167 of 28,805 compare points on random runs.

1.1
===

Released: the ``vence_prd`` hard macro of 1.0, rebuilt from a fresh clone of
the repository in run close-3. The RTL, constraints, flow and committed views
are those of 1.0. The netlist, the LEF, both Liberty models and the SDC of
both modes have the checksums of 1.0, the SPEF files differ only in their date
lines, and the GDS only in the dates of its library and structure records
(``runs/release.rst``).

Changes against 1.0:

- The testbench reads LATENCY exactly after the single search of
  ``reset_dsp`` and catches the mutant for LATENCY one cycle low (22).
  Sign-off's draw is now caught whole (30 of 30), and 19 of 20 mutants in
  control logic.
- A unit testbench of the sequencer (``make unit-bench``, in CI) reads
  INTERVAL and LATENCY exactly, across the saturation of the 24-bit interval
  count, and catches mutants 22 and 102.
- The specification gives the start of a search in an idle block (the fourth
  clk_dsp edge after the period's last sample) and states that INTERVAL
  saturates.

Run and commit: run close-3 (``runs/close3.rst``), signed off by ``make
signoff SIGNOFF_FLAGS=--record`` on a fresh clone (SIGNOFF PASS, 30 checks)
and by the release run in ``runs/release.rst``. Release commit 35a4977.

Open or known:

- The worst setup path keeps 0.4 ps of slack at the slow corner.
- The mutant for the saturation of the interval count (102) survives the
  top-level testbench, since a top-level run would need 2^24 cycles without a
  search. The unit testbench catches it, and sign-off does not count that
  bench.
- The RTL comparison rests 263 of 28,757 compare points on random runs.
- The timing models carry no derate and the reset pins no removal figure.

1.0
===

Released: the ``vence_prd`` hard macro on IHP SG13G2 at 115 MHz, frozen
outline 3235.68 x 1617.84 um, as the GDS, the LEF abstract, the scan-inserted
netlist, Liberty timing models at the slow and fast corners, SPEF at the slow
(max RC) and fast (min RC) corners and the SDC of the func and shift modes,
all built by ``make handoff`` from the database of run close-2. The LEF and the
Liberty models are committed under ``views/``; the other views are rebuilt
from the release commit and checked against the checksums in
``runs/release.rst``. ``doc/integration.rst`` gives the pins, supplies,
clocks, port timing, resets, scan, power and IR drop.

Run and commit: run close-2 (``runs/close2.rst``), signed off by a whole
``signoff run`` that ended SIGNOFF PASS with 30 checks, and by the release run
in ``runs/release.rst``. Release commit a4bbfb6.

Open or known:

- The worst setup path keeps 0.4 ps of slack at the slow corner.
- The mutants for LATENCY one cycle low (22) and for the saturation of the
  24-bit interval count after 2^24 idle cycles (102) survive; no test sees
  either yet (test plan).
- The RTL comparison rests 263 of 28,757 compare points on random runs.
- The timing models carry no derate and the reset pins no removal figure.
- The layout was built from an empty build folder, not from a fresh clone of
  the release commit; its stage inputs equal the release commit's.
