.. ===========================================================================
.. 013_clock_transition.rst
.. Record of the clock transition fix and the ECO stage
.. ===========================================================================

=====================================================
Run 013: clock transition at SS and the ECO stage
=====================================================

A first version of the timing ECO stage (``flow/scripts/route_eco.tcl``,
sourced ahead of filler placement on the routed database) was run on the
partition of run 010. It found no setup, hold or capacitance miss, but one
slew miss: ``clock_leaf_010094/A`` at 53.7 ps at SS against the grade's
clock limit of 50 ps. The sign-off command had passed the same pin in run
010, because its electrical check holds clock pins to the 90 ps data limit
alone. A probe of the flat design of run 010 in ``sta`` then found 28 clock
pins over 50 ps at SS, all at the top but one in each partition.

.. code-block:: text

   clkbuf_8_2__f_clk_core/Y net clknet_8_2__f_clk_core  BUFx4f  loads 12  86.9 ps
      clock_leaf_119226/A  BUFx10  89.3 ps      (ten more clock_leaf_*/A alike)
   u_reader0/clock_leaf_010094/A                 53.6 ps  (on the root net)

Two causes were found, both in the clock leaves that ``post_cts.tcl`` adds
after the tree. At the top, every clock gate on a net of the tree's
buffers got a leaf buffer of its own on the parent net, so one BUFx4f came
to drive twelve BUFx10 inputs. In the partition, the macro's leaf buffer
was placed at the macro, which stretched the root net across the block;
sizing its driver up to BUFx24 still left 62 ps at placement.

The fix puts the gates of one net on one shared leaf, places every leaf
beside the cell that it copies, and sizes clock drivers up to the clock
limit after the tree and again in the ECO stage
(``flow/scripts/clock_slew.tcl``). The register-tree balance at the top
then needed a second step, which failed because the first step's buffer
was already under dont_touch; the chain is now held only once complete.
The flat timing check gained a clock-transition item at SS, which stands
in for the sign-off command (pending row ``clock_transition_ss``). It
fails on the layouts of run 010 and passes on the new ones.

The table below compares run 010 with the layouts of commit 69409d7 (four
threads); the ECO stage found nothing to fix at either level.

============================== ================== ==================
Figure                         Run 010            69409d7
============================== ================== ==================
Clock pins over 50 ps at SS    28                 0
Worst clock pin at SS, top     89.3 ps            44.6 ps
Worst clock pin at SS, reader  53.6 ps            41.9 ps
Flat setup at SS, func         +22.3 ps           +26.1 ps
Flat hold at SS / FF, func     +24.7 / +8.8 ps    +23.3 / +9.0 ps
Top setup, flow's extraction   +67.9 ps           +72.1 ps
============================== ================== ==================

The sign-off command was not run on these layouts; they were superseded by
the closure run.
