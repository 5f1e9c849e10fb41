.. ============================================================================
.. specification.rst    Makati-PIMC block specification
.. ============================================================================

=============================================
Makati-PIMC passive-intermodulation canceller
=============================================

1. Description
==============

Makati-PIMC cancels passive intermodulation (PIM) in four receive paths of an
FDD radio unit. Each path predicts the intermodulation from its own transmit
reference with a spline model of the envelope, filters the prediction with a
short complex FIR, and subtracts it from the receive sample. The spline control
points adapt by segment-local NLMS on the lead tap.

The block is one flat ASAP7 level named ``pimc``, clocked by ``clk`` at
1.125 GHz (889 ps). The four paths share one pipeline by time division. Path p
owns every cycle in which the 2-bit slot counter equals p, so each path brings
245.76 Msps into 281.25 M slots per second and 87.4% of the slots carry a
sample. The front-end chip carries four blocks for its 16 receive paths.

All arithmetic is in two's complement integers. A right shift ``>>`` of a signed
value is arithmetic and truncates toward minus infinity. Nothing in the
datapath saturates except where this document says so.

2. Ports
========

The ports are listed in the following table. Path p occupies bits
[32p+31:32p] of each data bus, with I in the upper half and Q in the lower
half, both 16-bit two's complement.

.. table:: Ports

   ==============  ===  =====  ===========  ==================================================
   Port            Dir  Width  Edge         Function
   ==============  ===  =====  ===========  ==================================================
   ``clk``         in   1      south        compute clock, 889 ps
   ``rst_n``       in   1      south        reset, active low, synchronized in the block
   ``ref_valid``   in   4      north        reference word valid, one bit a path
   ``ref_data``    in   128    north        reference samples, and configuration words on path 0
   ``ref_tag``     in   1      north        with ``ref_valid[0]``, marks a configuration word
   ``rx_valid``    in   4      west         receive sample valid, one bit a path
   ``rx_data``     in   128    west         receive samples
   ``res_valid``   out  4      east         residual valid, one bit a path
   ``res_data``    out  128    east         residuals
   ``stat_ready``  out  1      south        high once the block accepts transfers
   ``stat_alarm``  out  4      south        sticky alarm of each path
   ``scan_en``     in   1      south        scan shift enable
   ``scan_mode``   in   1      south        scan test mode
   ``scan_in``     in   16     south        scan chain inputs
   ``scan_out``    out  16     south        scan chain outputs
   ==============  ===  =====  ===========  ==================================================

Every input is sampled on the rising edge of ``clk``, and every output comes
from a register. In this document, cycle c is the clock period that begins at
rising edge c. A value that the environment drives in cycle c is sampled at
edge c+1. An output value "in cycle c" is the value after edge c.

3. Clocking, reset and modes
============================

3.1 Clock
---------

``clk`` is the only functional clock. It enters at the centre of the south
edge. Its insertion delay is at most 350 ps at the slow corner at every sink,
the SRAM clock pins included. Clock gates behind the project's wrapper gate the
per-path registers (configuration, FIR history, prepare queue, holding
registers). Their test enable is driven by ``scan_en``.

3.2 Reset
---------

``rst_n`` passes through a synchronizer of two plain flip-flops, which have no
asynchronous pin and sample it at every rising edge of ``clk``. Its output is
the internal reset, which follows ``rst_n`` two cycles later on both edges.
Every other register clears synchronously while the internal reset is
asserted, because no ASAP7 scan flip-flop has a reset pin.

Reset clears all control state, disables every path, returns every
configuration register to its reset value (section 7) and clears the alarms.
It does not clear the SRAM contents. After release the clear engine writes
zero control points and the reset energy to all 64 words of the four banks.

If ``rst_n`` is low in cycles t0 to t1-1, with t0 its first low cycle and t1
its first high cycle, the internal reset is asserted in cycles t0+2 to t1+1.
The events are listed in the following table.

.. table:: Reset timing

   ====================  ==============================================================
   Cycle                 Event
   ====================  ==============================================================
   t0, t0+1              normal operation, inputs accepted, outputs as usual
   t0+2                  outputs as usual, no input accepted, every register clears at
                         the end of the cycle
   t0+3 to t1+1          ``res_valid``, ``stat_ready`` and ``stat_alarm`` low
   t1+2                  internal reset released, slot counter 0
   t1+3 to t1+66         clear engine writes word w = cycle - (t1+3) of every bank
   t1+66                 ``stat_ready`` high, slot counter 0
   t1+66                 first cycle whose inputs are accepted
   ====================  ==============================================================

A sample that has not produced its residual by cycle t0+2 never does. Inputs of
cycles t0 and t0+1 are taken as usual, but of their effects only an alarm that
is high by cycle t0+2 is seen (section 7.3). Inputs are accepted in a cycle
only if ``stat_ready`` is high and the internal reset is not asserted in that
cycle. Any word driven while ``stat_ready`` is low is ignored and counts for
nothing, including the four-cycle rule of section 4.1. The slot counter counts
from 0 in cycle t1+2, so a cycle c has slot (c - t1 - 2) mod 4 and the first
ready cycle has slot 0.

The minimum reset length is three cycles: ``rst_n`` low across at least three
rising edges of ``clk``. An edge that comes within the setup time of the fall
of ``rst_n`` may still sample it high, and the internal reset is then asserted
for at least two cycles. After power-up the outputs are unknown until the end
of the first cycle in which the internal reset is asserted.

