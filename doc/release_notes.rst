.. ===========================================================================
.. release_notes.rst
.. Releases 1.8, 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 of Bourgeon-EQ
.. ===========================================================================

==========================
Bourgeon-EQ release notes
==========================

Release 1.8
===========

1.8.1 Release
-------------

Release 1.8 moves the clock drop buffers of the 900 MHz four-reader tops,
release 1.2's top and the ECO tops of releases 1.3 and 1.4 built on it,
onto the clock H's bar (specification, section 10.1). With the buffers
just above the partitions' clock pins, the inputs of reader 2's and reader
3's reached 51.0 and 50.4 ps at SS with sign-off's parasitics, over the
grade's 50 ps clock limit; they now read 29.5 and 29.4 ps. The flat timing
check, which stands in for that limit, now reads every level's layout
extracted with the vias' resistance, as sign-off extracts it.

Release 1.8's layout is run 043's, from a clean clone. Release 1.2's top
was laid out again and the ECOs of releases 1.3 and 1.4 ran on it, and
``signoff run --release`` gave SIGNOFF PASS at the partition and those
three tops against the figures of ``runs/signoff.csv``. The partition at
the 1 GHz grade, the 1 GHz grade's top and the two-reader derivative came
out with release 1.7's DEF and netlists, and their release runs of run 042
stand. Every project check of ``make signoff`` passed, on a second build
with the same DEFs, and ``make handoff`` wrote every hand-off view of the
signed-off build (run record 043).

1.8.2 Changes since 1.7
-----------------------

- Layout: ``TOP_CLOCK_DROP`` sets the height of the clock H's drop buffers
  above the partitions' clock pins. At 900 MHz it is 30 um, on the bar, so
  that each arm is its 45 um run across and each buffer drives the 30 um
  drop to its pin; at the 1 GHz grade and at the derivative it is 1 um, as
  before.
- Checks: flat timing reads the delivered DEF of each level extracted again
  with the platform's via resistances on the cut layers
  (``scripts/check_parasitics.tcl``). The flow's extraction counts no via
  resistance, and read the top's clock pins up to 10% faster than sign-off.
  On release 1.7's top the check now fails at reader 2's and reader 3's
  drop buffers (51.0 ps), as it must.
- Sign-off: release 1.4's frozen exceptions name the buffer that its ECO
  script removes from the rebuilt release 1.3 top, ``load_slew43644``.

1.8.3 Figures
-------------

The figures of the configurations signed off in run 043 are listed in the
table below against run 042's. Setup is at SS with the grade's derates;
hold is the worst of every mode and corner. Power rests on the macros'
typical views and is an estimate. The worst clock pin at SS is the flat
timing check's, with the vias' resistance; in run 042 the check read the
flow's extraction, which gave 49.0 ps at reader 2's drop buffer where
sign-off's parasitics give 51.0 ps.

=================== ===================== ================= ==================== =================
Configuration       Setup (042, 043)      Hold (042, 043)   Power (042, 043)     Worst clock pin
=================== ===================== ================= ==================== =================
reader              +36.7, +36.7 ps       +10.1, +10.1 ps   31.55, 31.55 mW      42.0 ps (043)
bourgeon_eq         +119.9, +134.4 ps     +6.8, +7.6 ps     148.37, 148.38 mW    49.1 ps (043)
bourgeon_eq_eco     +118.2, +134.5 ps     +6.8, +7.6 ps     148.37, 148.37 mW    49.1 ps (043)
bourgeon_eq_pullin  +117.4, +105.6 ps     +6.8, +7.5 ps     148.39, 148.40 mW    49.1 ps (043)
=================== ===================== ================= ==================== =================

Release 1.4's worst setup path at SS is the ECO's own, from
``u_command.state[2]`` to ``u_sequencer.sector_acq_length[11]``. The
three tops place 18,767,
18,860 and 18,878 cells (18,641, 18,734 and 18,753 in run 042). Release
1.4's ECO added 95 cells, removed 77 and moved none, and routed 240 nets
again, against the plan's 98, 77, 0 and 312. Flat timing across the
hierarchy, now with the vias' resistance, gives +36.7 ps setup and +21.9 /
+7.5 ps hold (SS / FF) at release 1.4's top. The SLVT share of all cells
is 5.43% at release 1.4's top (5.42% at release 1.2's). Every figure of
``runs/signoff.csv`` was met within the record check's bounds, so none was
recorded again.

1.8.4 Runs
----------

======= ======================================================================
Run     Content
======= ======================================================================
043     the drop buffers' transitions found with sign-off's parasitics and
        the flow's; the drop buffers moved; flat timing with the vias'
        resistance; a clean clone laid out, ``signoff run --release`` on the
        partition and the three 900 MHz tops; the project checks; ``make
        handoff``; the clock-transition row tried again on release 1.2's top
======= ======================================================================

1.8.5 Open items
----------------

- ``clock_transition_ss`` (tool): the sign-off command's electrical check
  judges clock pins at SS against the 90 ps data limit; tried again in run
  043 on release 1.2's top with a 20 ps clock-path limit, it passed every
  pin. The flat timing check's clock-transition item stands in.

1.8.6 Known weaknesses
----------------------

- The worst clock pin of the 900 MHz four-reader tops is 49.1 ps at SS,
  0.9 ps inside the limit, at ``clkbuf_leaf_33_clk_core/A``, and the
  bar ends' inputs read 46.4 ps. The 1 GHz grade's top keeps its drop
  buffers at the pins and reaches 48.8 ps at reader 2's, 1.2 ps inside.
- The routed stage sizes clock drivers on the flow's own extraction, which
  counts no via resistance and reads the top's clock pins up to 10% low
  (``clkbuf_leaf_33_clk_core/A``: 44.6 ps against 49.1 ps), so it does not
  see a clock pin that lies over the limit by sign-off's parasitics only.
  The flat timing check sees it.
- The hand-off SPEF is still the flow's extraction, without via
  resistance (integration notes, section 2.3).
- The other weaknesses of release 1.7 (section 1.7.6) stand, but for the
  clock pin at reader 2's drop buffer at the four-reader tops, which is
  mended; release 1.4's clock-pin check is now held to release 1.2's
  49.1 ps.

Release 1.7
===========

1.7.1 Release
-------------

Release 1.7 mends the reader partition's delay update (specification,
sections 4.3, 4.4 and 13.7) and lays out again every level that holds the
partition: the partition at both grades, the tops of releases 1.2, 1.3 and
1.4, the 1 GHz grade's top and the two-reader derivative. The tops keep
their own RTL, scripts and ECO stages. The routed stage also holds a clock
trunk net's track change under a strap pair on the trunk layers, which
moved one trunk net of release 1.2's top off M5 (section 1.7.2).

Release 1.7's layout is run 042's, from a clean clone. ``signoff run
--release`` gave SIGNOFF PASS at all seven configurations against the
figures that run 041 recorded in ``runs/signoff.csv``, every project check
of ``make signoff`` passed, and ``make handoff`` wrote every hand-off view
of that layout and read back its Liberty views and constraints (run
records 041 and 042).

1.7.2 Changes since 1.6
-----------------------

- RTL: the partition formed ``D + 2 - shift`` and clamped it to -509 to 511
  in every cycle, ahead of the carry, so a loaded DELAY of 510 or 511 read
  back as 509 and a SECTOR behind such a reference shifted every other
  reader by one sample; a ``D`` of -512 became -511. ``D`` now follows
  ``D + 2 - carry - shift`` exactly within -512 to 511, and only a result
  outside that range (a re-centre) is clamped to its nearer end. The next
  ``D`` is formed for each carry and the carry selects one, so the carry
  stays off the phase path.
- Tests: the case ``clamp`` now also loads a reference at DELAY 510 and at
  511 and reads the DELAYs back after the load and after a SECTOR, in every
  four-reader bench and at two readers (``dual/clamp``); on the unmended
  RTL the run fails. The reference model keeps ``D`` in its range as the
  specification gives it. A bench of the partition's delay update alone
  (``make phase-check``) reaches both ends of the range, and its planted
  fault, the old update, fails (verification plan, section 9). CI runs
  both.
- Specification and datasheet: ``D``'s width, sign and range ends, the
  fill count of the read cycle, the re-centre shift in ``P'`` and ``D'``
  (specification 4.3, 4.4), the command latency bound and the wait of
  ZONE_LOAD and SECTOR in ARMED (datasheet 4.2, specification 5.4), the fall
  of ``seq_in_ready`` after ``rst_core_n`` (third to fifth ``clk_seq``
  edge), the ADC pins that drive the partitions directly, unused top
  addresses, unlisted bits and ARG bits, a packet completed as
  ``rst_seq_n`` is asserted, and the order of reads behind a ZONE_LOAD
  (datasheet 2.2, 3, 4.1, 4.4, 5, 6).
