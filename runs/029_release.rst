.. ===========================================================================
.. 029_release.rst
.. Record of the clean release run of release 1.3
.. ===========================================================================

===============================
Run 029: release 1.3, clean run
===============================

A fresh clone of commit 73a886c, which carries the ECO's sign-off record of
run 028 in ``runs/signoff.csv``, with an empty ``build/`` folder, was taken
through ``make signoff`` at the pinned four threads in 69 minutes:
synthesis, layout of both levels with their timing ECO stage, the
acquisition-rule ECO on the routed top, the sign-off command on each
configuration, and the project's own checks with ``-k``. ``make signoff``
ended without an error. The tag ``v1.3`` is on commit 157799a, which
differs from 73a886c only in ``.ci/run`` (it installs ``patch``).

The build equals those of runs 026 and 028: release 1.2's delivered DEF of
both levels and routed SPEF of the top equal run 026's byte for byte, and
the ECO'd top's delivered DEF and routed SPEF equal run 028's.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; not applicable: antenna, rebuilt, faults

Then, on the same build, ``signoff run --release`` on each configuration in
turn, each with its own ``--out``; all three reports hold
``"release": true``, with both rows of ``signoff/pending`` open:

.. code-block:: text

   signoff run signoff/reader.toml --release --out build/so/reader_release
   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/bourgeon_eq.toml --release --out build/so/bourgeon_eq_release
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff run signoff/bourgeon_eq_eco.toml --release --out build/so/bourgeon_eq_eco_release
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's configuration's goals and frozen check:

.. code-block:: text

   pass cells_moved: 0 (at most 0)      pass cells_removed: 0 (at most 0)
   pass cells_added: 91 (at most 110)   pass nets_rerouted: 143 (at most 200)
   pass ports, pins, pin_order, outline, placement, clock_tree, layer/M8, layer/M9: 0 changes
   note: clock_tree: frozen.except allows 13 changes

Own checks
==========

.. code-block:: text

   Flat timing passed                   both tops, func and shift, slow and fast
   Clock layer check passed             reader, bourgeon_eq and the ECO'd top
   SLVT share check passed, limit 32%   whole design 8.93% with the ECO'd top
   Scan shift check passed              every chain of both tops; ECO'd chain 17 1149 flops
   Floorplan check passed               placed and routed, both levels and the ECO'd top
   XCHECK PASS                          release 1.2's RTL and the changed RTL
   Verdict: EQUIVALENT (exit 0)         ECO's routed netlist against the changed RTL
   MISS  window: sector 2 error rms 6.61, 0 slicer errors (open item eco_vectors_window)

The figures of the ECO'd top against release 1.2's are those of run 028
(its record); the worst clock pin at SS in flat timing is 49.5 ps on the
ECO'd top (a new flop, ``gap_count[9]``) and 47.3 ps on release 1.2's.

Hand-off
========

Continuous integration (``.ci/run`` from a fresh clone, an empty home and
a bare environment) passed on the tagged commit 157799a,
``ci: 9 steps passed; open items met in them: none`` (8 min 47 s), and on
commit 4c5a1c3, which adds the ECO's early sign-off to it (8 min 6 s).

``make handoff-views`` then wrote the views of the partition, release 1.2's
top and the ECO'd top on the same build in 21 minutes, the last into
``build/handoff/bourgeon_eq_eco/`` by the top's own rules: every view is
there and not empty, the ECO'd top's graded Liberty arcs pass against its
routed timing (``Liberty arcs passed``), and its pin map and abstract LEF
are equal byte for byte to release 1.2's.

Not run here: the ECO's ``signoff run --early``, which is not part of
``make signoff``; it joined continuous integration after the tag and passed
there (4 checks, 24 s).