3.3 Modes
---------

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are low and
the clock runs at 889 ps. In ``shift``, both are high and the clock runs at
10 ns. Every flip-flop outside the reset synchronizer is a scan flip-flop on one
of the sixteen chains. ``scan_out`` is low in the RTL, because the chains are
stitched after placement.

4. Normal operation
===================

4.1 Stream acceptance
---------------------

A sample of a stream of path p is accepted in cycle t when ``*_valid[p]`` is
high, ``stat_ready`` is high, and no sample of the same stream and path was
accepted in cycles t-3 to t-1. A sample that fails the last condition is
dropped and raises the path's alarm. This holds on a disabled path as well. A configuration word (``ref_valid[0]`` and
``ref_tag`` high) is not a sample: it takes no slot, does not count in the
window, and may use any cycle of path 0's bus.

An accepted sample waits in a holding register for its slot. Its slot is the
first cycle s at or after t+1 whose slot number is p, so t+1 <= s <= t+4.
Cycle s is cycle 0 of the sample in the pipeline tables below.

Reference indices count the accepted reference samples of the path whose slot
lies at or after the enabling cycle (section 4.6), from 0. Receive index 0 is
the first receive sample of the path accepted in or after the cycle in which
reference index 0 was accepted, so a receive sample accepted in the same cycle
as reference index 0 is index 0. The receive index counts on from it. A
receive sample of an enabled path accepted before that cycle has no index. It
passes through as its own residual in the same way as a sample with n < D
(section 4.3), and it does not advance the receive index.

For streams with no dropped sample, number the samples of each stream as the
upstream sends them, so that receive sample n and reference sample n are
partners. Let reference sample k become index 0, and let c be the number of
receive samples accepted in cycles before it. Receive index 0 is then receive sample c, and receive
sample n is paired with reference sample n - D - (c - k). When every receive
sample is accepted 0 to 3 cycles after its partner, c = k for every k, because
the partner of reference sample k comes no earlier than it and the partner of
reference sample k-1 comes at most 3 cycles after sample k-1, which is at
least 4 cycles before sample k. Receive sample n is then paired with reference
sample n - D for every enabling cycle, at any rate that the four-cycle rule
allows.

Outside this window c - k can differ from one reference sample to the next,
and the pairing then moves with the enabling cycle. A receive
sample accepted in or after the cycle of the reference sample after its
partner gives c = k - 1 for that reference sample. At the line rate, where
reference samples come 4 or 5 cycles apart, a receive stream 4 cycles late
does so after every spacing of 4. A receive sample accepted before its partner
gives c = k + 1 for its partner. A lag that keeps c - k the same for every
reference sample, for example a receive stream always one cycle early, gives a
pairing that does not move but is off by c - k samples.

4.2 Delay line
--------------

Each path owns one 256 x 64 single-port SRAM. Reference sample m is stored in
word (m >> 1) mod 256, in bits [31:0] for even m and [63:32] for odd m, I in
the upper half of each. An even sample waits in the pair register. The word is
written in cycle s+1, where s is the slot of the odd sample, so writes to path
p's delay line occur only in cycles of slot p+1. An odd sample whose even
partner was not accepted since the path was enabled cannot occur, because
indices start at 0 on enable.

4.3 Prepare engine
------------------

The prepare engine is shared by the four paths. In each cycle of slot p+2 (mod
4) it may issue one entry for path p. Let m_p be the next reference index to
prepare for path p. The engine issues m_p in cycle i when all of the following
hold, and then increments m_p.

* The path is enabled in cycle i.
* The word of m_p was written in a cycle before i.
* Fewer than Q = 6 entries of the path are outstanding. An entry is outstanding
  from its issue cycle until the cycle of its pop or discard, inclusive.

Issue reads the delay line in cycle i. The entry holds the sample x, the
segment j, the four weights and the power byte, computed as in section 5. It
becomes usable at cycle i + L, with L = 16. The queue of each path holds
ceil(L/4) + 2 = 6 entries.

Receive sample n of path p is paired with reference sample n - D, where D is
the path's delay. At the sample's slot s:

* if the path is disabled, the sample has no index (section 4.1), or n < D,
  the sample passes through without using the queue,
* else if the oldest usable entry of the path holds reference index n - D, the
  sample pops it and uses it,
* else the sample passes through, raises the alarm, and the entry for n - D is
  discarded when it arrives.

An entry issued in cycle i for index m is discarded in cycle i + L - 1 if
receive sample m + D had its slot at or before cycle i + L - 1. A pop in cycle
s frees the entry for issues from cycle s+1. A discard in cycle i + L - 1 frees
it from cycle i + L. Enabling or disabling a path discards all its entries,
queued or in flight, in the enabling or disabling cycle.

4.4 Usable delay
----------------

The delay D lies in 6 to 512. The lower end covers the pair write, the engine
latency and the slot phases. With both streams at the highest rate (one sample
every four cycles) and reference sample k on its bus in the same cycle as
receive sample k, the word holding an even index m is written in the cycle
after the slot s of m+1, the engine issues m in cycle s+2 and the entry is
usable from s+18, which is the slot s+20 of path p. Receive sample m + D has its
slot at s + 4(D-1), so D >= 6 always finds its entry. Each further four cycles by which a reference sample may reach the
block later than its receive partner needs one more unit of D.

