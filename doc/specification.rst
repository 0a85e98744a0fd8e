.. ===========================================================================
.. specification.rst
.. Bourgeon-EQ functional and physical specification
.. ===========================================================================

===================================================
Bourgeon-EQ four-reader aligner and joint equalizer
===================================================

1. Description
==============

Bourgeon-EQ is the front of the read channel for a recording head with four
readers. Each reader delivers two 8-bit ADC samples a clock. The block delays
each reader's stream in an elastic buffer to remove the downtrack skew
between readers, resamples it with a four-tap fractional-delay interpolator
under a second-order timing loop, scales it under a first-order gain loop,
and filters it with its own branch of a joint FIR equalizer. The four branches
are summed into one stream of two 10-bit samples a clock for the detector.
The detector's decisions come back, are filtered by the partial-response
target and subtracted from the delayed output to form the error, which steers
the timing and gain loops of the reference reader and the sign-sign LMS
update of every tap.

The block has two levels. The reader partition ``reader`` is hardened once
and placed four times as ``u_reader0`` to ``u_reader3``. The top
``bourgeon_eq`` holds the branch summer, the error former, the acquisition
sequencer, the zone table and the sequencer link. All processing runs on
``clk_core`` at 900 MHz. Only the link parser and responder run on
``clk_seq`` at 400 MHz.

Throughput is two samples a clock per reader in and two equalized samples a
clock out, 1.8 GS/s at 900 MHz.

The figures of sections 1 to 13 are those of the 900 MHz grade. A 1 GHz
grade of the same RTL, at 2.0 GS/s, differs from it only in the figures of
section 14.

2. Conventions
==============

2.1 Notation
------------

Cycle ``k`` is the ``k``-th period of ``clk_core``. A register written "at the
end of cycle ``k``" holds its new value during cycle ``k+1``. A port value
"in cycle ``k``" is the value on the pin during cycle ``k``; it is captured
by the input register at the end of cycle ``k``.

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. ``satN(v)`` clamps ``v`` to the signed
``N``-bit range and ``usatN(v)`` to ``[0, 2**N - 1]``. ``sgn(v)`` is +1 for
``v >= 0`` and -1 for ``v < 0``. Intermediate results are exact unless a
width is stated.

2.2 Parameters
--------------

The package ``eq_pkg`` holds the sizes that the RTL, the model and the
testbench share, as the table below lists.

===================== ======= ===================================================
Name                  Value   Meaning
===================== ======= ===================================================
``FIR_TAPS``          6       Taps per sample in each branch (accepted 4 to 7)
``MAIN_TAP``          2       ``(FIR_TAPS - 1) / 2``, the fixed main tap
``LINK_ID``           0x5     Link destination of this block
``DEC_LATENCY_LIMIT`` 49      Largest decision latency that ``DEC_LATENCY`` acts
                              as (interface datasheet, section 3.3)
===================== ======= ===================================================

Section 11.3 records how ``FIR_TAPS`` was chosen from the first synthesis.

3. Ports
========

The ports of the top and of the partition are listed in the interface
datasheet, sections 2.1 and 2.2.

4. Reader partition
===================

4.1 Data flow
-------------

A beat is one cycle of one reader: two samples, a valid bit and a TA bit.
The partition's units are listed below in data-flow order. Their cycle-exact
timing is summarized in section 4.13.

================= ==========================================================
Unit              Function
================= ==========================================================
Input stage       Registers the beat at the pins and zeroes erased samples
Extension         Optional 24-beat register delay ahead of the buffer
Elastic buffer    Two 32x46 macros, 128 beats, with the fill count
Timing loop       Second-order loop; 20-bit phase, read pointer and delay
Interpolator      Four-tap cubic interpolant and slope from the phase
Gain stage        Gain multiply and rounding to the 10-bit lane sample
FIR branch        ``FIR_TAPS`` taps for each of the two samples
Sample delay line 64x64 macro holding samples and slopes for the error
Loop errors       Timing and gain errors, from the error or the reference
Tap update        Sign-sign LMS; main tap and the two beside it fixed
Zone state        Record load, re-centre and record output
Registers         Loop gains, span, reference flag, status and counters
================= ==========================================================

4.2 Input stage and extension
-----------------------------

The input register captures ``adc_data``, ``adc_valid`` and ``adc_ta`` in
every cycle. A beat with ``adc_valid`` low is an erasure: both samples are
stored as zero and its TA bit as zero, but it keeps its slot, so the stream
never slips. The stored beat is 18 bits:

======= =====================================
Bits    Field
======= =====================================
[7:0]   Sample 0 (``adc_data[7:0]``)
[15:8]  Sample 1 (``adc_data[15:8]``)
[16]    Valid
[17]    TA
======= =====================================

The extension is a 24-stage register delay fed from the input register. The
zone record's extension bit selects its output or the input register as the
beat to be written into the buffer. The ADC beat on the pins in cycle ``k``
is therefore written into the buffer in cycle ``k + 1 + E``, where ``E`` is
0 or 24. All stages are cleared by reset, so they hold erasures until real
beats pass through them. The chain shifts only while the extension bit is
set, and its clock is gated otherwise. A zone load clears every stage, so
that no beat left from an earlier use of the extension reaches the buffer.

4.3 Elastic buffer
------------------

**Write.** A 7-bit write beat count ``wc`` advances by one in every cycle and
is cleared by reset. Beat number ``w`` holds buffer samples ``2w`` (sample 0)
and ``2w + 1`` (sample 1), counted modulo 256. Two beats form a 46-bit word:
the even beat in bits ``[22:0]`` and the odd beat in bits ``[45:23]``. In
each 23-bit half, bits ``[17:0]`` hold the stored beat and bits ``[22:18]``
are written as zero. Word ``j`` (0 to 63) holds samples ``4j`` to ``4j + 3``
and is stored in macro ``j mod 2`` at address ``j / 2``. The even beat waits
in a holding register, and the word is written in the cycle of its odd beat,
so each macro is written once every four cycles.

**Read.** The read side keeps a delay ``D`` in whole samples, a 10-bit
two's-complement value from -512 to 511, and a 20-bit fractional phase
``phi``. The read pointer of cycle ``k`` is
``P = (2 * wc - D) mod 256``, the buffer sample that the first output sample
of the beat is based on. The output beat of cycle ``k`` interpolates at
``P + mu`` and ``P + 1 + mu`` with ``mu = phi / 2**20``, and needs samples
``P - 1`` to ``P + 3``. In cycle ``k`` the buffer is read at the two words
that hold them: with ``W = P / 4``, the lower word is ``W - 1`` when
``P mod 4 = 0`` and ``W`` otherwise, and the upper word is the next one.
Consecutive words lie in different macros, so one read of each macro
suffices. The read data arrive in cycle ``k + 1`` and form an eight-sample
window, from which the window register selects the five samples.

Because the read address follows the current pointer, no word is held from
the cycle before, and a step of three samples or a jump of the pointer at a
load leaves no stale word in the window.

**Range.** A read in cycle ``k`` needs its upper word written by the end of
cycle ``k - 1``, which holds for ``D >= 7``, and its lower word not yet
overwritten, which holds for ``D <= 250``. The legal delay range is
``D_MIN = 8`` to ``D_MAX = 248`` samples, 120 beats. With the extension the
delay from the pins to the read is ``1 + E + D / 2`` beats, so the range of
one reader is 5 to 149 beats. A loaded delay must keep one sector's drift of
3.3 beats (section 4.4) inside the legal range each way, so loaded delays lie
between ``D = 15`` and ``D = 241``, which gives 8.5 to 145.5 beats, 137 beats
in all. That covers the 128 beats of skew between readers with 9 beats to
spare; the window's samples are already inside the legal range of ``D``.
``D`` is checked against the range as a signed value. A loaded DELAY field
is taken as 0 to 511, so a loaded delay of 249 to 511 sets the overflow bit
and one below 8 the underflow bit. The DELAY register and the DELAY field of
``zone_state_out`` show the low 9 bits of ``D``. ``D`` follows section 4.4
exactly while the result lies in -512 to 511. A re-centre whose result would
leave that range sets ``D`` to its nearer end (511 or -512), and the range
check then sets the overflow or the underflow bit.

**Fill count.** A count of cycles since reset or since the last zone load
saturates at 128. Until it reaches 128 the buffer may hold words never
written since reset, so every read beat is taken as not real: its samples are
zero and its valid and TA bits are low. Reset of the partition alone
therefore gives erasures, never unknown values, for 128 cycles.

**Read beat.** The read beat is valid only when every stored beat that holds
one of the samples ``P - 1`` to ``P + 3`` is valid, the fill count is
complete and no fault hold is set (below). Its TA bit is the OR of those
stored beats' TA bits. While the fill count is incomplete or a fault hold is
set, the window register takes zero samples and its valid and TA bits are
low. The fill count and the fault hold of the read cycle decide.

**Overflow and underflow.** After every update of ``D`` (section 4.4), a
value above ``D_MAX`` sets the sticky overflow bit and a value below
``D_MIN`` sets the sticky underflow bit. Either bit is the fault hold: the
reader's read beats are erasures, the phase step is exactly two samples, no
timing, gain or tap update is applied, and the top blocks a state save. The
bits are cleared by reset, by a zone load and by a re-centre, each of which
checks the new delay again.

4.4 Timing loop and read pointer
--------------------------------

The phase update is one cycle from the loop filter output register
``delta`` to ``phi`` and the read pointer, and nothing else lies on that
path:

.. code-block:: text

   sum      = phi + 2 * 2**20 + delta          (22 bits, delta signed)
   carry    = sum[21:20]                       (1, 2 or 3)
   phi'     = sum[19:0]
   P'       = P + carry + shift
   D'       = D + 2 - carry - shift            (shift = recentre_shift at a re-centre, else 0)

``delta`` is a register computed in the cycle before:

.. code-block:: text

   delta' = 0                                   in hold or under a fault hold
   delta' = clamp(f + p, -2**19, 2**19 - 1)     otherwise

where the hold and fault conditions are those of the current cycle, ``f``
is the 16-bit signed frequency register and ``p`` the 20-bit proportional
register of section 4.8. In hold (``loop_state`` 0 or 3), outside a sector,
the pointer therefore steps exactly two samples a cycle, ``D`` stays
constant and ``phi`` does not move, however long the gap between sectors.

The residual frequency offset that the loop must track is set by the zone's
ADC clock. This specification assumes at most 100 ppm over the longest
sector of 32,768 beats, which is 3.3 beats of drift, common to the four
readers. ``f`` is in units of ``2**-20`` samples a cycle, so 100 ppm of two
samples a cycle is about 210 units.

Because the phase stands still in hold while the data move on at the
residual offset, every sector starts with a phase step of the offset times
the gap since the last sector, common to the four readers (0.084 bits for
the gaps of 424 cycles of the zone cases at 100 ppm). The loop pulls the
step in at the start of the sector, with ``f`` held while it acquires
(section 4.8). The phase is not carried over the gap by ``f`` times its
length instead. An error of ``f`` would then return as a step that grows
with the gap, and so would the integrator's answer to it. In the zones case
a step of 0.084 bits moved ``f`` by about 220 units, so for gaps longer than
about 800 cycles each sector would change ``f`` by more than twice its
error, and the error would grow from sector to sector (an estimate). A
trial of the reference model that carried the phase locked the zones case
at an ``f`` near -900 after its first zone switch.

