.. ===========================================================================
.. 011_clock_layers.rst
.. Record of the clock trunk layer repair at both levels
.. ===========================================================================

====================================================
Run 011: clock trunks on their layers, both levels
====================================================

The clock-layer report failed at both levels in runs 008 to 010. At the
top, 168 trunk nets had 122.8 um below M6, the worst 15.5 um on M3 on
``clknet_0__05032_``, the root net of a gated subtree with three buffer
loads. In the partition, 20 trunk nets had 5.06 um below M5, at most
0.94 um a net. Run 011 finds two causes at the top and one at both levels,
mends them in the clock-tree step and the global-route hooks, and gives the
report a landing allowance derived from the kit's via rules. The report
still fails at both levels, on 1 partition net (0.20 um) and 22 top nets
(3.47 um), all of them short jogs beside pins.

Cause
=====

The global-route guides of run 010 (``route.guide`` of the top's 5_1_grt
step) were read for every trunk net. 40 trunk nets had guides below M6,
43.5 um of guide length in all, and the worst nets carried them where the
detailed route later ran low. The guides of ``clknet_0__05032_`` were, in
part (um, from the guide file):

.. code-block:: text

   clknet_0__05032_
     M3  121.980 147.630  122.550 153.330    5.7 um up one column
     M5  121.980 152.760  122.550 155.610
     M6  120.840 155.040  122.550 155.610
     M7  120.840 155.040  121.410 163.020

The global router took these nets as clock nets (its log counts 524 clock
nets, every clock net of the report) and as trunk, since its clock range bound
most of their length. The column of the M3 guide is the global-route cell
column from 121.98 to 122.55 um, which the M7 strap pair at x = 121.96 and
122.60 um (two 0.544 um straps) covers whole: M7 has no track there. The
subtree's root and its three leaf buffers stood in that column, so the
route ran up it and was laid on M3 and M5. A scratch global route of the
same 4_cts database with infinite capacity put the guides of all but 6 of
the 40 nets on M6-M7, and one with no congestion rounds gave 39 of them,
so the first routes already lay them low. Of the 50 low guide spans, 37
(35.3 um) lie under strap pairs: 31.9 um in M7 columns, 3.4 um in M6 rows.

The rest of the report's length, at both levels, is the detailed route.
With the top's guides all on M6-M7 (infinite capacity) the report still
found 168 nets with 69 um below M6, and the partition's 20 nets are short
from the start. Two kinds were seen:

* Short trunk nets, whose pins lie within a cell or two of the global-route
  grid: a clock gate to its subtree's root buffer (the top has 54 gates,
  the partition 6), and root buffers to leaf buffers a few rows away. Their
  guides hold every layer at the pins, and the detailed router laid them on
  M2 and M3, up to 1.9 um. The clock range has no hold on them.
* Via stacks at trunk pins pushed sideways, with a jog on M4 or M5 out of
  the cell's outline: many of 0.01 to 0.05 um, some up to 0.6 um. In the
  few cases read one by one, a strap lay over or beside the pin, or the
  clock cells stood close together.

Fix
===

Three changes, in the clock-tree step, the global-route hooks and the
report:

* ``clock_strap_clearance.tcl`` runs in the clock-tree step at both
  levels, once the tree and its own leaves stand and before the repair. It
  keeps each cell pin on a trunk net out of global-route cells whose trunk
  layer a strap pair leaves with less than 0.25 um free, and 0.1 um clear
  of the straps on the trunk layers and the layer below. Each cell in the
  way goes to the nearest clear site within 3 um and four rows, a free
  spot on a row first, so that the legalizer leaves it there. At the top,
  248 of 566 trunk cells stood in the way and none remained; in the
  partition 60 of 120, and none.
* The global-route hooks of both levels source the layout tool's own hook
  (``tools/clock_trunk_routing.tcl``, named by ``CLOCK_TRUNK_ROUTING_TCL``),
  which holds every trunk net, 221 at the top and 21 in the partition, to
  the trunk layers in both routers. The setting travels in the database to
  the detailed route.
* The report now counts a segment as pin access when the outlines of the
  cells on its net, or its port or partition pins, together cover it, each
  widened by the landing allowance of the specification (section 10.1):
  0.047 um in the partition and 0.059 um at the top beside a cell or port,
  0.179 um beside a partition's pin. Before, a segment had to lie inside
  one unwidened outline. A planted M4 wire on the partition's root net
  that ends 0.004 um past the allowance fails the report
  (``make clock-layers-bad``); the same wire 0.004 um inside it leaves the
  net's count at 0.00 um. The former bad input, a partition routed without
  layer control under ``build/pnr_full``, is made by no target: with the
  file missing, the check failed on its inputs and the target took that
  for the expected failure.