The upper end comes from the 512-sample depth. The engine reads index m at the
latest when entry m - 6 is popped, by receive sample m - 6 + D, while the word of
m is overwritten by reference sample (m | 1) + 512. With the streams aligned,
D = 512 leaves five samples of margin. A reference that runs ahead of its
receive partner by 518 - D samples or more loses data, with no alarm.

4.5 Receive pipeline
--------------------

The receive sample's pipeline is shown in the following table. Cycle 0 is its
slot s.

.. table:: Receive pipeline

   ========  ===========================================================================
   Cycle     Work
   ========  ===========================================================================
   0         control-point read address to the four banks; working taps, step and
             adaptation enable captured for this sample
   1         bank data into the sliced read registers
   2 to 3    weights rotated to banks, 16 products of 12 x 8 bits, sum over banks
   2 to 5    FIR taps times the path's stored branch outputs of earlier samples
   4 to 5    x times s(abs x) and conj(x) times s(abs x)
   6         FIR sum, branch sum and subtraction from the receive sample
   7         round half away from zero and saturate to 16 bits, giving residual e
   8         residual in the output register, ``res_valid[p]`` high; e times x begins
   10        gradient components times the reciprocal R
   11        times each bank's weight W_i, shifted right by 14 + k
   12 to 13  merge with the path's writes still in flight, saturating add, energy update
   14        write data into the sliced write registers
   15        bank write
   ========  ===========================================================================

The residual appears in cycle s + 8, so the latency from the cycle t in which
the receive sample is on ``rx_valid`` to the cycle of ``res_valid`` is 9 to 12
cycles, against a budget of 18.

4.6 Enable, disable and configuration timing
---------------------------------------------

A configuration word on the bus in cycle t is decoded in cycle t+1 and takes
effect in cycle t+2. A sample whose slot is t+2 or later uses the new value.
This holds for enable, disable, delay and apply alike. ALARM_CLEAR clears in
cycle t+1 every cause set before that cycle, and a cause set in t+1 wins
(section 7.3). In release 1.1 the saturated residual of a sample with slot
t-7 or later is set in t+1 or later, so it survives the clear. A word that
is accepted only on a disabled path (DELAY, LOAD) is judged by the state of the
path in cycle t+1, so it may follow a disabling word in the next cycle. The
enabling cycle of a path is t+2 for an enable word in cycle t. Enabling clears
the path's indices, queue and FIR history and keeps its control points. A
disabled path passes its receive samples through with the normal latency, does
not adapt, and ignores its reference samples. Samples already in the pipeline
when a path is disabled finish normally, including their bank writes.

A path may be enabled again in any cycle after it was disabled, the next cycle
included. Every entry of the earlier enable, queued or in flight, is discarded
in the disabling cycle and again in the enabling cycle, and a sample that is
still in the pipeline at the enabling cycle writes nothing into the cleared
FIR history. The first samples after the enable therefore never use a result
of the earlier enable.

Each path has a shadow set and a working set of taps, step and adaptation
enable, both zero after reset. TAP and STEP words write the shadow set. APPLY copies the whole shadow
set into the working set, and the shadow set keeps its values, so rewriting one
tap and applying again keeps the applied values of the others. Each sample
captures the working set in force at its slot and carries it down its pipeline
to its bank write. An APPLY or TAP word therefore never changes a sample that
is already in the pipeline.

5. Arithmetic
=============

5.1 Envelope and segment
------------------------

For reference sample x = (xI, xQ):

.. table:: Envelope

   ===============================================  ===========  ============
   Quantity                                         Width        Range
   ===============================================  ===========  ============
   P = xI*xI + xQ*xQ                                32 unsigned  0 to 2^31
   env = floor(sqrt(P))                             16 unsigned  0 to 46340
   a = min((env + 4) >> 3, 4095)                    12 unsigned  0 to 4095
   j = a >> 7 (segment)                             5            0 to 31
   t = a & 127 (fraction)                           7            0 to 127
   pw = (a * a) >> 16 (power byte)                  8            0 to 255
   ===============================================  ===========  ============

The envelope is the floor square root rounded half up to 12 bits, and
saturates for samples beyond full scale.

5.2 Basis-spline weights
------------------------

The four uniform cubic B-spline weights are unsigned 8-bit values, exact
floors of the cubic polynomials in t scaled by 256:

.. table:: Weights

   ======  ==========================================================
   Weight  Definition
   ======  ==========================================================
   W0      floor((128 - t)^3 / 49152)
   W1      floor((3 t^3 - 768 t^2 + 8388608) / 49152)
   W2      floor((-3 t^3 + 384 t^2 + 49152 t + 2097152) / 49152)
   W3      floor(t^3 / 49152)
   ======  ==========================================================

Every weight lies in 0 to 170. At t = 0 they are 42, 170, 42 and 0.

5.3 Control points and banks
----------------------------

Each path owns 35 control points of the direct branch and 35 of the conjugate
branch, each complex with 12-bit I and Q, and one energy byte for each of
segments 0 to 31. Point k of path p is kept in bank k mod 4 at address
9p + (k >> 2). The 64-bit word holds the fields below.

.. table:: Bank word

   =========  ====================================================
   Bits       Field
   =========  ====================================================
   [11:0]     direct point, Q
   [23:12]    direct point, I
   [35:24]    conjugate point, Q
   [47:36]    conjugate point, I
   [55:48]    energy E of the segment that starts at this point
   [63:56]    zero
   =========  ====================================================

