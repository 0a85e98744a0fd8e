.. ===========================================================================
.. 021_partition_outline.rst
.. Record of the layouts in the partition's new outline
.. ===========================================================================

=======================================
Run 021: the partition's outline sized
=======================================

Run 020 failed one project check, the partition's utilization (47.95%
projected from placement, 47.5% routed, against 52 +- 2), because the flow
of run 012 places about 6,900 fewer buffers than the flow that sized the
frozen outline. This run sized the partition's core again from the
present flow and took both levels through layout and the sign-off command.
Synthesis, layout and every check ran at the pinned four threads in one
build of commit 71aec1a and the check commits after it.

Sizing
======

The floorplan hook now sizes the core at a fixed width. Its report on the
netlist of this synthesis (the same RTL as run 020):

.. code-block:: text

   Floorplan sizing of reader
     synthesized cells                      2417.5 um2
     scan swap                               182.7 um2 (2506 flops)
     clock tree and repair growth            364.0 um2 (14%)
     taps and end caps                        32.7 um2 (1120 cells)
     macros                                  438.4 um2
     core sized from the netlist            75.762 x 86.400 um
     core, fixed                            75.762 x 86.400 um
     die                                    80.082 x 90.720 um
     expected routed utilization             52.48 %

The growth of 14% is the measured 13.5% of run 020 (2,952.0 um2 routed
against 2,600.2 um2 of scan netlist) rounded up; run 015 grew 13.2%.

Two shapes
==========

Both shapes that the data flow allows were taken through placement and
global route of the partition, each in a work folder of its own: the wide
core (75.762 x 86.400 um, the freeze's width) and the narrow one (69.228 x
95.040 um, the freeze's height, in a scratch folder with the core set on
make's command line; nothing of it was committed).

================================== ===================== =====================
Figure                             75.762 x 86.400 um    69.228 x 95.040 um
================================== ===================== =====================
North-edge pins (placed DEF)       414, mean pitch       414, mean pitch
                                   0.190 um, 5.17/um     0.174 um, 5.63/um
Placed utilization                 50.14%                49.85%
Projected routed utilization       52.71%                52.41%
Global-route overflow, final       0                     0
Setup at SS after global route     +28.0 ps              +14.2 ps
(the flow's estimate)
================================== ===================== =====================

The wide core was kept. Specification section 12.1 gives the reasons: the
pin pitch and every x coordinate of the top stay as frozen, the macro
columns keep 61.3 um of logic width between them (54.8 um in the narrow
one), and its setup after global route was 14 ps better. The narrow core's
freed strip at the top's east side was not needed, since the top's cells
fill 5.9% of the free band.

Layouts
=======

The partition was routed with the ECO stage, which found nothing to fix,
and its views were written one corner a session. The top took the new
views and outline; its floorplan report:

.. code-block:: text

   partition                              80.082 x 90.720 um
   channel                                 9.774 um (pitch 89.856)
   core                                  349.650 x 193.860 um
   die                                   353.970 x 198.180 um (1.786:1)
   logic band                            100.980 um
   top cells in the free band             1832.6 um2 in 30942.5 um2 (5.9%)

The H's root stands at y 125.0 um, 30 um above the partitions as before,
and each arm drops 29.0 um. The top's register tree was balanced to the
routed partition's mean register latency of 220.2 ps at SS (taken with the
sign-off command's ``mean_clock_arrival`` on the routed partition with its
SPEF; the value of the frozen outline was 219.6 ps).

Sign-off of the partition
=========================

The sign-off command passed every check of the partition but the record,
whose core and die areas are those of the frozen outline:

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
           fail core_area_um2: 6545.8, recorded as 7200.4 (within 144)
           fail die_area_um2: 7265, recorded as 7956.9 (within 159)

Setup at SS +35.2 ps (run 020: +23.0), hold at FF +11.1 ps (+11.2), at SS
+31.5 ps; IR drop 0.34% (estimate); 21,451 placed cells; routed
utilization 52.23%. Since this layout is final, the figures were recorded
with ``--record`` in a second run, which gave ``SIGNOFF PASS reader: 28
passed``.

Sign-off of the top
===================

The top failed the IR drop, besides the levels check (the partition's
first run) and the record (cell area 6.6% and wire length 3.4% above run
019's):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 359 s
           fail drop/VSS: 1.7416 % (at most 1.7), 12.2 mV at u_reader2 (221.913, 48.843)

Run 020 dropped 1.53% on the same grid. The partition draws the same
current (31.7 mW) in 9% less area and over 32 M6 strap pairs instead of
35. To find which layer carries the drop, the command's own script of the
VSS analysis was run again in a scratch folder on the same database with
one layer's resistance changed at a time:

====================================== ===========
Change                                 VSS worst
====================================== ===========
none (equals the sign-off command's)   12.19 mV
M8 and M9 resistance taken out         3.71 mV
M7 and V7 resistance taken out         6.47 mV
V6 resistance taken out                12.09 mV
M8 and M9 sheet resistance 2/3         10.16 mV
M8 and M9 sheet resistance 1/2         8.95 mV
M8 sheet resistance 1/2 alone          9.76 mV
M9 sheet resistance 1/2 alone          11.14 mV
====================================== ===========

M8 and M9 make most of the drop, and M8 more than M9. M8 carries no signal
and no bump, so its straps were made twice as dense (5 um pitch; a pitch
of 5 um leaves a spacing of 0.9 um in each pair, the tool's least pitch
being twice width and spacing). M9 keeps its 10 um pitch and the places
that the bumps land on. Run 022 takes the top through layout with that
grid. The scratch scripts and their databases were not committed.

Other findings
==============

- The top's routed floorplan check, run here for the first time on a
  routed top, failed four items on a good layout: the stock flow's final
  DEF drops the routing obstructions (the keep-out's item), and the scan
  chain trace passed neither the tree's clock inverters (CKINV; chains 17
  and 18 read as mixed domains) nor the string of eight slew buffers from
  the last flop of chains 17 and 18 to their scan outputs. The check now reads a DEF of the final
  database and follows both; a new item finds no signal wire in the
  keep-out, and a planted M4 wire fails it (``make floorplan-routed-bad``).
- The top's global route added 1,194 buffers in 747 nets (run 020's
  layout, rebuilt from commit 0593939 in a scratch clone for comparison:
  349 in 178 nets), most of them length buffers in the taller band between
  x 120 and 200 um; the top's placed cells rose from 21,755 to 23,630.
- The clock-transition row was tried again: a scratch copy with a
  clock-path limit of 20 ps in ``constraints/grade.tcl`` ran the electrical
  check alone on this partition with version 1.6d, which read the limit
  (``set_max_transition -clock_path 0.020000 [get_clocks {clk_core}]``)
  and passed every item, with clock pins up to 43.6 ps at SS. The row
  stays.
