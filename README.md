# Bourgeon-EQ

Bourgeon-EQ is the four-reader timing and gain aligner with joint equalizer
of an HDD read channel. It takes the two-sample ADC streams of the four
readers of one head, removes up to 128 beats of downtrack skew in elastic
buffers, resamples and scales each reader under its own timing and gain
loops, equalizes the four together with one FIR branch per reader, and
delivers two equalized samples a clock (1.8 GS/s) to the detector, whose
decisions return to form the error for the loops and the sign-sign LMS tap
update. It is built on ASAP7 at 900 MHz at the long-life grade, and from
release 1.5 also in a 1 GHz speed grade (2.0 GS/s) of the same RTL, pins
and outlines: four hardened reader partitions and a top, with 14 SRAM
macros. From release 1.6 a two-reader derivative, `bourgeon_eq_dual`,
places the released partition twice under a top of its own with one table
macro (7 macros), for a head with two readers.

![Routed top level of release 1.4 (run 032)](runs/bourgeon_eq_pullin_routed.png)

![Routed top level of the 1 GHz grade, release 1.5 (run 037)](runs/bourgeon_eq_1ghz_routed.png)

![Routed two-reader derivative, release 1.6 (run 039)](runs/bourgeon_eq_dual_routed.png)

## Status

**Release 1.6 is signed off.** `make signoff` from a clean clone of commit
7fcd9fc (run 040; the tag `v1.6` is on a later commit that differs from it
in documents, run records, the tools notes and the pending row's reason
text, which neither layout nor sign-off reads) builds every level and gives
`SIGNOFF PASS` at all seven configurations: `reader`, `bourgeon_eq`
(release 1.2's top), `bourgeon_eq_eco` (1.3's), `bourgeon_eq_pullin`
(1.4's), the 1 GHz grade's `reader_1ghz` and `bourgeon_eq_1ghz`, and the
two-reader derivative `bourgeon_eq_dual`, with every project check
passing; `signoff run --release` then passed on each configuration, and
`make handoff` wrote every view. The released levels' netlists, DEFs,
constraints and the partition's abstract and timing views equal release
1.5's (run 037) byte for byte. The notes are in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.6 adds the two-reader derivative of release 1.4's block
([doc/dual.rst](doc/dual.rst), specification section 15): the released
900 MHz reader partition placed twice, unchanged, under a new top that sums
two branches into the one equalized stream (1.8 GS/s) and broadcasts the
error to both partitions, with one 64x256 table macro (7 macros) and 274
spare cells for metal-only changes, in a die of 174.258 x 163.620 um
(28,512 um2 against the goal of 28,800). Its RTL, model and bench are
patches in `dual/` on release 1.4's copy, and the released levels build
unchanged beside it. It also mends the speed-grade hook of the constraints,
which set two Tcl variables of the scope that read it.

Release 1.5 was signed off by run 037, a clean `make signoff` of commit
840168a with `SIGNOFF PASS` at its six configurations, its release runs
and its hand-off (run record 037).

Release 1.5 adds a 1 GHz speed grade of release 1.4's block
([doc/grade_1ghz.rst](doc/grade_1ghz.rst), specification section 14):
`clk_core` at 1.000 ns, release 1.4's RTL and function cycle for cycle,
synthesized and laid out anew at the long-life grade in the same outlines
and with every pin of both levels at its 900 MHz place, so the SoC's
floorplan takes either grade. Synthesis at the grade's period closed the
partition (release 1.4's netlist placed at -98.6 ps; the grade's at -10.9
ps, routed +35.1 ps); no RTL change was needed. The port budgets keep the
900 MHz grade's share of the period (ADC 500 ps, equalized output and
decisions 400 ps); the SoC's side is in
[doc/integration.rst](doc/integration.rst), section 15. The 900 MHz
releases 1.2, 1.3 and 1.4 build unchanged and keep signing off.

Release 1.4 bounds release 1.3's forced acquisition. A sector under the
acquisition rule (the first after a zone load that is not a reload of the
row that the last save wrote, or one after a gap of more than 500 cycles)
acquires for the larger of `ACQ_LENGTH` and the pull-in length of 2,048
cycles, derived in the specification, section 4.8, so the loops track and
the taps adapt again in ordinary zone traffic. The change is a second
functional ECO, on release 1.3's routed top
([doc/eco_pullin.rst](doc/eco_pullin.rst)): the RTL, bench, model and
scripts of releases 1.2 and 1.3 stay as they are, release 1.4's patches in
`eco/pullin/` apply after release 1.3's to a copy, and a scripted stage
replaces release 1.3's 77 rule gates with 88 cells beside the sequencer
without moving or removing any cell of release 1.2.