A sample in segment j uses points j to j+3. Bank b supplies point
k_b = j + ((b - j) mod 4) with weight W_i, where i = (b - j) mod 4. Addresses
36 to 63 and address 9p+8 of bank 3 are never used by a sample. The energy of
words whose point is 32 to 34 is never used.

5.4 Spline and branch outputs
-----------------------------

With c_d and c_c the direct and conjugate points:

.. table:: Spline and branches

   ======================================================  ======  ===============
   Quantity                                                Width   Format
   ======================================================  ======  ===============
   s_d = (sum over b of W_i * c_d[k_b]) >> 6, I and Q      14      value / 2^13
   s_c = (sum over b of W_i * c_c[k_b]) >> 6, I and Q      14      value / 2^13
   y_dI = (xI * s_dI - xQ * s_dQ) >> 13                    18      value / 2^15
   y_dQ = (xI * s_dQ + xQ * s_dI) >> 13                    18      value / 2^15
   y_cI = (xI * s_cI + xQ * s_cQ) >> 13                    18      value / 2^15
   y_cQ = (xI * s_cQ - xQ * s_cI) >> 13                    18      value / 2^15
   ======================================================  ======  ===============

So y_d = x s_d(abs x) and y_c = conj(x) s_c(abs x). A sample that passes through
has y_d = y_c = 0.

5.5 FIR and residual
--------------------

Each branch b has TAPS - 1 complex taps h_b[1] to h_b[TAPS-1], signed 8-bit I
and Q with value / 2^7. The lead tap h_b[0] is one. y_b[n-k] is the branch
output of the path's k-th previous receive sample, and 0 where that sample
passed through or came before the enabling cycle. For each branch and tap:

* fI = (hI * yI - hQ * yQ) >> 5
* fQ = (hI * yQ + hQ * yI) >> 5

The prediction and residual, in units of 2^-17, are

* pI = 4 (y_dI[n] + y_cI[n]) + sum over b and k >= 1 of fI, and likewise pQ,
* vI = 4 rI - pI, and likewise vQ,
* eI = sat16(rhaz(vI / 4)), where rhaz rounds half away from zero,
  (v + 2) >> 2 for v >= 0 and -((-v + 2) >> 2) otherwise, and sat16 clamps
  to -32768 to 32767.

A sample that passes through has e = r exactly.

5.6 Gradient and update
-----------------------

The gradient uses the rounded residual e, 16-bit I and Q:

.. table:: Gradient

   =========================================  ======
   Quantity                                   Width
   =========================================  ======
   g_dI = tz(eI * xI + eQ * xQ, 17)           16
   g_dQ = tz(eQ * xI - eI * xQ, 17)           16
   g_cI = tz(eI * xI - eQ * xQ, 17)           16
   g_cQ = tz(eI * xQ + eQ * xI, 17)           16
   R = floor(4096 / (E + 16))                 9
   S_b = W_i * R                              16
   Delta = tz(g * S_b, 14 + k)                18
   =========================================  ======

Here tz(v, n) is v / 2^n truncated toward zero, v >> n for v >= 0 and
-((-v) >> n) otherwise. Every quotient on the way into stored state (the
gradient, Delta and the energy step below) truncates toward zero, so an
update has zero mean when the residual is not correlated with the reference,
at every step and signal level.

E is the energy byte of point j's word as read in cycle 1, and k is the path's
step exponent (step 2^-k). The reciprocal is defined for every E, zero
included, where it is 256. Delta is formed for each bank, branch and
component, from g_d for the direct point and g_c for the conjugate point.

The write of bank b in cycle 15 replaces the word at the sample's address by
the word that the bank holds at that time, the merged word, updated as follows.

* Each of the four point components becomes sat12(component + Delta), with
  sat12 clamping to -2048 to 2047.
* The energy byte of bank j mod 4 becomes E' = E_m + tz(pw - E_m, 3), where
  E_m is the merged energy byte. The energy bytes of the other three banks are
  written back unchanged.
* Bits [63:56] are written zero.

A sample writes only if it used an entry and its captured adaptation enable
is 1.

5.7 Control-point visibility
----------------------------

A read in cycle s sees every bank write of cycles before s and none of cycle s
or later. A write is in cycle s' + 15 for a sample with slot s', so a read sees
every update of its path from slots four or more slots back and none from the
three slots in between, whatever the gaps in the stream. The merged word of a
write is the bank content just before the write, so the updates of the three
slots in between are never lost. The RTL obtains it from the value read in
cycle 1 and the bank writes of cycles s+3, s+7 and s+11, which are the only
writes to the path's words in that interval.

6. Clear engine and loads
=========================

After the internal reset is released, the clear engine writes every word of
every bank with zero points and energy 64, one address each cycle, and then
raises ``stat_ready`` (section 3.2).

Control points are loaded through a staging register. STAGE_DIRECT,
STAGE_CONJ and STAGE_ENERGY set its fields, and LOAD writes the whole staged
word to point k of path p. The staging register is shared by the paths. A LOAD
of path p in cycle t is accepted if the path is disabled in cycle t+1, k <= 34,
and no load is pending in cycle t+1. It is then pending from cycle t+1 until
its write, which is in the first cycle w >= max(t + 2, s_d + 12) of slot p+3,
where s_d is the first slot of path p after its most recent disable (no bound
if the path was never enabled since reset). At most one load is pending in the
block, and it is pending through cycle w. Every later bank write to the path
sees the load.

