.. ============================================================================
.. test_plan.rst
.. Top-level testbench runs and their vectors
.. ============================================================================

==========================
Vence-PRD test plan
==========================

1 Testbench
===========

One self-checking testbench, ``tb/vence_prd_tb.sv``, drives the top level
``vence_prd`` as a user would, through its ports only. It compares every
report, every register read and every feedthrough output with vectors that the
Python model writes into ``tests/cases/``. Each run is chosen by the plusarg
``+test=NAME`` and reads the vectors of ``tests/cases/NAME/``. A run ends with
``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that stops making
progress. All runs together take less than 40 s in Verilator. A unit
testbench of the search statistics (section 4) reaches what the top level
cannot reach in that time.

In every run ``ft_in`` takes a new pseudo-random value in every cycle and
``ft_out`` is compared with the value driven two cycles earlier, through
resets of either domain. ``clk_dsp`` runs at 8.695 ns and ``cfg_clk`` at
40 ns, with no fixed phase between them.

Release 1.2 runs a patched copy of this testbench on the patched RTL, as
section 6 describes. The testbench above and its vectors are kept for release
1.1.

2 Vector files
==============

The testbench plays a scenario that the vectors describe, so that every run
uses the same driver and checkers. Each case folder holds the files below,
``free.hex`` only at revision 2 (section 6.1).
The first entry of every file is the number of entries that follow. All values
are hexadecimal, one entry a line, as ``$readmemh`` reads them, and a file may
begin with ``//`` comment lines.

.. table:: Vector files

   ==================  =========  ================================================================
   File                Width      Entry
   ==================  =========  ================================================================
   ``setup.hex``       64 bits    register write after reset, before the scenario: [43:32]
                                  address, [31:0] data
   ``stimulus.hex``    32 bits    one sample: [31:20] idle cycles before it, [19] 0, [18:16]
                                  beam, [15:0] TDATA; or, with [19] set, a pause of
                                  [31:20] x 64 cycles that sends nothing
   ``actions.hex``     80 bits    one action: [79:72] code, [71:52] the stimulus entry before
                                  which it runs (0xFFFFF after the last), [51:44] the reset
                                  timing of actions 0x14 and 0x15, [43:32] address, [31:0]
                                  argument
   ``reports.hex``     64 bits    one expected report, in the order in which they leave
   ``registers.hex``   64 bits    one register read at the end of the run: [43:32] address,
                                  [31:0] expected data
   ``free.hex``        64 bits    one free beam (section 6.2): [50:48] beam, [43:32] address and
                                  [31:0] data of the final read that gives its discarded period
   ==================  =========  ================================================================

Stimulus entries are numbered from 0, the count not included. The idle cycles
of a sample count from the transfer of the previous sample, those of the first
sample from the first cycle in which ``s_axis_tready`` is high, and those of a
sample after an action that pulses ``rst_dsp_n`` (0x08, 0x0A, 0x0B, 0x0D, 0x14 or 0x15)
from the cycle in which ``rst_dsp_n`` rises, so that with 0 idle cycles it is
presented in the first cycle after the reset ends. A pause counts from the same
points, and the idle cycles of the sample after it count from its end. A
sample that meets ``s_axis_tready`` low waits, so it is never lost. Every gap
that a scenario uses is either less than half of IDLE_GAP or more than twice
it, so a few cycles of waiting never change which period a sample belongs to.

Actions run in file order, each before the stimulus entry that it names, and
the stimulus waits until the action has finished. The codes are given in the
next table. A register access is a whole four-phase handshake.

.. table:: Action codes

   ======  ==========================  ==============================================================
   Code    Action                      Argument
   ======  ==========================  ==============================================================
   0x01    ``rep_ready`` low           none
   0x02    ``rep_ready`` high          none
   0x03    ``rep_ready`` random        seed, with ``rep_ready`` high in about half of the cycles
   0x04    wait for reports            total number of reports received so far
   0x05    wait                        clk_dsp cycles
   0x06    register write              address and data
   0x07    register read and compare   address and expected data
   0x08    reset clk_dsp               clk_dsp cycles with ``rst_dsp_n`` low
   0x09    reset cfg_clk               cfg_clk cycles with ``rst_cfg_n`` low
   0x0A    write across a dsp reset    address and data; ``rst_dsp_n`` is pulsed for 20 clk_dsp
                                       cycles from just after the second cfg_clk edge of the
                                       request, before ``reg_ack``, and the write takes effect
                                       after the reset
   0x0B    reset after acknowledge     address and data; the write completes, ``reg_req`` stays high
                                       while ``rst_dsp_n`` is pulsed for 20 clk_dsp cycles and for
                                       4 cfg_clk cycles after it, then falls; ``reg_ack`` must stay
                                       high until ``reg_req`` falls, and the write is not repeated
   0x0C    read across a cfg reset     address; ``reg_req`` falls as ``rst_cfg_n`` is pulsed for 2
                                       cfg_clk cycles while the read is pending; ``reg_ack`` must
                                       stay low for the next 8 cfg_clk cycles, and the read is then
                                       repeated and compared with the argument
   0x0D    access after dsp reset      address and expected data; ``rst_dsp_n`` is pulsed for 20
                                       clk_dsp cycles, and a read of the address is requested in
                                       the first cfg_clk cycle after it ends
   0x0E    access after cfg reset      address and expected data; as 0x0D with ``rst_cfg_n`` for
                                       2 cfg_clk cycles
   0x0F    figures                     none; reads INTERVAL, LANES and LATENCY and prints the
                                       three FIGURE lines, after a 0x10 so that they cover every
                                       search
   0x10    wait for idle               none; waits 128 clk_dsp cycles, then polls STATUS until
                                       bits [13:0] are 0
   0x11    register read and range     address and bounds; the value read must lie from [31:16] x 256
           check                       to [15:0] x 256, both included
   0x12    exact LATENCY read          start edges; reads LATENCY, which must equal the clk_dsp edges
                                       from the last sample transferred to the last report
                                       transferred, less the argument
   0x13    write beside the stimulus   address and data, in the testbench of release 1.2 only. The
                                       request is raised at the next falling cfg_clk edge, and the
                                       stimulus goes on while the write crosses. A later action
                                       from 0x06 on, or a register access, waits until the write
                                       has completed
   0x14    write cut by a dsp reset    address and data; ``rst_dsp_n`` is asserted [51:46] x 2 + 1 ns
                                       after the fourth cfg_clk edge of the request and held for
                                       [45:44] + 1 cfg_clk cycles, or for 5 ns with [45:44] = 0;
                                       the address must then read the data, and the write is
                                       repeated and read back again
   0x15    read cut by a dsp reset     address and expected data; the address is written with the
                                       inverse of the argument, then read with the reset of 0x14,
                                       and that read and one more must return the argument
   ======  ==========================  ==============================================================

