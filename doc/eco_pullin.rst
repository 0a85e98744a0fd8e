.. ===========================================================================
.. eco_pullin.rst
.. Plan of the pull-in length ECO of release 1.4
.. ===========================================================================

============================
Pull-in length ECO plan
============================

Release 1.4 bounds release 1.3's forced acquisition to the pull-in length
of specification section 4.8, and leaves the reload of the row that the
last save wrote out of the rule (specification 5.4, "Acquisition rule").
The change is a second functional ECO, made on release 1.3's routed top, so
the partition, the floorplan, the clock tree and every cell of release 1.2
stay where they are. Its sign-off configuration is ``bourgeon_eq_pullin``
(``signoff/bourgeon_eq_pullin.toml``). Release 1.3's top keeps
``bourgeon_eq_eco``, release 1.2's ``bourgeon_eq`` and the partition
``reader``.

1. Sources
==========

Release 1.2's RTL, testbench, model and scripts, and release 1.3's patches,
stay as they are, so ``make`` still rebuilds and signs off both earlier
tops. Release 1.4's changes are patches that ``make pullin-source`` applies
after release 1.3's three, to a copy in ``build/pullin/src``
(``scripts/eco_source.py``). They are listed in the table below.

========================== ==================================================
Patch                      Content
========================== ==================================================
``eco/pullin/rtl.patch``   The saved-row flag and the reload test in
                           ``top_acquisition_rule``, the table's write marks
                           to the sequencer, and the pull-in length in
                           place of 65,535 in ``top_sequencer``.
``eco/pullin/model.patch`` The same rule in the reference model, a choice of
                           the rule of release 1.2, 1.3 or 1.4, the pull-in
                           check, the save judgments on tracking sectors and
                           the cases of release 1.4.
``eco/pullin/bench.patch`` The bench list of release 1.4 and the sequencer
                           run's acquisition checks brought to it.
========================== ==================================================

The cases of release 1.4 stand in ``tests/cases/pullin/``. An earlier case
whose files are unchanged under release 1.4 is played from its earlier
folder.

2. Cells of the change
======================

No tool computes a functional patch, so the cells are derived by synthesis,
as for release 1.3. The change of the gap condition is not a cone of its
own in release 1.3's cells: their compare with 2,499 is one net, but the
count's hold also clears bits 2 to 5, 9 and 10, which are 0 in 2,499 and
not all 0 in 499. A layout that swapped only the compare could not be
proved equal to the changed RTL. ``eco/pullin/rule_cells.sv`` therefore
wraps the changed ``top_acquisition_rule`` whole, with the pull-in length's
selection into the data inputs of the sector's acquisition-length flops, as
the routed top receives it. Its inputs are existing nets: the sequencer
registers' inverted outputs, the table's two write-mark flops and the
acquisition-length data nets that fed release 1.3's ORs. Release 1.3's 13
flops keep their names and places and take the new gates' outputs. The new
flop keeps the name that synthesis of the whole changed RTL gives it
(``u_sequencer.u_acquisition_rule.row_saved``), so that sign-off pairs it
by name; gates and nets take the prefix ``eco_pullin_``.

Synthesis with the top's script and libraries (``eco/pullin/rule_cells.sdc``)
maps the change to 88 cells: the new flop and 87 gates. Bits 0 to 10 of the
acquisition length take the new gates, release 1.3's OR on bit 11 stays
with the pull-in term on its second input, and bits 12 to 15 take their
data nets again. The cells of release 1.3 that go are listed in the table
below. No cell of release 1.2 is moved or removed.

=========================== ===== ============================================
Cells of release 1.3        Count Reason
=========================== ===== ============================================
ORs ahead of length bits 0  15    They forced 65,535. The new gates drive bits
to 10 and 12 to 15                0 to 10, and bits 12 to 15 are 0 whenever
                                  the rule raises the length.
Rule gates                  61    The count's next state, its compare with
                                  2,499, the zone-load flag's next state and
                                  the rule, replaced by the changed rule's
                                  gates.
Buffer ``load_slew42441``   1     Left without a load.
=========================== ===== ============================================