4.5 Interpolator
----------------

The interpolator is the four-tap cubic convolution kernel (Catmull-Rom) in
``mu``. Its weights are computed from ``m = phi[19:12]`` (``mu = m / 256``)
in parallel with the buffer read. With ``q2 = m * m`` and ``q3 = q2 * m``:

.. code-block:: text

   N(-1) = -q3 + 2*q2*2**8 -   m*2**16
   N(0)  = 3*q3 - 5*q2*2**8          + 2**25
   N(1)  = -3*q3 + 4*q2*2**8 + m*2**16
   N(2)  =   q3 -   q2*2**8

   c(i)  = (N(i) + 2**16) >>> 17                 interpolant weights

   M(-1) = -3*q2 + 4*m*2**8 - 2**16
   M(0)  =  9*q2 - 10*m*2**8
   M(1)  = -9*q2 + 8*m*2**8 + 2**16
   M(2)  =  3*q2 - 2*m*2**8

   d(i)  = (M(i) + 2**8) >>> 9                    slope weights

``c`` is the interpolant weight times 256 and ``d`` its derivative in ``mu``
times 256. Both fit 10 signed bits. For the window samples ``x(n)`` of beat
``k`` the two interpolated samples and their slopes are

.. code-block:: text

   y0 = (c(-1)*x(P-1) + c(0)*x(P)   + c(1)*x(P+1) + c(2)*x(P+2)) >>> 1
   y1 = (c(-1)*x(P)   + c(0)*x(P+1) + c(1)*x(P+2) + c(2)*x(P+3)) >>> 1
   z0 = (d(-1)*x(P-1) + d(0)*x(P)   + d(1)*x(P+1) + d(2)*x(P+2)) >>> 2
   z1 = (d(-1)*x(P)   + d(0)*x(P+1) + d(1)*x(P+2) + d(2)*x(P+3)) >>> 2

with 8-bit signed samples. ``y`` and ``z`` are 16-bit signed and never
overflow (``y`` is in units of 1/128 of an ADC step, ``z`` of 1/64). Both
output samples of a beat use the same phase.

4.6 Gain stage
--------------

The 12-bit unsigned gain ``g`` (value ``g / 1024``) scales each interpolated
sample to the 10-bit lane sample:

.. code-block:: text

   u = sat10((y * g + 2**16) >>> 17)

``u`` is in ADC steps times the gain. The two lane samples drive the FIR and
``lane_data``. ``lane_valid`` is the read beat's valid bit with TA low.

4.7 FIR branch
--------------

Each tap ``j`` (0 to ``FIR_TAPS - 1``) holds a 16-bit signed accumulator
``a(j)``. Its coefficient is ``h(j) = a(j) >>> 6``, 10-bit signed, with 256
standing for one. For the lane samples ``u(n)`` of the reader, numbered two
to a beat, the branch output of sample ``n`` is

.. code-block:: text

   b(n) = (sum over j of h(j) * u(n - j)) >>> 6

16-bit signed, which never overflows for up to seven taps. Tap ``MAIN_TAP``
is the main tap, so the branch delays the signal by ``MAIN_TAP`` samples.
``branch_valid`` is the AND and ``branch_ta`` the OR of the read beats' valid
and TA bits over every beat that supplies a sample to either output sample of
the beat, that is beats ``m - A`` to ``m`` for output beat ``m``, with
``A = (FIR_TAPS - 1) / 2`` rounded up (3 for six taps).

4.8 Loop errors, loop filters and tap update
--------------------------------------------

**Sources.** The reader whose reference flag is set (register
``CONTROL[0]``) is the reference reader. Its timing and gain errors come from
the returned error ``e`` (``error_data``) of output beat ``m`` and the
delayed samples ``y`` and slopes ``z`` that the main tap carried into it,
those of samples ``2m - M`` and ``2m + 1 - M`` (``M = MAIN_TAP``), from the
sample delay line:

.. code-block:: text

   te = -(e0*z(2m-M) + e1*z(2m+1-M))
   ge =   e0*y(2m-M) + e1*y(2m+1-M)

Every other reader aligns itself to the reference reader's lane samples
``r`` (``reference_data``) in acquisition and in tracking, so that the four
timing loops cannot drift apart along a direction that the summed error does
not see:

.. code-block:: text

   te = z0*r0 + z1*r1                      cross-correlation of slope and reference
   ge = |u0| + |u1| - |r0| - |r1|          amplitude against the reference

with ``z`` and ``u`` of the reader's own beat aligned to the reference beat.
An error sample is usable when ``error_valid`` is set (reference reader), or
when the reader's own lane beat and ``reference_valid`` are both set (other
readers).

**Filters.** An update is applied at the end of a cycle whose loop state is
acquire or track and in which no fault hold is set. The shifts come from
``ACQ_SHIFTS`` in acquisition and ``TRACK_SHIFTS`` in tracking:

.. code-block:: text

   p' = sat20(te >>> kp)              p' = 0 when no update applies
   f' = sat16(f + round(te, kf))      f unchanged when no update applies
   g' = usat12(g - round(ge, kg))     g unchanged when no update applies

   round(v, k) = (v + 2**(k-1)) >>> k   for k >= 1,   v for k = 0

The integrators ``f`` and ``g`` round their increments, because a plain
arithmetic shift loses half a step on every update and biases both loops.

**Acquisition.** A ``kf`` of 28 or more leaves ``f`` unchanged, because
``te`` has 28 bits, so the acquisition shifts can hold the frequency
integrator. The cases acquire with ``kf`` = 31 and the tracking ``kp`` and
``kg``. The phase step that a sector starts with (section 4.4) is then
pulled in by ``p`` alone while the loop acquires, and is not learned as a
frequency. The first correction of the reference reader moves the read 44
cycles after the beat at a detector latency of 20 (section 4.13), so an
acquisition of 64 cycles pulls in little of a step. A sector that follows
the load of another zone starts from a phase saved sectors before, up to
half a bit away. A sector after a long gap starts away by the offset times
the gap, half a bit after 2,500 cycles at 100 ppm (case ``gap``). Such a
sector must acquire until the phase path has pulled the step in, which
takes the pull-in length of 2,048 cycles derived below, when the gap is
more than 500 cycles (see the gap condition below). With ``f`` held,
acquisition is a first-order loop, and tracking learns the offset that a
zone record's ``f`` misses (case ``workload``, records with ``f`` = 0 at
100 ppm).

The sequencer keeps this rule itself, whatever ``ACQ_LENGTH`` holds
(section 5.4). Release 1.2's top leaves it to the software, which acquires
such a sector whole (``ACQ_LENGTH`` not below ``SECTOR_LENGTH``). Release
1.3's sequencer acquires it whole after every zone load that loaded a row
and after every gap of more than 2,500 cycles.
From release 1.4 it acquires for the larger of ``ACQ_LENGTH`` and the
pull-in length, so the loops track and the taps adapt in the rest of the
sector. A reload of the row that the last save wrote does not set the rule
from release 1.4. That row holds the phase at which the loops left the
sector before, so only the gap has moved the data, and the gap condition
judges it. In ordinary zone traffic every sector follows such a reload.

**Pull-in length.** The rule exists for a starting phase error of up to
half a bit at the largest offset of the cases, 100 ppm. The pull-in length
is the time in which the phase path alone, at the cases' shifts (``kp`` = 6
for the reference reader, 5 for the others) and with ``f`` held, brings
that error within the bound ``B`` = 0.05 bits, with a margin, at every
``DEC_LATENCY`` up to its largest value of 49.

The bound follows from what tracking does with the remainder. While the
proportional path pulls a residual phase error ``r`` in, the integrator
adds ``round(te, kf)`` each cycle and so takes up about
``r * 2**(20 + kp - kf)`` units of ``f`` in all, 2,048 ``r`` at the
reference reader's tracking shifts (``kp`` = 6, ``kf`` = 15), an estimate
that leaves the loop's latency out. ``B`` keeps this near 100 units
(50 ppm), half of the largest offset's 210 units and below the 0.084 bits
that the 424-cycle gaps of the zone cases leave to tracking within their
limits.

The loop's latency sets the pull-in time. The error of beat ``k`` first
moves the reference reader's read in cycle ``k + 24 + L`` (section 4.13),
44 cycles later at the cases' ``L`` of 20 and 73 cycles later at 49. The
other readers align to the
reference's lane, and their reads move 14 cycles after its beat. Near
lock, ``p`` corrects a share ``G`` of the phase error each cycle. A fit of
the reference model's answer to small steps gives ``G`` = 0.0103 at ``kp``
= 6 and ``L`` = 20, so ``G`` times the latency is 0.45, just above the 1/e
at which a delayed first-order loop stops being overdamped (0.0091 and 0.66
at ``L`` = 49). Such a loop
alone would bring half a bit within ``B`` in about 150 cycles. The model
takes longer and overshoots by 20% to 30%, because the summed error that
the reference reader sees includes the followers, which lag behind it.
Half a bit is also the null of the detector's characteristic, where the
first correction is small and its sign is set by noise, so the largest
steps take longest.

The model measures the pull-in of steps of +0.5, +0.49 and -0.49 bits at
+100 and -100 ppm, with ``f`` held at the offset and at 0, each against a
twin run without the step, at ``L`` of 20 and 49 (the pull-in check of the
cases README, which fits ``G`` too). The slowest phase error stays within
``B`` from cycle 659 at ``L`` = 20 and from cycle 1,091 at ``L`` = 49, over
21 seeds. The pull-in length of 2,048 cycles is 1.88 times the slowest.
With zone gains 10% low at ``L`` = 49 the slowest of 8 seeds took 1,055
cycles. The check fails when a pull-in exceeds two thirds of the pull-in
length, as it does with a length of 1,024.

The gap condition is a gap of more than 500 cycles, over which 100 ppm
moves the data by 0.1 bits. Tracking takes a step ``r`` into ``f`` by about
2,048 ``r`` units, so 0.1 bits moves ``f`` by about the largest offset
itself (210 units). The zone cases' reloads after gaps of 424 cycles (0.085
bits) track within their limits. The model's reload check (cases README)
tracks reloads after longer gaps with the condition at 2,500 cycles, and
they miss the limits: an error rms of 6.73 after 751 cycles, 7.32 with
``f`` saved at 671 after 1,001 cycles, and 24.64 with 72 slicer errors and
``f`` saved at -737 after 2,328 cycles. Release 1.3's condition of 2,500
cycles, where the data move half a bit, left those gaps to tracking, and
release 1.3 was saved from them only because it acquired every reload
whole.

**Tap update.** In tracking only, for a beat with ``error_valid`` set and no
fault hold, every reader forms for each free tap ``j`` the sign vote