A run ends when every stimulus entry and action is done. The testbench then
waits for the expected number of reports, waits for idle, reads every entry of
``registers.hex``, and checks that no further report leaves within 2,000
cycles.

3 Runs
======

The runs are listed in the next table, with the design review finding or the
specification rule that each one covers.

.. table:: Runs

   ===================  ====================================================================  ===============
   Run                  Scenario                                                              Covers
   ===================  ====================================================================  ===============
   ``workload``         eight beams with preambles of different roots, Doppler, timing        throughput,
                        offsets and noise, one sample a cycle, beam = cycle mod 8; prints     power activity
                        ``FIGURE search_cycles``, ``FIGURE lanes`` and
                        ``FIGURE report_latency_cycles``
   ``beams``            a saturated beam at (-128, -128), a constant-envelope beam at         R1, repetition
                        +/-64, an empty beam, a noise-only beam, a preamble of amplitude 100   scaling
                        and a beam with more than four roots above threshold
   ``overrun``          samples past 2,048 in a period, a second period of beam 0 during its  R6, select
                        search (dropped whole) and a short period of beam 1 followed by a     hold, largest
                        full one; then six beams stored with ``rep_ready`` low, so that the   latency
                        refinement stalls with the queue full, beam 5's list is held, beam
                        6's list waits in the select and beam 7 waits to be searched, with
                        STATUS and COUNTS read in the stall and a second period of beam 4
                        dropped; then a later beam of shorter latency, with LATENCY and
                        INTERVAL read as ranges
   ``backpressure``     four beams with ``rep_ready`` low in a pseudo-random pattern and      reports under
                        ``rep_data`` checked stable while held, then ``rep_ready`` high, so   back-pressure,
                        that the last beam's one report leaves in the cycle after it enters   latency of a
                        the empty queue, and LATENCY read as a range                          lone report
   ``registers``        reads and writes of every register, all 64 ROOT entries written with  root and
                        distinct values and read back, THRESHOLD and ROOT writes during a     threshold latch,
                        search after the written entry's pair has been read, STATUS and       STATUS, ROOT
                        COUNTS read in mid-search, and repeated reads of all 64 ROOT          read during a
                        entries through both searches                                         search
   ``reset_dsp``        ``rst_dsp_n`` in mid-burst, in mid-write, between the acknowledge     R5, R6,
                        and ``reg_ack`` of 20 writes and reads, and after ``reg_ack`` has     statistics
                        risen with ``reg_req`` still high, a sample and a request in the      reset
                        first cycle after it ends; INTERVAL read as a range after two
                        searches, then INTERVAL and LATENCY read as 0 after a reset, and
                        INTERVAL and LATENCY read exactly after one more search
   ``reset_cfg``        ``rst_cfg_n`` in mid-read while the DSP side runs a search, and a     R5
                        request in the first cycle after it ends
   ``held_report``      three beams stored with ``rep_ready`` low, so that beam 2's last      latency of
                        report waits for room in the full queue while beam 0's next period,   held reports
                        noise only, is stored and searched, then ``rep_ready`` high in
                        mid-search, with LATENCY and INTERVAL read as ranges
   ===================  ====================================================================  ===============

The outcome of each run is fixed by its vectors. Where a register write meets
a search, the scenario places it thousands of cycles from the point at which
the value is read, so the outcome does not depend on the crossing's latency.

The register port is checked against ``rst_dsp_n`` in every run. ``reg_ack``
must not rise at a cfg_clk edge at which ``rst_dsp_n`` is low or has pulsed
since the edge before, nor before the eighth cfg_clk edge after ``rst_dsp_n``
rises. A pulse shorter than a clock period counts as a reset at the next edge
of either clock. The bound of eight edges follows from the register crossing
(specification, section 3.2). The cfg_clk copy of the reset is low at the
first two edges after the release, and a request that is in flight at an
edge where it is low is carried across again, so the first request that
completes is loaded at the second edge at the earliest. Its acknowledge is
then seen at the fourth edge, the request falls at the fifth, and the fall
of the acknowledge is seen at the seventh. One action 0x0D of ``reset_dsp``
meets the bound exactly.

Actions 0x14 and 0x15 cut a register access by a clk_dsp reset after the
clk_dsp side has performed it and the cfg side has seen its acknowledge,
which happens by the fourth cfg_clk edge of the request, and before
``reg_ack`` rises at the seventh. ``reset_dsp`` runs eleven writes
(THRESHOLD, ROOT[9] and BEAM_ENABLE) and nine reads (THRESHOLD and IDLE_GAP),
with the reset asserted from 1 ns after the fourth edge to 1 ns before the
seventh, at different phases of clk_dsp, and held for 2, 3 or 4 cfg_clk
cycles or for 5 ns. Each write must read back as written after the reset,
and each read must return the reset value where the register held its
inverse before. The model refuses a cut access whose reset would not fall
in that window, a read of a register whose value the reset does not change,
and one that meets a search. These cases are added to the vectors of
revision 2 only.

