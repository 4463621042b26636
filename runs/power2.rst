.. ============================================================================
.. power2.rst
.. Release 1.3 rebuilt from a clean checkout
.. ============================================================================

==============================================
Run record: release 1.3 from a clean checkout
==============================================

1 Run
=====

Run power-2 repeats run power-1 from a clean checkout, to show that the
committed files alone rebuild release 1.3 and sign it off. The checkout was
laid anew at commit 31c66ee on a new machine, with nothing uncommitted and
an empty build folder. Commit 31c66ee differs from the release commit
55ca11d only in the README and the release notes, so every flow, constraint,
sign-off and view file is that of release 1.3. ``make signoff``, without
flags, ran every stage from synthesis to the scan pin stage, the hand-off
views, ``signoff run`` and the project's own checks at 8 threads, and ended
with status 0 after 129 minutes.

.. table:: Stage times of power-2

   ===========================  ========  ==================
   Stage                        Time      power-1
   ===========================  ========  ==================
   Synthesis                    38 s      91 s
   Floorplan                    6 s       11 s
   Placement                    11 min    24 min
   Clock tree                   2 min     5 min
   Global route                 9 min     22 min
   Detailed route               31 min    85 min
   Finishing                    2 min     5 min
   Repair round                 31 min    85 min
   Electrical round             10 min    24 min
   Scan pin stage               16 min    48 min
   ===========================  ========  ==================

The machine of power-2 was faster than that of power-1, which also ran CI
and other work beside the flow. The fresh-clone CI run of section 4 shared
the machine with placement, the clock tree and global route of power-2.

2 Reproduction
==============

Every stage figure that the power-1 record gives came out the same in
power-2, to the digits given there:

- after the clock tree 59,631 cells, setup +0.111 ns and hold +0.186 ns at
  the slow corner, hold +0.082 ns fast, SRAM lead 0.873 ns, mean clk_dsp
  insertion 3.038 ns;
- global route without overflow, 60,012 cells after its repair, setup
  -0.052 ns;
- finishing 60,043 cells, setup +0.140 ns, hold +0.097 ns slow and
  +0.028 ns fast, SRAM lead 0.760 ns slow and 0.288 ns fast, mean clk_dsp
  insertion 2.822 ns;
- both ECO rounds setup +0.107 ns, hold +0.214 ns slow and +0.067 ns fast;
- the 512 read-data nets 187,078 um in the global route and 173,278 um
  routed, the detector's nets 1,040,119 and 725,014 um.

The scan pin stage's own report again gave setup at -1.746 ns at the slow
corner on the paths from ``scan_en`` that sign-off holds by case analysis
(``power1.rst``, section 7); section 6 gives its rerun. The router's last pass in the detailed route
counted no violation and the antenna checks of each stage found no net or
pin violation, and the DRC and antenna reports of the detailed route, both
ECO rounds and the scan pin stage are empty.

The hand-off abstract and both timing models equal the committed ones in
``views/`` byte for byte (``cmp``), and sign-off's rebuilt check passed on
them.

3 Sign-off and own checks
=========================

``signoff run`` on the ``8_pins`` database ended SIGNOFF PASS: 31 checks
passed, and frozen, levels and faults did not apply. Its record check found
all 20 recorded figures within 2% of ``runs/signoff.csv``, and the goals
check passed with 43.43 mW on the workload against the goal of at most
46.74 mW. The figures below are power-2's, and each equals the release run
of power-1 to the digits given in ``power1.rst``.

.. table:: Sign-off figures of power-2

   ================================  ===========
   Figure                            power-2
   ================================  ===========
   Power on the workload             43.43 mW
   Clock network                     9.92 mW
   Setup, func, slow / typ / fast    +0.107 / +1.912 / +2.738 ns
   Setup, shift, slow                +1.670 ns
   Hold, func, slow / typ / fast     +0.214 / +0.136 / +0.067 ns
   Placed cells, fill excluded       60,163
   Utilization                       45.7%
   Signal wire                       4,619,853 um
   Clock-pin slew, typical           87.0 ps
   Port registers from the mean      0.296 ns
   Static IR drop                    0.10% (1.24 mV)
   Mutants                           100% of the draw, 85% in control logic
   ================================  ===========

