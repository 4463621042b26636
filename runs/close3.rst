.. ============================================================================
.. close3.rst
.. Closure run from a fresh clone
.. ============================================================================

====================================
Run record: fresh clone (close-3)
====================================

1 Run
=====

The run repeats close-2 from a fresh clone of main into an empty build
folder, to show that the committed files alone rebuild the signed-off block.
The clone was made at commit a4bbfb6 (tag v1.0), and ``make final handoff``
ran every stage from synthesis to the ECO rounds and the hand-off views at 8
threads. The clone was then fast-forwarded to commit 8b3baa9, whose flow,
constraint and view files equal those of a4bbfb6, and ``make signoff
SIGNOFF_FLAGS=--record`` found every stage current and ran only sign-off and
the project's own checks. The commits between the two add the exact LATENCY
read, the unit testbench of the sequencer and documents, so that sign-off
judged the newer testbench.

The stage times were 75 s for synthesis, 8 s for the floorplan, 12 minutes
for placement, 4 for the clock tree, 21 for global route, 60 for detailed
routing, 5 for the finishing stage, 45 for the repair round and 24 for the
electrical round.

2 Reproduction
==============

Every stage report of close-3 equals that of close-2 byte for byte: the clock
tree, global-route paths and the read-data and detector lengths, the
detailed-route DRC and antenna reports, the finishing report and both ECO
rounds. Of the hand-off views, the netlist, the LEF and both Liberty models
have the checksums of release 1.0, both SPEF files differ only in their date
line, and the GDS differs only in the dates of its library and structure
records. The layout picture is the same file. The figures below are close-3's
own, and they equal those of close-2 (``close2.rst``).

.. table:: Global route and routed lengths of close-3

   ===================================  ===================
   Figure                               Value
   ===================================  ===================
   Global-route overflow                0
   Read-data nets, global / detailed    254,671 / 240,269 um
   Detector nets, global / detailed     1,030,968 / 718,822 um
   Router markers, antenna violations   0, 0
   ===================================  ===================

3 Sign-off
==========

The whole ``signoff run`` with ``--record`` ended SIGNOFF PASS: 30 checks
passed, and frozen, levels, faults and record did not apply. Its 18 recorded
figures equal those in ``runs/signoff.csv`` from close-2, so the file is
unchanged. Of the 95 figures in its report, two differ from close-2's: the
share of mutants caught, now 100% (30 of 30, with 19 of 20 in control logic,
mutant 102 the one survivor), and the RTL simulation time.

.. table:: Sign-off figures of close-3

   ===================================  ==========================================
   Figure                               Value
   ===================================  ==========================================
   Setup slack, slow (func, shift)      +0.0004 ns, +1.068 ns
   Hold slack, fast / typical / slow    +0.067 / +0.129 / +0.195 ns
   Port registers from the mean         0.214 ns slow, 0.147 ns typical,
                                        0.133 ns fast
   Clock-pin slew, typical              69.1 ps worst of 8,775 pins
   Worst slew at an SRAM input          0.527 ns against 0.595 ns (slow)
   Mutants caught                       30 of 30, 19 of 20 in control logic
   Power on the workload                50.07 mW
   Static IR drop                       0.21% (2.47 mV, VDD)
   Utilization, placed cells            46.1%, 59,429
   ===================================  ==========================================

The project's own checks passed on the same database: the four-state reset
simulation judged 806 clock edges with no unknown control output (on the RTL), all 17 scan
chains shifted (8,775 flops), the worst supply segment carried 0.336 of the
DC current limit, global-route overflow was 0, all 217 clock gates took their
test enable from ``scan_en``, and all 136 feedthrough bits passed exactly two
unreset flops. ``make check-views`` on the clone then passed all three parts:
the LEF's size, origin and 480 pins equal the database's, every port figure of
the slow and fast Liberty models lies within 1.8 ps of flat timing (1,883
figures a corner), and the netlist and both SPEF files equal those that
sign-off compared.

4 Not done
==========

The worst setup path keeps the 0.4 ps of slack of close-2, since the layout is
the same. The RTL comparison still rests 263 of 28,757 compare points on
random runs.