The words below are refused as well under the same rule as a second LOAD,
that is, when a load is pending in cycle t+1 for a word in cycle t:

* a STAGE_DIRECT, STAGE_CONJ or STAGE_ENERGY word, with the alarm of the path
  in its path field, and the staging register keeps its value,
* an ENABLE word with value 1 for the path of the pending load.

A load therefore always writes the word that was staged before its LOAD word.
The smallest spacings that these rules allow are given in the following table,
for a DISABLE word in cycle t_d and a LOAD word of the same path in cycle t. A
word in the write cycle w of the load is accepted.

.. table:: Smallest word spacings for loads

   ============================  ============================  ============================================
   From                          To                            Smallest spacing
   ============================  ============================  ============================================
   DISABLE of path p             LOAD of path p                1 cycle, the load is held until its write
   LOAD, path disabled long      next LOAD, any STAGE word,    w - t, 2 to 5 cycles, set by the slot of t
   enough (t >= s_d + 11)        ENABLE of path p
   LOAD, 12-cycle hold still     next LOAD, any STAGE word,    w = s_d + 15, at most 20 cycles after the
   running (t < s_d + 11)        ENABLE of path p              DISABLE word
   ============================  ============================  ============================================

7. Configuration
================

7.1 Configuration word
----------------------

A configuration word is carried in ``ref_data[31:0]`` in a cycle in which
``ref_valid[0]`` and ``ref_tag`` are high and ``stat_ready`` is high. Its
fields are given in the following table.

.. table:: Configuration word

   =========  =================================================
   Bits       Field
   =========  =================================================
   [31:30]    path p
   [29:24]    register address
   [23:0]     value
   =========  =================================================

7.2 Register map
----------------

The registers of each path are listed below. A word with an unknown address
is refused.

.. table:: Registers

   =======  ==============  ===========  ======================================================
   Address  Name            Reset        Function
   =======  ==============  ===========  ======================================================
   0x00     ENABLE          0            [0] path enable, immediate
   0x01     DELAY           6            [9:0] delay D, accepted only while disabled and 6 to 512
   0x02     STEP            0            [3:0] step exponent k, [4] adaptation enable, shadow
   0x03     APPLY           --           applies the shadow step, enable and taps
   0x04     ALARM_CLEAR     --           clears the path's alarm
   0x08+i   TAP_D[i+1]      0            [15:8] I, [7:0] Q of direct tap i+1, shadow, i = 0 to 2
   0x0C+i   TAP_C[i+1]      0            [15:8] I, [7:0] Q of conjugate tap i+1, shadow
   0x10     STAGE_DIRECT    0            [23:12] I, [11:0] Q of the staged direct point
   0x11     STAGE_CONJ      0            [23:12] I, [11:0] Q of the staged conjugate point
   0x12     STAGE_ENERGY    0            [7:0] staged energy
   0x13     LOAD            --           [5:0] point k, writes the staged word (section 6)
   =======  ==============  ===========  ======================================================

A TAP word for a tap index of TAPS or more is accepted and has no effect.
Bits of a value above the fields listed are ignored. An ENABLE word with value
1 on an enabled path, or 0 on a disabled path, has no effect, judged by the
state of the path in cycle t+1, as in section 4.6.

7.3 Alarms
----------

``stat_alarm[p]`` is sticky. It is set by the causes below and cleared by reset
or ALARM_CLEAR. A set in the same cycle as a clear wins.

.. table:: Alarm causes

   ==========================================================  ===================
   Cause                                                       Alarm high from
   ==========================================================  ===================
   a reference or receive sample of path p dropped in cycle t   t+2
   receive sample of path p with no entry at slot s             s+1
   refused configuration word of path p in cycle t              t+2
   saturated residual of path p at slot s (release 1.1)         s+9
   ==========================================================  ===================

Release 1.0 has the first three causes. Release 1.1 adds the saturated
residual and changes nothing else in functional mode. In shift mode its
chains 7 to 10 are one flip-flop longer (section 13). Release 1.2 has the
four causes and, in functional mode, differs from 1.1 only in the
truncation of the gradient, Delta and the energy step (section 5.6). A residual saturates when the rounded
value of its I or its Q part lies outside -32,768 to 32,767 in cycle 7 and is
clipped to 0x7FFF or 0x8000. Only a sample that uses an entry can saturate,
so a receive sample that passes through (index below D, a missing entry or a
disabled path) never raises this cause, even at full scale. The cause is set
in cycle s+8, together with ``res_valid[p]``, so the alarm rises one cycle
after the residual.

Because the new cause is set later than the others, two cases need a rule.
An ALARM_CLEAR word of path p in cycle t clears in cycle t+1, so it meets
the set of a saturated sample with slot s when t = s+7, and the alarm then
stays set. A word in s+8 or later clears the alarm from t+2, and a word in
s+6 or earlier clears it first, after which the alarm rises again in s+9. A
DISABLE word in cycle t lets the samples with slot before t+2 finish, so
one of them can still set the alarm in cycle t+9 at the latest, on a path
that is already disabled. An ALARM_CLEAR word of that path in cycle t+9 or
later is final: no sample of the earlier enable can raise the alarm after it.

