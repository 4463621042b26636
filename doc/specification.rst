.. ============================================================================
.. specification.rst
.. Vence-PRD block specification
.. ============================================================================

=========================================
Vence-PRD PRACH detector: specification
=========================================

1 Design
========

Vence-PRD searches eight uplink beams for LTE-M PRACH preambles. Samples of
all eight beams arrive interleaved on one AXI4-Stream port and are stored in
eight 512x64 single-port SRAMs, which hold one PRACH period of every beam
(8 beams x 2,048 samples x 16 bits). Once a beam's 2,048 samples are stored,
the detector correlates the differential products of the beam against the 64
entries of the root table at lags 1 and 2. Up to four candidates above an
energy-scaled threshold pass to the refinement, which estimates the frequency
offset and the timing advance and sends one 64-bit report per candidate. Each
beam has an enable bit, and the periods of a disabled beam are neither stored
nor searched. The block also carries the payload's 136-bit downlink sample bus
from west to east through two register stages.

The block is one flat level, ``vence_prd``, on IHP SG13G2. It runs at
115 MHz on ``clk_dsp`` at the slow corner (1.08 V, 125 C), with a register
port on the asynchronous 25 MHz ``cfg_clk``.

The number of sample lanes, ``LANES``, sets the size of the detector. Only 4
and 8 divide the 2,048 samples of a beam into whole windows of whole SRAM
words, so the RTL stops at elaboration on any other value. A beam is searched
in 131,072/``LANES`` cycles. The value is chosen from the placed cell count
(section 10).

Every value that leaves the block is defined bit for bit in section 5, and the
Python model in ``model/`` computes the same values.

2 Interfaces
============

The block has a sample stream input (``s_axis_``), the feedthrough
(``ft_``), a report stream output (``rep_``), a register port (``reg_``),
clocks, resets and scan ports. Their signals, budgets and handshakes, the
registers, and the outcome wherever two requests meet are given in the
interface specification. The report word is defined in section 5.7.

3 Clocks, resets and modes
==========================

The clocks are given in the next table. ``cfg_clk`` and ``clk_dsp`` are
asynchronous.

.. table:: Clocks

   ===========  ================================  ==========================  ===========
   Clock        Period                            Setup uncertainty           Hold
   ===========  ================================  ==========================  ===========
   clk_dsp      8.695 ns (func), 40 ns (shift)    0.261 ns (func), 1.2 ns     0.05 ns
   cfg_clk      40 ns                             1.2 ns                      0.05 ns
   ===========  ================================  ==========================  ===========

The modes are set by two inputs, as the next table shows.

.. table:: Modes

   =======  ============  ==============  ==================================================
   Mode     ``scan_en``   ``scan_mode``   Use
   =======  ============  ==============  ==================================================
   func     0             0               mission mode
   shift    1             1               scan shift at 25 MHz on both clock ports
   =======  ============  ==============  ==================================================

3.1 Resets
----------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-stage reset synchronizer of its own clock. In
``scan_mode`` the synchronizer is bypassed, so that the reset port drives the
flops directly. The next table gives the effect of each reset alone.

.. table:: Reset of one domain

   ===============  ===============================================================================
   Reset            Effect
   ===============  ===============================================================================
   ``rst_dsp_n``    Clears the ingress, the region states, the buffer's write queue, the detector,
                    the select, the refinement and the report queue, and returns every register to
                    its reset value (BEAM_ENABLE to 0xFF, which enables every beam).
                    ``s_axis_tready`` and ``rep_valid`` are low while it lasts. No register access
                    is acknowledged during it. The feedthrough and the cfg_clk domain keep running.
   ``rst_cfg_n``    Returns the cfg side of the register port to idle with ``reg_ack`` low. The
                    clk_dsp domain keeps running and keeps its registers, BEAM_ENABLE included.
   ===============  ===============================================================================

3.2 Register crossing
---------------------

The register port crosses into clk_dsp with a four-phase request and
acknowledge pair, each through a two-flop synchronizer.

1. The cfg side loads ``reg_addr``, ``reg_write`` and ``reg_wdata`` into hold
   registers and raises the crossing request. It does so only when the
   crossing is idle, that is with its request low and the synchronized
   acknowledge low.
2. The clk_dsp side sees the request, performs the access, loads
   the read data into its own hold register and raises the acknowledge.
3. The cfg side sees the acknowledge and lowers the request. The clk_dsp side
   sees the request low and lowers the acknowledge.