The model plays every run at several sets of internal latencies, at 4 and at 8
lanes, and refuses a scenario whose reports or exact register values, LANES
aside, differ between them. A read of a register that changes while the block
works (STATUS, COUNTS, ENERGY, DROPS, INTERVAL and LATENCY) is placed at least
2,000 cycles from every change of it, or after a wait for idle. INTERVAL is
read exactly only where it is 0. Elsewhere INTERVAL and LATENCY are read with
action 0x11, whose bounds cover the values of every latency set of the lane
count and 2,000 cycles on either side, rounded outward to whole units of 256.
An error of a few cycles in a nonzero INTERVAL is therefore not seen by any
run of this testbench. The unit testbench of section 4 reads it exactly.

LATENCY is also read exactly once, by action 0x12 at the end of ``reset_dsp``.
The specification (section 6) fixes the start of the search of a period
whose last sample is accepted while no region is busy, at the fourth clk_dsp
edge after the edge that accepts that sample, and the testbench takes both
edges it needs from the ports. The model refuses the action unless exactly one
search has finished since the last reset, it started without waiting, the
block is idle, and the last sample transferred is the last sample of that
search's period. No other region can then have been busy when that period was
stored, since a busy region is searched before the block is idle.

In ``backpressure`` the last beam's one report enters the empty report queue
and leaves in the next cycle. Its latency counted from the previous beam's
search start would lie above the bounds of the LATENCY read at every latency
set.

The ``held_report`` run reaches the case in which a beam's next search starts
while the last report of its previous search still waits in the report queue.
With ``rep_ready`` low, beam 0's one report, beam 1's four and three of beam
2's fill the queue, and beam 2's last report waits to enter it. Beam 0's next
period is stored and searched meanwhile, and at 4 lanes ``rep_ready`` rises
about 15,000 cycles into that search. The LATENCY read checks that every report
is counted from the start of its own search, because a latency counted from
beam 0's second start, or from beam 2's start, would lie far below its bounds.

A ROOT read waits only when it meets one of the correlator's two table reads
of a root pair, which take two cycles in every 1,024 at 4 lanes. The 960 ROOT
reads of ``registers`` cover both searches, so that a few of them wait. Which
reads wait depends on the phase between the clocks and on the hardware latency,
and the expected values do not.

4 Unit testbench of the search statistics
=========================================

``tb/prd_sequencer_tb.sv`` drives ``prd_sequencer`` alone through its own
ports and reads INTERVAL and LATENCY from its outputs in every case below. It
runs about 67 million cycles, about 50 s in Verilator, because a unit this
small passes the 24-bit count in seconds where the top level would take
minutes. The cases after the shorter latency form three stretches, with a
reset of the unit before the second and the third, because LATENCY keeps its
largest value. The bench knows the edge at which the count starts after each
reset, and checks that each latency case crosses the intended number of
wraps of the count.

.. table:: Unit testbench cases

   ==========================================  =================================================
   Case                                        Expected
   ==========================================  =================================================
   first search after reset                    INTERVAL and LATENCY stay 0
   lone search, last report 5,203 edges on     LATENCY equal to the edges from start to leave
   gaps of 8,000 and 7,000 edges               INTERVAL equal to the gap
   last report after the next search started   LATENCY counted from the report's own search
   shorter latency                             LATENCY unchanged
   last report queued for 2^24 - 1,000 edges,  LATENCY 2^24 - 1,000
   across a wrap of the count
   last report queued 50 edges after a wrap    LATENCY 2^24 - 1, saturated
   and leaving 2^24 + 1,700 edges after a
   start 100 edges before it
   reset, then a latency of exactly 2^24,      LATENCY 2^24 - 1, saturated
   with the last report queued at a wrap
   gap of 2^24 + 777 edges                     INTERVAL 2^24 - 1, saturated
   reset, then a latency that ends at a wrap   LATENCY exact, the wrap not counted
   latency of 2^24 - 1 edges                   LATENCY 2^24 - 1
   gap of 2^24 - 1 edges                       INTERVAL 2^24 - 1
   ==========================================  =================================================

``make unit-bench`` (``scripts/unit_bench.py``) runs it on the RTL and on each
mutant listed in ``tests/cases/sequencer_mutants.txt``, a copy of
``prd_sequencer.sv`` with the listed lines changed. It fails unless the RTL
passes and every mutant ends in ``BENCH FAIL``, and it stops when a listed
line no longer holds the listed text. The list holds mutants 1, 24 and 104 of
the sign-off draw, written out as the draw describes them. Mutant 1 changes
the wrap count only where ``start_wraps`` takes it, so it is written out at
that line. The unit testbench is not one of sign-off's benches, so the
sign-off draw does not count what it catches. ``make unit-bench`` builds the
bench with ``-O2``, which takes about a third off its run time.

4.1 Repair benches
------------------

Two more benches test the register crossing and LATENCY through the ports
of their own units, written from the specification and not from the RTL.
``tb/prd_crossing_tb.sv`` drives ``vence_prd`` and writes or reads
THRESHOLD, IDLE_GAP, BEAM_ENABLE or a ROOT entry while ``rst_dsp_n`` is
pulsed from 80 ns before the request to well after ``reg_ack``. A seed
holds 4,942 trials: a sweep in steps of 1.3 ns with resets of 20 clk_dsp
cycles, a sweep of resets of one to three cycles, and random trials with
one or two pulses. A trial fails if ``reg_ack`` rises while ``rst_dsp_n``
is low, if a write that a reset meets before ``reg_ack`` is lost, if a read
that a reset meets returns anything but the reset value, if a reset after
``reg_ack`` lowers it or repeats the access, or on any four-phase rule of
``reg_ack`` and ``reg_rdata``. ``tb/prd_latency_tb.sv`` drives
``prd_sequencer`` with 15 plans of starts, queue entries and departures
placed edge by edge around multiples of 2^24 cycles after reset, and checks
every change of LATENCY against the smaller of the elapsed time and
2^24 - 1.

``make repair-bench`` (``scripts/repair_bench.py``) runs both benches on the
RTL, on the RTL of the commit before the repair and on the mutants of
``tests/cases/repair_mutants.txt``. It takes 19 minutes at four threads and
is not part of CI. Its run on commit acc413b gave the next results.

