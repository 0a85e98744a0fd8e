.. ===========================================================================
.. 020_clean_make_signoff.rst
.. Record of the clean sign-off run with the new record
.. ===========================================================================

===========================================
Run 020: make signoff with the new record
===========================================

A fresh clone of commit 071dca8, which carries the figures of run 019 in
``runs/signoff.csv``, with an empty ``build/`` folder, was taken through
``make signoff`` at the pinned four threads in 36 minutes: synthesis,
layout of both levels with the ECO stage, the sign-off command at each
level, and the project's own checks with ``-k``. The layouts are those of
run 019, whose flow scripts it shares. CI (``.ci/run`` from a fresh clone,
with an empty ``HOME``) passed on the same commit.

Both levels passed the sign-off command, the record check included. Every
figure of the two reports equals run 019's, except the simulator's run
time.

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna,
                rebuilt

Every own check passed but one, so ``make signoff`` ended with exit code 2
and the design is not signed off.

.. code-block:: text

   Flat timing passed                  func and shift, slow and fast
   Clock layer check passed            reader and bourgeon_eq
   SLVT share check passed, limit 32%  whole design 7.57%
   Scan shift check passed             reader and bourgeon_eq, every chain
   Floorplan check passed              bourgeon_eq
   XCHECK PASS: control outputs known in every cycle after reset
   FAIL  projected routed utilization  47.95% with 6% growth of the placed cells, target 52 +- 2

The failing item is the partition's utilization, which stays in
``signoff/pending``: the frozen outline is larger than the cells of the
present flow need. The hand-off views were then written in the same build
with ``make handoff-views``, and their excerpts are in
``runs/handoff_excerpts/020_*``.
