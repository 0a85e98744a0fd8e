.. ===========================================================================
.. release_notes.rst
.. Release 1.0 of Bourgeon-EQ
.. ===========================================================================

==============================
Bourgeon-EQ release notes, 1.0
==============================

1. Release
==========

Release 1.0 is the commit with the annotated tag ``v1.0``. Run 016 took a
clean checkout of that commit through ``make signoff`` and then ran the
sign-off command with ``--release`` at both levels. Its record,
``runs/016_release.rst``, is committed after the tag and changes no file
that the build reads.

**The design is not signed off.** Both levels pass the sign-off command,
but two of the project's own checks fail (section 3), so ``make signoff``
ends with an error. The hand-off views of section 4 are taken from the
closure layouts of run 015, which run 016 rebuilt with the same figures.

2. Runs
=======

The runs that this release rests on are listed in the table below; their
records are in ``runs/``.

======= ======================================================================
Run     Content
======= ======================================================================
011     Clock trunks kept clear of the power straps and held to their layers
012     Scan order by clock leaf and no kept placement repair in the
        partition: 135,905 to 107,530 placed cells
013     Clock transition at SS and the scripted ECO stage on the routed
        database
014     Trunk landings rerouted beside their pins in the ECO stage
015     Closure layouts of both levels, SIGNOFF PASS at both, recorded
016     ``make signoff`` and ``signoff run --release`` from a clean checkout
======= ======================================================================

3. Open items
=============

The items below stay open in ``signoff/pending`` with their figures.

=========================== ====================================================
Item                        Figure and reason
=========================== ====================================================
Clock trunk layers          Top: 8 trunk nets with 2.34 um below M6, at most
                            0.42 um a net, beside the pins of gated-subtree
                            roots (run 015). The partition passes. Three
                            attempts (runs 007 to 010, 011, 014) have not
                            removed these jogs for every layout.
Partition utilization       47.4% routed against 52% (run 015). The outline
                            stays as frozen while run 012 removed about 6,900
                            buffers that the flow had placed without need.
                            Meeting the target needs a smaller partition
                            outline, which changes the frozen outlines of both
                            levels. The placed check of CI fails on it too.
Clock transition at SS      A fault of the sign-off command: its electrical
                            check holds clock pins to the 90 ps data limit.
                            The clock-transition item of the flat timing check
                            stands in and passes (worst 44.4 ps against 50 ps,
                            run 015).
=========================== ====================================================

Other weaknesses, found by reasoning or by the runs, are the following.

- The zones case meets its per-sector error limit of 5.5 with a margin of
  0.23 (worst sector 5.27). The phase stands still in hold, so each gap
  leaves a phase step that the frequency register partly learns.
- Acquiring the first sector after a zone switch, or after a gap of more
  than 2,500 cycles, throughout is a rule for the software that drives the
  block (specification, section 4.8). No hardware enforces it.
- The landing allowances of the clock-layer report are written both in the
  report and in the ECO stage's landing step.
- The trunk landing step holds trunk nets to their layers through a command
  of the layout tool itself (``tools/clock_trunk_routing.tcl``). With plain
  OpenROAD the step is skipped.
- The top is timed in sign-off with the partition's ungraded timing views,
  whose setup and hold checks carry no derate. Flat timing across the
  hierarchy covers those paths and passes.
- The delivered SPEF is the layout tool's extraction, with 8 to 11% more
  wire capacitance than the sign-off command's own.

4. Hand-off
===========

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``. They are listed, with what each holds, in the
integration notes, section 2. Short excerpts of the views of run 015 are in
``runs/handoff_excerpts/``. The views themselves are not kept in the
repository.

5. Changes after 1.0
====================

The commits after the tag are not part of the release. Runs 018 and 019
place the trunk pins of different clock nets a global-route cell apart and
add a last landing pass in the ECO stage, after which the clock-layer
report passes at both levels and the item is closed. The partition's
utilization (47.5% routed in run 019) and the clock-transition row of the
sign-off command stay open. The hand-off views of these layouts are
written by ``make handoff`` as for the release.
