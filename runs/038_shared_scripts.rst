.. ===========================================================================
.. 038_shared_scripts.rst
.. Record of the released levels rebuilt with the shared scripts changed
.. ===========================================================================

=====================================================================
Run 038: released levels rebuilt after the shared scripts changed
=====================================================================

The two-reader derivative reuses the four-reader top's floorplan, geometry,
macro, pin and trunk scripts, which now count the partitions and the table
macros by query, and the top's constraints, which find the last scan chain
by the number of scan ports (commit c237954). The same commit mends the
speed-grade hook of the constraints, which set the Tcl variables ``name``
and ``value`` in the scope that read them: it now sets the named figures
alone, and the graded-view writer's workaround was taken out.

Every changed file is an input of the released levels' first step, so the
layout stamps ran every level again. A clean clone of c237954 was pointed at
run 037's build (the clean run of release 1.5) and ``make layout`` rebuilt
the partition, release 1.2's top, both ECOs and both levels of the 1 GHz
grade from synthesis on:

.. code-block:: text

   inputs of 1_synth changed: reader runs again from 1_synth
   inputs of 1_synth changed: bourgeon_eq runs again from 1_synth
   make layout exit 0 after 6 min

``make released-unchanged`` then compared every released view with a copy
of run 037's, now 32 views: the synthesized and routed netlists, the
delivered DEFs and both modes' delivered constraints of the partition,
release 1.2's top, the ECO'd tops of releases 1.3 and 1.4 and both levels
of the 1 GHz grade, and the partition's abstract and three timing views,
which the derivative places.

.. code-block:: text

   PASS  same        handoff/reader/reader.lef
   PASS  same        grade_1ghz/handoff/bourgeon_eq/bourgeon_eq.shift.sdc
   Released views unchanged against /var/cache/bourgeon_eq/ref037
   released-unchanged exit 0

The partition's graded timing views, written again without the workaround
(``make reader-handoff-liberty``), equal run 037's at all three corners, and
their port arcs passed. The hook's mend and the count-by-query lines thus
change no released database, view or constraint.

Not run here: the sign-off command on the rebuilt levels (their databases
equal run 037's, which signed off) and the hand-off of the tops' graded
views. The next clean ``make signoff`` runs both.
