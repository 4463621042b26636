.. ============================================================================
.. eco1.rst
.. Beam enable ECO of release 1.2
.. ============================================================================

===============================
Run record: beam enable (eco-1)
===============================

1 Run
=====

Release 1.2 adds BEAM_ENABLE as a functional ECO on the final database of
release 1.1 (``build/flow/7_eco.odb``, the layout of run close-3). ``make
eco`` runs three stages on it at 8 threads, each saving its database in
``build/eco/flow/``:

- ``8_1_patch`` (``eco/find_nets.py``, ``eco/patch.tcl``): the netlist patch,
  placement of the new cells with every 1.1 cell locked, and an incremental
  global route of the touched nets, 41 s.
- ``8_2_route`` (``eco/route.tcl``): detailed routing of those nets, antenna
  repair, fill and extraction, 60 minutes, of which two antenna rounds took
  two thirds.
- ``8_eco`` (``eco/repair.tcl``): one repair round from that extraction with
  every 1.1 cell and every untouched 1.1 net held, routing, fill, extraction
  and GDS, 20 minutes.

The three stages of eco-1 ran from the scripts as committed: the content
hash in each stage's stamp equals that of the committed inputs, so ``make
eco`` on a checkout of the release finds every stage current.

The patch finds what it reuses by query. The period start compare
(``idle[sample_beam] > IDLE_GAP``) has no net of its own in the 1.1 netlist,
which ABC restructured, so ``find_nets.py`` simulates the netlist on 4,096
random states and takes the nets that equal it: ``u_ingress/_0567_`` and its
copy ``_0575_``. The sample valid register has seven loads. Two of them reach
only the decision registers, two reach them only at a period start, one is a
scan input, and the inverter that feeds the beam decoders reaches both the
idle counters and the decisions. The idle counters must keep counting the
samples of a disabled period, so that inverter and its decoders stay on the
raw sample valid, and each of the seven decision inputs that the decoders
feed is gated with the discard beside its gate.

.. table:: Cells added by the patch

   ==================================================  =====  =========================================
   Function                                            Cells  Placed
   ==================================================  =====  =========================================
   BEAM_ENABLE flops (inverted storage, Q and Q_N)     8      beside the register port's read-hold
   Write hold, decode of 0x018 and 0x000, read-back    27     registers
   Discard flags and their next-state logic            25     beside the ingress decisions
   Discard select, kept samples, decision gates        16     beside the ingress decisions and gates
   Beam select copies                                  6      at the sample_beam registers
   Reset and scan-enable buffers of the two groups     4      beside each group
   ==================================================  =====  =========================================

The 16 flops are stitched into the nearest clk_dsp chains ahead of the
nearest scan flop, and are clocked from four existing leaf buffers that had
fewer than eight loads (``clknet_leaf_188``, ``clknet_leaf_189``,
``clock_leaf_8`` and ``clknet_leaf_32``). No leaf buffer is added. The patch
touched 146 nets: 94 new ones and 52 nets of 1.1 whose pins changed, which
lost their wires and were routed again.

2 Attempts
==========

The first two layouts missed setup and were replaced, each after reading its
paths. They were made with earlier versions of ``eco/patch.tcl`` that were
not committed, and the differences are those described below.

.. table:: Setup at the slow corner after routing and extraction

   ========  ============  ============  ==========================================================
   Layout    Setup WNS     Setup TNS     Worst path and cause
   ========  ============  ============  ==========================================================
   eco-1a    -0.334 ns     -14.07 ns     period start compare, discard select, kept sample,
                                         restart: the select and an undersized gate in series
                                         after the compare, and 63 fF more on ``sample_beam``
   eco-1b    -0.006 ns     -0.006 ns     the 1.1 worst path (ingress queue head to bank 0
                                         address register), 16 ps longer where rerouted 1.1 nets
                                         of the cloned decoders passed beside it
   eco-1     +0.004 ns     0             the same path
   ========  ============  ============  ==========================================================

For eco-1b, the gates that read the sample only at a period start take a
kept sample built from the enable alone, so the compare reaches them as in
1.1; the new loads of the compare hang on its copy ``_0575_``, not on the
net that the decisions read; and the beam select copies stand at their
registers. eco-1a and eco-1b cloned the seven beam decoders onto the kept
sample. Each clone loaded two decode nets once more, and each decoder lost a
load, so 68 nets of 1.1 were routed again, several of them beside the
slowest 1.1 path, which keeps 0.4 ps of slack. For eco-1 the decoders stay
as they are and a gate beside each of the seven decision inputs applies the
discard, and one reset and one scan-enable buffer serve each group of eight
flops. That left 52 rerouted 1.1 nets and gave back the 10 ps.

3 Results
=========

The repair round found no slew, capacitance or setup miss on the new and
touched nets and added one hold buffer (``u_reg_port/read_hold[3]`` data
input, 0.020 ns before repair). The router's two antenna rounds added 14
diodes, on three of the eight enable wires that run from the register port
to the ingress (about 900 um) and on one reset net.

