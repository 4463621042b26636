.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their cover
.. ============================================================================

=========================
Vence-PRD design review
=========================

1 First review
==============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each finding below showed a failing case, and the plan and
the specification carry its fix. The table gives the test or run that covers
each finding and whether it has passed on the design.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 30 9 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A saturated beam at (-128, -128) sums 2^26 and wraps the 24-bit energy to 0, so every root passes the threshold.
     - serious
     - Each energy term is rounded half-up to drop 3 bits, at most 2^23 a beam.
     - Bench run ``beams``.
     - Passed in bench run ``beams``, with the energy of both beams as modelled.
   * - R2
     - 12 or 10 lanes miss 131,072/lanes cycles (10,944 against 10,923 at 12).
     - serious
     - ``LANES`` is 4 or 8, and other values stop elaboration.
     - Search interval goal, elaboration check with ``LANES`` = 6.
     - Passed. ``scripts/check_lanes.sh`` stops 6 and 12, and a search takes 32,768 cycles at 4 lanes.
   * - R3
     - The unit estimates reach 43,600 placed cells against 33,000.
     - serious
     - The trial synthesis and placement at both lane counts set ``LANES``.
     - Trial run record in ``runs/``.
     - Done. 69,968 cells at 8 lanes and 50,982 at 4 (placed 76,577 and 57,061), so ``LANES`` is 4.
   * - R4
     - An outline sized from synthesized area ends at 49 to 52% utilization.
     - serious
     - The outline is sized from the first routed run and fixed at RTL freeze.
     - Floorplan check in CI, utilization of the signed-off run.
     - Open. The outline was fixed at RTL freeze and gives 45.5% at global route (run freeze-4). The routed figure is not yet measured.
   * - R5
     - A clk_dsp reset after the acknowledge reached the cfg side raises ``reg_ack`` with cleared data, and a cfg reset tears the held address.
     - serious
     - Hold registers are loaded only by the handshake and never reset. The cfg-side acknowledge synchronizer has the cfg_clk reset only, and a flag records a clk_dsp reset that meets a request in flight. ``reg_ack`` then stays low, and the request, still held high, is carried across again and served after the reset.
     - Bench run ``reset_dsp``, whose writes and reads (actions 0x14 and 0x15) are cut by a clk_dsp reset asserted between the acknowledge and ``reg_ack``, and bench run ``reset_cfg``.
     - Passed in bench runs ``reset_dsp`` (its 20 cut accesses included) and ``reset_cfg`` on the repaired crossing.
   * - R6
     - A reset after sample 1,000 stores the rest of the burst as a new period.
     - moderate
     - A period starts after a programmable idle gap, and a period that finds its region busy is dropped whole.
     - Bench runs ``overrun`` and ``reset_dsp``.
     - Passed in bench runs ``overrun`` and ``reset_dsp``.
   * - R7
     - Scan ports are untimed in func mode, or miss by 8 ns with the shift budget.
     - moderate
     - Scan ports carry 3.9 ns in func and 16 ns in shift.
     - ``signoff run --early`` in CI, timing check in both modes.
     - The sdc and constrained checks pass in both modes (run route-0). In the sign-off runs of close-2 and of close-3 (commit 8b3baa9, a fresh clone), slack passes in both modes at the slow, typical and fast corners (shift: +1.068 ns of setup and +0.067 ns of hold).
   * - R8
     - A shift-mode uncertainty of 0.261 ns fails the 3% rule at 40 ns.
     - moderate
     - 1.2 ns on both clocks in shift.
     - sdc check in shift mode.
     - Passed in the early sign-off (sdc in shift mode).
   * - R9
     - SRAM input hold reaches 1.38 ns at the slow corner, so 608 pins fail with a 0.3 ns clock lead.
     - moderate
     - The SRAM clock pins lead the read-data registers by about 0.9 ns at the slow corner.
     - Hold at both corners in the sign-off timing check, hold cell count in the run record.
     - Closed. The lead is 0.886 ns at the slow corner after the clock tree of runs close-2 and close-3 and 0.803 ns routed (0.375 ns at the fast corner). The address, enable and write registers stand beside their SRAM pins, and hold at every SRAM pin passes in both modes at the slow, typical and fast corners in the sign-off runs of close-2 and close-3 (worst hold of the block +0.067 ns, fast, at a read-data register). The global-route estimate of the branch reads the lead low (0.55 ns at slow), so the flow judges hold at the SRAM pins there against -0.3 ns.

2 Second review
===============

