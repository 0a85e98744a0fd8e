.. ===========================================================================
.. verification.rst
.. Verification plan, reference model and case files
.. ===========================================================================

=====================
Verification plan
=====================

1. Method
=========

The reference model (``model/``) is written from the specification. It is
bit-exact for the datapath and cycle-exact for the loops and the sequencer
in ``clk_core``, and it takes the link commands in their order, at the gaps
between data segments. The model also generates the stimulus, so every case
that compares the equalized stream is a set of files in ``tests/cases/``,
made by the model's generator and committed with it.

The self-checking testbench (``tb/``) drives the top level only. The
partitions are tested where they stand. A run either plays a case (ADC
streams, decisions and link script from the files, every output cycle
compared) or builds its own traffic from the specification (link framing,
resets and FIFO transfers).

2. Case files
=============

A case is a folder ``tests/cases/NAME/`` holding the five files listed
below, all read with ``$readmemh``. Core cycle 0 is the first ``clk_core``
cycle that begins with ``rst_core_n`` high after the bench's initial reset.

============ ========= ====================================================
File         Width     One line for
============ ========= ====================================================
meta.hex     32        Line 0: first data cycle ``C0``; line 1: number of
                       data cycles ``N``; line 2: flags (bit 0: measure
                       the throughput figure)
adc.hex      72        Core cycle ``C0 + i``: readers 3 to 0, each
                       ``{ta, valid, data[15:0]}``, reader 0 lowest
dec.hex      4         Core cycle ``C0 + i``: ``{0, dec_valid, dec_data}``
eq.hex       24        Core cycle ``C0 + i``: expected ``{2'b0, eq_ta,
                       eq_valid, eq_data[19:0]}``
script.hex   32        Link script, one entry a line (below)
============ ========= ====================================================

Outside the data cycles the bench drives the ADC inputs with zeros (erasures)
and ``dec_valid`` low, and expects ``eq_valid`` low and ``eq_data`` zero.

The script is read in order. Its entries are listed in the table below.

======== ==================================================================
[31:28]  Entry
======== ==================================================================
0x0      End of script
0x1      Wait until core cycle ``[27:0]``
0x2      Send link word ``[15:0]`` with ``seq_in_first`` = ``[16]``
0x3      Expect response word ``[15:0]`` with ``seq_out_first`` = ``[16]``
0x4      Wait until every sent word is accepted and every expected word
         has arrived
======== ==================================================================

Sent words leave one a ``clk_seq`` cycle as ``seq_in_ready`` allows. Expected
words are compared in order with the words that arrive on ``seq_out``, and a
word that arrives with none expected fails the run.

3. Runs
=======

The bench's runs are listed in the table below with the findings of the
design review that each covers.

==================== ============================================== ===========
Run                  Content                                        Covers
==================== ============================================== ===========
workload             Two back-to-back longest sectors at 128 beats  DR-1, DR-7
                     of skew and the largest offset; prints
                     ``FIGURE eq_samples_per_cycle``
skew0_ta             No skew, TA bursts and invalid beats
zones                Twenty tracking sectors with save and reload,  DR-2, SR-1
                     zone switch; the first sector after each
                     switch acquired throughout
saves                The zones case over forty sectors, 38 saves    DR-2
                     of one zone
window               Window on the last sample of a word with a     DR-3
                     step of three; random run at the largest
                     offset
gap                  Long idle gap between sectors; forced          DR-7
                     overflow
clamp                Reference reader acquiring with kp = 0 and
                     kf = 3, which drives ``delta`` into both of
                     its clamps; then a reference loaded at DELAY
                     510 and at 511, read back after the load and
                     after a SECTOR
table                Unwritten and half-written row loads; reset    DR-5, DR-6
                     in each cycle of a table write
link                 Good, malformed, cut and foreign packets;      DR-4
                     link reset at each word of a packet
resets               Each reset alone in mid-traffic, an access     DR-5
                     in the first cycle after it, minimum length
                     alone and together
fifo_reset           A reset in each cycle of a FIFO transfer
sequencer            Refusal, waits, cancels and settling of the    DR-5, RS-3,
                     sequencer; tap steps per usable error;         RS-4
                     counter windows and saturation