.. table:: Flow timing before and after the ECO (extracted)

   =====================  ============  ============
   Figure                 1.1 (7_eco)   1.2 (8_eco)
   =====================  ============  ============
   Setup WNS, slow        +0.000 ns     +0.004 ns
   Hold WNS, slow         +0.195 ns     +0.057 ns
   Setup WNS, fast        +2.853 ns     +2.851 ns
   Hold WNS, fast         +0.067 ns     +0.021 ns
   Register clock pins    8,783         8,799
   Worst clock-pin slew   108.2 ps      108.2 ps
   Router markers         0             0
   Cells added            n/a           101
   =====================  ============  ============

The worst hold paths of 1.2 are the new read-back paths into the read-hold
registers at the fast corner. The incremental global routes reported no
overflow (3,685 of 2,395,309 units of demand in the patch stage). The layout
picture ``doc/layout_eco.png`` marks the 101 ECO cells in green: the control
group at the register port (bottom), the ingress group (left of centre) and
the beam select copies beside the west SRAM column.

Sign-off figures, which judge the run, are in section 4.

4 Sign-off
==========

``make eco-signoff SIGNOFF_FLAGS=--record`` ran ``signoff run
signoff/vence_prd_eco.toml --record`` on the ECO database, its views and the
patched copy, and then the project's own checks. Sign-off ended SIGNOFF PASS:
31 checks passed, and levels, faults and record (which wrote its 18 figures
to ``runs/signoff.csv`` under ``vence_prd_eco``) did not apply. The frozen
check found ports, pins, pin order, outline and placement unchanged against
the 1.1 database, and the clock tree changed only by the 16 listed sinks.

.. table:: Goals of the ECO, set from the patch's plan before the run

   ================  ====  =====
   Figure            Max   Run
   ================  ====  =====
   cells_added       140   87
   cells_removed     0     0
   cells_resized     0     0
   cells_moved       0     0
   nets_rerouted     400   246
   ================  ====  =====

Sign-off counts 87 added cells: the 86 of the patch and the hold buffer. It
leaves the router's 14 antenna diodes out of the count, and the layout
picture shows all 101. 246 nets of 1.1 carry new wires: the 52 whose pins the
patch changed, and 194 that the detailed router moved while it routed the
patch beside them.

.. table:: Sign-off figures of 1.1 (run close-3) and 1.2 (run eco-1)

   ============================================  ============  ===================================
   Figure                                        1.1           1.2
   ============================================  ============  ===================================
   Setup, func, slow / typical / fast            +0.0004 /     +0.0045 / +2.059 / +2.835 ns
                                                 +2.063 /
                                                 +2.837 ns
   Setup, shift, slow                            +1.068 ns     +0.444 ns
   Hold, fast / typical / slow                   +0.067 /      +0.021 / +0.049 / +0.057 ns
                                                 +0.129 /
                                                 +0.195 ns
   Clock-pin slew, typical                       69.1 ps       69.1 ps
   Port registers from the mean clock arrival    0.214 ns      0.215 ns
   Placed cells                                  59,429        59,530 (46.14% utilization)
   Power on the workload                         50.07 mW      50.17 mW
   Static IR drop, VDD                           0.21%         0.21% (2.47 mV)
   DRC errors, LVS, router markers               0, pass, 0    0, pass, 0
   RTL compare points on random runs             263           167 of 28,805
   ============================================  ============  ===================================

The shift setup slack fell from +1.068 ns to +0.444 ns, on the scan enable of
the new flops through their group's buffer, still within the shift-mode port
budget. The hold slack at the fast corner fell to +0.021 ns on the new
read-back paths into the read-hold registers, which the repair round held at
its 0.02 ns margin.

The project's own checks passed on the ECO database and the patched RTL: the
four-state reset simulation (on the patched RTL, 806 clock edges, no unknown control output), the
scan shift through all 17 chains (8,791 flops, the longest 551), current
density (worst 0.336 of the limit), global-route overflow 0, full scan, clock
gates on ``scan_en`` and the feedthrough latency (136 of 136 bits through
exactly two flops). ``scripts/check_floorplan.py --final`` first crashed on
the routed database, in its layer check, which had never run on a routed
layout; with the wires read through the wire decoder it passed 46 of 46
items, and set to Metal4 as the top signal layer it failed 2,956 nets, as it
should.

5 Release
=========

``signoff run signoff/vence_prd_eco.toml --release`` on the same database
ended SIGNOFF PASS with the release bars: 32 checks passed, record among them
(20 of 20 figures within 2% of ``runs/signoff.csv``), and levels and faults
did not apply. ``runs/release.rst`` gives the views' checksums.

6 Release 1.1 after the ECO
===========================

``make signoff`` on main after the ECO's files had landed, with the 1.1 RTL,
testbench, flow, configuration and views unchanged, and on the 1.1 build
whose stage stamps equal the committed files' content, rebuilt the 1.1
hand-off views and ran ``signoff run signoff/vence_prd.toml`` and the own
checks. It ended SIGNOFF PASS with 31 checks, record among them (the 1.1
figures within 2% of ``runs/signoff.csv``), and the own checks passed. Its
figures equal those of close-3. The 1.1 flow was not rebuilt from a fresh
clone in this run; run close-3 did that at tag v1.0's flow files, which are
unchanged.
