.. ===========================================================================
.. 037_release.rst
.. Record of release 1.5's clean make signoff, release runs and hand-off
.. ===========================================================================

=====================================================
Run 037: release 1.5, clean make signoff of 840168a
=====================================================

A clean clone of commit 840168a with an empty ``build/`` was taken through
``make signoff`` (143 minutes, exit 0). ``make layout`` built the
partition, release 1.2's top, the ECOs of releases 1.3 and 1.4 and the
1 GHz grade's two levels, with the grade's pins from the 900 MHz grade's
layout in the same build; the sign-off command then ran on the six
configurations in turn, and the project's checks on every top and on the
grade:

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bourgeon_eq_pullin: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS reader_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: every configuration passed and every project check passed

Every sign-off figure of the six configurations equalled its recorded
row; those of the partition and of release 1.4's top equal run 032's, and
those of the grade run 036's, whose two delivered DEFs this run gave byte
for byte. The grade's project checks gave the figures of run 036: flat
timing +29.7 ps setup at SS, hold +10.7 ps at SS and +6.9 ps at FF, worst
clock pin 49.4 ps; SLVT 16.03%, 3.43% and 13.84% in all; routed
utilization 52.96%; every pin of both levels at its 900 MHz place; both
routed netlists EQUIVALENT to the grade's RTL; the reset check passed.

Release runs and hand-off
=========================

``signoff run --release`` then ran on each configuration of the same
build, one at a time, each in its own folder (``build/release/NAME``), and
``make handoff`` beside them:

.. code-block:: text

   reader              SIGNOFF PASS, "release": true   (8 min)
   bourgeon_eq         SIGNOFF PASS, "release": true   (12 min)
   bourgeon_eq_eco     SIGNOFF PASS, "release": true   (13 min)
   bourgeon_eq_pullin  SIGNOFF PASS, "release": true   (11 min)
   reader_1ghz         SIGNOFF PASS, "release": true   (5 min)
   bourgeon_eq_1ghz    SIGNOFF PASS, "release": true   (12 min, second run)

The first release run of ``bourgeon_eq_1ghz`` failed its levels check
(and with it the record's power figure, which counts the partitions
through that check):

   fail reader: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 24.795, recorded as 166.79 (within 3.34)

``make handoff`` had been started beside the release runs, and its layout
step runs the stock flow's GDS merge of every level again, which writes
each GDS anew with new time stamps (run 032's hand-off did the same, after
its release runs). The grade's partition run that the top's levels check
reads (``build/grade_1ghz/so/reader``) had judged the earlier GDS. That
run was repeated on the GDS as delivered (SIGNOFF PASS), then the top's
release run (above). The release runs of the 900 MHz configurations ran
before the merge, so their GDS files differ from the delivered ones in
their time stamps alone; their DEFs and every other view are those that
they judged.

``make handoff`` then stopped in the grade's views:

   hand-off view missing or empty: build/grade_1ghz/handoff/reader/reader_slow_graded.txt

The grade's constraints set their figures through the variables ``name``
and ``value`` of the scope that reads them, and the view writer read its
view's name from ``name`` after reading them: the grade's graded partition
view came out as ``library (port_budget)`` and its note under another
name. The view writer now sets its name again after the constraints
(commit 855591c; the layout, the sign-off and the 900 MHz views do not
read that script), and the grade's views were written again on this
build with it (``make grade-handoff-views``, 12 minutes, exit 0; the graded partition view now reads ``library (reader_slow_graded)`` and every view check passed). The hook in the
constraints files stays as it is, since mending it changes the 900 MHz
files and lays every released level out again; it is listed as a known
weakness.


The released views
==================

``make released-unchanged REFERENCE=<run 032's build>`` compared the
released levels' synthesized and routed netlists, delivered DEFs and
delivered constraints with run 032's, byte for byte:

.. code-block:: text

   PASS  same        syn/reader/synth.v
   PASS  same        syn/bourgeon_eq/synth.v
   PASS  same        handoff/reader/reader.def         (and .v, .func.sdc, .shift.sdc)
   PASS  same        handoff/bourgeon_eq/bourgeon_eq.def          (and the same three)
   PASS  same        handoff/bourgeon_eq_eco/bourgeon_eq.def      (and the same three)
   PASS  same        handoff/bourgeon_eq_pullin/bourgeon_eq.def   (and the same three)
   Released views unchanged against /var/cache/bourgeon_eq/rel14/build

The partition's abstract LEF equals run 032's, and so does the grade's
partition abstract; the grade top's abstract LEF and pin map equal the
900 MHz top's byte for byte. Release 1.3's hand-off clock-layer report is now read
from its own DEF and differs from run 032's in 18 lines (its changed
nets), with every item passing.

Continuous integration (fresh clone, empty HOME, bare environment) passed
on commit 0d6f6ed, whose code equals 840168a's, in 21 minutes beside this
run's sign-off: ``ci: 11 steps passed; open items met in them: none``.
