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

   =====================  ======  =========  ==========  ============  ==================
   Stage                  Cells   Setup WNS  Hold, slow  Hold, fast    SRAM lead, slow
   =====================  ======  =========  ==========  ============  ==================
   Clock tree             59,631  +0.111     +0.186      +0.082        0.873 ns
   Global route, repaired 60,012  -0.052     +0.117      +0.031        0.726 ns
   Finishing (extracted)  60,043  +0.140     +0.097      +0.028        0.760 ns
   =====================  ======  =========  ==========  ============  ==================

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


4 Sign-off
==========

The sign-off run of power-1 had not ended when this record was written.
Its figures, the power by unit and clock level, and the idle and
service-average estimates follow in the next revision of this record.