.. code-block:: text

   v(j) = sgn(e0)*s(y(2m - j)) + sgn(e1)*s(y(2m + 1 - j))

   s(y) = 0         for -2048 <= y < 2048      zero level
   s(y) = sgn(y)    otherwise

from its delayed interpolated samples (``y(n)`` numbered as ``u(n)``, beat
``m`` being the error's beat), and updates

.. code-block:: text

   a(j)' = sat16(a(j) - (v(j) << TAP_STEP))      free taps, |j - M| >= 2
   a(j)' = a(j)                                  j = M - 1, M, M + 1

with ``M = MAIN_TAP``. The main tap and the two taps beside it are set by
the zone record and never adapted, so the gain loop alone sets the branch
amplitude and the timing loop alone its delay.

The taps beside the main tap are fixed because their common update moves
the branch amplitude almost as the gain does. With random data, the output
of the (1, 2, 1) response has the autocorrelation R = 6, 4 and 1 at lags 0,
1 and 2, so the sum of the two samples beside the main one correlates with
the main sample by 2R(1) / sqrt(R(0) * (2R(0) + 2R(2))) = 0.87. The gain
loop and a sign-sign common update settle on different criteria along that
direction, so they walked along it from save to save. Before this rule,
which was changed after the RTL freeze (section 13.1), the gains rose about
0.4% a save at first and 18% to 20% over 242 saves, while the taps beside
the main tap moved by up to 20. A free tap two samples from the main one
correlates with it by R(2) / R(0) = 0.17, one three samples away not at
all.

A sample at the zero level of the response gets no sign. Its sign is set
by the reader's own noise and residual interference, which differ between
readers that see the same data, so votes from it moved the four readers'
free taps apart from save to save (by up to 24 over 242 saves) with almost
no change in their summed output. The bound of 2048 is 16 ADC steps
(``y`` is 128 times the ADC scale), a power of two below half the first
level of the response (38.7 steps for a pulse of 22 ADC steps at a reader
gain of 0.88) and well above the few steps of noise and interference at the
zero level.

The bands that the saved state must keep over many saves are those of the
verification plan (cases ``saves`` and ``saves_long``).

4.9 Zone record
---------------

The zone record of one reader is 128 bits, laid out as the table below
shows. Tap coefficients are stored as ``h(j)``; a load sets
``a(j) = h(j) << 6``.

=================== ========= =============================================
Bits                Field     Meaning
=================== ========= =============================================
[19:0]              PHASE     ``phi``
[28:20]             DELAY     ``D``, whole samples
[29]                EXTEND    Extension of 24 beats in use
[45:30]             FREQ      ``f``, signed
[57:46]             GAIN      ``g``
[67:58]             TAP0      ``h(0)``, signed
[10j+67:10j+58]     TAPj      ``h(j)`` for ``j < FIR_TAPS``
[127:58+10*TAPS]    --        Zero; written as zero, ignored on load
                              (bits 127 to 118 for six taps)
=================== ========= =============================================

``zone_state_out`` gives the reader's current values in this layout in every
cycle, one cycle after they change. Taps ``MAIN_TAP - 1`` to ``MAIN_TAP + 1``
are saved as they were loaded (section 4.8). After reset ``D`` is 128, the middle of
its range, so no fault hold is set, and every other field is zero.

**Load.** ``zone_load`` sets ``phi``, ``D``, the extension, ``f``, ``g`` and
every tap from ``zone_state_in``, clears ``p``, ``delta``, the fault hold and
the erasure count, restarts the fill count, and sets the read pointer to
``P = 2 * wc - D`` from the next cycle on.

**Re-centre.** ``recentre`` moves the read pointer by the signed
``recentre_shift`` samples on top of its normal step (``D' = D + 2 - carry -
shift``), keeps the phase, clears ``p``, ``delta`` and the fault hold, and checks the
new delay against the range again. The top sends it to all
four readers with the reference reader's whole-sample movement since the
zone load, so the reference returns to its loaded delay and the others keep
their delay relative to it.

4.10 Registers
--------------

The partition's registers are listed in the interface datasheet, section 3.1.

4.11 Status
-----------

The partition's status bits are listed in the interface datasheet, section 3.2.

4.12 Sample delay line
----------------------

The 64x64 macro is written in every cycle with the beat's ``y0``, ``y1``,
``z0`` and ``z1`` (bits ``[15:0]``, ``[31:16]``, ``[47:32]`` and
``[63:48]``) at a 6-bit write address that advances by one a cycle. It is
read in every cycle at the write address minus the span ``S``. The error of
beat ``m`` reaches the partition's error input register ``19 + L`` cycles
after beat ``m`` is read from the buffer, where ``L`` is the detector's
latency (section 5.2), so the span that pairs each error with its own beat is

.. code-block:: text

   S = 14 + L

Read and write never meet on one address while ``1 <= S <= 63``, so the
largest detector latency is ``L = 49`` cycles. The delay line's output in
cycle ``ce`` is beat ``m``, the error's own beat. The older values that the
error needs are kept in registers fed from that output: the signs of ``y``
and their zero-level bits for ``(FIR_TAPS - 1) / 2`` rounded up beats for
the tap update, and ``y`` and ``z`` in full for ``MAIN_TAP / 2`` rounded up
beats for the reference reader's loop errors.

4.13 Reader timing
------------------

Beat ``k`` is the output beat whose buffer read is issued in cycle ``k``.
The table below gives the cycle in which each value of beat ``k`` is first
available at the output of its register.

================================== ==============================
Value                              Available in cycle
================================== ==============================
Read pointer ``P``, ``phi``         ``k``
Buffer read data at the macro pins ``k + 1``
Window register                    ``k + 2``
Interpolator products              ``k + 3``
``y``, ``z`` (delay line written)  ``k + 4``
Gain product                       ``k + 5``
``u``, ``lane_data``               ``k + 6``
FIR stages                         ``k + 7``, ``k + 8``
``branch_data``                    ``k + 9``
================================== ==============================

The gain used for beat ``k`` is the value of ``g`` in cycle ``k + 4`` and
the taps are those of cycle ``k + 6``. One beat is read a cycle, so beat and
cycle counts on the read side are the same numbers.

Loop updates are timed as follows, with ``ce = k + 19 + L`` the cycle in
which the error of beat ``k`` is in the error input register:

* Reference reader: the products are registered at the end of ``ce``, the
  sums ``te`` and ``ge`` at the end of ``ce + 1``, and ``p``, ``f`` and ``g``
  are updated at the end of ``ce + 2``. ``delta`` follows at the end of
  ``ce + 3``, and the read of cycle ``ce + 5`` is the first to move.
* Other readers: the reference lane of beat ``k`` is in the
  ``reference_data`` input register in cycle ``k + 9``, with the reader's
  own ``z`` and ``u`` of beat ``k`` delayed to match. The products are
  registered at the end of ``k + 9`` and ``p``, ``f`` and ``g`` are updated
  at the end of ``k + 11``, so the read of cycle ``k + 14`` is the first to
  move.
* Taps: the votes are registered at the end of ``ce`` and ``a`` is updated at
  the end of ``ce + 1``, so the FIR of beat ``ce - 4`` is the first to use
  it.
* Gain of the reference reader: ``g`` updated at the end of ``ce + 2`` is
  first used by the gain multiply of beat ``ce - 1`` (in cycle ``ce + 3``);
  for the other readers, ``g`` updated at the end of ``k + 11`` is first used
  by beat ``k + 8`` (in cycle ``k + 12``).

An update at the end of cycle ``c`` applies when the loop state received for
cycle ``c`` is acquire or track (track alone for taps) and no fault hold is
set in ``c``.

5. Top level
============

5.1 Branch summer
-----------------

The top captures each partition's branch in a register beside it, adds the
four branches and rounds the sum to the output width:

.. code-block:: text

   s(n)  = b0(n) + b1(n) + b2(n) + b3(n)              18 bits
   eq(n) = sat10((s(n) + 2) >>> 2)                    when valid, else 0

``eq_valid`` is set when all four branches are valid and ``eq_ta`` when any
branch has TA set. ``eq_data`` is zero whenever ``eq_valid`` is low. Two more
registers carry the result to the east edge. For the output beat read from
the buffers in cycle ``k`` the values are available as listed below.

=============================== ==================
Value                           Available in cycle
=============================== ==================
Capture register                ``k + 10``
Four-way sum                    ``k + 11``
Rounded and saturated ``eq``    ``k + 12``
East-edge register              ``k + 13``
``eq_data`` on the port         ``k + 14``
=============================== ==================

5.2 Error former
----------------

The detector returns the decisions of the beat that left on ``eq_data`` in
cycle ``c`` on ``dec_data`` in cycle ``c + L``, where ``L`` is the register
``DEC_LATENCY`` (0 to 49). A decision bit of 1 stands for +1 and 0 for -1.
With ``d(n)`` the decisions and ``T0`` to ``T2`` the target registers:

.. code-block:: text

   t(n)  = T0*d(n) + T1*d(n-1) + T2*d(n-2)
   e(n)  = sat10(eq(n) - t(n))

The error is usable (``error_valid``) when the beat left with ``eq_valid``
set and ``eq_ta`` low, and the decisions of the beat and of the beat before
it were both presented with ``dec_valid`` set. The error register feeds all
four partitions. The table below gives the cycles for beat ``k``.

=================================== ====================
Value                               Available in cycle
=================================== ====================
Decisions on ``dec_data``           ``k + 14 + L`` (port)
Decision input register             ``k + 15 + L``
Target ``t``                        ``k + 16 + L``
Error ``e``                         ``k + 17 + L``
Broadcast register                  ``k + 18 + L``
Partition error input register      ``k + 19 + L``
=================================== ====================

The equalized samples wait for their decisions in a register delay line of
``L + 2`` stages. ``DEC_LATENCY`` and the partitions' ``SPAN`` (``14 + L``)
must be changed together and only in hold.

5.3 Reference broadcast
-----------------------

The top captures every partition's ``lane_data`` and ``lane_valid``, selects
the reference reader's by ``CONTROL.REF_SELECT`` and sends them in one
register to all four partitions as ``reference_data`` and
``reference_valid``. The reference lane of beat ``k`` is therefore in the
partitions' input register in cycle ``k + 9``. ``REF_SELECT`` must name the
reader whose ``CONTROL`` reference flag is set, and must not change between a
zone load and the save that follows it.

5.4 Acquisition sequencer
-------------------------

The sequencer has the states IDLE, SETTLE, ARMED, ACQUIRE, TRACK and SAVE. It
drives ``loop_state`` to all partitions from a register: hold in IDLE,
SETTLE, ARMED and SAVE, acquire in ACQUIRE and track in TRACK. The commands
ZONE_LOAD and SECTOR (interface datasheet, section 4) are executed in IDLE,
and in ARMED once 16 ARMED cycles have passed, where they cancel the armed
sector. Those 16 cycles let the re-centre reach ``zone_state_out``, so that
a second SECTOR takes the reference delay after the first re-centre. In the
first 16 ARMED cycles and in SETTLE, ACQUIRE, TRACK and SAVE the command
waits, and the commands behind it wait in the command FIFO. Every zone load
and every sector end passes through SETTLE for 16 cycles, so that the
partitions' ``zone_state_out`` shows the new state before the next command
reads it.

**Zone load.** ZONE_LOAD reads row ``z`` of the zone table. If both 256-bit
words of the row have been written since ``rst_core_n`` was last released,
the row is driven on the four ``zone_state_in`` buses (reader ``R`` takes bits
``[128R+127:128R]``) with a one-cycle ``zone_load`` pulse, the reference
reader's DELAY field is kept as the loaded reference delay, and ``ZONE`` and
``STATUS.LOADED`` are set. Otherwise nothing is loaded and
``STATUS.LOAD_REFUSED`` is set. Either way the sequencer then passes through
SETTLE to IDLE.

**Sector.** SECTOR is refused while no zone is loaded, and sets
``STATUS.REFUSED``. Otherwise the sequencer takes ``ACQ_LENGTH`` and
``SECTOR_LENGTH`` for this sector, sends ``recentre`` to all partitions with ``recentre_shift`` equal
to the reference reader's DELAY (from its ``zone_state_out``) minus the
loaded reference delay, clamped to 8 signed bits, and enters ARMED. After 32
cycles it watches the rounded ``eq`` stage for the first beat ``k`` with
``eq_valid`` set, which starts the sector. The partitions then receive
acquire from cycle ``k + 14`` for ``ACQ_LENGTH`` cycles and track until
``SECTOR_LENGTH`` cycles from the start, and hold after that:

=============================== ===========================================
Partition loop state            Cycles
=============================== ===========================================
Acquire                         ``k + 14`` to ``k + 13 + min(ACQ_LENGTH, SECTOR_LENGTH)``
Track                           ``k + 14 + ACQ_LENGTH`` to ``k + 13 + SECTOR_LENGTH``
Hold                            from ``k + 14 + SECTOR_LENGTH``
=============================== ===========================================

When ``ACQ_LENGTH`` is not below ``SECTOR_LENGTH`` the whole sector is in
acquisition. Length registers written during a sector act from the next
SECTOR command. ``SECTOR_COUNT`` advances, modulo ``2**16``, at the end of
every sector. A sector without a save passes through SETTLE to IDLE.

**Acquisition rule.** From release 1.3 the sequencer applies the rule of
section 4.8 to a sector in two cases:

- it is the first sector with acquire or track cycles since a zone load
  that set the rule;
- its gap is more than 500 cycles.

Every zone load that loads a row sets the rule, except, from release 1.4,
the reload of the row that the last save wrote, while no acquire or track
cycle and no table write from the link have followed that save. Under the
rule the sector is acquired for the larger of ``ACQ_LENGTH`` and the
pull-in length of 2,048 cycles, and so over its whole length when
``SECTOR_LENGTH`` is not above that. Release 1.3 acquires it over its whole
length, whatever the lengths, sets the rule at every zone load that loads a
row, and takes a gap of more than 2,500 cycles.

The gap is counted at the partitions' loop state. It is the number of hold
cycles from the first hold cycle after the previous sector with acquire or
track cycles (``k' + 14 + SECTOR_LENGTH'`` for a sector that started at
beat ``k'``) to the cycle before the sector's first acquire cycle
(``k + 13``), both included, that is ``k - k' - SECTOR_LENGTH'``. A gap of
500 cycles does not set the rule, and one of 501 does.

The sequencer sees beat ``k`` in the ARMED cycle ``k + 12``, in which the
sector begins; it is in ACQUIRE or TRACK in cycles ``k + 13`` to
``k + 12 + SECTOR_LENGTH``, one cycle ahead of the partitions. It keeps the
gap in a 12-bit count, cleared in every ACQUIRE or TRACK cycle and raised
by one in each cycle outside those two states until it holds 499, where
it stays (2,499 in release 1.3). In cycle ``k + 11`` the count therefore
holds the gap less two (cycles ``k + 12`` and ``k + 13`` are the last two
hold cycles at the partitions), and 499 exactly when the gap is more than
500.

Two flags keep the zone loads. The zone-load flag is set in the cycle in
which a load sets ``STATUS.LOADED`` (the third SETTLE cycle) and cleared in
the first ACQUIRE or TRACK cycle. The table marks each word that it writes in
the cycle after the write. The saved-row flag is set at the end of a cycle
in which both words are marked, which follows only a save's write, and
cleared at the end of every ACQUIRE or TRACK cycle and of every cycle in
which one word is marked, which follows a table write from the link to any
row. A load reads its row in the first SETTLE cycle, so a link write in the
second or third does not change the record that it loads. A load leaves the zone-load flag as it is when the saved-row flag is
set in its third SETTLE cycle and its zone equals ``ZONE`` as it stood
before the load. A save writes the row of ``ZONE``, and a load of another
zone sets the zone-load flag until the next acquire or track cycle, so
only a reload of the row that the last save wrote is left out.

In every cycle outside ACQUIRE and TRACK in which the zone-load flag is set
or the count holds 499, the sector's copy of the acquisition length is
raised to 2,048 if the value that it takes in that cycle is below 2,048.
That value is ``ACQ_LENGTH`` in the cycle in which a SECTOR is accepted,
and the copy itself otherwise. The copy is left as it is in an ARMED cycle
in which the sector can begin (its 32 cycles past and ``eq_valid`` at the
rounded stage), where the count may just have reached 499. The rule is
thus decided in the cycle before the sector begins, and the copy is not
changed again until the sector ends. A sector that waits in ARMED for its
first valid beat until its gap passes 500 is acquired for the pull-in
length. Release 1.3 sets the copy to 65,535 in the same cycles.

Only acquire and track cycles end a gap or use up a zone load:

- A refused zone load loads nothing, so it neither sets the rule nor clears
  the count or the saved-row flag. ``STATUS.LOADED`` and ``ZONE`` keep the
  earlier load.
- A zone load in ARMED cancels the armed sector and sets the rule like any
  other load.
- A SECTOR in ARMED arms again from the first cycle. The cancelled sector
  had no acquire or track cycle, so the rule and the count carry over.
- A ZONE_LOAD or SECTOR in the ARMED cycle in which the sector would begin
  is executed, and the sector does not begin (as in release 1.2).
- A sector with ``SECTOR_LENGTH`` of zero is armed, re-centres and waits for
  its first valid beat like any other. It ends in the cycle in which it
  begins, advances ``SECTOR_COUNT`` and saves if its save bit is set, but it
  has no acquire or track cycle, so it neither uses up the zone load nor
  ends the gap. Its save sets the saved-row flag, because the loops have
  not moved since the state that it saves.
- ``rst_core_n`` clears the count, both flags, ``STATUS.LOADED`` and
  ``SECTOR_COUNT`` (section 8.1). A sector in progress is abandoned: no save
  is made and ``SECTOR_COUNT`` reads 0. A SECTOR is refused until a zone load
  follows the reset, so the first sector after a reset is under the rule.
  ``rst_seq_n`` alone touches none of them.

Nothing else changes. ``ACQ_LENGTH`` reads back as written, a sector under
the rule shows ACQUIRE in ``STATUS`` for its acquisition and TRACK after it,
and the partition loop states of the table above hold with the raised
length in place of ``ACQ_LENGTH``. A sector for which the rule does not
hold, or whose ``ACQ_LENGTH`` is 2,048 or more, runs with its programmed
lengths exactly as a sector without the rule runs in releases 1.2 and 1.3.

**Save.** A SECTOR command with its save bit set ends in SAVE. Eight cycles
after the partitions enter hold, when their state no longer moves, the top
takes the four ``zone_state_out`` records and their status. If any partition
shows OVERFLOW or UNDERFLOW, the save is blocked and ``STATUS.SAVE_BLOCKED``
is set. Otherwise each record's DELAY is reduced by the reference reader's
movement since the load (its DELAY minus the loaded reference delay), and
the row is written back to the loaded zone. The reference reader therefore
saves its loaded delay, and the others keep their delay relative to it,
while common drift is dropped. The sequencer then passes through SETTLE to
IDLE.

5.5 Zone table
--------------

The zone table holds 64 rows of 512 bits in two 64x256 single-port macros
read or written at one address. Macro A holds bits ``[255:0]`` (readers 0
and 1), macro B bits ``[511:256]`` (readers 2 and 3). A word is one macro's
256 bits of one row. One written bit for each of the 128 words is set when
the word is written and cleared by ``rst_core_n``; the macro contents are
kept.

The table serves one access a cycle. The sequencer's load reads and save
writes come first; a link table write or read that meets one waits for the
next free cycle. Link accesses are served in the order of their commands.
A TABLE_READ returns the stored word whether or not it was written, with the
word's written bit in bit 7 of the response header's ARG. A table write from
the link assembles its 16 payload words in a 256-bit
staging register, because the macro has no write mask, and writes the whole
word when the packet's check word has passed.

5.6 Control registers
---------------------

The top's registers are listed in the interface datasheet, section 3.3.

6. Sequencer link
=================

Packets, parser, responses and flow control of the link are specified in
the interface datasheet, section 4.

7. Clock-domain crossing
========================

Two asynchronous FIFOs of eight entries carry 18-bit entries, commands from
``clk_seq`` to ``clk_core`` and responses back. Their pointers are Gray-coded
and cross through two-flop synchronizers. A command entry is the header, a
payload word, or an end mark that says whether the check word passed; the
``clk_core`` side acts on a command only at a passing end mark, so a packet
cut by a reset is never executed. A link reset cancels a command whose end
mark has passed but which still waits for the table or the response FIFO;
a command is executed wholly or not at all.

A side's pointers return to zero only while the far side is known to be in
reset as well: each side is held empty from its own reset or the far
domain's synchronized reset, and clears its pointers once it also sees, through
a synchronizer, that the far side is held. A pointer therefore never jumps
while the far side reads it, and the 16-cycle minimum reset length covers the
round trip. Every crossing register is a wrapper
instance, and every crossing path is bounded by ``set_max_delay`` in the
constraints.

8. Resets
=========

8.1 Effects
-----------

Both reset pins are sampled by two plain registers of their own clock, so
assertion and release are synchronous and timed. Every register is reset
synchronously; no register has an asynchronous reset. Each FIFO side is
reset by its own domain's reset and by the other domain's reset carried
through a two-flop synchronizer, so that a reset of either domain alone
leaves both sides of every FIFO empty. The effect of each reset is listed in
the table below.

=============== ===========================================================
Reset           Effect
=============== ===========================================================
``rst_core_n``  Every ``clk_core`` register of the top and the partitions,
                the zone table's written bits, both FIFOs, and the link
                parser and responder (through the synchronized core reset).
                The table contents and the malformed count are kept.
``rst_seq_n``   The link parser, responder and malformed count, both FIFOs,
                and the ``clk_core`` command decoder and response builder
                (through the synchronized link reset). The partitions,
                sequencer, table and registers keep running.
``rst_n``       The partition, from the top's core reset, pipelined by two
                more registers inside the partition.
=============== ===========================================================

During a reset no port accepts a transfer: ``seq_in_ready`` is low, the ADC
input registers hold erasures, and decisions are ignored.

8.2 Minimum length
------------------

Each reset pin must be held low for at least 16 ``clk_seq`` cycles (40 ns)
with both clocks running. That covers the two-flop synchronizers of both
domains, the other domain's FIFO side, and the partition's reset pipeline of
four ``clk_core`` cycles. After ``rst_core_n`` rises, the top leaves reset
two cycles later and the partitions four cycles later; ``seq_in_ready`` rises
once both sides of the command FIFO are out of reset.

9. Latency
==========

The path from the elastic-buffer read data to ``eq_data`` is 13 cycles
(read data in cycle ``k + 1``, ``eq_data`` in ``k + 14``), one below the
limit of 14. The loops' latencies are listed in the table below for the
detector latency ``L``. The first column counts from the read of beat ``k``,
whose error or reference drives the update, to the first beat whose read,
gain multiply or FIR it changes; the second counts cycles from the read of
beat ``k`` to the cycle in which that first change acts.

=============================== ================ ===========================
Loop                            Beats            Cycles
=============================== ================ ===========================
Timing, reference reader        ``24 + L``       ``24 + L`` (read pointer)
Gain, reference reader          ``18 + L``       ``22 + L`` (gain multiply)
Timing, other readers           14               14 (read pointer)
Gain, other readers             8                12 (gain multiply)
Taps, every reader              ``15 + L``       ``21 + L`` (FIR products)
=============================== ================ ===========================

The reference reader's errors refer to the samples that the main tap
carried, ``MAIN_TAP`` samples older than the error's own beat, so the
timing and gain loops see the signal ``MAIN_TAP`` samples later than these
counts.

The delay from the ADC pins to ``eq_data`` is ``15 + E + D/2`` cycles plus
the fraction ``mu``, where ``E`` and ``D`` are the reader's extension and
delay, and the FIR's main tap adds ``MAIN_TAP`` samples to the signal.

10. Clocking, test and power
============================

10.1 Clocks
-----------

``clk_core`` clocks both levels. ``clk_seq`` clocks only the link parser,
the responder and their FIFO sides. The two clocks are unrelated, and every
path between them is a FIFO pointer or a two-flop synchronizer with a
bounded delay. Clock gates are integrated clock-gate cells behind the
project's wrapper, with ``scan_en`` on the test enable.

The ``clk_core`` trunk of the top runs on M6 and M7 from the pin at the
north centre as an H with four equal arms, one to the clock pin at the
centre of each partition's north edge, around the monitor keep-out. Inside
a partition the trunk runs on M5 and M6 to the cluster buffers, and only the
leaf nets, buffer to register or macro, use M4 and below. Each macro clock
pin has a leaf buffer of its own.

Each arm of the H ends in one buffer for each of its two partitions, which
drives the partition's clock pin. At 900 MHz these buffers stand on the H's
bar, 30 um above the partitions, so that an arm is the 45 um run across to
two buffer inputs and each buffer drives the 30 um drop to its pin. The
1 GHz grade and the two-reader derivative place them 1 um above the clock
pins, at the foot of the drop. Clock transitions are judged with every
via's resistance counted, as sign-off extracts them; the flow's own
extraction counts none, and reads the top's clock pins up to 10% faster.

A trunk net still reaches a pin through a via stack, and its lowest vias
land on the layers below the trunk. The clock-layer report counts a
segment below the trunk layers as pin access when the outlines of the cells
on its net, or its port and partition pins, each widened by a landing
allowance, cover it; any other such segment fails the report. The
allowance is the least that the kit's via and spacing rules leave to a via
stack on a pin at the edge of an outline. Each via of the stack stands on
a track of the layer above it, which may lie up to half that layer's
pitch past the pin, and its landing pad reaches past the via's centre by
the pad's half extent. The largest sum on the layers below the trunk gives
the allowance, as listed in the table below (values from the kit's
technology LEF: pitches of 0.036 um on M3, 0.048 um on M4 and M5 and
0.064 um on M6; landing pads of the default vias VIA45 on M4 of 0.023 um
half length and VIA56 on M5 of 0.027 um).

Trunk cells are placed clear of the power straps on the trunk layers and
the layer below them, and pins of different trunk nets stand at least one
global-route cell (0.57 um) apart in one direction or the other. A few
clock gates of one bus with their root buffers would otherwise share one
cell, whose tracks of the lowest trunk layer their via stacks and runs
take up, so that the last nets must land beside their pins. Under a strap
pair of a trunk layer (the top's M7 pairs are 1.18 um wide) that layer has
no free track, so a trunk run that changes tracks there can step only on
the layer below; the routed stage blocks such a step where it lies,
across the straps over it, and routes the net again, so that it steps
outside them on the trunk layers.

=================== ============ ============================================
Level, landing      Allowance    Derivation
=================== ============ ============================================
Partition, cell     0.047 um     VIA45 on M4: half the M5 pitch 0.024 plus
                                 the M4 pad's half length 0.023
Top, cell or port   0.059 um     VIA56 on M5: half the M6 pitch 0.032 plus
                                 the M5 pad's half length 0.027
Top, partition pin  0.179 um     the partition's clock pin is on M5 at its
                                 edge, under the partition's M6 blockage;
                                 the M6 pad of VIA56 (0.016 half height)
                                 keeps the wide-metal spacing of M6
                                 (0.072) from the blockage, the via stands
                                 on the next M6 track (up to 0.064 on), and
                                 its M5 pad reaches 0.027 past its centre
=================== ============ ============================================

10.2 Modes
----------

=========== ================================================================
Mode        Definition
=========== ================================================================
func        ``clk_core`` 1111 ps and ``clk_seq`` 2500 ps, ``scan_en`` low
shift       Both clocks 10 ns from the same ports, ``scan_en`` held high
=========== ================================================================

Scan is full. Every register is a scan register, swapped after the
floorplan and stitched by location after global placement, with no chain
across clock domains and none ending on a synchronizer's first stage. Each
partition has four chains and the top four of its own.

10.3 Grade
----------

The long-life grade is applied to the kit by the project's grade script,
which every constraint file sources. The values are listed in the table
below.

=========================== ========= ========= ==========================
Item                        SS        FF        Note
=========================== ========= ========= ==========================
Cell delay, late            1.1235    1.05      5% OCV times 7% aging at SS
Cell delay, early           0.95      0.91      data cells at FF (5% + 4%)
Clock cell delay, early     0.95      0.95
Net delay, late / early     1.05/0.95 1.05/0.95
Typical-only macros, late   1.177     1.10      10% times 7% at SS
Typical-only macros, early  0.90      0.86
Maximum transition, data    90 ps     --
Maximum transition, clock   50 ps     --
Clock trunk layers          --        --        M6-M7 top, M5-M6 partition,
                                                leaves M4 and below
=========================== ========= ========= ==========================

10.4 Power
----------

The partition's grid uses M1 and M2 rails and M5 and M6 straps, with its
pins on M6. The top adds M7 connections and an M8 and M9 mesh over the whole
die, with vias through M7 to the partition pins. For static IR the supply is
fed from bumps on a 40 um grid on M9. The drop limit of 2.5% is shared as
0.8% in the partition and 1.7% in the top, because the two drops add. The
macros are taken at 2 mW for each 32x46, 3 mW for each 64x64 and 6 mW for
each 64x256.

11. Size
========

11.1 Cell budget
----------------

The plan budgets about 27,000 cells for the partition and 17,000 for the
top's own logic, 125,000 placed cells in all with the 14 macros, from the
plan's figures for each unit. With ``FIR_TAPS`` at its planned value of 6,
which meets every case (section 11.3), this design places what section
11.4 shows by class, and its planned sizes are those figures: 21,500 cells
for the partition, 18,500 for the top's own logic and 104,500 for the
block (runs 025 and 026 place 21,451, 18,434 and 104,238). The partition
lies below the first estimate because the flow keeps none of the buffering
of timing-driven placement. The top lies above it because repeaters on the
wires between the four partitions, which span 350 um, and the top's logic
between the table macros take about 5,300 cells (section 11.4); three
attempts at their causes took the top from 22,867 cells to 18,434 and no
further (run 024). Placed cells are counted as the sign-off command counts
them: every instance of the routed layout but taps, end caps, fill and
macros.

The setting ``cells`` in ``signoff/reader.limits.toml`` (54,000) and
``signoff/bourgeon_eq.limits.toml`` (34,000) is not this budget. It is a
ceiling on the synthesized netlist, set at twice each level's first
estimate so that a netlist far larger than planned is caught early, and the
sign-off command fails a level whose synthesized cells exceed 1.5 times it
(81,000 and 51,000).

11.2 First synthesis
--------------------

The first synthesis of the complete RTL at the slow corner, with six taps,
gave the counts in the table below (synthesized cells, before scan, clock
tree and repair).

================== =========== =========== ==================================
Level              Cells       Registers   Note
================== =========== =========== ==================================
Partition          15,088      1,978       six taps, before retiming fixes
Partition          17,420      2,386       six taps, products registered
Top, own logic     11,330      3,652       partitions as black boxes
All, four copies   81,000      13,200      17,420 x 4 + 11,330
================== =========== =========== ==================================

11.3 Choice of FIR_TAPS
-----------------------

Each tap adds two 10x10 products, their carry-save inputs, one accumulator
and its update, about 1,000 synthesized cells a partition. Seven taps were
chosen first, from an estimate of 17% growth from synthesis to placement,
which put six taps at about 95,000 placed cells. The routed layouts grew by
about 67% instead (scan, clock tree, hold and repair buffers), so every
accepted value was taken through the committed flow to the routed layout,
with the totals in the table below (four threads, seven taps from run 007
at eight). The cases were generated by the reference model at each value.

========== ============ =========== ========== ================================
FIR_TAPS   All cells    Partition   Top        Cases of the reference model
========== ============ =========== ========== ================================
4          128,734      26,012      24,686     zones fails: the gain of reader 2
                                               leaves its 8% band
5          131,236      26,778      24,124     zones fails: error rms 5.57 in
                                               sector 15, limit 5.5
6          137,973      28,338      24,621     pass
7          142,089      29,529      23,973     pass
========== ============ =========== ========== ================================

Six taps is the value nearest the planned 125,000 cells whose equalizer
meets the case limits, so ``FIR_TAPS`` is 6 and ``MAIN_TAP`` 2. With the
tap update and acquisition settings of section 13.1, the reference model
still fails the ``zones`` case at four and five taps (worst sectors 5.94
and 5.88 against 5.5), and at four taps the ``window`` case too (6.15
against 6.0), while six taps meet every case. The totals above were taken
with the flow of runs 007 to 010. The flow of run 012 places fewer buffers
(section 11.4), which brings six taps below the plan. ``FIR_TAPS`` stays 6,
the planned value, because the equalizer meets every case with it and
taps are not added to reach a size.

11.4 Placed cells by class
--------------------------

The flow adds cells to each level's synthesized netlist at every step:
ties at the floorplan, port buffers and the scan enable tree at placement,
buffers for slew, capacitance and timing during and after placement, the
clock tree and hold buffers after the tree. ``scripts/cell_classes.tcl``
sorts every cell of a layout database into one class by the name that the
flow gives it, and hold buffers by what they drive: a buffer that ends at
a scan input is on a shift path, any other on a functional path. It stops
on a cell that no class takes. ``make cell-classes`` prints the table of
each level, stage by stage, and its placed count equals the sign-off
command's figure (28,338 and 22,553 on run 010).

The table below gives the routed layouts of release 1.1 (run 023) and
release 1.2 (run 026) by class. Run 012 ordered the scan chains by clock
leaf after the tree and, in the partition, kept none of the buffering of
timing-driven placement. Release 1.2 changes the top alone (run 024): its
placement keeps none of that buffering either, hold repair pads only the
ends below the margin, setup repair after the tree sizes cells without
buffering, the high-fanout resets and selects get placed trees, the table
macros face each other 40 um apart, and the rising-edge scan flops may be
sized.

========================================= ========== ========== ========== ==========
Class                                     Partition  Partition  Top        Top
                                          run 023    run 026    run 023    run 026
========================================= ========== ========== ========== ==========
Synthesized netlist                       17,679     17,679     11,701     11,455
Synthesized cells left after repair       17,430     17,430     11,305     11,382
Ties                                      196        196        0          0
Port buffers                              410        410        160        168
Scan enable tree and scan outputs         296        296        296        296
Planned fanout trees                      0          0          0          442
Timing buffers (placement, setup repair)  598        598        6,861      0
Slew, capacitance and length repair       1,566      1,566      1,401      5,281
Logic rebuilt by setup repair             137        137        364        0
Clock tree                                121        121        475        505
Hold buffers, shift paths                 98         98         418        97
Hold buffers, functional paths            599        599        1,587      263
Placed cells                              21,451     21,451     22,867     18,434
========================================= ========== ========== ========== ==========

Hold buffers that serve both kinds of path (one in the partition, two at
the top in run 023) are counted with the shift paths. With four
partitions, run 026 places 104,238 cells (4 x 21,451 + 18,434), 17% below
the first estimate of 125,000; the top lies 8.4% above its 17,000.

At the top the repair cells of run 026 stand on the nets of the table
below (``make repair-report``, which follows each cell back to the net it
repairs). Nets from the far readers to the top's logic, the broadcasts to
all four partitions and the table macros' read data are long because of
the floorplan; at the global route the layout tool adds a buffer on about
1,200 nets into the partitions.

====================================== ======= ======= ============
Repaired nets (top, run 026)           Nets    Cells   Mean span
====================================== ======= ======= ============
Top logic to top logic                 1,567   2,075   49 um
Top logic to the table macros          477     695     36 um
Broadcasts to all four partitions      77      708     280 um
Reader 0 outputs to top logic          191     553     114 um
Reader 3 outputs to top logic          189     487     108 um
Table macros' read data                136     462     102 um
Readers 1 and 2 outputs to top logic   176     189     43 to 47 um
Other (ports, one partition)           57      112     57 to 185 um
====================================== ======= ======= ============

12. Floorplan
=============

12.1 Partition
--------------

The partition is sized from its routed cell area so that cells, taps and
macros fill 52% of the core. The frozen outline (section 13) was sized with
the growth of the first routed runs, 26% from the scan netlist to routing
(3,411 um2 of cells against 2,703 um2). The flow of runs 012 to 020 places
about 6,900 fewer buffers (section 11.4): run 020 routed 2,952.0 um2 of
cells against 2,600.2 um2 of scan netlist, 13.5% more, and run 015, with
the same netlist, 2,944.7 um2 (13.2%), so that the frozen core of 7,200.4
um2 was filled to 47.5%. The floorplan hook now applies a growth of 14% to
the netlist: the synthesized cells take 2,417.5 um2 and the scan swap adds
182.7 um2 (2,506 flops), so with 364.0 um2 of growth, 438.4 um2 of macros
and 32.7 um2 of taps (1,120 cells) the core needs 6,606 um2.

The width stays that of the freeze, 75.762 um, and the core is lowered to
the nearest whole number of macro steps of 2.16 um, 40 steps or 86.40 um
for a sized height of 87.2 um: a core of 6,545.8 um2, 52.5% by the sizing.
The die adds a margin of 2.16 um a side, 80.082 by 90.720 um (7,265.0 um2,
under the goal of 7,957 um2). The other shape that the data flow allows
keeps the height of 95.04 um and narrows the core to 69.228 um, packing the
four partitions 26 um further west. Both were taken through placement and
global route of the partition in run 021, and the table below compares
them.

=================================== ===================== =====================
Figure (run 021)                    75.762 x 86.400 um    69.228 x 95.040 um
=================================== ===================== =====================
North-edge pins                     414 in 80.08 um,      414 in 73.55 um,
                                    0.190 um mean pitch   0.174 um mean pitch
Logic width between the macro       61.3 um               54.8 um
columns
Placed utilization (projected)      50.14% (52.71%)       49.85% (52.41%)
Overflow after global route         0                     0
Setup at SS after global route      +28.0 ps              +14.2 ps
(the flow's own estimate)
=================================== ===================== =====================

The wide core is chosen. Its north edge keeps the pin pitch of the freeze,
where the narrow one is 9% denser, and its macro stack fits with room to
spare: the two elastic-buffer macros (34.56 um with their steps) stand in
the west column and the delay-line macro (28.0 um) in the east one, with
the whole width of logic between them, which the narrow core cuts by 6.5 um
and which showed in its setup after global route. At the top the wide core
keeps every x coordinate of the frozen floorplan (partition pitch, channels,
the clock drivers over the partitions' clock pins, the M7 straps and the
south port places), so the error broadcast and the branch sums run as they
did in run 020, only 8.64 um lower, and the top's band gains that height.
The narrow core would shorten the span of the partitions' north edges by
26 um and free a strip of that width on the east side, toward the detector
pins; but the top's own cells fill only 5.9% of the free band (the top's
floorplan report in run 021), so room there is not short, and the shorter
span would save at most 13 um on the broadcast to reader 0 or 3 while it
moves every partition and its wiring.

The data flow north sets the places, as the table below lists.

=========================== ===================================================
Object                      Place
=========================== ===================================================
Elastic-buffer macros       Flush with the west and south core edges, stacked,
                            mirrored so that their pins face east
Delay-line macro            Flush with the east and north core edges, pins
                            facing west toward the tap update
ADC and scan pins           South edge, beside the elastic-buffer macros
Every other pin             North edge
Power grid                  M1 and M2 rails, M5 and M6 straps at 2.7 um, a
                            macro grid of M5 straps over the memories, pins on
                            M6
=========================== ===================================================

12.2 Top
--------

The top's width follows from four partitions and three channels of at most
10 um, 4 x 80.1 + 3 x 9.8 = 349.7 um of core. A height of 1.8 to 1 is
raised by 1.35 um, so that a table macro's north edge lies within a row of
the core's edge while its origin stays on the 2.16 um step, which gives a
die of 354.0 by 198.2 um (1.786 to 1). Under the partitions a strip of
eight rows (2.16 um) holds the buffers of the south ports, and above them
the logic band is 100.98 um high, more than the 46.8 um of a table macro and
its hold-buffer rows. The top's outline stays as frozen when the partition
is lowered (section 13.2), since its height follows from the aspect and
not from the partition; the band gains the 8.64 um that the partition
gives up.

With the lowered partition, every place of the top that follows from the
partitions' x positions stays: the pitch of 89.856 um, the channels of 9.774
um, the south port strip, the ADC and scan pins under each partition, the
H's drivers over the partitions' clock pins and the M7 straps over the
whole core. What follows from the partitions' north edge moved down with
it: the band's floor and its rows from 103.68 to 95.04 um, the H's bar,
which stays 30 um above the partitions so that each drop to a clock pin
keeps its length (root at 125.0 um), and the lower end of the west-edge
scan pins and the east-edge detector pins, which take the whole height of
the band. The monitor keep-out and the table macros stay against the north
edge, in the places of the table below, so the keep-out now leaves 65.6 um
of band under it (56.9 um before) for the error broadcast and the branch
sums to pass round it on their way between reader 0 and the summer.

The grid's M8 straps stand every 5 um since run 022, twice as dense as
M9's. The lowered partition draws the same current in 9% less area, and
with both layers at 10 um the top's VSS dropped 1.74% at reader 2 against
the limit of 1.7% (run 021), most of it in M8 and M9; with the denser M8
the drop is 1.19% (run 022, an estimate, since the macros' power rests on
their typical views). M9 keeps the straps that the bumps land on.

The two table macros face each other 40 um apart (``TABLE_FACE_GAP``) since
release 1.2. Table B stood over the channel between readers 2 and 3, near
the readers whose half of each word it holds, with its pin face 81 um from
table A's; but the read data of both tables meet in the controller's
selects between the faces, and there 368 nets of 102 um took 1,327 repair
cells (run 024). With the faces 40 um apart, 136 nets carry 462, and the
top places 829 fewer cells at the global route; a gap of 24 um placed more.
The places in the top are listed in the table below.

=========================== ===================================================
Object                      Place
=========================== ===================================================
Partitions                  In a row along the south, reader 0 at the west,
                            unrotated, channels of 9.8 um
Monitor keep-out            35.4 um square (a tenth of the die width) in the
                            north-west corner of the band above reader 0;
                            cells and signal routing on M1 to M7 are blocked,
                            the M8 and M9 mesh passes over it
Table macro A               Flush north, east of the keep-out above reader 1,
                            pins facing east toward the table controller
Table macro B               Flush north above reader 2, its pin face 40 um
                            east of table A's, pins facing west toward the
                            controller
ADC pins                    South edge, under their partition
Detector pins               East edge, within the band
Link pins and clk_seq       North edge
clk_core and rst_core_n     North edge, centre
Scan pins                   South beside each partition for its chains; the
                            top's chains on the west edge below the keep-out
Power grid                  The partition grids joined by M7 straps every
                            5.4 um over the partitions, an M8 and M9 mesh over
                            the die (M8 straps every 5 um, M9 every 10 um),
                            fed from bumps on a 40 um grid
=========================== ===================================================

The clk_core trunk is an H of placed buffers on M6 and M7 from the entry
under the north-centre pin, with a bar 30 um above the partitions and below
the keep-out and a driver above each partition's clock pin; the top's own
registers hang on a tree from the same root, balanced against the
partitions' insertion delay.

13. RTL freeze
==============

The RTL is frozen at commit 6b7b140, with ``FIR_TAPS`` of 6. It was first
frozen at commit 579239e with seven taps, and three changes followed with
their reasons: the tap count (section 11.3), the sequencer's capture of the
record bits in use only, which the sign-off crossings check called for once
bits 127 to 118 of each record were constant, and one definition of that
width in the package for both units, which changes no function. The frozen
outlines are listed in the table below. The top's die area is the figure
that a goal on ``die_area_um2`` can hold the layout to. Later RTL changes
need a reason from a report, a review or a failing test.

=============== ======================== ==================
Level           Die                      Area
=============== ======================== ==================
Partition       80.082 x 99.360 um       7,956.9 um2
Top             353.970 x 198.180 um     70,149.8 um2
=============== ======================== ==================

The top's outline is 1.786 to 1.

13.1 Change after the freeze
----------------------------

The tap update (section 4.8) was changed after the freeze, in
``rtl/reader/reader_taps.sv`` and ``rtl/reader/reader_delay_line.sv``. Its
reason is a failing test: the cases ``saves`` and ``saves_long`` of the
reference model (verification plan, section 3), committed while they
failed at commit 06a2727, found that the gains left their 8% band after
about 25 saves of one zone, and that the taps moved by up to 24 over 242
saves. The outlines stay as frozen. The partition's synthesized size before
and after the change is given in the table below, from the synthesis of
``build/syn/reader`` at four threads.

=============== ========== ========== ===========
RTL             Cells      Registers  Area (um2)
=============== ========== ========== ===========
Frozen          17,635     2,501      2,807.0
Tap update      17,682     2,506      2,811.7
=============== ========== ========== ===========

With the new tap update, the ``zones`` case then missed its error limit in
one sector (rms 5.66 against 5.5). Its cause lay in the acquisition
settings of the cases, which let the frequency integrator learn the phase
step that each sector starts with (sections 4.4 and 4.8). The cases now hold
``f`` in acquisition and acquire the first sector after a zone switch over
its whole length, and every case passes. The RTL is unchanged by this, so
the partition keeps the size of the tap update.

13.2 Partition outline after the freeze
---------------------------------------

The partition's outline was changed after the freeze, and the top's was
not. Its reason is a failing check: on the routed layouts of run 020 the
floorplan check's utilization item failed at 47.5% routed and 47.95%
projected from placement, against 52 +- 2, because the flow of run 012
places about 6,900 fewer buffers in the partition than the flow that sized
the frozen outline (the cell classes of section 11.4: timing buffers from
8,435 to 558, hold buffers on shift paths from 745 to 83). No cell is added
to reach the target; the core is sized again from the present flow as
section 12.1 derives it. The RTL does not change.

=============== ======================== ================== =================
Level           Die                      Area               Core
=============== ======================== ================== =================
Partition, 1.0  80.082 x 99.360 um       7,956.9 um2        75.762 x 95.040
Partition, 1.1  80.082 x 90.720 um       7,265.0 um2        75.762 x 86.400
Top             353.970 x 198.180 um     70,149.8 um2       349.650 x 193.860
=============== ======================== ================== =================

The top keeps its frozen outline; section 12.2 says what moved inside it.

13.3 Eq delay line after the freeze
-----------------------------------

The eq delay line of the top (section 5.2) was changed after the freeze,
in ``rtl/top/top_registers.sv``, ``rtl/top/top_error.sv`` and the top's
wiring. Its reason is a timing report: with none of the buffering of
timing-driven placement kept, the top's first placement missed the clock
on 19 endpoints, all from ``u_registers.dec_latency`` to
``u_error.line_output``, by up to 65.8 ps (run 024). Each cycle the read
index took the latency through its limit, then two subtractions and the
wrap before the 51-way read. The register block now stores the read
distance, the latency limited to ``DEC_LATENCY_LIMIT`` plus one, in the same
write and from the same reset as the latency itself (reset value 1), and
the read index takes one subtraction of it. The register that is read back
keeps the value written, and the distance always equals the limited
latency plus one, so the function at the ports is unchanged. The first
placement then misses by 21.4 ps, which the sizing after the tree closes.

No pipeline's depth, no part of the reset scheme and no port changes, so
the plan's design review was not repeated. The locked testbench passed
unchanged, with the sign-off command's lock, design, bench, coverage and
mutant groups (runs 024 and 026). The top's synthesized size before and
after the change is given in the table below, from the synthesis of
``build/syn/bourgeon_eq`` at four threads.

=============== ========== ========== ===========
RTL             Cells      Registers  Area (um2)
=============== ========== ========== ===========
Release 1.1     11,707     3,682      4,867.4
Read distance   11,461     3,688      4,858.7
=============== ========== ========== ===========

13.4 Changes of release 1.3
---------------------------

Two changes followed release 1.2. The package constant of the latency limit
is named ``DEC_LATENCY_LIMIT`` in the RTL, because the locked testbench
imports the package and its own, which also defines ``DEC_LATENCY_MAX``,
and a simulator refused the name that both gave (a failing test, run 027).
Both levels' synthesized netlists and layouts came out byte for byte as
before. The acquisition rule of section 5.4 was asked for as a change of
function; it is a functional ECO on release 1.2's routed top, with its own
review (design review, section 5) and plan (``eco.rst``), and the frozen
RTL stays as release 1.2 has it.

13.5 Changes of release 1.4
---------------------------

Release 1.3's rule acquired the first sector after every zone load whole,
so in ordinary zone traffic, where every sector follows a reload, no sector
tracked and no tap adapted. Release 1.4 bounds the forced acquisition to
the pull-in length of section 4.8 and leaves the reload of the row that the
last save wrote out of the rule (section 5.4). It is a second functional ECO,
on release 1.3's routed top, with its own review (design review, section
6) and plan (``eco_pullin.rst``). The RTL of releases 1.2 and 1.3 stays as
they have it.

13.6 Changes of release 1.5
---------------------------

Release 1.5 adds the 1 GHz speed grade of section 14, built from release
1.4's RTL. It changes no function, and no figure of the 900 MHz grade.

13.7 Changes of release 1.7
---------------------------

Releases 1.0 to 1.6 clamped ``D + 2 - shift`` to -509 to 511 in every cycle,
ahead of the carry, so a loaded DELAY of 510 or 511 became 509 in the first
cycle after the load and a ``D`` of -512 became -511. In release 1.7 the
partition's ``D`` follows section 4.4 exactly within its range, and only a
re-centre whose result would leave the range is clamped (section 4.3). The
partition is laid out anew at both grades, and every top places it; the
tops of releases 1.2 to 1.6 are built again from their own RTL and
scripts.

14. Speed grades
================

14.1 The 1 GHz grade
--------------------

The SoC's next recording head runs its read channel at 2.0 GS/s. Because
the block delivers two equalized samples a clock, that head needs
``clk_core`` at 1 GHz. Release 1.5 adds a 1 GHz speed grade of release
1.4's block for it. The grade keeps the ports, the registers and the
behaviour at the ports of the 900 MHz grade cycle for cycle. Since it also
keeps the outlines and the pin places, either grade drops into the same
place in the SoC floorplan.

The grade's RTL is that of release 1.4, the frozen sources with the patches
of releases 1.3 and 1.4 applied. Both levels are synthesized from it and
laid out anew for the shorter period, in the outlines of the 900 MHz grade
and with its floorplan, pin places, macro places and power grid. The grade
is not an ECO. Release 1.4's 900 MHz top is an ECO on release 1.3's routed
top, while the grade's top is placed and routed whole. The locked testbench
of release 1.4 is run on the grade unchanged.

14.2 Figures of the grades
--------------------------

Only the figures that follow from ``clk_core`` differ between the grades.
A port budget is the time taken outside the block, set as the port's input
or output delay, and both modes use the functional budgets. The 1 GHz
budgets keep the 900 MHz grade's share of the period: half of it at the ADC
inputs, 40% at the equalized output and the decisions, and 55% at every
partition port. The sequencer link keeps its budget, because ``clk_seq``
does not change. The crossing bound is the maximum delay set on the reset
pins, the synchronizer first stages and the FIFO entries (sections 7 and
8.1), and it is one core period in either grade. For static IR analysis the
macros' power is the 900 MHz figure scaled by the clock, 1.111 times, and
rounded up to 0.1 mW.

The figures of both grades are listed in the table below, with the clock
figures that they share.

=================================== ================ ================
Figure                              900 MHz grade    1 GHz grade
=================================== ================ ================
``clk_core`` period                 1,111 ps         1,000 ps
``clk_seq`` period                  2,500 ps         2,500 ps
Scan shift period, both clocks      10 ns            10 ns
Clock uncertainty, setup and hold   33 ps, 8 ps      33 ps, 8 ps
Top, ADC inputs (``adcR_*``)        555 ps           500 ps
Top, equalized output (``eq_*``)    445 ps           400 ps
Top, decision input (``dec_*``)     445 ps           400 ps
Top, link (``seq_*``), each way     1,125 ps         1,125 ps
Top, scan ports                     300 ps           300 ps
Partition, every port               611 ps           550 ps
Crossing bound                      1,111 ps         1,000 ps
Macro power, 1R1W 32x46             2.0 mW           2.3 mW
Macro power, 1R1W 64x64             3.0 mW           3.4 mW
Macro power, 64x256                 6.0 mW           6.7 mW
Equalized samples, two a clock      1.8 GS/s         2.0 GS/s
=================================== ================ ================

With the macro figures, each partition's three macros are taken at 8.0 mW
in place of 7.0 mW and the two table macros at 13.4 mW in place of 12.0 mW.

14.3 What the grade keeps
-------------------------

Everything else is common to both grades. The table below lists what the
1 GHz grade keeps and the section that defines it.

============================== ========================================== ==================
Item                           Kept                                       Section
============================== ========================================== ==================
Ports                          Every port, its name and its width         Interface
                                                                          datasheet, 2.1
                                                                          and 2.2
Registers                      Every register and its address             Interface
                                                                          datasheet, 3
Behaviour at the ports         Cycle for cycle that of release 1.4        4.13, 5.1, 5.2,
                                                                          5.4
Read path latency              13 cycles, buffer read data to ``eq_data`` 9
Phase-accumulator update       One cycle                                  4.4
Loop latencies                 As listed for the detector latency ``L``   9
Pull-in length, gap condition  2,048 cycles, more than 500 cycles         4.8, 5.4
Minimum reset length           16 ``clk_seq`` cycles                      8.2
Partition die                  80.082 x 90.720 um, goal 7,266 um2 (the    12.1, 13.2
                               locked goal of both grades; 12.1 gives the
                               earlier goal of 7,957 um2)
Top die                        353.970 x 198.180 um, goal 70,150 um2      12.2, 13.2
Pins                           Every pin and its place                    12.1, 12.2
Macros                         14 in all: two 1R1W 32x46 and one 1R1W     4.3, 4.12, 5.5,
                               64x64 in each partition, two 64x256 at the 12.1, 12.2
                               top, with their places and orientations
Power grid                     Layers, straps, pins and bumps             10.4, 12.1, 12.2
Static IR-drop limits          0.8% partition, 1.7% top                   10.4
Long-life grade                Derates and transition limits              10.3
Clock trunks                   M6-M7 at the top, M5-M6 in the partition   10.1, 10.3
Cell ceilings                  54,000 partition, 34,000 top               11.1
Routing layers                 M1-M6 partition, M1-M7 top, M8-M9 power    10.1 (clock),
                                                                          10.4 (power),
                                                                          the limits files
Throughput goal                Two equalized samples a clock              1
============================== ========================================== ==================

14.4 Names
----------

Each 1 GHz constraints file sets the figures of section 14.2 that differ
and then sources the 900 MHz file of the same level and mode. The two
grades therefore share every other line of the constraints, the crossings
file and the grade script included. The grade's sign-off configurations
have no ``[frozen]`` table, because its layout is built anew. The
constraints of each grade stand in ``constraints/``, and its
configurations and limits in ``signoff/``, as the table below lists.

========================== ============================ ================================
Item                       900 MHz grade                1 GHz grade
========================== ============================ ================================
Partition, functional mode ``reader.func.sdc``          ``reader_1ghz.func.sdc``
Partition, shift mode      ``reader.shift.sdc``         ``reader_1ghz.shift.sdc``
Top, functional mode       ``bourgeon_eq.func.sdc``     ``bourgeon_eq_1ghz.func.sdc``
Top, shift mode            ``bourgeon_eq.shift.sdc``    ``bourgeon_eq_1ghz.shift.sdc``
Partition configuration    ``reader.toml``              ``reader_1ghz.toml``
Top configuration          ``bourgeon_eq_pullin.toml``  ``bourgeon_eq_1ghz.toml``
Partition limits           ``reader.limits.toml``       ``reader_1ghz.limits.toml``
Top limits                 ``bourgeon_eq.limits.toml``  ``bourgeon_eq_1ghz.limits.toml``
========================== ============================ ================================

The 900 MHz top of release 1.4 is signed off by the configuration of its
ECO, ``bourgeon_eq_pullin``, which takes the limits of ``bourgeon_eq``.

15. Two-reader derivative
=========================

15.1 Description
----------------

A drive family with a two-reader head needs the block for two readers.
Release 1.6 adds the derivative ``bourgeon_eq_dual`` for it. It is release
1.4's block at two readers: the released reader partition is placed twice,
as ``u_reader0`` and ``u_reader1``, under a new top that sums two branches
into the one equalized stream of two samples a clock (1.8 GS/s) and
broadcasts the error to both partitions, with reader 0 as the reference
reader. After reset ``REF_SELECT`` selects reader 0, and, as in the
four-reader block, software sets reader 0's ``CONTROL`` reference flag
before the first sector. The zone table holds 64 zones of 256 bits, two
records of 128 bits, in one 64x256 single-port macro, so the derivative has
7 macros: four 1R1W 32x46 and two 1R1W 64x64 in the partitions and the
table.

The derivative is the same design in a second product configuration, not a
second design. Its top is derived from the released top's RTL by patches,
its partition is the released hard block, and the four-reader block is
built, released and signed off unchanged beside it.

The partition is not built again. The derivative takes the hard block of
release 1.4's 900 MHz grade, its RTL, netlist, abstract, GDS and timing
views, as they are. The top is new RTL, release 1.4's top at two readers,
and is synthesized and laid out in an outline of its own. The derivative
runs at the 900 MHz grade's clocks and port budgets, with the long-life
grade of section 10.3.

15.2 What changes
-----------------

The derivative changes the items of the table below. Every other rule of
sections 4 to 10 holds as written, read for two readers: where those
sections name four readers or partitions, readers 2 and 3, the four
branches or both words of a row, the derivative has readers 0 and 1, two
branches and word A alone.

=============================== ==============================================
Item                            Derivative
=============================== ==============================================
Readers                         Two, ``u_reader0`` and ``u_reader1``, with the
                                ports ``adc0_*`` and ``adc1_*``
Branch summer (5.1)             ``s(n) = b0(n) + b1(n)`` in 17 bits and
                                ``eq(n) = sat10((s(n) + 1) >>> 1)`` when
                                valid, else 0. ``eq_valid`` is set when both
                                branches are valid and ``eq_ta`` when either
                                has TA. The stages and their cycles are those
                                of section 5.1, with the two-way sum in place
                                of the four-way sum.
Error former (5.2)              The error register feeds both partitions
Reference broadcast (5.3)       ``CONTROL.REF_SELECT`` is one bit, ``[0]``,
                                selecting reader 0 or 1. Bit 1 of the
                                register is not stored and reads as 0.
Zone table (5.5)                64 rows of 256 bits in one macro, the word A
                                of every row. Reader ``R`` takes bits
                                ``[128R+127:128R]``. There is one written bit
                                a row, 64 in all.
Zone load (5.4)                 A row is loaded when its word A has been
                                written since ``rst_core_n`` was released.
                                The row is driven on both ``zone_state_in``
                                buses.
Save (5.4)                      The top takes both records and both
                                partitions' status, and the save is blocked
                                when either partition shows OVERFLOW or
                                UNDERFLOW. It writes word A of the loaded
                                zone's row.
Saved-row flag (5.4)            The table marks each write in the cycle after
                                it, with its source. The flag is set at the
                                end of a cycle that follows a save's write,
                                and cleared at the end of every ACQUIRE or
                                TRACK cycle and of every cycle that follows a
                                link write of word A to any row. A TABLE_WRITE
                                of word B is not a table write for this flag
                                or for the acquisition rule, and leaves the
                                flag as it was.
Word B                          TABLE_WRITE and TABLE_READ with ARG bit 6 set
                                name word B, which the derivative does not
                                have. Such a packet is parsed, checked and
                                counted as any other and executed in the
                                order of the commands. It waits for a free
                                table cycle as any link table access does,
                                and then never reaches the macro. A
                                TABLE_WRITE of word B writes nothing and marks
                                nothing. A TABLE_READ of
                                word B is answered in its place with the
                                command's header, ARG bit 7 clear, and 16
                                payload words of zero.
Absent readers                  Link register addresses 0x40 to 0x7F name the
                                registers of readers 2 and 3. A REG_WRITE to
                                them has no effect, and a REG_READ returns 0
                                after the same four cycles as a partition
                                read.
Scan                            12 chains. Chains ``4R`` to ``4R+3`` run
                                through reader ``R`` and chains 8 to 11
                                through the top's own registers.
Macros                          7: two 1R1W 32x46 and one 1R1W 64x64 in each
                                partition, one 64x256 at the top
Clock trunk (10.1)              A T of placed buffers on M6 and M7 from the
                                north-centre entry: the root midway between
                                the two partitions' clock pins, one driver
                                above each pin, two equal arms
Outline (12.2)                  174.258 x 163.620 um, set by two partitions,
                                one channel and a band that holds the table
                                macro with a routing slot under it. At 1.8:1
                                the partitions and the table would need a die
                                of 271 x 151 um, above the derivative's
                                locked area goal of 28,800 um2, so the outline
                                is 1.07:1.
Spare cells                     The top carries spare cells for changes in
                                the metal layers alone (the derivative's
                                plan, section 8). They have no function until
                                a metal ECO connects them, the one exception
                                to the rule that every cell serves the
                                function.
=============================== ==============================================

15.3 What it keeps
------------------

The derivative keeps the items of the table below from release 1.4.

=============================== ============================================ ===========
Item                            Kept                                         Section
=============================== ============================================ ===========
Reader partition                RTL, netlist, abstract, GDS and timing       4, 12.1
                                views of release 1.4's 900 MHz grade, byte
                                for byte
Read path latency               13 cycles from buffer read data to           9
                                ``eq_data``, against the limit of 14
Phase-accumulator update        One cycle                                    4.4
Decision latency                ``DEC_LATENCY`` 0 to 49, the error's cycles  5.2, 9
Loop latencies                  As listed for the detector latency ``L``     9
Acquisition rule                Pull-in length of 2,048 cycles, gap          4.8, 5.4
                                condition of more than 500 cycles, the
                                reload of the saved row left out
Sequencer link                  Packets, opcodes, check word, parser rules,  6, interface
                                responses, flow control and their latency    datasheet 4
Clock-domain crossing           Both FIFOs, synchronizers and resets         7, 8
Minimum reset length            16 ``clk_seq`` cycles                        8.2
Top registers                   Every address of 0x80 to 0x89 with its       Interface
                                fields, but for ``REF_SELECT``               datasheet 3.3
Clocks and budgets              900 MHz grade, its port budgets and          10, 14.2
                                uncertainty
Long-life grade                 Derates, transition limits, trunk layers     10.3
Routing layers                  M1-M7 at the top, M8-M9 for power            10.1, 10.4
Throughput                      Two equalized samples a clock                1
=============================== ============================================ ===========

15.4 Case limits at two readers
-------------------------------

Two readers average less noise than four, so the derivative's cases are
judged against limits of their own, derived from the reference model at two
readers before any run of the derivative's RTL. Each four-reader limit
divided by the model's highest figure under it gives that limit's margin.
The two-reader limit is the model's highest figure at two readers times the
same margin, rounded up to 0.1 of rms or 0.5% of gain. The four-reader
limits stay as they are. The figures are listed in the table below.

================================= ======== ======== ======== ======== ========
Figure                            Four-    Model,   Model,   Two-     Margin
                                  reader   four     two      reader
                                  limit    readers  readers  limit
================================= ======== ======== ======== ======== ========
Error rms of a judged sector      6.0      5.40     6.05     6.8      1.12
Error rms, zone cases, a sector   5.5      5.34     5.60     5.8      1.04
Error rms, mean of 50 sectors     5.5      4.46     4.70     5.8      1.23
Error rms after a zone switch     20.5     9.43     7.98     17.4     2.18
Gain band                         8%       4.9%     5.0%     8.5%     1.70
================================= ======== ======== ======== ======== ========

The other bands of the cases (taps, delay to the reference, the spread of
the zone cases, trends, slicer errors, the frequency moves of the step case
and the saved frequency of the reload check) keep their four-reader values,
which the two-reader model meets. The pull-in check of the cases runs at
two readers too. Its slowest pull-in is 631 cycles (``L`` = 49, -100 ppm,
a step of -0.49 bits), against 1,091 at four readers, so the pull-in length
of 2,048 cycles is 3.25 times the slowest, more than the check's factor of
1.5. The fitted share ``G`` is 0.0081 at ``L`` = 20 and 0.0078 at ``L`` =
49, against 0.0103 and 0.0091 at four readers, because the reference reader's
summed error holds one lagging follower in place of three.

15.5 Names
----------

The derivative's files are listed in the table below. Its RTL is a patch
set on release 1.4's patched copy of the sources, so the released levels'
RTL and patches stay as they are. The four-reader top's floorplan, pin,
macro, trunk and constraint files serve the derivative too: they count the
partitions, the table macros and the scan ports by query. That change
leaves every released level's database as it was, which
``make released-unchanged`` shows byte for byte on a rebuilt build (run
038), so make still rebuilds every released level from its scripts.

=========================== ==================================================
Item                        File
=========================== ==================================================
Top module                  ``bourgeon_eq_dual``
RTL, model and bench        ``dual/rtl.patch``, ``dual/model.patch`` and
                            ``dual/bench.patch`` on release 1.4's copy
Cases                       ``tests/cases/dual/``
Constraints                 ``constraints/bourgeon_eq.func.sdc`` and
                            ``bourgeon_eq.shift.sdc``, which find the scan
                            chains by query
Layout settings             ``flow/bourgeon_eq_dual/config.mk``
Sign-off configuration      ``signoff/bourgeon_eq_dual.toml``
Limits                      ``signoff/bourgeon_eq_dual.limits.toml``
Plan                        ``doc/dual.rst``
=========================== ==================================================
