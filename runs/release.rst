.. ============================================================================
.. release.rst
.. Release runs of versions 1.0, 1.1 and 1.2
.. ============================================================================

=======================
Run record: releases
=======================

1 Release 1.2
=============

1.1 Run
-------

The release run is ``signoff run signoff/vence_prd_eco.toml --release`` on
the database of run eco-1 (``runs/eco1.rst``), the beam enable ECO built by
``make eco`` from the final database of release 1.1. ``make eco-signoff
SIGNOFF_FLAGS=--record`` on the same build had ended SIGNOFF PASS and written
its figures to ``runs/signoff.csv``. The two runs shared the machine and ran
side by side, and the release run's record check read the figures that the
recording run had written. The project files that build and judge the block
are those of release commit 9b63b18.

1.2 Verdict
-----------

The release run ended SIGNOFF PASS with the release bars: 32 checks passed,
record among them (20 of 20 figures equal to ``runs/signoff.csv`` within 2%),
and levels and faults did not apply. Nothing was open: ``signoff/pending``
holds no row. The frozen check held ports, pins, pin order, outline,
placement and the clock tree to the 1.1 database, with the 16 new sinks
listed, and the goals held the ECO to 87 added cells and no 1.1 cell
removed, resized or moved. The mutant check caught 30 of 30 mutants and 18
of 20 in control logic, with mutants 96 and 102 surviving. DRC ran without
the kit's extra rules, as a release of this size does. The run took 27
minutes at 6 threads.

1.3 Views
---------

The hand-off views were built by ``make eco-handoff`` from the eco-1
database into ``build/eco/handoff/``, and the LEF and both Liberty models are
committed under ``views/1.2/``. The LEF differs from that of 1.1 in its first
line alone, which names the database that it was written from
(``make -f eco/views.mk eco-check-abstract``). The SDC files equal those of
1.1. Their SHA-256 checksums follow.

.. code-block:: text

   c64478aade205e0a57939473e135df7485d273eda1e842570204c0363f0aeca3  vence_prd.gds
   be5d91c3e711ca8cfeec3d88e907990376be942ec813193c6bf5bef4864fd2c6  vence_prd.v
   2035b74902ab829f0560c46dc90af617cf0dcd8ffac9003e770a99f8b1683065  vence_prd_slow.spef
   099dc9b219ae9f196c466263d905070dab3a8cbb083227d95be3a06e84b4cf43  vence_prd_fast.spef
   aef00b0d3f17f1ecea8ca7e5622159d7c1cdd83ec1d518058ceeb14c8bc0decb  vence_prd.lef
   7a352e349a45150c00c1f77133dfb181f71f757be28f0161a5e2a67105edac37  vence_prd_slow.lib
   95265d295bd6e641dae8fa404328f2a8ce2f1fe9cdbf115481d905d96996ed8e  vence_prd_fast.lib
   97d1817d7a68ddc6a799cfc3813eb08e4e153eb108fd2746988158dc9121c9c6  sdc/func.sdc
   1d953d4cfcfba97bd34f5f1a999188ae74c8e4de43e2b79247a7999d42d283f0  sdc/shift.sdc

2 Release 1.1
=============

2.1 Run
-------

The release run is ``signoff run signoff/vence_prd.toml --release`` on the
database of run close-3 (``runs/close3.rst``), built from a fresh clone, after
``make signoff SIGNOFF_FLAGS=--record`` on the same clone had ended SIGNOFF
PASS with figures equal to those in ``runs/signoff.csv``. The project files
that build the block and judge it were those of commit 8b3baa9, which release
commit 35a4977 carries unchanged.

2.2 Verdict
-----------

The release run ended SIGNOFF PASS with the release bars: 31 checks passed
(the 30 of the close-3 run and record, which found the run's 20 recorded
figures equal to ``runs/signoff.csv``), and frozen, levels and faults did not
apply. Nothing was open: ``signoff/pending`` holds no row. The mutant check
caught 30 of 30 mutants of the whole draw and 19 of 20 in control logic,
with mutant 102 the one survivor. DRC ran without the kit's extra rules, as a
release of this size does. The run took 24 minutes at 8 threads.

2.3 Views
---------

The hand-off views were built by ``make handoff`` from the close-3 database.
Their SHA-256 checksums follow. The netlist, LEF, Liberty and SDC checksums
equal those of release 1.0. The SPEF files differ from 1.0's only in their
``*DATE`` line, and the GDS only in the dates of its library and structure
records. With the dates of all 208 BGNLIB and BGNSTR records set to zero, the
GDS of 1.0 and of 1.1 give the last checksum below.

