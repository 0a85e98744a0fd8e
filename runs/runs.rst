.. ===========================================================================
.. runs.rst
.. Table of the layout and sign-off runs
.. ===========================================================================

======
Runs
======

Every run that decided something is listed in the table below, with its
record. WNS and hold are the sign-off command's figures at SS (setup) and
FF (hold) where the run reached sign-off, else the flow's; area is the die.

==== ============ ==================== ========= ===== ======== ========= ===== ========== =====================
Run  Level        Stage reached        WNS       TNS   Hold     Overflow  DRC   Area um2   Record
==== ============ ==================== ========= ===== ======== ========= ===== ========== =====================
001  reader       GDS, sign-off        +31.1 ps  0     +10.9 ps 0         0     8,628      001_reader_first_pass
002  reader       GDS, sign-off        +29.2 ps  0     +10.6 ps 0         0     8,231      002_reader_closed
003  bourgeon_eq  placement, trial GRT -54 ps    n/a   n/a      9,478     n/a   50,457     003_top_first_floorplan
004  bourgeon_eq  GDS, sign-off        +67.9 ps  0     +8.3 ps  1         0     73,811     004_top_closed
005  reader       sign-off, recorded   +29.2 ps  0     +10.6 ps 0         0     8,231      005_006_signoff_pass
006  bourgeon_eq  sign-off, recorded   +67.9 ps  0     +8.3 ps  1         0     73,811     005_006_signoff_pass
007  both         make signoff, clean  +29.2 ps  0     +10.6 ps 0         0     8,231      007_clean_make_signoff
                                       +67.9 ps  0     +8.3 ps  1         0     73,811
008  reader       six taps, recorded   +26.5 ps  0     +10.3 ps 3         0     7,957      008_009_six_taps
009  bourgeon_eq  six taps, recorded   +71.0 ps  0     +8.6 ps  3         0     70,150     008_009_six_taps
010  both         make signoff, clean  +26.5 ps  0     +10.3 ps 3         0     7,957      010_clean_make_signoff
                                       +71.0 ps  0     +8.6 ps  3         0     70,150
011  both         partial sign-off     +20.5 ps  0     +10.5 ps 1         n/a   7,957      011_clock_layers
                                       +81.0 ps  0     +8.7 ps  1               70,150
012  reader       routed, slack check  +33.5 ps  0     +9.3 ps  3         0     7,957      012_buffer_classes
012  bourgeon_eq  routed, slack check  +79.6 ps  0     +10.0 ps 5         0     70,150     012_buffer_classes
013  both         routed, flow timing  +25.6 ps  0     +9.1 ps  n/a       0     7,957      013_clock_transition
                                       +72.1 ps  0     +7.7 ps  n/a             70,150
014  both         partial sign-off     +22.1 ps  0     +9.7 ps  5         n/a   7,957      014_clock_layers_third
                                       +90.0 ps  0     +9.6 ps  5               70,150
015  both         sign-off, recorded   +31.4 ps  0     +10.7 ps 8         0     7,957      015_closure
                                       +69.5 ps  0     +10.0 ps 2         0     70,150
016  both         release, clean       +31.4 ps  0     +10.7 ps 8         0     7,957      016_release
                                       +69.5 ps  0     +10.0 ps 2         0     70,150
017  reader       electrical check     n/a       n/a   n/a      n/a       n/a   7,957      017_clock_transition_retry
018  both         routed, flow timing  +15.8 ps  0     +9.8 ps  9         0     7,957      018_clock_layers_fourth
                                       +65.3 ps  0     +7.9 ps  1         0     70,150
019  both         make signoff, clean  +23.0 ps  0     +11.2 ps 9         0     7,957      019_clean_make_signoff
                                       +73.7 ps  0     +9.6 ps  1         0     70,150
020  both         make signoff, clean  +23.0 ps  0     +11.2 ps 9         0     7,957      020_clean_make_signoff
                                       +73.7 ps  0     +9.6 ps  1         0     70,150
021  both         outline, sign-off    +35.2 ps  0     +11.1 ps 5         0     7,265      021_partition_outline
                                       +66.0 ps  0     +8.0 ps  2         0     70,150
022  bourgeon_eq  sign-off, recorded   +49.7 ps  0     +10.9 ps 2         0     70,150     022_top_grid
023  both         release, clean       +35.2 ps  0     +11.1 ps 5         0     7,265      023_release
                                       +49.7 ps  0     +10.9 ps 2         0     70,150
024  bourgeon_eq  tries, routed trial  +153.5 ps 0     +7.9 ps  1         0     70,150     024_top_recovery
025  both         sign-off, recorded   +35.2 ps  0     +11.1 ps 5         0     7,265      025_record
                                       +153.5 ps 0     +7.9 ps  1         0     70,150
026  both         release, clean       +35.2 ps  0     +11.1 ps 5         0     7,265      026_release
                                       +153.5 ps 0     +7.9 ps  1         0     70,150
