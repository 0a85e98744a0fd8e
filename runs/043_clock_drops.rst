.. ===========================================================================
.. 043_clock_drops.rst
.. Record of the run that moved the 900 MHz tops' clock drop buffers
.. ===========================================================================

===========================================================
Run 043: clock drop buffers of the 900 MHz four-reader tops
===========================================================

At release 1.7's top of 900 MHz, and at the ECO tops of releases 1.3 and
1.4 built on it, the inputs of reader 2's and reader 3's clock drop
buffers reached 51.0 and 50.4 ps at SS with sign-off's parasitics, over the
grade's 50 ps clock limit. The sign-off command's electrical check holds
clock pins to the 90 ps data limit (``signoff/pending``), and the flat
timing check, which stands in for it, read 49.0 ps there and passed. Run
043 found why, moved the drop buffers, made the flat timing check read
parasitics with every via's resistance, and signed off the three tops
again.

Cause
=====

The H's arm from each bar end ran 45 um across and 29 um down to two drop
buffers just above the partitions' clock pins, 1.9 kohm and 20 fF of wire
on the east arm. Most of the arm's transition is the wire's: a BUFx24 at
the bar end, tried in a timing session on run 043's first build of
release 1.7's layout, gained 1.9 ps.

The flow's SPEF (``6_final.spef``) and sign-off's slow-corner SPEF of the
same layout were read in one flat timing session each, with the check's own
script. The two differ in the vias: the technology LEF gives the cut layers
no resistance, so the flow's extraction counts none, while sign-off sets
the platform's via resistances on them (V1 to V3 17.2 ohm, V4 and V5 11.8,
V6 and V7 8.2, V8 6.3) before extracting.

.. code-block:: text

   pin                      flow's SPEF   sign-off's SPEF
   u_reader0_clock_drop/A   44.8 ps       48.3 ps
   u_reader1_clock_drop/A   44.5 ps       48.3 ps
   u_reader2_clock_drop/A   49.0 ps       51.0 ps
   u_reader3_clock_drop/A   47.7 ps       50.4 ps

Mend
====

``TOP_CLOCK_DROP`` now sets the drop buffers' height above the clock pins
(``flow/scripts/top_clock_trunk.tcl``). At 900 MHz it is 30 um, so the
buffers stand on the bar: each arm is the 45 um run across, and each
buffer drives its 30 um drop to one pin. The 1 GHz grade and the
derivative keep 1 um. The change enters at the top's clock-tree stage, so
release 1.2's top was laid out again and the ECOs of releases 1.3 and 1.4
ran on it.

The flat timing check now reads the delivered DEF of each level extracted
again with the platform's via resistances on the cut layers
(``scripts/check_parasitics.tcl``, rules in ``scripts/checks.mk``). On the
new top this extraction gives the same figures as sign-off's slow-corner
SPEF at the four worst clock pins (49.06, 47.65, 46.43 and 46.30 ps). On
release 1.7's top (a clean build of commit 4573c06) the check fails as it
must:

.. code-block:: text

   FAIL  clock transition   2 of 15800 clock pins over 50 ps, worst 51.0 ps at u_reader2_clock_drop/A u_reader2_clock_drop/A u_reader3_clock_drop/A

Release 1.4's ECO script removes the buffer behind release 1.3's rule
gates, whose name follows release 1.2's repair numbering. On the new top
it is ``load_slew43644``; the configuration's frozen exceptions name it
(the frozen check failed on the old name, then passed 9 of 9 items).

Results
=======

The clock pins of release 1.2's top at SS with every via's resistance,
before (release 1.7) and after, are listed below. At releases 1.3 and 1.4
the flat timing check gives the same worst clock pin after the move,
49.1 ps at ``clkbuf_leaf_33_clk_core/A``.

.. code-block:: text

   pin                        before      after
   u_reader0_clock_drop/A     48.3 ps     23.6 ps
   u_reader1_clock_drop/A     48.3 ps     24.3 ps
   u_reader2_clock_drop/A     51.0 ps     29.5 ps
   u_reader3_clock_drop/A     50.4 ps     29.4 ps
   clk_core_h_west/A          43.5 ps     46.4 ps
   clk_core_h_east/A          44.9 ps     46.3 ps
   worst clock pin            51.0 ps     49.1 ps (clkbuf_leaf_33_clk_core/A)

The flow's own extraction reads the new top's worst clock pin at 46.0 ps
(``clkbuf_1_0_0_clk_core/A``), and ``clkbuf_leaf_33_clk_core/A`` at
44.6 ps against sign-off's 49.1 ps. That leaf buffer stands where reader
0's drop buffer stood before, and its input net has many vias.

The partition at both grades, the 1 GHz grade's top and the derivative
were laid out again with the changed settings. Their DEF and netlists are
equal to those of a clean build of commit 4573c06 (release 1.7), and their
GDS differ from it in the merge's time stamps alone (every other record
equal). Their release runs of run 042 therefore stand. With every via's
resistance, the 1 GHz top's worst clock pin is 48.8 ps (reader 2's drop
buffer, which stays at the pin) and the derivative's 45.0 ps.