.. code-block:: text

   33c1f46c11754eb7979891021202d1e2d2b7b5b8cc0a68204a254352cfcd26a8  vence_prd.gds
   4d760679aa5291aca1d4e9e6874757467062b852ee39f23a19fe6d917ee28227  vence_prd.v
   83b1f014a9183f23e672fe418c167fbf7a0eac6a4b2273b4b44cc2c3a0a8d3f3  vence_prd_slow.spef
   5cbf58092b4c15e84403bac87a738a0a25b203a4175627f5d1eeb69ac6647d0b  vence_prd_fast.spef
   ea30ab15dd8f3661dbe8f37ecf720f93b0b63b4aa60c776b8c1b99afe19ad023  vence_prd.lef
   fd336a54c776d2ad7082e3b37f2dba5c53b4a2f8fba8508cbf4f86dfeee6ad5d  vence_prd_slow.lib
   8d53b316f74b88f2ac1e496e2483955362e1d85294919b5241ac90da3da47e9f  vence_prd_fast.lib
   97d1817d7a68ddc6a799cfc3813eb08e4e153eb108fd2746988158dc9121c9c6  sdc/func.sdc
   1d953d4cfcfba97bd34f5f1a999188ae74c8e4de43e2b79247a7999d42d283f0  sdc/shift.sdc
   d0d70fa783511f7da65330269bfa8801e012d2c46e9646e92c89f44f7e0734f0  vence_prd.gds, dates set to zero

3 Release 1.0
=============

3.1 Run
-------

The release run is ``signoff run signoff/vence_prd.toml --release`` on the
database of run close-2 (``build/flow/7_eco.odb`` and its GDS), after
``make signoff SIGNOFF_FLAGS=--record`` on the same build had ended SIGNOFF
PASS and its figures had been committed in ``runs/signoff.csv``. The project
files that build the block and judge it (RTL, flow, constraints, sign-off
configuration, views and ``runs/signoff.csv``) were those of commit e1ea229,
which release commit a4bbfb6 carries unchanged. The layout was built from
an empty build folder as ``runs/close2.rst`` describes; it was not built
again from a fresh clone of the release commit.

3.2 Verdict
-----------

The release run ended SIGNOFF PASS with the release bars: 31 checks passed
(the 30 of the close-2 run and record, which found the run's 20 recorded
figures equal to ``runs/signoff.csv``), and frozen, levels and faults did not
apply. Nothing was open: ``signoff/pending`` holds no row. DRC ran without
the kit's extra rules, as a release of this size does.

3.3 Views
---------

The hand-off views were built by ``make handoff`` from the close-2 database.
The LEF and the two Liberty models are committed under ``views/`` and held
equal to the built ones by sign-off; the GDS, netlist and SPEF are built and
not committed. Their SHA-256 checksums:

.. code-block:: text

   059174fded87d6644dc10f00e55917e5aed7d683fb907e4ba6e2e3e2cff69ab7  vence_prd.gds
   4d760679aa5291aca1d4e9e6874757467062b852ee39f23a19fe6d917ee28227  vence_prd.v
   8b4bc713a4ccce7d8c67e1394f19ec5b7cc2154f7e27ee95ffc12953f0fadf0c  vence_prd_slow.spef
   f39b6d2e234b0393998e27cc8f024b3d0bb8d79ca9e51780b38f91bfa51a3382  vence_prd_fast.spef
   ea30ab15dd8f3661dbe8f37ecf720f93b0b63b4aa60c776b8c1b99afe19ad023  vence_prd.lef
   fd336a54c776d2ad7082e3b37f2dba5c53b4a2f8fba8508cbf4f86dfeee6ad5d  vence_prd_slow.lib
   8d53b316f74b88f2ac1e496e2483955362e1d85294919b5241ac90da3da47e9f  vence_prd_fast.lib
   97d1817d7a68ddc6a799cfc3813eb08e4e153eb108fd2746988158dc9121c9c6  sdc/func.sdc
   1d953d4cfcfba97bd34f5f1a999188ae74c8e4de43e2b79247a7999d42d283f0  sdc/shift.sdc

The netlist and both SPEF files equal those that sign-off wrote and compared
(``make check-views``), and the GDS is the one sign-off's DRC and LVS read.

3.4 Figures
-----------

The figures of the release are those of run close-2 (``runs/close2.rst``,
section 6, and ``runs/signoff.csv``): setup +0.0004 ns at the slow corner in
func and +1.068 ns in shift, hold +0.067 ns at the fast corner, clock-pin slew
69.1 ps at typical, port registers within 0.214 ns of the mean, 50.07 mW on
the workload, 0.21% static IR drop, 59,429 placed cells at 46.1% utilization,
no DRC or LVS error.
