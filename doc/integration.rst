.. ============================================================================
.. integration.rst
.. Integration notes for the vence_prd hard macro
.. ============================================================================

==================================
Vence-PRD integration notes
==================================

1 Block
=======

``vence_prd`` is a flat hard macro on IHP SG13G2 of 3235.68 um x 1617.84 um
(5.235 mm2), with its origin at the lower left corner of the die. It contains
eight 512x64 SRAMs and 60,512 standard cells (fill excluded) in release
1.4. Release 1.4 keeps the pins, supplies, clocks, resets, scan ports and
outline of 1.1 to 1.3. Its figures are given below and in sections 5, 6,
8 to 11, 14 and 15, from run repair-1, which laid out the RTL and flow of
commit 4e3d40d. Unless another run is named, the figures of sections 2 to
4, 7 and 12 come from run close-2 of release 1.1 (with run close-3 built
again from a fresh clone, and the same stage reports, netlist, LEF and
timing models). Section 13 lists what remains known about the block.

The views below are built by ``make handoff`` into ``build/handoff/`` from the
final database, which the make variable ``FINAL_ODB`` names
(``build/flow/8_pins.odb``, the scan pin stage's, by default). The abstract and the two timing
models are also committed under ``views/``.

.. table:: Hand-off views

   ============================  ==================================================  ===========
   File                          Content                                             Kept
   ============================  ==================================================  ===========
   ``vence_prd.gds``             layout as signed off                                built
   ``vence_prd.lef``             abstract: pins, supply pins, obstructions           committed
   ``vence_prd.v``               scan-inserted netlist, fill cells left out          built
   ``vence_prd_slow.lib``        timing model, 1.08 V, 125 C, func mode              committed
   ``vence_prd_fast.lib``        timing model, 1.32 V, -40 C, func mode              committed
   ``vence_prd_slow.spef``       parasitics, capacitance scaled by 1.12              built
   ``vence_prd_fast.spef``       parasitics, capacitance scaled by 0.88              built
   ``sdc/func.sdc``              block constraints, mission mode                     built
   ``sdc/shift.sdc``             block constraints, scan shift                       built
   ============================  ==================================================  ===========

The parasitics are extracted with the platform's rules and equal those that
sign-off timed, and the netlist equals the one that sign-off compared.
``make check-views`` checks both, as section 14 describes. The SPEF files use
``|`` as the hierarchy divider, because the flattened instance and net names
contain ``/``.

The committed views under ``views/`` are those of release 1.4, which main
builds. Those of releases 1.1, 1.2 and 1.3 stand in ``views/1.1/``,
``views/1.2/`` and ``views/1.3/``, each as built from its release commit.
Release 1.2 adds no pin, so its abstract equals that of release 1.1 apart
from the database named in its first line, and its timing models also carry
the reset arcs of section 6.2, as every later release's do. The abstract of
release 1.4 equals that of 1.3 byte for byte, and its timing models differ
from those of 1.3 as section 6.3 gives.

Release 1.2 keeps the pins, supplies, clocks, scan ports and outline of 1.1,
and its figures differ from those of 1.1 as the next table gives. They come
from the sign-off of run eco-1, the ECO database of release 1.2.

.. table:: Release 1.2 figures that differ from 1.1 (run eco-1)

   ====================================  ===========  ===========
   Figure                                1.1          1.2
   ====================================  ===========  ===========
   Setup slack, func, slow               +0.0004 ns   +0.0045 ns
   Setup slack, shift, slow              +1.068 ns    +0.444 ns
   Hold slack, fast                      +0.067 ns    +0.021 ns
   Standard cells, fill excluded         59,429       59,530
   Scan flops, longest chain             8,775, 544   8,791, 551
   Power on the workload                 50.07 mW     50.17 mW
   Port registers from the mean arrival  0.214 ns     0.215 ns
   ====================================  ===========  ===========

Release 1.3 is a new implementation of the 1.2 function, and its figures
differ from those of 1.2 as the next table gives, from the sign-off of run
power-1.

.. table:: Release 1.3 figures that differ from 1.2 (run power-1)

   ====================================  ===========  ===========
   Figure                                1.2          1.3
   ====================================  ===========  ===========
   Setup slack, func, slow               +0.0045 ns   +0.107 ns
   Setup slack, shift, slow              +0.444 ns    +1.670 ns
   Hold slack, fast                      +0.021 ns    +0.067 ns
   Standard cells, fill excluded         59,530       60,163
   Mean clk_dsp insertion, slow          3.557 ns     2.823 ns
   Mean clk_dsp insertion, fast          1.508 ns     1.163 ns
   SRAM clock lead, routed, slow         0.803 ns     0.760 ns
   Clock-pin slew, typical               69.1 ps      87.0 ps
   Port registers from the mean arrival  0.215 ns     0.296 ns
   Power on the workload                 50.17 mW     43.43 mW
   Static IR drop                        0.21%        0.10%
   ====================================  ===========  ===========

Release 1.4 repairs two faults of the 1.3 RTL, in the register crossing at a
clk_dsp reset (section 7) and in LATENCY, which saturates at 2^24 - 1. It is
laid out again from RTL with the flow, constraints, floorplan, pins and
spare cells of 1.3, and its figures differ from those of 1.3 as the next
table gives.

.. table:: Release 1.4 figures that differ from 1.3 (run repair-1)

   ====================================  ===========  ===========
   Figure                                1.3          1.4
   ====================================  ===========  ===========
   Setup slack, func, slow               +0.1067 ns   +0.1074 ns
   Setup slack, shift, slow              +1.670 ns    +2.589 ns
   Hold slack, fast                      +0.067 ns    +0.072 ns
   Standard cells, fill excluded         60,163       60,512
   Scan flops, longest chain             8,791, 545   8,826, 547
   Mean clk_dsp insertion, slow          2.823 ns     2.947 ns
   Mean clk_dsp insertion, fast          1.163 ns     1.212 ns
   SRAM clock lead, routed, slow         0.760 ns     0.742 ns
   Clock-pin slew, typical               87.0 ps      98.7 ps
   Port registers from the mean arrival  0.296 ns     0.338 ns
   Power on the workload                 43.43 mW     43.64 mW
   Static IR drop                        0.10%        0.12%
   ====================================  ===========  ===========

The SRAM clock lead of both releases comes from the report of the finishing
stage, the last stage that gives it, and every other figure from sign-off.
The setup slack in func mode is given to four digits, because the two
releases first differ in the fourth.

2 Pins
======

Every signal pin is a 0.20 um x 0.72 um rectangle on the die edge, on Metal3
at the west and east edges and on Metal2 at the south edge. The north edge has
no pin. The next table gives the pin map by group. Positions are pin centres
in um from the die origin.

.. table:: Pin map

   =====================  =====  ======  =====  ======================
   Group                  Pins   Edge    Layer  Position
   =====================  =====  ======  =====  ======================
   ``ft_in``              136    west    M3     y 753.48 to 866.88
   ``s_axis_tdata``       16     west    M3     y 874.02 to 886.62
   ``s_axis_tready``      1      west    M3     y 890.82
   ``s_axis_tuser``       3      west    M3     y 887.46 to 889.14
   ``s_axis_tvalid``      1      west    M3     y 889.98
   ``ft_out``             136    east    M3     y 753.48 to 866.88
   ``scan_in``            17     south   M2     x 357.12 to 2257.44
   ``scan_out``           17     south   M2     x 548.16 to 2474.88
   ``reg_addr``           12     south   M2     x 1079.04 to 1654.08
   ``reg_ack``            1      south   M2     x 1513.92
   ``scan_mode``          1      south   M2     x 1514.88
   ``scan_en``            1      south   M2     x 1515.84
   ``rst_dsp_n``          1      south   M2     x 1516.80
   ``rep_valid``          1      south   M2     x 1517.76
   ``rep_ready``          1      south   M2     x 1518.72
   ``rep_data``           64     south   M2     x 1519.68 to 1651.20
   ``reg_write``          1      south   M2     x 1563.84
   ``reg_wdata``          32     south   M2     x 1564.80 to 1635.84
   ``reg_rdata``          32     south   M2     x 1587.84 to 1627.20
   ``clk_dsp``            1      south   M2     x 1618.08
   ``cfg_clk``            1      south   M2     x 1627.68
   ``reg_req``            1      south   M2     x 1628.16
   ``rst_cfg_n``          1      south   M2     x 1652.16
   =====================  =====  ======  =====  ======================

Bit i of ``ft_in`` and bit i of ``ft_out`` lie at the same height, 0.84 um
apart from bit to bit, so the bus can pass straight through the chip. The
scan pins are spread along the south edge beneath their chains, so their
order is not the bit order. The LEF gives every pin exactly. The pins carry
no antenna figures, so each net that crosses the block edge needs an antenna
diode beside the block pin at the top.

3 Supply pins and grid
======================

The supply pins are the block's vertical TopMetal1 stripes, 42 for ``VDD`` and
42 for ``VSS``. Each is 2.2 um wide and 75.6 um from the next of its net, and
the two nets alternate. ``VDD`` stripes run from y = 14.90 to 1602.94 um and
``VSS`` stripes from y = 14.49 to 1603.35 um. Below them the grid uses
horizontal Metal5 stripes across the SRAMs' Metal4 supply pins and Metal1
rails along the rows. The top connects its TopMetal2 straps to the TopMetal1
stripes with TopVia2.

4 Layers
========

The block uses the layers as the next table gives. In the LEF, each layer from
Metal1 to TopMetal1 is obstructed over the whole die apart from the pin shapes
on it.

.. table:: Layer use

   ==============  ===================================  =====================
   Layer           Use inside the block                 Top level over it
   ==============  ===================================  =====================
   Metal1          cell wiring, supply rails            blocked
   Metal2, Metal3  signals, pins                        blocked
   Metal4          signals, SRAM supply pins            blocked
   Metal5          signals, supply stripes              blocked
   TopMetal1       supply stripes (supply pins)         blocked
   TopMetal2       none                                 free for the chip
   ==============  ===================================  =====================

5 Clocks
========

``clk_dsp`` runs at 115 MHz (8.695 ns) in func mode and 25 MHz in shift mode.
``cfg_clk`` runs at 25 MHz and is asynchronous to ``clk_dsp``. Each clock has
its own tree from its pin on the south edge. The next table gives the mean
clock arrival at the block's registers, from sign-off, and the spread of the
insertion delay that the timing models carry on their clock pins.

.. table:: Clock insertion delay (repair-1)

   ========  ======  ============  ====================
   Clock     Corner  Mean at regs  Model, min to max
   ========  ======  ============  ====================
   clk_dsp   slow    2.947 ns      1.958 to 2.986 ns
   clk_dsp   typ     1.829 ns
   clk_dsp   fast    1.212 ns      0.852 to 1.264 ns
   cfg_clk   slow    0.806 ns      0.647 to 0.756 ns
   cfg_clk   typ     0.503 ns
   cfg_clk   fast    0.333 ns      0.277 to 0.326 ns
   ========  ======  ============  ====================

The mean arrival is sign-off's, and the model's range is that of the
release 1.4 models as ``make port-tables`` writes it (section 6). The
registers at the ports are clocked within 0.338 ns of the mean at every
corner. The SRAM clock pins sit on an early branch of the clk_dsp tree, so
that the read data reaches its registers in the same cycle. In the
extraction of the routed layout they lead the read-data registers by
0.742 ns at the slow corner and 0.274 ns at the fast corner, which gives
the low end of the model's clk_dsp range. Release 1.1 (run close-2) had a
mean clk_dsp arrival of 3.556 ns at the slow corner and a model range of
2.436 to 3.609 ns.

The model's check and clock-to-output figures count from the clock pin of the
block, with the insertion delay inside them. A top that launches into the
block from registers with little clock latency must add hold delay, since
several inputs need data held up to 1.98 ns after the edge at the slow corner
(section 6).

6 Port timing
=============

The block's budgets are given in the interface specification (section 1) and
count from the mean clock arrival at the block's registers. In func mode the
samples have 3.5 ns, the feedthrough and scan ports 3.9 ns, the reports
4.3 ns and the register port 16 ns. In shift mode every port has 16 ns of the
40 ns period. The next table gives the port figures of the timing models,
which count from the block's clock pin with a zero input slew, no derate and
a 15 fF load. A setup or hold figure is the time that data must be stable
before or after the clock edge at the block's pin. Each range spans the
pins of the group and their rise and fall arcs. The tables of this section
and the model range of section 5 are written by ``make port-tables``
(``scripts/port_tables.py``) from the committed release 1.4 models, those
of run repair-1. Section 6.3 gives each group's change against release
1.3. The reset pins are given in section 6.2, and ``reg_addr[1:0]``, which
the register port does not decode, carries no arc.

.. table:: Port figures of the timing models (repair-1)

   =================  =======  ================  ================  ================  ================
   Ports              Clock    Setup, slow       Hold, slow        Setup, fast       Hold, fast
   =================  =======  ================  ================  ================  ================
   ``s_axis_tdata``   clk_dsp  -1.612 to -1.312  1.392 to 1.720    -0.727 to -0.603  0.632 to 0.764
   ``s_axis_tuser``   clk_dsp  -1.494 to -1.404  1.483 to 1.600    -0.679 to -0.640  0.669 to 0.714
   ``s_axis_tvalid``  clk_dsp  -1.285 to -1.178  1.392 to 1.579    -0.621 to -0.588  0.640 to 0.708
   ``ft_in``          clk_dsp  -1.652 to -0.442  0.550 to 1.749    -0.719 to -0.233  0.263 to 0.756
   ``rep_ready``      clk_dsp  0.296 to 0.351    1.943 to 1.980    -0.037 to -0.028  0.824 to 0.836
   ``scan_in[15:0]``  clk_dsp  -1.814 to -1.318  1.423 to 1.898    -0.789 to -0.554  0.584 to 0.828
   ``reg_*`` inputs   cfg_clk  0.333 to 0.799    -0.395 to -0.126  0.132 to 0.285    -0.151 to -0.019
   ``scan_in[16]``    cfg_clk  0.311 to 0.338    -0.233 to -0.227  0.124 to 0.128    -0.099 to -0.085
   =================  =======  ================  ================  ================  ================

The clock-to-output figures of the models are given in the next table, in ns.

.. table:: Clock to output of the timing models (repair-1)

   ==================  =======  ==============  ==============
   Ports               Clock    Slow            Fast
   ==================  =======  ==============  ==============
   ``s_axis_tready``   clk_dsp  3.523 to 3.549  1.484 to 1.493
   ``ft_out``          clk_dsp  3.908 to 4.961  1.650 to 2.127
   ``rep_data``        clk_dsp  3.125 to 3.630  1.324 to 1.498
   ``rep_valid``       clk_dsp  3.555 to 3.649  1.451 to 1.488
   ``scan_out[15:0]``  clk_dsp  3.136 to 3.753  1.306 to 1.541
   ``reg_ack``         cfg_clk  1.302 to 1.352  0.549 to 0.570
   ``reg_rdata``       cfg_clk  1.230 to 1.393  0.510 to 0.568
   ``scan_out[16]``    cfg_clk  1.271 to 1.315  0.535 to 0.553
   ==================  =======  ==============  ==============

The models are of func mode, in which ``scan_en`` and ``scan_mode`` are held
at 0. Both appear as pins with their capacitance and no timing. The models
also give the block's die area and its leakage, 92.9 uW slow and 41.0 uW
fast (release 1.3 92.3 and 40.7 uW, release 1.1 97.8 and 42.7 uW).

6.1 Derate
----------

The timing models carry no derate. ``write_timing_model`` sets the SDC's
derates aside while it times the block, so every arc holds the figure of flat
timing without derate, and the view check compares them on that basis
(section 14). Sign-off times the block with 5% on cell and net delays (0.95
early, 1.05 late), and the top applies the same to the model as follows.

The clock-to-output arcs are delay arcs, which the top's own
``set_timing_derate -cell_delay`` scales as it scales those of any cell. This
gives the figures of flat timing with the derate within 2 ps.

The setup and hold arcs are timing checks, which a cell-delay derate leaves
unchanged, although sign-off derates the paths inside the block that they
stand for. The top adds the margin of the next table as clock uncertainty on
the block's clock pins. An uncertainty set on a pin replaces that of its
clock, so the value set is the clock's own uncertainty plus the margin. For
an instance ``u_prd`` at the slow corner, clk_dsp then takes
``set_clock_uncertainty -setup 0.524 [get_pins u_prd/clk_dsp]`` (0.261 ns of
uncertainty and a margin of 0.263 ns) and
``set_clock_uncertainty -hold 0.296 [get_pins u_prd/clk_dsp]`` (0.05 ns and
0.246 ns). Each margin is the largest over the ports of its clock, so it is
pessimistic by up to 0.12 ns for some ports.

.. table:: Derate margin of the setup and hold arcs (release 1.4, run repair-1)

   ========  ===========  ==========  ===========  ==========
   Clock     Setup, slow  Hold, slow  Setup, fast  Hold, fast
   ========  ===========  ==========  ===========  ==========
   clk_dsp   0.263 ns     0.246 ns    0.104 ns     0.104 ns
   cfg_clk   0.077 ns     0.077 ns    0.032 ns     0.032 ns
   ========  ===========  ==========  ===========  ==========

The figures were measured by ``make derate-table`` on the release 1.4
database of run repair-1, whose models equal the committed ones. It times
every port figure in flat timing with and without the derate, and in the
models under the SDC's derate, and writes them by port group to
``build/handoff/checks/derate.rpt``. For example, the setup arc of
``rep_ready`` (falling) against clk_dsp at the slow corner is 0.351 ns in
the model and in flat timing without derate, and 0.614 ns in flat timing
with it. The clock to output of ``ft_out[83]`` (rising) at the slow corner
is 4.972 ns without derate in that report, 5.220 ns in flat timing with the
derate and 5.220 ns in the model under it. The largest hold margin at the
slow corner is that of ``ft_in``. Release 1.3 had margins of 0.264, 0.210,
0.105 and 0.088 ns on clk_dsp and 0.078, 0.078, 0.032 and 0.032 ns on
cfg_clk (run power-2), and release 1.2 had 0.262, 0.236, 0.102 and 0.102 ns
and 0.085, 0.085, 0.036 and 0.036 ns (``make eco-derate`` on the eco-1
database).

6.2 Reset pins
--------------

Each reset pin carries a recovery and a removal arc against each clock whose
synchronizer it feeds, for its release (rising edge) only. ``rst_dsp_n`` has
arcs against clk_dsp and against cfg_clk, whose copy of the clk_dsp reset
holds back ``reg_ack`` in the register crossing, and ``rst_cfg_n`` has arcs against
cfg_clk. ``write_timing_model`` writes a recovery check as a setup arc, and
writes no removal arc because the functional SDC takes the hold checks of the
resets away. The session that writes each model from release 1.2 on times
both checks again, in the way that the tool times its other arcs, and
rewrites the arcs of the reset pins. The release 1.1 models carry the setup
arcs only.

Like every check of the models, the reset arcs count from the block's clock
pin with the insertion delay inside them. The next table gives the arcs, the
insertion delay at the synchronizer flops, and the part of the release that
lies inside the block (pin to synchronizer flop and the flop's recovery
time), as the model sessions of ``make handoff`` log them in
``build/handoff/logs/``.

.. table:: Reset arcs of the release 1.4 models (run repair-1)

   =============  ========  ======  ========  =======  =========  ============
   Pin            Clock     Corner  Recovery  Removal  Insertion  Inside block
   =============  ========  ======  ========  =======  =========  ============
   ``rst_dsp_n``  clk_dsp   slow    -2.355    2.390    2.733      0.378
   ``rst_dsp_n``  cfg_clk   slow    -0.310    0.345    0.696      0.386
   ``rst_cfg_n``  cfg_clk   slow    -0.308    0.343    0.697      0.389
   ``rst_dsp_n``  clk_dsp   fast    -0.989    1.002    1.141      0.152
   ``rst_dsp_n``  cfg_clk   fast    -0.150    0.164    0.304      0.154
   ``rst_cfg_n``  cfg_clk   fast    -0.152    0.166    0.305      0.152
   =============  ========  ======  ========  =======  =========  ============

Against clk_dsp at the slow corner, ``rst_dsp_n`` had a recovery arc of
-2.415 ns and a removal arc of 2.450 ns in the release 1.3 models (run
power-2), with 2.785 ns of insertion and 0.370 ns inside the block. In the
release 1.2 models (run eco-1) these were -2.956, 2.992, 3.321 and
0.365 ns.

All figures are in ns. The release is synchronized inside the block, so the
block's own SDC sets no removal requirement and bounds the path from the pin
to the synchronizer flops to one clk_dsp period (8.695 ns) without clock
latency. A top that constrains its reset in the same way, with
``set_false_path -hold`` and ``set_max_delay -ignore_clock_latency``, drops
the removal arcs with the false path. Its bound then ends on a recovery arc,
which counts the insertion delay as time gained, so the bound must be reduced
by the insertion delay of the table. For example, a bound of 8.695 ns to
``rst_dsp_n`` is written as 5.962 ns (8.695 ns less 2.733 ns) at the slow
corner in release 1.4, which leaves the top's path 8.317 ns (8.695 ns less
the 0.378 ns inside the block).

