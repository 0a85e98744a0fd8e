.. ===========================================================================
.. 041_release.rst
.. Record of release 1.7's clean run
.. ===========================================================================

=========================================
Run 041: release 1.7 from a clean clone
=========================================

Release 1.7 mends the partition's delay update (specification 13.7), so
every level that holds the partition was laid out again. A fresh clone
with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record``, since
the new layouts move the recorded figures. Two earlier starts were stopped
by hand within minutes, before any sign-off: the first at commit 2e8d14f to
add ``SIGNOFF_FLAGS``, the second at b41a7a5, whose range-end case made the
bench a thirteenth run where the sign-off command allows twelve.

Layout
======

The run built commit 9503b3b. Every level was laid out in 22 minutes. The
partition's synthesis gives 17,491 cells against 17,679 in run 040, and
its routed timing ECO found nothing to fix (setup +30.4 ps, hold +7.7 ps
at the flow's corners). Every level keeps its outline and its settings;
the tops' cells follow the new partition views. The new layouts were not
compared with run 040's, whose build this machine does not hold.

Sign-off
========

The partition and release 1.2's and 1.3's tops signed off. Release 1.4's
configuration then failed one check:

.. code-block:: text

   FAIL  frozen       6 of 9 items passed, 134 s
         fail placement: 1 changes: load_slew43547 (removed)
         fail clock_tree: 1 changes: u_sequencer.u_acquisition_rule.load_unacquired$_SDFFE_PP0P_ (was on clkbuf_leaf_19_clk_core.Y, is on clkbuf_leaf_65_clk_core.Y)
         fail listed: 4 frozen.except names that match no change: load_slew42441, u_sequencer.u_acquisition_rule.gap_count[9]*, ...
   SIGNOFF FAIL bourgeon_eq_pullin (not signed off): 29 passed; failed: frozen

Release 1.4's ECO script chooses its moves from the routed release 1.3
top. On the rebuilt top it removed another buffer behind the rule gates and
moved one flop off a leaf at 48.6 ps, where the earlier top had three flops
on a leaf at 49.5 ps:

.. code-block:: text

   PULLIN start: worst clock pin 49.0 ps at u_reader2_clock_drop/A
   PULLIN removed: load_slew43547 (BUFx3_ASAP7_75t_R), no load left
   PULLIN: u_sequencer.u_acquisition_rule.load_unacquired$_SDFFE_PP0P_ moves from clknet_leaf_19_clk_core (48.6 ps) to clknet_leaf_65_clk_core (41.1 ps)
   PULLIN repair: 8 cells added, 0 more existing nets routed again

The configuration's exceptions were brought to these names (commit
f742582), and release 1.4's clock-pin check now reads its limit, release
1.2's worst clock pin, from the same build. Neither is an input of the
layout. The rest of ``make signoff`` (release 1.4's sign-off, the 1 GHz
grade's two, the derivative's and the project checks) then ran on the same
build with that commit:

.. code-block:: text

   SIGNOFF PASS reader: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bourgeon_eq: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS bourgeon_eq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bourgeon_eq_pullin: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS reader_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bourgeon_eq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS bourgeon_eq_dual: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record check is not judged in a ``--record`` run. The new figures
were committed in ``runs/signoff.csv`` (commit 1b958ee) and are listed in
the table below against run 040's.

=================== ===================== ================= ================== ===============
Configuration       Setup at SS (040/041) Hold (040/041)    Power (040/041)    Placed cells
=================== ===================== ================= ================== ===============
reader              +35.2 / +36.7 ps      +11.1 / +10.1 ps  31.68 / 31.55 mW   21,451 / 21,102
bourgeon_eq         +153.5 / +119.9 ps    +7.9 / +6.8 ps    148.77 / 148.37 mW 18,434 / 18,641
bourgeon_eq_eco     +151.4 / +118.2 ps    +7.9 / +6.8 ps    148.76 / 148.37 mW 18,525 / 18,734
bourgeon_eq_pullin  +151.3 / +117.5 ps    +7.9 / +6.8 ps    148.79 / 148.39 mW 18,538 / 18,753
reader_1ghz         +35.1 / +30.0 ps      +11.2 / +11.2 ps  35.50 / 35.55 mW   22,034 / 22,277
bourgeon_eq_1ghz    +122.3 / +97.3 ps     +7.0 / +8.3 ps    166.79 / 167.09 mW 18,547 / 19,603
bourgeon_eq_dual    +192.8 / +181.0 ps    +6.6 / +7.3 ps    75.40 / 75.22 mW   12,321 / 12,026
=================== ===================== ================= ================== ===============

