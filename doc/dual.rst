.. ===========================================================================
.. dual.rst
.. Plan of the two-reader derivative
.. ===========================================================================

==========================================
Bourgeon-EQ two-reader derivative: plan
==========================================

1. Design
=========

``bourgeon_eq_dual`` is release 1.4's block for a head with two readers
(specification, section 15). Two copies of the released reader partition
sit along the south edge, and a new top above them sums their branches
into one stream of two equalized samples a clock, forms the error from the
returned decisions and broadcasts it to both partitions. The top keeps
release 1.4's sequencer, link, crossings, resets and registers, with the
changes of section 15.2. The zone table is one 64x256 macro. The block has
7 macros and is signed off at 900 MHz in the configuration
``bourgeon_eq_dual``, beside the six released configurations.

The partition is taken as the hard block of release 1.4's 900 MHz grade,
whose abstract, GDS and timing views the layout reads unchanged. Only the
top is synthesized and laid out. This plan derives the outline, the places,
the clock, the grid, the budgets, the spare cells and the size of that top
from the data flow. Figures that rest on the typical-only macro views are
estimates.

2. RTL and sources
==================

The derivative's RTL is a patch set on release 1.4's patched copy of the
sources (``dual/rtl.patch``), as the ECOs' changes are, and not a parameter
of the four-reader top. A parameter would change the four-reader top's
source text, and with it the synthesis of every released level, whose
netlists must stay byte for byte as released. The patch replaces
``bourgeon_eq.sv`` by ``bourgeon_eq_dual.sv`` and edits the top's units in
the copy, which is the derivative's own. The partition's files are not
touched. The model and the testbench follow as ``dual/model.patch`` and
``dual/bench.patch``, and ``scripts/dual_source.py`` builds the copy and
names the derivative's top, macros and layout settings in its
``design.json``.

The top's units at two readers are listed in the table below.

=================== ================================================================
Unit                Change for two readers
=================== ================================================================
Summer              Two capture registers and a 17-bit sum in place of four and
                    18 bits, the same stages
Error former        None; its register feeds two partitions
Reference           A two-way select on ``REF_SELECT[0]``
Registers           ``REF_SELECT`` one bit
Sequencer           Two 128-bit records in the load and save, two partitions'
                    status for the save block, the saved-row flag by the
                    write's source
Table               One macro, 64 written bits, word-B accesses answered
                    without the macro
Command decoder     Two partitions' register strobes, reads of 0x40 to 0x7F
                    answered with zero
Link, FIFOs, resets None
=================== ================================================================

3. Outline
==========

The width follows from two partitions in a row. The partition is 80.082 x
90.720 um. The channel is the widest of at most 10 um that keeps the second
partition's origin on the 0.432 um step of the four-reader top, so that
its pins meet the top's M5 tracks: a pitch of floor(90.082 / 0.432) x
0.432 = 89.856 um and a channel of 9.774 um. With the four-reader top's
2.16 um margins the die is 89.856 + 80.082 + 2 x 2.16 = 174.258 um wide.

The height is the least that holds the band's contents. Under the
partitions a strip of eight rows (2.16 um) holds the south ports' buffers,
as in the four-reader top. Above them the band must hold the table macro
(46.8 um high) against the north edge, and under the table a reserve: 5.4
um of rows for the hold buffers of its inputs, and a slot through which
reader 0's north-edge nets leave the 33.3 um of that edge that the table
covers. The table stands over about 175 of the partition's 414 north-edge
pins, whose nets run to the controller, the summer and the error former
east of it. The table blocks the layers below M5, so each such net rises
into the slot and turns there on M4 or M6.

The slot was sized at the first placement and global route, with the same
netlist and settings and three reserves; the outcomes are listed in the
table below (run 039).

============== ========== ============ ======================= ==============
Reserve        Slot under Die area     Route overflow, placed  Overflow left
               the table                                       at global route
============== ========== ============ ======================= ==============
5.40 um        6.48 um    26,253.7 um2 336 tracks, under the   --
                                       table
11.88 um       12.96 um   27,383.0 um2 4 tracks                10 tracks; 6
                                                               after repair
18.36 um       19.44 um   28,512.1 um2 7 tracks                1 track; none
                                                               after repair
============== ========== ============ ======================= ==============

The derivative takes the reserve of 18.36 um, the least tried whose global
route ends at one track and leaves no overflow to the incremental route
after repair. With it the core is 2.16 + 90.72 + 46.8 + 18.36 = 158.04 um.
The table's north edge must meet the core's edge within a row while its
origin stays on the 2.16 um step, which raises the core to 159.30 um and
the die to 163.62 um. The band is then 66.42 um high.

