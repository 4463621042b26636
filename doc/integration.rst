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
eight 512x64 SRAMs and 59,429 standard cells (fill excluded). Unless another
run is named, every figure in this document comes from run close-2, the
frozen outline routed to GDS, repaired in two ECO rounds and taken through a
whole sign-off run, which ends SIGNOFF PASS. Run close-3 built the same
layout again from a fresh clone (release 1.1), with the same stage reports,
netlist, LEF and timing models, so these figures hold for both. Section 13
lists what remains known about the block.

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

.. table:: Clock insertion delay (close-2)

   ========  ======  ============  ====================
   Clock     Corner  Mean at regs  Model, min to max
   ========  ======  ============  ====================
   clk_dsp   slow    3.556 ns      2.436 to 3.609 ns
   clk_dsp   typ     2.234 ns
   clk_dsp   fast    1.508 ns      1.022 to 1.584 ns
   cfg_clk   slow    0.934 ns      0.769 to 0.845 ns
   cfg_clk   typ     0.596 ns
   cfg_clk   fast    0.402 ns      0.345 to 0.377 ns
   ========  ======  ============  ====================

The registers at the ports are clocked within 0.214 ns of the mean at every
corner. The SRAM clock pins sit on an early branch of the clk_dsp tree, so
that the read data reaches its registers in the same cycle. In the extraction
of the routed layout they lead the read-data registers by 0.803 ns at the
slow corner and 0.375 ns at the fast corner, which gives the low end of the
model's clk_dsp range.

The model's check and clock-to-output figures count from the clock pin of the
block, with the insertion delay inside them. A top that launches into the
block from registers with little clock latency must add hold delay, since
several inputs need data held up to 2.47 ns after the edge at the slow corner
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

.. table:: Port figures of the timing models (close-2)

   ==================  ========  ================  ================  ================  ================
   Ports               Clock     Setup, slow       Hold, slow        Setup, fast       Hold, fast
   ==================  ========  ================  ================  ================  ================
   ``s_axis_tdata``    clk_dsp   -2.183 to -1.884  1.963 to 2.292    -1.022 to -0.904  0.933 to 1.059
   ``s_axis_tuser``    clk_dsp   -2.075 to -1.952  2.029 to 2.181    -0.982 to -0.929  0.956 to 1.018
   ``s_axis_tvalid``   clk_dsp   -1.797 to -1.711  1.977 to 2.160    -0.906 to -0.878  0.931 to 0.998
   ``ft_in``           clk_dsp   -2.305 to -1.567  1.675 to 2.395    -1.009 to -0.730  0.759 to 1.046
   ``rep_ready``       clk_dsp   -0.344 to -0.282  2.396 to 2.438    -0.351 to -0.317  1.047 to 1.060
   ``scan_in[15:0]``   clk_dsp   -2.391 to -2.036  2.141 to 2.473    -1.076 to -0.869  0.898 to 1.116
   ``reg_*`` inputs    cfg_clk   0.228 to 0.615    -0.330 to 0.081   0.072 to 0.214    -0.105 to 0.074
   ``scan_in[16]``     cfg_clk   0.195 to 0.225    -0.117 to -0.113  0.063 to 0.066    -0.036 to -0.023
   ==================  ========  ================  ================  ================  ================

The clock-to-output figures of the models are given in the next table, in ns.

.. table:: Clock to output of the timing models (close-2)

   ==================  ========  ==============  ==============
   Ports               Clock     Slow            Fast
   ==================  ========  ==============  ==============
   ``s_axis_tready``   clk_dsp   4.898 to 5.159  1.981 to 2.079
   ``ft_out``          clk_dsp   4.481 to 5.575  1.945 to 2.524
   ``rep_data``        clk_dsp   3.748 to 4.262  1.642 to 1.813
   ``rep_valid``       clk_dsp   4.051 to 4.136  1.702 to 1.734
   ``scan_out[15:0]``  clk_dsp   3.743 to 4.674  1.571 to 1.909
   ``reg_ack``         cfg_clk   1.376 to 1.424  0.595 to 0.615
   ``reg_rdata``       cfg_clk   1.338 to 1.527  0.574 to 0.640
   ``scan_out[16]``    cfg_clk   1.409 to 1.463  0.601 to 0.623
   ==================  ========  ==============  ==============

The models are of func mode, in which ``scan_en`` and ``scan_mode`` are held
at 0. Both appear as pins with their capacitance and no timing. The reset
pins carry a setup figure only, which bounds the release against the clock
at the reset synchronizers. The models carry no derate, so the top applies its own. The
models also give the block's die area and its leakage (97.8 uW slow, 42.7 uW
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

.. table:: Scan chains (close-2)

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
final netlist passed all 17 chains in run close-2.

9 Feedthrough
=============

The 136-bit downlink sample bus enters on ``ft_in`` at the west edge and
leaves on ``ft_out`` at the east edge after exactly two clk_dsp cycles. The
two register stages stand in the west and east edge strips and are not
reset. All 136 bits passed exactly two flops in run close-2. The bus is
timed like any other clk_dsp port, with a 3.9 ns budget on each side.

10 IR drop
==========

The static IR-drop limit is 3% of the supply on each rail, and the drops of
the block and of the levels above it add. The block takes 1% of it (12 mV at
1.2 V) as its share, which leaves 2% for the chip grid and package. Fed at its
TopMetal1 supply pins, the block dropped 2.47 mV (0.21%) on VDD and 1.43 mV
(0.12%) on VSS on the workload in run close-2. The worst supply segment
carried 0.336 of the DC current limit of the technology LEF.

11 Power
========

The next table gives the power of the testbench's workload on the final
netlist with extracted parasitics, at the typical corner, with clk_dsp at
115 MHz.

.. table:: Power on the workload (close-2)

   ==================  =========
   Part                Power
   ==================  =========
   Internal            31.15 mW
   Switching           18.89 mW
   Leakage             0.020 mW
   Total               50.07 mW
   of which clock      16.19 mW
   of which SRAMs      1.08 mW
   ==================  =========

12 Registers
============

The register map, its reset values and the register port handshake are
given in the interface specification (sections 1.3 and 3).

13 Known misses
===============

The whole sign-off run of close-2 passed every check that applies, so no
limit of the specification is missed. The points below are known and bear on
integration.

- The worst setup path inside the block keeps 0.4 ps of slack at the slow
  corner (ingress queue head to an address register of bank 0). The block's
  own timing has no margin beyond the specification's uncertainty.
- The timing models carry no derate, and the reset pins carry no removal
  figure.
- The saturation of the 24-bit interval count after 2^24 cycles without a
  search is beyond the reach of the top-level testbench, so sign-off counts
  its mutant as a survivor. The sequencer's unit testbench catches it (test
  plan).
- The RTL comparison proves 8,519 of 8,782 registers; the other 263 compare
  points rest on 64 random runs of 20,000 cycles.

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

On run close-2, the comparison gave the figures of the next table. Each
corner has 439 setup, 436 hold and 504 clock-to-output figures.

.. table:: Models against flat timing (close-2)

   ======  ===================  ===================  =========================
   Corner  Setup, worst         Hold, worst          Clock to output, worst
   ======  ===================  ===================  =========================
   slow    0.01 ps              0.01 ps              -1.8 ps (``rep_data[46]``)
   fast    -0.01 ps             -0.01 ps             -1.8 ps (``rep_data[29]``)
   ======  ===================  ===================  =========================
