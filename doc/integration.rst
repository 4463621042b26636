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
eight 512x64 SRAMs and 59,270 standard cells (fill excluded). Unless another
run is named, every figure in this document comes from run close-1, the
frozen outline routed to GDS, repaired in one ECO round and taken through a
whole sign-off run. The block is not signed off, and section 13 lists its misses.

The views below are built by ``make handoff`` into ``build/handoff/`` from the
final database, which the make variable ``FINAL_ODB`` names
(``build/flow/7_eco.odb`` by default). The abstract and the two timing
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

.. table:: Clock insertion delay (close-1)

   ========  ======  ============  ====================
   Clock     Corner  Mean at regs  Model, min to max
   ========  ======  ============  ====================
   clk_dsp   slow    3.565 ns      2.412 to 3.657 ns
   clk_dsp   typ     2.235 ns
   clk_dsp   fast    1.507 ns      1.014 to 1.599 ns
   cfg_clk   slow    0.940 ns      0.771 to 0.846 ns
   cfg_clk   typ     0.600 ns
   cfg_clk   fast    0.404 ns      0.344 to 0.378 ns
   ========  ======  ============  ====================

The registers at the ports are clocked within 0.282 ns of the mean at every
corner. The SRAM clock pins sit on an early branch of the clk_dsp tree, so
that the read data reaches its registers in the same cycle. They lead the
read-data registers by 0.829 ns at the slow corner and 0.386 ns at the fast
corner, which gives the low end of the model's clk_dsp range.

The model's check and clock-to-output figures count from the clock pin of the
block, with the insertion delay inside them. A top that launches into the
block from registers with little clock latency must add hold delay, since
several inputs need data held up to 2.45 ns after the edge at the slow corner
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
before or after the clock edge at the block's pin.

.. table:: Port figures of the timing models (close-1)

   ==================  ========  ================  ================  ================  ================
   Ports               Clock     Setup, slow       Hold, slow        Setup, fast       Hold, fast
   ==================  ========  ================  ================  ================  ================
   ``s_axis_tdata``    clk_dsp   -2.171 to -1.886  1.965 to 2.280    -1.021 to -0.908  0.937 to 1.058
   ``s_axis_tuser``    clk_dsp   -2.174 to -1.935  2.012 to 2.281    -1.025 to -0.923  0.951 to 1.061
   ``s_axis_tvalid``   clk_dsp   -1.978 to -1.862  2.048 to 2.180    -0.939 to -0.890  1.000 to 1.035
   ``ft_in``           clk_dsp   -2.311 to -1.507  1.616 to 2.403    -1.011 to -0.718  0.749 to 1.048
   ``rep_ready``       clk_dsp   -0.322 to -0.235  2.294 to 2.340    -0.348 to -0.310  1.014 to 1.029
   ``scan_in[15:0]``   clk_dsp   -2.366 to -1.776  1.888 to 2.448    -1.062 to -0.836  0.865 to 1.101
   ``reg_*`` inputs    cfg_clk   0.204 to 0.654    -0.360 to 0.083   0.066 to 0.224    -0.114 to 0.075
   ``scan_in[16]``     cfg_clk   0.196 to 0.226    -0.118 to -0.114  0.063 to 0.066    -0.036 to -0.024
   ==================  ========  ================  ================  ================  ================

The clock-to-output figures of the models are given in the next table, in ns.

.. table:: Clock to output of the timing models (close-1)

   ==================  ========  ==============  ==============
   Ports               Clock     Slow            Fast
   ==================  ========  ==============  ==============
   ``s_axis_tready``   clk_dsp   4.888 to 5.142  1.977 to 2.071
   ``ft_out``          clk_dsp   4.577 to 5.632  1.987 to 2.536
   ``rep_data``        clk_dsp   3.793 to 4.288  1.662 to 1.826
   ``rep_valid``       clk_dsp   3.967 to 4.051  1.674 to 1.707
   ``scan_out[15:0]``  clk_dsp   3.728 to 4.535  1.551 to 1.865
   ``reg_ack``         cfg_clk   1.374 to 1.422  0.595 to 0.614
   ``reg_rdata``       cfg_clk   1.320 to 1.526  0.568 to 0.639
   ``scan_out[16]``    cfg_clk   1.418 to 1.473  0.604 to 0.627
   ==================  ========  ==============  ==============

