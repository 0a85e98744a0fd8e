.. ===========================================================================
.. 012_buffer_classes.rst
.. Record of the cell classes, scan order by leaf and placement repair
.. ===========================================================================

================================================================
Run 012: cells by class, scan order by leaf, placement repair
================================================================

Run 010 placed 28,338 cells in the partition and 22,553 at the top,
against 17,632 and 11,701 synthesized, so the four partitions and the top
came to 135,905 cells, 8.7% above the planned 125,000. This run sorted the
added cells by class, found the causes of the two largest classes, and
took both levels through the changed flow to a routed layout at four
threads. Neither level went through ``make signoff``.

1. Classes
==========

``scripts/cell_classes.tcl`` reads one database and puts every instance
into one class by the name that the flow gives it (``hold``, ``rebuffer``,
``load_slew``, ``clkbuf_``, ``scan_en_tree_`` and so on), ties by their
master, and hold buffers by what they drive. ``make cell-classes`` runs it
on each stage and prints one table a level. Its placed count matched the
sign-off command's figure on run 010 (28,338 and 22,553).
``make cell-classes-bad`` adds one cell named ``spare_buffer_1`` to the
partition's synthesized database, and the script stops on it:

.. code-block:: text

   Unknown class: spare_buffer_1 (BUFx2_ASAP7_75t_R)
   [ERROR FLW-0930] 1 cells of no known class in build/checks/cell_classes/bad/reader.odb
   Bad input failed as it must

The partition of run 010 by stage is given in the table below.

================================ ======== ========== ======== ======== ========
Class                            Synth    Floorplan  Place    Tree     Routed
================================ ======== ========== ======== ======== ========
Synthesized cells                17,630   17,630     17,451   17,391   17,391
Ties                             2        200        196      196      196
Port buffers                     0        0          410      410      410
Scan enable tree, scan outputs   0        0          296      296      296
Timing buffers                   0        0          8,509    8,435    8,435
Slew and capacitance repair      0        0          24       19       22
Clock tree                       0        0          0        114      114
Hold, shift paths                0        0          0        654      745
Hold, functional paths           0        0          0        653      729
Placed cells                     17,632   17,830     26,886   28,168   28,338
================================ ======== ========== ======== ======== ========

The top of run 010 by stage is given in the table below.

================================ ======== ========== ======== ======== ========
Class                            Synth    Floorplan  Place    Tree     Routed
================================ ======== ========== ======== ======== ========
Synthesized cells                11,700   11,700     11,696   11,451   11,451
Ties                             1        4          0        0        0
Port buffers                     0        0          158      158      158
Scan enable tree, scan outputs   0        0          296      296      296
Timing buffers                   0        0          7,204    6,486    6,486
Slew and capacitance repair      0        0          771      450      816
Logic rebuilt by setup repair    0        0          0        197      197
Clock tree                       0        0          0        464      464
Hold, shift paths                0        0          0        1,200    1,682
Hold, functional paths           0        0          0        318      1,003
Placed cells                     11,701   11,704     20,125   21,020   22,553
================================ ======== ========== ======== ======== ========

Hold buffers that serve both kinds of path (9 in the partition, 5 at the
top) are counted with the shift paths. The timing buffers all came from
timing-driven global placement, and the later setup repair removed more of
them than it added.

2. Largest contributors
=======================

Timing buffers in the partition
-------------------------------

Of the partition's 8,509 timing buffers, 6,070 sit behind full-adder
outputs (3,201 on ``CON``, 2,869 on ``SN``) of 4,538 outputs, almost all
as pairs of ``INVx1`` with a single load:

.. code-block:: text

   == _20512_ FAx1_ASAP7_75t_L net _03239_ loads 1
     rebuffer7288 INVx1_ASAP7_75t_R -> 1 loads
       rebuffer7289 INVx1_ASAP7_75t_R -> 1 loads
         _20513_/B AND2x2_ASAP7_75t_R

