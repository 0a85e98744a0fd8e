.. ===========================================================================
.. integration.rst
.. Hand-off of Bourgeon-EQ to chip integration
.. ===========================================================================

=============================
Bourgeon-EQ integration notes
=============================

1. Description
==============

Bourgeon-EQ is the four-reader timing and gain aligner with joint equalizer
of the read channel, on ASAP7 at 900 MHz and the long-life grade. It is
delivered as a hard block of two levels. The reader partition ``reader`` is
hardened once and placed four times in a row along the south edge of the top
``bourgeon_eq``, which holds the branch summer, the error former, the
sequencer, the zone table and the sequencer link. The ports and registers
are specified in the interface datasheet, and the function in the
specification.

Every figure below names the run that made it. The figures of run 026 come
from the hand-off views and reports of that run's routed databases, built
from a clean clone of commit 8c70e79 of release 1.2 (tag ``v1.2``) by
``make signoff`` and then ``make handoff-views``, and from its sign-off
reports, in which both levels give SIGNOFF PASS, the release bars
included. Releases 1.1 and 1.2 have the partition's outline of the
specification, section 13.2, and release 1.0 was handed off from the
layouts of run 015, in the frozen outline. The partition of release 1.2 is
that of release 1.1, so its figures equal those of run 023, and only the
top's have changed. The figures change with each layout run, and the tables
are kept so that they can be refreshed in place. Release 1.3 (run 029)
adds a second top, release 1.2's with the acquisition-rule ECO; section 13
lists what differs, and every other figure holds for both tops.

The memory macros (eight 32x46 and four 64x64 in the partitions, two 64x256
in the top) are the kit's abstract models with typical timing only, and they
have no layout of their own in the GDS. Every figure that rests on them is an
estimate, as section 12 lists.

2. Delivered views
==================

``make handoff`` builds both levels from the committed files to GDS and then
writes the views below into ``build/handoff/reader`` and
``build/handoff/bourgeon_eq``. ``make handoff-views`` writes the views alone
from the routed databases in the build tree. Each rule fails when one of its
views is missing or empty. The views of each level are listed in the table
below, with the rule that writes them (``L`` stands for the level's name).

======================== ================================ =========================== ====================================
View                     Files                            Rule                        Content
======================== ================================ =========================== ====================================
Layout                   ``L.gds``, ``L.def``             ``L-handoff``               Routed level. The top's GDS holds
                                                                                      the partition's GDS merged, and its
                                                                                      DEF the keep-out's obstructions.
Abstract                 ``L.lef``, ``L_pins.txt``        ``reader-views``,           Outline, pins, supply pins and
                                                          ``L-handoff-abstract``      obstructions; pin map by edge
Timing views             ``L_CORNER_graded.lib``,         ``L-handoff-liberty``       Slow, typical and fast, with the
                         ``L_CORNER_graded.txt``                                      grade; note of corner and derates
View check               ``L_CORNER_graded.arcs``,        ``L-handoff-liberty``       Two port arcs of each view against
                         ``L_liberty_check.txt``                                      the routed level (section 2.2)
Netlists                 ``L.v``, ``L_lvs.v``             ``L-handoff-netlists``,     Routed netlist for simulation and
                                                          ``L-handoff-abstract``      equivalence; netlist with physical
                                                                                      cells and supplies for LVS
Parasitics               ``L_SS.spef``, ``L_TT.spef``,    ``L-handoff-spef``          One extraction with the kit's rules
                         ``L_FF.spef``                                                (section 2.3)
Constraints              ``L.func.sdc``, ``L.shift.sdc``, ``L-handoff-sdc``           One file a mode, with the port
                         ``grade.tcl``                                                budgets and the grade script
Timing reports           ``timing/L.MODE.CORNER.rpt``     ``L-handoff-timing``        Setup at SS, hold at SS and FF, in
                                                                                      each mode, at the level alone
Flat timing reports      ``timing/flat.MODE.CORNER.rpt``  ``handoff-flat-timing``     The same across the hierarchy, top
                                                                                      only, from the flat-timing check
Clock-layer report       ``L_clock_layers.txt``,          ``L-handoff-clock-layers``  Every clock net with its layers,
                         ``L_clock_layers.log``                                       and the verdict lines
======================== ================================ =========================== ====================================

The partition's folder also holds ``reader_slow.lib``, ``reader_typical.lib``
and ``reader_fast.lib``, written without derates by ``reader-views``. The top
is laid out and signed off with these, and its own grade is applied to them
as to any cell. The chip team needs them only to repeat the top's timing.

2.1 Timing views
----------------

Each timing view is written from the routed database and its parasitics, in
a session of its own with one corner's libraries, because with several
corners loaded the fast view takes the slow clock-to-output. The constraints
are the functional ones without port drivers, because the view would
otherwise count the driver into every arc, and with a clock source latency
of zero. The insertion delay stays in the arcs, so the view must be timed
with a propagated clock: with an ideal clock the tool takes the
clock-tree-path arcs off the clock-to-output arcs.

The view writer leaves set_timing_derate out of its arcs. The grade is
therefore carried by run-time copies of the libraries whose cell delays are
scaled by the grade's factors of the corner, the late copies for max timing
and the early copies for min timing. The derates that each view carries are
listed in the table below. Each view's note (``L_CORNER_graded.txt``) gives
the same.

========= ========= ========== ============== ============== ====================
View      Cells     Cell late  Cell early     Macros         Nets and checks
========= ========= ========== ============== ============== ====================
slow      SS        1.1235     0.95           1.177 / 0.90   Not derated
typical   TT        1.05       0.95           1.10 / 0.90    Not derated
fast      FF        1.05       0.91           1.10 / 0.86    Not derated
========= ========= ========== ============== ============== ====================

The grade's net derate (1.05 late, 0.95 early) is not in the views, which
makes them optimistic by 5% of the wire delay on a path. At FF the clock
cells take the data cells' early factor of 0.91 in place of 0.95, which
shortens the early clock-to-output and lengthens the setup requirement, so
the fast view is pessimistic there. The chip must not apply its own cell
derate to the block's cell again.

2.2 Check of the views
----------------------

Each view is held against its level once per run. The arcs of one input
(register behind it) and one output (register ahead of it) are read from the
view at a clock slew of 20 ps, a data slew of 20 ps and a load of 2 fF, and
the same paths are timed on the routed level at that corner, with the grade
applied by the grade script and without uncertainty
(``scripts/liberty_arcs.py``). A difference of more than 3 ps on the
optimistic side or 10 ps on the pessimistic side fails. The partition's
ungraded slow view, checked against the graded figures, fails on all eight
arcs (``make liberty-arcs-bad``), as it must. On run 026 every one of the
48 arcs of the six views passes. The ungraded slow view failed on all eight
by 15.1 to 38.3 ps in run 023, and the partition's views of run 026 are the
same files. The largest differences of run 026 are listed in the table
below (view minus routed, the larger of the rising and falling arcs).

=========== ======= ================= ========================= ==================== =====
Level       Corner  Arcs              Input (setup, hold)       Output (late, early) Run
=========== ======= ================= ========================= ==================== =====
reader      slow    adc_valid,        -0.38, +0.48 ps           +1.27, +0.18 ps      026
                    branch_valid
reader      typical                   -0.54, -0.58 ps           -0.06, +0.33 ps      026
reader      fast                      +3.42, -0.74 ps           -0.29, -3.60 ps      026
bourgeon_eq slow    dec_valid,        -0.29, +0.17 ps           +1.19, +0.61 ps      026
                    eq_valid
bourgeon_eq typical                   -1.34, -1.20 ps           -1.31, +1.20 ps      026
bourgeon_eq fast                      +5.83, -1.37 ps           -1.45, -6.15 ps      026
=========== ======= ================= ========================= ==================== =====

The differences of 3.4 to 6.2 ps at FF, on the setup arc and on the early
output arc, are the early clock factor of section 2.1 and lie on the safe
side. The rest is within 1.5 ps. The partition's rows equal those of run
023. The checks of run 026 are kept in
``runs/handoff_excerpts/026_liberty.txt``.

2.3 Parasitics
--------------

The kit's extraction rules hold one corner, which sign-off reads as SS, TT
and FF alike, so the three files of a level are links to one extraction.
It is the layout tool's extraction with the kit's rules, which the level
reports read. Sign-off extracts the same layout with OpenROAD's extractor
and finds less wire capacitance in all, as the table below shows. The
delivered files count no via resistance, though, since the technology LEF
gives the cut layers none, while sign-off sets the platform's via
resistances on them. A net with many vias is then slower in sign-off's
extraction: at the top's clock pins the transition at SS reads up to 10%
higher (run 043). The flat timing reports are therefore read from the
delivered DEFs extracted again with those via resistances, as sign-off
does (``scripts/check_parasitics.tcl``), and the chip team should count
via resistance when it extracts the block again. The level reports show
the effect of the capacitance (section 11). The table gives the sum of the
total capacitance of every net in each file.

=========== ======================= ======================== =====
Level       Delivered SPEF          Sign-off extraction      Run
=========== ======================= ======================== =====
reader      13.46 pF in 24,039 nets 12.08 pF in 24,028 nets  026
bourgeon_eq 49.60 pF in 20,027 nets 45.92 pF in 20,027 nets  026
=========== ======================= ======================== =====

3. Outline and pins
===================

The outlines are listed in the table below: the top's was fixed at RTL
freeze, and the partition's was sized again after it (specification,
section 13.2). The origin is the lower-left corner of the die. Signal
layers are M1 to M6 in the partition and M1 to M7 in the top, and M8 and M9
carry the top's supply mesh.