One item stays open in `signoff/pending`, a fault of the sign-off command:
its electrical check does not hold clock pins to the grade's 50 ps clock
limit at SS (tried again in runs 030 and 033), so the flat timing check's
clock-transition item stands in (row `clock_transition_ss`). Release 1.3's
open item `eco_vectors_window` is closed: under release 1.4's rule the case
`window` meets its limit (error rms 5.22 against 6.0). Release 1.3's own
model check (`make eco-check-vectors`) still fails on that case, since
release 1.3's rule stays as it was released, and `make signoff` runs
release 1.4's model check in its place.

RTL freeze was declared at commit 6b7b140; the changes after it are listed
in the specification, section 13. Releases 1.1 (run 023), 1.2 (run 026,
tag `v1.2`), 1.3 (run 029, tag `v1.3`) and 1.4 (run 032, tag `v1.4`) were
signed off; release 1.0 (run 016) was not. This checkout holds no tags of 1.0 and 1.1.

## Releases

A fresh clone carries no tags, so the releases are listed in the table
below with the commit that each release's clean run built, the commit that
carries the tag where it differs, and the run that signed the release off.
The tagged commits differ from the built ones in documents, run records and
scripts that neither the layout nor the sign-off reads.

| Release | Content | Built commit | Tag and its commit | Signed off by |
|---|---|---|---|---|
| 1.0 | Four-reader block, first closure | acb8838 | `v1.0` (not in this repository) | not signed off (run 016) |
| 1.1 | Partition outline sized again | 2dd6ae4 | `v1.1` (not in this repository) | run 023 |
| 1.2 | Top with the table faces 40 um apart | 8c70e79 | `v1.2`, 8c70e79 | run 026 |
| 1.3 | Acquisition-rule ECO | 73a886c | `v1.3`, 157799a | run 029 |
| 1.4 | Pull-in length ECO | 9cd1f4b | `v1.4`, ff01677 | run 032 |
| 1.5 | 1 GHz speed grade | 840168a | `v1.5`, acd644e | run 037 |
| 1.6 | Two-reader derivative `bourgeon_eq_dual` | 7fcd9fc | `v1.6`, the last commit of release 1.6's documents | run 040 |

## Targets and results