A second reading of the plan found the cases below. Each is settled in the
specification and the model, and covered as the table says.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 30 9 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A preamble of amplitude 100 sums 10,240,000 in the 24-bit repetition correlation, which wraps to a 180 degree offset.
     - serious
     - Each repetition term is rounded half-up to drop 3 bits (at most 2^22), and the residual-tone terms likewise stay below 2^22.
     - Bench run ``beams``, model test.
     - Passed in bench run ``beams`` and in the model test of a preamble of amplitude 100.
   * - S2
     - A clk_dsp reset after ``reg_ack`` rose with ``reg_req`` still high lowers ``reg_ack`` early or repeats the access.
     - serious
     - The crossing request is withdrawn on its acknowledge, ``reg_ack`` rises only once the crossing is idle, and a cfg_clk flop holds it.
     - Bench run ``reset_dsp`` (action 0x0B).
     - Passed in bench run ``reset_dsp`` (action 0x0B).
   * - S3
     - A root table write during a search dechirps a candidate with another root.
     - moderate
     - A pair's entries are read once at its start, and each candidate carries the step that was read.
     - Bench run ``registers``.
     - Passed in bench run ``registers`` (a ROOT write after its pair was read).

3 Revision 1.2 review
=====================

Revision 1.2 of the plan, which adds BEAM_ENABLE as an ECO on the 1.1
database, was reviewed against the requirements, the plan and the 1.1
specification, interface specification and sources. Each finding below showed
a failing case, and the plan and the specification carry its fix. The table
gives the test or run that covers each finding and whether it has passed on
the design.

.. list-table:: Findings of the revision 1.2 review
   :header-rows: 1
   :widths: 5 30 9 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A 1.1 vector reads ID and expects 0x5052_4401 where 1.2 returns 0x5052_4402, and a read of the formerly unmapped 0x018 returns 0xFF. No 1.1 vector writes BEAM_ENABLE, so a mutant that ties it to 0xFF survives and its new flops never toggle.
     - serious
     - The specification names the two reads that differ, and those vectors are regenerated from the model for revision 2. The ECO's testbench patch carries the model's new cases and runs that write BEAM_ENABLE.
     - Bench, coverage and mutants checks of the ECO sign-off configuration on the patched RTL, and the bench check of the 1.1 configuration on the 1.1 RTL.
     - Passed: the 1.1 bench on the 1.1 RTL in close-3; the ECO sign-off of run eco-1 (bench 12 of 12, lines 99.8%, branches 99.2%, mutants 30 of 30 and 18 of 20).
   * - E2
     - Beam 3 captures 500 samples and its bit is cleared. If the disabled period dropped the partial period and cleared the capture flag, the region would stay in CAPTURE without being free, and every later period of beam 3 would be dropped as busy until a reset, with STATUS[3] reading 0.
     - serious
     - A disabled period leaves a partial period in CAPTURE untouched, and the next enabled period drops it once and is stored from sample 0. The enable never frees a region.
     - Bench run ``enable_capture``.
     - Passed in bench run ``enable_capture`` (ECO sign-off of run eco-1).
   * - E3
     - The write reaches clk_dsp through the cfg_clk synchronizer, so its cycle moves by one between RTL, gate simulation and silicon, and the ingress decides in the cycle after the register loads. A rule that the period-start sample sees the old value can neither hold nor be tested at the ports.
     - serious
     - As for THRESHOLD, the order near a period start is free, and the whole period follows either the old or the new value.
     - Bench run ``enable_race``, which accepts either outcome for the whole period and rejects a mixed one.
     - Passed in bench run ``enable_race`` (ECO sign-off of run eco-1), where beams of one write split between the two outcomes; a mixed outcome was seen to fail.
   * - E4
     - Copying the fan-in cones of every register that reads the store, push, restart or drop decisions changes about 1,400 flops and 2,000 ingress cells with their 1.1 sizing and hold repair, for a function of about 16 flops and a few dozen gates.
     - serious
     - The netlist change is a scripted patch of the new flops and of the gates on the decision nets, and every unchanged register and cone is reused. The resynthesized patched RTL is only the reference for equiv and rtl.
     - The ECO's goals on cells added, removed and resized, and equiv and rtl on the ECO netlist.
     - Passed in run eco-1: 87 cells added, none removed or resized, equiv and rtl pass.
   * - E5
     - Running the 1.1 ECO rounds again repairs every net with 25% slew and capacitance margins, upsizes drivers within 5% of a limit, resizes and moves cells far from the change and reads a 1.1 extraction that no longer matches. In run close-1 a second repair round broke four SRAM inputs (up to 0.64 ns against 0.595 ns).
     - serious
     - The routed ECO database is extracted first, and one repair round works on new and touched nets only, with every 1.1 instance locked and not resized.
     - The ``[frozen]`` placement comparison and the ECO's goals on cells resized and moved.
     - Passed in run eco-1: placement frozen, 0 cells moved and 0 resized, one repair round added one hold buffer.
   * - E6
     - Enable wires from control to an ingress in the west edge strip would cross the west SRAM column (about 825 um or more), and an added leaf buffer would fail the ``[frozen]`` clock-tree comparison.
     - minor
     - In the 1.1 layout the ingress stands beside the control unit (ingress cells at about x 955 to 1,440 um and y 450 to 1,160 um, control at x 890 to 1,630 um and y 15 to 800 um), so the enable wires do not cross the west SRAM column. The BEAM_ENABLE flops are placed beside the register port, where their write data and read-back meet, so only the eight enable wires run to the ingress, and the repair round buffers them where slew or capacitance needs it. No leaf buffer is added, and the 16 new sinks are listed under the ``[frozen]`` clock-tree exceptions.
     - The ``[frozen]`` clock-tree comparison of the ECO sign-off configuration.
     - Passed in run eco-1: clock tree frozen with the 16 new sinks listed, no leaf buffer added.

