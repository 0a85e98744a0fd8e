.. ===========================================================================
.. 026_release.rst
.. Record of the clean release run of release 1.2
.. ===========================================================================

===============================
Run 026: release 1.2, clean run
===============================

A fresh clone of commit 8c70e79, which carries the figures of run 025 in
``runs/signoff.csv``, with an empty ``build/`` folder, was taken through
``make signoff`` at the pinned four threads in 42 minutes: synthesis,
layout of both levels with the ECO stage, the sign-off command at each
level, and the project's own checks with ``-k``. ``make signoff`` ended
with exit code 0. The routed SPEF of both levels and the partition's
delivered DEF equal those of run 025 byte for byte; the top's delivered DEF
equals run 025's but for the seven routing blockages of the keep-out,
which the new hand-off rule writes (run 025 record).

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
                rebuilt, levels, faults
   signoff run signoff/bourgeon_eq.toml --release --out build/so/bourgeon_eq_release
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna,
                rebuilt

Both reports hold ``"release": true``. ``signoff/pending`` holds one row,
``clock_transition_ss``, for a fault of the sign-off command's electrical
check, which itself passes; the release runs passed with it listed. The
tag ``v1.2`` was then set on commit 8c70e79. CI (``.ci/run`` from a fresh
clone, an empty home and a bare environment) passed on that commit:
``ci: 7 steps passed; open items met in them: none`` (9 min 24 s).

The top's figures are those of run 025: setup +153.5 ps at SS, hold +24.2
ps at SS and +7.9 ps at FF, 148.766 mW, IR drop 0.959% (VDD) and 1.191%
(VSS), both estimates. The partition's are those of run 023.

Own checks
==========

.. code-block:: text

   Flat timing passed                  func and shift, slow and fast, both levels
   Clock layer check passed            reader and bourgeon_eq
   SLVT share check passed, limit 32%  whole design 8.94%
   Scan shift check passed             reader and bourgeon_eq, every chain
   Floorplan check passed              reader placed, bourgeon_eq placed,
                                       reader routed, bourgeon_eq routed
   XCHECK PASS: control outputs known in every cycle after reset

Flat timing gives setup +29.2 ps at SS (a path inside the partition, as in
run 023), hold +23.4 ps at SS and +8.1 ps at FF. The error broadcast and
the branch sums close at SS, reader 0's error broadcast the worst at
+323.9 ps; the worst clock pin at SS is 47.3 ps against 50 ps. The top's
routed utilization is 51.95%, the partition's 52.23%.

Cells
=====

``make cell-classes`` gives 21,451 placed cells in the partition and
18,434 at the top, 104,238 in all; the classes are in the specification,
section 11.4, and equal those of run 024's trial T4.

Hand-off
========

``make handoff-views`` then wrote every view of both levels on the same
build in 12 minutes and ended with exit code 0. Every view check passed,
the 48 arcs of the six graded views among them, and the new read-back of
the delivered functional constraints passed at both levels with no
difference at all (partition +29.0 ps setup and +32.2 ps hold at SS, top
+145.1 and +23.4 ps, over 440 and 177 ports). The top's delivered DEF
carries the keep-out's seven routing blockages. The excerpts are
``runs/handoff_excerpts/026_*``, written by ``scripts/handoff_excerpts.py``;
the integration notes carry the figures of these views. The partition's
routed picture is byte for byte run 023's; the top's picture
(``runs/bourgeon_eq_routed.png``) is new.

After the tag, the two trees' repair loops were merged into one procedure
(commit c890ab6). The top rebuilt from placement with it gave a global
route DEF equal to run 025's and a routed SPEF equal to run 026's, byte for
byte; the sign-off command was not run again on that rebuild.

What this run did not do: the top still places 1,434 cells more than the
planned 17,000 (specification, section 11.4), and the shift-mode
constraints and the fast corner are not read back.