.. table:: Repair bench results on commit acc413b

   =========================  ===============================  ====================
   RTL                        Crossing, 4 seeds                LATENCY, 15 cases
   =========================  ===============================  ====================
   current                    4 pass                           15 pass
   before the repair          4 fail, 736 to 766 trials each   12 fail
   mutants of the repair      5 of 6 caught                    10 of 10 caught
   =========================  ===============================  ====================

Before the repair the crossing fails for resets asserted 141 to 259 ns after
the request, with ``reg_ack`` rising during the reset and the write lost,
and LATENCY reads 0, 5, 100 or 777 where 2^24 - 1 is expected. The three
LATENCY cases that pass there stay below 2^24. The crossing mutant that
was not caught sets the reset flag only in the release phase. It survived
19,768 trials, and it stands in the mutant list as a comment with the reason
it is taken as equivalent at the specification's clocks, so later runs leave
it out. It is a listed miss.

5 Mutants
=========

One mutant of the sign-off draw survives every run of the top-level testbench.
It lies in the search statistics of ``prd_sequencer.sv``, as the next table
gives.

.. table:: Surviving mutants

   ======  ==========  ===================================================  =========================
   Number  Line        Change                                               Effect
   ======  ==========  ===================================================  =========================
   102     170         ``since_start != '1`` stuck at 1                     interval count wraps
                                                                            instead of saturating
   ======  ==========  ===================================================  =========================

Mutant 102 shows only after 2^24 cycles without a search start, which is
146 ms of clk_dsp time and two to three minutes of simulation at the speed of
the other runs. One such run would exceed the 40 s allowed for all runs
together, and gate-level simulation repeats every run eight times. The count
cannot be forced instead, because the testbench must not reach inside the
design. The unit testbench catches it through the sequencer's ports (INTERVAL
777 after a gap of 2^24 + 777 edges, expected 16,777,215, in ``make
unit-bench``), and sign-off still counts it as a survivor.

Mutant 22, with ``last_leaves`` inverted as the condition that loads
``leave_time``, makes every LATENCY one cycle low. The range reads do not see
it, and the exact LATENCY read of ``reset_dsp`` does. In the function checks
(``make function``) of the commit that added that read, the sign-off draw
records mutant 22 as caught by ``test=reset_dsp`` (LATENCY 35,927 against
35,928), with 30 of 30 mutants of the whole draw and 19 of 20 in control
logic caught. The unit testbench catches it too.

The reset value of the interval count reaches no output, because the first
search after a reset reloads it before INTERVAL is first loaded.

6 Release 1.2
=============

Release 1.2 adds BEAM_ENABLE as an ECO on the database of release 1.1
(specification, section 11.1). The testbench change is a patch in ``eco/``
(``eco/tb.patch``), which ``make eco-src`` applies with the RTL patch to a copy
in ``build/eco/src``. The patched testbench,
``build/eco/src/tb/vence_prd_tb.sv``, drives the patched RTL as section 1
describes. Without ``+cases`` it reads the case folders of revision 2 in
``tests/cases/eco``, where the testbench of release 1.1 reads those of
revision 1 in ``tests/cases``. The bench list of the patched copy
(``eco/design.json``) holds the eight runs of section 3 and the four runs of
section 6.3, twelve in all.

6.1 Vectors of revision 2
-------------------------

The model takes a revision. Revision 1 is release 1.1, and revision 2 adds
BEAM_ENABLE with ID 0x5052_4402. ``make vectors`` (``model/gen_cases.py``)
writes every run at both revisions, into ``tests/cases/NAME`` at revision 1 and
into ``tests/cases/eco/NAME`` at revision 2, and ``--revision`` limits it to
one of them.

At revision 2 the eight runs of section 3 keep their scenarios. Their vectors
differ from those of revision 1 only in the reads of ID, which expect
0x5052_4402, and in the one read of 0x018 in ``registers``, which expects 0xFF.
The write of 0xFF to 0x018 in that run, ignored by release 1.1, now writes
BEAM_ENABLE with its reset value. ``make model-test`` fails if any other entry
differs, or if a committed vector file of either revision differs from the
model's.

Every case folder of revision 2 holds a ``free.hex``, which lists no beam
outside ``enable_race``. The patched testbench fails a run whose folder has no
``free.hex``, so it does not play the folders of revision 1.

Action 0x13 writes a register while the samples go on, so that the write can
meet a period start. The model uses it for BEAM_ENABLE only. At every latency
set it refuses an action other than 0x01, 0x02, 0x03 and 0x05 that starts less
than 2,000 cycles after such a write has completed.

6.2 Free beams
--------------

A period that starts while a write of its BEAM_ENABLE bit crosses may follow
the old or the new value (specification, section 5.1), so its outcome is not
fixed by the vectors. Its beam is called free. ``reports.hex`` and
``registers.hex`` give the outcome in which every free period is stored, and
``free.hex`` gives, for each free beam, the address of its ENERGY and the value
read there when its period is discarded.

The model accepts a free beam only under the conditions below, and refuses the
scenario otherwise:

* The beam has one period start inside writes that change its bit. Every other
  period start of a beam whose bit a write changes lies at least 2,000 cycles
  from that write.
* The beam is searched at most once, and its discarded period sends no report.
* Its ENERGY is read at the end and differs between the two outcomes, so that a
  period stored in part shows.
* The two outcomes agree on every other report and read, and COUNTS is not
  read.
* At every latency set the outcome is a mix of whole periods, each free beam
  stored or discarded.

The testbench decides each free beam by the first report or read that tells
the two outcomes apart, and every later one must agree with it:

* A report that matches the beam's next expected report marks the period as
  stored, and the rest of its reports must follow in order.
* A different report where the free beam's first report is expected marks the
  period as discarded. The beam's expected reports are passed over, and the
  report is compared with the next one expected.
* With free beams the run drains to idle instead of waiting for a count of
  reports. An expected report that never left must belong to a free beam that
  has sent none.
* The final ENERGY read must give the value of ``registers.hex`` for a stored
  period and that of ``free.hex`` for a discarded one. For a beam not yet
  decided either value is accepted, and the read decides the beam.