The project's own checks, run by the same ``make signoff``, passed: the
four-state reset simulation judged 806 clock edges with no unknown control
output (on the RTL, which that simulation read until commit fb6c1ff), the
scan shift simulation passed all 17 chains (544 or 545 flops in
chains 0 to 15, 84 in chain 16), full scan found 8,861 of 8,861 flops scan
flops (8,791 in the chains and 70 spare flops), the test enable of all 237
gates and the feedthrough's two stages on all 136 bits passed, the current
density check gave a worst ratio of 0.214 of the limit, and the spare check
passed 37 of 37, with the leaf nearest each group at 1 to 7 loads.

4 Continuous integration
========================

A fresh clone of commit 31c66ee ran ``.ci/run`` with an empty HOME and an
environment holding only the paths of the tools and kits. All 10 steps
passed in 13 minutes 13 seconds, beside placement, the clock tree and
global route of power-2. A fresh clone of commit 0717924, which adds ``make
port-tables`` to CI, passed all 11 steps in 13 minutes 1 second on an
otherwise idle machine.

5 Views, derate and idle power
==============================

After ``make signoff``, three more targets ran on the power-2 database and
its sign-off outputs: ``make check-views`` and then ``make derate-table``
in one job, and ``make idle-power`` beside them.

``make check-views`` passed every part: the LEF against the database, the
models against flat timing of the extracted layout (worst differences
0.01 ps for setup and hold and -1.6 ps for clock to output, at
``reg_rdata[10]``), the netlist and parasitics against sign-off's, the
reset arcs against flat timing, the abstract's pins against 1.2's, and the
models against 1.2's by port group with every pin and arc in both.

``make derate-table`` gave the release 1.3 derate margins of the
integration notes (section 6.1): 0.264 ns for setup and 0.210 ns for hold
on clk_dsp at the slow corner, 0.105 and 0.088 ns at the fast corner, and
0.078 and 0.032 ns on cfg_clk. Against release 1.2 the clk_dsp hold margin
fell by 26 ps at the slow corner, in line with the shorter clock tree.

``make idle-power`` ran the idle gate-level window on the ``8_pins``
netlist with sign-off's typical extraction: 20,000 clk_dsp cycles, no
report, 98.5% of the pins annotated, and the feedthrough inputs at 0.4999
toggles a cycle. It gave 18.26 mW idle (7.03 sequential, 4.21
combinational, 7.03 clock network) and a service average of 24.00 mW
(28.02 mW with the capture bursts as busy), both estimates, equal to the
figures of the ``7_eco`` database in ``power1.rst`` (section 6).

The models' port tables in the integration notes (sections 5 and 6) are
written by ``make port-tables`` from the committed models, which power-2
rebuilt byte for byte, and the target fails if the notes do not hold them
as written.

6 Scan pin stage report
=======================

Commit 114a8b3 gives the scan pin stage the ECO rounds' setup false path
from ``scan_en``, whose paths exist only in shift mode at 40 ns, with its
reason beside it. Nothing in the stage is driven by setup slack. ``make
signoff`` then ran the stage again (17 minutes), the hand-off views,
sign-off and the own checks. The stage's database has the checksum of the
first run, its DEF and netlist are equal byte for byte, its SPEF differs
only in the date line, and its GDS has the same size (its bytes were not
compared). Its report now reads setup +0.107 ns and hold +0.214 ns at the
slow corner and +2.784 and +0.067 ns at the fast one, as the ECO rounds
do, with no router marker and the worst clock-pin slew 131.5 ps. The
``make signoff`` run ended SIGNOFF PASS with 31 checks, the rebuilt check
finding the views equal to the committed ones, the record check 20 of 20
and the same figures as section 3, and the own checks passed; it took 33
minutes.

7 Not run
=========

``signoff run --release`` was not run on the power-2 database; release 1.3
was judged on the power-1 database by its release run. The layout picture
that ``make signoff`` drew from the power-2 DEF is the same file as
``doc/layout.png``.
