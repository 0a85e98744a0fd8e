.. ===========================================================================
.. 040_release.rst
.. Record of release 1.6's clean run
.. ===========================================================================

======================================
Run 040: release 1.6 from a clean clone
======================================

A fresh clone of commit 7fcd9fc with an empty ``build/`` ran ``make
signoff``: the layout of every level (the partition, release 1.2's top,
both ECOs, both levels of the 1 GHz grade and the two-reader derivative's
top), the sign-off command at each of the seven configurations in turn,
then every project check.

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bourgeon_eq_pullin: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS reader_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bourgeon_eq_dual: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: every configuration passed and every project check passed
   make signoff exit 0 after 141 min

Each configuration's record check compared its figures with
``runs/signoff.csv`` and passed. The figures equal those recorded before:
the six released configurations' those of run 037, and the derivative's
those of run 039, whose delivered DEF, synthesized netlist and routed
netlist run 040 reproduced byte for byte.

=================== ========== ========== ========= ============
Configuration       Setup, SS  Hold       Power     Placed cells
=================== ========== ========== ========= ============
reader              +35.2 ps   +11.1 ps   31.68 mW  21,451
bourgeon_eq         +153.5 ps  +7.9 ps    148.77 mW 18,434
bourgeon_eq_eco     +151.4 ps  +7.9 ps    148.76 mW 18,525
bourgeon_eq_pullin  +151.3 ps  +7.9 ps    148.79 mW 18,538
reader_1ghz         +35.1 ps   +11.2 ps   35.50 mW  22,034
bourgeon_eq_1ghz    +122.3 ps  +7.0 ps    166.79 mW 18,547
bourgeon_eq_dual    +192.8 ps  +6.6 ps    75.40 mW  12,321
=================== ========== ========== ========= ============

Hold is the worst of every mode and corner. Power rests on the macros'
typical views and is an estimate.

``signoff run --release`` then ran on each configuration on the same build,
one at a time, each with its own ``--out``, before the hand-off:

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; ...                  exit 0 after 9 min
   SIGNOFF PASS bourgeon_eq: 31 passed; ...             exit 0 after 11 min
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; ...         exit 0 after 12 min
   SIGNOFF PASS bourgeon_eq_pullin: 31 passed; ...      exit 0 after 13 min
   SIGNOFF PASS reader_1ghz: 29 passed; ...             exit 0 after 5 min
   SIGNOFF PASS bourgeon_eq_1ghz: 31 passed; ...        exit 0 after 12 min
   SIGNOFF PASS bourgeon_eq_dual: 31 passed; ...        exit 0 after 7 min

Every report reads ``"release": true``. ``make handoff`` then wrote every
view of every level in 52 minutes, the derivative's into
``build/handoff/bourgeon_eq_dual/``, where its graded views' port arcs and
the read-back of its delivered constraints passed (``SDC read-back check
passed``, 125 ports, largest difference 0.000 ps). ``make
released-unchanged`` against the copy of run 037's views then gave
``Released views unchanged``, all 32 views the same.

Not run here: the sign-off command after ``make handoff``, which merges
every GDS again with new time stamps (release notes, known weaknesses).