6.3 Model changes in release 1.4
--------------------------------

Release 1.4 has its own placement and clock tree, so every arc of the
timing models moves against release 1.3, and a top that was timed with the
1.3 models must be timed again with those of 1.4. The next table gives each
port group's change, the 1.4 model less the 1.3 model, as
``make model-delta BASE_VIEWS=views/1.3`` writes it to
``build/handoff/checks/model_delta.txt``. Clock to output is taken at the
SDC's 15 fF load. The mean clk_dsp insertion is 0.124 ns longer at the slow
corner (section 5), but the arcs do not move with it. Within one group,
single arcs move in both directions and by up to about 1 ns.

.. table:: Change of the timing models against release 1.3, in ns (run repair-1)

   =============  ========  ===============  =====  ============  ============  ============  ============
   Group          Clock     Figure           Arcs   Worst, slow   Mean, slow    Worst, fast   Mean, fast
   =============  ========  ===============  =====  ============  ============  ============  ============
   Samples        clk_dsp   setup            40     -0.334        -0.053        -0.132        -0.029
   Samples        clk_dsp   hold             40     +0.333        +0.050        +0.133        +0.027
   Samples        clk_dsp   clock to output  2      -0.615        -0.609        -0.252        -0.252
   Feedthrough    clk_dsp   setup            272    +1.032        +0.137        +0.427        +0.055
   Feedthrough    clk_dsp   hold             272    -1.032        -0.137        -0.427        -0.055
   Feedthrough    clk_dsp   clock to output  272    +0.722        +0.042        +0.331        +0.019
   Reports        clk_dsp   setup            2      -0.372        -0.341        -0.152        -0.140
   Reports        clk_dsp   hold             2      +0.288        +0.269        +0.101        +0.095
   Reports        clk_dsp   clock to output  130    +0.528        +0.116        +0.200        +0.057
   Register port  cfg_clk   setup            88     +0.277        -0.011        +0.095        -0.005
   Register port  cfg_clk   hold             88     -0.214        +0.012        -0.075        +0.005
   Register port  cfg_clk   clock to output  66     +0.125        +0.013        +0.043        +0.006
   Resets         cfg_clk   recovery         2      -0.008        -0.001        -0.004        -0.001
   Resets         cfg_clk   removal          2      -0.012        -0.002        -0.004        -0.001
   Resets         clk_dsp   recovery         1      +0.060        +0.060        +0.020        +0.020
   Resets         clk_dsp   removal          1      -0.060        -0.060        -0.020        -0.020
   Scan           cfg_clk   setup            2      -0.003        -0.002        -0.002        -0.002
   Scan           cfg_clk   hold             2      +0.002        +0.002        +0.002        +0.002
   Scan           cfg_clk   clock to output  2      -0.014        -0.013        -0.003        -0.003
   Scan           clk_dsp   setup            32     -0.376        -0.064        -0.168        -0.029
   Scan           clk_dsp   hold             32     +0.376        +0.064        +0.168        +0.029
   Scan           clk_dsp   clock to output  32     +0.546        +0.030        +0.226        +0.018
   Clocks         cfg_clk   insertion, min   2      +0.011        +0.011        +0.006        +0.005
   Clocks         cfg_clk   insertion, max   2      +0.008        +0.002        -0.001        -0.001
   Clocks         clk_dsp   insertion, min   2      +0.057        +0.050        +0.032        +0.030
   Clocks         clk_dsp   insertion, max   2      +0.105        +0.097        +0.035        +0.033
   =============  ========  ===============  =====  ============  ============  ============  ============

