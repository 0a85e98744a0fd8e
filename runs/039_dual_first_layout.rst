.. ===========================================================================
.. 039_dual_first_layout.rst
.. Record of the derivative's first synthesis, placement and sign-off runs
.. ===========================================================================

=========================================================
Run 039: the derivative's first layout and sign-off runs
=========================================================

The derivative's top (``dual/rtl.patch`` on release 1.4's copy) was
synthesized with the partitions as black boxes:

.. code-block:: text

   Note: [FLOW-040] 9068 cells, 2997 of them registers, area 2975.3; the clock of 1111 ps is met with 1 ps to spare

The plan estimated about 9,600 cells. Release 1.4's top synthesizes to
11,967 cells and 3,702 registers in the same run of the synthesis script;
the 705 registers that go all served readers 2 and 3 (496 in the
sequencer).

First placement
===============

The first placement took the plan's least band (a reserve of 5.4 um under
the table, die 174.258 x 150.660 um). No path group had an end below 0 ps
at the slow corner (worst setup +43.2 ps, TNS 0, hold -7.2 ps before the
tree), so no fix was needed for timing. The global route of the placed
design overflowed 336 tracks, 90% of them in the gcells under the table
(x 60 to 80 um, y 90 to 110 um), the slot through which reader 0's
north-edge nets leave the table's shadow, as the plan's review had
predicted (design review, DR-3):

.. code-block:: text

   bbox = (72.3900, 100.8900) - (72.9600, 101.4600)   capacity:22 usage:26
   [INFO GRT-9038] Overflow: 336 tracks on 332 gcell edges, 0 edges short of tracks.

Two more reserves were placed and routed globally beside it, with every
other setting the same:

============== ========== ============ ========== ================== ===============
Reserve        Slot       Die area     Setup at   Overflow, placed   Overflow left,
                                       placement                     global route
============== ========== ============ ========== ================== ===============
5.40 um        6.48 um    26,253.7 um2 +43.2 ps   336 tracks         --
11.88 um       12.96 um   27,383.0 um2 +13.6 ps   4 tracks           10 tracks, 6 after
                                                                     repair
18.36 um       19.44 um   28,512.1 um2 +28.6 ps   7 tracks           1 track, none
                                                                     after repair
============== ========== ============ ========== ================== ===============

The derivative takes 18.36 um (``flow/bourgeon_eq_dual/config.mk``), the
least tried reserve whose global route ends at one track and whose
incremental route after repair reports no overflow, within the locked goal of
28,800 um2. The settings file's comment says that 12.96 um left 6 tracks
and 19.44 um none; those are the incremental routes after repair, and the
global routes themselves ended at 10 tracks and 1. The routed derivative,
with its spare cells, ended its global route at 1 track and its incremental
route after repair at 6, and detailed routing left no violation on the
signal layers.

Spare cells
===========

The spare-cell step failed three times before the first routed layout,
each time on a hold against repair:

- ``dont_touch`` set on the spare flops at once stopped scan stitching
  (``Attempt to connect iterm of dont_touch instance``), and set after the
  stitching it stopped the chain order by clock leaf after the tree; the
  flops now stay free.
- Without ``dont_touch`` the repair after placement took the spare buffers
  behind the tie cell for dead logic and removed 20 of them, and split the
  tie cell, which destroyed a net that the fanout-tree script still held;
  the gates and their tie cells are now held from the start.

Sign-off tries
==============

The routed derivative was judged with the sign-off command before its
bench was in the copy (``--only timing,layout,logic,decks``), then whole:

.. code-block:: text

   FAIL  structure    fail undriven: 28 undriven nets and pins ... spare_u_command_flop_0.SE ...
   FAIL  constrained  fail endpoints/func: 28 endpoints are unconstrained: spare_u_command_flop_0/SE ...
   FAIL  crossings    fail qualified/u_command_fifo.storage: in mode shift, u_table.u_staging_gate.u_cell.ENA
                      takes u_command_fifo.storage with no select, enable or clock gate that follows from a
                      listed synchroniser out of clk_seq