4. The cfg side sees the acknowledge low, raises ``reg_ack`` and holds it until
   ``reg_req`` falls.

The hold registers are loaded only by the handshake and are not reset. A reset
of either side in mid-transfer can therefore not write torn data or return a
torn read.

A clk_dsp reset clears the acknowledge, so its fall in step 4 alone does not
show that the access still stands. The cfg-side acknowledge synchronizer is
reset by the cfg_clk reset only, and the clk_dsp reset reaches the handshake
through the cfg_clk copy of ``rst_dsp_n``, which is low from the assertion of
``rst_dsp_n`` until the second cfg_clk edge after it ends. A flag records a
clk_dsp reset that this copy shows while a request is in flight, until the next
request is loaded. At the end of the handshake ``reg_ack`` rises only with no
reset recorded and the copy high at that edge. Otherwise the handshake ends
without ``reg_ack``, and the request, which the controller still holds high, is
loaded again, carried across and served after the reset. Such a request can be
performed twice after the reset, which changes nothing, because no access
changes a register other than the one that it writes. Only ``reg_ack`` and the
flag take the copy as data, and every value that either settles to leaves the
handshake consistent. A request whose ``reg_ack`` has risen is complete, and a
later ``rst_dsp_n`` neither repeats it nor lowers ``reg_ack``.

The top-level testbench's run ``reset_dsp`` covers the crossing with a case
that writes and reads across a clk_dsp reset asserted between the acknowledge
and ``reg_ack``.

The crossing is bounded to one clk_dsp period in both modes.

4 Registers
===========

The register map is part of the interface specification (section 3). The
clk_dsp side performs each access in one cycle, except that a ROOT read waits
up to three cycles while the correlator uses the table's one read port.
THRESHOLD is read once per beam, at the edge at which its search starts. The
two ROOT entries of a pair are read once, as the pair's lag-1 pass starts, and
every result of the pair carries the value that was read, on to the
refinement. The interface specification (section 4) gives the edges of these
reads and the outcome of a write near them. Bit b of BEAM_ENABLE is read by
the ingress at the sample that starts a period of beam b (section 5.1).

5 Data path
===========

All arithmetic below is on integers. ``>>>`` is an arithmetic shift right
(floor division by a power of two) and ``sat_n`` clamps to the signed n-bit
range. A sample is ``x[n] = I[n] + jQ[n]``, n = 0 to 2,047, of one stored
period of one beam.

5.1 Ingress and period capture
------------------------------

Each beam has an idle counter, which holds the number of clk_dsp edges since
the beam's last accepted sample, or since the edge at which ``rst_dsp_n`` ends
(the second after its release), and saturates at 65,535. A sample starts a new
period when the counter is greater than IDLE_GAP, so at least IDLE_GAP idle
cycles precede it. With IDLE_GAP at 0, every sample starts a period. At that
sample the ingress reads bit b of BEAM_ENABLE and keeps it for the whole
period. A period whose bit is high is enabled. The samples of a beam between
``rst_dsp_n`` and its first period start are handled as an enabled period.

Each beam's region of the buffer is in one of the states FREE, CAPTURE, FULL,
SEARCH and REFINE. FULL, SEARCH and REFINE are busy. A sample of an enabled
period of beam b is handled as follows.

.. table:: Sample handling

   ====================================  ==============================================================
   Case                                  Action
   ====================================  ==============================================================
   new period, region FREE               store as sample 0, region to CAPTURE
   new period, region CAPTURE            drop the partial period (periods dropped + 1), store as
                                         sample 0
   new period, region busy               periods dropped + 1, samples dropped + 1, and the rest of
                                         this period is dropped and counted
   same period, capturing                store as the next sample; after sample 2,047 the region goes to
                                         FULL and the rest of the period is dropped and counted
   same period, not capturing            samples dropped + 1
   ====================================  ==============================================================

The energy of a stored period is

``E = sum over n of ((I[n]^2 + Q[n]^2 + 4) >>> 3)``,

at most 4,096 a sample and 2^23 a beam, so the 24-bit accumulator cannot
overflow. ENERGY[b] is loaded when the period's last sample is stored.

A period whose bit is low is disabled. Its samples are accepted
(``s_axis_tready`` as for any beam) and discarded. Nothing is written to the
buffer, and the region's state, ENERGY[b] and both counts of DROPS[b] stay as
they were, whatever the state of the region. A region in CAPTURE therefore
keeps its partial period, and the next enabled period of the beam drops it
(periods dropped + 1, once) and is stored from sample 0, as the table above
gives. The enable never frees a region.