- Layout: under a strap pair of a trunk layer (the top's M7 pairs, 1.18 um
  wide) that layer has no free track, so a trunk run that changes tracks
  there can step only on the layer below. The routed stage's landing step
  (``flow/scripts/clock_trunk_landing.tcl``) now blocks such a step, a
  stretch on the layer just below the trunk between two vias up to it,
  across the straps over it, and routes the net again (specification
  10.1). At release 1.2's top this moved ``clknet_0__05065_``'s step from
  M5 to M7; no other level has such a step, and their layouts are
  unchanged.
- Build: ``make layout`` and ``make handoff`` leave a GDS whose layout did
  not change as it is; they merged every level's GDS again with new time
  stamps before.
- Sign-off: release 1.4's frozen exceptions name what its ECO script does
  to the rebuilt release 1.3 top, and its clock-pin check reads release
  1.2's worst clock pin from the same build. ``make signoff`` takes
  ``SIGNOFF_FLAGS`` for every whole sign-off run.

1.7.3 Figures
-------------

The figures of every configuration in run 042 are listed in the table
below against run 040's. Run 041's figures are the same but for release
1.4's top's setup (+117.5 ps) and the tops' wire, 17 um longer. Setup is
at SS with the grade's derates; hold is the worst of every mode and
corner. Power and IR drop rest on the macros' typical views and are
estimates.

=================== ===================== ================= ==================== ===============
Configuration       Setup (040, 042)      Hold (040, 042)   Power (040, 042)     Placed cells
=================== ===================== ================= ==================== ===============
reader              +35.2, +36.7 ps       +11.1, +10.1 ps   31.68, 31.55 mW      21,451, 21,102
bourgeon_eq         +153.5, +119.9 ps     +7.9, +6.8 ps     148.77, 148.37 mW    18,434, 18,641
bourgeon_eq_eco     +151.4, +118.2 ps     +7.9, +6.8 ps     148.76, 148.37 mW    18,525, 18,734
bourgeon_eq_pullin  +151.3, +117.4 ps     +7.9, +6.8 ps     148.79, 148.39 mW    18,538, 18,753
reader_1ghz         +35.1, +30.0 ps       +11.2, +11.2 ps   35.50, 35.55 mW      22,034, 22,277
bourgeon_eq_1ghz    +122.3, +97.3 ps      +7.0, +8.3 ps     166.79, 167.09 mW    18,547, 19,603
bourgeon_eq_dual    +192.8, +181.0 ps     +6.6, +7.3 ps     75.40, 75.22 mW      12,321, 12,026
=================== ===================== ================= ==================== ===============

The partition's synthesis gives 17,491 cells against 17,679 (18,681
against 18,484 at 1 GHz). Its routed utilization is 51.9% (53.3% at 1
GHz). Release 1.4's ECO on the rebuilt release 1.3 top added 96 cells,
removed 77 and moved none, and routed 244 nets again, against the plan's
98, 77, 0 and 312. Its top power is 0.02% over release 1.3's in the same
run.

