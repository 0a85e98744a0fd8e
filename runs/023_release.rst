.. ===========================================================================
.. 023_release.rst
.. Record of the clean release run of release 1.1
.. ===========================================================================

===============================
Run 023: release 1.1, clean run
===============================

A fresh clone of commit 2dd6ae4, which carries the figures of runs 021 and
022 in ``runs/signoff.csv``, with an empty ``build/`` folder, was taken
through ``make signoff`` at the pinned four threads in 39 minutes:
synthesis, layout of both levels with the ECO stage (which found nothing
to fix at either level), the sign-off command at each level, and the
project's own checks with ``-k``. ``make signoff`` ended with exit code 0.
The routed DEFs and SPEF of both levels equal those of runs 021 (partition)
and 022 (top) byte for byte.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna,
                rebuilt

Then, on the same build, ``signoff run --release`` at each level in turn,
each with its own ``--out``:

.. code-block:: text

   signoff run signoff/reader.toml --release --out build/so/reader_release
   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults                             (9 min)
   signoff run signoff/bourgeon_eq.toml --release --out build/so/bourgeon_eq_release
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna,
                rebuilt                                             (12 min)

Both reports hold ``"release": true``. ``signoff/pending`` holds one row,
``clock_transition_ss``, for a fault of the sign-off command's electrical
check, which itself passes; the release runs passed with it listed. The tag ``v1.1`` was then set on commit
2dd6ae4.

Own checks
==========

.. code-block:: text

   Flat timing passed                  func and shift, slow and fast, both levels
   Clock layer check passed            reader and bourgeon_eq
   SLVT share check passed, limit 32%  whole design 8.80%
   Scan shift check passed             reader and bourgeon_eq, every chain
   Floorplan check passed              reader placed, bourgeon_eq placed,
                                       reader routed, bourgeon_eq routed
   XCHECK PASS: control outputs known in every cycle after reset

The error broadcast and the branch sums close at SS in the flat timing
check, reader 0's error broadcast the worst at +244.5 ps; the worst clock
pin is 43.6 ps at SS against 50 ps, over 15,814 clock pins.

Before and after
================

Run 020 is the last clean run in the frozen partition outline. Its
figures at placement and global route come from a rebuild of commit
0593939 in a scratch clone during run 021, whose projected utilization
(47.95%) and overflow equal run 020's records; the rest are run 020's own.

=================================== ======================== ========================
Figure                              Run 020                  Run 023
=================================== ======================== ========================
Partition die                       80.082 x 99.360 um       80.082 x 90.720 um
Partition core                      75.762 x 95.040 um,      75.762 x 86.400 um,
                                    7,200.4 um2              6,545.8 um2
Top die                             353.970 x 198.180 um     353.970 x 198.180 um
Partition utilization, placed       45.61% (47.95%           50.14% (52.71%
(projected)                         projected)               projected)
Partition utilization, routed       47.54%                   52.23%
Top utilization, placed / routed    55.91% / 56.2%           51.86% / 52.30%
Partition setup WNS / TNS at SS     +23.0 ps / 0             +35.2 ps / 0
Partition hold at SS / FF           +30.4 / +11.2 ps         +31.5 / +11.1 ps
Top setup WNS / TNS at SS           +73.7 ps / 0             +49.7 ps / 0
Top hold at SS / FF                 +25.6 / +9.6 ps          +30.3 / +10.9 ps
Flat setup WNS / TNS at SS          +16.4 ps / 0             +29.2 ps / 0
Flat hold at SS / FF                +26.5 / +9.4 ps          +30.2 / +11.0 ps
Global-route overflow, partition /  9 / 1 tracks             5 / 2 tracks
top
DRC, router violations              0, 0 at both levels      0, 0 at both levels
Placed cells, partition / top       21,412 / 21,755          21,451 / 22,867
Placed cells in all                 107,403                  108,671
Wire length, partition / top        83,831 / 300,249 um      83,222 / 308,690 um
IR drop, partition / top            0.47% / 1.53%            0.34% / 1.19%
(estimates)
Clock-layer report, partition       pass, 27 trunk nets,     pass, 25 trunk nets,
                                    0 below M5               0 below M5
Clock-layer report, top             pass, 165 trunk nets,    pass, 180 trunk nets,
                                    0 below M6               0 below M6
Worst clock pin at SS               45.8 ps                  43.6 ps
=================================== ======================== ========================

Setup and hold are the sign-off command's, flat timing the project's check
on the delivered parasitics; TNS is zero wherever WNS is positive. The
overflow is the global route's after its congestion passes; detailed
routing left no violation.

Hand-off
========

``make handoff-views`` then wrote every view of both levels on the same
build in 10 minutes and ended with exit code 0; every view check passed,
the 48 arcs of the six graded views among them (the ungraded slow view
fails all eight of its arcs, by 15.1 to 38.3 ps, as it must). The
excerpts are ``runs/handoff_excerpts/023_*``, written by
``scripts/handoff_excerpts.py``; the integration notes carry the figures
of these views. The same views written from the build of runs 021 and 022
gave excerpts, pin maps and timing views equal to these, and the routed
pictures (``runs/reader_routed.png``, ``runs/bourgeon_eq_routed.png``) are
byte for byte those of this build.

What this run did not do: the delivered functional SDC was not read back
into the routed top and compared with the level report (last done on run
015), and CI was run on the commits after the tag, not on the tagged
commit itself.