A mixed outcome therefore fails the run. A beam that sends part of its
reports, an ENERGY that disagrees with the reports, and an ENERGY of neither
outcome each end in ``BENCH FAIL``. The run prints the outcome of each free
beam (``period of free beam 1 discarded``).

6.3 Runs
--------

The four runs of release 1.2 write BEAM_ENABLE. They are listed in the next
table with the finding of the design review (section 3) that each one answers.

.. table:: Runs of release 1.2

   ===================  ====================================================================  ===============
   Run                  Scenario                                                              Covers
   ===================  ====================================================================  ===============
   ``beam_enable``      BEAM_ENABLE read at reset, written with 0xFFFF_FF5A and read as       E1, enable read
                        0x5A, then three beams stored. Beam 1 cleared for a period of beams   at the period
                        0 to 2, in which beam 1 is set and beam 2 cleared after 1,000         start, disabled
                        samples without changing either period. Beam 0 cleared during its     period of a
                        own search, and a period of beams 0 and 2 discarded while their       busy region
                        regions are busy, with ENERGY and DROPS read unchanged. Then beams
                        0 and 1 stored again
   ``enable_capture``   Beam 3 left in CAPTURE after 500 samples beside a whole period of     E2, samples
                        beam 5, then beam 3 cleared and its next period discarded, with its   dropped past
                        bit set again after 1,500 samples of that period and DROPS[3],        bit 15
                        ENERGY[3] and STATUS read after it. The next enabled period of beam
                        3 drops the partial one once and is stored and reported. It runs on
                        for 33,024 samples past 2,048, which are dropped and counted, so
                        that DROPS[3] reads 0x8100_0001
   ``enable_race``      BEAM_ENABLE 0x01 from setup, then a write of 0x1F by action 0x13      E3
                        while beam 0 and then beams 1 to 4 start their periods two cycles
                        apart. After BEAM_ENABLE 0xFF, a second write of 0x1F beside the
                        period starts of beams 0 and 5 to 7. Beams 1 to 7 are free. Then an
                        enabled period of 64 samples on beams 1 to 7, which would count a
                        period stored in part as dropped, and ENERGY and DROPS of all eight
                        beams read
   ``enable_reset``     BEAM_ENABLE 0x5A from setup. ``rst_cfg_n`` in mid-burst of beams 0    E1, resets with
                        to 3, with BEAM_ENABLE read as 0x5A in the first cfg_clk cycle after  a mask written
                        it and beams 0 and 2 discarded. ``rst_dsp_n`` after 500 samples of
                        beams 0 to 3, then BEAM_ENABLE read as 0xFF and 1,548 samples
                        dropped on each beam, whether enabled before the reset or not.
                        BEAM_ENABLE written across clk_dsp resets by actions 0x0D, 0x0B and
                        0x0A, then beam 0 stored and beam 2 discarded by the value 0xFB
                        written across the reset
   ===================  ====================================================================  ===============

The eight runs of section 3 at revision 2 answer the other half of E1, the
reads of ID and 0x018. ``enable_reset`` also covers the two rows of resets
with BEAM_ENABLE written in the interface specification (section 4).

In ``enable_race`` the fixed beam 0 is enabled by both values of each write,
and a free beam starts its period every two cycles after it. The first write
enables beams 1 to 4 and the second disables beams 5 to 7. ``enable_race``
does not read COUNTS, which depends on the free beams.

6.4 Function results
--------------------

The function checks of the patched copy are run by ``make eco-function``. It
runs the lock, design, bench, coverage and mutants checks of the ECO sign-off
configuration on ``build/eco/src`` and writes its output to
``build/signoff/eco_function``. CI runs it after the function checks of release
1.1. Every figure in the next table comes from one such run.

.. table:: Function results of the patched copy (``make eco-function``)

   ==============================  ================================================================
   Check                           Result
   ==============================  ================================================================
   Bench                           12 of 12 runs pass, 19.2 s of simulation
   Workload figures                32,768 search cycles, 4 lanes, report latency 42,131 cycles,
                                   as in release 1.1
   Line coverage                   99.77% (872 of 874)
   Branch coverage                 99.24% (390 of 393)
   Mutants, whole design           30 of 30 caught
   Mutants, control logic          18 of 20 caught, with survivors 96 and 102
   ==============================  ================================================================

The lines and branches not covered lie in logic of release 1.1. They are the
default branch of a case in ``prd_sequencer.sv`` (lines 132 and 133), the
scan-mode branch of ``prd_reset_sync.sv`` and the saturation branch of the
interval count (line 170). No line or branch that the ECO adds is among them.

In this run both writes of ``enable_race`` split their free beams. Beams 1, 6
and 7 were discarded and beams 2, 3, 4 and 5 stored. At each write the free
beam that started first took the old value and the others the new one.

6.5 Surviving mutants
---------------------

Two mutants of the control draw survive on the patched copy, as the next table
gives. Both lie in the search statistics of ``prd_sequencer.sv``, which release
1.2 does not change.

.. table:: Surviving mutants of release 1.2

   ======  ==========  ===================================================  =========================
   Number  Line        Change                                               Effect
   ======  ==========  ===================================================  =========================
   96      159         ``since_start`` never reset                          none at an output
   102     170         ``since_start != '1`` stuck at 1                     interval count wraps
                                                                            instead of saturating
   ======  ==========  ===================================================  =========================

Mutant 102 survives as in release 1.1 (section 5). It shows only after 2^24
cycles without a search start, and the unit testbench of section 4 catches it,
which sign-off does not count. The sequencer is not patched, so that result
holds for release 1.2.

Mutant 96 removes the reset of the interval count. Its reset value reaches no
output, as section 5 gives, so no run at the ports can catch it. In the
function checks of release 1.1 sign-off's proof showed that it changes no
output, and the mutant was replaced by another. In the run of section 6.4 the
proof was still undecided when its time ran out, so the mutant counts as a
survivor.

6.6 Evidence for the new logic
------------------------------

The sign-off draw of the patched copy places no mutant in the logic that the
ECO adds, which is the BEAM_ENABLE register with its decode and read-back and
the discard flags of the ingress. Four variants of the patched RTL were
therefore run outside sign-off on the four runs of section 6.3. Each fails at
least one run, as the next table gives.

