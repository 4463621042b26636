.. ============================================================================
.. index.rst
.. Table of flow runs
.. ============================================================================

==============
Vence-PRD runs
==============

Each run of the flow that decided something is listed below, with the stage
it reached. Slacks are at the slow corner in func mode, from the flow's own
report at that stage or, for a run that reached sign-off, from sign-off.
Hold is the worse of the slow and fast corners, and the area is that of the
placed cells and SRAMs. A record of the run gives its cause, fix and report
lines.

   ========  =======  =============  ========  ========  =========  ========  ================  ==========  ===========
   Run       Commit   Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC               Area (um2)  Record
   ========  =======  =============  ========  ========  =========  ========  ================  ==========  ===========
   trial-8   735a20d  placement      -0.00     -0.00     n/a        n/a       n/a               2,435,036   trial_lanes
   trial-4   2e1ca23  placement      -0.17     -0.80     n/a        n/a       n/a               2,192,193   trial_lanes
   route-0   56fdfe9  GDS            -0.824    -43.213   -0.389     0         0 router markers  2,336,492   route_first
   booth-4   1ae49bd  global route   -0.250    -0.420    -0.073     0         n/a               2,304,165
   freeze-4  428769c  sign-off       -0.661    -35.22    -0.008     0         0                 2,294,265   freeze
   close-1   c70770b  sign-off       +0.041    0         +0.062     0         0                 2,321,291   close
   close-2a  18bdfb5  global route   +0.066    0         -0.207     0         n/a               n/a         close2
   close-2   e51663e  sign-off       +0.0004   0         +0.067     0         0                 2,323,797   close2
   close-3   a4bbfb6  sign-off       +0.0004   0         +0.067     0         0                 2,323,797   close3
   eco-1a    n/a      GDS            -0.334    -14.067   +0.020     0         0 router markers  2,325,820   eco1
   eco-1b    n/a      GDS            -0.006    -0.006    +0.018     0         0 router markers  2,325,813   eco1
   eco-1     e23d0e5  sign-off       +0.0045   0         +0.021     0         0                 2,325,871   eco1
   power-1   e6f5ae8  sign-off       +0.107    0         +0.067     0         0                 2,302,650   power1
   power-2   31c66ee  sign-off       +0.107    0         +0.067     0         0                 2,302,650   power2
   repair-1  4e3d40d  sign-off       +0.107    0         +0.072     0         0                 2,308,772   repair1
   ========  =======  =============  ========  ========  =========  ========  ================  ==========  ===========

The global route of each run that reached detailed routing is given below:
its overflow, and the routed length of the 512 read-data nets and of the nets
inside the detector, from the global routes and from the detailed routes.

   ========  ========  ======================  ========================  =====================  =======================
   Run       Overflow  Read data, global (um)  Read data, detailed (um)  Detector, global (um)  Detector, detailed (um)
   ========  ========  ======================  ========================  =====================  =======================
   route-0   0         not measured            not measured              not measured           not measured
   freeze-4  0         292,320                 278,051                   1,024,798              708,973
   close-1   0         254,700                 240,211                   1,030,435              718,046
   close-2   0         254,671                 240,269                   1,030,968              718,822
   close-3   0         254,671                 240,269                   1,030,968              718,822
   power-1   0         187,078                 173,278                   1,040,119              725,014
   power-2   0         187,078                 173,278                   1,040,119              725,014
   repair-1  0         196,034                 182,468                   1,042,315              730,724
   ========  ========  ======================  ========================  =====================  =======================

Run close-3 rebuilt the block from a fresh clone and reproduced close-2 in
every stage report. Release 1.0 was judged on the close-2 database and release
1.1 on the close-3 database, each by a release run of its own, recorded in
``release.rst``.

Runs eco-1a, eco-1b and eco-1 are the beam enable ECO of release 1.2 on the
close-3 database (``eco1.rst``). They keep the 1.1 routes of every untouched
net, and their incremental global routes of the touched nets had no
overflow. Their lengths of the read-data and detector nets were not
measured. The patch itself touches none of those nets. Release 1.2 was judged
on the eco-1 database by its own release run.

Run power-1.2 is an analysis of the eco-1 database and its sign-off outputs,
not a flow run (``power12.rst``). It gives the power by unit, class, clock
tree level and gate, the cost of the data slew limit, the idle power and
the plan of measures from which the release 1.3 power goal is set.

Run power-2 rebuilt release 1.3 from a clean checkout with ``make
signoff`` and reproduced power-1 in every stage figure, its views byte for
byte and its sign-off figures (``power2.rst``).

Run repair-1 lays out release 1.4, the 1.3 RTL with the register crossing
and LATENCY repaired, from synthesis with the 1.3 flow (``repair1.rst``).
