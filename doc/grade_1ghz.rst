.. ===========================================================================
.. grade_1ghz.rst
.. Plan of the 1 GHz speed grade of release 1.5
.. ===========================================================================

==========================
1 GHz speed grade plan
==========================

Release 1.5 adds a 1 GHz speed grade of release 1.4's block: ``clk_core``
at 1.000 ns, release 1.4's function cycle for cycle, at the long-life grade,
in the outlines and with the pins of the 900 MHz grade (specification,
section 14). Its sign-off configurations are ``reader_1ghz`` and
``bourgeon_eq_1ghz``. Releases 1.2, 1.3 and 1.4 keep ``reader``,
``bourgeon_eq``, ``bourgeon_eq_eco`` and ``bourgeon_eq_pullin``.

1. Sources and build
====================

The grade's RTL is release 1.4's: ``make grade-source`` makes the patched
copy of releases 1.3 and 1.4 in ``build/grade_1ghz/src`` with release 1.4's
own script and patch list, then writes the grade's clock and constraints
into the copy's ``design.json`` and the partition's ``designs/reader.json``
(``scripts/grade_source.py``). No RTL file or patch of releases 1.2 to 1.4
changes. Shared files did change, and section 6.4 lists them with the
check that shows the released builds unchanged.

Both levels are synthesized and laid out anew, not as an ECO, by the 900
MHz grade's own rules and scripts: each rule runs in a make of its own with
the grade's build folder ``build/grade_1ghz`` and ``SPEED_GRADE=1ghz``
(``flow/grade.mk``). The grade's settings stand in one place a level:

============================= ===============================================
Setting                       Place
============================= ===============================================
Period, port budgets and      ``constraints/reader_1ghz.func.sdc`` and
crossing bound                ``.shift.sdc``, ``constraints/bourgeon_eq_1ghz
                              .func.sdc`` and ``.shift.sdc``: each names the
                              figures that differ (``core_period`` 1000,
                              ``port_budget`` 550 at the partition;
                              ``core_period`` 1000, ``adc_budget`` 500,
                              ``detector_budget`` 400 and ``crossing_bound``
                              1000 at the top; shift keeps 10 ns) and sources
                              the 900 MHz file of its level and mode, whose
                              lines of those names give way to them
Layout variant                ``flow/bourgeon_eq/config.mk``, section Speed
                              grade: the partition's views from the grade's
                              folder and the partition's register latency, to
                              which the top's register tree is balanced; in
                              both levels' settings, the pins placed where
                              the 900 MHz grade's layout put them
                              (``flow/scripts/grade_pins.tcl``, section 6.6)
Limits                        ``signoff/reader_1ghz.limits.toml`` and
                              ``bourgeon_eq_1ghz.limits.toml`` (locked): the
                              period, the top's port budgets and the macro
                              power of the IR analysis (2.3, 3.4, 6.7 mW)
Gate-level and bench clock    ``design.json`` of the copy and its
                              ``designs/reader.json``: ``clk_core`` 1.0 ns
Sign-off configurations       ``signoff/reader_1ghz.toml`` and
                              ``bourgeon_eq_1ghz.toml``
============================= ===============================================

Apart from the pins, the partition's layout settings have no grade entry:
the floorplan, macro places, grid and every other hook are the 900 MHz
grade's. The 900 MHz constraints files gained the lines that let a grade's
file name its figures; with no grade named they set what they set before
(section 6.4).

2. Timing budget at 1.000 ns
============================

A register-to-register path at SS has 1,000 ps less the 33 ps of setup
uncertainty, with the cells' delays taken 12.35% late (5% OCV times 7%
aging) and the wires' 5% late. Shortening the period by 111 ps takes 111 ps
from every setup slack that counts from one clock edge to the next, so the
figures of run 032 (release 1.4 at 1.111 ns) become:

================================ ============== ============== ================
Path                             Run 032        At 1.000 ns,   Needed
                                 (1.111 ns)     same layout
================================ ============== ============== ================
Partition, worst (``u_fir``      +29.0 ps       -82.0 ps       82 ps faster
history to ``product_q``, hand-
off report ``func.slow``)
Flat across the hierarchy        +29.2 ps       -81.8 ps       82 ps faster
                                                               (inside a
                                                               partition)
Top, own paths                   +151.3 ps      +40.3 ps       none
Partition ports (55% outside)    611 out, 500   550 out, 450   61 ps less
                                 in             in             outside, 50 ps
                                                               less inside