027  both         make sim, layout     +35.2 ps  0     +11.1 ps 5         0     7,265      027_simulation
                  rebuilt              +153.5 ps 0     +7.9 ps  1         0     70,150
028  eco          ECO trials, sign-off +151.4 ps 0     +7.9 ps  1         0     70,150     028_eco
                  recorded
029  all          release, clean       +35.2 ps  0     +11.1 ps 5         0     7,265      029_release
                                       +153.5 ps 0     +7.9 ps  1         0     70,150
                                       +151.4 ps 0     +7.9 ps  1         0     70,150
030  reader       electrical check     n/a       n/a   n/a      n/a       n/a   7,265      030_clock_transition_retry
031  pullin       ECO trials, sign-off +151.3 ps 0     +7.9 ps  1         0     70,150     031_pullin
                  recorded
032  all          release, clean       +35.2 ps  0     +11.1 ps 5         0     7,265      032_release
                                       +153.5 ps 0     +7.9 ps  1         0     70,150
                                       +151.4 ps 0     +7.9 ps  1         0     70,150
                                       +151.3 ps 0     +7.9 ps  1         0     70,150
033  1 GHz, both  placement, trial     -10.9 ps  -22.6 n/a      n/a       n/a   7,265      033_grade_trial
                  route, timing only   +18.0 ps  0     +11.2 ps 11        0     7,265
                                       +102.3 ps 0     +5.7 ps  1         0     70,150
034  1 GHz, both  sign-off, recorded   +18.0 ps  0     +11.2 ps 11        0     7,265      034_grade_signoff
                                       +102.3 ps 0     +5.7 ps  1         0     70,150
035  all          clean, stopped after n/a       n/a   n/a      n/a       n/a   n/a        035_clean_run_stopped
                  layout
036  1 GHz, both  sign-off, recorded   +35.1 ps  0     +11.2 ps 4         0     7,265      036_grade_pins
                                       +122.3 ps 0     +7.9 ps  1         0     70,150
037  all          release, clean       +35.2 ps  0     +11.1 ps 5         0     7,265      037_release
                                       +153.5 ps 0     +7.9 ps  1         0     70,150
                                       +151.4 ps 0     +7.9 ps  1         0     70,150
                                       +151.3 ps 0     +7.9 ps  1         0     70,150
                                       +35.1 ps  0     +11.2 ps 4         0     7,265
                                       +122.3 ps 0     +7.9 ps  1         0     70,150
038  all          layout, rebuilt      n/a       n/a   n/a      n/a       n/a   n/a        038_shared_scripts
039  derivative   placement, three     +43.2 ps  0     n/a      336       n/a   26,254     039_dual_first_layout
                  reserves             +13.6 ps  0     n/a      10        n/a   27,383
                                       +28.6 ps  0     n/a      1         n/a   28,512
                  sign-off, recorded   +192.8 ps 0     +6.6 ps  1         0     28,512
040  all          release, clean       +35.2 ps  0     +11.1 ps 5         0     7,265      040_release
                                       +153.5 ps 0     +7.9 ps  1         0     70,150
                                       +151.4 ps 0     +7.9 ps  1         0     70,150
                                       +151.3 ps 0     +7.9 ps  1         0     70,150
                                       +35.1 ps  0     +11.2 ps 4         0     7,265
                                       +122.3 ps 0     +7.9 ps  1         0     70,150
                                       +192.8 ps 0     +6.6 ps  1         0     28,512
041  all          release, clean,      +36.7 ps  0     +10.1 ps 6         0     7,265      041_release
                  recorded             +119.9 ps 0     +6.8 ps  2         0     70,150
                                       +118.2 ps 0     +6.8 ps  2         0     70,150
                                       +117.5 ps 0     +6.8 ps  2         0     70,150
                                       +30.0 ps  0     +11.2 ps 5         0     7,265
                                       +97.3 ps  0     +8.3 ps  5         0     70,150
                                       +181.0 ps 0     +7.3 ps  1         0     28,512
042  all          release, clean       +36.7 ps  0     +10.1 ps 6         0     7,265      042_trunk_step
                                       +119.9 ps 0     +6.8 ps  2         0     70,150
                                       +118.2 ps 0     +6.8 ps  2         0     70,150
                                       +117.4 ps 0     +6.8 ps  2         0     70,150
                                       +30.0 ps  0     +11.2 ps 5         0     7,265
                                       +97.3 ps  0     +8.3 ps  5         0     70,150
                                       +181.0 ps 0     +7.3 ps  1         0     28,512
043  900 MHz      release, clean       +36.7 ps  0     +10.1 ps 6         0     7,265      043_clock_drops
                                       +134.4 ps 0     +7.6 ps  2         0     70,150
                                       +134.5 ps 0     +7.6 ps  2         0     70,150
                                       +105.6 ps 0     +7.5 ps  2         0     70,150
