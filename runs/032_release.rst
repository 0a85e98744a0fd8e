.. ===========================================================================
.. 032_release.rst
.. Record of the clean release run of release 1.4
.. ===========================================================================

===============================
Run 032: release 1.4, clean run
===============================

A fresh clone of commit 9cd1f4b, which carries the sign-off record of
``bourgeon_eq_pullin`` from run 031 in ``runs/signoff.csv``, with an empty
``build/`` folder, was taken through ``make signoff`` at the pinned thread
counts in 110 minutes: synthesis, layout of both levels with their timing
ECO stage, release 1.3's acquisition-rule ECO on the routed top, release
1.4's pull-in length ECO on that, the sign-off command on each
configuration, and the project's own checks with ``-k``. ``make signoff``
ended without an error:

.. code-block:: text

   signoff: every configuration passed and every project check passed

Two earlier starts did not count. The first clone (commit 6a3e0b9) stopped
in ``make layout``, since the synthesis of release 1.4's cells had no rule
to make its source copy first (fixed in commit bd10c86). The second was
stopped by hand in its layout, because ``runs/signoff.csv`` held no row for
``bourgeon_eq_pullin`` and the command's record check would have failed
it; the whole configuration was then recorded on the working build (run
031) and committed. Release 1.4's delivered DEF of this run equals run
031's byte for byte, and the recorded figures equal run 031's.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bourgeon_eq_pullin: 31 passed; not applicable: antenna, rebuilt, faults

Then, on the same build, ``signoff run --release`` on each configuration in
turn, each with its own ``--out`` (``build/so/release_NAME``). The first
ran while ``make signoff``'s own checks were still running, and none ran
beside another. All four reports hold ``"release": true`` and the verdict
PASS, with the row ``clock_transition_ss`` of ``signoff/pending`` open.
The release run of ``bourgeon_eq_pullin`` is excerpted in
``runs/handoff_excerpts/032_pullin_signoff.txt``. Its goals and frozen
check:

.. code-block:: text

   pass cells_moved: 0 (at most 0)       pass cells_removed: 77 (at most 77)
   pass cells_added: 90 (at most 98)     pass nets_rerouted: 239 (at most 312)
   pass ports, pins, pin_order, outline, placement, clock_tree, layer/M8, layer/M9: 0 changes
   figures: setup_slack_ns=0.15132 hold_slack_ns=0.007871 power_mw=148.79 synth_cells=11961

Hold at SS is +24.2 ps, static IR drop 1.19% on VSS (an estimate, on the
macros' typical views), and power 148.79 mW on the workload, 0.02% above
run 029's 148.762 mW.

Own checks
==========

.. code-block:: text

   Flat timing passed                    every top, func and shift, slow and fast
   Flat timing, release 1.4's top        setup +29.2 ps, hold +23.4 / +8.1 ps (SS / FF)
   PASS clock transition                 0 of 15894 clock pins over 50 ps, worst 47.3 ps at clkbuf_leaf_7_clk_core/A
   Clock layer check passed              reader and every top
   SLVT share check passed, limit 32%    whole design 8.94% with release 1.4's top (9324 of 104342 cells)
   Scan shift check passed               every chain of every top; release 1.4's chain 17: 1150 flops, true polarity
   Floorplan check passed                placed and routed, both levels and both ECO'd tops
   XCHECK PASS                           release 1.2's, 1.3's and 1.4's RTL, the rule's registers known
   Verdict: EQUIVALENT (exit 0)          both ECOs' routed netlists against their RTL
   PASSED                                release 1.4's model check, pull-in and reload checks included

Against run 029, setup moved by 0.1 ps and no hold or flat figure moved.
The worst clock pin of release 1.4's top is release 1.2's own leaf buffer
input (47.3 ps), and the leaf that reached 49.5 ps in release 1.3 is at
39.9 ps (run 031).

Continuous integration
======================

``.ci/run`` from a fresh clone of 9cd1f4b, an empty home and a bare
environment passed beside the release runs in 20.5 minutes, and on commit
6a3e0b9 alone in 15.6 minutes:

.. code-block:: text

   ci: 10 steps passed; open items met in them: none

Hand-off
========

``make handoff`` then ran on the same build in 32 minutes and ended
without an error. It left the layout as it was and wrote the views of the
partition and the three tops, release 1.4's into
``build/handoff/bourgeon_eq_pullin/`` by the top's own rules: every view
is there and not empty, its graded Liberty arcs pass against its routed
timing (``Liberty arcs passed``), its clock-layer report is written from
its own DEF, and its abstract LEF and pin map are equal byte for byte to
release 1.3's and release 1.2's.

Not run here: release 1.3's own model check (``make eco-check-vectors``),
which ``make signoff`` leaves out because it fails on ``eco/window`` under
release 1.3's rule, and the gate-level runs of the hand mutants, which ran
on the RTL alone.
