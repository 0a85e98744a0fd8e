.. ===========================================================================
.. design_review.rst
.. Findings of the design reviews and their cover
.. ===========================================================================

===============
Design review
===============

1. Findings against the plan
============================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each finding below was fixed in the
plan or in the specification. The last column names the bench run
(verification plan, section 3) or flow run that covers it.

===== ======== =========================================== ============================================== ======================
Id    Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ======================
DR-1  Serious  A timing loop tracking an offset of 0.1%    The zone's ADC clock leaves a residual         Run workload: two
               moves buffer occupancy 16 beats a sector,   offset of at most 100 ppm over 32,768 beats    back-to-back longest
               so 128 beats of skew overflow mid-sector,   (3.3 beats). Re-centring only at a sector      sectors at 128 beats,
               and re-centring slips one reader.           start (SECTOR) or a zone load.                 100 ppm, no status bit
DR-2  Serious  Gain and taps trade against each other      The main tap and the two taps beside it are    Runs zones and saves
               under sign-sign LMS and random-walk across  fixed by the zone record and never adapted;    (40 sectors); model
               sectors; side taps trade against phase.     samples at the zero level give no tap vote     case saves_long: bands
                                                           (spec 4.8). Changed after the freeze, when     and trend over 242
                                                           saves_long failed (spec 13.1).                 saves
DR-3  Serious  Reading words w and w+1 misses sample 12    The read address follows the current pointer   Run window: directed
               for a step of three with the fraction near  and reads the two words that hold samples      step of three on the
               one, so one output is silently wrong.       P-1 to P+3 (spec 4.3), so no held word is      last sample of a word,
                                                           needed and no sample is missed.                random run at 100 ppm
DR-4  Serious  A packet cut short takes the next packets   A first bit on each header word in both        Run link: a cut after
               as payload, loses them uncounted and may    directions; words are discarded until a        each word, opcode and
               execute a misframed write.                  marked header, and a header inside a packet    check faults, link
                                                           ends it as malformed (interface 4.2).          reset at each word
DR-5  Serious  After reset the read pointer reads words    A fill count holds read beats invalid for 128  Run resets and the
               never written, so eq_valid and eq_ta are    cycles after reset or a zone load; a written   four-state reset
               unknown for up to 140 cycles; a load of an  bit per word refuses a load of an unwritten    check; run table
               unwritten row loads unknown taps.           row (spec 4.3, 5.5).                           (unwritten row load)
DR-6  Moderate A reset asserted asynchronously lets the    Both reset pins pass two plain registers, so   Run table: rst_core_n
               table keep its write enable while the       assertion and release are synchronous and      in each cycle of a
               address resets, overwriting zone 0.         timed.                                         table write, then read
                                                                                                          back every row
DR-7  Moderate The macros give about 124 beats of range,   A 24-beat register extension per reader        Runs workload and gap
               short of 128 before drift, and re-centring  (spec 4.3); on overflow or underflow the       (forced overflow)
               on overflow corrupts taps and the table.    reader's beats are erasures, every update
                                                           holds and saves are blocked.
DR-8  Serious  A keep-out at 40% of the width squeezes     The keep-out stands in the north-west of the   Top floorplan check
               table macro A and reader 0's north signals  band above reader 0, macro A east of it.       and global route of
               into 22 um, more nets than tracks.                                                         the top floorplan
DR-9  Moderate 68.5 by 116 um lands at 54% to 57% after    The partition is sized from the synthesized    Floorplan check of the
               taps and the scan swap.                     area plus the scan swap, taps and growth.      placed partition
DR-10 Moderate An instance derate replaces the global one, Macro derates of 1.177 late at SS and 0.86     Slow-corner report of
               so typical-only macros get 1.10, 16.8 ps    early at FF, set on the macros' library        an elastic-buffer read
               optimistic on each read arc.                cells by the grade script.
DR-11 Moderate Two 25 fF macro clock pins on one leaf      Each macro clock pin on a leaf buffer of its   Clock-net slew at SS in
               exceed 50 ps of slew at SS.                 own; 50 ps clock limit in the constraints.     sign-off