.. table:: Variants of the patched RTL

   ==============================  ============================================================
   Variant                         Runs that fail
   ==============================  ============================================================
   BEAM_ENABLE tied to 0xFF at     ``beam_enable``, ``enable_capture`` and ``enable_reset``
   the ingress                     (a report differs). ``enable_race`` passes with all seven
                                   free beams stored
   Discard taken from the bit at   ``beam_enable`` (DROPS[1] reads 0x0418_0000, expected 0)
   every sample, not kept from     and ``enable_race`` (DROPS[1] reads 0x07FF_0000, expected 0)
   the period start
   Disabled period clears the      ``enable_capture`` (no progress for 400,000 cycles, 2 of 3
   capture flag (the failing       reports received)
   case of E2)
   Discard flags not cleared by    ``enable_reset`` (DROPS[0] reads 0 after the clk_dsp reset,
   ``rst_dsp_n``                   expected 0x060C_0000)
   ==============================  ============================================================

A draw of the mutants check with ``--seed 2`` on the patched copy places one
mutant in the new logic, the beam select of the discard (bit 2 of
``sample_beam`` inverted where it selects a bit of BEAM_ENABLE), and
``enable_capture`` catches it. The first run of that draw caught 29 of 30
mutants and 17 of 20 in control logic, and its four survivors lay in logic of
release 1.1. They are given in the next table with their outcome in a second
run of the same draw (``signoff run signoff/vence_prd_eco.toml --only mutants
--seed 2``) with the testbench and vectors of this plan. That run caught 30 of
30 mutants and 18 of 20 in control logic.

.. table:: Survivors of the draw with seed 2

   ======  =====================  ============================================  ==========================
   Number  Place                  Change                                        Outcome
   ======  =====================  ============================================  ==========================
   18      ``prd_sync.sv``,       first stage of the acknowledge synchronizer   caught by ``reset_dsp``
           line 18                of the register port never reset
   104     ``prd_ingress.sv``,    bit 15 of the samples dropped count of beam   caught by
           line 190               3 never written                               ``enable_capture``
   106     ``prd_sequencer.sv``,  ``cand_beam == 6`` stuck at 1 where region    equivalent, survives
           line 123               6 leaves SEARCH
   108     ``prd_control.sv``,    load condition of ``read_entry`` inverted     equivalent at the
           line 148                                                             specified clocks, survives
   ======  =====================  ============================================  ==========================

Mutant 18 lets the first stage of the acknowledge synchronizer go on sampling
while the cfg_clk copy of ``rst_dsp_n`` holds the synchronizer clear. A request
that is pending when ``rst_dsp_n`` ends is acknowledged on the clk_dsp side
about five clk_dsp cycles after the release, before the second cfg_clk edge
releases the copy, so the mutant passes the acknowledge on one cfg_clk edge
early. At the ports ``reg_ack`` then rises at the seventh cfg_clk edge after
``rst_dsp_n`` rises instead of the eighth. The patched testbench fails a run in
which ``reg_ack`` rises before the eighth such edge. The bound follows from the
register crossing of the specification (section 3.2). The copy of the reset
holds the acknowledge synchronizer clear until the second edge, the
acknowledge is seen at the fourth, and the request falls at the fifth. The
clk_dsp side answers the fall within one cfg_clk cycle, and the fall of the
acknowledge is seen at the seventh. A bound of nine edges fails ``reset_dsp``
and ``enable_reset`` at the eighth edge, in the first access after a clk_dsp
reset (action 0x0D), so the patched RTL meets the bound exactly. The mutant
fails both runs at the seventh edge.

Mutant 104 never writes bit 15 of the samples dropped count of beam 3. Yosys
places element 0 of the unpacked count array in the top bits of its 128-bit
word, so bit 79 belongs to beam 3. The mutant shows only when one beam drops
more than 32,767 samples. The last period of beam 3 in ``enable_capture``
therefore runs on for 33,024 samples past 2,048, which arrive while the stored
part is searched. DROPS[3] reads 0x8100_0001, and 0x0100_0001 with the mutant.
The run keeps its length (134,768 clk_dsp cycles, against 134,773 before).

Mutant 106 moves region 6 from SEARCH to REFINE when the candidate list of any
beam is taken, not only that of beam 6. This happens when the search of beam 6
runs while the list of an earlier beam waits for the refinement. SEARCH and
REFINE give the same outputs, because both are busy in STATUS and to the
ingress and neither is free, and region 6 leaves REFINE only on the release of
beam 6. The refinement releases beam 6 at least one cycle after it has taken
the list of beam 6, and by then region 6 is in REFINE without the mutant too.
No input sequence therefore makes the mutant visible. Sign-off's proof did not
settle it within its time, so it counts as a survivor.

Mutant 108 loads ``read_entry`` in every cycle except the first of a ROOT
read, where the design loads it in that cycle only. ``read_entry`` reaches an
output only through a ROOT read, whose data is taken in a later cycle of the
access with ``root_read`` low. The correlator reads the table only with
``root_read`` high, which selects its own index. The address hold register is
loaded at the cfg_clk edge that raises the crossing request, and the access
begins two clk_dsp edges later, so the address is already stable in the cycle
before the access and does not change until the acknowledge. The mutant then
holds the same entry as the design whenever the read data is taken. The
address could change during an access only if a new request were loaded
within the two clk_dsp cycles (17.4 ns) in which the fall of an abandoned
request ends its access. After a cfg_clk reset the next request is loaded at
the earliest 80 ns after the reset was asserted, so this cannot occur at the
clocks of the specification.

Neither the variants nor the draw with seed 2 are part of ``make
eco-function``, and CI does not repeat them.

6.7 Known weaknesses
--------------------

The runs of release 1.2 leave the weaknesses below:

* The race check is per beam. Each free period must be whole, but the
  testbench does not check that all free beams whose periods start before the
  write took the same value.
* COUNTS is not read in ``enable_race``, so a wrong count of searches or
  reports in that run is not seen.