==================== ============================================== ===========

The bench plays ``saves`` for the RTL. The generator also runs the same
case over 244 sectors, ``saves_long``, in the model alone, and judges the
242 saves of zone 3 there. Every save must hold the gain within 8% of its
loaded value, every tap within 6 and the delay to the reference within 0.25
samples. Over the last 200 saves the least-squares slope of each of these
values must be at most a quarter of its band over the 200 saves, and the
mean of their last 50 saves must lie within a quarter of the band of the
mean of their first 50. A trend at the slope bound would take a value from its
loaded value to the edge of its band in 800 saves, four times the window.
The results of ``python3 model/generate_cases.py --check`` before and after
the change of the tap update (specification, section 13.1) are given in
the table below. Each figure is that of the reader and value nearest its
bound, or furthest past it.

========================== ===================== =====================
Figure of saves_long       Before (06a2727)      After
========================== ===================== =====================
Gain, largest change       372 (band 149)        97 (band 149)
Gain, slope a save         +0.224 (bound 0.216)  -0.026 (bound 0.186)
Gain, drift over 200       +35.4 (bound 43.1)    -5.0 (bound 37.2)
Taps, largest change       24 (band 6)           3 (band 6)
Taps, slope a save         +0.102 (bound 0.0075) +0.0009 (bound 0.0075)
Taps, drift over 200       +15.3 (bound 1.5)     +0.16 (bound 1.5)
Delay, largest change      0.147 (band 0.25)     0.142 (band 0.25)
Delay, drift over 200      -0.008 (bound 0.062)  -0.007 (bound 0.062)
Mean error rms, worst 50   4.75                  4.67
Result                     64 problems           passes
========================== ===================== =====================

After that change the ``zones`` case failed its error limit in one sector,
the third after the return to zone 3 (rms 5.66 against 5.5). The frequency
integrator had taken the phase steps that the sectors start with into
``f`` (specification, sections 4.4 and 4.8). The reload of zone 3 after the
switch started 0.38 bits off the bit grid, the reference's ``f`` rose from
450 to 854 units over that sector, and the sectors after it ran fast, so
that the failing sector ended 0.07 bits off the grid with an error rms of
7.0 in its last quarter. The cases now acquire with ``kf`` = 31, which
holds ``f``, and the first sector after a zone switch is acquired
throughout. The figures of
``python3 model/generate_cases.py --check`` before (commit cf8dc24) and
after (commit 18967e7) are given in the table below, with the sectors
numbered from 0 as the generator prints them.

================================ ===================== =====================
Figure                           Before                After
================================ ===================== =====================
zones, worst sector outside the  5.66 (sector 14)      5.27 (sector 4)
switch
zones, sector 14 by quarter      4.6, 4.5, 6.2, 7.0    4.5, 3.6, 4.4, 5.0
zones, reference f saved in      854, 531, 484         413, 418, 421
sectors 12 to 14
saves_long, sectors at 5.5 or    12 of 240 (6.15)      4 of 240 (5.74)
above (highest)
saves_long, mean by quarter      4.66, 3.88, 4.72,     4.92, 3.68, 4.40,
                                 4.97                  4.56
saves_long, mean of 50 sectors   4.67                  4.48
saves_long, reference f saved    382 (148 to 482)      356 (158 to 450)
saves_long, gain change          97 (band 149)         112 (band 186)
saves_long, gain slope a save    -0.026 (bound 0.186)  -0.051 (bound 0.186)
saves_long, taps change, drift   3, +0.16              3, -0.14
saves_long, delay change         0.142 (band 0.25)     0.133 (band 0.25)
Result                           1 problem             passes
================================ ===================== =====================

The offset of the cases is 210 units, and an ``f`` that carried the whole
step of each 424-cycle gap would be 432 units. Two other remedies were
tried in the reference model and not taken. Holding the reference's ``f``
at 210 units in acquisition and tracking put 16 of the 240 sectors of
``saves_long`` at 5.5 or above, with a mean of 6.66 in the first quarter.
Carrying the phase over each gap by ``f`` times its length gave sectors of
3.1 to 4.0 before the first zone switch, but after it the loop locked at an
``f`` near -900 units, with an error rms of 14 to 28 in every later
sector. Single sectors still scatter, so the limit of 5.5 on each sector of
``zones`` holds with a margin of 0.23.