===== ======== =========================================== ============================================== ======================

2. Findings of the second review
================================

A second reading of the plan and the requirements found the four cases
below. Each held for the plan and is fixed in the specification.

===== ======== =========================================== ============================================== ======================
Id    Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ======================
SR-1  Serious  Between two sectors of one zone the loop    In hold the read pointer steps exactly two     Run gap: an idle gap
               keeps adding its frequency, so a gap of one samples a cycle (spec 4.4), and the            of 6,316 cycles with
               revolution drifts 750 beats, overflows, and re-centre at each SECTOR clears the fault      100 ppm held in the
               the hold lasts until the next zone load.    hold (spec 4.9).                               loop filter
                                                           The phase step that the hold leaves at the     Runs zones and saves:
                                                           next sector is pulled in with f held in        sectors after the
                                                           acquisition, and a sector after a zone         zone switch
                                                           switch is acquired throughout (spec 4.8).
SR-2  Serious  In tracking every timing loop sees only the Readers other than the reference take their    Run zones: reader 1
               summed error, so the readers' relative      timing error from the cross-correlation of     starts 10 ppm from the
               timing is not corrected and drifts apart.   their slope with the reference lane in         others; relative
                                                           acquisition and tracking (spec 4.8).           delay stays in band
SR-3  Serious  A save stores delays with the sector's      At a save and a re-centre the reference        Run zones: saves and
               common drift, so the next load starts at    reader's whole-sample movement since the       reloads over twenty
               the range limit and every later sector      load is taken off all four delays (spec 5.4),  sectors
               overflows.                                  keeping the relative skew.
SR-4  Serious  One written bit per 512-bit row passes a    One written bit for each 256-bit word; a load  Run table: a row with
               row of which only one word was written, so  needs both words of the row (spec 5.5).        one word written is
               two readers load power-up contents.                                                        refused
===== ======== =========================================== ============================================== ======================

3. Findings of the specification work
=====================================

The points below were found while the specification was written, by
reasoning through the plan's units. They were not part of either review.

===== ======== =========================================== ============================================== ======================
Id    Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ======================
SP-1  Moderate The gain loops of the four readers also see The amplitude of each non-reference reader is  Run zones: gains stay
               only the summed error in tracking, so the   compared with the reference lane in            in band over twenty
               readers' gains can drift apart while the    acquisition and tracking (spec 4.8); only the  sectors
               sum stays right.                            reference uses the decision error.
SP-2  Moderate With the plan's held word, a jump of the    The read address follows the current pointer   Runs zones and gap
               read pointer at a load or re-centre leaves  (DR-3 fix), so the window holds no state       (re-centre and load
               a stale held word in the window until the   across a jump.                                 with data flowing)
               next word advance.
===== ======== =========================================== ============================================== ======================

4. Findings against the specification's changes
===============================================

The specification's departures from the plan were reviewed in the same way
by a reviewer who had no part in them. Each finding below is fixed in the
specification.

===== ======== =========================================== ============================================== ======================
Id    Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ======================
RS-1  Serious  The reference reader's errors were paired   Each error is paired with the samples that     Runs workload and
               with its own beat's samples, but the main   the main tap carried, MAIN_TAP samples older   zones: the loops
               tap carries samples two older; for PR4 and  (spec 4.8, 4.12).                              converge with no
               EPR4 targets both loops had positive                                                       status bit
               feedback and ran to their limits.
RS-2  Serious  Valid and TA came from the beat of sample P Valid is the AND and TA the OR over every      Run skew0_ta: invalid
               alone, so an erased neighbour in the window beat that feeds the window and the FIR         beats and TA bursts,
               or the FIR left beats marked valid whose    (spec 4.3, 4.7).                               every cycle compared
               error then drove every update.
RS-3  Serious  A SECTOR right after a ZONE_LOAD read the   Every load and sector end passes through a     Runs zones and gap:
               reference delay before the load reached     16-cycle SETTLE state; commands wait there     load and SECTOR sent
               zone_state_out, and a shift of 160 faulted  (spec 5.4).                                    back to back
               all four readers.