They came from the two repair passes of timing-driven placement, which
ran at overflows of about 0.33 and 0.21, while the cells still overlapped
(``Timing-driven: repair_design delta area: 449.326 um^2 (+17.03%)``), and
which the flow keeps by default. Timing did not call for them: the
placer's worst slack was +54 ps and its TNS 0. On the finished placement
the flow's own slew repair found 1,293 slew violations and inserted 1,799
buffers.

Shift-path hold buffers
-----------------------

The chains are stitched by location after global placement, before the
tree exists, so consecutive flops often hang on different clock leaves.
On run 010 a hop within one leaf never needed a hold buffer, and most
hops between leaves did, as the table below shows. The few other
shift-path hold buffers lie on the scan ports.

======================== ============ ============== ================
Scan hops, run 010       Hops         With hold      Hold buffers
======================== ============ ============== ================
Partition, same leaf     1,612        0              0
Partition, other leaf    885          615            729
Top, same leaf           1,999        0              0
Top, other leaf          1,679        1,167          1,622
======================== ============ ============== ================

Other classes
-------------

The top's timing buffers have no single cause. At placement they lie on
4,230 nets, 2,848 of them with one buffer, and the largest trees are
reset and select nets of 100 to 109 loads with 13 to 18 buffers each.
On the first placement, before any repair, the top's worst slack was
-381 ps on register paths of the table controller
(``u_table.mark_address``) and its TNS -44.6 ns, so that repair had a
reason there.

Functional hold buffers end mostly on registers that take a port. In the
partition 538 of 706 end on input registers (the zone record 307, the
reference and error inputs 60 each, the ADC inputs 48, the register bus
63), whose ports have a minimum delay of 0 from the mean clock arrival. At
the top 734 of 1,114 end on the registers that capture the partitions'
outputs (the sequencer's captured records 370, the summer's capture 183,
the register read capture 97, the reference capture 84). A fix belongs to
the clock tree (earlier leaves for those registers) and was not tried
here. (Counts on the layouts of section 4.)

3. Changes
==========

Scan order by leaf
------------------

``flow/scripts/scan_leaf_order.tcl`` runs in ``post_cts.tcl`` after the
tree is built and before hold repair. It walks each chain from its
``scan_in`` port, groups the flops by clock leaf in the order in which the
chain first reaches each leaf, keeps each leaf's flops in their order by
location and each run of synchronizer flops together, and stitches the
chain again with the same ends. Repair buffers left without loads are
removed (4 in the partition, 16 at the top).

.. code-block:: text

   Scan hops between leaves: 121, 823 before reordering            (partition)
   Scan hops between leaves: 364, 1703 before reordering           (top)

The scan shift check passed on the routed partition (every chain,
0 wrong bits).

Partition placement without kept repair
---------------------------------------

``GPL_KEEP_OVERFLOW = 0`` in ``flow/reader/config.mk`` keeps timing-driven
placement's net weights and drops its repair. The flow's repair on the
finished placement then fixes slew and load, and setup repair after the
tree fixes timing. The same change at the top placed 21,491 cells at
global route against 21,486 with the scan order alone, needed 586 more
functional hold buffers (1,589), and left the tree's setup repair at
+27.3 ps against +55.4 ps, so it was not kept there.

Tree buffers under own leaves
-----------------------------

The top, placed against the new partition's views, first failed the
sign-off command's electrical group: ``post_cts.tcl`` had hung eleven
copies of a ``BUFx10`` leaf buffer on the net of a ``BUFx2`` tree buffer,
which gave 143 ps at SS against 90 ps at their inputs.

.. code-block:: text

   fail slew/func/SS: 34 pins over; worst clock_leaf_119290/A 0.1434 ns (at most 0.09)

A tree buffer that takes such copies was sized up to their drive (one
buffer at each level), and the group passed. That sizing was later
replaced by the shared clock-gate leaf and the slew sizing of run 013,
which treat the same cause against the grade's 50 ps clock limit.

4. Results
==========