The band's other contents fit in that height. The monitor keep-out is a
tenth of the die's width, 17.426 um square. The top's cells, about 13,600
after placement at a mean of 0.15 um2 (the four-reader top's 18,434 placed
cells of run 026 cover about 2,700 um2), take about 2,050 um2. The band
offers 169.94 x 66.42 = 11,287 um2, less 1,556 um2 of table and 304 um2 of
keep-out, which leaves 9,427 um2: the cells fill 22% of it, against about
6% in the four-reader top's band. Placement density stays at the
four-reader top's 0.35, above the cells' share.

The requirements' outline of about 1.8:1 is the four-reader block's. At
1.8:1 the derivative's width of 174.258 um gives a height of 96.8 um, below
the 163.62 um that the partitions and the table need, and that height
would need a width of 294.5 um and 48,190 um2, above the locked goal. The
derivative's outline is therefore 1.065:1.

The outline is listed in the table below against the locked goal.

=========================== ======================= ========================
Figure                      Derivative              Four-reader top
=========================== ======================= ========================
Die                         174.258 x 163.620 um    353.970 x 198.180 um
Area                        28,512.1 um2            70,149.8 um2
Goal ``die_area_um2``       at most 28,800 um2      at most 70,150 um2
Core                        169.938 x 159.300 um    349.650 x 193.860 um
Channel                     9.774 um, one           9.774 um, three
Logic band                  66.420 um               100.980 um
Slot under the table        19.440 um               54.000 um
Keep-out                    17.426 um square        35.397 um square
=========================== ======================= ========================

The locked goal's comment takes a band of at most 70 um above the
partitions without the port rows; with them the goal allows at most
28,800 / 174.258 - 97.20 = 68.07 um of band, and on the table's 2.16 um
step at most 66.42 um, which is the derivative's band. The floorplan
script (``flow/scripts/top_floorplan.tcl``) computes these figures from the
partition's abstract and the counted macros. The derivative's settings
give no aspect ratio, so the least height applies.

4. Places
=========

The table serves the sequencer's loads and saves, whose 256-bit row goes
to both partitions' ``zone_state_in`` buses and comes back from their
``zone_state_out`` buses, and the link's table accesses, which enter at the
north edge. Its 521 pins stand on its west face (the M4 pin face), so it is
turned (MY) to face east, toward the controller over the channel, and
placed flush against the north edge with its east edge at reader 0's east
end. The zone-state buses run from the controller to both partitions'
north edges, reader 1's directly and reader 0's partly through the slot
under the table (section 3), and the link enters from the north edge east
of the keep-out. This is the four-reader top's table A, at the reader west
of the die's centre; the geometry script finds that reader from the
counted partitions.

The monitor keep-out sits in the north-west corner of the band, over reader
0, against the west and north edges, off the band's centre. It leaves 49.0
um of band under it for the nets between reader 0 and the summer.

The places are listed in the table below.

=========================== ===================================================
Object                      Place
=========================== ===================================================
Partitions                  Along the south, reader 0 at the west, unrotated,
                            origins at x 2.160 and 92.016 um, y 4.320 um
Table macro                 Origin (48.978, 114.480) um, MY, pins facing east
Monitor keep-out            (2.160, 144.034) to (19.586, 161.460) um; no
                            cells and no signal wires on M1 to M7
ADC pins                    South edge under each partition's west part
Scan pins                   Chains 0 to 7 on the south edge under their
                            partition's east part; chains 8 to 11 and
                            ``scan_en`` on the west edge below the keep-out
Detector pins               East edge, within the band
Link pins, ``clk_seq`` and  North edge, east of the keep-out; those above
``rst_seq_n``               the table reach the band over it on M5 and above
``clk_core``, ``rst_core_n`` North edge, centre
=========================== ===================================================

5. Clock
========

The core clock enters at the north centre. An entry buffer under the pin
drives the trunk root and the register tree's root. The trunk is a T of
placed BUFx16f buffers: the root 30 um above the partitions' north edges,
midway between their clock pins, drives one driver just above each
partition's clock pin, so the two arms are equal (44.9 um across and 29 um
down). Its nets reach no register or macro clock pin but the last short
drop, so the router's clock range takes them on M6 and M7, and the
clock-layer report holds every trunk segment there. The four-reader top's
H has two more bar ends; the trunk script builds either from the counted
partitions.

The register tree is balanced against the partitions' own registers, 220.2
ps from the partition's clock pin at SS in the released partition, as in the
four-reader top. With the arms half as long as the four-reader H's (89.9
um across), the partitions' pins are reached earlier and the balance adds
fewer delay steps.