RS-4  Moderate ARMED had no exit when eq_valid never rose, ZONE_LOAD and SECTOR execute in ARMED and      Run gap: forced
               short of rst_core_n, which clears every     cancel the armed sector (spec 5.4).            overflow, then a new
               written bit.                                                                               SECTOR
RS-5  Moderate Resetting one FIFO side made its Gray       A side's pointers return to zero only while    Run fifo_reset: each
               pointer jump several bits while the far     the far side is known to be held (spec 7).     reset in each cycle of
               side sampled it, replaying stale entries.                                                  a transfer
RS-6  Minor    Range figures and cross-references were     Corrected (spec 4.3, 9).                       --
               off by one beat or section.
RS-7  Minor    A re-centre below zero wrapped to an        The delay is checked as a signed value, and    Run gap
               overflow, and p survived the hold into the  p and delta are cleared in hold and at a
               next sector.                                re-centre (spec 4.3, 4.8, 4.9).
RS-8  Minor    Outcomes were open for length and latency   Each outcome is stated (spec 5.4, 5.5, 7,      Runs table, link,
               writes in a sector, unwritten table reads,  interface 3.3, 4.2, 4.3).                      fifo_reset
               link resets of waiting commands and
               LINK_STATUS order.
===== ======== =========================================== ============================================== ======================

5. Findings against the ECO plan of release 1.3
===============================================

The acquisition rule (specification 5.4) and the ECO plan (``eco.rst``)
were reviewed before the ECO's tests and sign-off, by a reviewer who had no
part in them and who got only the requirements, the changed sections and
the plan. Each finding below was fixed in the specification, the RTL patch
or the plan, or is answered in the last column. The bench runs are those of
the ECO's configuration ``bourgeon_eq_eco``.