=========== ======================== ============ ================================
Level       Die                      Area         Supply pins
=========== ======================== ============ ================================
reader      80.082 x 90.720 um       7,265.0 um2  ``VDD``, ``VSS`` straps on M6
bourgeon_eq 353.970 x 198.180 um     70,149.8 um2 ``VDD``, ``VSS`` straps on M9
=========== ======================== ============ ================================

The cells placed in each level in run 026 are listed in the table below,
without the memory macros and the partition instances, with the routed
utilization of the sign-off command (cells, taps and macros over the core).
The partition meets its target of 52% +- 2.

=========== ============ ============ ============== =====
Level       Placed cells Utilization  Target         Run
=========== ============ ============ ============== =====
reader      21,451       52.2%        52% +- 2       026
bourgeon_eq 18,434       52.0%        No target      026
=========== ============ ============ ============== =====

The top's abstract obstructs every layer from M1 to M9 over the die, except
the monitor keep-out on M1 to M7 (section 8). Its supply pins are the M9
straps alone, 1.6 um wide and 10 um apart for each net. The abstract of the
partition obstructs M1 to M6 over the die.

3.1 Top pin map
---------------

The top's pins are listed by edge in the table below, in order along the
edge (west to east on the south and north edges, south to north on the
east and west edges). The coordinates are those of run 026, read from
``bourgeon_eq_pins.txt``, which lists every pin.

====== ======================================== ===== ======================= =====
Edge   Pins                                     Layer Place (um)              Run
====== ======================================== ===== ======================= =====
South  ``adc0_*`` (18), under reader 0          M5    x 14.7 to 20.0          026
South  ``scan_in``, ``scan_out`` bits 0 to 3    M5    x 46.3 to 47.2          026
South  ``adc1_*`` (18), under reader 1          M5    x 104.5 to 109.9        026
South  ``scan_in``, ``scan_out`` bits 4 to 7    M5    x 136.2 to 137.1        026
South  ``adc2_*`` (18), under reader 2          M5    x 194.4 to 199.7        026
South  ``scan_in``, ``scan_out`` bits 8 to 11   M5    x 226.0 to 226.9        026
South  ``adc3_*`` (18), under reader 3          M5    x 284.2 to 289.6        026
South  ``scan_in``, ``scan_out`` bits 12 to 15  M5    x 315.9 to 316.8        026
West   ``scan_out`` bits 16 to 19               M4    y 98.7 to 100.5         026
West   ``scan_en``                              M4    y 122.7                 026
West   ``scan_in`` bits 16 to 19                M4    y 159.1 to 159.6        026
North  ``seq_in_*``, ``clk_seq``                M5    x 121.5 to 128.5,       026
                                                      ``clk_seq`` x 128.4