Top ports: ADC in, ``eq`` out,   555, 445, 445  500, 400, 400  inside 556 to
decisions in                     out                           500, 666 to 600
Crossings (one core period)      1,111 ps       1,000 ps       bound, not a
                                                               slack
================================ ============== ============== ================

Every partition path within 82 ps of the worst therefore needs up to 82
ps more. The derated worst path takes 1,111 - 33 - 29 = 1,049 ps; at 1.000
ns it may take 967 ps, which is 7.8% less delay on the same cells and
wires.
Hold counts from one edge and does not move with the period; a layout made
anew repairs it anew.

2.1 Partition path groups that fail at placement
------------------------------------------------

Run 032's placed partition, timed at SS with placement parasitics under the
grade's constraints (``flow/scripts/report_placed.tcl``, path groups by the
unit that holds the end, run 033): worst -98.6 ps, total -9,528 ps. At
1.111 ns the same placement shows +12.4 ps and no failing end. Every group
with an end below 0 ps at 1.000 ns, with its ends below +82 ps (those
within reach of the F3 to F5 fixes of section 3 once F1 has run, not those
that fail; the report gives those as the total):

============== ===== ============ ========== =============
Group          Ends  Below +82 ps Worst      TNS
============== ===== ============ ========== =============
u_gain         226   57           -98.6 ps   -1,256.5 ps
u_weights      374   75           -95.4 ps   -2,188.1 ps
u_loop_error   756   85           -84.6 ps   -2,738.1 ps
u_fir          752   94           -81.2 ps   -1,412.4 ps
u_interpolator 696   86           -70.2 ps   -936.4 ps
u_phase        192   69           -60.5 ps   -470.5 ps
u_taps         218   64           -45.9 ps   -526.4 ps
============== ===== ============ ========== =============

The buffer, zone and port groups do not fail (worst +20.4, +26.5 and
+62.6 ps; the buffer group's ends are paths into the elastic buffer's
register files, whose views are typical only, so its figure is an
estimate). Seven of the partition's units fail together, from -45.9 to
-98.6 ps, so the shortfall is spread over the arithmetic datapath as a
whole and not one long cone: a fix confined to one unit cannot close the
grade.

3. Fixes in order
=================

In the order in which they are tried, each with its expected gain from the
reports. A fix is taken only while the one before it leaves a failing
path.

=== ==================================== ===============================================
#   Fix                                  Expected gain, and from which report
=== ==================================== ===============================================
F1  Synthesis at the grade's period: the Synthesis maps, sizes and picks the Vt of
    netlist is made with the grade's     each cell against the period it is given. Its
    constraints, so that mapping,        estimate of the layout left +10 ps at 1.111 ns
    sizing and Vt choice aim at 1.000    and leaves +5 ps at 1.000 ns, where release
    ns. No RTL change.                   1.4's netlist would lose the 111 ps: about
                                         +100 ps on the worst path at placement, for
                                         about 5% more cells (run 033's synthesis:
                                         18,487 cells and 2,880.6 um2 against 17,682
                                         and 2,811.7).
F2  Placement, the tree and repair: the  The 900 MHz layout gained +16.6 ps from
    same flow, whose repair after the    placement (+12.4 ps) to sign-off (+29.0 ps);
    tree and on the routed database      the same gain is expected on the grade's
    (route_eco.tcl) aims at the grade's  placement.
    constraints.
F3  Sizing and Vt swap within the 32%    An SLVT cell is about 15 to 20% faster than
    SLVT share, on the ends that fail:   its LVT twin at SS; the partition uses 10.4%
    repair with SLVT open, then a swap   SLVT and all levels 8.9% (run 032), so the
    by slack on the routed database      share leaves room for about three times as
                                         many. On a 15-cell path of about 64 ps a
                                         stage, swapping five LVT stages gains 48 to
                                         64 ps; most critical stages are SLVT
                                         already, so about half of that is taken.
F4  Useful skew: a leaf net of the       A register's clock can be delayed by at most
    failing groups delayed by a buffer   the smaller of the hold slack of the paths
    (insert_buffer -load_pins after the  into it at FF and the setup slack of the
    tree); never on port registers or    paths that it launches at SS. Run 032's
    the one-cycle phase update           partition hold is +10.6 ps at FF at its worst
                                         end, so a few ps on a shared leaf.
F5  Restructuring inside a pipeline      Depends on the unit: a product tree in carry-
    stage (combinational, equivalence    save form, or a compare moved ahead of its
    tool), then logic moved across a     mux. Moving logic across a register changes no
    register boundary with no added      port cycle but is not combinationally equal:
    latency; never the phase update,     it is shown by the locked bench cycle for
    the port registers or a register     cycle, the mutants of its unit and the gate-
    that the link reads                  level runs of sign-off.