Flat timing across the hierarchy gives +30.8 ps setup and +22.2 / +8.2 ps
hold (SS / FF) at each four-reader top of 900 MHz, +25.4 ps and +17.6 /
+8.8 ps at the 1 GHz top, and +30.8 ps and +19.3 / +6.4 ps at the derivative. The worst
clock pin at SS is 49.0 ps at the four-reader tops (reader 2's clock drop
buffer, release 1.2's own pin), 45.9 ps at the 1 GHz top and 44.3 ps at
the derivative. The SLVT share of all cells is 5.34% at release 1.4's top
(5.35% at release 1.2's; 11.76% at 1 GHz). The clock-layer check finds no
trunk net below its layers at any level.

1.7.4 Runs
----------

======= ======================================================================
Run     Content
======= ======================================================================
041     ``make signoff`` with ``--record`` from a clean clone; release 1.4's
        configuration brought to the rebuilt top and the sign-off continued
        on the same build; ``signoff run --release`` on each configuration
042     the clock trunk step found and mended in the routed stage, tried on
        a copy of run 041's build; a clean clone laid out, ``signoff run
        --release`` on each configuration, the project checks, ``make
        handoff``; the clock-transition row tried again on release 1.2's
        top
======= ======================================================================

1.7.5 Open items
----------------

- ``clock_transition_ss`` (tool): the sign-off command's electrical check
  judges clock pins at SS against the 90 ps data limit; tried again in run
  042 on release 1.2's top with a 20 ps clock-path limit, it passed every
  pin. The flat timing check's clock-transition item stands in.

1.7.6 Known weaknesses
----------------------

- The step blocks of the routed stage take only a step on the layer just
  below the trunk between two vias up to the trunk layer. A low stretch
  of another shape away from the pins (a run two layers down, say) gets
  the landing blocks, which were drawn for stretches beside a pin; the
  clock-layer check would fail on it. No planted layout exercises the step
  blocks: they were seen to act on the one step of release 1.2's top.
- ``runs/signoff.csv`` holds run 041's figures. Run 042's lie within the
  record check's bounds of them and were not recorded again.
- The comparison of the hand-off views with the sign-off reports' inputs
  (run record 042) was made by a short script outside the repository, not
  by a project check.
- The worst clock pin of the four-reader tops is 49.0 ps at SS, 1.0 ps
  inside the 50 ps limit, at reader 2's clock drop buffer in release 1.2's
  top. Release 1.4's clock-pin check is held to it, since its limit is
  release 1.2's worst in the same build; in runs 026 to 040 that was
  47.3 ps.
- The four-reader tops' setup slack at SS fell from +153.5 ps to +119.9 ps
  (release 1.2) with the new partition views, and the top's hold at FF is
  +6.8 ps.
- A read of ZONE, STATUS or a partition's STATUS right behind a ZONE_LOAD
  in the command FIFO returns the values from before the load (datasheet 6,
  seen in simulation); the RTL was not changed.
- The command latency bound of datasheet 4.2 (10 ``clk_core`` cycles) was
  counted from the RTL and seen in one simulation at each grade (at most
  8.2 and 8.5 cycles); no bench check holds it. The fall of
  ``seq_in_ready`` at the third to fifth ``clk_seq`` edge assumes that
  neither synchronizer misses an edge.
- The low end of ``D`` (-512) is reached only in the delay update bench of
  the partition alone; at the top it needs a reference that moves by 127
  samples in each of four sectors.
- The frozen exceptions of release 1.4's configuration name instances of
  the routed release 1.3 top (a buffer and a moved flop), which a new
  layout renames.
- Carried over from release 1.6: the derivative's case ``dual/clamp``
  passes with no margin (10 clamps against the least of 10); two mutant
  survivors of the derivative's extra draws rest on reading; the shift
  mode's crossing to the table's staging clock gate in the derivative is
  listed as ``other`` without analysis; spare cells are dont_touch;
  ``scripts/bump_points.py`` gives the four-reader top 9 extra points; the
  router's spacing markers between the M8 straps; repeated code across the
  derivative's and the four-reader top's settings and scripts.

Release 1.6
===========

1.6.1 Release
-------------

Release 1.6 adds the two-reader derivative ``bourgeon_eq_dual`` of release
1.4's block (specification, section 15), signed off at 900 MHz in its own
configuration with the locked limits of the derivative, beside the six
released configurations, which build and sign off unchanged.

Run 040 took a clean checkout of commit 7fcd9fc through ``make signoff``
(every level's layout, seven configurations and every project check, 141
minutes), ran the sign-off command with ``--release`` on each
configuration, each in its own folder and one at a time, then ``make
handoff`` on the same build, and compared the released levels' views with
run 037's build (``make released-unchanged``). Every configuration gave
SIGNOFF PASS, the release bars included, every project check passed, the
32 compared views equal run 037's byte for byte, and the derivative's
delivered DEF and netlists equal run 039's. The tagged commit differs from
7fcd9fc in documents, run records, the tools notes and the pending row's
reason text, which neither the layout nor the sign-off reads.

1.6.2 Changes since 1.5
-----------------------

- Specification section 15 and datasheet 2.5 give what the derivative
  changes (reader count, the two-way sum, the error broadcast to two
  partitions, REF_SELECT of one bit, the table's row of 256 bits in one
  macro, the absent readers' registers, word-B accesses, the saved-row flag
  by the write's source, 12 scan chains, the T trunk, the outline, spare
  cells) and what it keeps (the partition's RTL and views, the 13-cycle
  read path against 14, the one-cycle phase update, the link and its
  latency, the decision latency). The case limits at two readers were
  derived from the reference model before any run of the derivative's RTL
  (section 15.4). The plan (``doc/dual.rst``) derives the outline, places,
  pins, trunk, grid, budgets, spare cells and the cell estimate. A reviewer
  who had no part in it and got the requirements, the specification, the
  datasheet and the plan found 21 faults (design review, section 8, 2
  Serious); each was fixed, and the first placement confirmed DR-3.
- RTL, model and bench: ``dual/rtl.patch`` (the top at two readers, 9,068
  cells at synthesis against 11,967 for release 1.4's top), ``dual/
  model.patch`` (the reference model takes ``--readers``), ``dual/
  bench.patch`` (written from the specification by an engineer who did not
  read the derivative's RTL) and ``dual/checks.patch`` (the reset-check and
  scan benches), applied after release 1.4's patches to a copy
  (``make dual-source``). The derivative's eleven cases are in
  ``tests/cases/dual/``.
- Layout: the level ``bourgeon_eq_dual`` (``flow/dual.mk``,
  ``flow/bourgeon_eq_dual/config.mk``) places the released partition twice
  with the four-reader top's scripts, which now count the partitions and
  the table macros by query; a reserve of 18.36 um under the table, sized at
  the first global route, leaves reader 0's nets a slot of 19.44 um (run
  039). Spare cells are placed after global placement
  (``flow/scripts/spare_cells.tcl``).
- The speed-grade hook of the constraints sets only the named figures; the
  graded-view writer's workaround is gone. The top's constraints find the
  last scan chain by the number of scan ports. With these and the scripts'
  counts, every released level's database, netlist, DEF and constraints
  stay as run 037 built them (run 038, 32 views).
- ``make signoff`` signs off seven configurations and runs the
  derivative's checks; ``make handoff`` writes its views into
  ``build/handoff/bourgeon_eq_dual``; CI runs its lock check and its early
  sign-off on the synthesized netlist (``make ci-dual``).
- The README gives a table of releases with the commit that each
  release's clean run built, since a fresh clone carries no tags.

1.6.3 The derivative against release 1.4's top
----------------------------------------------

The derivative's figures are run 039's (SIGNOFF PASS, recorded); release
1.4's top's are run 032's, and its cells by class are release 1.2's top,
from which release 1.4's differs by 90 added and 77 removed cells. Setup
and hold are the sign-off command's at the top with the grade's derates and
the flat timing check's across the hierarchy; TNS is 0 in every row. Power
and IR drop rest on the table macros' typical views and are estimates.

================================= ===================== =====================
Figure                            Release 1.4's top     Derivative (run 039)
================================= ===================== =====================
Outline                           353.970 x 198.180 um  174.258 x 163.620 um
Area, against the goal            70,149.8 of 70,150    28,512.1 of 28,800 um2
                                  um2
Partitions, macros                4, 14                 2, 7
Top placed cells                  18,538 (1.2: 18,434)  12,321
- synthesized                     11,382 (1.2)          9,022
- spare cells                     --                    274
- slew and capacitance repair     5,281                 1,486
- planned and built tree          442, 505              292, 335
- hold (functional, shift)        263, 97               449, 51
- ports, scan                     168, 296              116, 296
Top cells over the free band      9.5% of 30,941 um2    22.3% of 9,427 um2
Top setup at SS, TNS              +151.3 ps, 0          +192.8 ps, 0
Top hold at SS / FF               +24.2 / +7.9 ps       +17.8 / +6.6 ps
Flat setup at SS, TNS             +29.2 ps, 0           +29.2 ps, 0
Flat hold at SS / FF              +23.4 / +8.1 ps       +20.0 / +7.2 ps
Worst clock pin at SS (flat)      47.3 ps               49.1 ps
SLVT share, top / all             2.3 / 8.9%            1.32 / 8.35%
Power, top with its partitions    148.79 mW             75.40 mW
IR drop at the top                1.19%                 0.97% (VDD), 0.88%
                                                        (VSS)
Mutants, all / control            96.7 / 80%            100 / 85%
Lines, branches                   98.0%, 97.4%          98.1%, 97.3%
================================= ===================== =====================

The flat setup figure is the partition's own worst path in both, which the
derivative's top does not change. The top's hold at FF, +6.6 ps, is the
port path from ``scan_in[11]`` (minimum input delay 0) to the command
FIFO's scan input.

1.6.4 Runs
----------

======= ======================================================================
Run     Content
======= ======================================================================
038     The released levels rebuilt with the shared scripts and constraints
        changed: all 32 compared views equal run 037's
039     The derivative's first synthesis and placement with three reserves
        under the table, the spare-cell and sign-off faults mended, the
        routed derivative signed off whole and recorded, its project checks
        and hand-off views; the clock-transition row tried again
040     ``make signoff`` of seven configurations from a clean checkout,
        then ``signoff run --release`` on each and ``make handoff``
======= ======================================================================

1.6.5 Open items
----------------

- ``clock_transition_ss`` (tool): the sign-off command's electrical check
  judges clock pins at SS against the 90 ps data limit; tried again in run
  039 with a 20 ps clock-path limit on the derivative's top, it passed
  every pin. The flat timing check's clock-transition item stands in.

1.6.6 Known weaknesses
----------------------

- The derivative's worst clock pin is 49.1 ps at SS, 0.9 ps inside the
  50 ps limit, on a leaf of the table's staging clock gate.
- The top's hold at FF is +6.6 ps (flat +7.2 ps), on a scan input port
  path.
- The derivative's cases are the four-reader cases with readers 2 and 3
  removed, not a channel of a two-reader head; their limits rest on the
  model at two readers with the four-reader margins. The case ``dual/clamp``
  passes with no margin (the reference's delta clamped high 10 times
  against the least of 10).
- Mutant survivors of the extra draws that rest on reading, not proof: a
  slope-weight bit taken as equivalent, and the extension clock gate's
  enable (verification plan, section 8).
- The shift mode's crossing from the command FIFO to the table's staging
  clock gate is listed as scheme ``other`` with a reason; the four-reader
  top's netlist shows no such path in that mode, and why synthesis of the
  derivative's decoder brings it out was not analysed.
- The spare cells' tie cells and gates are held against repair
  (dont_touch); an ECO must release the cells it uses.
- The derivative's bump points follow the four-reader top's rule by
  ``scripts/bump_points.py``, which gives the four-reader top 9 points more
  (at y = 190.76 um) than its configuration lists.
- The detailed router leaves 62 spacing markers between the supply straps
  on M8, as it leaves 76 on the four-reader top; the sign-off DRC and
  routing checks pass.
- The derivative's early sign-off in CI runs on the synthesized netlist:
  its placement needs the routed partition's views, which CI does not build.
- Repeated code: the derivative's layout settings repeat most of the
  four-reader top's (one settings file a design); ``scripts/
  dual_source.py`` repeats about ten lines of ``grade_source.py``; the
  derivative's equivalence rule has the shape of the ECOs'; the macro
  script's instance lookup and the geometry script's new instance count
  are two loops over the same instances. A shared file would change the
  released levels' scripts, whose stamps would lay them out again.

Release 1.5
===========

1.5.1 Release
-------------

Release 1.5 adds a 1 GHz speed grade of release 1.4's block
(specification, section 14): ``clk_core`` at 1.000 ns, release 1.4's
function cycle for cycle, at the long-life grade, in the outlines and with
the pins of the 900 MHz grade. Its sign-off configurations are
``reader_1ghz`` and ``bourgeon_eq_1ghz``, with the locked limits of the
grade. The 900 MHz releases keep theirs: ``reader``, ``bourgeon_eq``
(release 1.2's top), ``bourgeon_eq_eco`` (1.3's) and ``bourgeon_eq_pullin``
(1.4's).

Run 037 took a clean checkout of commit 840168a through ``make signoff``
(the 900 MHz releases' layouts and the grade's, six configurations and
every project check), ran the sign-off command with ``--release`` on each
configuration, each in its own folder, and ``make handoff`` on the same
build, then compared the released levels' views with run 032's build
(``make released-unchanged``). Every configuration gave SIGNOFF PASS, the
release bars included, every project check passed, and the released
levels' netlists, DEFs and constraints equal run 032's byte for byte. The
hand-off of the grade's views stopped once on a fault of the graded-view
writer, mended in commit 855591c and written again on the same build (run
record 037). The tagged commit differs from 840168a in that script, which
neither the layout nor the sign-off reads, and in documents and run
records.

1.5.2 Changes since 1.4
-----------------------

- Specification section 14 and datasheet 2.4 give what the grade changes
  (period, port budgets, crossing bound, macro power of the IR analysis)
  and what it keeps. The plan (``doc/grade_1ghz.rst``) gives the budget at
  1.000 ns, the partition's path groups that fail at placement of release
  1.4's netlist (seven units, -45.9 to -98.6 ps, -9.5 ns in all), the
  fixes in order with their expected gains, and the goals. A reviewer who
  had no part in it and got the requirements, the specification and the
  plan found 20 faults (design review, section 7); each was fixed or is
  listed below.
- No RTL change. Synthesis at the grade's period (F1) took the partition's
  placement from -98.6 ps to -10.9 ps, for 805 more synthesized cells
  (+4.6%) and 2.5% more area; placement, the tree and the routed-database
  repair (F2) took it to +18.0 ps at sign-off with the grade's own pins
  (run 034), +35.1 ps with the 900 MHz grade's (run 036). Sizing and Vt swap beyond
  the flow's (F3), useful skew (F4) and restructuring (F5) were not
  needed. The grade's RTL is release 1.4's patched copy
  (``make grade-source``), and the equivalence tool proves both routed
  netlists equal to it.
- Build: the grade runs the 900 MHz grade's own rules and scripts in
  ``build/grade_1ghz`` with ``SPEED_GRADE=1ghz`` (``flow/grade.mk``). Its
  settings stand in one place a level: constraints by mode
  (``constraints/*_1ghz.*.sdc``, which name the figures that differ and
  source the 900 MHz files) and each level's layout section of the grade
  (the top: the partition's views and its measured register latency,
  223.1 ps; both: the pins).
- Pins: the pin placer orders pins within their edge spans by the
  placement, so the grade's first layouts had the partition's and the
  top's pins in other places (run 035). The grade now places every pin of
  both levels from the 900 MHz grade's pin placement in the same build
  (``flow/scripts/grade_pins.tcl``); the grade's partition abstract equals
  the 900 MHz grade's byte for byte, and ``make grade-pins`` compares both
  levels' pins pin by pin.
- The routed-database ECO mends the clock-trunk landings once more after a
  repair that routes a trunk net anew: on the grade's top the clock-slew
  repair left 0.19 um of a trunk net below M6, which failed the clock-
  layer check (run 034). The 900 MHz levels' ECO finds nothing to fix, so
  their layouts do not change.
- Release 1.3's hand-off clock-layer report is read from its own delivered
  DEF; its database and every other view are unchanged.
- ``make signoff`` signs off six configurations and runs the grade's
  checks; ``make handoff`` writes the grade's views into
  ``build/grade_1ghz/handoff``; CI runs the grade's lock check and its
  partition through placement with the early sign-off (``make
  ci-grade``, about 4 minutes). CI passed on commit 0d6f6ed in 21
  minutes, beside run 037's sign-off on the same machine; it leaves the
  grade's top out, whose early sign-off needs the routed partition.

1.5.3 The 1 GHz grade against the 900 MHz grade
-----------------------------------------------

The grade's figures are those of run 036, which the release run 037
repeated; the 900 MHz grade's are run 032's, its top release 1.4's
(``bourgeon_eq_pullin``) and, for cells by class, release 1.2's top, of
which release 1.4's differs by its 90 added and 77 removed cells. Setup
and hold are the sign-off command's at each level (its worst path, with
the grade's derates) and the flat timing check's across the hierarchy;
TNS is 0 in every row. Power and IR drop rest on the macros' typical views
and are estimates.

================================= ===================== =====================
Figure                            900 MHz (run 032)     1 GHz (run 036)
================================= ===================== =====================
Period of ``clk_core``            1.111 ns              1.000 ns
Partition setup at SS, TNS        +35.2 ps, 0           +35.1 ps, 0
Partition hold at SS / FF         +31.5 / +11.1 ps      +31.9 / +11.2 ps
Top setup at SS, TNS              +151.3 ps, 0          +122.3 ps, 0
Top hold at SS / FF               +24.2 / +7.9 ps       +7.0 / +7.9 ps
Flat setup at SS, TNS             +29.2 ps, 0           +29.7 ps, 0
Flat hold at SS / FF              +23.4 / +8.1 ps       +10.7 / +6.9 ps
Partition placed cells            21,451                22,034
- synthesized                     17,430                18,401
- timing buffers, restructuring   598, 137              555, 0
- slew and capacitance repair     1,566                 1,384
- hold (functional, shift, mixed) 599, 97, 1            553, 98, 1
- clock tree                      121                   140
- ports, scan, ties               410, 296, 196         410, 296, 196
Top placed cells                  18,434 (1.2),         18,547
                                  18,538 (1.4)
- synthesized                     11,382                11,554
- slew and capacitance repair     5,281                 5,125
- planned and built tree          442, 505              443, 492
- hold (functional, shift)        263, 97               344, 125
- ports, scan                     168, 296              168, 296
SLVT share, partition / top / all 10.4 / 2.3 / 8.9%     16.03 / 3.43 / 13.84%
Partition utilization, routed     52.2%                 52.96%
Worst clock pin at SS (flat)      47.3 ps               49.4 ps
Power, partition                  31.68 mW              35.50 mW (+12.1%)
Power, top with four partitions   148.79 mW             166.79 mW (+12.1%)
IR drop, partition / top          0.34% / 1.19%         0.38% / 1.33%
Synchronizer MTBF a bit           about 2.1e15 s        about 7.5e12 s
(estimate, plan 6.5)
================================= ===================== =====================

What each fix gained, on the partition at SS:

====================================== ========================= ==================
Step                                   Worst slack, TNS          Gain
====================================== ========================= ==================
Release 1.4's netlist placed at 1.000  -98.6 ps, -9,528 ps       --
ns (run 033)
F1: synthesis at the grade's period,   -10.9 ps, -22.6 ps        +87.7 ps; 805
placed (run 033)                                                 more synthesized
                                                                 cells (+4.6%)
F2: tree, routing and the routed-      +18.0 ps, 0 (own pins,    +28.9 ps
database repair, sign-off              run 034)
The 900 MHz grade's pins (run 036)     +35.1 ps, 0               +17.1 ps
F3 to F5                               not used                  --
====================================== ========================= ==================

Power rose by 12.1%, of which 11.1% is the clock; the other 1.5 mW, by
class: in each partition (run 036 against run 032) clock power rose 12.0%,
sequential 11.0%, combinational 13.7% (0.11 mW over the clock's share,
with 4.6% more synthesized cells) and the register files 11.9% (0.18 mW
over it), while leakage, which does not follow the clock, rose 2.9%; four
partitions give 1.2 mW. The partitions are timed and powered under
release 1.4's bench, where release 1.4's 900 MHz top took run 026's
partitions under release 1.2's, and no run separated that from the
register files' excess. The top's own clock, sequential and combinational
power rose 0.24 mW over the clock's share (clock 1.091 to 1.327 mW,
combinational 1.800 to 2.130 mW: the top synthesized anew at 1.000 ns, its
tree built anew). The table macros rose by the clock's share alone.

1.5.4 Runs
----------

======= ======================================================================
Run     Content
======= ======================================================================
033     The partition's path groups at 1.000 ns on release 1.4's placement
        and on the grade's synthesis, and the grade's trial layout of both
        levels, timed by sign-off's timing checks; the clock-transition row
        tried again
034     The grade's whole sign-off runs, recorded, and its project checks:
        three faults mended (the partition's bench list, a trunk net below
        M6 after the routed-database repair, a partition GDS written anew)
035     A clean ``make signoff`` of 02e9f3f, stopped after the layout: the
        released views equalled run 032's, and the grade's pins had moved
036     The grade laid out again with the 900 MHz grade's pins and the
        partition's new latency, signed off whole and recorded, and its
        project checks
037     ``make signoff`` of six configurations, ``signoff run --release``
        on each and ``make handoff`` from a clean checkout
======= ======================================================================

1.5.5 Open items
----------------

- ``clock_transition_ss`` (tool): the sign-off command's electrical check
  still judges clock pins at SS against the 90 ps data limit; tried again
  in run 033 with a 20 ps clock-path limit on the grade's partition, it
  passed every pin. The flat timing check's clock-transition item stands
  in, at both grades.

1.5.6 Known weaknesses
----------------------

- Synchronizer MTBF at 1 GHz is an estimate with an assumed resolution
  constant (plan, section 6.5); at 25 ps in place of 20 ps it would fall
  to about 31 years a bit. No file of the kit gives the constant, and a
  third stage would add a core cycle to the link's latency, which the
  locked bench compares.
- The top's hold is 7.0 ps at SS and 7.9 ps at FF, flat 6.9 ps at FF,
  against 24.2, 7.9 and 8.1 ps at 900 MHz; it passes, with less room at
  SS.
- The grade top's worst clock pin is 49.4 ps at SS, 0.6 ps inside the
  50 ps limit.
- The partition's routed utilization is 52.96%, 1.04 points inside its
  band of 52 +- 2 (projected from placement 53.64%).
- The partition's SLVT share came out at 16.03% (all levels 13.84%),
  within the 32% limit but 5.2 points above the plan's expectation from
  run 033 (10.84% with the grade's own pins). The layout with the 900
  MHz grade's pins was placed and repaired anew; which of its steps chose
  the added SLVT cells was not analysed.
- The power rise of 12.1% is 1.0 point over the clock's share; the
  register files' part of it (0.18 mW a partition) is put to the bench
  under which the partitions are measured, which no run separated.
- The grade's figure lines in the constraints files set the variables
  ``name`` and ``value`` of the scope that reads them; the graded-view
  writer read its view's name from ``name`` after them and wrote the
  grade's partition view as ``library (port_budget)`` until it was mended
  (run 037). Other scripts that read the constraints were checked by
  reading them for a later use of either name, not by a run of each. The
  hook itself is left, since private names would change the 900 MHz files
  and lay every released level out again.
- The 900 MHz constraints files, ``flow/flow.mk``, ``tools/flow.mk``,
  ``scripts/checks.mk``, the top's layout settings and the routed-database
  ECO script gained grade lines; the released levels are laid out again
  by ``make``. Run 037 compares their views with run 032's
  (section 1.5.1).
- ``make handoff`` runs the stock flow's GDS merge of every level again,
  which writes each GDS with new time stamps; release runs made before it
  judged GDS files that differ from the delivered ones in those alone, and
  a level run made before it no longer matches for the levels check (run
  037).
- The grade's equivalence bad input (release 1.3's RTL) comes out
  INCONCLUSIVE, not with a counterexample.
- The grade's top stays out of CI, which takes the grade's partition
  through placement only: the top's early sign-off needs the routed
  partition's views.
- Carried over from 1.4: the worst clock pin of release 1.4's top equals
  its 47.3 ps target; release 1.4's hand mutant M8 survives; release 1.3's
  mutants and coverage are not in CI; no v1.0 or v1.1 tags.
- Release 1.3's hand-off clock-layer report was read from release 1.2's
  DEF in releases 1.3 and 1.4; from release 1.5 on it is read from release
  1.3's own DEF, and the views of release 1.3 delivered before are faulty
  in that report alone.

Release 1.4
===========

1.4.1 Release
-------------

Release 1.4 is the commit with the annotated tag ``v1.4``, which differs
from commit 9cd1f4b, the one that run 032 built, in documents and run
records alone. It bounds
release 1.3's forced acquisition as a second functional ECO, on release
1.3's routed top: a sector under the acquisition rule acquires for the
larger of ``ACQ_LENGTH`` and the pull-in length of 2,048 cycles (whole if
it is shorter), the gap condition is a gap of more than 500 cycles, and a
reload of the row that the last save wrote no longer sets the rule
(specification 4.8 and 5.4). In ordinary zone traffic the loops track and
the taps adapt again. The ECO's sign-off configuration is
``bourgeon_eq_pullin``; the partition ``reader``, release 1.2's top
``bourgeon_eq`` and release 1.3's ``bourgeon_eq_eco`` keep theirs and are
built unchanged.

Run 032 took a clean checkout of commit 9cd1f4b through ``make signoff``
(release 1.2's layout, release 1.3's ECO, then this ECO), ran the sign-off
command with ``--release`` on each configuration and ``make handoff-views``
on the same build. Every configuration gave SIGNOFF PASS, the release bars
included, and every project check passed on every top. These notes, run
record 032, the pictures and the README were committed after 9cd1f4b.

1.4.2 Changes since 1.3
-----------------------

- The rule, specified in 4.8, 5.4 and the interface datasheet before any
  patch, with the pull-in length derived from the loop's latency, a bound
  of 0.05 bits on what is left for tracking, and the model's pull-in of
  half-bit steps. A reviewer who had no part in it found seven faults
  (design review, section 6). Two changed the rule: reloads after gaps of
  751 to 2,500 cycles tracked their steps badly, so the gap condition went
  from 2,500 to 500 cycles, and 1,024 cycles did not cover a
  ``DEC_LATENCY`` of 49, so the pull-in length went to 2,048.
- The ECO (``doc/eco_pullin.rst``): release 1.2's and 1.3's sources and
  patches stay as they are, and ``eco/pullin/*.patch`` apply after release
  1.3's to a copy. The gap constant sits inside release 1.3's rule gates,
  so the changed rule is synthesized whole around release 1.3's 13 flops:
  88 cells in, 77 of release 1.3's out, no cell of release 1.2 moved or
  removed. The new flop hangs on an existing leaf and enters chain 17, and
  three of release 1.3's flops move by their clock pins from the leaf that
  reached 49.5 ps.
- Tests: the model's pull-in check at ``DEC_LATENCY`` 20 and 49, its reload
  check, save judgments that count tracking sectors only, the cases
  ``pullin/step`` and ``pullin/edges``, the part ``pull_in`` of the
  sequencer run with cycle-exact edges, and the four-state check of the
  rule's reset, each seen failing on a bad input (verification plan,
  section 6).
- ``make signoff`` fails on any verdict but SIGNOFF PASS and on any check
  that prints MISS. It runs release 1.4's model check in place of release
  1.3's, which fails on its case ``eco/window``; ``make eco-check-vectors``
  still shows that. Continuous integration runs release 1.4's lock,
  design, bench, mutant and coverage checks, simulator runs, reset check,
  early sign-off and model check (``make ci-pullin``), about 16 minutes in
  all.

1.4.3 Before and after
----------------------

The top of release 1.4 against release 1.3's (run 029) is given in the
table below, from run 032. The model's figures are those of the generator
(cases README).

================================= ================= ==================
Figure                            Release 1.3       Release 1.4
================================= ================= ==================
Cells added                       91                90
Cells moved, removed              0, 0              0, 77 (of 1.3)
Nets rerouted                     143               239
Setup, func, SS                   +151.4 ps         +151.3 ps
Hold, SS and FF                   +24.2, +7.9 ps    +24.2, +7.9 ps
Flat setup, hold SS and FF        +29.2, +23.5,     +29.2, +23.4,
                                  +8.1 ps           +8.1 ps
Worst clock pin at SS             49.5 ps           47.3 ps
Top power, workload               148.762 mW        148.79 mW (+0.02%)
IR drop, top (estimate)           1.19%             1.19%
Top placed cells                  18,525            18,538
Scan chain 17                     1,149 flops       1,150 flops
window, 20,000-cycle sector       6.61 (whole)      5.22 (2,048)
Zone cases, judged sectors that   0                 every one, 336 tap
track                                               updates each
Zones, highest error rms outside  --                5.34
the switch
Half-bit step after a zone        --                0.000 bits at
switch, left at the pull-in's end                   2,048; ``f`` moved
                                                    26 units at most
Half-bit step after a gap of      whole sector      0.000 bits; ``f``
2,551 cycles                                        18 units at most
================================= ================= ==================

1.4.4 Runs
----------

======= ======================================================================
Run     Content
======= ======================================================================
030     The clock-transition row tried again; the command still ignores
        the clock-path limit
031     The ECO's trials, the rule of the first version dropped after the
        review, and the whole sign-off of ``bourgeon_eq_pullin``, recorded
032     ``make signoff``, ``signoff run --release`` on every configuration
        and the hand-off views from a clean checkout
======= ======================================================================

1.4.5 Open items
----------------

=========================== ====================================================
Item                        Figure and reason
=========================== ====================================================
Clock transition at SS      A fault of the sign-off command, tried again in run
                            030; the flat timing check's item stands in and
                            passes (worst 47.3 ps against 50 ps, run 032).
=========================== ====================================================

Release 1.3's open item ``eco_vectors_window`` is closed: ``pullin/window``
meets its limit at 5.22.

1.4.6 Weaknesses
----------------

- The worst clock pin of the new top is release 1.2's own, 47.3 ps, equal
  to the target, with no margin.
- Sectors of 400 cycles after a reload with a gap of 1,001 cycles or more
  are acquired whole and still reach error rms 6.11 to 9.43 in the model's
  reload check: such a sector is too short to pull in a step of 0.2 to 0.5
  bits (release 1.3 behaves the same).
- The gap condition of 500 cycles forces the pull-in on gaps whose step is
  small at offsets well below 100 ppm, which costs tracking time but no
  error.
- No port shows the reset of the rule's registers; only the four-state
  reset check, which reads them by name, fails on a copy without it.
- A hand mutant that compares the length's old value instead of the value
  that it takes in the accepting cycle survives the bench; it differs only
  when the rule begins in the very cycle in which a SECTOR is accepted with
  ``ACQ_LENGTH`` above 2,048.
- The model updates the saved-row flag from the partitions' loop state, one
  cycle off the sequencer's own, which no case can show, and it executes
  queued commands faster than the RTL assembles their payloads;
  ``pullin/edges`` sector 6 rests on link order alone and passes in the
  bench.
- The equivalence tool's bad input (release 1.3's routed top against the
  new RTL) ends INCONCLUSIVE, not with a counterexample.
- Release 1.3's hand-off clock-layer report is written from release 1.2's
  DEF (``flow/eco.mk``, left as released); release 1.4's reads its own.
- Release 1.3's mutants and coverage are not in continuous integration,
  since with them it would take over 20 minutes; ``make signoff`` runs
  them.
- Carried over: the top's cells over their plan, the flow's envelope
  derates, hold of 7.9 ps at FF, and no ``v1.0`` and ``v1.1`` tags.

1.4.7 Hand-off
--------------

``make handoff`` writes the views of the partition, release 1.2's top,
release 1.3's top and the new top, the last into
``build/handoff/bourgeon_eq_pullin/``, with a close-up picture of the
change's cells (``runs/bourgeon_eq_pullin_window.png``). The integration
notes, section 14, say what differs for the chip team.

Release 1.3
===========

1.3.1 Release
-------------

Release 1.3 is the commit with the annotated tag ``v1.3``, commit 157799a,
which carries the ECO's sign-off record of run 028. It adds one
function to the top's sequencer as a functional ECO on release 1.2's
routed top: the first sector with acquire or track cycles after a zone load
that loaded a row, and a sector after a gap of more than 2,500 cycles, are
acquired over their whole length whatever ``ACQ_LENGTH`` holds
(specification 5.4). Before, only the software kept that rule. The ECO's
sign-off configuration is ``bourgeon_eq_eco``; the partition ``reader`` and
release 1.2's top ``bourgeon_eq`` keep theirs and are built unchanged.

Run 029 took a clean checkout of commit 73a886c, which differs from the
tagged commit only in ``.ci/run``, through ``make signoff``
(release 1.2's layout, then the ECO), ran the sign-off command with
``--release`` on each configuration, and ``make handoff-views`` wrote the
hand-off views of both tops on the same build. Every configuration gave
SIGNOFF PASS, the release bars included, and every project check passed on
both tops but the listed miss of the ECO's model check (1.3.5). These notes,
the run records 028 and 029, the pictures, the README and the integration
notes were committed after the tag.

1.3.2 Changes since 1.2
-----------------------

- ``make sim`` runs again. The RTL package's latency limit is named
  ``DEC_LATENCY_LIMIT``, apart from the locked testbench's
  ``DEC_LATENCY_MAX``, whose two wildcard imports made the name ambiguous;
  both levels' netlists and layouts come out byte for byte as before (run
  027). The table macro's model starts from random defined bits in the
  four-state runs, because a read of an unwritten word returns its power-up
  contents. ``make sim`` is in continuous integration.
- The acquisition rule, specified in 5.4 and the interface datasheet
  before any patch and reviewed by a reviewer who had no part in it (design
  review, section 4: twelve findings, one serious, a gap of exactly 2,500
  cycles acquired whole, fixed before sign-off).
- The ECO (``doc/eco.rst``): the frozen RTL, bench, model and scripts stay
  as release 1.2 has them, and ``eco/rtl.patch``, ``eco/model.patch`` and
  ``eco/bench.patch`` apply to a copy. The change's 90 cells come from
  synthesis of the rule alone. A scripted stage on release 1.2's routed top
  adds them in the fillers' room beside the sequencer, moves and removes no
  cell, hangs the 13 new flops on existing clock leaves (at most three a
  leaf, the tree's cells unchanged), stitches them into scan chain 17,
  repairs the change's nets alone, and routes incrementally; then fill,
  extraction, GDS and the ECO's hand-off views.
- The ECO's tests: six of release 1.2's cases break the rule and are made
  again by the patched model; ``clamp`` keeps it and is unchanged bit for
  bit. Two new cases, one in which the software breaks the rule and one on
  every edge of it, and acquisition checks in the sequencer run, resets
  included. All fail where they must on release 1.2's RTL (run 028).

1.3.3 Before and after
----------------------

The ECO'd top against release 1.2's top (run 026) is given in the table
below, from run 029.

============================ ============== ==============
Figure                       Release 1.2    Release 1.3
============================ ============== ==============
Cells added                  --             91
Cells moved, removed         --             0, 0
Nets rerouted                --             143
Setup, func, SS              +153.5 ps      +151.4 ps
Hold, SS and FF              +24.2, +7.9 ps +24.2, +7.9 ps
Flat setup, hold SS and FF   +29.2, +23.4,  +29.2, +23.5,
                             +8.1 ps        +8.1 ps
Worst clock pin at SS        47.3 ps        49.5 ps
Top power, workload          148.766 mW     148.762 mW
IR drop, top (estimate)      1.19%          1.19%
Top placed cells             18,434         18,525
Scan chain 17                1,136 flops    1,149 flops
============================ ============== ==============

1.3.4 Runs
----------

======= ======================================================================
Run     Content
======= ======================================================================
027     ``make sim``: the package rename, proved by equal netlists and
        layouts, and the table macro's power-up contents
028     The ECO's trials and the whole sign-off of ``bourgeon_eq_eco``,
        recorded
029     ``make signoff``, ``signoff run --release`` on every configuration
        and the hand-off views from a clean checkout of the tagged commit
======= ======================================================================

1.3.5 Open items
----------------

=========================== ====================================================
Item                        Figure and reason
=========================== ====================================================
Clock transition at SS      As in release 1.2, a fault of the sign-off
                            command; the flat timing check's item stands in
                            and passes (worst 49.5 ps against 50 ps on the
                            ECO'd top, run 029).
Error of eco/window         Under the rule the ECO's case ``eco/window``
(``eco_vectors_window``)    acquires its sector of 20,000 cycles after a zone
                            load whole, with ``f`` held, while its records
                            carry no frequency at 100 ppm: error rms 6.61
                            against the verification plan's 6.0, no slicer
                            error. Release 1.2 tracked that sector and met
                            the limit. The rule is the specification's and
                            the limit stays.
=========================== ====================================================

1.3.6 Weaknesses
----------------

- Under the rule a long first sector cannot learn the frequency offset
  that its record misses (the open item above), and in the zone cases, where
  every sector follows a reload, no sector tracks and no tap adapts; those
  cases meet their limits because nothing moves.
- The rule's registers are cleared by ``rst_core_n``, but no test at the
  ports can tell: a SECTOR is refused until a load, which sets the rule. A
  hand-made mutant without that reset passed the bench; the equivalence
  checks and the four-state reset check cover the reset.
- A new flop's clock pin is 0.5 ps under the 50 ps limit at SS (flat
  timing), on a leaf that took three new loads.
- The gap's edge at the sequencer is tested by the model's case at exactly
  2,500 and 2,501 cycles reached through IDLE; the bench's acquisition
  checks bracket the edge by some hundreds of cycles, also through a long
  ARMED wait.
- The ECO's mutants and coverage are not in continuous integration;
  ``make signoff`` runs them. The ECO's ``signoff run --early`` on the
  changed RTL's netlist joined continuous integration after the tag
  (24 s).
- Carried over from 1.2: the top's 8.4% over its planned cells, the
  flow's envelope derates and hold margins of 7.9 ps at FF, the missing
  ``v1.0`` and ``v1.1`` tags, and the items of release 1.1.

1.3.7 Hand-off
--------------

``make handoff`` writes release 1.2's views into ``build/handoff/reader/``
and ``build/handoff/bourgeon_eq/`` and the ECO'd top's beside them into
``build/handoff/bourgeon_eq_eco/``, with a close-up picture of the
change's cells (``runs/bourgeon_eq_eco_window.png``). The integration
notes, section 13, say what differs for the chip team.

Release 1.2
===========

1.2.1 Release
-------------

Release 1.2 is the commit with the annotated tag ``v1.2``, commit 8c70e79,
which carries the sign-off record of run 025. Run 026 took a clean
checkout of that commit through ``make signoff`` and then ran the sign-off
command with ``--release`` at both levels, and ``make handoff-views`` wrote
the hand-off views on the same build. These notes, the run records of runs
025 and 026, the hand-off excerpts, the README and the figures of the
integration notes were committed after the tag, with the open item's
reason, which names run 025. One commit after the tag changes the build:
the fanout trees and the scan enable tree share one procedure for their
repair in place of two copies of its loop, and the top rebuilt after it
gives run 025's layout again.

**The design is signed off.** Both levels give SIGNOFF PASS, the release
bars included, and every project check passes: flat timing in both modes
at both corners, clock layers at both levels, SLVT share, scan shift
through every chain, the floorplan and scan targets of both levels as
placed and as routed, the four-state reset check and the read-back of the
delivered functional constraints.

1.2.2 Changes since 1.1
-----------------------

The top's area and power were recovered at the causes that the flow's own
reports name (run 024). The partition is that of release 1.1.

- Placement at the top keeps none of the buffering of timing-driven
  placement (7,430 buffers on overlapping cells in 1.1), as the partition's
  has since run 012.
- The eq delay line stores its read distance when the decision latency is
  written, so that its read index takes one subtraction; the first
  placement missed the clock on ``u_error.line_output`` by 65.8 ps before
  and 21.4 ps after. This is an RTL change after the freeze with the same
  function at the ports (specification, section 13.3).
- Hold repair at the top pads only the ends below its 5 ps margin, and
  setup repair after the tree sizes cells without buffering (a hook of the
  layout tool, ``tools/repair_focus.tcl``). The hold buffers on the
  partitions' outputs fall from 1,334 to 66: those capture registers'
  clock arrives within 5 to 8 ps of the partitions' own registers, and the
  1.1 buffers were padding beyond the margin.
- The core reset and the selects of over 50 loads get placed trees a
  polarity, bounded at 20 loads a leaf, in place of synthesis's inverter
  trees and the buffers that repair added to them (the core reset: 274
  cells, now 186).
- Table macro B's pin face stands 40 um east of table A's (81 um before),
  which takes the tables' read data from 1,327 repair cells to 462.
- The rising-edge scan flops may be sized by repair.
- The trunk landing step takes up to six passes; the top closes at the
  fifth.
- Hand-off: each level's DEF is written from its final database, so the
  top's DEF carries the keep-out's routing blockages, and ``make
  sdc-readback`` reads the delivered functional constraints back into both
  routed levels. ``make repair-report`` tables each stage's repair cells by
  the net they repair.
- The top's link, reset, detector and west-edge scan-enable pins stand in
  new places within their edge ranges, where the pin placer put them for
  the moved logic (integration notes, section 3.1); the south pins and the
  partition's pins are unchanged.
- The planned sizes are corrected to those that this design places with
  six taps (specification, section 11.1).

1.2.3 Before and after
----------------------

The figures of release 1.1 (run 023) and release 1.2 (run 026) are given
in the table below; the partition's are unchanged.

====================================== ======================== ========================
Figure                                 Run 023                  Run 026
====================================== ======================== ========================
Top placed cells                       22,867                   18,434
Block placed cells (4 partitions)      108,671                  104,238
Top timing buffers                     6,861                    0
Top slew, capacitance, length repair   1,401                    5,281
Top planned fanout trees               0                        442
Top hold buffers, functional / shift   1,587 / 418              263 / 97
Top synthesized cells                  11,701                   11,455
Top power_mw (partitions, tables in)   148.885                  148.766
Top's own logic power                  5.064 mW                 4.945 mW
Own logic: clock / sequential / comb.  1.165 / 1.941 / 1.958    1.085 / 2.060 / 1.800
Partition power_mw                     31.680                   31.680
Top setup at SS                        +49.7 ps                 +153.5 ps
Top hold at SS / FF                    +30.3 / +10.9 ps         +24.2 / +7.9 ps
Partition setup, hold SS / FF          +35.2, +31.5 / +11.1 ps  +35.2, +31.5 / +11.1 ps
Flat setup, hold SS / FF               +29.2, +30.2 / +11.0 ps  +29.2, +23.4 / +8.1 ps
Worst interface item (flat, SS)        +244.5 ps                +323.9 ps
Worst clock pin at SS                  43.6 ps                  47.3 ps
Top port skew (clk_core, SS)           24.5 ps                  17.9 ps
Top IR drop VSS (estimate)             1.19%                    1.19%
Top wire length                        308,690 um               294,593 um
Top SLVT share                         2.9%                     2.3%
====================================== ======================== ========================

The top's setup rose by 104 ps, with the sizing after the tree and no
buffering pass after it (run 024); the flat setup figure is the
partition's own path. Hold margins fell by 3 to 7 ps, since the padding
beyond the margin is gone; they stay positive at every corner, in both
modes and in flat timing.

1.2.4 Runs
----------

======= ======================================================================
Run     Content
======= ======================================================================
024     Baseline of run 023; causes read and fixed at the top, each fix
        judged at global route; routed trials with partial sign-off
025     Both levels through sign-off, recorded
026     ``make signoff``, ``signoff run --release`` and the hand-off views
        from a clean checkout of the tagged commit
======= ======================================================================

1.2.5 Open items
----------------

=========================== ====================================================
Item                        Figure and reason
=========================== ====================================================
Clock transition at SS      A fault of the sign-off command: its electrical
                            check holds clock pins to the 90 ps data limit,
                            also with a clock-path limit of 20 ps (runs 017,
                            021 and 025, version 1.6d). The clock-transition
                            item of the flat timing check stands in and
                            passes (worst 47.3 ps against 50 ps, run 026).
=========================== ====================================================

1.2.6 Weaknesses
----------------

- The top places 18,434 cells against the plan's 17,000, 8.4% over, after
  three attempts (run 024). Repeaters on wires that the floorplan makes
  long take most of the rest: nets from readers 0 and 3 to the top's logic
  (114 and 108 um, 1,040 cells), the broadcasts to all four partitions
  (280 um, 708 cells), and a buffer that the layout tool adds at the global
  route on about 1,200 nets into the partitions. The partition's port
  buffers were not changed.
- The flow times its sessions with the envelope of the slow and fast
  derates (``constraints/grade.tcl``), so hold at FF is judged with the
  slow corner's late derate on the capture clock. Most of the 188 hold
  buffers at the table macros' write data rest on that pessimism; sign-off,
  one corner a session, does not see it.
- Hold margins are smaller than in 1.1 (top +7.9 ps at FF, flat +8.1 ps).
- ``make sim`` does not compile: the locked testbench imports both
  ``eq_pkg`` and ``bench_pkg``, which both define ``DEC_LATENCY_MAX``, and
  the simulator refuses the name. It fails the same way at release 1.1. The
  sign-off command's bench group, in Verilator, passes the same bench.
- This checkout holds no ``v1.0`` or ``v1.1`` tag; they were not set again.
- Carried over from 1.1: the narrow partition shape was judged at global
  route only; the chain trace through clock inverters and long buffer
  strings has no bad input of its own; the zones case meets its error limit
  with a margin of 0.23; the acquisition rule after a zone switch is the
  software's; the landing allowances are written both in the clock-layer
  report and in the ECO stage; the trunk landing step and the repair focus
  use commands of the layout tool itself; the top is timed in sign-off with
  the partition's ungraded views (flat timing covers those paths); the
  delivered SPEF is the layout tool's extraction.

1.2.7 Hand-off
--------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``. They are listed, with what each holds, in the
integration notes, section 2, with the figures of run 026. Short excerpts
of run 026's views are in ``runs/handoff_excerpts/026_*``, beside those of
runs 015, 020 and 023.

Release 1.1
===========

1.1.1 Release
-------------

Release 1.1 is the commit with the annotated tag ``v1.1``, commit 2dd6ae4.
Run 023 took a clean checkout of that commit through ``make signoff`` and
then ran the sign-off command with ``--release`` at both levels, and
``make handoff-views`` wrote the hand-off views on the same build. These
notes, the run records of runs 022 and 023, the hand-off excerpts and the
figures of the integration notes were committed after the tag. The other
commits after it change one comment of the partition's settings and read
the floorplan hook's sizing width from the fixed core in place of a setting
that repeated it (the partition rebuilt after them gives run 023's routed
DEF), and merge near copies in the project's checks (which give run 023's
verdicts again). The latest write the delivered DEF of each level from its
final database, so that the top's DEF carries the keep-out's routing
blockages, and add the read-back of the delivered functional constraints
(``make sdc-readback``) to the hand-off views.

**The design is signed off.** Both levels give SIGNOFF PASS, the release
bars included, and every project check passes: flat timing in both modes
at both corners, clock layers at both levels, SLVT share, scan shift
through every chain, the floorplan and scan targets of both levels as
placed and as routed, and the four-state reset check.

1.1.2 Changes since 1.0
-----------------------

- The partition's outline: 80.082 x 90.720 um (core 75.762 x 86.400 um) in
  place of the frozen 80.082 x 99.360 um. The floorplan hook sizes the
  core from the netlist at the freeze's width with the growth of the
  present flow (14%, measured 13.5% in run 020), to the nearest whole macro
  step. Utilization 50.1% placed, 52.7% projected and 52.2% routed, against
  52 +- 2 (47.5% routed in 1.0). The other shape, 69.228 x 95.040 um, was
  judged at global route and not kept (specification, section 12.1).
- The top keeps its frozen outline. What follows from the partitions' north
  edge moved down by 8.64 um: the band's floor (band 100.98 um high), the
  clock H's bar, still 30 um above the partitions, and the lower ends of
  the west and east pin ranges (specification, section 12.2).
- The top's M8 supply straps stand every 5 um (10 um in 1.0), which brought
  the top's IR drop from 1.74% with the denser partition to 1.19%.
- The register tree of the top is balanced to the new partition's mean
  register latency, 220.2 ps at SS (219.6 ps in 1.0).
- The clock-layer report passes at both levels (the top failed it in 1.0,
  8 trunk nets): trunk pins of different nets stand a global-route cell
  apart, and a last landing pass clears the tracks over a pin (runs 018 to
  020).
- Checks: the floorplan and scan check runs on both routed levels too, with
  a new item for signal wires in the monitor keep-out; flat timing judges
  the error broadcast and the branch sums of each partition at setup and
  hold. CI reads the open items, so that work can land with one open.
- The RTL and the testbench are those of release 1.0.

1.1.3 Runs
----------

======= ======================================================================
Run     Content
======= ======================================================================
018     Trunk pins of different nets a global-route cell apart, last landing
        pass: clock layers pass at both levels
019     ``make signoff`` of the trunk changes, new record
020     ``make signoff`` from a clean clone; every check passes but the
        partition's utilization (47.95% projected, 47.5% routed)
021     The partition's outline sized again, two shapes judged at global
        route; both levels through layout and sign-off; the top's IR drop
        traced to M8 and M9
022     The top's denser M8 grid: SIGNOFF PASS at both levels, recorded
023     ``make signoff``, ``signoff run --release`` and the hand-off views
        from a clean checkout of the tagged commit
======= ======================================================================

1.1.4 Open items
----------------

=========================== ====================================================
Item                        Figure and reason
=========================== ====================================================
Clock transition at SS      A fault of the sign-off command: its electrical
                            check holds clock pins to the 90 ps data limit,
                            also with a clock-path limit of 20 ps (runs 017
                            and 021, version 1.6d). The clock-transition item
                            of the flat timing check stands in and passes
                            (worst 43.6 ps against 50 ps, run 023).
=========================== ====================================================

1.1.5 Weaknesses
----------------

- Top setup at SS fell from +73.7 ps (run 020) to +49.7 ps, and the top's
  placed cells rose from 21,755 to 22,867, mostly length and hold buffers
  that global route put in the taller band. The partition's setup rose from
  +23.0 to +35.2 ps.
- The IR drop figures rest on the macros' typical views and the bump
  places of the sign-off configuration; they are estimates. The margin at
  the top is 0.51 points (1.19% against 1.7%).
- The narrow partition shape was judged at the partition's global route
  only; its effect on the top was reasoned, not laid out.
- The top's routed floorplan check had not been run before this release;
  it failed four items on a good layout until the check was mended (run
  021). Of its new and mended items, only the keep-out wire item is shown
  to fail on a bad input; the chain trace through clock inverters and long
  buffer strings has no bad input of its own.
- Carried over from 1.0: the zones case meets its error limit with a margin
  of 0.23; the acquisition rule after a zone switch is the software's, with
  no hardware to enforce it; the landing allowances are written both in the
  clock-layer report and in the ECO stage; the trunk landing step holds
  trunk nets through a command of the layout tool itself; the top is timed
  in sign-off with the partition's ungraded views (flat timing covers
  those paths); the delivered SPEF is the layout tool's extraction, with
  more wire capacitance than the sign-off command's own.
- The delivered DEF of each level is the stock flow's final DEF, which
  leaves out the routing obstructions; the top's keep-out is in its
  abstract and in the routed database. The commits after the tag deliver
  the DEF written from the final database in its place.

1.1.6 Hand-off
--------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``. They are listed, with what each holds, in the
integration notes, section 2, with the figures of run 023. Short excerpts
of run 023's views are in ``runs/handoff_excerpts/023_*``, beside those of
runs 015 (release 1.0) and 020.

Release 1.0
===========


1.0.1 Release
-------------

Release 1.0 is the commit with the annotated tag ``v1.0``. Run 016 took a
clean checkout of that commit through ``make signoff`` and then ran the
sign-off command with ``--release`` at both levels. Its record,
``runs/016_release.rst``, is committed after the tag and changes no file
that the build reads.

**The design is not signed off.** Both levels pass the sign-off command,
but two of the project's own checks fail (section 1.0.3), so ``make signoff``
ends with an error. The hand-off views of section 1.0.4 are taken from the
closure layouts of run 015, which run 016 rebuilt with the same figures.

1.0.2 Runs
----------

The runs that this release rests on are listed in the table below; their
records are in ``runs/``.

======= ======================================================================
Run     Content
======= ======================================================================
011     Clock trunks kept clear of the power straps and held to their layers
012     Scan order by clock leaf and no kept placement repair in the
        partition: 135,905 to 107,530 placed cells
013     Clock transition at SS and the scripted ECO stage on the routed
        database
014     Trunk landings rerouted beside their pins in the ECO stage
015     Closure layouts of both levels, SIGNOFF PASS at both, recorded
016     ``make signoff`` and ``signoff run --release`` from a clean checkout
======= ======================================================================

1.0.3 Open items
----------------

The items below stay open in ``signoff/pending`` with their figures.

=========================== ====================================================
Item                        Figure and reason
=========================== ====================================================
Clock trunk layers          Top: 8 trunk nets with 2.34 um below M6, at most
                            0.42 um a net, beside the pins of gated-subtree
                            roots (run 015). The partition passes. Three
                            attempts (runs 007 to 010, 011, 014) have not
                            removed these jogs for every layout.
Partition utilization       47.4% routed against 52% (run 015). The outline
                            stays as frozen while run 012 removed about 6,900
                            buffers that the flow had placed without need.
                            Meeting the target needs a smaller partition
                            outline, which changes the frozen outlines of both
                            levels. The placed check of CI fails on it too.
Clock transition at SS      A fault of the sign-off command: its electrical
                            check holds clock pins to the 90 ps data limit.
                            The clock-transition item of the flat timing check
                            stands in and passes (worst 44.4 ps against 50 ps,
                            run 015).
=========================== ====================================================

Other weaknesses, found by reasoning or by the runs, are the following.

- The zones case meets its per-sector error limit of 5.5 with a margin of
  0.23 (worst sector 5.27). The phase stands still in hold, so each gap
  leaves a phase step that the frequency register partly learns.
- Acquiring the first sector after a zone switch, or after a gap of more
  than 2,500 cycles, throughout is a rule for the software that drives the
  block (specification, section 4.8). No hardware enforces it.
- The landing allowances of the clock-layer report are written both in the
  report and in the ECO stage's landing step.
- The trunk landing step holds trunk nets to their layers through a command
  of the layout tool itself (``tools/clock_trunk_routing.tcl``). With plain
  OpenROAD the step is skipped.
- The top is timed in sign-off with the partition's ungraded timing views,
  whose setup and hold checks carry no derate. Flat timing across the
  hierarchy covers those paths and passes.
- The delivered SPEF is the layout tool's extraction, with 8 to 11% more
  wire capacitance than the sign-off command's own.

1.0.4 Hand-off
--------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``. They are listed, with what each holds, in the
integration notes, section 2. Short excerpts of the views of run 015 are in
``runs/handoff_excerpts/``. The views themselves are not kept in the
repository.

1.0.5 Changes after 1.0
-----------------------

The commits after the tag are not part of the release. Runs 018 and 019
place the trunk pins of different clock nets a global-route cell apart and
add a last landing pass in the ECO stage, after which the clock-layer
report passes at both levels and the item is closed. The partition's
utilization (47.5% routed in run 019) and the clock-transition row of the
sign-off command stay open. The hand-off views of these layouts are
written by ``make handoff`` as for the release.