====== ======== =========================================== ============================================== ======================
Id     Severity Failing case                                Fix                                            Covered by
====== ======== =========================================== ============================================== ======================
ECO-1  Serious  A gap of exactly 2,500 cycles was acquired  The rule is left out in an ARMED cycle in      Case eco/whole_edges
                whole: the OR acted in the begin cycle too, which the sector can begin, so it is decided   (sectors 1 and 2:
                where the count already held 2,499, and the in the cycle before; 5.4 gives the             gaps of 2,500 and
                sequencer reads its copy again from the     sequencer's cycles and the arithmetic. The     2,501), which failed
                next cycle on.                              case failed on the first RTL and passes on the on the first RTL
                                                            fixed one.
ECO-2  Moderate A zero-length sector's sequence, re-centre, Stated in 5.4: armed, re-centred and begun     Case eco/whole_edges
                SECTOR_COUNT and save were open, and "the   like any sector, it ends in its begin cycle,   (sectors 10 and 12);
                previous sector" of the gap undefined.      counts and saves, but neither uses up a load   run sequencer
                                                            nor ends a gap; the gap counts from the last
                                                            sector with acquire or track cycles.
ECO-3  Moderate A clock-gated copy of the acquisition       None needed: the copy and the registers that   Sign-off equiv of
                length, or a new flop on a gated leaf,      the rule reads are not gated (their clock      bourgeon_eq_eco: every
                would take the rule only in command cycles  pins sit on clk_core's tree leaves). The ECO   register's clock
                and stop the count.                         script now takes only leaves that reach the    proved equal to the
                                                            clock port through buffers and inverters.      changed RTL's
ECO-4  Moderate A command in the ARMED cycle in which the   Stated in 5.4 and the datasheet's section 6:   Release 1.2's logic,
                first valid beat arrives had no stated      the command is executed and the sector does    unchanged; run
                outcome.                                    not begin (release 1.2's behaviour).           sequencer
ECO-5  Moderate cells_added of 100 was below the plan's own The count is 14 hops, the cells 90 with the    Sign-off goals of
                sum: 13 flops make 14 scan hops.            begin-cycle term; the goal is 110 with the     bourgeon_eq_eco
                                                            allowances listed in the plan.
ECO-6  Moderate nets_rerouted of 200 was below the plan's   Recomputed: 154 nets of the change and its     Sign-off goals of
                own 137 plus half again, and contradicted   repair, 30% for neighbours that the router     bourgeon_eq_eco
                "every sound wire kept".                    moves (it keeps sound wires but may move
                                                            them); the goal stays 200.
ECO-7  Moderate Fillers removed and placed again in the     Sign-off's frozen check counts no filler: the  Sign-off frozen and
                window could count as removed and added     first trial removed 323 and refilled the       goals of
                cells.                                      window with cells_removed 0. Said in the plan. bourgeon_eq_eco
ECO-8  Minor    New sinks on existing clock and scan-enable At most three new loads a leaf; an existing    Sign-off slack,
                leaves shift existing paths, which the      path that the change makes fail is the         clocks and electrical
                plan's repair could not touch.              change's to repair. None failed.               of bourgeon_eq_eco
ECO-9  Moderate Reset cases were missing: rst_seq_n within  Added to the acquisition checks of the ECO's    Run sequencer (its
                a forced sector, rst_core_n in ARMED, both  bench: each reset alone and both together      acquisition part)
                together, a SECTOR in the first cycle after within a forced sector or in ARMED, a SECTOR
                a reset.                                    in the first cycle after rst_core_n.
ECO-10 Moderate The plan did not say how its checks run.    make signoff builds the ECO and runs its       Runs 028 and 029
                                                            configuration, eco-checks, eco-xcheck and
                                                            equivalence-eco; CI runs lock, design and
                                                            bench of bourgeon_eq_eco, and its early
                                                            sign-off on the changed RTL's netlist; the
                                                            patched model's check is eco-check-vectors.
ECO-11 Minor    Three wordings of the load trigger (4.8,    One wording, 5.4's, in 4.8 and both datasheet  --
                5.4, datasheet), and the loop-state table's rows; the table's acquire row ends at
                acquire row overlapped hold when ACQ_LENGTH ``min(ACQ_LENGTH, SECTOR_LENGTH)``.
                exceeded SECTOR_LENGTH.
ECO-12 Minor    A reset within a forced sector could read   Stated in 5.4: the sector is abandoned, no     Run sequencer
                as ending it, with SECTOR_COUNT 1 and a     save is made and SECTOR_COUNT reads 0.
                save.
====== ======== =========================================== ============================================== ======================

The reviewer found no fault in the count's width and saturation, the first
sector after a reset, refused and back-to-back loads, cancels in ARMED,
lengths written in a sector and the save path, and estimated the rule's
logic at about eight gate levels, well inside the period at SS.

6. Findings against the ECO plan of release 1.4
===============================================

Release 1.4's rule (specification 4.8 and 5.4, "Acquisition rule") and its
ECO plan (``eco_pullin.rst``) were reviewed before the ECO's tests and
sign-off, by a reviewer who had no part in them and who got only the
requirements, the changed sections, the plan and the RTL patch. The
reviewer ran the patched sequencer, rule and table in a bench of its own
and the reference model with scripts of its own. The first version had a
pull-in length of 1,024 cycles and kept release 1.3's gap condition of
2,500 cycles. Each finding below was fixed in the specification, the RTL
patch or the plan.

====== ======== =========================================== ============================================== ======================
Id     Severity Failing case                                Fix                                            Covered by
====== ======== =========================================== ============================================== ======================
PL-1   Serious  A reload of the row that the last save      The gap condition is a gap of more than 500    Model's reload check
                wrote, after a gap of 751 to 2,500 cycles,  cycles (0.1 bits at 100 ppm), which tracking   (gaps of 424 to
                ran with an ``ACQ_LENGTH`` of 64 and left a takes into ``f`` by about the largest offset;  2,328 cycles), which
                step of 0.15 to 0.5 bits to tracking: error the count saturates at 499 (spec 4.8, 5.4).    fails with the
                rms 9 to 22 at 1,502 and 2,328 cycles, up                                                  condition at 2,500;
                to 44 slicer errors and a saved ``f`` of                                                   case pullin/edges
                the wrong sign. Release 1.3 acquired such                                                  (gaps of 500 and 501)
                reloads whole.
PL-2   Moderate The pull-in length held only at the cases'  The pull-in length is 2,048 cycles, derived    Generator's pull-in
                ``DEC_LATENCY`` of 20. At 49 the slowest    and checked at ``DEC_LATENCY`` 20 and 49 over  check at both
                pull-in took 1,089 cycles, and at 20 one    more seeds (spec 4.8).                         latencies, which
                of 14 seeds took 726, beyond two thirds of                                                 fails with 1,024
                1,024.
PL-3   Minor    ``ACQ_LENGTH`` (datasheet 3.3) said a       Reworded: the larger of ``ACQ_LENGTH`` and the Case pullin/edges
                sector under the rule acquires for at       pull-in length, or whole if the sector is      (sector shorter than
                least the pull-in length; a sector of 400   shorter.                                       the pull-in length)
                cycles acquires for 400.
PL-4   Minor    The plan's bound on the move of ``f``       The bound is 102 units.                        Case pullin/step
                (105 units) did not equal 2,048 ``B``.
PL-5   Minor    The plan said 16 ORs of release 1.3 go,     Plan section 2 names the removed cells, and    Sign-off frozen check
                while the cells' wrapper keeps bit 10's;    section 5 gives 49.5 ps as release 1.3's       and goals; flat
                and it set 47.3 ps for every clock pin      figure.                                        timing
                beside a flop that reaches 49.5 ps.
PL-6   Minor    5.4 said the saved-row flag is cleared in   5.4 says when the flag is set and cleared, and Model and bench
                the cycle after a link write, while it      that the load reads its row in the first       against the RTL,
                changes at that cycle's end; a link write   SETTLE cycle; datasheet section 6 states the   cycle for cycle
                in the load's second or third SETTLE cycle  outcome.
                does not set the rule, which the datasheet
                row contradicted.
PL-7   Minor    The plan moves release 1.3's flops to       The plan names the receiving leaves; the       Flat timing's clock
                other clock leaves, but the sign-off        project's checks of the new top report the     pins against 47.3 ps
                command does not judge the clock limit      worst clock pin against 47.3 ps; hold is
                (run 030), and nothing checked the 47.3 ps  judged on the old and new leaves' flops.
                target.
====== ======== =========================================== ============================================== ======================

The reviewer found no fault in the RTL against the specification's cycles
(``ACQ_LENGTH`` of 1,023, 1,024, 1,025 and 0 under the rule, sectors of
400, 1,024 and 1,025 cycles, gaps of 2,500 to 2,502 cycles, reloads after a
refused load, after another zone, after a zero-length sector and after a
sector without save, link writes in every cycle around a load, a zone load
in ARMED, ``rst_core_n`` in a forced pull-in), in a SECTOR accepted in the
cycle in which the rule raises the length, in the marks' meaning, in the
reset and scan of the new flop, or in the arithmetic of the bound. It
estimated the new paths at a few gates. The bench's and the model's
figures for the changed constants are those of the cases README.

7. Findings against the plan of the 1 GHz grade
===============================================

The 1 GHz grade's section of the specification (section 14), its budget
and its plan (``grade_1ghz.rst``) were reviewed after the grade's trial
layout (run 033) and before its sign-off runs, by a reviewer who had no
part in them and who got only the requirements, the specification and the
plan. The reviewer checked the plan's arithmetic (derates, the 7.8% of
delay, the port shares, the scaled macro power, the path groups' total, the
die areas, the 4.6% of cells) and found it right; the findings below are
the rest. Each was fixed in the plan, the specification, the build rules or
a check, or is listed as open in the release notes.

====== ======== =========================================== ============================================== ======================
Id     Severity Failing case                                Fix                                            Covered by
====== ======== =========================================== ============================================== ======================
GR-1   Serious  The 900 MHz constraints files gained the    The files keep every line and figure; the      ``make released-
                lines that let a grade name its figures,    grade's file names its figures before it       unchanged`` against
                so the released levels are laid out again.  sources them. The release run compares the     run 032's build (bad
                A layout that came out different would be   released levels' synthesized and routed        input
                delivered as if signed off, with no action  netlists, delivered DEFs and delivered         ``released-unchanged-
                stated.                                     constraints with run 032's byte for byte; a    bad``); run 035
                                                            difference fails the target and stops the
                                                            release. Synthesis with the changed files
                                                            gave both of release 1.4's netlists byte for
                                                            byte (run 033).
GR-2   Serious  The crossing bound was not among the        The top's grade files set ``crossing_bound``   Sign-off's exceptions
                figures that the grade sets; left at 1,111  to 1,000 ps in both modes, and the crossings   check of
                ps, Gray pointer bits could differ by more  file's line of that name gives way to it; the  ``bourgeon_eq_1ghz``
                than a 1,000 ps core period.                plan's settings table names it.                (figure
                                                                                                           ``max_delays_ns`` 1)