Every run also checks the outputs in every cycle, whether or not they carry
a beat or a word. ``eq_data`` must be zero while ``eq_valid`` is low. While
``seq_out_valid`` is low, ``seq_out_first`` must be low and ``seq_out_data``
must hold the last word sent, or zero after a reset (interface datasheet,
section 4.3).

4. Mutants that no test reaches
===============================

The sign-off command's mutant check leaves the survivors in the table
below, from the function runs of both levels on the bench of this section.
Each drops the reset of one pipeline register. Every reset pin must be held
low for at least 16 ``clk_seq`` cycles (specification, section 8.2), which
is 36 ``clk_core`` cycles, and the synchronizers keep the top's and each
partition's internal reset asserted for at least 35 cycles in a row. The
input of each listed register comes from a register cleared by the same
reset, so it is zero from the second reset cycle on, and the register that
reads it is cleared too. The mutant can differ only in a reset of exactly
one cycle, which the interface does not allow. The check's own proof allows
any reset pattern, so it cannot set these aside.

The survivors and the registers on either side of each are listed below.

============================== ================================= ====================
Register without its reset     Its input                         Its reader
============================== ================================= ====================
``sample_product_q``           interpolant weights and window    ``sample0``,
(interpolator)                 samples                           ``sample1``
``low_product_q`` (gain)       ``sample0``, ``sample1`` and the  ``lane0``, ``lane1``
                               gain, which resets to zero
``ta_q[1]``, ``valid_q[1]``    ``ta_q[0]``, ``valid_q[0]``       ``branch_ta``,
(FIR)                                                            ``branch_valid``
``read_real_q`` (buffer)       fill complete and no fault hold;  window registers
                               the fill count restarts at zero
``east_ta`` (summer)           ``round_ta``                      ``eq_ta``
============================== ================================= ====================

5. Runs of release 1.3
======================

Release 1.3's acquisition rule (specification 5.4) is an ECO on release
1.2's routed top, and its bench is a patched copy of this one
(``eco/bench.patch``, applied by ``make eco-source``). The copy keeps
every check of the locked bench. Its changes are listed below.

- A case run may name several cases (``+case=A,B,C``). They are played in
  turn, each from the bench's initial reset and its own core cycle 0, and
  the run fails if any of them fails, naming it. The sign-off command allows
  twelve runs, and the ECO needs fourteen, so ``clamp`` and the two new cases
  share one run. Each case's port trace inside that run was compared with its
  run alone and found equal in both simulators.
- The ``sequencer`` run gives each tested sector a sector of its own lengths
  before it, so that the tested sector runs as programmed after the one
  that the rule acquires whole, and keeps its tap-update counts. It then
  runs the acquisition checks below from a clean reset; they also run alone
  as ``+test=acquisition``.
- The acquisition checks poll ``STATUS`` over the link through each sector:
  the first sector after a load shows ACQUIRE alone and updates no tap, the
  next one tracks with every update, a gap of 2,100 cycles runs as
  programmed and one of 2,800 is acquired whole, zero-length sectors use up
  nothing, a refused load changes nothing, and a SECTOR in ARMED carries the
  rule over. Each reset is applied within a forced sector or in ARMED:
  ``rst_core_n`` alone (then a SECTOR in the first cycle after it is
  refused), ``rst_seq_n`` alone (the sector stays forced) and both together
  at their minimum length.

The cases of release 1.3 are made by the patched model in
``tests/cases/eco`` (their README). Six of release 1.2's cases break the
rule and change; ``clamp`` keeps it and is unchanged bit for bit. The two new
cases are ``whole_sector``, in which release 1.2's software breaks the rule
after a load and after a long gap, and ``whole_edges``, with gaps of exactly
2,500 and 2,501 cycles and every other edge of the rule. The copy's runs are
listed in the table below with the findings of the ECO's review that each
covers (design review, section 5).