The whole twice-patched RTL is synthesized too
(``build/pullin/syn/bourgeon_eq``). That netlist is ``files.synth`` of
``bourgeon_eq_pullin``, against which sign-off's equivalence check proves
the new routed netlist, and the equivalence tool proves the same netlist
against the twice-patched RTL (``make equivalence-pullin``). An undecided
point fails either check. Release 1.3's routed netlist against the
twice-patched RTL (``make equivalence-pullin-bad``) must not be proved.

3. Layout stage
===============

The stage runs on ``6_final.odb`` of release 1.3's ECO'd top as ``make``
rebuilds it, in the top's layout folder as the flow variant ``pullin``.
Each step saves its database and runs again only when the content of one
of its inputs changes. The steps follow release 1.3's stage (``eco.rst``,
section 3): release 1.3's removed cells go, the new cells are placed in
free sites beside the sequencer with every other cell locked, the new flop
hangs on an existing leaf of the clock tree with room and enters scan
chain 17 (1,150 flops), only the change's nets are repaired, and the
global route is updated for them. Detailed routing, fill, the stock final
report and GDS merge follow, and the hand-off views are written into
``build/handoff/bourgeon_eq_pullin``.

Release 1.3 hung its flops on the nearest leaves, and ``gap_count[9]`` to
``[11]`` put leaf 32 at 49.5 ps of clock transition at SS. Their clock pins
move to leaf 44, and the new flop hangs on leaf 45. No tree cell is added,
moved or resized. The three leaves are listed in the table below with the
figures of the routed ECO (hold at the leaves' flops).

===== ========================= ===== ================= ================
Leaf  Change                    Sinks Clock pin SS / FF Hold SS / FF
===== ========================= ===== ================= ================
32    Loses ``gap_count[9]`` to 23    39.9 / 22.1 ps    +50.1 / +22.0 ps
      ``[11]`` (49.5 ps before)
44    Takes ``gap_count[9]`` to 26    42.0 / 23.2 ps    +69.1 / +28.1 ps
      ``[11]``
45    Takes ``row_saved``       8     35.2 / 18.7 ps    +75.0 / +34.5 ps
===== ========================= ===== ================= ================

The project's checks of the new top (``make pullin-checks``) include a
check that every clock pin at SS stays at or below release 1.2's worst,
read from the flat timing check's clock-transition item of both tops in
the same build (47.3 ps in runs 026 to 040).

From release 1.7 the partition's new views rebuild release 1.2's and 1.3's
tops, and the change's script takes its choices from the rebuilt release
1.3 top: the one flop it moves by its clock pin is ``load_unacquired``,
from a leaf at 48.6 ps, and the buffer behind the rule gates is another
instance (run 041). The frozen table's exceptions name them.

4. Frozen table and goals
=========================

The ``[frozen]`` table of ``bourgeon_eq_pullin`` starts from release 1.3's
delivered DEF of the top and keeps what the table below lists.

=============== ======= ====================================================
Category        Kept    Reason
=============== ======= ====================================================
ports           yes     No port changes.
pins            yes     No pin moves.
pin_order       yes     No pin moves.
outline         yes     Die and core are release 1.2's.
placement       yes     No start cell moves. The 77 removed cells of
                        section 2 are listed under ``except``.
clock_tree      yes     The tree's cells and places stay. The new flop and
                        the three flops whose clock pins move are listed
                        under ``except``.
layers M8, M9   yes     The supply mesh is not touched.
logic           no      The change replaces release 1.3's rule gates and
                        takes the acquisition length's data inputs through
                        its own.
netlist         no      As for logic.
base_layers     no      New cells stand on the first layers.
=============== ======= ====================================================

The goals of ``bourgeon_eq_pullin`` follow from the change's structure:

- ``cells_moved`` 0.
- ``cells_removed`` at most 77, the cells of section 2's table.
- ``cells_added`` at most 98: the 88 cells of section 2 and up to 10
  repair cells (two for the new flop's scan hops, six for the hops of the
  three flops that change leaves, two for slew on the pull-in net, which
  drives eleven loads).
- ``nets_rerouted`` at most 312: 240 nets with 30% for neighbours whose
  wires the detailed router moves. The 240 are the 88 new nets, 64 existing
  nets that the change joins (29 register outputs that it reads, the 13
  kept flops' outputs, 16 length data nets, 3 clock leaves, the reset leaf,
  the scan-enable leaf and the chain link), the 77 nets of removed cells,
  one reset net that loses loads and 10 nets of repair cells.

5. Targets
==========

The new top is held to the targets of release 1.3, with the locked limits
of ``signoff/bourgeon_eq.limits.toml`` in force:

- SIGNOFF PASS of ``bourgeon_eq_pullin``, with ``reader``, ``bourgeon_eq``
  and ``bourgeon_eq_eco`` still passing in their own configurations.
- Setup and hold positive in both modes at SS and FF, at the top and in flat
  timing with the partitions. A WNS or hold figure that moves by more than
  10 ps from run 029 is explained in the run record.
- Every project check on the new top (``make pullin-checks``): flat
  timing, clock layers, SLVT share, scan shift through every chain, the
  floorplan and scan targets of the routed top, the four-state reset check
  of the twice-patched RTL (``make pullin-xcheck``); static IR drop in
  sign-off.
- Every clock pin at most release 1.2's worst in the same build (47.3 ps in
  runs 026 to 040). In release 1.3 a flop that it added reaches 49.5 ps.