* The model's timing never splits a race. At every latency set all free
  beams of one write take the same value, so a split outcome is shown by the
  RTL run only.
* The sign-off draw places no mutant in the new logic. The evidence for
  the new code comes from the four variants and the draw with seed 2 of
  section 6.6, which sign-off does not count.
* Mutants 106 and 108 of the draw with seed 2 remain survivors. Neither changes
  an output at the clocks of the specification (section 6.6), so no run can
  catch them, and that draw still counts them against its bar.
* The bound on ``reg_ack`` after a clk_dsp reset holds only at the clocks of
  the specification, where the clk_dsp side answers the fall of a request
  within one cfg_clk cycle. It is a lower bound, so an acknowledge that comes
  late is not seen.
* Only beam 3 drops more than 32,767 samples, in ``enable_capture``. No run
  reaches the saturation of a DROPS count at 0xFFFF, which the model tests
  check for the samples dropped count only.

7 Release 1.3
=============

Release 1.3 is a new implementation of the revision 2 function for lower
power. The twelve runs of the testbench and their cases in
``tests/cases/eco`` are those that signed off release 1.2, except that
``reset_dsp`` also cuts register accesses by a clk_dsp reset (section 3).
The clock gates and register enables of 1.3 change no output, which the
testbench cannot show, and two checks of their own cover them: the
comparison with the 1.2 RTL and the gate testbench.

7.1 Comparison with the 1.2 RTL
-------------------------------

``make compare-rtl`` (``scripts/compare_rtl.py``) runs the 1.2 RTL and the
current RTL side by side under the testbench of section 1 on all twelve runs,
and compares every output port on both edges of clk_dsp and cfg_clk and 1 ps
after any time step at which the two differ. The interface specification does
not declare ``rep_data`` free while ``rep_valid`` is low, so it is compared in
every cycle. The 1.2 RTL is rebuilt from ``rtl/`` and the committed patch in
``tests/cases/rtl_1_2``, and each file is checked against the manifest of the
22 files of release 1.2 before any simulation. A missing or changed
reference, a patch that does not apply, a testbench failure and a run with
fewer cycles than its length fail the comparison.

The outputs must be equal at every check except inside the window of an
action whose access meets a clk_dsp reset (0x0A, 0x0D, 0x14 and 0x15), and
there only ``reg_ack`` and ``reg_rdata`` may differ. The current RTL serves
such an access after the reset, where release 1.2 acknowledges an access cut
by the reset during it and does not repeat it, and a request that is in
flight while the cfg_clk copy of the reset is low is carried across a second
time. The testbench prints each window, from the start of the action to its
end. Every cut write is written and read again before its window ends, so
that a block that lost it holds the same data as the other. A difference
outside every window, one in another port inside a window, and a window or
difference line that does not parse fail the run, and each run prints its
windows and the number of differing checks inside them.

The comparison results are given in the next table.

.. table:: Comparison of the current RTL with release 1.2 (``make compare-rtl``)

   ==================  =======  ==============================================================
   Run                 Windows  Result
   ==================  =======  ==============================================================
   ``reset_dsp``       23       6,789 differing checks inside the windows, in the first 0x0D,
                                0x0A and all 20 cut accesses, and equal outside them
   ``enable_reset``    2        147 differing checks inside the windows, in 0x0D and 0x0A, and
                                equal outside them
   the other ten runs  0        equal at every check
   ==================  =======  ==============================================================

``tests/test_compare_rtl.py`` shows it failing on bad inputs, each a copy of
the 1.2 RTL on which the chosen testbench run passes. A report queue that
takes each report one cycle late fails at ``rep_valid`` and ``rep_data``, a
``reg_rdata`` cleared when a write completes fails ``registers`` outside any
window, and a ``scan_out`` that rises while a request crosses with the cfg_clk
copy of the reset low fails ``enable_reset`` inside a window. A corrupted
manifest, a manifest with a line missing, a patch that does not apply and
unparsed or misplaced window and difference lines fail too.

7.2 Gate testbench
------------------

``make gate-bench`` (``tb/vence_prd_gate_tb.sv``, ``scripts/gate_bench.py``)
drives the block with the vectors of ``workload`` and ``held_report`` and
watches the gates and registers that the power measures change, from a
random start. The table below gives its checks.

.. table:: Checks of the gate testbench

   ===================================  ===================================================================
   Behaviour                            Check
   ===================================  ===================================================================
   Magnitude stages                     ``u_abs_gate`` passes an edge exactly when a pass ends or its second
                                        root is taken, ``u_mag_gate`` exactly when ``abs_valid`` is high, and
                                        ``abs_re``, ``abs_im`` and ``mag`` hold between passes
   Rotating CORDIC                      a stage changes only with the valid of the stage before it, and no
                                        stage moves in the repetition, wait and idle states
   Vectoring CORDIC                     ``x_q`` and ``y_q`` hold in IDLE without a request, and the angle
                                        register holds from DONE until the report is taken
   Select and report queue idle gates   each gate is closed in the cycles its unit cannot change, and open
                                        whenever a register behind it would change
   Test enable                          with ``scan_en`` and ``scan_mode`` high every gate of the RTL passes
                                        every clk_dsp edge, after the new gates were seen closed
   Reset held from power-up             with ``rst_dsp_n`` low from time zero, the select and queue registers
                                        clear and ``report_ready`` reads 1
   Sequencer clock                      every register of ``prd_sequencer.sv`` is on clk, with no gate
   ===================================  ===================================================================

A third run holds ``rep_ready`` low so that a search ends while the
refinement still holds its list, which opens the select unit's full slot.
In the workload the magnitude gates are open in 0.33% of the cycles, the
select control gate in 0.27% (18.6% with the report held), and the report
queue gate in 0.03% (65.9% with the report held).