6. Power grid and IR drop
=========================

The grid is the four-reader top's: M1 and M2 rails, M5 and M6 straps in the
band, M7 straps every 5.4 um over the whole core and the partitions' M6
pins, M8 straps every 5 um and M9 straps every 10 um, fed from bumps on a
40 um grid on M9 with each rail's bumps on every fourth M9 strap of its
net and ``VSS`` offset from ``VDD`` by 20 um in x and y. The grid script
finds the partitions and macros by query, so it is reused unchanged.

The IR limit of 2.5% is shared as in the four-reader block: 0.8% inside
the partition, which the released partition meets (0.34%, estimate, run
032), and 1.7% at the top, with 6 mW for the table. The top's drop is set
by the current that each partition draws through the M7 straps over it and
the bumps' distance. Each partition draws the same current as in the
four-reader top under the same strap and bump density, so its drop there
(1.19%, estimate, run 032, first reached in run 022) is the expected
figure, with the 40 um bump grid
placed on the smaller die. The table macro's 6 mW is half the four-reader
top's 12 mW. The supply points of ``signoff/bourgeon_eq_dual.toml`` follow
the same rule on the derivative's die.

7. Timing budget
================

The clock, uncertainty and port budgets are release 1.4's. The paths that
cross the new outline are the branch sums, from each partition's
``branch_*`` pins to the summer's capture registers and on to the two-way
adder, and the error and reference broadcasts, from the top's registers to
both partitions' ``error_*`` and ``reference_*`` pins. The capture
registers are placed where the placer finds room between the partitions'
pins and the adder; the whole span from either partition's pins to the
adder is within 90 um, and the broadcasts span at most 170 um, against
114 um and 280 um in the four-reader top (repair report of run 026).

The budget at SS is derived below. The partition's branch outputs leave
359 ps after its clock pin (late arc of the graded slow view), of which
220.2 ps is the partition's insertion delay that the top's registers are
balanced against, so 139 ps of the period is spent inside the partition.

=================================== ==========
Branch sum path, SS                 ps
=================================== ==========
Period                              1,111
Setup uncertainty                   -33
Partition output after its registers -139
Capture register setup              -25
Left for the top's wire and buffers 914
=================================== ==========

A 90 um net on M5 to M7 with one repair buffer takes about 60 ps at SS, so
the branch sums hold a wide margin, whether the long wire falls before or
after the capture register. The broadcasts leave the top's error register
and end at the partitions' input registers. The partition was closed with
611 ps taken outside it, counted from the edge at its clock pin, and the
top's registers are clocked 220.2 ps after that edge, so the top's share
is 611 - 220.2 = 390.8 ps, and about 340 ps once the late and early
derates are applied to the 300 ps of clock path that the two ends do not
share. That share holds the error register's clock to output (about 50 ps)
and a 170 um net with its buffers (about 150 ps at SS). The four-reader top
closed its 280 um broadcasts within the same share. The loop from
``eq_data`` through the error former back into the partitions keeps its
cycles (specification, section 5.2), so no path gains a cycle and no
multicycle path is set.

Hold across the boundary has no logic to spend: the partitions' inputs and
outputs are registers, the top's ends are registers, and the top's tree is
balanced to the partitions' registers at SS. At FF the cell-heavy
partition tree and the wire-heavy trunk scale differently, so the skew
between the two ends moves, and the hold repair after the tree and on the
routed database pads the ends that fall below the 8 ps uncertainty and its
5 ps margin. The budget is held by measurement: hold of both modes at SS
and FF in the top and across the hierarchy (flat timing), each broadcast
and branch-sum path by its own item, in the sign-off run of the routed
derivative.

The first placement's failing path groups, by unit, are listed in the run
record before any fix, as for the 1 GHz grade.

8. Spare cells
==============

A later change of the top's function should be possible in the metal
layers alone, so the top carries spare cells, the one kind of cell that
serves no function until a metal ECO connects it. The two changes that the
top needed so far give the mix. The acquisition rule of release 1.3 was 90
cells (13 flops, 24 inverters, 32 two-input gates and 21 complex gates),
and the pull-in change of release 1.4 was 88 cells (one new flop on 13 kept
ones, 23 inverters, 31 two-input gates, 6 XORs and 14 complex gates). Both
landed in the sequencer. The kit has no two-input multiplexer, so a select
is an AO22 with an inverter, as synthesis builds it.

The spare cells come in sets, each of the cells of the table below.