- Top power on the bench's workload within 0.5% of run 029's 148.762 mW, or
  the record says why.

6. Tests
========

The tests run in the twice-patched bench from the cases that
``eco/pullin/model.patch`` generates (cases README, "Release 1.4 cases").
The model checks each case against the verification plan's limits, and the
bench compares the RTL and the netlists with the model cycle by cycle.

- ``window`` falls under the rule with its ``ACQ_LENGTH`` of 1,024, and its
  copy ``pullin/window`` meets the limit of 6.0 (error rms 5.22), which
  ``eco/window`` missed under release 1.3's rule.
- The save judgments of ``zones``, ``saves`` and ``saves_long`` count only
  sectors that track, and fail when a judged sector has no tracking cycle
  or no tap update. Under release 1.3's rule, chosen in the model, they
  fail.
- ``pullin/step``: a sector after a zone switch and one after a long gap
  start half a bit away with an ``ACQ_LENGTH`` of 64. The model checks that
  the step is pulled in, that the error limit is met and that ``f`` moves by
  at most 102 units (2,048 times ``B``) more than it does without the step.
  The case fails on release 1.2's RTL.
- ``pullin/edges``: sectors at the pull-in length's edges (``ACQ_LENGTH``
  of 2,047, 2,048 and 2,049 under the rule, a sector shorter than the
  pull-in length), gaps of 500 and 501 cycles, reloads with and without the saved-row flag, a zone
  load in ARMED, and sectors without the rule, which are played exactly as
  in release 1.3.
- The sequencer run checks the change of state at the pull-in length, the
  reload cases and a reset within a forced pull-in, with ``rst_core_n`` and
  with ``rst_seq_n`` alone.
- The four-state reset check of the twice-patched RTL reads the rule's
  three registers after each reset, and fails on a copy without their
  reset, which every bench run passes (verification plan, section 6).

Sign-off's mutants of ``bourgeon_eq_pullin`` are drawn over the
twice-patched RTL, the changed module included. Continuous integration runs
the lock, design, bench, mutant and coverage checks of
``bourgeon_eq_pullin`` (about 6 minutes of the mutants and coverage),
its four-state bench runs and reset check, its early sign-off on the
twice-patched RTL's netlist and the model's check (``make ci-pullin``).
Release 1.3's mutants and coverage stay out, since with them CI would take
over 20 minutes; ``make signoff`` runs them.

7. Runs of the checks
=====================

``make signoff`` builds release 1.2's layout, release 1.3's ECO and this
ECO, and runs the sign-off command on ``reader``, ``bourgeon_eq``,
``bourgeon_eq_eco`` and ``bourgeon_eq_pullin`` in turn, then the project's
checks on every top, the four-state reset checks, the equivalence tool on
both ECOs' routed netlists and release 1.4's model check of the cases. It
fails when a configuration gives anything but SIGNOFF PASS, when a check
fails, and when a check prints MISS for an open item. Release 1.3's model
check (``make eco-check-vectors``) is left out, because it fails on its
case ``eco/window``, which release 1.4 mends.