North  ``rst_seq_n``                            M5    x 128.8                 026
North  ``seq_out_*``                            M5    x 131.6 to 136.5        026
North  ``rst_core_n``, ``clk_core``             M5    x 177.4, 178.9          026
East   ``dec_valid``                            M4    y 98.8                  026
East   ``eq_data``, ``eq_valid``, ``eq_ta``     M4    y 101.1 to 113.1        026
East   ``dec_data``                             M4    y 115.8 to 116.0        026
====== ======================================== ===== ======================= =====

Reader R takes the ADC pins ``adcR_*`` directly below it, so the readers
stand in reader order from west to east. The scan pins of chains 4R to 4R+3
stand in the east half of the same partition's span. The whole sequencer
link lies west of the core clock pin, with the inputs, ``clk_seq`` and
``rst_seq_n`` at its west end and the outputs east of them. On the east
edge ``dec_valid`` stands below the equalized outputs and ``dec_data``
above them.

3.2 Partition pin map
---------------------

The partition has its ADC beat and scan pins on the south edge and every
other pin on the north edge, as the table below lists for run 026
(``reader_pins.txt``, equal to that of run 023). The north edge lies at
y 90.72 um.

====== ============================================== ===== ======================= =====
Edge   Pins                                           Layer Place (um)              Run
====== ============================================== ===== ======================= =====
South  ``adc_data``, ``adc_valid``, ``adc_ta``        M5    x 12.5 to 17.9          026
South  ``scan_out``, ``scan_en``, ``scan_in``         M5    x 44.1 to 45.1          026
North  ``zone_state_in``, ``zone_state_out``          M5    x 0.7 to 79.2           026
North  ``branch_ta``, ``branch_valid``,               M5    x 7.5 to 29.3,          026
       ``lane_valid``, ``status``, ``reg_*``,               ``reg_write_data[15]``
       ``loop_state``, ``recentre*``, ``zone_load``,        x 79.3
       ``rst_n``, ``error_valid``,
       ``reference_valid``
North  ``lane_data``                                  M5    x 29.1 to 37.8          026
North  ``branch_data`` bits 16 and 18 to 31           M5    x 38.6 to 49.2          026
North  ``clk_core``                                   M5    x 39.7                  026
North  ``error_data``, ``reference_data``             M5    x 54.7 to 65.7          026
North  ``branch_data`` bits 0 to 15 and 17            M5    x 61.1 to 67.2          026
====== ============================================== ===== ======================= =====

4. Clocks
=========

The block has two unrelated clocks, listed in the table below. Every path
between them is a FIFO pointer, a FIFO entry or a reset carried into the
other domain. It is bounded by ``set_max_delay`` of 1,111 ps without clock
latency, and its hold is not timed, as for the paths from the two reset
pins to their first synchronizer stage. No clock group cuts them, so the chip's constraints
must keep these bounds.

========== ========== ============= ============== ============================ ==========================
Clock      func       shift         Uncertainty    Entry                        Sinks
========== ========== ============= ============== ============================ ==========================
clk_core   1,111 ps   10 ns         33 ps setup,   North edge, x 178.9 um, then Both levels, all but the
                                    8 ps hold      an H of buffers on M6, M7    link
clk_seq    2,500 ps   10 ns         33 ps setup,   North edge, x 128.4 um       Link parser, responder and
                                    8 ps hold                                   their FIFO sides
========== ========== ============= ============== ============================ ==========================

The ``clk_core`` trunk runs from the north-centre pin as an H of placed
buffers to the clock pin at the north edge of each partition (x 39.7 um in
the partition), around the keep-out. Inside a partition the trunk runs on
M5 and M6, and only leaf nets may use M4 and below. The clock-layer report
is delivered in full, and its summary for run 026 is in the table below.
Both levels pass. In run 015 the top failed with 8 trunk nets and 2.34 um
below M6, beside the pins of gated-subtree roots that shared a global-route
cell (run 018).

=========== ================= ================================================ =====
Level       Trunk layers      Clock-layer report                               Run
=========== ================= ================================================ =====
reader      M5 and M6         Passes: 25 trunk and 103 leaf nets, no trunk     026
                              wire below M5
bourgeon_eq M6 and M7         Passes: 173 trunk and 392 leaf nets, no trunk    026
                              wire below M6
=========== ================= ================================================ =====

The clock figures of the sign-off command are listed in the table below for
the level's own registers and ``clk_core``. The mean arrival is the
insertion delay to those registers at SS, TT and FF. Port skew is the
largest distance of the clock arrival at a register on a port path from the
mean arrival, against which the port budgets count. The clock slew is the
worst at a register clock pin at TT.

=========== ======================= ========= ========== ========== =====
Level       Mean arrival            Skew      Port skew  Clock slew Run
            SS / TT / FF
=========== ======================= ========= ========== ========== =====
reader      219 / 150 / 115 ps      24.8 ps   12.9 ps    27.7 ps    026
bourgeon_eq 385 / 275 / 220 ps      36.4 ps   17.9 ps    30.7 ps    026
=========== ======================= ========= ========== ========== =====

