.. ===========================================================================
.. 042_trunk_step.rst
.. Record of the run that mended the trunk step of the four-reader tops
.. ===========================================================================

=============================================================
Run 042: the four-reader tops' trunk step, from a clean clone
=============================================================

In run 041 the project's clock-layer check failed at the three 900 MHz
four-reader tops: one trunk net of release 1.2's top,
``clknet_0__05065_``, kept an M5 stretch of 0.152 um between two of its M6
stretches, 1.7 um from every pin (run record 041). Run 042 found the cause,
mended the routed stage and laid out and signed off every configuration
again.

Cause
=====

The net's wire and the supply shapes around the stretch were read from run
041's routed database of release 1.2's top (in the layout tool):

.. code-block:: text

   clknet_0__05065_ M6 240.384 136.192 241.660 136.224
   clknet_0__05065_ M5 241.632 136.196 241.656 136.348
   clknet_0__05065_ M6 241.628 136.320 242.976 136.352
   VSS M7 240.488 2.529 241.032 194.960
   VDD M7 241.128 2.913 241.672 192.460

The net's M6 run changes tracks at x = 241.64 um, which lies under the M7
strap pair (VSS and VDD, 1.18 um together). M7 has no free track there, so
the router made the step on M5, the only vertical layer left to it. The
landing stage of the routed stage then blocked, for this stretch, a band
from the nearest pin outline (the driver's, in the row below, at y 135.48
to 135.87 um) to the stretch's x, which does not cover the stretch at y
136.20 to 136.35 um. Each of its six passes therefore routed the net again
with nothing over the step, and the step stayed.

Mend
====

The landing stage (``flow/scripts/clock_trunk_landing.tcl``) now tells a
step from a landing. A step is a stretch on the layer just below the
lowest trunk layer that two of the net's vias up to that layer reach,
apart along it. It is blocked on its own layer along its length, and
across it over every strap of a trunk layer in its direction that lies
over it (pairs taken whole), with 0.1 um beyond; the net is then routed
again. Every other stretch keeps its landing block as before. The stage
runs at every level (partition, tops, derivative, both grades), so a step
at any level is handled.

Trials
======

Both forms of the mend were tried on a copy of run 041's build, where the
stock flow's stage stamps restart a level from the changed stage
(``5_3_fillcell``); ``make layout`` on all levels took 8 and 5 minutes.

- The first form (commit 0c42aa2) took as a step any stretch that the
  nearest outline's band does not reach. Release 1.2's top closed (28
  trunk nets below their layers in the first pass, none after the third,
  8 step blocks), but the form also caught via pads of stacks beside pins
  that the landing blocks had closed before: the derivative's top ended
  with 1 trunk net below its layers and the 1 GHz top with 2, both 0 in run
  041.
- The second form (commit 84155b1), the one above, finds one step in all
  the levels, on release 1.2's top:

  .. code-block:: text

     clknet_0__05065_: step on M5 away from the pins, blocked over 240.388 136.132 241.772 136.348 um
     Clock trunk landings: 28 trunk nets below their layers before, 0 after, 73 blocks (1 over steps away from the pins), 0 nets routed round pins

  The partition at both grades, the 1 GHz top and the derivative found no
  step, and their DEF files, abstracts and timing views were byte for
  byte those of run 041. The routed stage's own timing report of release
  1.2's top read as in run 041 (setup +109.4 ps, hold +1.3 ps, clock slew
  49.0 ps at the flow's corners), and the router left only the 76 spacing
  markers between the M8 straps that it reported before. The clock-layer
  check passed at the tops of releases 1.2, 1.3 and 1.4. The ECO scripts of
  releases 1.3 and 1.4 printed the same choices as in run 041.

A whole sign-off of release 1.2's top on that copy failed its ``levels``
check, since the copy held no run of the partition on the partition's new
GDS; it was stopped, and the sign-off moved to the clean clone below.

The close-ups ``042_step_run041.png`` and ``042_step_run042.png`` show
the net (highlighted) on M5 to M7 in a 9 x 5 um window, from run 041's DEF
and from run 042's, drawn by ``flow/scripts/net_picture.tcl``:

.. code-block:: text

   QT_QPA_PLATFORM=offscreen FLOW_HOME=$FLOW_HOME PARTITION_LEF=build/handoff/reader/reader.lef \
   DEF=build/handoff/bourgeon_eq/bourgeon_eq.def IMAGE=step.png NET=clknet_0__05065_ \
   AREA="236.5 133.5 245.5 138.5" LAYERS="M5 M6 M7" openroad -exit -no_splash flow/scripts/net_picture.tcl

