.. ============================================================================
.. power1.rst
.. First layout of release 1.3
.. ============================================================================

=====================================
Run record: release 1.3 (power-1)
=====================================

1 Run
=====

Run power-1 is the first layout of release 1.3, a new implementation of the
revision 2 function from RTL with the power measures, the 1.263 ns data slew
limit and the spare cells of the specification (section 11.2). ``make
signoff SIGNOFF_FLAGS=--record`` ran every stage from synthesis to the ECO
rounds on an empty stage chain at 8 threads, from commit 71536bc, whose
sign-off configuration already held the power goal of 46.74 mW set in run
power-1.2. Commit 3fbbd61 changed only the layout picture before the picture
was drawn. The floorplan, macro places, pins and power grid are the scripts
of release 1.1, which placed them as in 1.2.

The stage times are given below.

.. table:: Stage times of power-1

   ===========================  ========  ==========================================
   Stage                        Time      Note
   ===========================  ========  ==========================================
   Synthesis                    91 s
   Floorplan                    11 s      spare groups placed and fixed here
   Placement                    24 min    close-3: 12 min
   Clock tree                   5 min
   Global route                 22 min
   Detailed route               85 min    three router runs, two antenna rounds
   Finishing                    5 min
   Repair round                 85 min    three antenna rounds
   Electrical round             24 min
   ===========================  ========  ==========================================

Placement took twice as long as in close-3, most of it in the repair of the
data slew limit, which buffered 1,145 nets there.

2 Stage figures
===============

The flow's own reports give the figures below, at the slow corner in func
mode unless named.

.. table:: Stage figures of power-1

   ======================  ======  =========  ==========  ============  ==================
   Stage                   Cells   Setup WNS  Hold, slow  Hold, fast    SRAM lead, slow
   ======================  ======  =========  ==========  ============  ==================
   Clock tree              59,631  +0.111     +0.186      +0.082        0.873 ns
   Global route, repaired  60,012  -0.052     +0.117      +0.031        0.726 ns
   Finishing (extracted)   60,043  +0.140     +0.097      +0.028        0.760 ns
   ======================  ======  =========  ==========  ============  ==================

The clock tree's mean insertion delay at the slow corner is 3.04 ns after the
tree and 2.82 ns routed, against 3.72 and 3.56 ns in 1.2. Its 2,467 buffers
take buf_8 and buf_4 only, and the tree added 969 hold buffers after it.
Global routing had no overflow, with 37.7% of Metal2 and 35.4% of Metal3 in
use. The 512 read-data nets measure 187,078 um in the global route and
173,278 um routed, against 254,671 and 240,269 um in close-3, and the
detector's nets 1,040,119 and 725,014 um.

The worst setup path after the global route's repair (-0.052 ns) ran from
the ingress's ``sample_beam`` register through the beam select and the
position update to ``u_ingress/position[43]``. It carries 0.56 ns of clock
skew against it: the launching register sits at 3.36 ns of insertion and
the capturing one at 2.80 ns. It was judged near enough for detailed
routing, since setup at the global route reads about 0.6 ns worse than
extracted. Extracted after routing, the worst setup path ends at the bank 2
write register (+0.140 ns), and the ingress path is no longer among the
worst.

The SRAM clock lead came out at 0.873 ns after the tree and 0.760 ns routed
at the slow corner (0.288 ns fast), against 0.886 and 0.803 ns (0.375 ns) in
1.2. The lead is set by delay cells on the SRAM branch, which can only take
it down, and the shorter register tree left it 43 ps below 1.2's routed
figure. Hold at the SRAM pins is judged by sign-off at every corner.

The finishing report lists slew misses of up to 1.47 ns on the Q nets of
SRAM read-data registers and fanouts of 9 to 12 on some nets, antenna diodes
included. The repair round took them up.

3 ECO rounds
============

The repair round read the routed database's extraction and found 67 slew
and 19 capacitance misses, which it mended with 22 buffers and 33 resized
cells, one cell upsized for setup and five hold buffers. Its rerouted nets
broke the antenna rules again three times (19, 1 and 1 diodes added), and
the third round left no violation. The electrical round upsized two drivers
within 5% of a limit and left four such pins as they were. The final
database has no router marker and no antenna violation.

.. table:: ECO rounds of power-1

   ==================  =========  ==========  ==========  ===========================
   Round               Setup WNS  Hold, slow  Hold, fast  Clock-pin slew, worst
   ==================  =========  ==========  ==========  ===========================
   Repair (7_1_eco)    +0.107     +0.214      +0.067      131.5 ps (largest corner)
   Electrical (7_eco)  +0.107     +0.214      +0.067      131.5 ps
   ==================  =========  ==========  ==========  ===========================