At the top ``clk_seq`` arrives at 120, 87 and 71 ps at SS, TT and FF, with a
port skew of 2.0 ps at SS (run 026). The grade's clock transition limit of
50 ps at SS is checked by the flat timing check over every clock pin of the
whole block (15,800 at release 1.2's top), because the sign-off command's
electrical check holds clock pins to the data limit (``signoff/pending``).
The worst is 49.1 ps at the top's ``clkbuf_leaf_33_clk_core/A`` (run 043,
with every via's resistance counted).

The chip sees the block's insertion delay as the clock-tree-path arcs of the
graded views, which are listed in the table below at a clock slew of 20 ps.
The minimum is the smaller of the rising and falling minimum arcs, and the
maximum the larger of the rising and falling maximum arcs.

=========== ========== ============= ============= ============= =====
Level       Clock      View slow     View typical  View fast     Run
                       min / max     min / max     min / max
=========== ========== ============= ============= ============= =====
reader      clk_core   146 / 260 ps  108 / 172 ps  83 / 133 ps   026
bourgeon_eq clk_core   272 / 460 ps  205 / 313 ps  161 / 247 ps  026
bourgeon_eq clk_seq    104 / 142 ps  80 / 99 ps    63 / 81 ps    026
=========== ========== ============= ============= ============= =====

A view's minimum is taken over every clock pin of the level, the macros'
included.

5. Port budgets and modes
=========================

A port budget is an input or output delay counted from the mean clock
arrival at the level's registers, with a minimum delay of zero. Every input
is driven by a ``BUFx2_ASAP7_75t_R`` and every output is loaded with 2 fF.
The top's budgets are listed in the table below. The shift mode keeps them.

==================================== ========= ========== ==========
Ports                                Clock     Max delay  Direction
==================================== ========= ========== ==========
``adcR_data``, ``adcR_valid``,       clk_core  555 ps     in
``adcR_ta``
``eq_data``, ``eq_valid``, ``eq_ta`` clk_core  445 ps     out
``dec_data``, ``dec_valid``          clk_core  445 ps     in
``seq_in_*``                         clk_seq   1,125 ps   in
``seq_in_ready``, ``seq_out_*``      clk_seq   1,125 ps   out
``scan_en``, ``scan_in[18:0]``,      clk_core  300 ps     in, out
``scan_out[18:0]``
``scan_in[19]``, ``scan_out[19]``    clk_seq   300 ps     in, out
==================================== ========= ========== ==========

In the shift mode ``scan_en`` is held at 1 and has no budget.

Every port of the partition takes 611 ps outside, so that about 45% of the
period is left inside, since each boundary path is register, wire and
register.

The two modes are listed in the table below. The delivered SDC files hold
the budgets against a reference register of the routed clock tree, so they
read without the sign-off command's port-reference procedures, and they source
``grade.tcl`` from their own folder. They are written in ps and fF, the
units of the ASAP7 libraries. Read into the routed top of run 015 in place
of the project's functional constraints, the delivered functional file gave
the same paths and slacks at SS as that run's level report (+61.8 ps setup
and +17.5 ps hold).

``make sdc-readback``, the last step of ``make handoff-views``, repeats that
comparison at both levels. Each routed level is timed at SS with the grade,
once with the project's functional constraints and once with the delivered
file, and the worst setup and hold slacks, the endpoints and slacks of the
20 worst paths of each check and the worst slack through each port must
agree within 0.1 ps. The port items are needed because a changed budget on
a port with a large margin leaves the worst paths as they were
(``make sdc-readback-bad`` raises the decisions' budget to 600 ps, and only
the setup item of the ports fails). On run 026's databases the two sessions
agree exactly at both levels, as the table below lists.

=========== ============= ============ ============================ =====
Level       Setup at SS   Hold at SS   Ports compared               Run
=========== ============= ============ ============================ =====
reader      +29.0 ps      +32.2 ps     440                          026
bourgeon_eq +145.1 ps     +23.4 ps     177                          026
=========== ============= ============ ============================ =====

====== ======================================== ======================================
Mode   Clocks                                   Other
====== ======================================== ======================================
func   clk_core 1,111 ps, clk_seq 2,500 ps      ``scan_en`` held at 0
shift  Both 10 ns from their own ports          ``scan_en`` held at 1
====== ======================================== ======================================

6. Grade
========

The long-life grade is applied by the grade script ``grade.tcl``, whose
values are given in the specification, section 10.3. It picks its corner
from ``SIGNOFF_ROLE``, then ``CORNERS``, then ``CORNER`` in the environment
(a name with ss, slow or wc is the slow corner, ff, fast or bc the fast one,
tt or typ the typical one). A session with several corners, or none named,
takes the envelope of slow and fast, which is pessimistic on hold at both.
The script sets the typical-only macros' derates on their library cells,
which replace the design's, and the transition limits of 90 ps on data and
50 ps on clock paths. The derates by corner are listed in the table below.

========== ========== ============ ============= ========= ============== ==============
Corner     Cell late  Data early   Clock early   Net       Macros late    Macros early
========== ========== ============ ============= ========= ============== ==============
slow       1.1235     0.95         0.95          1.05/0.95 1.177          0.90
typical    1.05       0.95         0.95          1.05/0.95 1.10           0.90
fast       1.05       0.91         0.95          1.05/0.95 1.10           0.86
envelope   1.1235     0.91         0.95          1.05/0.95 1.177          0.86
========== ========== ============ ============= ========= ============== ==============

The grade is in force wherever the block's timing is signed off. The graded
views carry it (section 2.1), the SDC files apply it through the script, and
the partition's ungraded views take it from the top's SDC.

7. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, in one domain. The grid
is listed in the table below.

====== ============ ========== ================ ========================================
Layer  Use          Width      Pitch a net      Level
====== ============ ========== ================ ========================================
M1, M2 Rails        0.018 um   Rows (0.54 um)   Both
M5     Straps       0.120 um   2.70 um, 5.40 um Partition, top
M6     Straps       0.288 um   2.70 um, 5.40 um Partition (its supply pins), top
M7     Straps       0.544 um   5.40 um          Top, joining the partitions' M6 pins
M8     Mesh         1.600 um   5.00 um          Top, over the whole die
M9     Mesh         1.600 um   10.00 um         Top, over the whole die
====== ============ ========== ================ ========================================

The memory macros have their supply pins on M4, reached from M5 straps that
pass over them. For static IR drop the supply is fed from bumps on a 40 um
grid on M9, each rail's bumps on every fourth strap of its net, the ``VSS``
bumps offset from the ``VDD`` bumps by 20 um in x and y. The drop limit of
2.5% a rail is shared as 0.8% in the partition and 1.7% in the top, because
the two drops add, so the chip must feed the top through this bump grid or a
denser one. The static drops that the sign-off command measured are listed
in the table below, with the worse rail in the drop column.

