.. ============================================================================
.. interface.rst
.. Ports, registers and their behaviour as seen outside
.. ============================================================================

==================================
Vence-PRD interface specification
==================================

1 Ports
=======

Vence-PRD has five port groups on two asynchronous clocks. Every port name
starts with its group's prefix. The budgets are the delays outside the block,
counted from the mean clock arrival at the block's registers. The next table
lists the ports.

.. table:: Ports

   =====================  =====  =====  ========  ======  =====================
   Port                   Dir    Width  Clock     Edge    Budget in func mode
   =====================  =====  =====  ========  ======  =====================
   ``s_axis_tdata``       in     16     clk_dsp   west    3.5 ns
   ``s_axis_tuser``       in     3      clk_dsp   west    3.5 ns
   ``s_axis_tvalid``      in     1      clk_dsp   west    3.5 ns
   ``s_axis_tready``      out    1      clk_dsp   west    3.5 ns
   ``ft_in``              in     136    clk_dsp   west    3.9 ns
   ``ft_out``             out    136    clk_dsp   east    3.9 ns
   ``rep_data``           out    64     clk_dsp   south   4.3 ns
   ``rep_valid``          out    1      clk_dsp   south   4.3 ns
   ``rep_ready``          in     1      clk_dsp   south   4.3 ns
   ``reg_req``            in     1      cfg_clk   south   16 ns
   ``reg_write``          in     1      cfg_clk   south   16 ns
   ``reg_addr``           in     12     cfg_clk   south   16 ns
   ``reg_wdata``          in     32     cfg_clk   south   16 ns
   ``reg_ack``            out    1      cfg_clk   south   16 ns
   ``reg_rdata``          out    32     cfg_clk   south   16 ns
   ``clk_dsp``            in     1                south
   ``cfg_clk``            in     1                south
   ``rst_dsp_n``          in     1      async     south   asserted low
   ``rst_cfg_n``          in     1      async     south   asserted low
   ``scan_en``            in     1      both      south   3.9 ns
   ``scan_mode``          in     1      static    south   held in each mode
   ``scan_in``            in     17     both      south   3.9 ns
   ``scan_out``           out    17     both      south   3.9 ns
   =====================  =====  =====  ========  ======  =====================

In shift mode every port is held to 16 ns, 40% of the 40 ns shift period.
``scan_in[15:0]`` and ``scan_out[15:0]`` carry the clk_dsp chains and bit 16
the cfg_clk chain. Input minimum delays are 0 ns.

1.1 Samples
-----------

``s_axis_tdata[7:0]`` is the in-phase part I and ``s_axis_tdata[15:8]`` the
quadrature part Q of one sample, both signed. ``s_axis_tuser`` is the beam
number. A sample is transferred in every cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is high in every cycle
except while the clk_dsp domain is in reset, so the stream is never stalled. A
sample that cannot be stored is dropped and counted, as section 4 describes.
A sample of a disabled period (section 3) is accepted and discarded without a
count.

1.2 Reports
-----------

A report is transferred in every cycle in which ``rep_valid`` and
``rep_ready`` are both high. While ``rep_ready`` is low, ``rep_valid`` stays
high and ``rep_data`` stays stable. The report word is defined in the block
specification (section 5.7).

1.3 Register port
-----------------

The register port is a four-phase handshake on ``cfg_clk``.