The picture below shows the routed block with its 35 spare groups marked in
green (``flow/picture.py`` on the final DEF).

.. image:: ../doc/layout.png
   :width: 100%


4 Sign-off of the ECO rounds' database
======================================

``signoff run --record`` on the database of the electrical round
(``7_eco``) passed 28 checks and failed two. The rebuilt check ran before
the 1.3 abstract and models had been copied into ``views/``, and the
electrical check found one data net at 1.278 ns of slew at the slow corner
against the 1.263 ns limit in both modes: an o21ai_1 of the lane 2 rotator
(``u_correlator/g_lane[2].u_rotator/_3826_``), which has no larger size,
driving 277 um to an xnor2. Both ECO rounds had left it, the repair round
with its 25% margin among them. The goals check passed: power on the
workload is 43.43 mW against the goal of at most 46.74 mW. The run wrote
its 18 recorded figures to ``runs/signoff.csv``.

The project's abstract check then found that all 34 scan pins had moved
along the south edge, by 1 to 148 um, since stitching places each scan pin
beneath its chain end and the chain ends follow the new placement. Every
other pin equals 1.2's.

Both misses are mended by a stage after the ECO rounds,
``flow/pins_eco.tcl`` (``8_pins``). It reads the ECO rounds' extraction,
inserts a buffer beside each driver over the data slew limit at the slow
corner with every other cell locked, moves the scan pins to their places in
the committed 1.2 abstract and checks each against its 1.2 rectangle, and
reroutes the changed nets. ``8_pins`` is the final database.

The next table sets the sign-off figures of the ``7_eco`` database against
those of run eco-1 (``scripts/compare_figures.py`` on the two reports).

.. table:: Sign-off figures of eco-1 and power-1 (7_eco)

   ================================  =========  =========  =======
   Figure                            eco-1      power-1    Change
   ================================  =========  =========  =======
   Power on the workload, mW         50.17      43.43      -6.74
   Internal, mW                      31.23      25.85      -5.39
   Switching, mW                     18.92      17.57      -1.35
   Leakage, mW                       0.020      0.019      -0.001
   Sequential, mW                    17.72      16.70      -1.02
   Combinational, mW                 15.16      15.73      +0.57
   Clock network, mW                 16.21      9.92       -6.29
   SRAMs, mW                         1.08       1.09       +0.00
   Placed cells, fill excluded       59,530     60,161     +631
   Registers                         8,791      8,791      0
   Utilization, %                    46.1       45.7       -0.5
   Signal wire, um                   4,639,346  4,619,473  -19,874
   Setup, func, slow, ns             0.0045     0.1067     +0.1022
   Setup, func, typical, ns          2.059      1.912      -0.147
   Setup, func, fast, ns             2.835      2.738      -0.097
   Setup, shift, slow, ns            0.444      1.670      +1.225
   Hold, func, slow, ns              0.057      0.214      +0.157
   Hold, func, typical, ns           0.049      0.136      +0.086
   Hold, func, fast, ns              0.021      0.067      +0.046
   Hold, shift, fast, ns             0.021      0.067      +0.046
   clk_dsp mean insertion, slow, ns  3.557      2.823      -0.735
   clk_dsp mean insertion, fast, ns  1.508      1.163      -0.346
   Clock-pin slew, typical, ps       69.1       87.0       +17.9
   Port registers from the mean, ns  0.215      0.296      +0.081
   Static IR drop, %                 0.21       0.10       -0.10
   ================================  =========  =========  =======

5 Power against release 1.2
===========================

The power table (``scripts/power_table.py``) of the ``7_eco`` database
adds up to sign-off's 43.430 mW. The next tables set it against that of
run power-1.2 on the eco-1 database. A gate and the tree behind it count to
the gate's unit.

.. table:: Power by unit on the workload, mW

   ====================  ======  =======  =======
   Unit                  eco-1   power-1  Change
   ====================  ======  =======  =======
   u_correlator          22.545  19.663   -2.882
   Common clock tree     9.351   6.031    -3.320
   u_buffer and SRAMs    6.106   6.241    +0.135
   Top level and resets  3.698   4.183    +0.485
   u_refine              3.151   2.549    -0.602
   u_ft_east             1.829   1.680    -0.149
   u_ingress             1.113   0.986    -0.127
   u_ft_west             1.086   1.079    -0.007
   u_sequencer           0.843   0.768    -0.075
   u_control             0.194   0.155    -0.039
   u_select              0.115   0.030    -0.085
   u_report_queue        0.090   0.022    -0.068
   u_reg_port            0.051   0.045    -0.006
   Total                 50.174  43.430   -6.744
   ====================  ======  =======  =======