=========== ========= ========= ============ ============ ============== =====
Level       Limit     Drop      VDD          VSS          Note           Run
=========== ========= ========= ============ ============ ============== =====
reader      0.8%      0.34%     0.32%        0.34%        Estimate       026
bourgeon_eq 1.7%      1.19%     0.96%        1.19%        Estimate       026
=========== ========= ========= ============ ============ ============== =====

The drops are estimates, because the SRAM macros have typical-only views and
are taken at the powers of the specification (2 mW for each 32x46, 3 mW for
each 64x64 and 6 mW for each 64x256), not at figures of a characterized
view. The two drops of run 026 add to 1.53%, within the 2.5% of a rail,
as in run 023.
The top's M8 straps are twice as dense as in release 1.0: with the lowered
partition and both layers at 10 um, the top's ``VSS`` dropped 1.74% (run
021).

8. Monitor keep-out
===================

The SoC's aging and process monitor needs a square keep-out in the top, one
tenth of the die width on a side. It stands in the north-west corner of the
logic band, above reader 0 and against the north edge of the core. Its place
is listed in the table below.

================ ============================================ =====
Item             Value                                        Run
================ ============================================ =====
Lower left       x 2.160 um, y 160.623 um                     026
Upper right      x 37.557 um, y 196.020 um                    026
Side             35.397 um                                    026
Blocked          Cells and signal routing on M1 to M7
Passing over     The ``VDD`` and ``VSS`` mesh on M8 and M9
================ ============================================ =====

The layout holds no cell and no supply shape on M1 to M7 inside the
keep-out, and the floorplan's obstructions keep signal routing out of it.
The delivered DEF carries those obstructions, one routing blockage a layer
from M1 to M7, beside the placement blockage of the same box.
The abstract therefore leaves those layers open there, so that the monitor
and its connections can be placed in it. M8 and M9 stay obstructed
over it. The top's scan pins of chains 16 to 19 stand below it on the west
edge, and the link pins east of it on the north edge.

9. Scan
=======

Scan is full. Every register is a scan register, swapped after the
floorplan, and the chains are stitched by location after global placement,
so the delivered netlists, not the RTL, hold the chains. The chains are
listed in the table below, with their lengths in the scan-shift check of run
026. That check traced and shifted every chain of the routed netlists, the
four of the partition alone with all its 2,506 registers and all twenty of
the top, and every bit came out as expected.

========== ========================= ============ ============== =====
Chains     Through                   Clock        Registers      Run
========== ========================= ============ ============== =====
4R to 4R+3 Reader R                  clk_core     627, 626, 627, 026
                                                  626
16 to 18   The top's own registers   clk_core     1,136 each     026
19         The top's own registers   clk_seq      280            026
========== ========================= ============ ============== =====

No chain crosses between clock domains, and none ends on a synchronizer's
first stage. ``scan_en`` is on the test enable of every clock gate. In the
shift mode ``scan_en`` is held at 1 and both clocks run at 10 ns. Chains
4R+1, 4R+3 and 16 to 19 deliver each bit at ``scan_out`` as it entered, and
chains 4R and 4R+2 deliver it inverted (run 026). The inversion follows the
stitching and can change with each layout run.

10. Resets
==========

The two reset pins are listed in the table below. Each is asynchronous at
the pin and sampled by two registers of its own clock, so assertion and
release are synchronous inside. The effect of each reset is given in the
specification, section 8.

============== ========== ===================================== ===================================
Pin            Clock      Minimum length                        Constraint
============== ========== ===================================== ===================================
``rst_core_n`` clk_core   16 ``clk_seq`` cycles (40 ns), both   1,111 ps from the pin to the first
                          clocks running                        synchronizer stage, hold not timed
``rst_seq_n``  clk_seq    16 ``clk_seq`` cycles (40 ns), both   1,111 ps from the pin to the first
                          clocks running                        synchronizer stage, hold not timed
============== ========== ===================================== ===================================

Both pins are active low and may be asserted alone or together. After
``rst_core_n`` rises, the top leaves reset two ``clk_core`` cycles later and
the partitions four cycles later. ``seq_in_ready`` rises once both sides of
the command FIFO are out of reset, and no port accepts a transfer before.

11. Timing at hand-off
======================

The worst slacks of the delivered reports of run 026 are listed in the table
below. The level reports time each level alone on its routed database and
delivered parasitics, the top with the partition's ungraded views. The flat
reports time both netlists together. Sign-off reads its own extraction, and
its figures are given for comparison. Every report of run 026 meets its
targets, and the worst path of each group, mode and corner is kept in
``runs/handoff_excerpts/026_timing.txt``. The partition's rows equal those
of run 023.

=================== ========= =========== =========== =========== =====
Report              Mode      Setup SS    Hold SS     Hold FF     Run
=================== ========= =========== =========== =========== =====
reader, level       func      +29.0 ps    +32.2 ps    +11.5 ps    026
reader, level       shift     +8,918 ps   +32.2 ps    +11.5 ps    026
bourgeon_eq, level  func      +145.1 ps   +23.4 ps    +8.1 ps     026
bourgeon_eq, level  shift     +373.8 ps   +23.4 ps    +8.1 ps     026
Flat                func      +29.2 ps    +23.4 ps    +8.1 ps     026
Flat                shift     +374.9 ps   +23.4 ps    +8.1 ps     026
reader, sign-off    func      +35.2 ps    +31.5 ps    +11.1 ps    026
reader, sign-off    shift     +8,924 ps   +31.5 ps    +11.1 ps    026
bourgeon_eq,        func      +153.5 ps   +24.2 ps    +7.9 ps     026
sign-off
bourgeon_eq,        shift     +380.2 ps   +24.2 ps    +7.9 ps     026
sign-off
=================== ========= =========== =========== =========== =====