A change of the bit applies from the next period start of the beam. A bit
cleared while the region is CAPTURE, FULL, SEARCH or REFINE leaves the period
in progress to be stored, searched and reported. A bit set during a disabled
period leaves the rest of that period discarded, and the next period is
stored. The order of a write and a period-start sample near it is free, as for
THRESHOLD, and the whole period follows either the old or the new value.

5.2 Buffer
----------

Sample s of beam b is stored in bank (s/4) mod 8, row 64b + s/32, lane
s mod 4, where lane l occupies bits [16l+15:16l] of the word (Q in the upper
byte). A beam therefore holds 64 rows of every bank. The ingress packs four
samples of a beam into a word and queues it for writing. The queue holds
eight words, and a region goes to FULL once its last word is written.

A bank serves one access a cycle. The detector has priority over the
refinement, which has priority over the ingress. At 8 lanes the detector reads
two banks a cycle and uses each bank one cycle in four, so the other two
requesters find a free cycle within four. The read data is captured in a
register at the SRAM's pins with no logic before it.

5.3 Detector
------------

The roots are searched in 32 pairs, entries (2p, 2p + 1). For each pair the
two entries are read (``s0``, ``s1``), then the lag-1 pass and then the lag-2
pass run over all windows of ``LANES`` samples, one window a cycle. A search
takes 32 x 2 x 2,048/``LANES`` cycles.

The differential product at lag k (1 or 2) is, for n + k <= 2,047,

| ``a = I[n+k] I[n] + Q[n+k] Q[n]``
| ``b = Q[n+k] I[n] - I[n+k] Q[n]``
| ``d_k[n] = sat_10((a + 32) >>> 6) + j sat_10((b + 32) >>> 6)``

and 0 for n + k > 2,047. The rounding is half-up to 10 bits, with saturation
at 511 and -512.

Each root lane rotates the products by one of 16 phases. For root step ``s``
and lag k the phase of sample n is ``theta = (k s n) mod 2^16`` and its index
is ``idx = ((theta + 2048) mod 2^16) >>> 12``. With ``m = idx mod 4`` and
``q = idx >>> 2``, and the constants of the next table,

| ``u = (a_d c_m - b_d s_m + 64) >>> 7``
| ``v = (a_d s_m + b_d c_m + 64) >>> 7``

where ``a_d + j b_d = d_k[n]``. The result is then turned by q quarter turns:
``(u, v)``, ``(-v, u)``, ``(-u, -v)`` or ``(v, -u)`` for q = 0 to 3.

.. table:: Rotator constants

   ====  ======  ======  ===============
   m     c_m     s_m     angle
   ====  ======  ======  ===============
   0     128     0       0
   1     118     49      22.5 degrees
   2     91      91      45 degrees
   3     49      118     67.5 degrees
   ====  ======  ======  ===============

The correlation of a root at lag k is the 24-bit sum of the rotated products
over all n, ``C_k = sum of (u' + j v')``. A rotated component is at most 668
in magnitude, so a sum of 2,048 stays below 2^21.

5.4 Select
----------

The metric of a root is

``M = mag(C_1) + mag(C_2)``, with ``mag(X + jY) = max(|X|, |Y|) + (min(|X|, |Y|) >>> 1)``.

The threshold of the beam is ``T = (THRESHOLD x E) >>> 16``, with THRESHOLD as
read at the search start and E the beam's energy. A root is a candidate when
``M > T``. The four largest candidates are kept, ranked by falling M. Of equal
metrics the lower root entry ranks first. A beam with no candidate sends no
report. A region is free from the edge after the one at which the beam's last
report enters the report queue, or at which the refinement takes an empty
list. The interface specification (section 4) places that edge at the ports.

5.5 Refinement
--------------

The refinement first correlates the two repetitions,

| ``a = I[n+1024] I[n] + Q[n+1024] Q[n]``
| ``b = Q[n+1024] I[n] - I[n+1024] Q[n]``
| ``R = sum over n = 0 to 1,023 of ((a + 4) >>> 3) + j ((b + 4) >>> 3)``

Each product term is at most 4,096, so R stays within 2^22 in a 24-bit
accumulator. The frequency angle is ``phi = VEC(R)`` (section 5.6).

