.. ===========================================================================
.. 031_pullin.rst
.. Record of the pull-in length ECO's trials
.. ===========================================================================

========================================
Run 031: pull-in length ECO, trials
========================================

The ECO of release 1.4 (``doc/eco_pullin.rst``) was built on release 1.3's
ECO'd routed top as ``make`` rebuilds it and judged by the sign-off
command's configuration ``bourgeon_eq_pullin``, a few checks at a time
(``--only``, each with its own folder). Each build of the stage takes
under a minute at eight threads, and two builds from the same inputs gave
byte-identical DEF and netlists.

First rule: pull-in length 1,024, gap condition 2,500
=====================================================

The first RTL patch raised the length to 1,024 cycles and kept release
1.3's gap condition. Its change mapped to 30 cells (one flop). Release 1.3's
ORs on bits 0 to 9 and 11 to 15, its rule's inverter and a buffer went (17
cells), and the OR on bit 10 took the pull-in term. ``gap_count[9]`` to
``[11]`` moved by their clock pins from leaf 32 (49.5 ps) to leaf 44. The
trial passed frozen, the ECO goals (32 added, 17 removed, 0 moved, 92 nets
rerouted), timing, power and equivalence, with setup at +151.34 ps and
hold at +24.23 / +7.87 ps (SS / FF).

The design review of the rule (design review, section 6) then showed, in
the reference model, that a reload of the saved row after a gap of 751 to
2,500 cycles tracks its step badly (PL-1), and that 1,024 cycles do not
cover a ``DEC_LATENCY`` of 49 (PL-2). The rule became a pull-in length of
2,048 cycles and a gap condition of 500 cycles, and this layout was
dropped.

Final rule: pull-in length 2,048, gap condition 500
===================================================

The gap constant sits inside release 1.3's rule gates. Their compare with
2,499 is one net, but the count's hold clears bits 2 to 5, 9 and 10 when
it is set, which 499 does not allow. A trial that replaced only the
compare (5 cells in, 3 out) was not proved:

.. code-block:: text

   equivalence-pullin: INCONCLUSIVE, gap_count[4] and gap_count[5] undecided

The changed rule was therefore synthesized whole around release 1.3's 13
flops: 88 cells in, 77 of release 1.3's cells out (plan, section 2). That
trial passed every check that it ran, which are listed in the table below.

========================================== ======================================
Checks                                     Result
========================================== ======================================
frozen, goals (ECO goals)                  pass: 90 added, 77 removed, 0 moved,
                                           239 nets rerouted
timing, power, clocks, electrical, equiv,  pass: setup +151.3 ps (func), +380.2
sdc                                        ps (shift); hold +24.2 / +7.9 ps;
                                           148.79 mW
routing, lvs, ir, drc                      pass (antenna N/A: no rules in the kit)
early (twice-patched RTL's netlist)        pass
Equivalence tool, new routed netlist       EQUIVALENT
Equivalence tool, release 1.3's netlist    not proved (INCONCLUSIVE), as it must
Project checks (make pullin-checks)        pass: flat setup +29.2 ps, hold +23.4
                                           ps; worst clock pin 47.3 ps; SLVT
                                           8.94%; chain 17 of 1,150 flops shifts
========================================== ======================================

The bad input of the equivalence tool ends INCONCLUSIVE and not with a
counterexample, so only its pass has meaning. The detailed router reports
76 spacing violations between the VDD and VSS straps on M8, as it does when
release 1.3's untouched database is routed again. Sign-off's DRC and
routing checks pass, and the frozen check keeps M8 and M9. The figures of
the release are those of run 032, from a clean build.