=== ==================================== ===============================================

Run 033 tried F1 and F2 on the partition and the top: the grade's
synthesis placed at -10.9 ps (u_weights, -11.9 ps total) and -5.8 ps
(u_gain), every other group met, and the routed partition met at +18.0 ps
setup and +11.2 ps hold in sign-off's timing checks; the top met at +102.3
ps and +5.7 ps, and flat timing at +13.2 ps. F3 to F5 were therefore not
needed, and the grade's RTL is release 1.4's without a change. Its netlists
are compared with that RTL by the equivalence tool (section 5).

The F1 table of path groups of the grade's own placement (run 033):

============== ===== ============ ========== =============
Group          Ends  Below +82 ps Worst      TNS
============== ===== ============ ========== =============
u_weights      374   54           -10.9 ps   -11.9 ps
u_gain         226   28           -5.8 ps    -10.8 ps
u_fir          752   70           +3.1 ps    0
u_loop_error   756   65           +5.9 ps    0
u_interpolator 696   41           +14.7 ps   0
u_phase        192   18           +58.4 ps   0
u_taps         218   1            +74.4 ps   0
============== ===== ============ ========== =============

4. Goals, derived before the runs that measure them
===================================================

The goals below are derived here from the reports of run 033 (the grade's
trial layout, timed by sign-off's timing checks alone) and run 032 (release
1.4), before the grade's whole sign-off runs (run 034 and the release run).
The locked goals are the specification's. Power and IR figures rest on the
macros' typical views and are estimates.

=================================== ======================= ================================
Goal                                Value                   Derivation
=================================== ======================= ================================
``eq_samples_per_cycle`` (locked)   at least 2.0            Two equalized samples a cycle,
                                                            as release 1.4; the bench's
                                                            workload prints 2.0.
Partition die area (locked)         at most 7,266 um2       Same outline, 80.082 x 90.720
                                                            um = 7,265.0 um2.
Top die area (locked)               at most 70,150 um2      Same outline, 353.970 x
                                                            198.180 um = 70,149.8 um2.
Setup at SS, both modes             above 0 at each level   The requirement. Run 033
                                    and flat                measured +18.0 ps (partition),
                                                            +102.3 ps (top), +13.2 ps
                                                            (flat, func).
Hold at SS and FF, both modes       above 0 at each level   The requirement. Run 033
                                    and flat                measured +11.2 ps (partition),
                                                            +5.7 ps (top) and flat +21.9
                                                            ps at SS, +5.6 ps at FF in
                                                            both modes: the top and the
                                                            flat FF hold have the least
                                                            room.
SLVT share                          at most 32% a level     Run 033: partition 10.84%, top
                                    and in all              3.53%, all 9.58%; a whole
                                                            run repairs the same paths,
                                                            so within 1 point of these.
Partition utilization, routed       52% +- 2                Run 032 routed 52.23% from a
                                                            placed 50.14%; run 033 placed
                                                            50.98% (+0.84), so about
                                                            53.1%, 0.9 points inside the
                                                            band. A fix of F3 to F5 may
                                                            add at most 58 um2 of cells.
Power, sign-off workload            about 167 mW; a rise    Top 148.79 mW (run 032), of
                                    above 11.1% explained   which 143.82 mW are the
                                    by cell class, and at   partitions and tables as
                                    most 170 mW             macros; dynamic power times
                                                            1.111 gives 165.3 mW, and the
                                                            partitions' 4.6% more cells
                                                            add about 0.5 mW each.
IR drop with scaled macro power     partition about 0.38%   Run 032: 0.338% and 1.191%,
                                    (limit 0.8%), top about scaled by each level's power
                                    1.34% (limit 1.7%)      (about 1.13 and 1.12 times).
=================================== ======================= ================================

5. Checks
=========

- Function: the locked bench of release 1.4, its mutants and coverage on
  the grade's copy, and the gate-level runs on the grade's synthesized and
  routed netlists (sign-off's bench, mutants, coverage and gatesim checks
  of both configurations); its workload prints ``FIGURE
  eq_samples_per_cycle``.
- Equivalence: the equivalence tool on each routed netlist of the grade
  against the grade's RTL (``make equivalence-grade-reader`` and
  ``equivalence-grade-top``); the bad input is the grade's routed top
  against release 1.2's RTL, whose acquisition rule differs
  (``make equivalence-grade-bad``).