======================================= ============================================== ===========
Run                                     Content                                        Covers
======================================= ============================================== ===========
eco/workload, eco/skew0_ta, eco/zones,  Release 1.2's cases under the rule             ECO-11
eco/saves, eco/window, eco/gap
clamp, eco/whole_sector,                The unchanged case, the rule broken by the     ECO-1, ECO-2
eco/whole_edges                         software, and the rule's edges
table, link, resets, fifo_reset         As in release 1.2
sequencer                               Release 1.2's checks under the rule, then the  ECO-2, ECO-9,
                                        acquisition checks                             ECO-12
======================================= ============================================== ===========

The new cases and the sequencer run fail on release 1.2's RTL, the cases
at ``eco/whole_sector``'s first forced sector and the sequencer run at the
first tested sector's tap counts (run 028). The patched generator's own
check (``make eco-check-vectors``) judges every case of release 1.3 as this
plan judges release 1.2's. It fails in one place: the sector of 20,000
cycles in ``eco/window``, after the load of zone 2 at 100 ppm with records
that carry no frequency, is acquired whole with ``f`` held and reaches an
error rms of 6.61 against the limit of 6.0, with no slicer error. Release
1.2 tracked that sector and learned ``f``. The limit stays, and the miss
stands as an open item. In ``eco/zones`` and ``eco/saves`` every sector
follows a reload, so under the rule none tracks and no tap adapts; both
meet their limits.

6. Runs of release 1.4
======================

Release 1.4's bench is a patched copy of release 1.3's
(``eco/pullin/bench.patch``, applied after release 1.3's patches by ``make
pullin-source``), and its cases are made by the twice-patched model in
``tests/cases/pullin`` (cases README, "Release 1.4 cases"). ``workload`` and
``clamp`` keep release 1.2's files. The copy's twelve runs are listed in the
table below with the findings of release 1.4's review that each covers
(design review, section 6).

======================================= ============================================== ===========
Run                                     Content                                        Covers
======================================= ============================================== ===========
workload, pullin/zones, pullin/saves,   Earlier cases under the rule; the zone cases'  PL-1
pullin/window                           save judgments count tracking sectors only
pullin/skew0_ta, pullin/step            Half-bit steps after a zone switch and after   PL-4
                                        a long gap, pulled in
pullin/gap, pullin/edges                The pull-in length's and the gap's edges,      PL-1, PL-3,
                                        reloads with and without the saved-row flag    PL-6
clamp, pullin/whole_sector,             Release 1.3's edge cases under release 1.4
pullin/whole_edges
table, link, resets, fifo_reset         As in release 1.2
sequencer                               Release 1.3's checks, then the part pull_in    PL-1, PL-3,
                                                                                       PL-6
======================================= ============================================== ===========

The part ``pull_in`` of the sequencer run (also ``+test=pull_in``) feeds
constant samples, with which every tracking cycle moves the free taps by
two, so the taps give the cycle of the change from ACQUIRE to TRACK. It
checks an ``ACQ_LENGTH`` of 2,047, 2,048 and 2,049 under the rule and 2,047
without it, sectors of 2,047 to 2,049 cycles after a load, and gaps of
exactly 500 and 501 cycles between two sectors that begin on the first
valid beat after erased pins. It covers the reload of the saved row (also
in ARMED), the reloads that set the rule (after a link-written word of
another row or of the same row, after a sector without save, after a load
of another zone) and ``rst_seq_n`` and ``rst_core_n`` alone within a pull-in.
Release 1.3's acquisition checks run with gaps of about 300 and more than
700 cycles.

No port shows the reset of the rule's three registers. After
``rst_core_n`` a SECTOR is refused until a zone load, the load needs a row
written from the link, which clears the saved-row flag, the load sets the
zone-load flag and the first sector clears the gap count. The copy's
four-state reset check (``make pullin-xcheck``) therefore reads the three
registers by name after each reset. A copy of the RTL without their reset
passes every bench run and fails this check, because the registers stay
unknown. The check rests on the four-state simulator and on hierarchical
names, and sign-off's two-state mutants cannot show it.