For each candidate, in rank order, with the root step ``s`` that was read for
it in section 5.3:

| ``alpha = (s << 8) mod 2^24``
| ``omega[0] = (-(phi >>> 2) + (s << 7)) mod 2^24``, with ``phi`` taken as signed
| ``psi[0] = 0``
| ``y[n] = ROT(x[n], psi[n] >>> 8)`` for n = 0 to 2,047
| ``psi[n+1] = (psi[n] + omega[n]) mod 2^24``
| ``omega[n+1] = (omega[n] + alpha) mod 2^24``

The phase recursion derotates the frequency offset and removes the root's
quadratic phase. The lag-1 product of the result is accumulated with
``y'[n] = y[n] >>> 8`` per component:

| ``a = Y'_I[n+1] Y'_I[n] + Y'_Q[n+1] Y'_Q[n]``
| ``b = Y'_Q[n+1] Y'_I[n] - Y'_I[n+1] Y'_Q[n]``
| ``P = sum over n = 0 to 2,046 of ((a + 4) >>> 3) + j ((b + 4) >>> 3)``

``y'`` lies in [-75, 74], so a term is at most 1,407 and the sum stays below
2^22 in a 24-bit accumulator. The timing angle is ``theta_t = VEC(P)``.

5.6 CORDIC units
----------------

Both CORDICs use 16-bit data, 14 micro-rotations, truncating shifts and no gain
compensation. The angle constants are ``A_i = round(atan(2^-i) x 2^16 / 2 pi)``:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. Angles are
16-bit binary angles, with 2^16 a full turn.

``VEC(X, Y)`` takes two 24-bit values and returns the angle of ``X + jY``.

1. ``sh`` is the smallest value from 0 to 10 for which ``X >>> sh`` and
   ``Y >>> sh`` both lie in [-8192, 8191]. Then ``x = X >>> sh`` and
   ``y = Y >>> sh``.
2. If ``x < 0``, then ``x = -x``, ``y = -y`` and ``z = 0x8000``, else ``z = 0``.
3. For i = 0 to 13: if ``y >= 0``, then ``x, y, z = x + (y >>> i), y - (x >>> i), z + A_i``,
   else ``x, y, z = x - (y >>> i), y + (x >>> i), z - A_i``.
4. The result is ``z mod 2^16``.

``ROT(x, a)`` turns sample x by the 16-bit angle a.

1. ``x = I << 6`` and ``y = Q << 6``.
2. If ``a`` lies in [0x4000, 0xBFFF], then ``x = -x``, ``y = -y`` and
   ``z = a - 0x8000``, else ``z = a``, with z taken as a signed 16-bit value.
3. For i = 0 to 13: if ``z >= 0``, then ``x, y, z = x - (y >>> i), y + (x >>> i), z - A_i``,
   else ``x, y, z = x + (y >>> i), y - (x >>> i), z + A_i``.
4. The result is ``(x, y)``.

The inputs are limited to 14 bits, so that the uncompensated gain of 1.647 and
the growth of a rotated vector stay within 16 bits (at most 19,085).

5.7 Reports
-----------

Each report is one 64-bit word, laid out as follows.

.. table:: Report word

   ========  ===============  ======================================================
   Bits      Field            Content
   ========  ===============  ======================================================
   [63:61]   beam             beam number
   [60:55]   root             root entry, 0 to 63
   [54:53]   rank             0 for the largest metric of the beam
   [52:32]   metric           M[23:3]
   [31:16]   frequency        phi, signed binary angle of the offset over 1,024
                              samples
   [15:0]    timing           theta_t, signed binary angle of the residual tone
   ========  ===============  ======================================================

The frequency offset is ``phi x 1,250 / 65,536`` Hz. A preamble of a root
with step ``s`` that arrives ``tau`` samples late gives a residual tone of
``theta_t = (s tau) mod 2^16``, so the timing advance is ``theta_t / s``
samples, ambiguous by multiples of 65,536/``s``.

5.8 Word lengths
----------------

The word lengths of the CORDIC units and the rotator follow the rotation and
word-length analysis of three reference documents. They are the MSR-CORDIC
paper (Lin and Wu, *Mixed-Scaling-Rotation CORDIC (MSR-CORDIC) Algorithm and
Architecture for High-Performance Vector Rotational DSP Applications*),
Andersson's thesis (*On Generating Complex Numbers for FFT and NCO Using the
CORDIC Algorithm*) and Alexander's thesis (*Efficient Arithmetic for High
Speed DSP Implementation on FPGAs*). The measured figures come from the
model.