=================== ===== ===================================================
Cell                Count Use
=================== ===== ===================================================
Scan flop (SDFHx1)  4     A new register, with scan, clocked by ``clk_core``
INVx2               6     Inversions and the select's second term
NAND2x1             6     Two-input logic
NOR2x1              6     Two-input logic
XOR2x1              2     Compares and counts
AO22x1              2     Two-way selects
AOI22x1             2     Inverted selects
AO21x1              2     And-or terms
OA211x2             2     Or-and terms (the ECOs' most used complex gate)
BUFx4               2     Buffering a new net
=================== ===== ===================================================

The clusters stand beside the units where changes land. The sequencer's
cluster holds four sets (16 flops, 24 inverters, 56 two-input gates and 32
complex gates), enough for a repeat of release 1.3's change there alone.
The registers, the link's command decoder and the summer hold one set
each. That is 28 flops and 210 gates in seven sets, and with the tie
cells, one for at most 16 inputs (36 in all), 274 cells. One tie cell for a
whole cluster drove 220 inputs, whose net reached 161 ps of slew at SS
(run 039).

The clusters are placed after global placement, each at the centroid of
its unit's placed cells, and the chains are stitched after that in the same
step, so the spare flops join them; detailed placement legalizes the
clusters. Every input of a spare gate is tied low by one of the cluster's
tie cells, so no spare gate toggles and none floats. The gates and their
tie cells are held against repair (dont_touch), which would otherwise
remove a buffer behind a tie cell and split a tie cell of many loads. The
spare flops have tie cells of their own for their data inputs, take the core
clock from the tree, and are stitched into the top's chains like any other
flop, so a metal change that uses one finds its clock and scan connections
made, and the scan shift check tests them. Their outputs drive the next
scan input alone, or a chain's ``scan_out`` port where a spare flop ends a
chain. With ``scan_en`` low no spare cell reaches a data input or a
functional output, so the equivalence check of the routed netlist against
the RTL meets the spare flops as registers without a counterpart that
nothing observes. The cell tables count spare cells as a class of their
own (``spare_`` names), and the power report gives their share.

9. Cell estimate
================

The lock's estimate is 13,000 placed cells for the top (ceiling 26,000).
The four-reader top synthesized to 11,461 cells with 3,688 flops, and
placement took it to 18,434 (run 026), chiefly with slew and length repair
on the long nets of a 354 um die. At two readers the error former's delay
line (1,167 flops) and the link, FIFOs and registers stay. The sequencer's
record registers, the summer's captures and the reference select halve,
and the table loses 64 written bits and one macro's read data. That takes
about 700 flops and about 1,800 cells off the synthesized top, so the
estimate was about 9,600 synthesized cells. The first synthesis gave 9,068
cells with 2,997 registers. Of the four-reader top's placement growth, the
additions that do not depend on the die's width (port buffers, the scan
enable tree, fanout trees, the clock tree and hold buffers) and the repair
of nets within the top's logic came to 34% of its synthesized cells, and
the long nets to the partitions, the broadcasts and the tables another
28%. The half-width die keeps the first share and about half the second,
so placement adds about 48%, about 13,400 cells, with the spare cells
on their own line. The routed top of run 039 places 12,321 cells, 274 of
them spare cells; the run record gives them by class.

10. Verification and checks
===========================

The testbench is a variant of release 1.4's (``dual/bench.patch``), written
from section 15 of the specification, with the cases of the reference model
at two readers in ``tests/cases/dual/``. Its runs, the case limits at two
readers and the mutants are in the verification plan. Sign-off runs every
check of the command on ``bourgeon_eq_dual``, and the project's checks run
on its layout as on the four-reader top: flat timing across the hierarchy
with the clock-transition item, the clock-layer report, the SLVT share,
scan shift through every chain, the floorplan and scan targets as placed
and as routed, the four-state reset check and the equivalence of the
routed netlist with the derivative's RTL. The released levels' views are
compared with a signed-off build (``make released-unchanged``), because the
derivative reuses the four-reader top's scripts and constraints, which now
count partitions, tables and scan ports.

11. Risks
=========

The risks are listed in the table below with what answers each.

============================= ==============================================
Risk                          Answer
============================= ==============================================
Reader 0's nets under the     The slot of 19.44 um under the table, sized at
table                         the first global route (section 3)
Table pin face congestion     The face strip kept clear by global placement,
                              as in the four-reader top
Hold at the table's inputs    5.4 um of the slot's rows under the macro
Spare flops in equivalence    The check is run on the routed netlist; a
                              failure caused by the spare flops is a finding
                              of this plan
Shared scripts changed        ``make released-unchanged`` on a rebuilt
                              build, and the released levels' sign-off
IR drop at a smaller die      The drop is measured; the bump grid is not
                              changed
============================= ==============================================