A configuration word is refused for a DELAY out of range or on an enabled path,
a LOAD that is not accepted, a STAGE word, or an ENABLE word with value 1 of
the load's path, while a load is pending (section 6), and an unknown register
address.

8. Outputs
==========

``res_valid[p]`` is high for one cycle with each residual of path p. Lane p of
``res_data`` then holds the residual and keeps it until the path's next
residual. It is unknown from reset until the path's first residual.
``stat_ready`` and ``stat_alarm`` are described in sections 3.2 and 7.3.

9. Verification
===============

9.1 Reference model
-------------------

The Python model in model/ implements this document cycle by cycle. It is fed
the cycle in which each word arrives and gives every output in every cycle, so
it is exact for every case above, including dropped samples, missing entries
and refused words.

9.2 Test vector format
----------------------

A test case is a pair of text files in tests/cases/, NAME.stim and NAME.exp,
written by the model's generator. Numbers are hexadecimal unless noted, and
cycles are decimal. Lines that begin with ``#`` are comments.

.. table:: Stimulus lines

   ==============================================================  =======================
   Line                                                            Meaning
   ==============================================================  =======================
   ``C cycle rst_n ref_valid ref_tag ref_data rx_valid rx_data``   inputs for that cycle
   ``E cycle``                                                     last cycle of the case
   ==============================================================  =======================

Only cycles whose inputs differ from idle are listed. Idle is ``rst_n`` high,
valids and tag low, and data zero. The testbench drives the inputs of cycle c
right after rising edge c, holds ``rst_n`` low before edge 0 and in every cycle
listed with ``rst_n`` 0, and ``scan_en``, ``scan_mode`` and ``scan_in`` low.

.. table:: Expected lines

   ==========================  =================================================
   Line                        Meaning
   ==========================  =================================================
   ``R cycle path I Q``        ``res_valid[path]`` high in that cycle, with the residual
   ``A cycle alarm``           ``stat_alarm`` takes this value in that cycle
   ``S cycle ready``           ``stat_ready`` takes this value in that cycle
   ``W first last``            the sustained window of a workload case, in cycles
   ``F name value``            a figure that the case must reproduce, decimal
   ==========================  =================================================

In every cycle not listed, ``res_valid`` is zero and ``stat_alarm`` and
``stat_ready`` keep their last values. Before the first ``A`` or ``S`` line of a
case both are unknown and not compared. ``R``, ``A`` and ``S`` lines are in
cycle order, and ``W`` and ``F`` lines stand at the top. I and Q are 4-digit
two's-complement hexadecimal. The first ``A`` and ``S`` lines of a case are in
cycle 2, after the first clear. From the clear at the end of cycle t0+2 of a
reset (section 3.2), lane p is compared again only from the next ``R`` line of
path p. ``res_data`` lane p holds the last
residual of path p from its first ``R`` line on (section 8).

10. Sizing
==========

10.1 Synthesized size
---------------------

``TAPS`` is the number of FIR taps of each branch, the lead tap included. It
is a parameter of the top module, 2 to 4 accepted, and leaves the throughput
unchanged. The first synthesis set it to 2, the value that comes nearest to
50,000 placed cells. The counts of that synthesis (SS corner, 889 ps, macros
included) are given in the following table.

.. table:: First synthesis

   =====  ==================  ===========  ===========
   TAPS   Multipliers         Cells        Area (um2)
   =====  ==================  ===========  ===========
   3      plain               117,890      18,840
   2      plain               110,821      17,843
   2      Booth               106,102      17,238
   =====  ==================  ===========  ===========

The block is about twice the planned size even at TAPS = 2. The gradient
products (16 of 16 x 16 bits), the FIR and 14,173 flip-flops against a plan of
about 10,000 account for most of the difference. TAPS = 2 with Booth
multipliers is the design point. The re-pipelining of the loop for the clock
added partial-product and copy registers, which brought the block to 119,393
cells (18,765 um2) with 14,746 flip-flops, and the review fixes R12 to R16
to 119,571. Forming the bank step as
(g * R) * W_i, the FIR products in two halves of s and the complemented
stages of the scatter's shift registers then brought it to 96,618 cells
(16,379 um2) with 13,326 flip-flops (runs R06 and R08). Both orders of the
bank-step product give the same Delta, since neither product is truncated.

For the clock, the FIR tap products moved one cycle later behind a register
of the selected history, and the residual and x gained one copy for each
error product. Synthesis now maps each unit on its own and flattens the
netlist after mapping, which gave 104,185 cells (17,156 um2) with 13,609
flip-flops (run R13). The gradient sum written as two carry-save steps and
one carry-propagate add brought it to 105,425 cells (17,278 um2) with the
same flip-flops, and 107,829 cells after placement (run R15).

10.2 Planned size by unit
-------------------------

The plan estimated the cells of each unit before the first synthesis, at
TAPS = 3. At TAPS = 2 its FIR figure is 13,000 less about 4,000 for one step
of TAPS. Run R06 measured every unit on the RTL of run R05, and run R17 on
the RTL of run R15, both at TAPS = 2 with each unit mapped on its own and no
logic optimized across unit boundaries. The unit counts leave out the
macros. The figures of R17 are counted before the flattening pass, so they
add up to 105,989 cells and 13,661 flip-flops, against 105,417 standard
cells and 13,609 flip-flops after it (105,425 cells with the eight macros).
The planned and measured cells of each unit are compared in the following
table.