**Data width.** Fourteen micro-rotations give the gain
K = prod sqrt(1 + 2^-2i) = 1.6468 (Andersson, 3.2 Theory). After the
half-turn prerotation every input component lies in [-8192, 8192], so the
largest vector (8192 sqrt 2) grows by 2.33 to 19,079. This needs 15 magnitude
bits and a sign, and the overflow-free condition of the MSR-CORDIC paper
(IV.B Roundoff Noise Analysis, eq. (20)) therefore sets 16-bit data for
14-bit inputs. ROT takes the 8-bit sample as ``I << 6``, which fills the
14-bit input. The gain is not compensated, because VEC returns an angle only
and the timing estimate uses only the angle of P, so a scaling stage would
change no output. The largest value that the model meets in either unit is
19,083.

**Micro-rotations.** The angle approximation error is bounded by the last
micro-angle (Andersson, 3.4.1 Angle approximation error, Lemma 3.1), and the
resulting error of a rotated component is sin delta (Alexander, 7.5.3 The
Approximation Error, eq. (7.34)). With 14 steps the last micro-angle,
atan(2^-13), is 1.27 LSB of a 16-bit angle, and sin delta is 2.3 LSB of the
largest ROT output. Thirteen steps would leave 2.5 angle LSB. A fifteenth
step would turn by 0.64 LSB, which rounds to the same constant as the
fourteenth, and would shift by 14 places, which leaves at most one bit of a
16-bit value.

**Angles.** Angles are 16-bit binary angles with an LSB of 0.0055 degrees,
which is 0.019 Hz of frequency offset over the 1,024-sample repetition. Each
constant ``A_i`` is rounded to the nearest integer. Andersson bounds the
accumulated constant error by n times the rounding error (3.4.1, Lemma 3.2),
7 LSB for 14 steps, and the actual constants add up to at most 2.7 LSB.

**Truncating shifts.** Every micro-rotation truncates ``x >>> i`` and
``y >>> i`` by less than 1 LSB. The later micro-rotations scale these errors,
and the worst case at the output is sqrt 2 f(14) = 22.4 LSB, with
f(14) = 15.87 (Andersson, 3.4.2 Rounding error, eq. (3.36) and (3.37)). At
14 steps this rounding term is larger than the approximation term, as the
overall quantisation error of Alexander shows (7.4.2 Assessing The Overall
Quantisation Error, eq. (7.16)), so more steps would not help. In ROT the
bound is 0.21 of a sample LSB, and ``y' = y >>> 8`` discards it. In VEC the
scaled input has a magnitude of at least 4,096 whenever ``sh`` is above 0,
so the bound is 35 angle LSB.

The next table compares the bounds with the errors that the model measures on
random inputs.

.. table:: CORDIC errors

   ====  ===========================================  ==================  ===================================
   Unit  Error                                        Bound               Measured
   ====  ===========================================  ==================  ===================================
   VEC   angle, input magnitude 2^12 to 2^23          39 LSB              +/-10 LSB (20,000 vectors)
   ROT   output vector, in LSB of ``x`` and ``y``     22.4 + 2.3 + 4.9    12 (200,000 samples)
   ====  ===========================================  ==================  ===================================

The VEC bound adds the last micro-angle, the constant error and the
truncation bound. The ROT bound adds the truncation bound, sin delta and the
constant error, each for the largest output.

**Rotator constants.** The 16 phases of section 5.3 are the twiddle angles of
a 16-point FFT, which the MSR-CORDIC paper builds from signed power-of-two
terms (VI.F Application of the MSR-CORDIC to 16-Point FFT Twiddle Factor
Design). Its error analysis weighs the angle error and the norm error of a
rotation equally (IV.A Error Performance Analysis, eq. (16) and Lemma 1).
The constants are cos and sin of m x 22.5 degrees, rounded to the nearest
integer after scaling by 2^7. The next table gives both errors for 6, 7 and
8 fraction bits.

.. table:: Rotator constant errors

   ==============  ==================  =============  =============
   Fraction bits   Constants           Norm error     Angle error
   ==============  ==================  =============  =============
   6               59, 24 and 45       -0.56%         -0.37 degrees
   7               118, 49 and 91      +0.54%         +0.05 degrees
   8               237, 98 and 181     +0.18%         -0.04 degrees
   ==============  ==================  =============  =============

