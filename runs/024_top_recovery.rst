.. ===========================================================================
.. 024_top_recovery.rst
.. Record of the top's area recovery, baseline and trials
.. ===========================================================================

==========================================================
Run 024: the top's cells recovered at their causes
==========================================================

Release 1.1 (run 023) placed 22,867 cells at the top against the 17,000
of the plan, from a synthesized netlist of 11,701. This run wrote the
baseline from run 023's layouts, read the causes that the flow's own
reports name, and took the top through placement and global route once
for each fix (about two minutes a try at four threads, the partition's
views of run 023 in place). The kept configuration was then routed and
given the sign-off command's slack, electrical, clocks and power groups
and the project's checks of the top. The partition was not changed.

1. Baseline
===========

``make cell-classes`` and ``make repair-report`` on run 023's databases
give the top by class below (the partition's table is in section 4).

================================ ======== ======== ======== ========
Class (top, run 023)             Place    Tree     Global   Routed
================================ ======== ======== ======== ========
Synthesized cells                11,696   11,305   11,305   11,305
Port buffers                     161      160      160      160
Scan enable tree, scan outputs   296      296      296      296
Timing buffers                   7,430    6,861    6,861    6,861
Slew, capacitance, length        884      352      1,401    1,401
Logic rebuilt by setup repair    0        364      364      364
Clock tree                       0        475      475      475
Hold, shift paths                0        215      416      418
Hold, functional paths           0        427      1,587    1,587
Placed cells                     20,467   20,455   22,867   22,867
================================ ======== ======== ======== ========

The sign-off command's power group, on its own workload, gave the figures
of the table below (the top's own logic is its total less its partitions
and table macros).

==================== ========= ========= =========== ============= =========
Level (run 023)      Total mW  Clock mW  Sequential  Combinational Macros mW
==================== ========= ========= =========== ============= =========
Partition            31.680    1.348     4.074       4.316         21.943
Top                  148.885   1.165     1.941       1.958         143.822
Top's own logic      5.064     1.165     1.941       1.958         n/a
==================== ========= ========= =========== ============= =========

The 6,861 timing buffers of the routed top lay on 3,987 root nets: 2,602
nets with one buffer, 1,221 with two to four, 127 with five to nine and
37 with ten or more. The largest trees hung on synthesized inverters of
about 100 loads (``_05103_``, 16 buffers on 105 loads; ``_08039_``, 15 on
104), and 62 root nets of more than 50 loads carried 538 buffers. Of the
1,589 functional hold buffers, 1,334 stood on paths from a partition output
(``u_sequencer.captured_record`` 617, ``u_summer.capture_data`` 347,
``u_reference.capture_data`` 140, ``u_command.read_capture`` 131), and 201
at the table macros' write data.

2. Causes and fixes
===================

Placement buffering
-------------------

With ``GPL_KEEP_OVERFLOW = 0`` (timing-driven placement keeps its net
weights and none of its repair, as the partition has since run 012) the
first placement of the top, before any repair, missed the 1111 ps clock on
19 endpoints, all on one path family, by up to 65.8 ps:

.. code-block:: text

   -65.8 ps  u_registers.dec_latency[5]  ->  u_error.line_output[12]
             clamp of the latency 110 ps, two subtractions (FA chain) 230 ps,
             wrap compare, 51-way decode with two slew buffers, 51:1 mux

The table controller's paths of run 012 (``u_table.mark_address``, -381 ps)
no longer failed on the present design. The cause is logic depth in the eq
delay line, so the RTL changed (specification, section 13.3): the read
distance, the latency limited to its maximum plus one, is stored when the
latency is written, and the read index takes one subtraction. The first
placement then missed by 21.4 ps (``read_distance[0]`` to
``line_output[7]``), which the sizing after the tree closes.

Repair after the tree
---------------------

The tree step's setup repair found 24 failing ends (-99.6 ps at
``u_error.line_output[7]``, behind the line's gated branches), sized 6,918
cells, which took them to +51.8 ps, and then rebuffered paths that met:

.. code-block:: text

   1s |  0 |  6918 |    0 | ... |  51.801 | 0.0 | 0 | u_error.line_output[7]
   2b | 742|  8810 | 1571 | ... |  31.912 | 0.0 | 0 | u_sequencer.sector_count[15]
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for
   slack and area, whichever ends fail: most of these are on paths that met.

The layout tool's hold repair also pads ends that meet the margin: at the
global route of try B it put 914 hold buffers where 3 ends missed the 5 ps
margin, by less than 2 ps. With every hold buffer removed, the capture
registers of the partitions' outputs met hold with one corner a session
(``captured_record`` worst +8.9 ps at FF, none under the margin), since
their clock arrives within 5 to 8 ps of the partitions' registers at SS
(408.8 ps against 181.0 + 220.2 ps). A hook in ``tools/`` now has hold
repair pad only the ends below the margin and the repair after the tree
size cells without buffering; the repair after the global route keeps
every move. Limiting setup repair to the failing paths instead
(``-few_cells``) left 20 ends at -74.6 ps (try C) and was not kept.

High-fanout nets
----------------

The core reset's synchronizer drove 1,789 loads through 31 synthesized
inverters of about 100 loads each, scattered over the band, and the flow
then buffered each net (103 timing and 140 repair cells on try B). After
the stitch, ``flow/scripts/top_fanout_trees.tcl`` now replaces every such
tree of over 50 loads with a placed tree a polarity (leaves of at most 20
loads within 30 um), repairs it for slew alone and keeps it, and checks
that every sink sees its root in its old polarity; a planted swap stopped
the run with FLW-0952. Buffers and inverters per root, on try B and on the
kept configuration, are in the table below.

=========================================== ======= =========== ===========
Root                                        Loads   Try B       Kept
=========================================== ======= =========== ===========
``u_resets.u_core_reset.second_stage``      1,789   274         186
Select of the table read                    983     87          70
``u_table.staging_load_word``               258     28          21
First table select                          257     26          18
Second table select                         256     27          18
``u_resets.link_core_reset_n``              124     14          12
``u_table.staging_load``                    111     13          10
All roots (33 before, 32 kept)                      639         475
=========================================== ======= =========== ===========

Slew, capacitance and length repair
-----------------------------------

With no buffering kept from placement, repair on the finished placement and
at the global route placed about 5,300 cells. ``make repair-report`` sorts
them by the net they repair. The largest avoidable group was the table
macros' read data: the two pin faces stood 81 um apart, and 368 nets of
102 um span carried 1,327 cells. Table B's face now stands 40 um east of
table A's (specification, section 12.2): 136 nets carry 462 cells. A gap of
24 um gave more hold buffers and no fewer repair cells (try E6). The scan
flops were barred from sizing, so a flop output of eight to ten loads over
10 um took a buffer; with the rising-edge scan flops free, 193 repair cells
stand on flop outputs in place of 461, and 1,610 flops are sized up.

The rest lies on wires that the floorplan makes long: the four partitions
span 350 um and the top's logic sits between the tables. Nets from reader 0
and reader 3 to that logic (114 and 108 um) carry 553 and 487 cells, the 77
broadcasts to all four partitions (280 um) 708, and at the global route the
layout tool adds a buffer on about 1,200 nets into the partitions
(``RSZ-9972 ... nets into or over blocks that need sharper edges``); only 4
nets cross a partition on M7, and ``-spare_tight_limits`` changed nothing.
A denser placement (0.55 with one site of padding) shortened the top's own
nets but left more cells after the global route (tries D2, E4).

3. Tries at global route
========================

Each try took the top from the stage that changed to the global route. The
placed cells are given after placement, after the tree and after the
global route.

==== =================================================== ======= ======= ======= ========
Try  Change (cumulative unless rejected)                 Place   Tree    Global  Kept
==== =================================================== ======= ======= ======= ========
023  release 1.1                                         20,467  20,455  22,867  baseline
A    no kept placement repair                            16,735  20,155  22,297  yes
B    scan enable margins on its own nets                 16,966  19,339  21,435  yes
C    setup repair on failing paths only                  n/a     n/a     n/a     no, -74.6 ps
D1   hold repair at missing ends only                    16,966  18,945  20,151  yes
D2   D1 with density 0.55, one site of padding           16,503  20,103  21,004  no
E    read distance stored (RTL)                          16,957  18,898  19,930  yes
E3   sizing alone after the tree                         16,957  18,244  19,838  yes
E4   E3 with density 0.55, one site of padding           16,434  17,982  20,020  no
E5   table faces 40 um apart                             16,279  17,485  19,009  yes
E6   table faces 24 um apart                             16,246  17,684  19,215  no
G3   planned fanout trees                                16,326  17,419  18,784  yes
G4   rising-edge scan flops free for sizing              16,309  17,157  18,434  yes
G5   G4 with -spare_tight_limits at the global route     16,309  17,157  18,434  no change
==== =================================================== ======= ======= ======= ========

Try C's setup repair, held to the failing paths, also left the slew work
of the tree step to the global route, whose repair then put in 3,498
buffers. ``-skip_buffering`` alone still put in 1,697 buffers after the
tree; the repair now runs with ``-sequence size,swap,vt_swap`` there.

4. Routed trials
================

The kept configuration was routed in a clone with the partition of run 023
(``T1`` without the fanout trees and the sizable flops, ``T4`` with all of
them) and given the sign-off command's groups at the top.

.. code-block:: text

   T1  PASS slack, electrical, clocks    setup +126.4 ps, hold +6.6 ps
   T2  FAIL power: yosys ... Cannot add cell `\fanout_tree_0' because a
       signal with the same name was already created
   T4  PASS slack, electrical, clocks, power, routing, drc
       setup +153.5 ps, hold +7.9 ps, power_mw 22.045 (partitions not counted)

T2's tree nets had their cells' names, which the command's netlist reader
and the scan shift check's compiler refused; the nets are now named
``fanout_tree_N_net``. T2 and T3 also failed the clock-layer check on one
clock gate's net (``_05042_``, 0.92 um to its first buffer, 0.10 um below
M6), which the landing hook left after its fourth pass; with six passes it
closes at the fifth, and the partition, which closes at the second, gave a
routed DEF and SPEF equal to run 023's. On T4, flat timing, clock layers,
scan shift, floorplan (placed and routed) and SLVT share passed; flat
timing gave setup +29.2 ps at SS and hold +8.1 ps at FF.

The top's own power fell from 5.064 to 4.945 mW (clock 1.165 to 1.085,
combinational 1.958 to 1.800, sequential 1.941 to 2.060, the last from the
sized flops). The top's classes on T4 are given in the table below.

================================ ======== ======== ======== ========
Class (top, T4)                  Place    Tree     Global   Routed
================================ ======== ======== ======== ========
Synthesized cells                11,378   11,382   11,382   11,382
Port buffers                     168      168      168      168
Scan enable tree, scan outputs   296      296      296      296
Planned fanout trees             442      442      442      442
Timing buffers                   0        0        0        0
Slew, capacitance, length        4,025    4,019    5,281    5,281
Clock tree                       0        505      505      505
Hold, shift paths                0        85       97       97
Hold, functional paths           0        260      263      263
Placed cells                     16,309   17,157   18,434   18,434
================================ ======== ======== ======== ========

Functional hold buffers fed from a partition output fell from 1,334 to 66,
and those at the table macros' write data from 201 to 188; the capture
registers of the sequencer's records have none left. The clock tree was
not changed for them: with the padding stopped, their hold need was about
nothing, and an earlier leaf for the table macros would cost the write
path, which was the tree step's worst setup path (+2.0 ps after sizing).

What this run did not do: the three attempts do not reach the planned
17,000 cells (best 18,434, 8.4% over); the partition's port buffers and
the envelope of derates that the flow's sessions use (``constraints/
grade.tcl``), which keeps hold pessimistic at FF and sets most of the table
macros' hold buffers, were not changed.