.. table:: Cells of each unit at TAPS = 2

   ====================  ======  =======  =======  ============================================
   Unit                  Plan    R06      R17      Reason for the difference from the plan
   ====================  ======  =======  =======  ============================================
   gradient              8,500   48,540   34,047   four error products of 16 x 16 bits with
                                                   their carry-save sums (R15), and 16 bank
                                                   steps formed as (g times R) times W_i since
                                                   R08, each product with its own copy of the
                                                   scaled gradient and the weight (R03)
   FIR                   9,000   26,889   23,412   eight x times s products of 16 x 14 bits,
                                                   in two halves of s since R08, each with its
                                                   own copy of x (R03), and the tap products
   scatter               9,500   14,821   10,638   5,064 flip-flops, most of them in the write
                                                   history and the read data carried to the
                                                   merge, with alternate stages complemented
                                                   since R08 to remove the 3,492 inverters
                                                   that R06 found between flip-flops
   spline                6,500   12,153   12,265   16 products of 12 x 8 bits and their bank
                                                   sums, mapped for delay (R06)
   prepare and queues    8,000   17,421   17,463   queues of six entries as planned, which
                                                   alone take 7,242 cells and 2,072
                                                   flip-flops, and 10,221 cells in the engine,
                                                   the weights and the square root
   configuration         2,500   2,038    2,038    under the plan
   residual              1,000   1,730    2,047    registered lane selects (R03) and a copy of
                                                   the residual for each error product (R13)
   loop registers        --      1,645    1,837    registers that carry each sample's path,
                                                   segment, step, power byte, x and receive
                                                   sample down the loop, with a copy of x for
                                                   each error product (R13), not budgeted by
                                                   the plan
   ingress               1,500   1,242    1,242    under the plan
   delay lines and rest  2,000   1,000    1,000    under the plan, with 212 cells in each of
                                                   the four delay-line units
   buffers               4,000   --       --       added after synthesis, 2,412 cells by repair
                                                   at placement (R15) and 12,059 by the clock
                                                   tree, hold buffers and repair at global
                                                   route (R16)
   total                 52,500  127,479  105,989
   ====================  ======  =======  =======  ============================================

The four loop units hold 80,362 of the cells of R17 against 33,500 planned,
down from 102,403 in R06. Most of them are in products. In this flow a
16 x 16 product with its adder tree maps to 1,900 to 2,500 cells at 889 ps,
about three times the figure that the plan implies (R06). Mapping each unit
on its own costs about 7,500 cells against a flat mapping of the same RTL
(104,140 against 96,610, run R13). The row of the delay lines also holds the
clear engine, the reset synchronizer, the bank wrappers and the top level,
which the plan counted with the clock gates. The clock gates are counted in
the units that they gate.

The flat netlist of R05 held 8,253 buffers that synthesis inserts for delay
(R06, R07). Removing them saved 4,400 placed cells and left setup 133 ps
further from its target, so they are kept (R07). Of the cells added after
placement, only the 661 hold buffers of global route are recorded apart
(R15). The rest of the 12,059 is not split between the clock tree, hold
repair and timing repair.

Between R06 and R17 the RTL changed only in the gradient, the FIR, the
scatter, the residual and the loop registers. Every other unit differs by no
more than 112 cells between the two runs, so the two columns can be compared
unit by unit. In R06 the gradient formed its bank steps as 16 products of
16 x 16 bits, each in four parts with its own adders and registers, for about
39,900 cells, and the FIR split its x times s products into four parts, for
about 17,000 cells. The smaller products and complemented stages of R08
removed 22,953 cells from the flat netlist, and R06 had estimated about
12,000 of them in the gradient, 3,600 in the FIR and 5,000 in the scatter.
Measured by unit, the gradient lost 14,493 cells, the FIR 3,477 and the
scatter 4,183. These differences include two later changes. The FIR tap
products moved one cycle later for 361 cells (R13), and the carry-save
gradient sum added 1,240 cells (R15). The copies of the residual and x for
the error products added 317 cells to the residual and 192 to the loop
registers (R13).

The figures of R17 are those of the flow's own synthesis, which has mapped
the block unit by unit and then flattened it since R13 (section 10.1),
whereas R06 ran a separate synthesis that lay 6.8% above the flat netlist of
its time. The new figures therefore leave the derivation of the planned size
from the whole block unchanged. Synthesis gives 105,417 standard cells, the
figure that the sign-off counts, and the eight macros (105,425 in all, runs
R15 and R17). Repair at placement adds 2,412 cells, for 107,829 placed cells
(R15). The clock tree, hold buffers and repair at global route add 12,059,
for 119,888 cells in the routed block (R16). The planned size of the block
at TAPS = 2 is therefore about 120,000 standard cells and the eight macros,
of which about 108,000 cells are placed before the clock tree. It replaces
the 52,500 of the unit estimates above. No cell is added or removed to meet
a count.

11. Floorplan
=============

The core is sized from the synthesized netlist of run R08 with scan
flip-flops (17,427 um2 of cells and macros) at 52% starting utilization and
an aspect ratio of 1.35, which gives 212.7 x 157.7 um. It is held at that
size, so that pins, macros and bump feed points keep their places while the
netlist changes. The netlist grew after R08: the netlist of releases 1.0 and
1.1 starts at 54.7% on this core, and that of release 1.2 at 55.5%, above
the 52% that the specification sets. A core at 52% for either would exceed
the die-area goal, so the start is listed as a miss. The macros are placed
as shown in the following table, in orientations that keep their M4 pins on
horizontal tracks.