The testbench also runs 24 mutants of the gating logic in
``tests/cases/gate_mutants.txt``: each new enable stuck at 1 or with a term
dropped, each new test enable tied low, each reset term dropped, and the
angle register isolated in DONE. Each mutant is a failing run of the
testbench, so the testbench is seen to fail on bad inputs. Mutant 14 (the
full slot dropped from the select gate's enable) is caught only by the run
with the report held.

``make check-gates`` (``scripts/check_gates.py``) reads the netlist after
scan replacement. It fails unless every ``sg13g2_slgcp_1`` takes its test
enable from ``scan_en`` (237 gates, 82 explicit and 155 inferred by
synthesis), and unless every register of the sequencer is clocked from
clk_dsp through buffers or through a gate that synthesis inferred from that
register's own load enable (563 of 651, as in 1.2). Such a gate stops the
clock only in cycles where its register keeps its value, so the cycle counts
stay exact. The check fails on the synthesized netlist, where the inferred
gates still have their test enable tied low, and on a netlist in which one
sequencer register is moved behind an explicit gate.

7.3 Surviving mutants
---------------------

Three mutants of sign-off's draw survive the testbench on the current RTL,
as the next table gives.

.. table:: Surviving mutants of release 1.3

   ======  ==========================  =============================================  ===============================
   Number  Line                        Change                                         Caught by
   ======  ==========================  =============================================  ===============================
   1       ``prd_sequencer.sv`` 207    bit 0 of ``wraps + 2'd1`` stuck at 0 where     unit testbench (section 4)
                                       ``start_wraps`` counts the wraps
   95      ``prd_report_queue.sv`` 78  ``stored_q != 3'd0`` stuck at 0 in the queue   none (equivalent, below)
                                       gate's enable
   104     ``prd_sequencer.sv`` 170    ``since_start != '1`` stuck at 1               unit testbench (section 4)
   ======  ==========================  =============================================  ===============================

Mutant 104 is mutant 102 of release 1.2 under a new number, since the draw
counts the sites of the current RTL. Mutant 1 shows only in a latency of
2^24 cycles or more whose last report enters the queue after a wrap of the
count, which no run of the testbench reaches. Mutant 97 (``since_start``
never reset) is proved equivalent by sign-off and is not a survivor.

Mutant 95, and mutant 19 of the gate testbench, remove the store count from
the report queue gate's enable. In every state reached from reset, a stored
report comes with a valid head. After reset the store is empty. If the
store holds a report, the head is valid, and either it is kept or it is
taken and reloaded from the store in the same cycle, so the head stays
valid. If the store is empty, a report enters it only while the head is
valid and not taken, so the head stays valid. The enable therefore already
holds whenever the store count is not zero, the gate opens in the same
cycles with or without the term, and no run at the ports or inside the
block can tell the mutant apart. The gate testbench lists it as a miss.

7.4 Four-state reset simulation
-------------------------------

``make -f flow/checks.mk xcheck`` (``scripts/xcheck.py`` with the testbench
``scripts/xcheck.sv``) simulates the netlist that the same makefile writes
from the final database, in Icarus with the kit's cell and SRAM models, so
every flip-flop, latch and SRAM word starts unknown. Both resets are high
from time zero and fall together after four cfg_clk cycles, because a
simulated asynchronous reset acts only on its falling edge. They rise
together eight cfg_clk cycles later, and the block then runs idle for 64
cfg_clk cycles with ``scan_en`` and ``scan_mode`` low. From the fall of the
resets on, every edge of either clock is judged. The check fails if any bit
of ``s_axis_tready``, ``rep_valid``, ``reg_ack``, ``rep_data`` or
``reg_rdata`` is unknown, if ``s_axis_tready``, ``rep_valid`` or ``reg_ack``
is not low during the reset, or if ``s_axis_tready`` is not high at the end.

The kit's models have no delays, and Icarus passes a clock edge through the
buffers of the clock tree at once, so a flip-flop early on the tree would
change its output before one further down takes its input. The check
therefore runs on a copy of the cell models in which the Q and Q_N outputs
of every flip-flop and latch have a delay of 0.1 ns. The clock gate model is
used as the kit gives it, and no register is set to a value. Instances that
share their name with a net, which Icarus rejects, are renamed in the copy
of the netlist that is simulated.

A missing netlist, an error from ``iverilog`` or ``vvp``, a time-out and a
run without its pass line fail the check. ``tests/test_xcheck.py``, which
the same target runs, shows each of these on a netlist of three registers
with the block's ports, and a register with its reset tied off failing with
``reg_ack`` unknown.

7.5 Known weaknesses
--------------------

* Both the comparison and the gate testbench start Verilator's two-state
  registers at zero or at random values, so a difference that only an
  unknown start would show is not seen. The four-state simulation of
  section 7.4 starts from unknown values on the final netlist but runs only
  the reset and idle cycles, so an unknown that traffic would bring out is
  not seen there either.
* Both copies in the comparison use the same model of the kit's clock gate.
* The testbench holds ``scan_en`` and ``scan_mode`` low, so ``scan_out`` is
  compared in functional mode only. The test enable is checked at RTL for
  32 cycles with the block idle, and on the netlist by structure.
* The gate testbench serves only the runs without free beams, so it runs
  ``workload`` and ``held_report`` and not all twelve cases.
* The reference of the select gate's enable in the gate testbench is built
  from the select unit's next-state equations, so it is not independent of
  the RTL.
* The reset of actions 0x14 and 0x15 is timed from the cfg_clk edges of the
  request. At the clocks of the specification the clk_dsp side has performed
  the access and the cfg side has seen its acknowledge by the fourth edge,
  but the testbench sees neither, so at other clocks a case could fall
  outside its window without failing.
* Every cut access meets an idle block. None meets a search, a ROOT read
  that waits for the correlator or a write beside the stimulus.
* The comparison allows ``reg_ack`` and ``reg_rdata`` to differ anywhere in a
  window, so a difference there that the crossing does not explain is not
  told apart.
* The saturating branches of the latency (``prd_sequencer.sv`` lines 207
  and 289) are reached by the unit testbench only, so sign-off's coverage
  counts them as missed.
* The unit testbench reaches neither a search that starts exactly at a wrap
  of the count nor the hold of the wrap count at 2, which takes more than
  2^25 cycles, so a fault in either alone is not seen.
