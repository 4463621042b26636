.. ============================================================================
.. close2.rst
.. Second closure run at the frozen outline
.. ============================================================================

==============================
Run record: closure (close-2)
==============================

1 Run
=====

The run started from an empty build folder and a clean checkout. Synthesis,
floorplan and placement ran at commit 18bdfb5, and the clock, route, finish
and ECO stages at commit e51663e, whose files for the first three stages
equal those of 18bdfb5. Every stage ran at 8 threads. The RTL is that of
close-1 (commit 2a9c00f). The run carries three fixes against close-1:

- after the clock tree, the sinks that the tree builder hangs on an upper
  tree net longer than 300 um get a leaf buffer for each group of sinks
  within 50 um (33 buffers, each with one sink on this tree),
- the global-route gate judges hold at the SRAM pins against -0.3 ns and
  elsewhere against -0.1 ns, since the estimate of the SRAM clock branch
  reads low there,
- the ECO stage runs two rounds: the repair round as in close-1, then an
  electrical round that only upsizes the drivers of pins within 5% of a slew
  or capacitance limit in the repair round's extraction.

A first try of the leaf buffers put one buffer at the centre of all sinks of
a net. Its global route left the three clock pins of close-1 at 204 to 208 ps
at the slow corner of the estimate, because the sinks of one upper net lie up
to 900 um apart, and it had moved the tree's dummy loads too. That run was
stopped after global route, and the grouping above replaced it.

2 Stage figures
===============

The stages gave the figures below (slow corner unless named, func mode,
flow's own timing with sign-off's capacitance factors, propagated clocks from
the clock tree on).

.. table:: Stage figures of close-2

   ======================  ======  ===========  =========  =====================  ========
   Stage                   Cells   Utilization  Setup WNS  Hold WNS (slow, fast)  Overflow
   ======================  ======  ===========  =========  =====================  ========
   Placement               53,864  43%          -0.42 ns   n/a                    n/a
   Clock tree              58,815  n/a          +0.084 ns  +0.143, +0.088 ns      n/a
   Global route            59,251  n/a          -0.047 ns  +0.174, -0.010 ns      0
   Routed, extracted       59,275  46%          -0.619 ns  +0.099, +0.026 ns      n/a
   ECO, repair round       59,429  46%          +0.001 ns  +0.195, +0.067 ns      n/a
   ECO, electrical round   59,429  46%          +0.000 ns  +0.195, +0.067 ns      n/a
   ======================  ======  ===========  =========  =====================  ========

The stage times were 66 s for synthesis, 12 minutes for placement, 4 for the
clock tree, 23 for global route, 54 for detailed routing with one antenna
round, 3 for the finishing stage, 45 for the repair round and 27 for the
electrical round.

The global routes of the 512 read-data nets add up to 254,671 um and their
detailed routes to 240,269 um. The 19,548 detector nets add up to 1,030,968 um
globally and 718,822 um in detail. Detailed routing ended with no router
marker and no antenna violation.

At global route, before repair, hold read -0.253 ns at the slow corner and
-0.158 ns at the fast one, all of it at SRAM address pins, with the SRAM
branch lead estimated at 0.55 ns (0.886 ns at the clock tree). After repair
hold read -0.010 ns at the fast corner, at an SRAM pin, and +0.174 ns at the
slow one; setup read -0.047 ns. The routed and extracted layout gave a lead
of 0.803 ns at the slow corner and 0.375 ns at the fast one.

3 Clock-pin slew
================

In close-1 four clock pins reached 158.9 ps at the typical corner. Each hung
on an upper net of the clk_dsp register tree. With a leaf buffer for each
such sink, the worst register clock pin reads 123.1 ps at the slow corner of
the global-route estimate and 108.2 ps at the slow corner of the final
extraction, and sign-off reads 69.1 ps at the typical corner, where its limit
of 150 ps applies.

4 ECO stage
===========

The repair round found no net with open parasitics, buffered 32 SRAM data
outputs, and added 114 cells in all (34 buffers on 73 nets for slew,
capacitance and fanout among them), resized 19 cells, rerouted 1,557
nets and put 40 antenna diodes on the rerouted nets. Its extraction left two SRAM data inputs over their slew limit at the
slow corner (``A_DIN[30]`` of banks 0 and 1, 0.61 ns against 0.595 ns, on the
same net as in close-1).

The electrical round read 8 pins within 5% of a slew or capacitance limit and
upsized four drivers, adding no cell:

.. code-block:: text

   u_buffer/wire4209                         buf_8 -> buf_16      A_DIN[30], banks 0 and 1
   u_buffer/wire4159                         buf_8 -> buf_16      A_DIN[38], bank 4
   u_buffer/g_bank[0].u_bank/read_data[61]   sdfrbpq_1 -> _2      its Q
   u_buffer/g_bank[1].u_bank/read_data[60]   sdfrbpq_1 -> _2      its Q