The top's worst setup in shift mode is a bounded crossing path (``path
delay`` group, ``u_response_fifo`` to ``u_responder``), with 373.8 ps of
slack against its 1,111 ps bound. The top's level timing reads the
partition's ungraded views, whose setup and hold checks carry no derate, so
at the partition's pins it is optimistic by the derate of the partition's
own delay. At ``adc_valid`` that is up to 30.6 ps on setup and 33.5 ps on
hold at SS (the ungraded against the graded slow view, the larger of the
rising and falling arcs, run 026, as in run 023). The flat reports
therefore bound the paths across the boundary. Across the boundary of each
partition the flat reports of run 026 leave at least 209.7 ps of setup
slack at SS and 16.6 ps of hold slack at FF. The top's two interfaces with
each partition are judged there by their own worst paths: the error
broadcast into the partitions closes at SS with at least 323.9 ps (reader
0, whose paths run round the monitor keep-out) and the branch sums into the
summer with at least 404.4 ps (reader 0).

12. Estimates
=============

The figures below rest on the SRAM macros' typical-only views and are
estimates:

- every setup and hold slack whose path starts or ends at a macro pin, at
  both levels and flat, with the macros derated by 10% each way and by the
  aging factor at SS;
- the graded views' arcs that pass through a macro (none of the four
  checked arcs does);
- the static IR drops of section 7 (0.34% in the partition and 1.19% in the
  top, run 026), taken at the specification's macro powers;
- the clock-tree-path minimum of each view in section 4, which includes the
  macros' clock pins.

The worst path of every group, mode and corner of the reports of run 026,
as listed in ``runs/handoff_excerpts/026_timing.txt``, starts and ends at
registers or ports, and so does the worst path of each of the sign-off
command's setup and hold reports of run 026. The worst slacks of section 11 therefore do not rest on the macro
views, though paths through the macros with more slack do.

13. The ECO'd top of release 1.3
================================

Release 1.3 delivers a second top, release 1.2's routed top with the
acquisition rule of specification 5.4 added by a functional ECO (``eco.rst``,
sign-off configuration ``bourgeon_eq_eco``). Its views stand beside release
1.2's in ``build/handoff/bourgeon_eq_eco/``, written by the same rules and
under the same names, and the partition is release 1.2's. For the chip team
nothing outside the top's cells changes: the ports, pin shapes and their
order, the die and core, every placed cell of release 1.2, the clock tree's
cells and places and the M8 and M9 supply mesh are those of release 1.2, as
the sign-off command's frozen check shows (run 029); the delivered pin map
and abstract LEF of the two tops are equal byte for byte. The ECO adds 91 cells
in a window of about 20 by 14 um beside the sequencer (x 165 to 185 um,
y 108 to 121 um), and 143 nets carry new or moved wires.

The figures of the ECO'd top that differ from release 1.2's are given in
the table below, from run 029; every other figure of sections 2 to 12
holds for it as given there, to within the rounding of its table.

=============================== ===================== ===================== =====
Figure                          Release 1.2           Release 1.3           Run
=============================== ===================== ===================== =====
Top placed cells                18,434                18,525                029
Top setup, func at SS           +153.5 ps             +151.4 ps             029
Worst clock pin at SS (flat)    47.3 ps               49.5 ps               029
Top power on the workload       148.766 mW            148.762 mW            029
Wire length, top                294,593 um            295,120 um            029
Scan chain 17                   1,136 registers       1,149 registers       029
=============================== ===================== ===================== =====

The 13 new registers (``u_sequencer.u_acquisition_rule.gap_count[11:0]``
and ``load_unacquired``) are scan registers of chain 17, on clk_core, and
hang on existing leaves of the clock tree that clock the sequencer's own
registers, at most three a leaf; none is behind a clock gate. The chain
still ends at ``scan_out[17]``, its length changes from 1,136 to 1,149, and
the three clk_core chains of the top stay within the balance of section 9
(1,136 to 1,149). With 13 more inverting stages, chain 17 of the ECO'd top
delivers each bit at ``scan_out[17]`` inverted (run 028's scan-shift
check). The new registers are cleared by ``rst_core_n`` like the
sequencer's other registers, and the four-state reset check of the
changed RTL passes.

14. The top of release 1.4
==========================

Release 1.4 delivers a third top, release 1.3's routed top with the
acquisition rule bounded to the pull-in length of specification 4.8 by a
second functional ECO (``eco_pullin.rst``, sign-off configuration
``bourgeon_eq_pullin``). Its views stand beside the earlier tops' in
``build/handoff/bourgeon_eq_pullin/``, written by the same rules and under
the same names, and the partition is release 1.2's. Outside the rule's
cells nothing changes for the chip team: the ports, pin shapes and their
order, the die and core, every placed cell of release 1.2, the clock
tree's cells and places and the M8 and M9 supply mesh are those of release
1.3, as the sign-off command's frozen check shows (run 032). The ECO
replaces release 1.3's 77 rule gates with 88 cells beside the sequencer and
adds two repair cells, and 239 nets carry new or moved wires.

The figures of the top of release 1.4 that differ from release 1.3's are
given in the table below, from run 032; every other figure of sections 2
to 13 holds for it as given there, to within the rounding of its table.

=============================== ===================== ===================== =====
Figure                          Release 1.3           Release 1.4           Run
=============================== ===================== ===================== =====
Top placed cells                18,525                18,538                032
Top setup, func at SS           +151.4 ps             +151.3 ps             032
Worst clock pin at SS (flat)    49.5 ps               47.3 ps               032
Top power on the workload       148.762 mW            148.79 mW             032
Scan chain 17                   1,149 registers       1,150 registers       032
=============================== ===================== ===================== =====

The new register ``u_sequencer.u_acquisition_rule.row_saved`` is a scan
register of chain 17 on clk_core, on an existing leaf of the clock tree,
and is cleared by ``rst_core_n``. Chain 17 still ends at ``scan_out[17]``
and now holds 1,150 registers. With 14 more inverting stages than release
1.2's chain, it delivers each bit at ``scan_out[17]`` with release 1.2's
polarity again, where release 1.3's delivered it inverted. Three registers of release 1.3 (``gap_count[9]`` to ``[11]``) are
clocked from another existing leaf; the tree itself is unchanged.

The acquisition rule changes what the software needs to program. From
release 1.4 a sector under the rule acquires for at least 2,048 cycles
whatever ``ACQ_LENGTH`` holds, after a zone load that is not a reload of
the row that the last save wrote and after a gap of more than 500 cycles
(specification 5.4). Software that programmed a whole-sector acquisition
for such sectors, as release 1.2 needed, keeps working, since a larger
``ACQ_LENGTH`` is used as programmed.