The norm error is the larger of those at 22.5 and 45 degrees, and the angle
error is that at 22.5 degrees (45 degrees has none). At 7 bits both lie far below the
phase quantization of the rotation itself, which is up to 11.25 degrees and
costs up to 1.9% of a coherent sum, so an eighth bit would lengthen every
rotator without a visible change of the metric. Each constant needs at most
four terms (118 = 128 - 8 - 2, 49 = 32 + 16 + 1, 91 = 64 + 32 - 4 - 1). The
two products are summed and rounded half-up to the 10-bit scale of the
differential product, ``(... + 64) >>> 7``. Truncation would bias every
rotated component by -0.5 LSB, which is -1,024 over a correlation of 2,048
terms for every root alike, while rounding half-up leaves 1/256 LSB a term.

**Phase recursion.** ``psi`` and ``omega`` hold 8 bits below the 16-bit
angle. The root terms ``s << 7`` and ``s << 8`` are exact in this format.
The derotation rate ``phi >>> 2`` drops the two low bits of ``phi``, which
moves the residual tone by less than 0.003 angle LSB a sample, and
``psi >>> 8`` truncates the rotation angle by less than 1 LSB.

6 Sequencing and throughput
===========================

Regions that reach FULL are searched one at a time, in the order in which they
became full. The refinement of a beam runs while the next beam is searched. The
next search may start while the refinement is busy, and its candidates wait
until the refinement is free. A search starts only when no candidate list
waits in the select. A search already under way completes into the select, so
up to two lists wait behind a held refinement, and the next full region waits
to be searched. Back-to-back searches start exactly 131,072/``LANES`` cycles
apart (32,768 at 4 lanes). A period whose last sample is accepted while no
search runs and no candidate list waits (STATUS[8] is 0) is searched from the
fourth clk_dsp edge after the edge that accepts that sample, or up to eight
edges later while a refinement reads the buffer, because the refinement's
reads go before the ingress's writes (section 5.2). If another region
becomes full first, that region is searched first. The refinement of
a beam with four candidates takes about 9,350 cycles, so the last report of a
beam leaves about 42,000 cycles after its search starts at 4 lanes (26,000 at
8), within the 48,000 allowed. The testbench's workload run measures 32,768 and
42,131 cycles.

A beam's next search can start while the last report of its previous search
still waits in the report queue. The start time of every search is kept until
that search's last report has left the queue, and LATENCY counts the report
from it.

INTERVAL counts the clk_dsp edges from one search start to the next and holds
2^24 - 1 after a longer gap. LATENCY counts the edges from a search start to
the edge that transfers the search's last report, and saturates at 2^24 - 1
as INTERVAL does.

7 Floorplan
===========

The SRAMs stand in two columns of four, west and east of a central logic
region. Each column is two facing pairs. The upper macro of a pair is
unflipped with its pins facing down and the lower one is mirrored about the x
axis, so that both face a shared channel. The backs of the two pairs face each
other across a mid-height corridor that carries the feedthrough.

.. table:: Floorplan regions

   =====================  ================================================================
   Region                 Contents
   =====================  ================================================================
   West edge strip        sample input registers, ingress, first feedthrough stage
   Pair channels          read-data registers under the DOUT pins, address and data drivers
   Mid-height corridor    feedthrough wires and repeaters
   Central region         detector, select, refinement, control, report queue
   East edge strip        second feedthrough stage
   =====================  ================================================================

Signals route on Metal1 to Metal5. The power grid uses Metal1 followpins,
horizontal Metal5 stripes across the SRAMs' Metal4 supply pins, and vertical
TopMetal1 stripes, which are the supply pins of the block. TopMetal2 is left
empty. The outline is a 2:1 rectangle, long side east-west, sized for 46%
utilization. It was fixed at RTL freeze from the cell area of the clock-tree
stage of run booth-4, with about 2% added for routing repair.

.. table:: Outline at RTL freeze

   =====  ========================
   Area   Width x height
   =====  ========================
   Die    3235.68 um x 1617.84 um
   Core   3175.20 um x 1587.60 um
   =====  ========================

The RTL is frozen at this outline. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

8 Test
======

Every flop is a scan flop, the feedthrough included. Clock gates are the kit's
gate with a test enable, driven by ``scan_en``. The clk_dsp flops form 16
chains and the cfg_clk flops one, each of at most 700 flops, stitched by
placement. No chain ends on the first stage of a synchronizer. From release
1.3 the spare flops (section 11.2) stand outside every chain, with their scan
and clock pins tied, until a metal-only change uses them.

