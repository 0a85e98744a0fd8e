.. ===========================================================================
.. eco.rst
.. Plan of the acquisition-rule ECO of release 1.3
.. ===========================================================================

==========================
Acquisition-rule ECO plan
==========================

Release 1.3 moves the whole-sector acquisition rule of specification
section 4.8 from the software into the sequencer (specification 5.4,
"Acquisition rule", which also gives release 1.4's change). The change is made as a functional ECO on
release 1.2's routed top, so the partition, the top's floorplan, clock tree
and every cell of release 1.2 stay where they are. Its sign-off
configuration is ``bourgeon_eq_eco`` (``signoff/bourgeon_eq_eco.toml``); the
frozen top keeps ``bourgeon_eq`` and the partition ``reader``.

1. Sources
==========

The frozen design's RTL, testbench, model and scripts stay as release 1.2
has them, so ``make`` still rebuilds release 1.2's database. The ECO's
changes are patches that ``make eco-source`` applies to a copy of ``rtl/``,
``tb/``, ``model/`` and ``design.json`` in ``build/eco/src``
(``scripts/eco_source.py``, which fails on a patch that does not apply).
The patches are listed in the table below.

==================== ========================================================
Patch                Content
==================== ========================================================
``eco/rtl.patch``    New module ``top_acquisition_rule`` (gap count and
                     zone-load flag) instantiated in ``top_sequencer``; the
                     sector's acquisition length is set to 65,535 in every
                     cycle in which the rule holds outside ACQUIRE and TRACK.
``eco/model.patch``  The rule in the reference model's sequencer, and the
                     ECO's cases in the generator.
``eco/bench.patch``  The bench's sequencer run brought to release 1.3, the
                     new run ``acquisition`` (a reset within a forced sector),
                     and the copy's bench list with the ECO's cases.
==================== ========================================================

The expected data of every case whose software breaks the rule change
under release 1.3. The patched generator writes those cases, and the ECO's
new cases, into ``tests/cases/eco/``, beside release 1.2's.

2. Cells of the change
======================

No tool computes a functional patch, so the cells are derived by synthesis
of the change alone. ``eco/rule_cells.sv`` wraps the new module as the
routed top receives it: its inputs are the sequencer registers' QN outputs
(the only polarity that the scan flops give), and each bit of the sector's
acquisition length passes through an OR with the rule on its way to the
flop's data input, with the synchronous reset keeping priority. The rule
reads the sequencer's state, load, settle-step and armed-count registers
and the rounded stage's valid flag, because it is left out in a cycle in
which the sector can begin. Synthesis with the top's script and libraries
(``eco/rule_cells.sdc``) maps it to 90 cells: the 13 flops of the gap count
and the zone-load flag, and 77 gates, 16 of them the ORs. The flops keep the names that synthesis of the whole
changed RTL gives them (``u_sequencer.u_acquisition_rule.*``), so that
sign-off pairs them by name; gates and nets take the prefix
``eco_acquisition_``.

The whole changed RTL is synthesized too (``build/eco/syn/bourgeon_eq``).
That netlist is ``files.synth`` of ``bourgeon_eq_eco``, against which
sign-off's equivalence check proves the ECO's routed netlist, and the
equivalence tool proves the same routed netlist against the changed RTL
(``make equivalence-eco``). An undecided point fails either check.

3. Layout stage
===============

The ECO runs on ``6_final.odb`` of release 1.2's top as ``make`` rebuilds it,
in the top's layout folder as the flow variant ``eco``. Each step saves its
database and runs again only when the content of one of its inputs changes.
The steps are listed in the table below.

=============== ============================================================
Step            Work
=============== ============================================================
``eco_1_place`` The cells of section 2 are created and joined to the nets of
                the start database that ``flow/bourgeon_eq/eco_map.tcl``
                names. Filler cells give way in a window around the
                registers that the change reads and writes, sized to four
                times the change's area; the new cells are legalized there
                with every other cell locked. Each new flop hangs on the
                nearest existing leaf of the clock tree that clocks those
                registers, at most three a leaf, and only a leaf that
                reaches the clock port through buffers and inverters, since
                a gated leaf would stop the count. The new flops become scan
                flops, enter the chain ahead of ``u_sequencer.state[1]``,
                one clock leaf after another, and take the scan enable from
                the nearest leaves of its tree, at most three a leaf. The
                reset comes from the nearest net of the core reset's tree
                with the right polarity. Slew, capacitance and fanout are
                repaired on the change's nets with every other cell and net
                held; the existing nets that the change joined lose their
                wires, and the global route is updated for them. Hold (with
                the flow's 5 ps margin) and setup are then repaired on the
                change's nets alone, setup by sizing only. An existing path
                that the change's loads make fail would be the change's to
                repair too; sign-off's slack check on the routed ECO shows
                whether one does.
``eco_2_route`` Detailed routing of what the edits left open. The router
                keeps every sound wire of the start database, but may move
                a neighbour's wire to make way.
``eco_3_fill``  Filler cells back into the free sites of the window.
Final report    The stock flow's final report and GDS merge, then the
and GDS         hand-off views of the top's rules written into
                ``build/handoff/bourgeon_eq_eco``.
=============== ============================================================

4. Frozen table and goals
=========================

The ``[frozen]`` table of ``bourgeon_eq_eco`` starts from release 1.2's
delivered DEF of the top and keeps what the table below lists.

=============== ======= ====================================================
Category        Kept    Reason
=============== ======= ====================================================
ports           yes     No port changes.
pins            yes     No pin moves.
pin_order       yes     No pin moves.
outline         yes     Die and core are release 1.2's.
placement       yes     No start cell moves or goes.
clock_tree      yes     The tree's cells and places stay; the 13 new flops
                        are listed under ``except`` as added sinks.
layers M8, M9   yes     The supply mesh is not touched.
logic           no      The change adds gates and takes the acquisition
                        length's data inputs through them.
netlist         no      As for logic.
base_layers     no      New cells stand on the first layers.
=============== ======= ====================================================

Filler cells are physical only, and sign-off's frozen check counts none of
them, so the window's fillers may be removed and placed again.

The goals of ``bourgeon_eq_eco`` follow from the change's structure:

- ``cells_moved`` and ``cells_removed`` 0, because the change only adds.
- ``cells_added`` at most 110: the 90 cells of section 2, and up to 20
  repair cells, one for the rule's output, which drives 16 ORs, one hold
  buffer for each of the 14 scan hops that the 13 flops make in the chain,
  and up to 5 for paths between the clock leaves that the flops are split
  over (13 flops at most three a leaf).
- ``nets_rerouted`` at most 200: the 90 new nets of the cells, 44 existing
  nets that the change joins (15 register outputs, 16 former data nets of
  the acquisition length, the reset, up to 5 scan-enable leaves, the chain
  link and up to 6 clock leaves) and up to 20 nets of repair cells, 154 in
  all, with 30% more for neighbours whose wires the detailed router moves.

5. Targets
==========

The ECO'd top is held to the targets of release 1.2, with the locked limits
of ``signoff/bourgeon_eq.limits.toml`` in force:

- SIGNOFF PASS of ``bourgeon_eq_eco``, with ``reader`` and ``bourgeon_eq``
  still passing in their own configurations.
- Setup and hold positive in both modes at SS and FF, at the top and in flat
  timing with the partitions. A WNS or hold figure that moves by more than
  10 ps from release 1.2's run is explained in the run record.
- Every project check on the ECO'd top (``make eco-checks``): flat timing,
  clock layers, SLVT share, scan shift through every chain, the floorplan
  and scan targets of the routed top, the four-state reset check on the
  changed RTL (``make eco-xcheck``); static IR drop in sign-off.
- Top power on the bench's workload within 0.5% of release 1.2's, or the
  record says why.

6. Tests
========

The ECO's tests run in the changed bench from the cases of
``tests/cases/eco/`` (verification plan, section 5). A case in which the
software breaks the rule (``eco/whole_sector``) fails on the frozen RTL and
passes on the changed RTL and on the ECO's netlist. ``eco/whole_edges``
covers the gap's edge (gaps of 2,500 and 2,501 cycles), refused loads, a
SECTOR cancelled in ARMED, back-to-back zone loads and zero-length sectors.
The sequencer run's acquisition checks cover a reset within a forced
sector and in ARMED, each reset alone and both together. Sign-off's
mutants of ``bourgeon_eq_eco`` are drawn over the changed RTL, the new
module included.

7. Runs of the checks
=====================

``make signoff`` builds release 1.2's layout, then the ECO, and runs the
sign-off command on ``reader``, ``bourgeon_eq`` and ``bourgeon_eq_eco`` in
turn, then the project's checks on both tops (``checks`` and
``eco-checks``), the four-state reset check of both RTLs (``xcheck`` and
``eco-xcheck``) and the equivalence tool on the ECO's routed netlist
(``equivalence-eco``; ``equivalence-eco-bad`` holds release 1.2's routed
top against the changed RTL, which must not be proved). ``make
eco-check-vectors`` runs the patched generator's check of the ECO's cases.
Continuous integration applies the patches and runs the lock, design and
bench checks of ``bourgeon_eq_eco``, the four-state bench runs of the
changed RTL and ``signoff run --early`` on the changed RTL's synthesized
netlist (``make ci-eco``). The ECO's mutants and coverage stay out of
continuous integration for its time; ``make signoff`` runs them in the
whole sign-off of ``bourgeon_eq_eco``.