Hold is the worst of every mode and corner. Power rests on the macros'
typical views and is an estimate. Release 1.4's ECO added 96 cells,
removed 77, moved none and routed 244 nets again (plan: at most 98, 0, 77
and 312).

Project checks
==============

The project checks ran on the same build (``make signoff-checks``). Their
results are listed in the table below.

=================================== ==================================================
Check                               Result
=================================== ==================================================
Delay update bench                  pass: 40,199 cycles, ``D`` at 511, 510 and -512
Flat timing, four-reader tops       setup +30.8 ps, hold +22.2 / +8.2 ps (SS / FF),
                                    worst clock pin 49.0 ps, every boundary item
                                    passes (broadcasts and sums +355.1 ps and more)
Clock pins of release 1.4's top     49.0 ps against release 1.2's worst, 49.0 ps
Clock layers                        partition passes; **each four-reader top fails**
                                    (one trunk net, below); 1 GHz top and derivative
                                    pass
SLVT share                          5.35% of all cells (partition 5.82%, top 3.18%)
Scan shift                          every chain of every level, 0 wrong bits
Floorplan and scan targets          pass at every level, placed and routed
Four-state reset                    pass at every top's RTL copy
Equivalence                         EQUIVALENT: both ECOs' routed netlists, the 1 GHz
                                    partition and top, the derivative
Model checks                        release 1.4's and the derivative's: PASSED
1 GHz grade                         flat +25.4 ps, hold +17.6 / +8.8 ps, clock pin
                                    45.9 ps; every pin at its 900 MHz place
Derivative                          flat +30.8 ps, hold +19.3 / +6.4 ps, clock pin
                                    44.3 ps, 145 trunk nets on M6-M7, 12 chains
=================================== ==================================================

The run ended with ``signoff: project checks failed``.

The one failing item is a trunk net of release 1.2's top, which the ECO'd
tops inherit:

.. code-block:: text

   FAIL  trunk on M6-M7                         1 nets with 0.13 um below M6, worst clknet_0__05065_ 0.13; 33.80 um pin access
   trunk  clknet_0__05065_   clk_core  4  0  33.68  0.13  0.22  M2 0.07, M3 0.05, M4 0.06, M5 0.17, M6 23.79, M7 9.54

The net's shapes below M6, read from the routed database, are the via
stacks at its five pins and one M5 stretch of 0.152 um at x = 241.64 um,
y = 136.20 to 136.35 um, between two of its M6 stretches, 1.7 um from the
driver ``clkbuf_0__05065_`` and from every other pin. It is a jog, not a
landing. The landing stage found it in all six of its passes (28 nets
below their layers before, 1 after), and the router reported it each time:

.. code-block:: text

   [WARNING DRT-9860] 1 net(s) miss the layers or lengths of set_net_routing (first: clknet_0__05065_); report_net_routing lists them.

Why the router keeps the jog on M5 rather than on M7 was not found in this
session. It is open (release notes 1.7.6).

Release runs
============

``signoff run --release`` then ran on each configuration at commit
1b958ee, which holds the new record, on the same build, one at a time and
each with its own ``--out``, beside the project checks for the first two
and the last three:

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       11 min
   SIGNOFF PASS reader_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   9 min
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna, rebuilt                  29 min
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; not applicable: antenna, rebuilt, faults              24 min
   SIGNOFF PASS bourgeon_eq_pullin: 31 passed; not applicable: antenna, rebuilt, faults           25 min
   SIGNOFF PASS bourgeon_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt             22 min
   SIGNOFF PASS bourgeon_eq_dual: 31 passed; not applicable: frozen, antenna, rebuilt             11 min

Every report reads ``"release": true``, and each record check compared the
figures with ``runs/signoff.csv`` and passed.

CI (a fresh clone of 1b958ee, an empty ``HOME`` and a bare environment)
passed in 38 minutes beside these runs: ``ci: 14 steps passed; open items
met in them: none``.

Other checks
============

The open item ``clock_transition_ss`` was tried again on the new
partition, in a scratch clone whose grade script set the clock-path limit
to 20 ps: ``signoff run signoff/reader.toml --only electrical -v`` passed
every item (worst slew item 88.2 ps against 90 ps), while the partition's
clock pins reach 41.8 ps. The row stays.

``make phase-check`` passed (40,199 cycles compared, ``D`` at 511, 510 and
-512, both clamps and both carries reached), and ``make phase-check-bad``
failed as it must (24,163 mismatches).

Not run: ``make handoff``, so no view of release 1.7 was written or read
back in this run.