9 Verification
==============

The testbench compares every report, register read and feedthrough output
with the Python model's vectors. Its workload run stores eight beams with
preambles and prints ``FIGURE search_cycles`` (from INTERVAL), ``FIGURE lanes``
and ``FIGURE report_latency_cycles`` (from LATENCY).

For release 1.2 the vectors of the 1.1 runs that read ID or 0x018 are
regenerated from the model for revision 2, and every other 1.1 vector must pass
unchanged. The runs ``beam_enable``, ``enable_capture``, ``enable_race`` and
``enable_reset`` write BEAM_ENABLE. They cover disabled beams, a beam disabled
in mid-capture and enabled again, a write near a period start, and each reset
alone with a mask written.

10 Size
=======

The requirements estimate about 33,000 placed cells. The measured size of the
block at 4 lanes is about 59,000 placed cells, and this is the planned size
from which the outline and the floorplan are derived. The table below gives
the cells of each unit in the final layout of run close-1 (the RTL of commit
2a9c00f), fill excluded, with the repair, hold and clock buffers that the
layout added. Buffers of nets between units are counted at the top level.

   =================================================  ============================  ======
   Unit                                               Instance                      Cells
   =================================================  ============================  ======
   Ingress                                            ``u_ingress``                 6,512
   Sample buffer (without SRAMs)                      ``u_buffer``                  5,317
   Detector                                           ``u_correlator``              19,629
   Select                                             ``u_select``                  1,741
   Refinement                                         ``u_refine``                  10,751
   Reports                                            ``u_report_queue``            1,523
   Control and root table                             ``u_control``                 5,217
   Sequencer                                          ``u_sequencer``               2,836
   Register port                                      ``u_reg_port``                167
   Feedthrough                                        ``u_ft_west``, ``u_ft_east``  321
   Reset synchronizers                                ``u_reset_*``                 21
   Clock tree behind the unit clock gates             ``clkbuf_*_u_*``              2,354
   Top level: clock tree, port buffers, ties, diodes  ``vence_prd``                 2,881
   Total                                                                            59,270
   =================================================  ============================  ======

The synthesized netlist of the same RTL holds 47,955 cells, 8,775 of them
flops.
Run freeze-4 placed 53,774 cells and routed 59,023. At 8 lanes the block
synthesized to 69,968 cells and placed to 76,577, and at 4 lanes to 50,982
and 57,061 (both before the Booth multipliers). 4 lanes came nearer the
estimate, so ``LANES`` is 4. Neither setting comes near it, and no function
was cut to get closer. The run record of the trial count gives the details.

11 Revision history
===================

The releases of the block are given in the next table. The block of release
1.1 remains release 1.1, and its ID reads revision 1.

.. table:: Releases

   =======  =============  ================================================================
   Release  ID             Change
   =======  =============  ================================================================
   1.1      0x5052_4401    signed-off block, revision 1
   1.2      0x5052_4402    BEAM_ENABLE at 0x018 (sections 3.1, 4 and 5.1), revision 2
   1.3      0x5052_4402    revision 2 implemented again for lower power, with a data slew
                           limit and spare cells (section 11.2)
   1.4      0x5052_4402    1.3 with the register crossing and LATENCY repaired, laid out
                           again from RTL (section 11.3)
   =======  =============  ================================================================

No port, pin, SRAM or clock is added in release 1.2, and the sequencer,
detector, select and refinement are unchanged. With BEAM_ENABLE at its reset
value the block behaves as release 1.1, except for the reads of ID and of
0x018 (interface specification, section 5).

11.1 Release 1.2 ECO
--------------------

Release 1.2 is a functional ECO on the final database of release 1.1, as make
rebuilds it from the committed files. The 1.1 RTL, testbench, flow and sign-off
configuration are kept, so that release 1.1 can still be rebuilt and signed
off, and the RTL and testbench changes are patches that make applies to a
copy. The netlist change is a scripted patch of the eight BEAM_ENABLE flops
with their decode and read-back, one discard flag a beam, and the gates that
qualify the ingress's store, drop and capture-start decisions. Every unchanged
register and cone of 1.1 is reused with its sizing and repair. The patched RTL
is synthesized only as the reference for the equivalence and RTL checks.