The feedthrough moves most. At the slow corner the setup arcs of ``ft_in``
change by -0.689 to +1.032 ns and the hold arcs by the same amounts with the
opposite sign, and 16 of the 136 bits move by more than 0.5 ns. The clock
to output of ``ft_out`` changes by -0.600 to +0.722 ns. At the fast corner
the changes reach +0.427 ns on ``ft_in`` and +0.331 ns on ``ft_out``. A top
whose feedthrough was balanced to the 1.3 models must therefore time
``ft_in`` and ``ft_out`` again, bit by bit, with the 1.4 models. Note also
that ``s_axis_tready`` changes 0.615 ns earlier at the slow corner, which
the top's hold timing must allow.

Every pin and arc of each model is in the other. The check fails on a pin
or arc that only one model has.

6.4 Data slew limit
-------------------

From release 1.3 both SDC modes set a maximum transition of 1.263 ns on
the block's data nets, a table point of the kit's Liberty, in place of the
library's 2.507 ns, and sign-off holds the block to it at every corner.
The hand-off SDC of each mode carries the same limit. The clock nets keep
the tree's own slew, at most 98.7 ps at a register clock pin at the
typical corner.

7 Resets
========

Each clock domain has its own active-low reset (``rst_dsp_n`` for clk_dsp,
``rst_cfg_n`` for cfg_clk), asserted asynchronously and released through a
two-stage synchronizer of its own clock. Either reset can be applied alone or
with the other, in either order. A domain leaves reset on the second edge of
its own clock after the release, so its clock must run then. The effect of each
reset at the ports is given in the interface specification (section 2). A
register request that ``rst_dsp_n`` meets before ``reg_ack`` rises is not
acknowledged during that reset and is served once it ends. ``ft_out``
keeps its two-cycle latency through a reset of either domain.