GR-3   Serious  Nothing showed the grade's figures in       The plan names where each figure stands.       Sign-off's clocks,
                force: a line that kept its 900 MHz value   Sign-off reads the period against the locked   sdc (``target``),
                would pass every listed check.              limits and the design's target, each port's    constrained and ir
                                                            budget against the locked and the              checks and its bench
                                                            configuration's budgets, the macro power of    clock (runs 034,
                                                            the IR analysis from the locked limits, and    035)
                                                            runs the bench at ``design.json``'s period.
GR-4   Serious  The top's layout settings gained a grade    ``SPEED_GRADE`` is taken from a make command   Make's expansion of
                switch; a value left in the environment     line alone, in ``flow/flow.mk`` and in the     both grades with and
                could build the 900 MHz top on the grade's  top's settings (an environment value is        without the value in
                partition or the reverse.                   ignored); the grade's configurations name the  the environment, by
                                                            grade's partition views and its partition      hand; sign-off's
                                                            run (``report``).                              levels check
GR-5   Serious  No hand-off views or integration notes for  ``make handoff`` writes the grade's views into ``make handoff`` of
                the grade, whose port budgets leave the SoC ``build/grade_1ghz/handoff``; integration      the release run;
                less time.                                  notes section 15 gives the SoC's budgets of    integration notes 15
                                                            both grades, the views and the power.