.. table:: Clock power by level on the workload, mW

   ================================  ======  =======  =======
   Level                             eco-1   power-1  Change
   ================================  ======  =======  =======
   Root                              0.349   0.168    -0.181
   Delay buffers                     1.714   0.779    -0.935
   Branch buffers                    2.880   1.951    -0.929
   Leaf buffers                      3.778   2.545    -1.233
   Dummy loads                       0.585   0.449    -0.136
   SRAM branch                       0.393   0.392    -0.001
   Clock gates                       0.384   0.390    +0.006
   Gated branch buffers              2.170   0.988    -1.182
   Gated leaf buffers                3.956   2.255    -1.701
   Clock network cells               16.209  9.918    -6.291
   Register clock pins, ungated      5.179   4.958    -0.221
   Register clock pins, gated        6.489   6.025    -0.464
   ================================  ======  =======  =======

The clock tree gave 6.29 mW where the plan counted 3.0 mW, the low end of
its range: its buffers are smaller and fewer (3,121 clock cells against
3,678), and its nets shorter. The sequential and combinational power of
the units that the RTL measures reach fell by about 0.9 mW (correlator
0.48, refinement 0.24, select 0.09, report queue 0.07 mW), where the plan
counted 0.68 mW. The top level grew by 0.49 mW, mostly in the repair
buffers of the data slew limit, against the 0.25 mW of the plan.

6 Idle power and service average
================================

The project's idle gate-level run (``scripts/idle_power.py``, 20,000
clk_dsp cycles with the feedthrough toggling, no sample, search or report)
ran on the netlist of the ``7_eco`` database with the typical extraction of
its sign-off run. The scan pin stage changes one buffer and 34 pin wires,
which the idle run does not reach. The figures are estimates, as in run
power-1.2.

.. table:: Idle power and service average, estimates

   ====================================  ========  ========
   Figure                                eco-1     power-1
   ====================================  ========  ========
   Idle, sequential                      7.42      7.03
   Idle, combinational                   3.68      4.21
   Idle, clock network                   10.80     7.03
   Idle, total                           21.91     18.26
   Service average                       28.35     24.00
   Service average, bursts as busy       32.88     28.02
   ====================================  ========  ========

The service average is 0.228 of the workload's power and 0.772 of the idle
power, as in run power-1.2.

7 Scan pin stage and release run
================================

The scan pin stage (``8_pins``, 48 minutes under load beside CI) buffered
the one driver over the data slew limit, moved the 34 scan pins to their
1.2 places and rerouted the changed nets, with one antenna diode in two
rounds and no router marker at the end. Its own report gives setup at
-1.746 ns at the slow corner, on paths from ``scan_en`` into cfg_clk
registers: unlike the ECO rounds, the stage does not set the ECO rounds'
false path from ``scan_en``, which the flow leaves free and sign-off holds
in each mode by case analysis. From commit 114a8b3 the stage sets it, and
its report reads as the ECO rounds' on the same database (``power2.rst``,
section 6). The hand-off views of its database were
then built and copied to ``views/``.

The checks that read the views and the final database passed: the abstract
equals 1.2's in size, origin and all 480 pins with their 562 shapes (``make
check-abstract``), every pin and arc of the models is in the 1.2 models
(``make model-delta``), the four-state reset simulation judged 806 clock
edges with no unknown control output (on the RTL, which that simulation
read until commit fb6c1ff, not on the final database), the scan shift simulation passed all
17 chains with the 70 spare flops named outside them, full scan, the test
enable of all 237 gates and the feedthrough's two stages on all 136 bits
passed, and the spare check passed 37 of 37.

``signoff run --release`` on the ``8_pins`` database ended SIGNOFF PASS:
31 checks passed, and frozen, levels and faults did not apply. Its record
check found all 20 figures within 2% of those that the run of section 4
wrote to ``runs/signoff.csv``, the goals check passed with 43.43 mW against
the goal of at most 46.74 mW, and the electrical check found no slew,
capacitance or fanout miss at any corner. Against the ``7_eco`` database
the figures are equal to the digits given, apart from two more cells
(60,163) and 380 um more signal wire. The current density check on its
IR output gave a worst ratio of 0.214 of the limit.