Every 1.1 instance keeps its place and size. In the 1.1 layout the ingress is
placed beside the control unit, east of the west SRAM column, so the enable
wires do not cross that column. The BEAM_ENABLE flops are placed beside the
register port's read-hold and write-data registers, where the write data and
the read-back meet, so only the eight enable wires run to the ingress. The
other new cells stand in free sites beside their connections. New flops are
scan flops stitched into the nearest clk_dsp chain, with no chain above 700
flops. They are clocked from existing leaf buffers within the kit's fanout
limit of 8, and no leaf buffer is added. Routing is incremental. The
routed ECO database is extracted before any repair, and one repair round works
only on new and touched nets, with every 1.1 instance locked and not resized.
The 1.1 repair rounds are not run again over the whole design.

The ECO has its own sign-off configuration with the specification's limits. Its
frozen table compares ports, pins and their order, the outline, the placement
and the clock tree with the 1.1 database, and lists the added sinks and any
added leaf buffer as exceptions with their reason. Its own goals bound the
cells added, removed, resized and moved and the nets rerouted.

11.2 Release 1.3
----------------

Release 1.3 implements revision 2 again from RTL, for lower power on the
workload. Its function, ports, pins, outline, floorplan, macro placement and
power grid are those of release 1.2, and every output port equals that of
the 1.2 RTL in every cycle of the testbench's runs. The ID stays
0x5052_4402, since it names the function's revision.

The RTL adds the clock gates and enables of the next table. Each new gate is
the kit's gate with ``scan_en`` as its test enable, and each qualifier leaves
more setup slack than a gate's enable loses to its clock lead and setup.

.. table:: Power measures of release 1.3

   ==========================  ===============================================================
   Unit                        Measure
   ==========================  ===============================================================
   Detector                    the magnitude stages are clocked only in the two cycles of a
                               pass that carry a sum
   Refinement                  each stage of the rotating CORDIC loads only with a valid
                               sample, and the vectoring CORDIC takes its inputs only with a
                               request
   Select                      an idle gate on the slot registers, open while a search is
                               pending, a result or candidate is present, or the unit is reset
   Report queue                an idle gate on the pointers and counts, open while a report
                               is offered or held, the store is not empty, or the unit is
                               reset
   ==========================  ===============================================================

The sequencer, the feedthrough, the SRAM bank and read-data registers, the
SRAM clock and its lead, the reset synchronizers and the register port are
unchanged. The sequencer counts cycles for INTERVAL and LATENCY, so it gets
no idle gate, and its registers keep only the gates that synthesis infers
from their own load enables. No register that drives an output is gated
or isolated, and the vectoring CORDIC's angle is held until its report is
taken.

The clock tree uses sg13g2_buf_8 as root and trunk buffer and
sg13g2_buf_4 at the leaves, with 200 um between tree buffers and leaf
clusters of 80 um and at most eight sinks. Both modes hold data nets to a
maximum transition of 1.263 ns, a table point of the kit's Liberty, which
every repair step and sign-off apply.

Spare cells stand in 35 groups of 16 cells, placed and fixed at the
floorplan stage in seven columns across the core on five lines: the strips
below and above the SRAM columns, the two pair channels and the mid-height
corridor. Each channel and corridor holds two groups in each SRAM column, and
the three middle columns stand in the central region. A group holds two inverters, a buffer,
two NAND2, a NOR2, an AOI21, an OAI21, a MUX2, two scan flops with reset,
an sg13g2_buf_8 clock buffer and four tie cells that drive every input.
The outputs are left open. The cells are named ``spare_NN_*``. The leaf
buffer of the clock tree nearest each group drives at most seven sinks, so
that a metal-only change can hook a spare flop or the group's clock buffer
onto it within the kit's fanout limit of 8.

11.3 Release 1.4
----------------

Release 1.4 repairs two faults of the 1.3 RTL and is laid out again from
that RTL with the flow, constraints, floorplan, pins and spare cells of
release 1.3. The register crossing takes the clk_dsp reset into the
cfg-side handshake (section 3.2), so that no access is acknowledged during
a clk_dsp reset and a request that such a reset meets before ``reg_ack`` is
served after it. LATENCY saturates at 2^24 - 1 (section 6). No port, pin,
register or clock is added, and the ID stays 0x5052_4402. Every output port
equals that of the 1.2 RTL in every cycle of the testbench's runs except
``reg_ack`` and ``reg_rdata`` in the accesses that a clk_dsp reset meets.