The models are of func mode, in which ``scan_en`` and ``scan_mode`` are held
at 0. Both appear as pins with their capacitance and no timing. The reset
pins carry a setup figure only, which bounds the release against the clock
at the reset synchronizers. The models carry no derate, so the top applies its own. The
models also give the block's die area and its leakage (97.5 uW slow, 42.5 uW
fast).

7 Resets
========

Each clock domain has its own active-low reset (``rst_dsp_n`` for clk_dsp,
``rst_cfg_n`` for cfg_clk), asserted asynchronously and released through a
two-stage synchronizer of its own clock. Either reset can be applied alone or
with the other, in either order. A domain leaves reset on the second edge of
its own clock after the release, so its clock must run then. The effect of each
reset at the ports is given in the interface specification (section 2). A
register request made while ``rst_dsp_n`` is low is served once that reset
ends. ``ft_out`` keeps its two-cycle latency through a reset of either
domain.

8 Scan
======

Every flop is a scan flop, and the 8,775 flops form 17 chains. The next table
gives the chains.

.. table:: Scan chains (close-1)

   ==========  ========  =====================  ================
   Chains      Clock     Ports                  Flops per chain
   ==========  ========  =====================  ================
   0 to 15     clk_dsp   ``scan_in[15:0]``,     543 or 544
                         ``scan_out[15:0]``
   16          cfg_clk   ``scan_in[16]``,       84
                         ``scan_out[16]``
   ==========  ========  =====================  ================

Shift mode is entered with ``scan_en`` and ``scan_mode`` both at 1 and runs
both clocks at 25 MHz. ``scan_en`` selects the scan input of every flop and
opens every clock gate. ``scan_mode`` bypasses the reset synchronizers, so
that the reset pins drive the flops directly, and must be held still while
shifting. Both are held at 0 in func mode. The scan shift simulation of the
final netlist passed all 17 chains in run close-1.

9 Feedthrough
=============

The 136-bit downlink sample bus enters on ``ft_in`` at the west edge and
leaves on ``ft_out`` at the east edge after exactly two clk_dsp cycles. The
two register stages stand in the west and east edge strips and are not
reset. All 136 bits passed exactly two flops in run close-1. The bus is
timed like any other clk_dsp port, with a 3.9 ns budget on each side.

10 IR drop
==========

The static IR-drop limit is 3% of the supply on each rail, and the drops of
the block and of the levels above it add. The block takes 1% of it (12 mV at
1.2 V) as its share, which leaves 2% for the chip grid and package. Fed at its
TopMetal1 supply pins, the block dropped 2.16 mV (0.18%) on the workload in
run close-1. The worst supply segment carried
0.355 of the DC current limit of the technology LEF.

11 Power
========

The next table gives the power of the testbench's workload on the final
netlist with extracted parasitics, at the typical corner, with clk_dsp at
115 MHz.

.. table:: Power on the workload (close-1)

   ==================  =========
   Part                Power
   ==================  =========
   Internal            31.10 mW
   Switching           18.91 mW
   Leakage             0.020 mW
   Total               50.04 mW
   of which clock      16.09 mW
   of which SRAMs      1.08 mW
   ==================  =========

12 Registers
============

The register map, its reset values and the register port handshake are
given in the interface specification (sections 1.3 and 3).

13 Known misses
===============

Run close-1 is not signed off. The misses below are open at the time of
writing.

.. table:: Open misses (close-1)

   ================================  =============================================================
   Miss                              Figure
   ================================  =============================================================
   Clock-pin slew, typical corner    158.9 ps against 150 ps on 4 of 8,775 pins, on upper nets
                                     of the clk_dsp register tree
   Slew on SRAM data inputs, slow    0.603 ns against 0.595 ns at 2 pins (``A_DIN[30]`` of
                                     banks 0 and 1)
   Load on a read-data register      304 fF against 300 fF at 1 output, slow corner
   ================================  =============================================================

The port figures in section 6 can move when these misses are repaired.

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

On run close-1, the comparison gave the figures of the next table. Each
corner has 439 setup, 436 hold and 504 clock-to-output figures.

.. table:: Models against flat timing (close-1)

   ======  ===================  ===================  =========================
   Corner  Setup, worst         Hold, worst          Clock to output, worst
   ======  ===================  ===================  =========================
   slow    -0.01 ps             0.01 ps              -1.8 ps (``rep_data[18]``)
   fast    0.00 ps              0.00 ps              -1.8 ps (``rep_data[18]``)
   ======  ===================  ===================  =========================