Sign-off
========

A clean clone of commit 5a02f75 laid out every level (``make layout``, 17
minutes at four threads); its DEFs are equal to those of the working build
in which the mend was tried. ``signoff run --release`` then ran on the
partition and the three tops in turn. A first run of release 1.2's top,
started before the partition's, failed two checks that read the
partition's own run, and was run again after it:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail reader: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 22.177, recorded as 148.37 (within 2.97)

   SIGNOFF PASS reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bourgeon_eq: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bourgeon_eq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bourgeon_eq_pullin: 31 passed; not applicable: antenna, rebuilt, faults

Every record check passed against ``runs/signoff.csv`` (run 041's
figures), so nothing was recorded again. The figures against run 042's are
listed below.

.. code-block:: text

   configuration        setup (042, 043)     hold (042, 043)   power (042, 043)     placed cells
   reader               +36.7, +36.7 ps      +10.1, +10.1 ps   31.55, 31.55 mW      21,102, 21,102
   bourgeon_eq          +119.9, +134.4 ps    +6.8, +7.6 ps     148.37, 148.38 mW    18,641, 18,767
   bourgeon_eq_eco      +118.2, +134.5 ps    +6.8, +7.6 ps     148.37, 148.37 mW    18,734, 18,860
   bourgeon_eq_pullin   +117.4, +105.6 ps    +6.8, +7.5 ps     148.39, 148.40 mW    18,753, 18,878

Release 1.4's worst setup path is the ECO's own, from
``u_command.state[2]`` to ``u_sequencer.sector_acq_length[11]``. Its ECO
added 95 cells, removed 77, moved none and routed 240 nets again (plan: at
most 98, 77, 0 and 312).

``make signoff-checks`` ran on the working build, whose DEFs equal the
clone's, with flat timing on the new parasitics at every level:

.. code-block:: text

   PASS  clock transition   0 of 15800 clock pins over 50 ps, worst 49.1 ps at clkbuf_leaf_33_clk_core/A
   PASS  clock pins func.slow  worst 49.1 ps at clkbuf_leaf_33_clk_core/A, limit 49.1 ps
   PASS  clock transition   0 of 16178 clock pins over 50 ps, worst 48.8 ps at u_reader2_clock_drop/A
   PASS  clock transition   0 of 9370 clock pins over 50 ps, worst 45.0 ps at u_reader0_clock_drop/A
   signoff: every configuration passed and every project check passed

The three lines are release 1.2's top (releases 1.3 and 1.4 give the same
pin), the 1 GHz grade's top and the derivative; the partition alone gives
42.0 ps at ``clkbuf_leaf_8_clk_core/A``. Flat setup with the new
parasitics is +36.7 ps at every 900 MHz top and at the derivative and
+30.0 ps at the 1 GHz top (run 042, with the flow's SPEF: +30.8, +30.8 and
+25.4 ps).

``make handoff`` then ran in the clone after the sign-off runs (60
minutes): 21 Liberty arc checks, 7 SDC read-backs, 7 clock-layer reports
and 20 flat timing sessions passed. Each of the 109 build files that the
four release reports list among their inputs was the same afterwards, by
SHA-256 (a short script outside the repository read them). The excerpts
are ``runs/handoff_excerpts/043_release.txt``, ``043_timing.txt``,
``043_clock_layers.txt`` and ``043_liberty.txt``.

After the run, a comment of the top's settings was reworded (commit
80eece9). ``make layout`` on the working build then laid out release 1.2's
top and the 1 GHz grade's top again from the first stage, and both came
out with the same DEF and netlist as the clone's.

CI passed on commit 5a02f75 in a fresh clone with an empty HOME and a bare
environment, beside the sign-off runs (31 minutes), and again on commit
56eeeb6, the last change to the make files and scripts (23 minutes): ``ci:
14 steps passed; open items met in them: none``.

The open item ``clock_transition_ss`` was tried again on the new top, in a
scratch clone whose grade script set the clock-path limit to 20 ps:
``signoff run signoff/bourgeon_eq.toml --only electrical -v`` passed every
item, the worst slew at SS being ``u_parser.crc[6]$_SDFFE_PP1P_/SE`` at
68.6 ps against 90 ps, while the top's clock pins reach 49.1 ps. The row
stays.

Not done
========

- The routed stage's clock driver sizing still reads the flow's extraction
  without via resistance, which reads clock pins up to 10% low; a pin
  between about 45 and 50 ps there is not seen by it. The flat timing check
  sees it.
- The hand-off SPEF is still the flow's extraction, without via
  resistance (integration notes, section 2.3).
- The 1 GHz grade's top keeps its drop buffers at the pins, 1.2 ps inside
  the limit at reader 2's.