4 Revision 1.3 review
=====================

Revision 1.3 of the plan, a new base-layer implementation of the 1.2
function for lower power with a data slew limit and spare cells, was
reviewed against the requirements, the plan, the earlier findings and the
1.2 sources, flow, constraints, run records and testbench. Each finding
below showed a failing case, and the plan and the specification carry its
fix. The table gives the test or run that covers each finding and whether it
has passed on the design.

.. list-table:: Findings of the revision 1.3 review
   :header-rows: 1
   :widths: 5 30 9 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A power goal fixed ahead of any analysis asks the stress workload for a saving that no figure supports, while the slew repair and the spare cells add power, so the goal would be missed or met by measures chosen for the figure.
     - serious
     - The 1.2 database is analysed first, and the goal on ``power_mw`` is the sum of the measures' estimates less the slew repair's and the spare cells' cost, set before the first layout run.
     - The power analysis record ``runs/power12.rst`` and the ``power_mw`` goal of the sign-off configuration, committed before the first layout run.
     - Passed: the record and the goal of at most 46.74 mW landed in commit 71536bc, from which run power-1 started; run power-1 gave 43.43 mW on the workload.
   * - P2
     - The SRAM bank address register ends the worst path. Qualified by its request, it would be gated, and the request logic would meet the gate's enable pin, which sees the clock 0.29 to 0.59 ns early and has its own setup, so the path would fail by about that much.
     - serious
     - The enable budget is the period less the gate's lead, its setup and the uncertainty. A register whose qualifier has less slack stays ungated, the bank address, data and mask registers among them.
     - The enable slack of each new gate in the power analysis, and setup in the sign-off timing check.
     - Passed: every RTL measure's qualifier had at least 1.09 ns of slack in 1.2 (``runs/power12.rst``, section 9), the bank address, enable and write registers keep their clock, and setup passes in run power-1 (+0.107 ns at the slow corner).
   * - P3
     - Between searches only the sequencer's cycle counters change. Gated idle, INTERVAL and LATENCY would read short after a gap between searches.
     - serious
     - The sequencer is left out of the measures.
     - Bench runs ``reset_dsp`` and ``workload``, the sequencer's unit testbench, and the gate testbench's check that no gate clocks the sequencer.
     - Passed: the sequencer's RTL equals 1.2's, both runs pass with the exact LATENCY and INTERVAL reads, the unit testbench and ``make gate-bench`` pass, and ``make check-gates`` finds its 563 gated registers behind gates inferred from their own load enables only.
   * - P4
     - The testbench compares a report only at its transfer, and equivalence compares 1.3 with its own RTL, so a report queue that changes ``rep_data`` while ``rep_valid`` is low, or a gate that moves a report by a cycle, passes every check.
     - serious
     - A project script runs the 1.2 and 1.3 RTL side by side on the stimulus of all twelve runs and compares every output port in every cycle, ``rep_data`` included.
     - ``make compare-rtl`` (``scripts/compare_rtl.py``), in CI.
     - Passed: all twelve runs equal at every output port in every cycle, and a report queue one cycle late, which the testbench passes, fails the comparison (test plan, section 7.1).
   * - P5
     - The chain check counts every cell with a scan data pin, so unchained spare flops fail it. A leaf of eight sinks is at the kit's fanout limit, so a metal-only change cannot hook a spare flop onto it.
     - serious
     - Spare flops are named outside the chains with their reason, each group has a spare clock buffer, and the leaf nearest each group keeps at most seven sinks.
     - The chain check and the spare cell check on the 1.3 database, and the integration notes' list of spares with the nearest leaf and its load.
     - Passed: in run power-1 the scan shift simulation passes all 17 chains with the 70 spare flops named outside them, the spare check finds 35 groups of 16 cells at their floorplan places with tied inputs and open outputs, and the leaf nearest each group drives 1 to 7 loads (integration notes, section 15).
   * - P6
     - The service-average figure rests on a stress run and an idle run. A new clock tree moves every arc of the timing models. Operand isolation on the vectoring CORDIC's output register would change the report's angle before the report is taken.
     - minor
     - The service average is reported as an estimate, the integration notes give each port group's change in the models against 1.2, and no register that holds an output is isolated.
     - The power record, the model delta of the view checks, and the RTL comparison with the gate testbench's hold check of the angle register.
     - Passed: the idle and service-average figures are marked as estimates in the run records and the integration notes, the model change by port group is in the integration notes (section 6.3), and the angle register holds from DONE until its report is taken in the gate testbench, whose isolation mutant of it is caught.