.. table:: Macro placement

   ==========================  ===========  =========================================
   Macro                       Orientation  Place
   ==========================  ===========  =========================================
   delay line, paths 0 and 2   MY           north edge, pins east into a 20 um channel
   delay line, paths 1 and 3   R0           north edge, pins west into the same channel
   bank 0                      MY           centre, west of the slice column, upper
   bank 1                      R180         centre, west of the slice column, lower
   bank 2                      R0           centre, east of the slice column, upper
   bank 3                      MX           centre, east of the slice column, lower
   ==========================  ===========  =========================================

The slice column between the banks is 40 um wide. The read-data pins of the
four banks meet at its middle. The read, spline product and write registers
of each bank stand in bit order beside the bank's pins, one slot for each
bit in the row of its pin, and the FIR product registers form two blocks at
the centre of the column. Every slot fits the widest scan flip-flop, so a
resized flip-flop stays in its slot. Rows keep 2 um from every macro.

Reference pins are on the north edge above their delay lines, with
``ref_tag`` beside path 0. Receive pins are on the west edge and residual
pins on the east edge, a quarter of the edge for each path, path 0 at the
north. ``clk`` is at the centre of the south edge, with reset and scan inputs
west of it and scan outputs and status east of it.

12. Power grid
==============

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps
at 10.8 um, and 1.6 um M8 and M9 straps at 10.8 um. The macros are strapped
on M5 over their M4 supply pins, at a 1.08 um pitch over the banks. Signals
use M1 to M7, and M8 and M9 carry only the supplies. The static drop is
judged with feed points on M9 at a bump pitch of 40 um or less, with a bump
of each rail over the bank cluster. Each bump is taken as a 16 um square pad
that feeds the M9 straps of its rail beneath it.

13. Clock tree and scan chains
==============================

``clk`` enters at the centre of the south edge. Two BUFx16f buffers placed
by the project's script form the trunk, one 3 um inside the core above the
pin and one at the centre of the core. The leaf tree is built from the trunk
net by the tree builder, with clusters of at most 30 sinks within 40 um,
BUFx8 to BUFx16f buffers and clock wires estimated on M5. Clock buffers and
gates are SLVT.

A clock gate drives at most one leaf cluster: a gate with more than 30
registers, or with registers spread over more than 30 um, is cloned by
location, each clone at the centre of its part, and every gate is an
ICGx8DC. The gates and the eight macros' clock pins are kept on the clock
net as plain sinks while the tree is built and are then lifted: each macro
gets a BUFx24 tap of its own on the input net of the buffer that feeds the
leaf buffers, so that it is clocked one buffer ahead of the registers, which
covers most of its 50 ps input hold; the gates of other registers are
gathered into BUFx24 taps of at most 48 fF within 20 um on that buffer's
output net; the gates of port registers hang on that output net without a
tap, so that their registers arrive with the plain registers.

After the tree, useful skew moves single registers (flow/useful_skew.tcl,
from the slacks with placement parasitics). A register whose setup slack at
D is under 20 ps while the paths that it launches have 45 ps more is
clocked later, by a BUFx2 delay buffer on its leaf net that drives at most
eight such registers within 12 um. Registers are not clocked earlier: such
moves broke the clock-pin slew and the port skew (run R19) and were
removed. Port registers, macros and gates keep their clock, and no
register is made later than the latest register on a plain leaf buffer.
Timing repair follows. After the Vt swaps and the sizing of the routed block's ECO, a
register that still misses setup while the paths that it launches keep 55
ps, and 45 ps more than at D, is clocked later by a BUFx2 delay buffer
(``clk_skew_eco_*``) on its clock net, for at most eight such registers
within 12 um (flow/eco.tcl). Port registers, macros and gates keep their
clock, and no register so moved arrives later than 330 ps at SS, 20 ps under
the limit of section 3.1. A group is taken back if one of its registers
keeps less than 10 ps of setup on its Q side or 4 ps of hold at FF. Then a
delay buffer whose register still misses setup may take the next slower
flavor of the same outline (flow/eco_clock.tcl), under the cap of the
clock tree and only if hold at FF keeps 4 ps; in run R21c one buffer, with
one register, took RVT. Last, the hold stage (flow/eco_hold.tcl) times
hold at FF with the fast corner alone, as the sign-off does, and gives each
endpoint under 3 ps the next slower flavor of a data cell on its worst hold
path; setup at SS must then stay at 0 or above with both corners.

The scan flip-flops are stitched after placement into sixteen chains of 850
or 851 flip-flops (13,607 in all, run R16; release 1.1 adds four to chains
7 to 10). The core is cut into sixteen vertical strips of equal flop
count. Each chain runs north through the western half of its strip and back
south through the eastern half, so that it starts and ends near its
``scan_in`` and ``scan_out`` pins on the south edge. The scan flip-flops have
an inverted output only, so every stage inverts. The two flip-flops of the
reset synchronizer are on no chain.


14. RTL freeze
==============

The RTL is frozen. It passes every bench run bit-exact with 100% of its
lines and branches covered, and coverage runs in CI with the bench and the
mutants. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and this specification changes with it.