8 Scan
======

Every flop is a scan flop. In release 1.4 the 8,826 flops of the function
form 17 chains, and the 70 spare flops (section 15) stand outside them,
with their clock and scan pins tied low. The next table gives the chains.

.. table:: Scan chains (repair-1)

   ==========  ========  =====================  ================
   Chains      Clock     Ports                  Flops per chain
   ==========  ========  =====================  ================
   0 to 15     clk_dsp   ``scan_in[15:0]``,     546 or 547
                         ``scan_out[15:0]``
   16          cfg_clk   ``scan_in[16]``,       85
                         ``scan_out[16]``
   ==========  ========  =====================  ================

Shift mode is entered with ``scan_en`` and ``scan_mode`` both at 1 and runs
both clocks at 25 MHz. ``scan_en`` selects the scan input of every flop and
opens every clock gate. ``scan_mode`` bypasses the reset synchronizers, so
that the reset pins drive the flops directly, and must be held still while
shifting. Both are held at 0 in func mode. The scan shift simulation of the
final netlist passed all 17 chains in run repair-1, chains 3, 6, 9, 12 and
15 holding 547 flops. In the same run all 8,896 flops of the netlist, the
spares included, were scan flops, and all 237 clock gates took their test
enable from ``scan_en``. Release 1.1 had 8,775 flops in chains of 543 or
544 (run close-2), and in release 1.2 the 16 new flops lengthened chain 4
to 551 flops and chains 7 and 8 to 547 (run eco-1). Release 1.3 had 8,791
flops in chains of 544 or 545 and 84 (run power-2).