GR-6   Moderate The utilization goal's own derivation       The goal gives the projection: 52.23% routed   Floorplan check as
                (50.98% placed x 1.06) lands at 54.0%.      from 50.14% placed in run 032, so about 53.1%  routed
                                                            from 50.98%, with 58 um2 of room.              (``grade-checks``)
GR-7   Moderate The power goal left out its own cell term.  Derived as 167 mW (dynamic x 1.111 plus the    Sign-off's power
                                                            partitions' added cells), at most 170 mW, any  figure (runs 034,
                                                            rise over 11.1% explained by cell class.       035)
GR-8   Moderate The IR goal was derived for the top alone,  Both levels scaled from run 032's measured     Sign-off's ir check
                with the clock's factor, and not marked as  drops by their power; marked as estimates.     (runs 034, 035)
                an estimate.
GR-9   Moderate Flat hold at FF and shift timing had no     The goal table gives run 033's flat hold (+5.6 Flat timing of
                figures while the top's hold fell.          ps at FF in both modes) and the levels' hold.  ``grade-checks``
GR-10  Moderate Synchronizer MTBF at 1 GHz was not          Plan section 6.5 gives an estimate with an     None: an estimate
                assessed.                                   assumed resolution constant, since the kit     with an assumed
                                                            gives none; listed as open in the release      constant (open item)
                                                            notes.
GR-11  Moderate Macros' minimum period and pulse width at 1 Sign-off judges both at every corner and mode  Sign-off's slack
                ns were not checked, and macro-bound        (the 32x46 macros' minimum period leaves       check (run 033: 0.843
                figures rest on typical views.              0.843 ns); figures on macro paths are marked   ns)
                                                            as estimates.
