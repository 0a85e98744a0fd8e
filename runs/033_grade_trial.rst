.. ===========================================================================
.. 033_grade_trial.rst
.. Record of the 1 GHz grade's path groups and trial layout
.. ===========================================================================

=================================================
Run 033: 1 GHz grade, path groups and trial layout
=================================================

Release 1.5's speed grade (``doc/grade_1ghz.rst``) was judged first on the
partition's placement, then on a trial layout of both levels timed by the
sign-off command's timing checks alone (``--only``), each in its own
folder. Every layout ran at four threads.

Release 1.4's placement at 1.000 ns
===================================

Run 032's placed partition (release 1.4's netlist, synthesized at 1.111 ns)
was timed at SS with placement parasitics under the grade's functional
constraints, by the placed report with its new table of path groups (the
unit that holds each end):

.. code-block:: text

   worst slack max -98.56
   tns max -9528.45
   group                        ends    below   worst_ps     tns_ps
   u_gain                        226       57      -98.6    -1256.5
   u_weights                     374       75      -95.4    -2188.1
   u_loop_error                  756       85      -84.6    -2738.1
   u_fir                         752       94      -81.2    -1412.4
   u_interpolator                696       86      -70.2     -936.4
   u_phase                       192       69      -60.5     -470.5
   u_taps                        218       64      -45.9     -526.4

(``below`` counts the ends under +82 ps.) The same placement at 1.111 ns
gives +12.44 ps with no failing end. Seven units fail together, so the
shortfall lies across the datapath.

Fix F1: synthesis at the grade's period
=======================================

Synthesis with the grade's constraints and no RTL change gave 18,487 cells
and 2,880.6 um2 (release 1.4: 17,682 and 2,811.7), with +5 ps by its own
estimate of the layout. Its placement:

.. code-block:: text

   worst slack max -10.85
   tns max -22.63
   u_weights                     374       54      -10.9      -11.9
   u_gain                        226       28       -5.8      -10.8
   u_fir                         752       70        3.1        0.0
   Utilization: 50.98% (3336.7 of 6545.8 um2, 21961 instances)

Synthesis with the changed 900 MHz constraints files gave release 1.4's
netlist of each level byte for byte.

Trial layout of both levels (F2)
================================

``make grade-layout`` then took both levels to GDS by the 900 MHz grade's
rules (partition 1.5 minutes, top about 3). Sign-off's timing checks
passed at both levels:

.. code-block:: text

   reader_1ghz       figures: period_ns=1 setup_slack_ns=0.018022 hold_slack_ns=0.011169
   bourgeon_eq_1ghz  figures: period_ns=1 setup_slack_ns=0.10225 hold_slack_ns=0.005652
                     max_delays_ns=1

The routed partition's mean register latency at SS was 220.8 ps (release
1.4: 220.2 ps, ``flow/scripts/partition_latency.tcl``), which became the
grade's setting in the top's layout, and the top was laid out again with
it. F2 took the partition from -10.9 ps placed to +18.0 ps routed, so F3 to
F5 were not needed.

The project's checks on the first trial top: flat timing passed in every
session (func at SS +13.2 ps setup, +21.9 ps hold; at FF hold +5.6 ps;
clock pins worst 45.9 ps), SLVT 10.84% / 3.53% / 9.58%, every chain of the
partition shifted, and the clock-layer check failed one item:

.. code-block:: text

   FAIL  trunk on M6-M7   1 nets with 0.19 um below M6, worst clknet_3_3__f__05045_ 0.19

That top was replaced by the one laid out with the measured latency, whose
checks are in run 034.

The pending row of the clock transition was tried again in this session on
the grade's partition with a clock-path limit of 20 ps in a scratch clone
(``signoff run signoff/reader_1ghz.toml --only electrical -v``): the
constraints held the limit (``set_max_transition -clock_path 0.020000``)
and the check passed every item, its worst slew item reading 86.3 ps
against 90 ps, while the partition's clock pins reach 41.0 ps at SS (its
flat timing, ``clkbuf_leaf_2__02666_/A``). The row stays; the scratch clone
was removed.