Both levels were rebuilt with all three changes, the partition from its
synthesized netlist to the routed layout and its timing views, then the top
against those views. Both passed the sign-off command's slack and
electrical groups (``signoff run signoff/NAME.toml --only
slack,electrical``). The project's scan shift check passed on both
levels (every chain of the partition, and all 20 of the top with its four
partitions, 0 wrong bits), and flat timing across the hierarchy passed.
The clock-layer report still fails at both levels, as it did on run 010
(partition: 24 trunk nets with 9.98 um below M5; top: 170 non-leaf nets
with 104.2 um below M6).

The partition's layout by stage is given in the table below.

================================ ======== ========== ======== ======== ========
Class                            Synth    Floorplan  Place    Tree     Routed
================================ ======== ========== ======== ======== ========
Synthesized cells                17,630   17,630     17,616   17,301   17,301
Ties                             2        200        196      196      196
Port buffers                     0        0          410      410      410
Scan enable tree, scan outputs   0        0          296      296      296
Timing buffers                   0        0          0        500      500
Slew and capacitance repair      0        0          1,799    1,659    1,674
Logic rebuilt by setup repair    0        0          0        206      206
Clock tree                       0        0          0        122      122
Hold, shift paths                0        0          0        63       88
Hold, functional paths           0        0          0        471      706
Placed cells                     17,632   17,830     20,317   21,224   21,499
================================ ======== ========== ======== ======== ========

The top's layout by stage is given in the table below.

================================ ======== ========== ======== ======== ========
Class                            Synth    Floorplan  Place    Tree     Routed
================================ ======== ========== ======== ======== ========
Synthesized cells                11,700   11,700     11,696   11,366   11,366
Ties                             1        4          0        0        0
Port buffers                     0        0          158      158      158
Scan enable tree, scan outputs   0        0          296      296      296
Timing buffers                   0        0          7,229    6,692    6,692
Slew and capacitance repair      0        0          753      402      789
Logic rebuilt by setup repair    0        0          0        284      284
Clock tree                       0        0          0        464      464
Hold, shift paths                0        0          0        194      371
Hold, functional paths           0        0          0        408      1,114
Placed cells                     11,701   11,704     20,132   20,264   21,534
================================ ======== ========== ======== ======== ========

The main figures against run 010 are listed in the table below.

=================================== =============== ===============
Figure                              Run 010         Run 012
=================================== =============== ===============
Partition placed cells              28,338          21,499
Top placed cells                    22,553          21,534
Placed cells in all                 135,905         107,530
Partition setup, SS (sign-off)      +26.5 ps        +33.5 ps
Partition hold, FF (sign-off)       +10.3 ps        +9.3 ps
Top setup, SS (sign-off)            +71.0 ps        +79.6 ps
Top hold, FF (sign-off)             +8.6 ps         +10.0 ps
Flat timing, func, setup at SS      +22.3 ps        +28.7 ps
Flat timing, func, hold at FF       +8.8 ps         +10.0 ps
Flat timing, shift, setup at SS     +316.8 ps       +358.5 ps
Partition global route overflow     3 tracks        3 tracks
Top global route overflow           3 tracks        5 tracks
Router violations                   0, 0            0, 0
=================================== =============== ===============

The figures of the trials are listed in the table below (placed cells
and flow slack after the tree's setup repair, at global route).

============================================== ========= ========= ==================
Trial                                          Partition Top       Tree setup
============================================== ========= ========= ==================
Run 010                                        28,338    22,553    +20.4 / +53.5 ps
No kept placement repair                       22,106    --        +19.2 ps
No kept repair and scan order by leaf          21,509    21,491    +19.4 / +27.3 ps
Scan order by leaf alone (top)                 --        21,486    +55.4 ps
Both, top on the new partition views           21,509    21,550    +66.6 ps
All three changes, rebuilt                     21,499    21,534    +66.0 ps (top)
============================================== ========= ========= ==================

5. Not checked
==============

The layouts were not taken through ``make signoff``: the sign-off command
ran only its slack and electrical groups, so DRC, LVS, IR drop, the
bench, equivalence and the record check were not run on them, nor the
four-state reset check and the floorplan checks. The figures of run 012
rest on one layout of each level at four threads.
Both levels must be rebuilt from synthesis and signed off before these
figures replace those of run 010, and ``runs/signoff.csv`` gets the new
figures from that run.
