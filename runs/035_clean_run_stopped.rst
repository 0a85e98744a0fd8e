.. ===========================================================================
.. 035_clean_run_stopped.rst
.. Record of the first clean make signoff of release 1.5, stopped
.. ===========================================================================

===================================================
Run 035: clean make signoff of 02e9f3f, stopped
===================================================

A clean clone of commit 02e9f3f with an empty ``build/`` was started
through ``make signoff``. ``make layout`` ran to its end in 11 minutes (the
partition, release 1.2's top, the ECOs of releases 1.3 and 1.4, and the
1 GHz grade's two levels), and the run was stopped by hand during the
partition's sign-off, for the reason below.

The released levels against run 032
====================================

Before it stopped, the run's released views were compared with run 032's
build, byte for byte:

.. code-block:: text

   same syn/reader/synth.v
   same syn/bourgeon_eq/synth.v
   same handoff/reader/reader.def
   same handoff/bourgeon_eq/bourgeon_eq.def
   same handoff/bourgeon_eq_eco/bourgeon_eq.def
   same handoff/bourgeon_eq_pullin/bourgeon_eq.def
   same handoff/reader/reader.lef

(the GDS files differ in their time stamps alone). The changed 900 MHz
constraints files, build rules and routed-database ECO script left every
released layout as run 032 made it. The grade's two DEFs equalled run
034's.

The grade's pins
================

The grade's partition abstract differed from the 900 MHz grade's in its
pin places (430 lines), and so did the grade's top's pins:

.. code-block:: text

   <         RECT  12.912 0 12.936 0.084 ;      (1 GHz, adc pin)
   >         RECT  13.488 0 13.512 0.084 ;      (900 MHz)

The pin scripts give each level's pins an edge and a span, and the pin
placer orders them within it by the placement, which the grade's netlist
changes. The SoC's floorplan could then not take either grade. The grade
now places every pin of both levels where the 900 MHz grade's layout put
it: its pre-pin-placement hook (``flow/scripts/grade_pins.tcl``) reads
the level's own pins script, then the place_pin commands that the stock
flow wrote beside the 900 MHz grade's pin placement, and fails unless
every signal port was placed from them. With it the grade's partition
abstract equals run 032's byte for byte, and the top's pins stand at run
032's places. The grade's layouts, their sign-off and their record were
made again (run 036), and the release run started anew (run 037).
