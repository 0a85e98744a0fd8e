.. ===========================================================================
.. 022_top_grid.rst
.. Record of the top's layout with the denser M8 grid, and the recorded
.. figures of both levels
.. ===========================================================================

=====================================
Run 022: the top's grid and the record
=====================================

Run 021 left one failing check at the top, the IR drop (VSS 1.74% against
1.7%), which M8 and M9 carried for the most part. This run took the top
through layout again with M8 straps every 5 um (commit 20b1b19), on the
partition of run 021, whose views are unchanged. The flow started again
from the grid step, since its script changed; the stages before it were
taken from the saved databases.

Layout
======

The top's global route repaired 192 nets into or over the partitions and
inserted 1,049 buffers in 426 nets; the overflow after its congestion
passes was 2 tracks on 2 gcell edges (run 020: 1), and detailed routing
left no violation. The ECO stage on the routed database found nothing to
fix. The clock-layer report passes at both levels:

.. code-block:: text

   PASS  trunk on M6-M7            0 nets with 0.00 um below M6
   PASS  no clock wire above its layers  0 nets
   Clock layer check passed

Sign-off
========

The top passed every check of the sign-off command but the record, whose
figures were those of run 019:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 379 s
   PASS  drc          3 of 3 items passed, 672 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 3174.5, recorded as 3052.3 (within 61)
           fail setup_slack_ns: 0.049679, recorded as 0.073689 (within 0.0222)
           fail wire_length_um: 3.0869e+05, recorded as 3.0025e+05 (within 6e+03)

With the layouts final, both levels were run again with ``--record``, which
wrote ``runs/signoff.csv`` (commit 5809dd7):

.. code-block:: text

   SIGNOFF PASS reader: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS bourgeon_eq: 30 passed; not applicable: frozen, antenna,
                rebuilt, record

Top figures: setup at SS +49.7 ps (run 020: +73.7), hold at FF +10.9 ps
(+9.6) and at SS +30.3 ps; IR drop 1.19% (8.3 mV, an estimate, since the
macros' power rests on their typical views); DRC 0; 22,867 placed cells;
cell area 3,174.5 um2 (3,052.3); wire length 308,690 um (300,249).

Setup at the top fell by 24 ps with the lowered partitions and the longer
wires of the taller band; the top's cells rose by 1,112, mostly length and
hold buffers placed at global route in the band.

Own checks on the same build
============================

.. code-block:: text

   Flat timing, top, func at slow     setup WNS 29.2 ps, hold WNS 30.2 ps
   Flat timing, top, func at fast     setup WNS 384.7 ps, hold WNS 11.0 ps
   Flat timing, top, shift at slow    setup WNS 356.1 ps, hold WNS 30.2 ps
   PASS  clock transition             0 of 15814 clock pins over 50 ps, worst 43.6 ps
   PASS  u_reader0 error broadcast setup   244.5 ps
   PASS  u_reader0 branch sums setup       548.6 ps
   Clock layer check passed           reader and bourgeon_eq
   SLVT share check passed            whole design 8.80% (9558 of 108671 cells)
   Scan shift check passed            every chain of both levels

The error broadcast and the branch sums close at SS with the aging derate
at every partition; reader 0's error broadcast, which runs round the
keep-out, is the worst of them (+244.5 ps). The flat setup WNS of 29.2 ps
lies inside the partition, as in the partition's own flat run.