9 Feedthrough
=============

The 136-bit downlink sample bus enters on ``ft_in`` at the west edge and
leaves on ``ft_out`` at the east edge after exactly two clk_dsp cycles. The
two register stages stand in the west and east edge strips and are not
reset. All 136 bits passed exactly two flops in runs close-2, power-2 and
repair-1. The bus is timed like any other clk_dsp port, with a 3.9 ns
budget on each side.

10 IR drop
==========

The static IR-drop limit is 3% of the supply on each rail, and the drops of
the block and of the levels above it add. The block takes 1% of it (12 mV at
1.2 V) as its share, which leaves 2% for the chip grid and package. Fed at its
TopMetal1 supply pins, the block dropped 1.50 mV (0.12%) on VDD and 1.48 mV
(0.12%) on VSS on the workload in run repair-1 (release 1.4). The worst
supply segment, on Metal1, carried 0.161 of the DC current limit of the
technology LEF. Release 1.3 dropped 1.24 mV (0.10%) on VDD and 1.15 mV
(0.10%) on VSS, with a worst segment at 0.214 of the limit (run power-2).
Release 1.1 dropped 2.47 mV (0.21%) on VDD and 1.43 mV (0.12%) on VSS, with
a worst segment at 0.336 of the limit (run close-2).

11 Power
========