==== ============ ==================== ========= ===== ======== ========= ===== ========== =====================

A figure that a run did not reach reads n/a. Overflow is the global route's
after repair (run 039's placement rows: the route of the placed design,
then the global route of the flow); the one track of runs 004 and 006 lies on one edge at table
A's pin face, and the three tracks of runs 008 and 009 lie one on each of
three gcell edges. Detailed routing completed every such overflow with no
violation. Run 011 reached only the sign-off command's slack, clocks and
routing checks; its partition overflow of 1 track is that after the first
pass, which the congestion rounds cleared, and the top's 1 track is that at
the end. Run 012 ran the sign-off command's slack and electrical groups
alone, and run 014 its slack, clocks and routing checks. Run 013 gives the
ECO stage's figures from the flow's own extraction, with the envelope of
both corners for hold, and so does run 018. Run 017 ran the sign-off
command's electrical check alone on a scratch copy of the constraints. Runs
001 to 007 have seven taps, runs 008 on six, and runs 015 on have the tap
update of specification section 13.1. Run 021's top failed the sign-off
command's IR drop (1.74%); run 022 rebuilt the top alone with the denser M8
grid on run 021's partition, and recorded both levels. Runs 021 on have the
partition's outline of specification section 13.2, with its die area of
7,265 um2. Run 024 judged each try at the top's global route and gives
the figures of its last routed trial, with the sign-off command's slack,
electrical, clocks, power, routing and DRC groups alone; its top has the
changes of release 1.2, on run 023's partition. Run 027 rebuilt both
levels after the package rename and found them equal to run 026's; its
figures are run 026's. Run 028's level ``eco`` is the configuration
``bourgeon_eq_eco``, release 1.2's top with the acquisition-rule ECO, on
run 026's partition; its overflow is that of release 1.2's global route,
which the ECO's incremental route keeps. Run 029 lists the partition,
release 1.2's top and the ECO'd top in that order; the ECO'd top's
pictures are ``bourgeon_eq_eco_routed.png`` and the close-up of its cells
``bourgeon_eq_eco_window.png``. Run 031's level ``pullin`` is
the configuration ``bourgeon_eq_pullin``, release 1.3's top with the
pull-in length ECO, on the partition of run 026's build. Run 032 lists the
partition, release 1.2's top, release 1.3's top and release 1.4's top in
that order; release 1.4's top's pictures are
``bourgeon_eq_pullin_routed.png`` and the close-up of its cells
``bourgeon_eq_pullin_window.png``. The pictures of the routed
partition and release 1.2's top are
``reader_routed.png`` and ``bourgeon_eq_routed.png``, written by the
hand-off step; ``reader_first_pass.png`` shows the partition of run 001.

Runs 033, 034 and 036 are the 1 GHz grade (``reader_1ghz`` and
``bourgeon_eq_1ghz``): run 033's first row is the grade's placed partition
at the flow's estimate, then the routed partition and top by sign-off's
timing checks alone; runs 034 and 036 list the partition and the top, run
036 with the 900 MHz grade's pins. Their overflow is the global route's
last, and detailed routing completed it with no violation. Run 037 lists the partition, release 1.2's,
1.3's and 1.4's tops, then the grade's partition and top. The grade's
routed pictures are ``reader_1ghz_routed.png`` and
``bourgeon_eq_1ghz_routed.png``.

Run 038 rebuilt every released level with the shared scripts and
constraints changed and compared their views with run 037's (all equal).
Run 039 is the two-reader derivative (``bourgeon_eq_dual``): its first
placement with three reserves under the table macro, their overflow at
placement and at the global route, then the routed top, signed off whole
and recorded. Its detailed router leaves 62 spacing markers between the
``VDD`` and ``VSS`` straps on M8, as it leaves 76 on the four-reader top;
sign-off's DRC and routing checks pass; the one track of its global route
was completed by detailed routing. The derivative's routed picture is
``bourgeon_eq_dual_routed.png``.
Run 040 lists the partition, release 1.2's, 1.3's and 1.4's tops, the
grade's partition and top, then the derivative.
Runs 041 and 042 list the same seven configurations in the same order.
Run 042's close-ups ``042_step_run041.png`` and ``042_step_run042.png``
show the trunk net ``clknet_0__05065_`` of release 1.2's top on M5 to M7
in run 041's layout and in run 042's; the pictures of the three
four-reader tops and their ECO windows are run 042's, and those of the
partition, the 1 GHz grade's levels and the derivative are run 041's,
which run 042 drew again byte for byte.
Run 043 lists the partition and release 1.2's, 1.3's and 1.4's tops, the
configurations that it signed off; its 1 GHz grade's levels and derivative
have run 042's DEF and netlists. The pictures of the three four-reader
tops and their ECO windows are run 043's; those of the partition, the
1 GHz grade's levels and the derivative came out byte for byte as before.