- The project's checks of the 900 MHz grade, run on the grade's layouts by
  ``make grade-checks``: flat timing with its clock-transition item (50 ps),
  clock layers, SLVT share, scan shift of every chain, the floorplan and
  scan targets as placed and as routed, and release 1.4's four-state reset
  check on the grade's copy.
- IR drop with the scaled macro power is sign-off's, by the locked limits.
- Continuous integration runs the lock check of both configurations and
  the grade's partition through synthesis and placement with its early
  sign-off (``make ci-grade``); the grade's top needs the routed
  partition's views, so ``make signoff`` alone takes it.
- The released levels' views against run 032's build, byte for byte
  (``make released-unchanged``), in the release run.

6. Risks
========

6.1 The top's hold at FF had 5.7 ps in run 033 against 7.9 ps in run 032;
the tree and its hold repair are those of the 900 MHz grade.

6.2 The partition's register latency, to which the top's register tree is
balanced, is measured on the grade's routed partition
(``flow/scripts/partition_latency.tcl``): 223.1 ps with the 900 MHz
grade's pins (220.8 ps with its own in run 033) against 220.2 ps at 900
MHz, inside one balance step of 30 ps.

6.3 Utilization rose with the larger netlist; a grade that left the band
would fail the floorplan check and stand in ``signoff/pending`` with its
figure, as the outline is not enlarged in this release.

6.4 Files that the 900 MHz grade reads changed: the five constraints
files (the lines that let a grade name its figures), ``flow/flow.mk``,
``tools/flow.mk`` and ``scripts/checks.mk`` (the grade's names of
constraints, limits and RTL copy, which are the 900 MHz grade's when no
grade is named), both levels' layout settings (the grade's sections), the
routed-database ECO script (landings mended again after a repair, which
the 900 MHz levels never reach, run 034), the
placed report (path groups, a report alone) and, for release 1.3's
hand-off clock-layer report, ``flow/eco.mk`` (section 7). The changed
constraints change the stages' input stamps, so ``make`` lays the released
levels out again. Synthesis with the changed files gave release 1.4's
netlists of both levels byte for byte (run 033). The release run compares
the released levels' synthesized and routed netlists, delivered DEFs and
delivered constraints with run 032's byte for byte (``make
released-unchanged REFERENCE=...``); any difference fails it and stops the
release.

6.5 Every two-flop synchronizer into ``clk_core`` (the command FIFO's
write pointer and the response FIFO's read pointer, four Gray bits each,
the two held resets and the core reset) has 111 ps less to resolve at 1
GHz. An estimate, since the kit gives no resolution constant: with the
second stage beside the first, the resolution time is about 1,000 - 33 -
70 = 897 ps (clock-to-output and setup at SS taken as 70 ps); with an
assumed resolution constant of 20 ps, an aperture of 20 ps and a data bit
that toggles at most every other ``clk_seq`` cycle (200 MHz), MTBF =
exp(897 / 20) / (20 ps x 1 GHz x 200 MHz) is about 7.5e12 s (240,000
years) a bit, against about 2.1e15 s at 900 MHz, 280 times less. With a
constant of 25 ps it would be about 31 years a bit, so the figure hinges on
a constant that no file of the kit gives. The pointers move only when
commands and responses do, far below the bound. It stays an open item of
the release: a third stage would add a ``clk_core`` cycle to the link's
command and response latency, which the locked bench compares.

6.6 The pin placer orders each level's pins within their edge spans by the
placement, so a netlist synthesized anew moves them: in run 035 the
grade's partition abstract differed from the 900 MHz grade's in 430 lines
of pin places, and the top's pins moved too. The grade's pre-pin-placement
hook therefore places every signal pin of both levels from the place_pin
commands that the stock flow wrote beside the 900 MHz grade's pin
placement in the same build, after the level's own pins script, and fails
unless every signal port was placed. ``make grade-layout`` stops when that
placement is missing, so ``make layout`` lays the 900 MHz grade out first,
and CI's share places the 900 MHz partition first. The grade's partition
abstract then equals the 900 MHz grade's byte for byte (run 036).

7. Release 1.3's clock-layer report
===================================

Release 1.3's hand-off clock-layer report was read from release 1.2's DEF,
because the ECO's view rule did not pass its own DEF to the report
(``flow/eco.mk``). The rule now passes the ECO's check settings, so the
report reads the ECO's delivered DEF. The report reads the DEF alone, so
release 1.3's database, DEF and every other view stay as they were; the
release run's comparison shows it.
