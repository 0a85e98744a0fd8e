.. ===========================================================================
.. 015_closure.rst
.. Record of the closure layouts of both levels
.. ===========================================================================

=====================================
Run 015: closure layouts, both levels
=====================================

Run 015 takes both levels through layout with every change since run 010:
the tap update and acquisition settings of specification section 13.1, the
scan order by clock leaf and the partition placement of run 012, the trunk
routing of runs 011 and 014, the clock leaves and the ECO stage of run 013,
and the partition core fixed at its frozen outline. The layouts were built
at four threads from commit a0c84cd; the sign-off command then ran at both
levels with ``--record``, which wrote ``runs/signoff.csv``, and the
project's own checks ran with ``make -k checks reader-check xcheck``.

Both levels passed the sign-off command.

.. code-block:: text

   SIGNOFF PASS reader: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS bourgeon_eq: 30 passed; not applicable: frozen, antenna,
                rebuilt, record

Partition outline
=================

The first sign-off of these layouts failed the partition's die-area goal
(7,973 against 7,957 um2) and the top's (70,182 against 70,150). The tap
update had grown the synthesized netlist by 47 cells, and the floorplan
step still sized the core from the netlist, so the die came out three sites
wider. The core is now fixed at 75.762 by 95.040 um, and the sizing only
reports the utilization to expect. The same run showed that an RTL change
had not rerun the layout of a build folder at all, because the stock flow
takes its copy of the netlist as old; the netlist, the constraints and the
partition's views are now inputs of the first step.

ECO stage
=========

The scripted ECO stage ran at both levels ahead of filler placement. Its
trunk landing step rerouted the trunk nets with jogs below their layers
(partition 2 nets, then none; top 17 nets, then 8 after three passes). The
timing ECO found nothing to fix.

.. code-block:: text

   reader       before   setup  23.9 ps  hold 9.0 ps  slew 0  capacitance 0  fanout 0  clock slew 42.5 ps
                ECO: nothing to fix
   bourgeon_eq  before   setup  62.9 ps  hold 8.3 ps  slew 0  capacitance 0  fanout 0  clock slew 44.4 ps
                ECO: nothing to fix

Results
=======

The table below compares run 010 with run 015. Sign-off figures are the
command's; flat timing, clock layers and cell counts are the project's
checks.

================================ ======================= =======================
Figure                           Run 010                 Run 015
================================ ======================= =======================
Partition setup at SS            +26.5 ps                +31.4 ps
Partition hold at SS / FF        +29.4 / +10.3 ps        +30.9 / +10.7 ps
Top setup at SS                  +71.0 ps                +69.5 ps
Top hold at SS / FF              +24.6 / +8.6 ps         +16.8 / +10.0 ps
Flat setup at SS, func           +22.3 ps                +24.3 ps
Flat hold at SS / FF             +24.7 / +8.8 ps         +17.4 / +10.1 ps
Worst clock pin at SS (50 ps)    89.3 ps, 28 pins over   44.4 ps, none over
Global-route overflow            3 / 3 tracks            8 / 2 tracks
Router violations                0 / 0                   0 / 0
Placed cells, partition / top    28,338 / 22,553         21,409 / 23,081
Placed cells in all              135,905                 108,717
Partition utilization            51.9%                   47.4%
IR drop, partition / top         0.38% / 1.55%           0.45% / 1.53%
SLVT share in all                8.00%                   6.23%
Clock layers, partition          20 nets, 5.06 um        pass
Clock layers, top                168 nets, 122.8 um      8 nets, 2.34 um
================================ ======================= =======================

IR drop rests on the SRAMs' typical-only views and is an estimate. The
overflow is the global route's after repair; detailed routing completed it
with no violation at either level.

Own checks
==========

Flat timing (both modes, both corners, with the clock-transition item),
SLVT share, scan shift through every chain (4 in the partition and all 20
of the top with its partitions, 0 wrong bits), the top's floorplan check
and the four-state reset check passed. Two checks failed:

.. code-block:: text

   FAIL  trunk on M6-M7                  8 nets with 2.34 um below M6, worst clknet_0__05064_ 0.42,
                                         clknet_4_0_0_clk_core 0.34, _05063_ 0.33; 35.07 um pin access
   FAIL  projected routed utilization    47.95% with 6% growth of the placed cells, target 52 +- 2

The trunk landing step of run 014 had brought both levels to zero on the
layouts before the frozen partition core. On the top rebuilt against the
partition's new views it stopped at 8 nets after three passes, on the
short nets around the roots of gated subtrees. The partition's
utilization fell with the 6,900 buffers that run 012 no longer places,
while its outline stays frozen. Both items are in ``signoff/pending``.