The top's register tree is delayed to the partitions' registers in steps
of one buffer. On the new partition views it needed two steps for the
first time in one of these layouts, and the second stopped the clock-tree
step with an error, because the first step's buffer was already marked
dont_touch when the second was put in front of it. The steps are now
marked once the loop ends. The final layout needed one step again
(registers 369.9 ps against the partition registers' 375.2 ps).

Trials that were not taken: the router's via-in-pin limits (M1 to M1 or
M2) changed nothing in the partition; routing the trunk nets first in the
detailed route, with and without timing, changed nothing at the top; via clearances of 0.16 and 0.22 um gave no fewer top nets.
Two free sites on either side of every trunk cell took the partition from
3 nets (0.43 um) to 3 (0.23 um), left the top at 16 nets in a scratch
route, and cost the partition 15 ps of setup slack (+23.0 against +38.1 ps
at SS in partial sign-off runs of the two layouts), so they were dropped.
Moving the trunk cells after the repair in place of before it cost the
partition 2 ps more. A first version of the clearance left 35 top and 12
partition cells under straps, since the legalizer put back cells moved onto
taken sites or off a row; with free spots first none are left, and the top
came to 22 nets against 27.

Results
=======

Both levels were taken from synthesis through routing with
``make layout TOOL_THREADS=4 LAYOUT_THREADS=4`` (the top again after the
partition's views changed), and the report was run with
``make clock-layers``. The figures before and after are listed in the
table below; the middle column is the new report on the layouts of run
010, which shows how much is the allowance and how much the layout.

=========================== =================== =================== ===================
Report, level               Run 010, old report Run 010, new report Run 011
=========================== =================== =================== ===================
Partition, nets below M5    20                  12                  1
Partition, length below M5  5.06 um             4.15 um             0.20 um
Partition, worst net        0.94 um             0.94 um             0.20 um
Top, nets below M6          168                 105                 22
Top, length below M6        122.8 um            104.2 um            3.47 um
Top, worst net              15.5 um             15.0 um             0.42 um
Top, trunk guides below M6  40 nets, 43.5 um    --                  7 nets, 4.8 um
=========================== =================== =================== ===================

.. code-block:: text

   FAIL  trunk on M5-M6   1 nets with 0.20 um below M5, worst
                          clknet_2_1__f_clk_core 0.20; 3.52 um pin access
   FAIL  trunk on M6-M7   22 nets with 3.47 um below M6, worst
                          clknet_leaf_4_clk_core 0.42, clknet_leaf_5_clk_core
                          0.29, clknet_7_0__f_clk_core 0.29; 37.34 um pin
                          access

``clknet_0__05032_`` now runs 7.98 um on M6 and 20.54 um on M7, with
nothing below M6 outside its pins. The 22 top nets left have 0.13 um each
at the median, as jogs on M2 to M5 beside pins: 15 of their 33 segments
lie among the gated subtrees of the error lines, where the clock cells
stand closest, and the rest beside the ``clk_core`` and ``clk_seq`` ports,
the H's east end, a partition's clock drop and single tree buffers. No
trunk cell stands under a strap any more, so these are the router's own
landings in crowded places. The partition's one net has two M4 jogs
beside its buffers. Before the last script change, a second
``make layout`` after a comment-only change gave bit-identical routed
DEFs at both levels, so the flow repeats its layouts.

Timing and overflow
===================

The sign-off command was run on the routed layouts of both levels for the
slack, clocks and routing checks only (``--only slack,clocks,routing``),
and all three passed at both levels. Its figures against run 010's are
listed in the table below, with the global route's overflow from the
5_1_grt logs. The flow's final report gives no timing (it runs with
``SKIP_REPORT_METRICS``).

=============================== ================ ================
Figure                          Run 010          Run 011
=============================== ================ ================
Partition setup, SS             +26.5 ps         +20.5 ps
Partition hold, FF              +10.3 ps         +10.5 ps
Partition clock skew            26.4 ps          27.5 ps
Top setup, SS                   +71.0 ps         +81.0 ps
Top hold, FF                    +8.6 ps          +8.7 ps
Top clock skew                  46.0 ps          42.2 ps
Partition overflow, first pass  3 tracks         1 track
Partition overflow, final       0                0
Top overflow, first pass        340 tracks       447 tracks
Top overflow, final             3 tracks         1 track
Router violations               0, 0             0, 0
Die, partition and top          7,956.9, 70,150  7,956.9, 70,150
=============================== ================ ================

The top gained setup slack and kept its hold slack. Both final overflows
fell; the top's first pass left 447 tracks against 340, which the
congestion rounds cleared. The partition lost 6.0 ps of setup slack, on a path of the
loop error unit. Its clock latency rose by 5.5 ps and its skew by 1.0 ps,
so most of the loss is in the data path, moved by the cells that the
clearance shifted. It is not steady: six variants of the partition in this
work (with and without free sites beside the trunk cells, the clearance
before or after the repair, the two ways of choosing a new site) came to
between +20.5 and +39.1 ps, and the trunk-layer hook alone, without the
clearance, to +26.4 ps (partial sign-off runs, slack only). Over the hook
alone, the partition's clearance takes 5 nets and 1.35 um of clock wire
off the report. Both outlines are unchanged, and so is the partition's
abstract.

Not checked
===========

The whole sign-off command was not run on these layouts, nor drc at
either level, flat timing, the SLVT share, scan shift or the floorplan
checks. The top was laid out again from synthesis, since the partition's
views changed, so its placement and repair differ from run 010 beyond the
clock cells. The figures rest on the typical-only SRAM views and are
estimates where paths touch the macros.