The runs fail where release 1.4 differs from the earlier releases. The
case ``pullin/step`` fails on release 1.2's RTL at core cycle 2,930 and on
release 1.3's at core cycle 4,910, and the sequencer run fails on release
1.3's RTL (an ``ACQ_LENGTH`` of 2,049 after a load polls ACQUIRE alone) and
on release 1.2's (130 failures in ``pull_in``, a one-cycle shift among
them). Fourteen hand mutants of the changed module (the zone comparison,
each clear of the saved-row flag, release 1.3's load rule, pull-in lengths
of 2,047 and 2,049, the pull-in without the rule, the gap constant at 498
and 500, the begin-cycle exclusion, the count cleared in SETTLE) fail at
least one run. One, ``<=`` for ``<`` in the length's comparison, is
equivalent, since the raised value equals the bound. One survives: a copy that compares the
register's old value instead of the value that it takes in the cycle in
which a SECTOR is accepted differs only when the rule begins in that very
cycle with an ``ACQ_LENGTH`` above 2,048, which the bench cannot place
through the link. The twice-patched generator's check (``make
pullin-check-vectors``) judges every case of release 1.4 and runs the
pull-in and reload checks.

7. Runs of the 1 GHz grade
==========================

The 1 GHz grade of release 1.5 is release 1.4's RTL, so its function is
verified by release 1.4's bench, cases and model, run unchanged on the
grade's copy of the sources (``build/grade_1ghz/src``, made by ``make
grade-source``) at the grade's clock of 1.000 ns:

- the sign-off command's bench, mutant and coverage checks of
  ``reader_1ghz`` and ``bourgeon_eq_1ghz``, each with release 1.4's twelve
  bench runs (the partition is tested through the top's bench, so its
  design file takes the top's list); with release 1.2's list, four runs
  of the partition failed in the grade's first sign-off, as they must,
  since their cases follow release 1.2's rule (run 034);
- its gate-level check, which runs every bench run on the grade's
  synthesized and routed netlists, so that the throughput figure ``FIGURE
  eq_samples_per_cycle 2`` comes from the workload run on the RTL and on
  both netlists;
- release 1.4's four-state reset check on the grade's copy (``make
  grade-xcheck``), which also reads the acquisition rule's registers;
- the equivalence tool on the grade's routed partition and top against the
  grade's RTL (``make equivalence-grade-reader`` and
  ``equivalence-grade-top``, both EQUIVALENT in run 034); the grade's top
  against release 1.3's RTL is not proved equal (``make
  equivalence-grade-bad``, INCONCLUSIVE, as a bad input must be).

No new case, mutant or hand mutant was written for the grade: with the RTL
unchanged, release 1.4's stand. The grade changes no port cycle, which the
bench compares cycle for cycle against the model.

8. Runs of the two-reader derivative
====================================

The derivative's bench (``dual/bench.patch``) was written from section 15
of the specification, datasheet 2.5 and the derivative's rows of datasheet
6, by an engineer who did not write the derivative's RTL and did not read
it. It is release 1.4's bench brought to ``bourgeon_eq_dual`` on a copy of
the sources (``make dual-source``); the locked bench and the earlier
patches stay as they are. Its twelve runs are release 1.4's at two readers,
on the derivative's cases in ``tests/cases/dual/``, which the reference
model writes at two readers (``--readers 2``) and judges against the
limits of specification 15.4. The runs are listed in the table below.

=================================== ============================================== ================
Run                                 Content                                        Specification
=================================== ============================================== ================
``dual/workload``                   Two sectors of 32,768 cycles at the largest    1, 5.1, 9, 15.2
                                    skew and offset, every ``eq`` cycle compared
                                    with the model; prints ``FIGURE
                                    eq_samples_per_cycle``, the power workload
``dual/skew0_ta``, ``dual/step``    No skew, TA bursts, erasures; half-bit steps   4.3, 4.8, 5.4
                                    pulled in
``dual/zones``, ``dual/saves``      Twenty and forty sectors with save and         4.8, 5.4, 15.2
                                    reload, a zone switch, the saved-row flag
``dual/window``                     Steps of three at both ends of the delay       4.3, 4.4
                                    range in reader 1, a 20,000-cycle sector
``dual/gap``, ``dual/edges``        Long gap, overflow and blocked save; the       4.3, 5.4
                                    edges of the pull-in length, gap and reload
                                    exception
