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

2 Vector files
==============

The testbench plays a scenario that the vectors describe, so that every run
uses the same driver and checkers. Each case folder holds the files below.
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
                                  which it runs (0xFFFFF after the last), [43:32] address,
                                  [31:0] argument
   ``reports.hex``     64 bits    one expected report, in the order in which they leave
   ``registers.hex``   64 bits    one register read at the end of the run: [43:32] address,
                                  [31:0] expected data
   ==================  =========  ================================================================

Stimulus entries are numbered from 0, the count not included. The idle cycles
of a sample count from the transfer of the previous sample, those of the first
sample from the first cycle in which ``s_axis_tready`` is high, and those of a
sample after an action that pulses ``rst_dsp_n`` (0x08, 0x0A, 0x0B or 0x0D)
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
   ``reset_dsp``        ``rst_dsp_n`` in mid-burst, in mid-write and after ``reg_ack`` has    R5, R6,
                        risen with ``reg_req`` still high, a sample and a request in the      statistics
                        first cycle after it ends; INTERVAL read as a range after two         reset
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
runs 33.6 million cycles, about 21 s in Verilator, because a unit this small
reaches the 24-bit count in seconds where the top level would take minutes.

.. table:: Unit testbench cases

   ==========================================  =================================================
   Case                                        Expected
   ==========================================  =================================================
   first search after reset                    INTERVAL and LATENCY stay 0
   lone search, last report 5,203 edges on     LATENCY equal to the edges from start to leave
   gaps of 8,000 and 7,000 edges               INTERVAL equal to the gap
   last report after the next search started   LATENCY counted from the report's own search
   shorter latency                             LATENCY unchanged
   gap of 2^24 - 1 edges                       INTERVAL 2^24 - 1
   gap of 2^24 + 777 edges                     INTERVAL 2^24 - 1, saturated
   ==========================================  =================================================

``make unit-bench`` (``scripts/unit_bench.py``) runs it on the RTL and on each
mutant listed in ``tests/cases/sequencer_mutants.txt``, a copy of
``prd_sequencer.sv`` with the listed lines changed. It fails unless the RTL
passes and every mutant ends in ``BENCH FAIL``, and it stops when a listed
line no longer holds the listed text. The list holds mutants 22 and 102 of the
sign-off draw, written out as the draw describes them. The unit testbench is
not one of sign-off's benches, so the sign-off draw does not count what it
catches.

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
