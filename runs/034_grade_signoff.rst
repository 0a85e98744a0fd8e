.. ===========================================================================
.. 034_grade_signoff.rst
.. Record of the 1 GHz grade's first whole sign-off runs
.. ===========================================================================

==============================================
Run 034: 1 GHz grade, sign-off and checks
==============================================

The grade's layout of run 033, with the partition's measured latency in
the top's settings, was signed off whole with ``--record`` at both levels,
one run at a time, and the project's checks were run on it (``make
grade-checks``). Three faults were found and mended on the way.

Partition bench with release 1.2's runs
=======================================

The first run of ``reader_1ghz`` failed the bench, its mutants, coverage
and gate-level checks on four runs:

.. code-block:: text

   fail run/test=case,case=skew0_ta: BENCH FAIL core cycle 4526: eq {ta, valid, data} is 0 1 2c4b9, expected 0 1 2b8b8
   fail run/test=case,case=zones: BENCH FAIL core cycle 2926: ...
   fail run/test=case,case=window: BENCH FAIL core cycle 5013: ...
   fail run/test=case,case=gap: BENCH FAIL core cycle 4025: ...
   SIGNOFF FAIL reader_1ghz (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

The partition's design file kept release 1.2's list of bench runs, whose
cases follow release 1.2's acquisition rule, while the bench around the
partition is release 1.4's RTL. ``scripts/grade_source.py`` now gives the
partition the top's list of release 1.4, whose twelve runs then passed.

Trunk net below M6 after the routed-database repair
===================================================

The clock-layer check failed on the top again after the new layout:

.. code-block:: text

   FAIL  trunk on M6-M7   1 nets with 0.19 um below M6, worst clknet_3_3__f__05045_ 0.19; 31.62 um pin access

The landings had been mended (16 trunk nets low before, 0 after), but the
routed-database repair then sized three leaf drivers of that net for the
clock-transition limit (51.1 ps at ``clkbuf_leaf_48__05045_/A``) and routed
four nets again. ``flow/scripts/route_eco.tcl`` now mends the landings once
more after its detailed route; on the top it found the one net and routed
it with two blocks, and the check passed. The 900 MHz levels' repair finds
nothing to fix (``ECO: nothing to fix`` in run 032's reports) and returns
before that step.

The partition's GDS of a layout made again
==========================================

The first run of ``bourgeon_eq_1ghz`` failed the levels check alone:

.. code-block:: text

   fail reader: no run of its own has judged this GDS; see 'signoff help levels'

The partition had been routed again from its last step for the mended
repair script, with the same DEF (sha256 39884c99...) but a GDS written
anew. The partition was signed off again on it, then the top.

Results
=======

.. code-block:: text

   SIGNOFF PASS reader_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bourgeon_eq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures (top): bench_eq_samples_per_cycle=2 power_mw=166.52 period_ns=1 setup_slack_ns=0.10225
                  hold_slack_ns=0.005652 max_delays_ns=1

=============================== ================= ================= =================
Figure                          Partition         Top               Flat
=============================== ================= ================= =================
Setup, func at SS               +18.0 ps          +102.3 ps         +13.2 ps
Hold, func at SS / FF           +32.2 / +11.2 ps  +22.1 / +5.7 ps   +21.9 / +5.6 ps
Setup, shift at SS              +9,018 ps         +235.5 ps         +230.0 ps
Power, workload                 35.43 mW          166.52 mW
IR drop (estimate)              0.45%             1.33%
Utilization, routed             53.07%            52.00%
SLVT share                      10.84%            3.53%             9.58% in all
Worst clock pin at SS                             45.9 ps (flat)
Mutants, all / control          96.7% / 95%       96.7% / 80%
Lines, branches                 98.3%, 97.4%      98.2%, 97.6%
=============================== ================= ================= =================

The project's checks passed: flat timing in all four sessions with its
clock-transition item, clock layers at both levels, SLVT share, every
chain of both levels shifted, the floorplan and scan targets as placed and
as routed (routed utilization 53.07%, projected from placement 53.60%),
release 1.4's reset check on the grade's copy, and the equivalence tool on
both routed netlists (EQUIVALENT). Its bad input, the grade's top against
release 1.3's RTL, was not proved equal (INCONCLUSIVE). The recorded rows
of both configurations are in ``runs/signoff.csv``.