In run 041 the net steps on M5 at the VDD strap's east edge; in run 042
it steps on M7 just east of the pair.

Layout
======

A fresh clone of commit 84155b1 with an empty ``build/`` ran ``make
layout`` in 22 minutes. Its DEF files of every level equal those of the
trial build. Against run 041, the partition at both grades, the 1 GHz
top and the derivative are the same layouts (same DEF, abstracts and
views); their GDS files were merged again and differ in their time
stamps, so every configuration was signed off again. The three
four-reader tops differ in the rerouted net and its neighbours. The clone
was then brought to commit 37769ed, which changes only
``signoff/pending`` and the specification, for the first round of
sign-off runs, and to f3c8faf, which changes how the make files treat an
unchanged GDS and no layout input, for the second.

Sign-off
========

``signoff run --release`` ran on each configuration in turn, each with its
own ``--out`` (``make signoff-reader`` and the rest with
``SIGNOFF_FLAGS=--release``), while the project checks ran beside them.
All seven gave SIGNOFF PASS in a first round (02:44 to 05:01). Six of them
were then run again on the same layouts after ``make handoff`` had merged
their partitions' GDS again (see Hand-off below); the derivative's run,
whose inputs had not changed then, is its first. The derivative and the
1 GHz top were signed off once more in the hand-off build (Hand-off,
below):

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults             15 min
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna, rebuilt                        25 min
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; not applicable: antenna, rebuilt, faults                    24 min
   SIGNOFF PASS bourgeon_eq_pullin: 31 passed; not applicable: antenna, rebuilt, faults                 23 min
   SIGNOFF PASS reader_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults         9 min
   SIGNOFF PASS bourgeon_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt                   22 min
   SIGNOFF PASS bourgeon_eq_dual: 31 passed; not applicable: frozen, antenna, rebuilt                   12 min

Every report reads ``"release": true``. The record check compared each
run's figures with ``runs/signoff.csv``, which holds run 041's, and
passed; the figures were not recorded again. They are listed in the table
below against run 041's.

=================== ===================== ================= ==================== ===============
Configuration       Setup at SS (041/042) Hold (041/042)    Power (041/042)      Wire (041/042)
=================== ===================== ================= ==================== ===============
reader              +36.7 / +36.7 ps      +10.1 / +10.1 ps  31.55 / 31.55 mW     same
bourgeon_eq         +119.9 / +119.9 ps    +6.8 / +6.8 ps    148.37 / 148.37 mW   295,889 / 295,871 um
bourgeon_eq_eco     +118.2 / +118.2 ps    +6.8 / +6.8 ps    148.37 / 148.37 mW   296,493 / 296,476 um
bourgeon_eq_pullin  +117.5 / +117.4 ps    +6.8 / +6.8 ps    148.39 / 148.39 mW   296,717 / 296,700 um
reader_1ghz         +30.0 / +30.0 ps      +11.2 / +11.2 ps  35.55 / 35.55 mW     same
bourgeon_eq_1ghz    +97.3 / +97.3 ps      +8.3 / +8.3 ps    167.09 / 167.09 mW   same
bourgeon_eq_dual    +181.0 / +181.0 ps    +7.3 / +7.3 ps    75.22 / 75.22 mW     same
=================== ===================== ================= ==================== ===============

Hold is the worst of every mode and corner. Power rests on the macros'
typical views and is an estimate. Placed cells, synthesized cells,
utilization, IR drop, mutants and coverage are the same in both runs.

Project checks
==============

``make signoff-checks`` ran on the same build. Its results are listed in
the table below.

=================================== ==================================================
Check                               Result
=================================== ==================================================
Delay update bench                  pass: 40,199 cycles, ``D`` at 511, 510 and -512
Flat timing, four-reader tops       setup +30.8 ps, hold +22.2 / +8.2 ps (SS / FF),
                                    worst clock pin 49.0 ps, every boundary item
                                    passes (broadcasts and sums +355.1 ps and more)
Clock pins of release 1.4's top     49.0 ps against release 1.2's worst, 49.0 ps
Clock layers                        pass at every level: no trunk net below its
                                    layers at the partition (both grades), the
                                    three four-reader tops, the 1 GHz top and the
                                    derivative
SLVT share                          5.35% of all cells at release 1.2's top, 5.34%
                                    at releases 1.3 and 1.4 (partition 5.82%);
                                    11.76% at 1 GHz