The next table gives the power of the testbench's workload on the final
netlist with extracted parasitics, at the typical corner, with clk_dsp at
115 MHz, for release 1.4 (run repair-1) and for releases 1.3 (power-1),
1.2 (eco-1) and 1.1 (close-2).

.. table:: Power on the workload

   ==================  =========  =========  =========  =========
   Part                1.4        1.3        1.2        1.1
   ==================  =========  =========  =========  =========
   Internal            26.00 mW   25.85 mW   31.23 mW   31.15 mW
   Switching           17.62 mW   17.57 mW   18.92 mW   18.89 mW
   Leakage             0.019 mW   0.019 mW   0.020 mW   0.020 mW
   Total               43.64 mW   43.43 mW   50.17 mW   50.07 mW
   of which clock      9.91 mW    9.92 mW    16.21 mW   16.19 mW
   of which SRAMs      1.09 mW    1.09 mW    1.08 mW    1.08 mW
   ==================  =========  =========  =========  =========

The workload stores a sample in every cycle and runs searches back to back,
so it is a stress case. In service a 10 ms period holds 16,384 samples in
bursts of 1.6 ms and eight searches of 32,768 cycles in about 1,150,000
cycles, and the block is idle about three quarters of the time with the
clocks and the feedthrough running. The next table gives the idle power
from the project's own gate-level run (``make idle-power``: clocks running,
feedthrough toggling every cycle, no sample, search or report) and the
service average derived from it. Both are estimates, not sign-off figures.

.. table:: Idle power and service average, estimates

   ==================================  =========  =========  =========
   Figure                              1.4        1.3        1.2
   ==================================  =========  =========  =========
   Idle power                          18.38 mW   18.26 mW   21.91 mW
   Service average                     24.14 mW   24.00 mW   28.35 mW
   ==================================  =========  =========  =========