- The spare flops' scan enables were left open: the scan enable tree is
  built over the loads of the ``scan_en`` net, which every swapped flop
  joins at the floorplan. The spare flops now join it when they are made.
- In the shift mode the command FIFO's entries reach the table's staging
  clock gate through the decoder's gates. The four-reader top's netlist
  shows no crossing in that mode; the derivative's, synthesized from the
  same decoder with a narrower register map, does. In scan shift both
  clocks come from the tester's 10 ns clock, so no transfer between the
  domains takes place; the configuration lists the path for the shift mode
  as ``other`` with that reason, and the functional mode keeps the
  qualified scheme.

The whole run then failed three checks:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 216 pins over; worst spare_u_sequencer_79/B 0.161 ns (at most 0.09)
   FAIL  levels       fail reader: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for bourgeon_eq_dual: run once with --record

- One tie cell drove the 220 inputs of the sequencer's four spare sets,
  and its net's slew reached 161 ps. A tie cell now serves at most 16
  inputs (``SPARE_TIE_LOADS``), which makes 36 tie cells among the 274
  spare cells.
- Run 038's rebuild wrote the partition's GDS again with new time stamps,
  so the partition's sign-off run of run 037 no longer judged it; the
  partition was signed off again on this build (SIGNOFF PASS).
- The configuration had no recorded row yet.

Every other check passed, the bench's sixteen items, coverage, mutants,
gate-level simulation, power, IR drop, DRC and LVS among them.

The levels check failed once more after the partition's new run: the
derivative's partition model names the RTL of its copy of the sources, so
the check did not find the partition's run by itself; the configuration
now names that run (``report``), as the 1 GHz grade's does, and each
partition then counts with its own run's 31.68 mW. The derivative was then
signed off whole and recorded (``--record``):

.. code-block:: text

   SIGNOFF PASS bourgeon_eq_dual: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: ... synth_cells=9065 die_area_um2=28512 cell_area_um2=2097.6 power_mw=75.402 period_ns=1.111
            setup_slack_ns=0.19277 hold_slack_ns=0.00656 ...

=============================== =================== ===================
Figure                          Top                 Flat
=============================== =================== ===================
Setup, func at SS               +192.8 ps, TNS 0    +29.2 ps, TNS 0
Hold, func at SS / FF           +17.8 / +6.6 ps     +20.0 / +7.2 ps
Worst clock pin at SS                               49.1 ps (limit 50)
Error broadcast, branch sums    setup +544 ps and more, hold +20.2 ps and more (flat items)
Power, workload                 75.40 mW with both partitions (estimate)
IR drop, VDD / VSS              0.97% / 0.88% (estimate, limit 1.7%)
SLVT share, top / all           1.32% / 8.35%
Placed cells, top               12,321, of them 274 spare cells
Mutants, all / control          100% / 85%
Lines, branches                 98.1%, 97.3%
=============================== =================== ===================

Every project check passed on the derivative: flat timing in all four
sessions with its clock-transition item, the clock-layer report (142 trunk
nets on M6-M7, none below), the SLVT share, scan shift through all twelve
chains (8,037 flops, 0 wrong bits), the floorplan and scan targets as
placed and as routed, the four-state reset check and the equivalence tool
on the routed netlist (EQUIVALENT), with the bad inputs of the last two
failing (an unknown ``eq_ta`` after reset; NOT-EQUIVALENT). ``make
dual-handoff-views`` wrote every view. CI on commit 3e57301 passed in 20
minutes (``ci: 12 steps passed; open items met in them: none``).

The hold at FF of +6.6 ps is the port path from ``scan_in[11]``, whose
minimum input delay is 0, to the command FIFO's scan input; the worst
clock pin, 49.1 ps, is a leaf of the table's staging clock gate.

The open item ``clock_transition_ss`` (a fault of the sign-off command) was
tried again on the derivative, in a scratch clone whose grade script set
the clock-path limit to 20 ps: ``signoff run signoff/bourgeon_eq_dual.toml
--only electrical -v`` passed every item, its worst slew item reading 76.1
ps against 90 ps, while the derivative's clock pins reach 49.1 ps (flat
timing). The row stays; the scratch clone was removed.
