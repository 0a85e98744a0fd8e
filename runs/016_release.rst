.. ===========================================================================
.. 016_release.rst
.. Record of the release run of Bourgeon-EQ 1.0
.. ===========================================================================

=======================================
Run 016: release 1.0 from a clean clone
=======================================

A fresh clone of commit acb8838, which carries the tag ``v1.0``, with an
empty ``build/`` folder, was taken through ``make signoff`` at the pinned
four threads. Synthesis, layout of both levels with the ECO stage, the
sign-off command at each level and the project's own checks took 36
minutes. The sign-off command then ran with ``--release`` at both levels
on the same build.

Both levels passed, with the record check comparing every main figure with
those that run 015 wrote to ``runs/signoff.csv``. Every figure of the two
reports equals run 015's, except the simulator's run time.

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna,
                rebuilt
   with --release:
   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna,
                rebuilt

The project's own checks ran to their end with ``-k``. Flat timing in both
modes at both corners, SLVT share, scan shift through every chain, the
top's floorplan check and the four-state reset check passed. Two failed,
as in run 015, so ``make signoff`` ended with exit code 2 and the design is
not signed off.

.. code-block:: text

   FAIL  trunk on M6-M7                 8 nets with 2.34 um below M6, worst clknet_0__05064_ 0.42,
                                        clknet_4_0_0_clk_core 0.34, _05063_ 0.33; 35.07 um pin access
   FAIL  projected routed utilization   47.95% with 6% growth of the placed cells, target 52 +- 2

The README's target table was compared with this run figure by figure;
it quotes run 015, whose figures this run repeats.

CI (``.ci/run``) ran from a fresh clone of the same commit with an empty
``HOME`` and a bare environment. Every step passed but ``placed-checks``,
which failed on the same utilization item.