GR-12  Moderate CI did not cover the grade.                 CI runs the lock check of both configurations  ``ci-grade`` in CI
                                                            and the grade's partition through placement
                                                            with its early sign-off; the README says that
                                                            the grade's top stays out (it needs the routed
                                                            partition).
GR-13  Moderate The equivalence checks could not tell       The bad input is release 1.3's RTL, which      ``make
                release 1.3's RTL from 1.4's.               differs from 1.4's in the acquisition rule     equivalence-grade-
                                                            alone; the grade's copy is made from release   bad``; grade-source's
                                                            1.4's patch list and prints the patches.       log
GR-14  Minor    "61 ps less inside and out" at the          Inside 500 to 450 ps (50 ps less), outside     Plan section 2
                partition ports.                            611 to 550 (61 less); the top's port paths
                                                            and the crossings added.
GR-15  Minor    The table's +82 ps threshold does not count The table says what the column counts; the     Plan section 2.1
                the failing ends.                           total gives the failing ones.
GR-16  Minor    F3's gain did not follow from its figures.  48 to 64 ps for five LVT stages, about half of Plan section 3
                                                            it taken.
GR-17  Minor    F4's bound on useful skew was wrong.        The smaller of the hold slack into the         Plan section 3
                                                            register at FF and the setup slack out of it
                                                            at SS; never port registers or the phase
                                                            update.
GR-18  Minor    F5 did not exclude the one-cycle phase      Excluded, with the port registers and          Plan section 3
                update or registers that the link reads.    registers that the link reads.
GR-19  Minor    Specification 14.3's die goal against 12.1, The row names the locked goal and 12.1's       Specification 14.3
                a wrong section for the routing layers, and earlier one; the layers cite 10.1, 10.4 and
                "1,000 ns".                                 the limits; the unit is mended.
GR-20  Minor    The goals restated run 033's timing as if   The setup and hold rows are the requirement's  Plan section 4
                derived.                                    limits with run 033 as a measurement; SLVT
                                                            and utilization are derived from run 033.
====== ======== =========================================== ============================================== ======================

F3 to F5 were not used, so GR-16 to GR-18 change no layout.

8. Findings against the plan of the two-reader derivative
=========================================================

The derivative's section of the specification (section 15), its rows of
the interface datasheet and its plan (``dual.rst``) were reviewed before
the derivative's first layout, by a reviewer who had no part in them and
who got only the requirements, the specification, the datasheet and the
plan. The reviewer recomputed the outline, the keep-out, the trunk, the
branch-sum budget, the spare-cell count, the cell estimate, the summer's
widths, the read-path latency and the address split, and found them right;
the findings below are the rest. DR-3 was confirmed by the first placement
(run 039) before it was fixed.

====== ======== =========================================== ============================================== ======================
Id     Severity Failing case                                Fix                                            Covered by
====== ======== =========================================== ============================================== ======================
DR-1   Serious  The four-reader top's floorplan, geometry,  Specification 15.5 says which shared files      ``make released-
                trunk and constraint files are changed to   gained the count-by-query lines and that every unchanged`` on the
                count partitions, while 15.5 says the       released level's database stays as it was; the rebuilt build (run
                released scripts stay as they are, and an   released levels were laid out again with them  038, 32 views, bad
                ECO's frozen scripts must rebuild its       and their views compared with run 037's byte   input
                database.                                   for byte.                                      ``released-unchanged-
                                                                                                           bad``)
DR-2   Serious  The repository holds one design; a second   Specification 15.1: the derivative is the same Specification 15.1
                top with its own limits and configuration   design in a second product configuration, its
                has no stated relation to it.               top patched from the released RTL, its
                                                            partition the released hard block.
DR-3   Moderate The table covers 33 um of reader 0's north  A reserve of 18.36 um under the table, sized   Run 039 (three
                edge 6.48 um above it; about 175 nets must  at the first global route with three reserves reserves); the
                leave through that slot.                    (plan section 3): 6.48 um overflowed 336       routed layout
                                                            tracks, 19.44 um ended at 1. Die 28,512 um2.