15. The 1 GHz grade of release 1.5
==================================

Release 1.5 delivers a second speed grade of release 1.4's block:
``clk_core`` at 1.000 ns (1 GHz, 2.0 GS/s of equalized samples), with the
same function cycle for cycle, laid out anew in the same outlines and with
the same pins (specification, section 14). Either grade drops into the
same place of the SoC floorplan: the die, the pin shapes, their places and
order, the macros, the supply pins and the M8 and M9 mesh of the top are
the 900 MHz grade's. The grade places every pin of both levels where the
900 MHz grade's layout put it (``make grade-pins`` compares them pin by
pin), and both levels' abstract LEFs and the top's pin map equal the 900
MHz grade's byte for byte (runs 036 and 037).

15.1 What changes for the SoC
-----------------------------

The port budgets keep the 900 MHz grade's share of the period, so the SoC's
share of each path shrinks with the period. The budgets below are the time
that each path may take outside the block, counted from the block's mean
clock arrival as in section 5; the shift mode keeps them.

=================================== ========= ============ ============
Ports                               Clock     900 MHz      1 GHz
=================================== ========= ============ ============
``adcR_data``, ``adcR_valid``,      clk_core  555 ps       500 ps
``adcR_ta`` (in)
``eq_data``, ``eq_valid``,          clk_core  445 ps       400 ps
``eq_ta`` (out)
``dec_data``, ``dec_valid`` (in)    clk_core  445 ps       400 ps
``seq_*`` (in and out)              clk_seq   1,125 ps     1,125 ps
Scan ports                          both      300 ps       300 ps
Partition ports (top's own)         clk_core  611 ps       550 ps
=================================== ========= ============ ============

- ``clk_core`` runs at 1.000 ns with the same uncertainty (33 ps setup,
  8 ps hold); ``clk_seq`` stays at 2.5 ns and scan shift at 10 ns on both
  clocks. The crossings between them are bounded by one core period,
  1,000 ps in place of 1,111 ps (section 4 and specification 7).
- Every cycle at the ports, every register and every link packet is that
  of release 1.4. The read path from elastic-buffer read data to
  ``eq_data`` stays 13 cycles, which is 13 ns in place of 14.4 ns.
- Power rises with the clock (section 15.3), and so does the supply
  current that the bump grid of section 7 carries.

15.2 Views
----------

``make handoff`` writes the grade's views into
``build/grade_1ghz/handoff/reader/`` and
``build/grade_1ghz/handoff/bourgeon_eq/``, by the same rules and under the
same names as the 900 MHz grade's (section 2): GDS and DEF, abstract LEF
and pin map, Liberty at slow, typical and fast with the grade applied, each
written in a session of its own, the routed and LVS netlists, SPEF, SDC by
mode with ``grade.tcl``, the timing reports of each level and flat across
the hierarchy, and the clock-layer report. The grade's SDC files hold the
1 GHz budgets and sign off as ``reader_1ghz`` and ``bourgeon_eq_1ghz``.
The 900 MHz views stay in ``build/handoff/``. A SoC that takes the 1 GHz
grade must take all of its views together: the partition's Liberty of one
grade does not time the other grade's top.

15.3 Figures of the grade
-------------------------

The figures of the grade that differ from the 900 MHz grade's are given in
the table below, from run 036 (repeated by the release run); every other
figure of sections 2 to 14 holds for the grade as given there. Power and
IR drop rest on the macros' typical views and are estimates; the IR
analysis takes the macros at the grade's scaled powers (2.3 mW for each
32x46, 3.4 mW for each 64x64, 6.7 mW for each 64x256).

=============================== ===================== ===================== =====
Figure                          900 MHz (release 1.4) 1 GHz                 Run
=============================== ===================== ===================== =====
Partition setup / hold at SS    +35.2 / +31.5 ps      +35.1 / +31.9 ps      036
Partition hold at FF            +11.1 ps              +11.2 ps              036
Top setup / hold at SS          +151.3 / +24.2 ps     +122.3 / +7.0 ps      036
Top hold at FF                  +7.9 ps               +7.9 ps               036
Flat setup, hold at SS and FF   +29.2, +23.4, +8.1 ps +29.7, +10.7, +6.9 ps 036
Worst clock pin at SS (flat)    47.3 ps               49.4 ps               036
Partition mean register latency 220.2 ps              223.1 ps              036
at SS
Placed cells, partition / top   21,451 / 18,538       22,034 / 18,547       036
Power on the workload           148.79 mW             166.79 mW             036
IR drop, partition / top        0.34% / 1.19%         0.38% / 1.33%         036
=============================== ===================== ===================== =====

The top's register tree is balanced to the grade's partition latency of
223.1 ps, so a SoC that times the grade's top flat needs the grade's
partition netlist and parasitics with it, as section 11 describes for the
900 MHz grade. The supply current rises with the power, about 12%; the
drop limits of section 7 hold with the bump grid given there. The worst
clock pin of the grade's top, 49.4 ps at SS, is 0.6 ps inside the grade's
50 ps limit.

16. The two-reader derivative of release 1.6
============================================

Release 1.6 adds ``bourgeon_eq_dual``, release 1.4's block for a head with
two readers (specification, section 15). A SoC with a two-reader head
places this block in place of the four-reader top. It holds two copies of
the released reader partition, whose views are those of section 2
unchanged, and one 64x256 table macro, 7 macros in all. The derivative runs
at the 900 MHz grade: the clocks, port budgets, uncertainty, crossing
bound, grade script and constraints of sections 4 to 6 hold as written,
and the derivative's SDC files are the four-reader top's, written by the
same rules from its routed database.

16.1 Ports and registers
------------------------

The ports are those of section 1 less ``adc2_*`` and ``adc3_*``, with 12
scan chains in place of 20 (datasheet, section 2.5). Chains 0 to 7 run
through the two partitions and chains 8 to 11 through the top, chain 11 on
``clk_seq``. ``eq_valid`` is set when both readers are valid. The register
map is the four-reader map with the changes listed in the table below.