Two pins were left, both on the net of ``u_buffer/_3220_``, an o21ai_1 with no
larger drive, at 2.39 ns against a 2.51 ns limit. The round rerouted 16 nets
and its extraction shows no slew or capacitance miss.

5 Flow timing against sign-off
==============================

The flow's report of the final database (``7_eco``) and sign-off's timing of
the same database give the same five worst endpoints, with the same slack to
the picosecond.

.. table:: Worst setup endpoints at the slow corner, final database

   ===============================================  =========  =============
   Endpoint (slow, setup)                           Flow (ns)  Sign-off (ns)
   ===============================================  =========  =============
   u_buffer/g_bank[0].u_bank/address_q[6]/D         +0.000     +0.0004
   u_buffer/g_bank[2].u_bank/read_data[13]/D        +0.088     +0.0885
   u_buffer/g_bank[2].u_bank/read_data[27]/D        +0.158     +0.1578
   u_buffer/g_bank[0].u_bank/address_q[4]/D         +0.159     +0.1589
   u_buffer/g_bank[3].u_bank/read_data[25]/D        +0.160     +0.1604
   ===============================================  =========  =============

.. table:: Worst hold endpoints at the fast corner, final database

   ===============================================  =========  =============
   Endpoint (fast, hold)                            Flow (ns)  Sign-off (ns)
   ===============================================  =========  =============
   u_buffer/g_bank[3].u_bank/read_data[28]/D        +0.067     +0.0673
   u_correlator/det_beam[1]/D                       +0.081     +0.0808
   u_ft_east/q[95]/D                                +0.081     +0.0807
   u_ft_west/q[89]/D                                +0.081     +0.0809
   u_report_queue/level[2]/D                        +0.081     +0.0814
   ===============================================  =========  =============

The worst setup path, 0.4 ps of slack, runs from the ingress queue head to an
address register of bank 0, which stands beside its SRAM pins. It crosses
300 um from ``u_buffer/_3220_`` (an o21ai_1 at 2.39 ns of slew, 0.885 ns of
delay) to a buf_8 beside the register. A buffer beside that gate would give
the path margin; no stage adds one once the path meets timing.

6 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` on this build (stages unchanged, so it
built only the hand-off views and ran sign-off) ran the whole ``signoff run``
with ``--record`` of the ECO stage's database (``7_eco``), in both modes at the
slow, typical and fast corners, with the committed views of commit b26b06a.
It ended SIGNOFF PASS: 30 checks passed (lock, rebuilt, design, size, bench,
structure, coverage, antenna, placement, crossings, parasitics, electrical,
slack, corners, equiv, grid, macros, constrained, clocks, exceptions, sdc,
gatesim, power, routing, ir, mutants, rtl, lvs, drc and goals), and frozen,
levels, faults and record did not apply. It wrote its figures to
``runs/signoff.csv``. DRC ran without the kit's extra rules, as a release of
this size does.

.. table:: Sign-off figures of close-2

   ===================================  ==========================================
   Figure                               Value
   ===================================  ==========================================
   Setup slack, slow (func, shift)      +0.0004 ns, +1.068 ns
   Hold slack, fast / typical / slow    +0.067 / +0.129 / +0.195 ns
   Port registers from the mean         0.214 ns slow, 0.147 ns typical,
                                        0.133 ns fast (399 clk_dsp port
                                        registers)
   Clock-pin slew, typical              69.1 ps worst of 8,775 pins
   Worst slew at an SRAM input          0.527 ns against 0.595 ns (slow),
                                        0.394 ns against 0.476 ns (typical)
   Worst SRAM output load               50.8 fF against 64 fF (slow)
   RTL comparison                       passes, 263 of 28,757 points on random
                                        runs
   Power on the workload                50.07 mW, 16.19 mW of it in the clock
   Static IR drop                       0.21% (2.47 mV, VDD)
   Utilization, placed cells            46.1%, 59,429
   Signal wire                          4,622,326 um
   ===================================  ==========================================

7 Own checks and views
======================

The project's own checks, run by the same ``make signoff`` on the same
database and sign-off output, passed: the four-state reset simulation judged
806 clock edges with no unknown control output (on the RTL, not the database), the scan shift simulation
passed all 17 chains (8,775 of 8,775 flops), the worst supply segment carried
0.336 of the LEF's DC current limit, global-route overflow was 0, all 217
clock gates took their test enable from ``scan_en``, and all 136 feedthrough
bits passed exactly two unreset flops. ``make check-views`` passed all three
parts on the views built from this layout: the LEF pins equal the
database's, every port figure of the slow and fast Liberty models lies within
1.8 ps of flat timing (439 setup, 436 hold and 504 clock-to-output figures a
corner), and the netlist and both SPEF files equal those that sign-off
compared.

8 Not done
==========

The flow was not run again from a fresh clone of the release commit; the run
above started from an empty build folder at the commits named in section 1,
whose stage inputs equal the release commit's. The worst setup path keeps
0.4 ps of slack; a buffer beside ``u_buffer/_3220_`` would give it margin, and
no stage adds one.