DR-4   Moderate The broadcast share was 1,111 - 33 - 611;   611 - 220.2 = 390.8 ps, about 340 ps after the Flat timing items of
                the top's registers are clocked 220.2 ps    derates (plan section 7).                      the broadcasts
                after the partition's clock pin.
DR-5   Moderate No hold budget across the boundary at SS    Plan section 7: no logic to spend; measured at Flat timing hold at
                or FF with the new tree.                    SS and FF in both modes, each interface by its SS and FF
                                                            own item.
DR-6   Moderate Section 10.1 requires an H of four arms.    Specification 15.2 gains the trunk row (a T of Clock-layer report
                                                            two equal arms on M6-M7).                      of the derivative
DR-7   Moderate "Reader 0 is the reference after reset" is  15.1: REF_SELECT selects reader 0 after reset; Bench runs set the
                false: every partition's CONTROL flag       software sets reader 0's flag before the first flag
                resets to 0.                                sector, as in the four-reader block.
DR-8   Moderate A word-B TABLE_WRITE after a save: 15.2     15.2 and a datasheet row: a word-B write is    Model (``dual/
                leaves the saved-row flag set, 5.4 sets the not a table write for the flag or the rule.    model.patch``) and
                rule after any link table write.                                                           the bench
DR-9   Moderate The outline is 1.157:1 against about 1.8:1, 15.2 and plan section 3 record the departure:  Floorplan check's area
                with no departure recorded.                 1.8:1 needs 48,190 um2 against the 28,800 um2  item
                                                            goal.
DR-10  Moderate The goal's comment allows a band of 70 um,  Plan section 3: at most 68.07 um, 66.42 um on  Floorplan check's area
                which gives 29,136 um2.                     the table's step, the derivative's band.       item
DR-11  Moderate Both past changes landed in the sequencer,  The sequencer's cluster holds four sets (16    Spare-cell log of the
                whose cluster held a quarter of one.        flops, 24 inverters, 56 two-input and 32       placement
                                                            complex gates).
DR-12  Moderate Spare cells break "every cell serves the    Recorded as the one exception, with its        Specification 15.2
                function" without a reason.                 reason, in 15.2 and plan section 8.
DR-13  Minor    A placement growth of 35% does not follow   Rederived by class: about 48%, 13,400 cells.   Cells by class, run
                from run 026's classes.                                                                    record
DR-14  Minor    The pull-in length rests on four-reader     Pull-in check at two readers: slowest 631      ``make dual-check-
                fits.                                       cycles, 3.25 times under 2,048 (15.4).         vectors``
DR-15  Minor    "Four readers" stands in 4.4, 4.8, 4.9 and  15.2 reads every mention of four readers,      Specification 15.2
                the datasheet's description.                readers 2 and 3 or both words for two.
DR-16  Minor    6.48 um against 5.4 um under the table; the The slot is now 19.44 um with 5.4 um of rows;  Plan sections 3 and 4
                link pins' side and ``rst_seq_n``.          the link pins and ``rst_seq_n`` stand north
                                                            east of the keep-out.
DR-17  Minor    3,685 flops against 3,688; the IR figure's  3,688; run 032 with run 022 as its first.      Plan sections 6 and 9
                run.
DR-18  Minor    Where the branch capture register stands.   Plan section 7 budgets the span pins to adder, Flat timing items of
                                                            wherever the capture register is placed.       the branch sums
DR-19  Minor    Spare flops drive the next scan input and   Plan section 8 says so, and that the clusters  Scan shift of every
                may end a chain; their order with the       are placed before the chains are stitched.     chain
                stitching was not given.
DR-20  Minor    15.2 cited the plan by file name.           Cited by title and section.                    Specification 15.2
DR-21  Minor    Whether a word-B access waits for the       It waits for a free table cycle, as any link   Datasheet 2.5
                table.                                      table access.
====== ======== =========================================== ============================================== ======================
