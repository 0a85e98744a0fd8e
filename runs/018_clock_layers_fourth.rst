.. ===========================================================================
.. 018_clock_layers_fourth.rst
.. Record of the trunk pin spacing and the cleared landings
.. ===========================================================================

================================================
Run 018: trunk pins apart, and cleared landings
================================================

On the layouts of runs 015 and 016 the top's clock-layer report still
failed: 8 trunk nets with 2.34 um below M6, which the landing step of run
014 (three passes of blocks) had brought down from 17 but no further. The
partition passed. Run 018 reads where the 8 nets are and what stands over
their pins, spaces the trunk pins apart in the tree step, and adds a last
landing pass. Both levels then pass the report.

Cause
=====

The pins of the 8 nets were listed from the routed database of run 016
(um, lower-left corner of each pin).

.. code-block:: text

   _05063_                  u_error.g_line[37].u_gate GCLK    259.323 117.477
   _05064_                  u_error.g_line[38].u_gate GCLK    259.215 117.207
   clknet_0__05062_         clkbuf_0__05062_ Y                260.155 116.667
   clknet_0__05063_         clkbuf_0__05063_ Y                259.183 116.937
   clknet_0__05064_         clkbuf_0__05064_ Y                259.561 117.477
   clknet_6_0__f_clk_core   clkbuf_leaf_9_clk_core A          260.352 116.667
                            clock_leaf_39683 A                259.380 116.937
   clknet_4_0_0_clk_core    clkbuf_4_0_0_clk_core Y           131.689 104.247
   clknet_3_0_0_clk_core    clkbuf_4_0_0_clk_core A           131.562 104.283
                            (clkbuf_5_0__f_clk_core A         130.860 104.787)

Six of the 8 nets have a pin in one spot of 1.2 by 1.1 um: two clock gates
of the error broadcast, the root buffers of three gated subtrees and two
leaf buffers of the main tree. The other two have their pins on two
abutting buffers of the main tree. The wires of that spot show the
mechanism. Before the landing step, ``clknet_0__05064_`` rose over its
driver's pin to M6 at y 117.504, where ``clknet_0__05062_`` took the same
M6 track 0.13 um further east and ``clknet_0__05063_`` the tracks below
and above it. A block of the landing step can only move a jog to a track
that no neighbour holds, and after three passes the M4 jog of
``clknet_0__05064_`` ran 0.27 um east of its driver to the first M5 track
that the neighbours left. The pins of different trunk nets in one
global-route cell compete for the few tracks of M5 and M6 over it, which
the tree's double spacing makes fewer still, and no block creates more of
them.

Fix
===

Two changes, each in a script of its own stage:

* ``flow/scripts/clock_strap_clearance.tcl`` (tree step) now keeps the
  pins of different trunk nets at least one global-route cell (0.57 um)
  apart in x or in y, beside its test for the power straps. Of two crowded
  cells only the first moves, to the nearest free spot within four rows
  and 3 um that meets both tests. Pins of one net, such as a clock gate
  and its root buffer, may stay together.
* ``flow/scripts/clock_trunk_landing.tcl`` (ECO stage) gains a last pass
  for any net that the three block passes leave. The other nets with wire
  over the pin's widened outline on the two lowest trunk layers' levels
  (M5 and M6 at the top), except nets that have a pin in the outline, are
  routed again with those layers blocked over the outline. The trunk net
  is then routed with M4 and M5 blocked in a ring of 0.4 um round the
  outline, so that it lands in the tracks that were cleared.

The spacing alone, on the top laid out again from commit ce2940d (which
gave run 016's 8 nets) with the partition unchanged, gave no net below
M6. With the partition laid out again by the same
script, one net was left at the top (``clknet_0__05024_``, 0.12 um, a
BUFx16f root buffer whose M5 tracks were all taken by six long signal
wires and its M6 track by a neighbouring trunk net). The last pass routed
8 nets round that buffer and the trunk net then landed inside it. A first
version of that pass also routed ``_05024_`` round the outline, though it
has a pin in it, and left 2 nets with 0.58 um; nets with a pin in the
outline are now kept.

Results
=======

Both levels were laid out from commit bf37871 with ``make layout`` at four
threads, and the checks ran with ``make -k checks reader-check xcheck``.
The ECO report is the flow's own extraction before the ECO stage's repair,
which found nothing to fix at either level.

.. code-block:: text

   reader       Clock trunk cells under power straps or beside another trunk net: 65 before, 0 after, of 128
                Clock trunk landings: 2 trunk nets below their layers before, 0 after, 2 blocks, 0 nets routed round pins
   bourgeon_eq  Clock trunk cells under power straps or beside another trunk net: 348 before, 0 after, of 587
                Clock trunk landings: 21 trunk nets below their layers before, 0 after, 60 blocks, 8 nets routed round pins

   PASS  trunk on M5-M6    0 nets with 0.00 um below M5, worst ; 4.25 um pin access
   PASS  trunk on M6-M7    0 nets with 0.00 um below M6, worst ; 34.17 um pin access

The table below sets these layouts against run 016.

================================= ================== ==================
Figure                            Run 016            bf37871
================================= ================== ==================
Top, trunk nets below M6          8, 2.34 um         0
Partition, trunk nets below M5    0                  0
Top, trunk cells moved            235                348
Partition, trunk cells moved      58                 65
Partition ECO report, setup/hold  +23.9 / +9.0 ps    +15.8 / +9.8 ps
Top ECO report, setup/hold        +62.9 / +8.3 ps    +65.3 / +7.9 ps
Flat setup at SS, func            +24.3 ps           +16.4 ps
Flat hold at FF, func             +10.1 ps           +9.4 ps
Worst clock pin at SS (flat)      44.4 ps            43.5 ps
================================= ================== ==================

The sign-off figures of these layouts are those of run 019, which built
them again from a clean clone.
