.. ===========================================================================
.. 028_eco.rst
.. Record of the acquisition-rule ECO's trials and sign-off record
.. ===========================================================================

===================================================
Run 028: acquisition-rule ECO, trials and record
===================================================

The ECO of release 1.3 (``doc/eco.rst``) was built on release 1.2's routed
top as ``make`` rebuilds it (run 027 showed that layout equal to run 026's)
and judged by the sign-off command's configuration ``bourgeon_eq_eco``, a
few checks at a time, before the whole configuration was recorded. Each
ECO build takes about 30 s at four threads.

Trials
======

The trials and what each found are listed in the table below. The first
four ran on the change's first netlist (81 cells), before the review.

===== ============================================ ==============================================
Trial Finding                                      Fix
===== ============================================ ==============================================
1     ``equiv`` failed on the 16 acquisition-      The wrapper of the change's cells gates the
      length flops: the OR forced their data       rule with the reset, as the RTL's reset has
      input in a reset cycle too.                  priority.
1     ``parasitics``: 32 nets, every existing net  The wires of every existing net that the change
      the change joined, had no or partial         joins are removed before the incremental global
      parasitics.                                  route, so that both routers take them anew.
1     ``electrical``: one scan-enable leaf took    At most three of the change's loads on a scan-
      all 13 new flops and its repair buffer       enable or clock leaf; the chain passes one
      reached 91.85 ps. ``slack``: hold at FF      leaf's flops in a row; hold and setup repair on
      -1.1 ps on a shift hop between two new flops the change's nets.
      on different leaves.
2     ``parasitics``: 37 nets still unannotated.   The new flops take the database's escaped
      The new flops' names held bare brackets,     brackets, as the start's registers do.
      which the parasitics did not match.
3     ``bench`` ran none of ``[[extra_bench]]``'s  The copy's bench plays several cases in one
      runs, and the ECO needs fourteen runs where  run, so design.json keeps twelve (verification
      design.json allows twelve.                   plan, section 5).
4     Every check it ran passed, DRC and LVS       --
      included (20 checks).
===== ============================================ ==============================================

The review's first finding (design review, ECO-1) then showed that a gap of
exactly 2,500 cycles was acquired whole. The model's edge case failed on
that RTL as it must:

.. code-block:: text

   case eco/whole_edges, ECO RTL before the fix
   BENCH FAIL core cycle 6229: eq {ta, valid, data} is 0 1 190b4, expected 0 1 184b3 (case line 6213)

The rule now leaves out a cycle in which the sector can begin, which adds
the armed count and the rounded stage's valid flag to its inputs: 90 cells
in place of 81. Trial 5 passed every layout, timing and logic check that it
ran, and the case passes.

Frozen RTL against the ECO's tests
==================================

The changed bench on release 1.2's RTL fails where the rule acts, in the
run of the new cases and in the sequencer run:

.. code-block:: text

   BENCH FAIL case=eco/whole_sector, core cycle 2812: eq {ta, valid, data} is 0 1 eabfc, expected 0 1 ea7fa (case line 2796)
   BENCH FAIL case=clamp,eco/whole_sector,eco/whole_edges: 1 failed (case=eco/whole_sector), 1 not played
   BENCH FAIL test=acquisition: 97 failed checks, 97 distinct
   BENCH FAIL test=sequencer: 2 failed (test=sequencer, test=acquisition), 0 not played

On the changed RTL all twelve runs pass in the four-state simulator
(``make eco-sim``) and in the sign-off command's bench, and on the
synthesized and the ECO's routed netlists in its gate-level runs.

Record
======

The whole configuration then ran with ``--record`` on the build of commit
d94ee80's files, after the partition's own run:

.. code-block:: text

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass cells_moved: 0 (at most 0)      pass cells_removed: 0 (at most 0)
   pass cells_added: 91 (at most 110)   pass nets_rerouted: 143 (at most 200)
   pass clock_tree: 0 changes           note: clock_tree: frozen.except allows 13 changes
   pass setup/func/SS: 0.15135 ns, u_sequencer.sector_length_taken[0] to u_sequencer.sector_count[15]
   pass hold/func/FF: 0.007871 ns, u_error.g_line[33].stored[3] to u_error.g_line[43].stored[4]/SI

The ECO's figures against release 1.2's (run 026) are given in the table
below.

============================ ============== ============== =========
Figure                       Run 026        Run 028        Change
============================ ============== ============== =========
Cells added, moved, removed  --             91, 0, 0
Nets rerouted                --             143
Setup, func, SS              +153.5 ps      +151.4 ps      -2.1 ps
Hold, SS and FF              +24.2, +7.9 ps +24.2, +7.9 ps 0
Flat setup, hold SS and FF   +29.2, +23.4,  +29.2, +23.5,  0
                             +8.1 ps        +8.1 ps
Worst clock pin at SS        47.3 ps        49.5 ps        +2.2 ps
Top placed cells             18,434         18,525         +91
Top power, workload          148.766 mW     148.762 mW     -0.003%
IR drop, top (estimate)      1.19%          1.19%          0
Wire length                  294,593 um     295,120 um     +0.18%
============================ ============== ============== =========

The worst setup path is the sequencer's sector count, whose neighbour the
change's cells sit beside; the rule's own paths have more slack. The worst
clock pin is now a new flop of the gap count (``gap_count[9]``), 0.5 ps
under the 50 ps limit, on a leaf that took three new flops. Power falls
slightly although cells were added: the workload's first sector is now
acquired whole, so its activity differs.

Own checks on the ECO'd top (``make eco-checks``, ``eco-xcheck``,
``equivalence-eco``):

.. code-block:: text

   Flat timing passed           func and shift, slow and fast
   Clock layer check passed     trunk on M6-M7, 0 nets below
   SLVT share check passed      top 2.29% (425 of 18525), whole design 8.93%
   Scan shift check passed      chain 17 1149 flops (1136 before), 1181 of 1181 bits, 0 wrong
   Floorplan check passed       utilization 51.97%, clk_core chains 1136 to 1149 balanced
   XCHECK PASS: control outputs known in every cycle after reset
   Verdict: EQUIVALENT (exit 0)  ECO's routed netlist against the changed RTL, scan_en 0

The new flops stand in chain 17 (the commit that added the ECO stage named
chain 16 in error). ``equivalence-eco-bad`` held release 1.2's routed top
against the changed RTL, and the equivalence tool gave no proof (exit 2),
as it must. The patched model's check of the ECO's cases failed on one
judgment, which stands as an open item (``eco_vectors_window``):

.. code-block:: text

   FAIL window: sector 2 error rms 6.61, 0 slicer errors
   MISS  window: sector 2 error rms 6.61, 0 slicer errors (open item eco_vectors_window)

Without the open item (``ECO_PENDING=/dev/null``) the same check fails, as
it must: ``ECO cases: failures that are not open items``.

Not checked here: the ECO's sign-off with the configuration's ``--release``
bars and the clean rebuild, which run 029 covers.