``dual/clamp``, ``whole_sector``,   Clamps of ``delta``; release 1.3's rule edges  4.4, 5.4
``whole_edges``                     under release 1.4's rule
``table``                           Word A only: word-B writes store and mark      5.5, 15.2,
                                    nothing, word-B reads answer zero with ARG     datasheet 2.5, 6
                                    bit 7 clear, a reset in every cycle of a word
                                    A and a word B write
``link``                            Release 1.4's link checks; word-B packets      Datasheet 2.5,
                                    checked and counted; every address 0x40 to     3, 4
                                    0x7F written and read as 0 in its place;
                                    CONTROL bit 1 not stored
``resets``                          Each reset alone in mid-traffic with an        8.1, 8.2,
                                    access in the first cycle after it, and both   datasheet 5
                                    at their minimum length, alone and together,
                                    at a random point of random traffic
``fifo_reset``                      A reset of each domain at each offset of a     7, 8.1
                                    transfer between the clocks
``sequencer``                       Release 1.4's sequencer, acquisition and       4.2 to 4.9, 5.3,
                                    pull-in checks at two readers; a word-B write  5.4, 15.2,
                                    leaves the saved-row flag set; a save and a    datasheet 6
                                    link write of the saved row about one cycle
                                    apart; REF_SELECT bit 0 alone picks the
                                    reference lane; exact loop latencies
=================================== ============================================== ================

The sign-off command's function groups on the derivative's RTL gave the
figures of the table below (the bench engineer's runs on the final patch,
four threads).

=============================== ===============================================
Check                           Result
=============================== ===============================================
Bench                           12 runs pass; ``FIGURE eq_samples_per_cycle
                                2.0000`` from the workload
Mutants, default draw           30 of 30 over all modules, 17 of 20 in control
Mutants, draws 2 and 3          29 of 30 and 20 of 20; 26 of 30 and 18 of 20
Coverage                        Lines 98.1%, branches 97.3%
=============================== ===============================================

A first draw 3 left 25 of 30 (below the bar of 85%); its two reachable
survivors and three of draw 2 got new tests, which now catch them. The
survivors left are registers that lose their reset for a single cycle,
which the minimum reset length of 16 link cycles rules out, counts of the
response FIFO that no port shows, and the window samples of erased beats.
Two rest on reading, not proof: a slope-weight bit taken as equivalent from
its expression, and the extension clock gate's enable, which a new test of
the extension's clear at a zone load did not catch.

The project's own checks run on the derivative's copy and layout too: the
four-state reset check (``make dual-xcheck``; its bad input, the fill count
without its reset, fails), scan shift through all twelve chains, and the
equivalence tool on the routed netlist against the derivative's RTL
(``make equivalence-dual``, EQUIVALENT; its bad input, the summer without
its rounding bias, is NOT-EQUIVALENT with a counterexample). The spare
flops are registers without a counterpart in the RTL, which the tool takes
as free and unobserved with ``scan_en`` held at 0.

9. Delay update of the partition
================================

The bench ``tb/phase/reader_phase_tb.sv`` (``make phase-check``) drives one
reader's phase and delay unit alone and compares ``D``, the DELAY field, the
read pointer and the overflow and underflow bits in every cycle with
sections 4.3 and 4.4 of the specification, taking the carry from the unit.
It loads 509 to 511 and holds them through hold cycles and a re-centre of
zero, takes a load of 0 down to -512 with re-centres of 127 and holds it
there, and then runs 40,000 cycles of random loads, re-centres and loop
traffic. The run fails if ``D`` never stands at 511, 510 or -512, if no
result is clamped at either end of the range, or if no carry of 1 or 3
occurs. Its bad input (``make phase-check-bad``) is the update of releases
1.0 to 1.6, which clamped ``D + 2 - shift`` to -509 to 511 ahead of the
carry: the run reports 24,163 mismatches, the first a ``D`` of 509 for 510.
The case ``clamp`` shows the same fault at the top: on the unmended RTL its
DELAY reads give 0x01FD for a loaded 510 and 511, and reader 1 reads 101
after the SECTOR.