Each figure names its run. Runs 026, 029, 032 and 037 are clean `make
signoff` runs of releases 1.2, 1.3, 1.4 and 1.5; run 037's figures of the
900 MHz configurations equal run 032's, and those of the 1 GHz grade run
036's. Run 032 built commit 9cd1f4b; its
sign-off figures of the partition and of the two earlier tops (slack,
power, IR drop) equal runs 026's and 029's, and its release 1.4 top equals
run 031's, byte for byte in the delivered DEF. Figures that involve the SRAM macros rest on their typical-only
views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, OCV and aging derate | >= 0 | partition +35.2 ps, top +151.3 ps (release 1.3: +151.4 ps, 1.2: +153.5 ps), flat +29.2 ps | 032 |
| Hold at SS and FF | >= 0 | partition +31.5 / +11.1 ps, top +24.2 / +7.9 ps, flat +23.4 / +8.1 ps | 032 |
| Error broadcast and branch sums at SS | >= 0 | worst +323.9 ps (reader 0's error broadcast, round the keep-out), flat timing | 029 |
| clk_seq, 400 MHz | >= 0 | included in the top's func slack, crossings bounded | 032 |
| Scan shift at 100 MHz | >= 0 | setup +8.92 ns (partition), +380 ps (top); every chain shifts, 0 wrong bits | 032 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints, sdc check passes | 032 |
| Port budgets | ADC 555, eq 445, dec 445, seq 1,125 ps | sdc check passes | 032 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes at every level; clock: worst clock pin 47.3 ps (flat timing; release 1.3's top 49.5 ps) | 032 |
| Clock pins of the new top | <= 47.3 ps (release 1.2's worst) | 47.3 ps, release 1.2's own pin; the leaf at 49.5 ps in release 1.3 is at 39.9 ps | 032, 031 |
| Clock trunk layers | M6-M7 top, M5-M6 partition | pass: no trunk net below its layers | 032 |
| SLVT share | <= 32% | partition 10.4%, top 2.3%, all 8.9% | 032 |
| Partition utilization | 52% +- 2 | 52.2% routed | 026 |
| Channels between partitions | <= 10 um | 9.77 um | 026 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | routing check passes at every level | 032 |
| Static IR drop | 0.8% partition, 1.7% top | 0.34% (estimate), 1.19% (estimate) | 032 |
| Power, sign-off workload | within 0.5% of release 1.3 | top 148.79 mW (+0.02% on 148.762), partition 31.680 mW | 032 |
| ECO of release 1.4: cells added, moved, removed | at most 98, 0, 77 (ECO plan) | 90, 0, 77 (release 1.3's rule gates) | 032 |
| ECO of release 1.4: nets rerouted | at most 312 (ECO plan) | 239 | 032 |
| Placed cells, top | 17,000 planned | 18,538 in release 1.4 (18,525 in 1.3, 18,434 in 1.2); by class in specification, section 11.4 | 032 |
| Placed cells in all | about 125,000 (requirement); 104,500 planned for this design | 104,342 (4 x 21,451 + 18,538) | 032 |
| SRAM macros | 14 | 14 (8 x 32x46, 4 x 64x64, 2 x 64x256) | 032 |
| Elastic-buffer read data to eq_data | <= 14 cycles | 13 cycles (specification, section 9), compared bit for bit with the model | bench |
| Throughput | 2 samples a clock (1.8 GS/s) | `FIGURE eq_samples_per_cycle 2.0` | bench, workload run |
| Bench, mutants, coverage | 90% lines and branches | 12 runs pass at each top; release 1.4's top mutants 96.7% / 80%, lines 98.0%, branches 97.4% | 032 |
| Pull-in of a half-bit step (model) | within 0.05 bits in 2,048 cycles with margin 1.5 | slowest 1,091 cycles (DEC_LATENCY 49), 659 (20); case pullin/step 0.000 bits left | model |
| Error rms, window's 20,000-cycle sector (model) | < 6.0 | 5.22 (release 1.3: 6.61) | model |
| DRC, LVS, router violations | none | pass, 0 | 032 |

### 1 GHz grade (release 1.5)

The grade's configurations are `reader_1ghz` and `bourgeon_eq_1ghz`, with
the locked limits of the grade; its plan is
[doc/grade_1ghz.rst](doc/grade_1ghz.rst). Figures of the macros' paths,
power and IR drop rest on typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 1.000 ns, OCV and aging derate | >= 0 | partition +35.1 ps, top +122.3 ps, flat +29.7 ps; TNS 0 | 036, 037 |
| Hold at SS and FF | >= 0 | partition +31.9 / +11.2 ps, top +7.0 / +7.9 ps, flat +10.7 / +6.9 ps | 036, 037 |
| Port budgets | ADC 500, eq 400, dec 400, seq 1,125 ps; partition 550 ps | sdc check passes at both levels | 036, 037 |
| Crossing bound | one core period, 1,000 ps | exceptions check, `max_delays_ns` 1 | 036, 037 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes; clock: worst clock pin 49.4 ps (flat timing) | 036, 037 |
| Clock trunk layers | M6-M7 top, M5-M6 partition | pass at both levels | 036, 037 |
| SLVT share | <= 32% | partition 16.03%, top 3.43%, all 13.84% | 036, 037 |
| Partition utilization | 52% +- 2 | 52.96% routed (53.64% projected from placement) | 036, 037 |
| Static IR drop, scaled macro power | 0.8% partition, 1.7% top | 0.38% (estimate), 1.33% (estimate) | 036, 037 |
| Power, sign-off workload | about 11% over run 032 from the clock | 166.79 mW, +12.1% (partition 35.50 mW, +12.1%); by class in the release notes | 036, 037 |
| Die areas | 7,266 and 70,150 um2 (same outlines) | 7,265.0 and 70,149.8 um2 | 036, 037 |
| Throughput | `FIGURE eq_samples_per_cycle` >= 2.0 (2.0 GS/s) | 2.0 from the workload run on the RTL and both netlists | 036, 037 |
| Equivalence of the routed netlists with the grade's RTL | proved | EQUIVALENT at both levels | 036, 037 |
| Bench, mutants, coverage | release 1.4's bench unchanged, 90% lines and branches | 12 runs pass at each level; top mutants 96.7% / 80%, lines 98.2%, branches 97.6% | 036, 037 |
| Scan shift | every chain | every chain of both levels shifts, 0 wrong bits | 036, 037 |
| Pins and outlines | those of the 900 MHz grade | every pin of both levels at its 900 MHz place (`make grade-pins`); partition abstract equal byte for byte | 036, 037 |
| DRC, LVS, router violations | none | pass, 0 | 036, 037 |

### Two-reader derivative (release 1.6)

The derivative's configuration is `bourgeon_eq_dual`, with the locked
limits of the derivative; its plan is [doc/dual.rst](doc/dual.rst) and its
function the specification, section 15. Each figure names its run and the
commit that run built. Figures of the table macro's paths, power and IR
drop rest on its typical-only view and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed in 039 (working build of 7fcd9fc's sources, record not yet compared), 31 in 040 (clean run of 7fcd9fc, the same figures, release bars passed) | 039, 040 |
| clk_core setup at SS, OCV and aging derate | >= 0 | top +192.8 ps, flat +29.2 ps; TNS 0 | 039 |
| Hold at SS and FF | >= 0 | top +17.8 / +6.6 ps, flat +20.0 / +7.2 ps | 039 |
| Branch sums and error broadcast across the hierarchy | >= 0 | setup +544.2 ps and more, hold +20.2 ps and more (flat timing items) | 039 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes; clock: worst clock pin 49.1 ps (flat timing) | 039 |
| Clock trunk layers | M6-M7 | 142 trunk nets, none below M6 | 039 |
| SLVT share | <= 32% | top 1.32%, all 8.35% | 039 |
| Die area | <= 28,800 um2 | 28,512.1 um2 (174.258 x 163.620 um) | 039 |
| Channel, keep-out, pins, macro | plan, section 4 | 9.77 um; 17.43 um square north-west over reader 0; pins by side; table MY, flush north | 039 |
| Routing layers | M1-M7, M8-M9 power | routing check passes | 039 |
| Static IR drop, 6 mW for the table | 1.7% top, 0.8% partition | top 0.97% VDD, 0.88% VSS; partition 0.34% in its own run (estimates) | 039 |
| Power, sign-off workload | by level | 75.40 mW: top 12.04 mW, each partition 31.68 mW (estimate) | 039 |
| Cells, top | 26,000 ceiling; 13,000 estimated | 12,321 placed, 274 of them spare cells; 9,068 synthesized | 039 |
| Throughput | `FIGURE eq_samples_per_cycle` >= 2.0 | 2.0 from the workload run on the RTL and both netlists | 039 |
| Bench, mutants, coverage | command's limits | 12 runs pass; mutants 100% / 85%; lines 98.1%, branches 97.3% | 039 |
| Scan shift | every chain | 12 chains, 8,037 flops, 0 wrong bits | 039 |
| Four-state reset check | no control output unknown | pass (bad input fails) | 039 |
| Equivalence of the routed netlist with the RTL | proved | EQUIVALENT (bad input NOT-EQUIVALENT) | 039 |
| Released levels unchanged | byte for byte | 32 views equal run 037's | 038, 040 (clean run of 7fcd9fc) |
| DRC, LVS | none | pass | 039 |

## Hand-off views

`make handoff` runs the layout and then writes every view of each level
into `build/handoff/reader/` and `build/handoff/bourgeon_eq/`, release
1.3's top's into `build/handoff/bourgeon_eq_eco/` and release 1.4's top's
into `build/handoff/bourgeon_eq_pullin/`, the 1 GHz grade's into
`build/grade_1ghz/handoff/reader/` and `build/grade_1ghz/handoff/bourgeon_eq/`,
and the two-reader derivative's into `build/handoff/bourgeon_eq_dual/`:
GDS (the top
with the partitions merged) and DEF, abstract LEF, Liberty at slow, typical
and fast with the grade applied, the routed and the LVS netlists, SPEF, SDC
by mode with the grade script, timing reports of each level and flat
across the hierarchy, and the clock-layer report in full. What each view
holds and how a chip team uses it is in
[doc/integration.rst](doc/integration.rst), with the figures of run 026
and, for the later tops, of runs 029 and 032 (sections 13 and 14); the
sign-off excerpts of release 1.4's top (run 032) and of release 1.3's (run
029), and short
excerpts of run 026's views for release 1.2, of run 023's for 1.1
and of run 015's for 1.0 are in `runs/handoff_excerpts/` (run 020's stand
beside them). `make sdc-readback` reads the delivered functional
constraints back into each routed level and compares its timing with the
level's own.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, formats, timing, floorplan, clocking, power and grade |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, link packets, resets and shared resources |
| [doc/integration.rst](doc/integration.rst) | Notes for the chip team that receives the block |
| [doc/verification.rst](doc/verification.rst) | Verification plan, reference model and case files |
| [doc/eco.rst](doc/eco.rst) | The acquisition-rule ECO of release 1.3: patches, cells, layout stage, goals |
| [doc/eco_pullin.rst](doc/eco_pullin.rst) | The pull-in length ECO of release 1.4: patches, cells, layout stage, goals |
| [doc/grade_1ghz.rst](doc/grade_1ghz.rst) | The 1 GHz speed grade of release 1.5: budget, path groups, fixes, goals |
| [doc/dual.rst](doc/dual.rst) | The two-reader derivative of release 1.6: outline, places, trunk, grid, budgets, spare cells |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the runs that cover them |
| [doc/release_notes.rst](doc/release_notes.rst) | The release, the runs it rests on and the open items |
| [runs/runs.rst](runs/runs.rst) | Runs table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | The team's synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's EDA installation: the sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), where every command line that uses
them is kept. Build results go to `build/`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs every step even after one fails, and then fails with the list of
failed steps. An item of the floorplan check that stands as an open item in
`signoff/pending` prints MISS and is named in the last line, so that work
can land while the item is open; an unlisted failing item fails the step,
and so does a listed item that passes, until its row is removed.
`make signoff` reads no open items: it fails when a configuration gives
anything but SIGNOFF PASS, when a check fails and when a check prints MISS
for an open item. CI regenerates
the test cases and compares them with the committed ones,
runs every bench run in the four-state simulator (`make sim`), runs the
sign-off command's function checks (bench, mutants and coverage) at both
levels, applies the ECO's patches to a copy and runs the lock, design and
bench checks of its configuration, its four-state bench runs and its early
sign-off (`make ci-eco`), does the same for release 1.4's patches with its
mutants, coverage, four-state reset check and model check as well (`make
ci-pullin`), runs the lock check of the 1 GHz grade's two configurations
and takes the grade's partition through synthesis and placement with its
early sign-off (`make ci-grade`), runs the two-reader derivative's lock
check and its early sign-off on its synthesized netlist (`make ci-dual`,
which makes its copy of the sources and synthesizes its top), synthesizes
both levels, takes the partition through
placement and checks it (floorplan and scan targets, constraints,
endpoints, macros, supplies, equivalence with the RTL), runs the early
sign-off at both levels and the four-state reset check. CI leaves the 1 GHz
grade's top out, and the derivative's placement, bench, mutants and
equivalence: the grade's top and the derivative's placement need routed
partition views, which CI does not build, and laying out and signing off
those levels and the derivative's function checks would take CI well past
20 minutes (it takes 20 now); `make signoff` runs them.

    make signoff

rebuilds every level from the committed files to GDS (`make layout`, with
the scripted timing ECO stage on each routed database, then the
acquisition-rule ECO on the routed top and the pull-in length ECO on that),
runs the sign-off command on the partition and the three tops in turn, then
lays out the 1 GHz grade anew in `build/grade_1ghz` (`make grade-layout`)
and signs off its partition and top, lays out the two-reader derivative's
top on the 900 MHz partition (`make dual-layout`) and signs it off, and
runs the project's own checks on every top (flat timing across the
hierarchy, clock layers, SLVT share, scan shift through every chain,
floorplan and scan targets as placed and as routed, four-state reset, and
on release 1.4's top the clock pins against 47.3 ps), the equivalence tool
on both ECOs' routed netlists and release 1.4's model check of the cases;
on the grade, the same project checks (`make grade-checks`), release 1.4's
reset check on its copy and the equivalence tool on both its routed
netlists; on the derivative, the same project checks (`make dual-checks`),
its reset check, the equivalence tool on its routed netlist and its model
check at two readers.
Release 1.3's model check is left out: it fails on the case `eco/window`,
which release 1.4 mends (`make eco-check-vectors`).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: `eq_pkg.sv`, `reader/`, `top/`, wrappers in `common/`, memory models in `macros/` |
| `tb/` | Self-checking testbench; `tb/xcheck/` and `tb/scan/` hold the benches of two own checks |
| `model/` | Reference model and the case generator |
| `tests/cases/` | Generated cases (see `tests/cases/README.rst`), release 1.3's in `tests/cases/eco/`, release 1.4's in `tests/cases/pullin/`, the derivative's in `tests/cases/dual/`; `tests/faults/` holds planted faults |
| `eco/` | The acquisition-rule ECO's patches to the RTL, model and bench, and the wrapper of its cells; release 1.4's in `eco/pullin/` |
| `dual/` | The two-reader derivative's patches to the RTL, model, bench and the benches of two own checks |
| `constraints/` | Constraints by level and mode, the 1 GHz grade's (`*_1ghz.*.sdc`), and the grade script |
| `flow/` | Layout settings and hooks by level, and the layout make rules (`grade.mk` for the 1 GHz grade, `dual.mk` for the derivative) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the open items (`signoff/pending`) |
| `runs/` | Runs table, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the team's tools |