The service average weights the workload's power by the 22.8% of cycles
that search and the idle power by the rest. The 1.4 figures come from the
run on the final database of run repair-1 (the scan pin stage's), with
sign-off's typical extraction and 98.3% of the pins annotated. The 1.3
figures come from the run on the final database of run power-2, which gave
the same figures to the digits given as the run of power-1 on the ECO
rounds' database.

12 Registers
============

The register map, its reset values and the register port handshake are
given in the interface specification (sections 1.3 and 3). Release 1.2 adds
BEAM_ENABLE at 0x018 (reset 0x0000_00FF by ``rst_dsp_n``, kept by
``rst_cfg_n``), and its ID reads 0x5052_4402 (revision 2) where 1.1 reads
0x5052_4401. With BEAM_ENABLE at its reset value the block behaves as 1.1
apart from those two reads.

13 Known misses
===============

The sign-off runs of releases 1.1 to 1.4 passed every check that applies.
The points below are known and bear on integration.

- The SRAM clock lead of release 1.4 is 0.742 ns routed at the slow corner
  and 0.274 ns at the fast one, 18 and 14 ps below release 1.3's. Hold at
  every SRAM pin passes at every corner in sign-off, and the lead stays
  short of the plan's 0.9 ns. The block's worst hold slack, +0.072 ns at
  the fast corner, lies on a path to an SRAM data pin.
- The timing models carry no derate, and the top adds the margin of
  section 6.1 to their setup and hold arcs.
- The release 1.1 models give the release of each reset as a setup arc and
  carry no removal arc. Later models carry both (section 6.2).
- The saturation of the 24-bit interval count after 2^24 cycles without a
  search is beyond the reach of the top-level testbench, so sign-off counts
  its mutant as a survivor. The sequencer's unit testbench catches it (test
  plan).
- Some spare groups lie 186 to 585 um from their nearest clock leaf
  (section 15).

14 View checks
==============

``make check-views`` checks the committed views against the final database
and sign-off's output, and fails if any part fails or cannot run.

- The LEF's size, origin and pins equal the database's, each pin by name,
  layer, shape and edge, the supply pins lie on TopMetal1, each layer from
  Metal1 to TopMetal1 is covered apart from its pins, and TopMetal2 is free.
- Every setup, hold and clock-to-output figure of each model, read by
  OpenSTA at the top of a one-instance wrapper, lies within 10 ps of the same
  figure in flat timing of the extracted layout. The comparison is written
  to ``build/handoff/checks/liberty_vs_flat.rpt``.
- The hand-off netlist equals the one that sign-off wrote from the same
  database and compared, and the hand-off parasitics equal sign-off's.

On run repair-1 (release 1.4), the comparison gave the figures of the next
table. Each corner has 439 setup, 436 hold and 504 clock-to-output figures.
On run power-2 (release 1.3) the worst clock to output was -1.6 ps at
``reg_rdata[10]``, and on run close-2 (release 1.1) the worst figures were
0.01 ps for setup and hold and -1.8 ps for clock to output.

.. table:: Models against flat timing (repair-1)

   ======  ===================  ===================  ============================
   Corner  Setup, worst         Hold, worst          Clock to output, worst
   ======  ===================  ===================  ============================
   slow    -0.01 ps             0.01 ps              -1.6 ps (``rep_data[32]``)
   fast    -0.01 ps             0.00 ps              -1.6 ps (``rep_data[34]``)
   ======  ===================  ===================  ============================

``make check-views`` adds three checks of the later releases and fails at
the end if any part failed.

- Each model holds three recovery and three removal arcs, and flat timing
  with the hold false path of the resets left out gives every figure of the
  model within 10 ps, the removal checks included. The comparison is written
  to ``build/handoff/checks/resets_vs_flat.rpt``.
- The built abstract has the size, origin and pins of the release 1.2
  abstract (``views/1.2/vence_prd.lef``): every pin's name, direction, use
  and shapes, layer and rectangle. Its obstructions are reported and not
  judged. ``make check-abstract`` runs this compare alone.
- Each port group's change in the models against those of release 1.2,
  with every pin and arc in both. ``make model-delta`` runs it alone, and
  compares with another release's views when ``BASE_VIEWS`` names their
  folder (section 6.3).

``make port-tables``, in CI, writes the port and clock-to-output tables of
section 6 from the committed models and fails unless this document holds
them to the character. It also fails on a missing or unreadable model, on
models whose pins differ between corners and on an input group without its
setup or hold arcs; ``tests/test_port_tables.py`` shows each of these
failing on a changed copy of the models or of this document.

The view checks ran on the final database of run repair-1 and its
sign-off outputs, and every part passed: the LEF against the database, the
models and the reset arcs against flat timing, the netlist and parasitics
against sign-off's, the abstract's pins against those of release 1.2, and
the models against those of release 1.3 (``BASE_VIEWS=views/1.3``).

15 Spare cells
==============

From release 1.3 the block carries 35 groups of spare cells for metal-only
changes, 560 cells in all, placed and fixed at the floorplan stage and named
``spare_NN_*``. Each group holds two sg13g2_inv_1, one sg13g2_buf_1, two
sg13g2_nand2_1, one sg13g2_nor2_1, one sg13g2_a21oi_1, one sg13g2_o21ai_1,
one sg13g2_mux2_1, two sg13g2_sdfrbpq_1 scan flops, one sg13g2_buf_8 as a
spare clock buffer, and four tie cells (three sg13g2_tielo and one
sg13g2_tiehi) that drive every input. The outputs are open. The flops are
held in reset with their clock and scan pins tied low, outside the scan
chains and the clock tree. The combinational spares and the ties are marked
dont_touch, which a metal-only change clears before it rewires one.