Scan shift                          every chain of every level, 0 wrong bits
Floorplan and scan targets          pass at every level, placed and routed
Four-state reset                    pass at every top's RTL copy
Equivalence                         EQUIVALENT: both ECOs' routed netlists, the 1 GHz
                                    partition and top, the derivative
Model checks                        release 1.4's and the derivative's: PASSED
1 GHz grade                         flat +25.4 ps, hold +17.6 / +8.8 ps, clock pin
                                    45.9 ps; every pin at its 900 MHz place
Derivative                          flat +30.8 ps, hold +19.3 / +6.4 ps, clock pin
                                    44.3 ps, 12 chains
=================================== ==================================================

The run ended with ``signoff: every configuration passed and every project
check passed`` after 158 minutes. The clock-layer report of release 1.2's
top reads:

.. code-block:: text

   PASS  clock nets found                       171 trunk, 374 leaf
   PASS  trunk on M6-M7                         0 nets with 0.00 um below M6, worst ; 33.86 um pin access
   Clock layer check passed

Hand-off
========

``make handoff-views`` was first started on the sign-off build after
the first sign-off runs and stopped by hand within a minute, to run ``make
handoff`` in its place. The layout step of ``make handoff`` merged the GDS of the
partition, release 1.2's top and the 1 GHz partition again, with new time stamps, so
that the GDS judged by six of the finished runs was no longer the one in
the build (the SHA-256 that each report lists for its inputs no longer
matched). It was stopped by hand within two minutes. The stock flow's
merge was forced on every call; ``make layout`` now leaves an unchanged
GDS as it is (commit f3c8faf, release notes 1.7.2). The clone was brought
to that commit, and the partition, the three four-reader tops and the
1 GHz partition and top were signed off again on the GDS now in the build;
the derivative's run, whose inputs had not changed, stood. The listing
above holds the second runs for those six and the first for the
derivative.

``make handoff`` then ran at commit f3c8faf in a second clone on a copy of
the build (the sign-off runs' folders left out), while the sign-off runs
went on: 108 minutes, with 21 Liberty arc checks, 7 SDC read-back checks,
7 clock-layer reports and 20 flat timing sessions passed. Its layout step
merged the GDS of the 1 GHz top and of the derivative again, once: their
partitions' GDS copies had taken the dates of the merge above, newer than
theirs. No other GDS was written. For each configuration, every built
file that the sign-off report lists among its inputs (GDS, DEF, netlist,
abstract, Liberty, and at a top the partition run's report) was compared
by SHA-256 between the report and the hand-off build, by a short script
outside the repository (the same comparison had found the re-merged GDS
files above). The partition, the three four-reader tops and the 1 GHz
partition matched in every file; the 1 GHz top and the derivative
differed in their own GDS, and the derivative also in the partition run's
report, since the partition had been signed off again after it. Those two
configurations were therefore signed off again in the hand-off build,
with copies of the two partition runs of the sign-off build, whose inputs
match the hand-off build's files:

.. code-block:: text

   SIGNOFF PASS bourgeon_eq_dual: 31 passed; not applicable: frozen, antenna, rebuilt                   12 min
   SIGNOFF PASS bourgeon_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt                   24 min

The comparison then found every listed input of every configuration
equal in the hand-off build (7 configurations, 259 files). Excerpts of
the hand-off views are in
``handoff_excerpts/042_timing.txt``, ``042_clock_layers.txt`` and
``042_liberty.txt`` (``make handoff-excerpts HANDOFF_RUN=042``), and of
the sign-off, check and hand-off logs in ``042_release.txt``.

CI and other checks
===================

CI (a fresh clone of 5d77c50, an empty ``HOME`` and a bare environment)
passed in 41 minutes beside the sign-off runs: ``ci: 14 steps passed;
open items met in them: none``. CI passed again on commit e4bfa4f, after
the make files' change for an unchanged GDS (f3c8faf) and the documents,
in 26 minutes alone: ``ci: 14 steps passed; open items met in them:
none``.

The open item ``clock_transition_ss`` was tried again on release 1.2's
top of this run, in a scratch clone whose grade script set the clock-path
limit to 20 ps: ``signoff run signoff/bourgeon_eq.toml --only electrical
-v`` passed every item, among them ``clkbuf_1_0_0_clk_core/A`` at 44.6 ps
at FF, while the top's clock pins reach 49.0 ps at SS. The row stays.

No ECO or metal-change script became unneeded with the new layout.