1. The controller raises ``reg_req`` with ``reg_addr``, ``reg_write`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
2. The block raises ``reg_ack`` once the access is complete. After a read,
   ``reg_rdata`` is valid and stable while ``reg_ack`` is high.
3. The controller lowers ``reg_req``.
4. The block lowers ``reg_ack`` in the next cfg_clk cycle.

``reg_ack`` never falls before ``reg_req`` has fallen. Addresses are byte
addresses of 32-bit registers, and ``reg_addr[1:0]`` is ignored. Every access
is acknowledged. An access to an address that section 3 does not list reads 0
and writes nothing.

An access takes eight cfg_clk cycles. The block takes ``reg_req`` at the first
cfg_clk edge at which it is high with ``reg_ack`` low, and raises ``reg_ack``
at the sixth edge after that one, so a controller that raises ``reg_req`` at
one edge samples ``reg_ack`` high at the eighth. A ROOT read that meets the
correlator's use of the root table takes nine. An access that a clk_dsp reset
meets is carried across again after the reset, so it takes longer, and
``reg_ack`` then rises at the 8th to the 15th cfg_clk edge after ``rst_dsp_n``
rises.

1.4 Feedthrough
---------------

``ft_out`` equals ``ft_in`` delayed by exactly two ``clk_dsp`` cycles. The
two stages are not reset, so the bus keeps flowing through a reset of either
domain.

2 Resets
========

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer. The next table gives what is seen at the
ports when one domain alone is reset.

.. table:: Reset of one domain

   ===============  ===============================================================================
   Reset            Effect at the ports
   ===============  ===============================================================================
   ``rst_dsp_n``    ``s_axis_tready`` and ``rep_valid`` are low from the assertion, and
                    ``s_axis_tready`` rises at the third clk_dsp edge after the release. The
                    domain leaves reset at the second edge. Queued reports are lost, every
                    register returns to its reset value (BEAM_ENABLE to 0x0000_00FF), and every
                    region of the buffer is freed. No register access is acknowledged until the
                    reset has ended, and an access that the reset meets is served after it
                    (section 4). ``ft_out`` keeps its two-cycle latency, and the cfg_clk side
                    keeps running.
   ``rst_cfg_n``    ``reg_ack`` is low from the assertion, and an access in progress is abandoned.
                    The clk_dsp side keeps running, with its registers (BEAM_ENABLE included) and
                    reports.
   ===============  ===============================================================================

After ``rst_dsp_n`` ends, a sample starts a new period of its beam only when
more than IDLE_GAP clk_dsp edges separate it from the edge at which the reset
ends. The rest of a burst that the reset cut is dropped and counted.

3 Registers
===========

The registers are listed below. All are 32 bits wide, unused bits read 0, and
every register is reset by ``rst_dsp_n``. Writes to RO registers are ignored.

.. table:: Register map

   ===========  ===========  ======  ============  ==========================================================
   Address      Name         Access  Reset         Content
   ===========  ===========  ======  ============  ==========================================================
   0x000        ID           RO      0x5052_4402   block identifier, [7:0] revision
   0x008        STATUS       RO      0             [7:0] region busy per beam, [8] search active,
                                                   [9] refinement active, [13:10] report queue level
   0x00C        THRESHOLD    RW      0x0000_1000   [15:0] threshold factor, unsigned, in units of 2^-16
   0x010        IDLE_GAP     RW      0x0000_0100   [15:0] a sample more than this many clk_dsp edges after the
                                                   last sample of its beam starts a period
   0x014        LANES        RO      LANES         [3:0] number of sample lanes
   0x018        BEAM_ENABLE  RW      0x0000_00FF   [7:0] period enable, bit b for beam b
   0x020 + 4b   ENERGY[b]    RO      0             [23:0] energy of the last stored period of beam b
   0x040 + 4b   DROPS[b]     RO      0             [15:0] periods dropped, [31:16] samples dropped, both
                                                   saturating
   0x070        INTERVAL     RO      0             [23:0] cycles between the starts of the last two searches,
                                                   saturating
   0x074        LATENCY      RO      0             [23:0] largest number of cycles from a search start to the
                                                   last report of that search leaving, saturating
   0x078        COUNTS       RO      0             [15:0] searches completed, each counted as its search
                                                   ends, before its refinement, [31:16] reports sent,
                                                   both wrapping
   0x400 + 4i   ROOT[i]      RW      64 (i + 1)    [15:0] phase step of root entry i, for i = 0 to 63
   ===========  ===========  ======  ============  ==========================================================

A write takes effect in the clk_dsp cycle in which the block performs it,
before ``reg_ack`` rises. STATUS[7:0] shows a region as busy from the storing
of its period's last sample until its refinement has finished. STATUS[8] is
high while a search runs and while its candidate list waits for the
refinement. The report queue level counts the reports that wait for
``rep_ready``, at most eight. LATENCY counts a report from the start of its
own search, which is kept until the report leaves, even when the beam's next
search has started meanwhile.

The ingress reads bit b of BEAM_ENABLE at the sample that starts a period of
beam b and keeps it for that period. A period that starts with its bit low is
disabled. Its samples are accepted and discarded, nothing is written to the
buffer, and the region, ENERGY[b] and DROPS[b] stay as they were. The block
specification gives the rules of period capture in section 5.1.

4 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is fixed as
the next table gives, or the order is free and both outcomes are allowed.

.. table:: Outcome where requests meet

   =============================================  ===================================================================
   Case                                           Outcome
   =============================================  ===================================================================
   Detector, refinement and ingress on one        Fixed priority: detector, then refinement, then ingress. The
   SRAM bank in one cycle                         detector is never refused. At 8 lanes it uses each bank one cycle
                                                  in four, and at 4 lanes one in eight, so the others wait at most
                                                  three or seven cycles. The ingress queue holds eight words.
   Sample that starts a period while its beam's   The whole period is dropped: periods dropped + 1, and every
   region is busy                                 sample of it adds 1 to samples dropped.
   Sample that starts a period while a shorter    The partial period is dropped (periods dropped + 1), and the new
   period of the beam is being stored             one is stored from sample 0.
   Samples past 2,048 in one period               Dropped, samples dropped + 1 each.
   Write to THRESHOLD during a search             THRESHOLD is read once per beam, at the edge at which its search
                                                  starts (edge S), from which INTERVAL and LATENCY count. A write
                                                  whose ``reg_ack`` rises before the edge at which a register is
                                                  read is used, one whose ``reg_req`` rises after it is not, and
                                                  one in between meets either.
   Write to ROOT[i] during a search               The entries of pair p are read once, as the pair's lag-1 pass
                                                  starts, entry 2p at edge S + p x 4,096/LANES + 5 and entry
                                                  2p + 1 one edge later. A write meets these reads as a write to
                                                  THRESHOLD meets its read. A write that is used applies to the
                                                  whole pair and its reports, and one that is not applies from the
                                                  next search. Each candidate keeps the value that was read, and
                                                  no metric or report mixes two values.
   Write to IDLE_GAP while samples arrive         Used from the next sample on.
   Write to BEAM_ENABLE near a period start       The order is free, as for THRESHOLD. The whole period follows
                                                  either the old or the new bit, and is never stored in part and
                                                  discarded in part.
   Write to BEAM_ENABLE during a period           The period keeps the bit that was read at its start. A period
                                                  being stored is stored, searched and reported, and a disabled
                                                  period is discarded to its end. The new bit applies from the
                                                  next period start.
   Disabled period, region in CAPTURE             Accepted and discarded. The partial period stays in CAPTURE, and
                                                  the next enabled period drops it (periods dropped + 1, once) and
                                                  is stored from sample 0.
   Disabled period, region busy                   Accepted and discarded. The region, ENERGY[b] and both counts of
                                                  DROPS[b] stay as they were, and the stored period is searched
                                                  and reported.
   Read of ENERGY, DROPS, COUNTS, INTERVAL,       The old or the new value, never a mix of the two.
   LATENCY or STATUS while the block updates it
   Reports under back-pressure                    The queue holds eight reports. When it is full the refinement
                                                  waits, and the beam's region stays busy until its last report
                                                  has entered the queue. The region is free from the next edge,
                                                  which with ``rep_ready`` high is the edge that transfers the last
                                                  report. A beam without candidates frees its region, while the
                                                  refinement is idle, from the second edge after its search ends
                                                  (S + 32,786 at 4 lanes, S + 16,403 at 8). A period that starts
                                                  near that edge finds the region busy or free. Reports leave in
                                                  search order, and within a beam by rank.
   Register request that ``rst_dsp_n`` meets      ``reg_ack`` stays low during the reset. The request, which the
   before ``reg_ack`` rises                       controller still holds high, is carried across again and served
                                                  after the reset, so a write lands after the registers have been
                                                  reset and a read returns a value from after the reset.
                                                  ``reg_ack`` does not rise at a cfg_clk edge at which the cfg_clk
                                                  copy of the reset is low, and the copy falls with ``rst_dsp_n``,
                                                  so a reset asserted just before the edge at which ``reg_ack``
                                                  would rise also keeps it low.
   ``rst_dsp_n`` after ``reg_ack`` rose, with     The access is complete. ``reg_ack`` stays high until ``reg_req``
   ``reg_req`` still high                         falls, and the access is not repeated.
   ``rst_cfg_n`` during an access                 ``reg_ack`` stays low. A write may or may not have taken effect,
                                                  and its data is never torn, because the address and data are
                                                  held in registers that no reset clears. A request that stays
                                                  high through the reset is served again after it.
   ``rst_dsp_n`` with BEAM_ENABLE written         BEAM_ENABLE returns to 0x0000_00FF, which enables every beam. The
                                                  reset ends every period, and the rest of a burst that it cut is
                                                  dropped and counted, also where that period was disabled.
   ``rst_cfg_n`` with BEAM_ENABLE written         BEAM_ENABLE keeps its value, and the clk_dsp side goes on
                                                  storing and discarding periods by it.
   Sample or request in the first cycle after     The sample waits for ``s_axis_tready``, is then accepted and is
   a reset ends                                   counted as dropped, because the idle counters start at 0. The
                                                  request is served.
   =============================================  ===================================================================

5 Revision history
==================

The revisions of the interface are given in the next table. The block of
release 1.1 remains release 1.1, and its ID reads 0x5052_4401 (revision 1).

.. table:: Releases

   =======  =============  ================================================================
   Release  ID             Change
   =======  =============  ================================================================
   1.1      0x5052_4401    signed-off interface, revision 1
   1.2      0x5052_4402    BEAM_ENABLE at 0x018 (sections 2, 3 and 4), revision 2
   =======  =============  ================================================================

With BEAM_ENABLE at its reset value the block of release 1.2 behaves as release
1.1, except for two reads. ID returns 0x5052_4402, and 0x018, which release 1.1
does not list and reads as 0, returns 0x0000_00FF.