The next table gives each group's centre, the clock leaf buffer nearest to
it, that buffer's loads and its distance from the centre, from
``scripts/check_spares.py`` on the final database of run repair-1, which
passed all 37 of its checks. Each nearest leaf drives at most seven loads,
so that one spare flop or the group's clock buffer can be hooked onto it
within the kit's fanout limit of 8. A leaf of a gated
clock passes that gate's enable to what it drives.

.. table:: Spare groups and their nearest clock leaves (run repair-1)

   ========  ========  ========  =============================================  =====  =========
   Group     x, um     y, um     Nearest leaf buffer                            Loads  Distance
   ========  ========  ========  =============================================  =====  =========
   spare_00  264.4     98.3      ``clkbuf_leaf_6_clk_dsp_regs``                 7      369.0 um
   spare_01  718.0     98.3      ``clkbuf_2_0__f_u_control/root_clk[36]``       4      302.4 um
   spare_02  1171.6    98.3      ``clkbuf_2_3__f_u_control/root_clk[36]``       4      26.8 um
   spare_03  1625.2    98.3      ``clkbuf_4_0_0_u_report_queue/_0761_``         5      7.5 um
   spare_04  2078.8    98.3      ``clkbuf_leaf_32_u_refine/data_clk_regs``      7      23.1 um
   spare_05  2532.4    98.3      ``clkbuf_3_5__f_u_refine/u_rotate/_2835_``     6      319.0 um
   spare_06  2986.0    98.3      ``clkbuf_leaf_160_clk_dsp_regs``               4      584.7 um
   spare_07  264.4     457.4     ``clkbuf_leaf_6_clk_dsp_regs``                 7      36.4 um
   spare_08  718.0     457.4     ``clkbuf_2_3__f_u_sequencer/_1923_``           6      12.5 um
   spare_09  1171.6    457.4     ``clkbuf_2_0__f_u_sequencer/_1927_``           6      30.4 um
   spare_10  1625.2    457.4     ``clkbuf_5_7__f_u_select/held_clk``            6      8.7 um
   spare_11  2078.8    457.4     ``clkbuf_4_5__f_u_refine/_4165_``              4      12.2 um
   spare_12  2532.4    457.4     ``clkbuf_3_6__f_u_refine/u_rotate/_2835_``     6      19.2 um
   spare_13  2986.0    457.4     ``clkbuf_leaf_158_clk_dsp_regs``               4      320.7 um
   spare_14  264.4     824.0     ``clkbuf_leaf_64_clk_dsp_regs``                7      28.5 um
   spare_15  718.0     824.0     ``clkbuf_leaf_41_clk_dsp_regs``                3      65.9 um
   spare_16  1171.6    824.0     ``clkbuf_leaf_96_clk_dsp_regs``                3      24.7 um
   spare_17  1625.2    824.0     ``u_correlator/delaybuf_1_clk_dsp``            1      21.4 um
   spare_18  2078.8    824.0     ``clkbuf_leaf_143_u_correlator/datapath_clk``  7      65.0 um
   spare_19  2532.4    824.0     ``clkbuf_3_5__f_u_refine/u_rotate/_2830_``     5      38.3 um
   spare_20  2986.0    824.0     ``clkbuf_leaf_140_clk_dsp_regs``               7      386.6 um
   spare_21  264.4     1186.9    ``clock_split_1``                              4      306.9 um
   spare_22  718.0     1186.9    ``clkbuf_leaf_80_clk_dsp_regs``                4      37.1 um
   spare_23  1171.6    1186.9    ``clkbuf_4_13__f_u_buffer/_1932_``             4      44.2 um
   spare_24  1625.2    1186.9    ``clkbuf_leaf_32_u_correlator/datapath_clk``   7      15.6 um
   spare_25  2078.8    1186.9    ``clkbuf_leaf_117_u_correlator/datapath_clk``  7      20.4 um
   spare_26  2532.4    1186.9    ``clkbuf_leaf_128_clk_dsp_regs``               7      58.6 um
   spare_27  2986.0    1186.9    ``clkbuf_leaf_140_clk_dsp_regs``               7      186.3 um
   spare_28  264.4     1546.0    ``clock_split_1``                              4      556.4 um
   spare_29  718.0     1546.0    ``clkbuf_leaf_79_clk_dsp_regs``                7      306.3 um
   spare_30  1171.6    1546.0    ``clock_split_0``                              4      299.4 um
   spare_31  1625.2    1546.0    ``clkbuf_leaf_66_u_correlator/datapath_clk``   7      87.5 um
   spare_32  2078.8    1546.0    ``clkbuf_leaf_95_u_correlator/datapath_clk``   7      85.3 um
   spare_33  2532.4    1546.0    ``clkbuf_leaf_126_clk_dsp_regs``               4      354.9 um
   spare_34  2986.0    1546.0    ``clkbuf_leaf_133_clk_dsp_regs``               6      533.9 um
   ========  ========  ========  =============================================  =====  =========

Thirteen groups lie 186 to 585 um from their nearest leaf, nine of them in
the strips below and above the SRAM columns and four at the east and west
ends of the channels and the corridor, so a flop used there needs a long
clock connection.
