.. ===========================================================================
.. 014_clock_layers_third.rst
.. Record of the trunk landing repair at both levels
.. ===========================================================================

======================================================
Run 014: trunk landings beside their pins, both levels
======================================================

After run 011 the clock-layer report still failed at both levels. On the
layouts of d661e94, the partition had 4 trunk nets with
0.64 um below M5 and the top 18 trunk nets with 3.08 um below M6, every
stretch a jog beside a trunk pin past the landing allowance. Run 014 reads
those jogs against the tracks and the wires around them, finds that the
router takes them at no cost to itself, and routes the nets that carry
them a second time with the jog's stretch blocked. Both levels now pass
the report.

Cause
=====

The jogs of the partition were read one by one in the routed DEF, with
every wire and cell within 0.4 um. Two of them are quoted below (um).

.. code-block:: text

   clknet_4_8__f_clk_core, driver clkbuf_4_8__f_clk_core (BUFx12, x 63.828 to 64.692)
     via M1-M2 on the Y pin    x 64.665
     M3 to M4                  x 64.701
     M4 jog  y 64.140          x 64.689 to 64.920    0.181 past the allowance
     M5 run  x 64.908          y 64.140 to 66.460
     M6 wire y 66.448          x 63.932 to 68.428    the net's own
     M5 tracks 64.716 64.764 64.812 64.860: no wire from y 64.10 to 66.50

   clknet_1_1_0_clk_core, load clkbuf_4_9__f_clk_core (BUFx8, x 36.612 to 37.260)
     via M1-M2 on the A pin    x 36.639, M5 track 36.636 above it
     M2 jog  y 59.049          x 36.540 to 36.648    into a filler
     M5 run  x 36.540          y 58.692 to 59.064, from the south

In both, a free track of the trunk's lowest layer lies over the pin, and
the net's own wire on the next layer up passes over that track. The route
that drops straight onto the pin and the route with the jog have the same
length and the same vias, so the router has no reason to prefer the first:
the last step to the pin costs the same on the trunk layer and on a layer
below it that the via stack crosses anyway. The top shows the same on M5
and M4 under its M6 runs.

Three remedies were weighed against this. A trunk cell shifted by a few
sites to bring its pin under a track would change nothing, since in the four partition stacks read the via on the pin
already lay within 0.003 um of an M5 track and the jog passed two to five
free tracks. Via-in-pin access and routing the trunk nets first were
tried in run 011 and changed nothing; the router's first-nets option keeps
a net to its guides' layers, and the guide of a pin's global-route cell
holds every layer from the pin up.

Fix
===

``flow/scripts/clock_trunk_landing.tcl`` runs in the ECO stage on the
routed database, ahead of the parasitics and the timing repair. It finds
every trunk net with wire below its layers outside the outlines widened by
the landing allowance, the same test as the report's, and routes those
nets again with each such stretch blocked:

* On the layer below the trunk (M4 in the partition, M5 at the top) the
  block runs from the widened outline to the end of the stretch, across
  the whole height or width of the outline on that side, so that the jog
  cannot move to the next track.
* On the lower layers the block is as large where no other cell's signal
  pin lies within 0.036 um of it, else it covers the stretch alone, so that
  neighbours keep their way into their pins.

The nets lose their wires, the global route is updated for them, and the
detailed route takes them with every other wire loaded (the router may
move one out of a block). Up to three passes are run, each blocking what
the last one left; the blocks go at the end. The partition took three
passes (4 nets, then 1, 1 and none, 13 blocks), the top two (15 nets, 4,
none, 33 blocks). Each pass took a few seconds in trial runs on the
routed databases, and the last detailed route left no violation at
either level.

A first version set a block's direction by the stretch's shape. Stubs
shorter than they are wide were then blocked along the wrong axis, one of
them over the top's own ``clk_core`` port, and the top kept 8 nets
(1.19 um). The direction now comes from the side on which the stretch
leaves the outline.

Results
=======

Both levels were laid out with ``make layout TOOL_THREADS=4
LAYOUT_THREADS=4``; the partition from its ECO stage, the top from
synthesis, since the partition's views changed. The report was run with
``make clock-layers``.

.. code-block:: text

   PASS  trunk on M5-M6   0 nets with 0.00 um below M5, worst ; 6.03 um pin access
   PASS  trunk on M6-M7   0 nets with 0.00 um below M6, worst ; 30.60 um pin access

The sign-off command was run on both levels for the slack, clocks and
routing checks (``--only slack,clocks,routing``), before on the layouts of
d661e94 and after on these; all three passed at both levels. Its figures
are listed in the table below, with the worst clock slew and the timing of
the ECO report (the flow's own extraction) and the global route's overflow
from the 5_1_grt logs.

================================ =================== ===================
Figure                           Before (d661e94)    Run 014
================================ =================== ===================
Partition, nets below M5         4, 0.64 um          0
Partition setup, SS              +22.6 ps            +22.1 ps
Partition hold, FF               +9.7 ps             +9.7 ps
Partition clock skew             26.5 ps             26.5 ps
Partition ECO report             +15.8 / +9.6 ps     +15.4 / +9.4 ps
Partition worst clock slew       41.1 ps             41.1 ps
Partition overflow, first, final 782, 5 tracks       782, 5 tracks
Top, nets below M6               18, 3.08 um         0
Top setup, SS                    +85.0 ps            +90.0 ps
Top hold, FF                     +9.4 ps             +9.6 ps
Top clock skew                   26.6 ps             37.2 ps
Top ECO report                   +83.8 / +7.1 ps     +89.1 / +8.5 ps
Top worst clock slew             43.9 ps             44.1 ps
Top overflow, first, final       11,227, 1 tracks    11,751, 5 tracks
Router violations                0, 0                0, 0
================================ =================== ===================

The partition's global route was not run again, and the step cost it
0.5 ps of setup slack. The top's changes beyond the clock layers come from
its new layout: its clock tree came out otherwise, with ``clk_seq``
arriving at 146 ps against 111 ps at SS, which raised the skew, and the
global route differs. The same top without the landing step gave setup
+89.9 ps, hold +9.6 ps and skew 37.2 ps in the same partial sign-off run,
and the same ECO report figures, and no clock net of the top changed its
length by more than 0.3 um in the step. The worst clock slew stays below
the 50 ps clock limit at both levels. Both outlines are unchanged.

The flat timing check (``make flat-timing``) passed on the new layouts,
with setup +15.3 ps and hold +31.0 ps at SS and hold +9.7 ps at FF in the
functional mode, and no clock pin over 50 ps (worst 44.2 ps at
``clkbuf_leaf_0__05023_/A``). It was not run on the layouts of d661e94. A
second ``make layout`` after a change to the step's comments gave
bit-identical routed DEFs at both levels.

Not checked
===========

The whole sign-off command was not run, nor its drc, antenna and
electrical checks, the SLVT share, scan shift or the floorplan checks. The
step does not stop the flow when the last detailed route leaves
violations or when nets stay below their layers after three passes; the
clock-layer report and the sign-off routing check are what catch either. The bad input of the
clock-layer report (``make clock-layers-bad``) still fails as it must on
the new partition. The figures rest on the typical-only SRAM views and are
estimates where paths touch the macros.