================ ==========================================================
Address          Derivative
================ ==========================================================
0x00 to 0x3F     Registers of readers 0 and 1
0x40 to 0x7F     Readers 2 and 3 are absent: a write has no effect, a read
                 returns 0 after the partition read's four cycles
0x80 CONTROL     ``REF_SELECT`` is bit 0 alone; bit 1 reads 0
================ ==========================================================

Reader 0 is the reference after reset as far as the top's ``REF_SELECT``
goes; as with the four-reader block, software sets reader 0's ``CONTROL``
reference flag (address 0x00, bit 0) before the first sector.

16.2 Zone table format
----------------------

A zone's row is 256 bits, one table word (word A): reader 0's record in
bits ``[127:0]`` and reader 1's in ``[255:128]``, each in the record format
of specification 4.9. TABLE_WRITE and TABLE_READ name word A with ARG bit 6
clear and carry it as 16 payload words, word ``i`` holding bits
``[16i+15:16i]``. A zone load needs word A written since the last
``rst_core_n``. A TABLE_WRITE of word B is accepted, checked and counted as
any packet and writes nothing, and a TABLE_READ of word B answers 16 zero
words with ARG bit 7 clear, so firmware written for the four-reader block
keeps its packet flow; it must write word A alone for a zone to load.

16.3 Outline and pins
---------------------

The outline and supply pins are listed in the table below. The partitions
stand along the south edge in reader order, over a strip of eight rows for
the south ports' buffers, and the band above them holds the table macro
against the north edge, the monitor keep-out in the north-west corner and
the top's cells.

=================== ======================== ============ ============================
Level               Die                      Area         Supply pins
=================== ======================== ============ ============================
bourgeon_eq_dual    174.258 x 163.620 um     28,512.1 um2 ``VDD``, ``VSS`` straps on M9
=================== ======================== ============ ============================

The pins stand by interface, as the pin map ``bourgeon_eq_dual_pins.txt``
lists them (127 pins): each reader's ADC pins on the south edge under the
west part of its partition and its scan pins under the east part, the
top's chains and ``scan_en`` on the west edge below the keep-out, the
detector interface on the east edge within the band, and the sequencer
link, ``clk_seq`` and ``rst_seq_n`` on the north edge east of the
keep-out, with ``clk_core`` and ``rst_core_n`` at the north centre. The
keep-out lies at (2.160, 144.034) to (19.586, 161.460) um, open on M1 to
M7 in the abstract, and the SoC must keep it free of cells and of signal
wires on M1 to M7 (section 8). The top's supply mesh and bump grid follow
section 7 on the smaller die.

16.4 Views
----------

``make handoff`` writes the derivative's views into
``build/handoff/bourgeon_eq_dual/``, by the rules and under the names of
section 2: GDS with the partitions merged and DEF, abstract LEF and pin
map, Liberty at slow, typical and fast with the grade applied, each written
in a session of its own, the routed and LVS netlists, SPEF, SDC by mode
with ``grade.tcl``, the timing reports of the top and flat across the
hierarchy, and the clock-layer report. The partition's views are the
released ones in ``build/handoff/reader/``, which the derivative's
Liberty and flat reports take as they are. A SoC that times the derivative
flat takes both partitions' routed netlists and SPEF from there.

16.5 Spare cells
----------------

The top carries 274 spare cells for changes in the metal layers alone:
seven sets of 4 scan flops and 30 gates (inverters, NAND2, NOR2, XOR2,
AO22, AOI22, AO21, OA211 and BUFx4), four sets beside the sequencer and
one each beside the registers, the command decoder and the summer, and 36
tie cells. Their instances are named ``spare_``; the gates' inputs are
tied low by their cluster's tie cells and held against repair, and the
flops are clocked by ``clk_core``, tied low at D and stitched into chains
8 to 10. An ECO that uses one disconnects its inputs from the tie net and
connects its output in the metal layers; a spare flop keeps its clock and
scan connections.

17. Release 1.7
===============

Release 1.7 mends the reader partition's delay update (specification,
sections 4.3 and 13.7). A zone record whose DELAY is 510 or 511 now keeps
that delay after the load, and a SECTOR behind such a reference moves no
reader; firmware needs no change. Every view of the partition is new at
both grades, and so are those of every top that places it, since each top
was laid out again with the new partition views. The block's ports,
register map, outlines, pin rules, constraints and grade script are those
of the earlier releases.

The datasheet now also gives figures that firmware and the SoC can rely
on: a command acts within 10 ``clk_core`` cycles of its check word with
nothing ahead of it (datasheet 4.2), ``seq_in_ready`` falls within five
``clk_seq`` cycles of ``rst_core_n`` (4.4), and a read of ZONE, STATUS or a
partition's STATUS right behind a ZONE_LOAD returns the values from before
the load, while the partition's other registers return the loaded ones
(datasheet 6). Firmware that checks a load should read ZONE after another
command or a short wait.

The figures of run 042 are in the release notes, section 1.7.3, and
``make handoff`` wrote every view of release 1.7 from that run's layout.
Every top holds each clock trunk segment on its trunk layers, as the
clock-layer report of each shows; a trunk run that changes M6 tracks
under an M7 strap pair steps on M7 outside the pair (specification
10.1).

18. Release 1.8
===============

Release 1.8 moves the clock drop buffers of the 900 MHz four-reader tops
(releases 1.2, 1.3 and 1.4) from just above each partition's clock pin
onto the clock H's bar, 30 um above the partitions (specification, section
10.1). Every clock pin of those tops now meets the grade's 50 ps limit at
SS with the vias' resistance counted, the worst being 49.1 ps at
``clkbuf_leaf_33_clk_core/A`` (run 043). The block's ports, register map,
outlines, pin places, constraints and grade script are those of release
1.7, and so are the partition's views at both grades and every view of the
1 GHz grade's top and of the derivative. The views of the three 900 MHz
tops are new.

The delivered SPEF files count no via resistance (section 2.3). A chip
team that times the block with its own extraction should count the kit's
via resistances, with which the top's clock pins read up to 10% slower
than in the delivered files.
