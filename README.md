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

![Routed top level of release 1.4, release 1.8 (run 043)](runs/bourgeon_eq_pullin_routed.png)

![Routed top level of the 1 GHz grade, releases 1.7 and 1.8 (runs 041 to 043, the same layout)](runs/bourgeon_eq_1ghz_routed.png)

![Routed two-reader derivative, releases 1.7 and 1.8 (runs 041 to 043, the same layout)](runs/bourgeon_eq_dual_routed.png)

## Status

**Release 1.8 gives SIGNOFF PASS at every configuration and passes every
project check.** It moves the clock drop buffers of the 900 MHz
four-reader tops, release 1.2's top and the ECO tops of releases 1.3 and
1.4, from just above each partition's clock pin onto the clock H's bar
(specification, section 10.1). With the buffers at the pins, the inputs of
reader 2's and reader 3's reached 51.0 and 50.4 ps at SS with sign-off's
parasitics, over the grade's 50 ps clock limit; they now read 29.5 ps at
most, and the worst clock pin of those tops is 49.1 ps. The flat timing
check, which stands in for the clock limit, now reads every layout
extracted with the vias' resistance, as sign-off extracts it. In run 043,
from a clean clone, `make layout` built every level, and `signoff run
--release` gave `SIGNOFF PASS` at the partition and the three 900 MHz
four-reader tops (`reader`, `bourgeon_eq`, `bourgeon_eq_eco`,
`bourgeon_eq_pullin`) against the figures of `runs/signoff.csv`. The 1 GHz
grade's two levels and the derivative came out with the DEF and netlists
of release 1.7, so their release runs of run 042 stand. Every project check
of `make signoff` passed, on a second build with the same DEFs, and `make
handoff` wrote and read back every hand-off view of the signed-off build
(run record 043).

The block's releases build on each other. Release 1.2 is the four-reader
top with the table faces 40 um apart. Release 1.3 adds the acquisition rule
of specification 5.4 as a functional ECO on release 1.2's routed top
([doc/eco.rst](doc/eco.rst)), and release 1.4 bounds its forced acquisition
to the pull-in length of 2,048 cycles (specification 4.8) as a second ECO
on release 1.3's ([doc/eco_pullin.rst](doc/eco_pullin.rst)); their RTL,
model and bench changes are patches in `eco/` and `eco/pullin/`, applied
to a copy, and their layout stages are scripted on the routed databases.
Release 1.5 adds a 1 GHz speed grade of release 1.4's block
([doc/grade_1ghz.rst](doc/grade_1ghz.rst), specification section 14), laid
out anew in the same outlines with every pin at its 900 MHz place. Release
1.6 adds the two-reader derivative `bourgeon_eq_dual`
([doc/dual.rst](doc/dual.rst), specification section 15): the 900 MHz
partition placed twice under a top of its own with one 64x256 table macro
and 274 spare cells, in a die of 174.258 x 163.620 um; its RTL, model and
bench are patches in `dual/` on release 1.4's copy. Release 1.7 mends the
partition's delay update (specification, sections 4.3, 4.4 and 13.7) and
lays out every level again; release 1.8 moves the 900 MHz tops' clock drop
buffers.

One item stays open in `signoff/pending`, a fault of the sign-off command:
its electrical check does not hold clock pins to the grade's 50 ps clock
limit at SS (tried again in run 043 with a 20 ps limit on release 1.2's
top), so the flat timing check's clock-transition item stands in
(row `clock_transition_ss`). Release 1.3's own model check (`make
eco-check-vectors`) fails on its case `eco/window`, which release 1.4's
rule mends, so `make signoff` runs release 1.4's model check in its place.

RTL freeze was declared at commit 6b7b140; the changes after it are listed
in the specification, section 13. Releases 1.1 (run 023), 1.2 (run 026),
1.3 (run 029), 1.4 (run 032), 1.5 (run 037), 1.6 (run 040), 1.7 (run
042) and 1.8 (run 043) were signed off; release 1.0 (run 016) was not.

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
| 1.7 | Partition's delay update mended, every level laid out again | 84155b1 (layout), f3c8faf (sign-off and hand-off) | `v1.7`, the last commit of release 1.7's documents | run 042 (figures recorded in run 041) |
| 1.8 | 900 MHz tops' clock drop buffers on the H's bar | 5a02f75 | `v1.8`, the last commit of release 1.8's documents (its top settings differ from 5a02f75 in a comment, with equal DEFs and netlists in run 043) | run 043 (partition and 900 MHz tops; the 1 GHz grade and the derivative by run 042) |

## Targets and results

Each figure names its run. Run 043 is release 1.8's clean run: every
level was laid out from a clean clone, the partition and the three
four-reader tops signed off with the release bars against the figures of
`runs/signoff.csv`, and every project check ran. Flat timing figures from
run 043 on are read with the vias' resistance, as sign-off extracts the
layout. Earlier figures of the same targets are in the release notes and
the run records. Figures that involve the SRAM
macros rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, OCV and aging derate | >= 0 | partition +36.7 ps, top +105.6 ps (release 1.3: +134.5 ps, 1.2: +134.4 ps), flat +36.7 ps | 043 |
| Hold at SS and FF | >= 0 | partition +32.2 / +10.1 ps, top +21.9 / +7.5 ps (releases 1.2 and 1.3: +7.6 ps at FF), flat +21.9 / +7.5 ps | 043 |
| Error broadcast and branch sums at SS | >= 0 | worst +366.3 ps (reader 0's error broadcast), flat timing | 043 |
| clk_seq, 400 MHz | >= 0 | included in the top's func slack, crossings bounded | 043 |
| Scan shift at 100 MHz | >= 0 | setup +8.93 ns (partition), +362 ps (top); every chain shifts, 0 wrong bits | 043 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints, sdc check passes | 043 |
| Port budgets | ADC 555, eq 445, dec 445, seq 1,125 ps | sdc check passes | 043 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes at every level; clock: worst clock pin 49.1 ps at every four-reader top (`clkbuf_leaf_33_clk_core/A`, flat timing with the vias' resistance); the clock drop buffers' inputs 29.5 ps at most | 043 |
| Clock pins of release 1.4's top | <= release 1.2's worst in the same build (47.3 ps in runs 026-040, 49.0 ps in runs 041 and 042) | 49.1 ps at `clkbuf_leaf_33_clk_core/A`, release 1.2's own pin (limit 49.1 ps) | 043 |
| Clock trunk layers | M6-M7 top, M5-M6 partition | pass at both levels and at every four-reader top: no trunk net below its layers | 043 |
| SLVT share | <= 32% | partition 5.82%, top 3.62%, all 5.42% (release 1.4: all 5.43%) | 043 |
| Partition utilization | 52% +- 2 | 51.9% routed | 043 |
| Channels between partitions | <= 10 um | 9.77 um (outline and places as release 1.2's) | 043 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | routing check passes at every level | 043 |
| Static IR drop | 0.8% partition, 1.7% top | 0.41% (estimate), 1.19% (estimate) | 043 |
| Power, sign-off workload | release 1.4 within 0.5% of release 1.3 | top 148.40 mW (+0.02% on 148.37 mW), partition 31.55 mW | 043 |
| ECO of release 1.4: cells added, moved, removed | at most 98, 0, 77 (ECO plan) | 95, 0, 77 (release 1.3's rule gates) | 043 |
| ECO of release 1.4: nets rerouted | at most 312 (ECO plan) | 240 | 043 |
| Placed cells, top | 17,000 planned | 18,878 in release 1.4 (18,860 in 1.3, 18,767 in 1.2); by class in specification, section 11.4 (release 1.2, run 026) | 043 |
| Placed cells in all | about 125,000 (requirement); 104,500 planned for this design | 103,286 (4 x 21,102 + 18,878) | 043 |
| SRAM macros | 14 | 14 (8 x 32x46, 4 x 64x64, 2 x 64x256) | 043 |
| Elastic-buffer read data to eq_data | <= 14 cycles | 13 cycles (specification, section 9), compared bit for bit with the model | bench |
| Throughput | 2 samples a clock (1.8 GS/s) | `FIGURE eq_samples_per_cycle 2.0` | bench, workload run |
| Bench, mutants, coverage | 90% lines and branches | 12 runs pass at each top; release 1.4's top mutants 96.7% / 80%, lines 98.5%, branches 98.0% | 043 |
| Delay update at the ends of `D`'s range | specification 4.3, 4.4 | `make phase-check`: 40,199 cycles, `D` at 511, 510 and -512, clamped at both ends, no mismatch; the old update fails || 043 |
| Pull-in of a half-bit step (model) | within 0.05 bits in 2,048 cycles with margin 1.5 | slowest 1,091 cycles (DEC_LATENCY 49), 659 (20); case pullin/step 0.000 bits left | model |
| Error rms, window's 20,000-cycle sector (model) | < 6.0 | 5.22 (release 1.3: 6.61) | model |
| DRC, LVS, router violations | none | pass, 0 | 043 |

### 1 GHz grade (release 1.5)

The grade's configurations are `reader_1ghz` and `bourgeon_eq_1ghz`, with
the locked limits of the grade; its plan is
[doc/grade_1ghz.rst](doc/grade_1ghz.rst). Figures of the macros' paths,
power and IR drop rest on typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 1.000 ns, OCV and aging derate | >= 0 | partition +30.0 ps, top +97.3 ps (042), flat +30.0 ps (043); TNS 0 | 042, 043 |
| Hold at SS and FF | >= 0 | partition +31.4 / +11.2 ps, top +23.1 / +8.3 ps (042), flat +17.2 / +8.3 ps (043) | 042, 043 |
| Port budgets | ADC 500, eq 400, dec 400, seq 1,125 ps; partition 550 ps | sdc check passes at both levels | 042 |
| Crossing bound | one core period, 1,000 ps | exceptions check, `max_delays_ns` 1 | 042 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes (042); clock: worst clock pin 48.8 ps at reader 2's clock drop buffer (flat timing with the vias' resistance, 043) | 042, 043 |
| Clock trunk layers | M6-M7 top, M5-M6 partition | pass at both levels: no trunk net below its layers | 042 |
| SLVT share | <= 32% | partition 13.48%, top 3.94%, all 11.76% | 042 |
| Partition utilization | 52% +- 2 | 53.3% routed | 042 |
| Static IR drop, scaled macro power | 0.8% partition, 1.7% top | 0.62% (estimate), 1.34% (estimate) | 042 |
| Power, sign-off workload | about 11% over the 900 MHz top from the clock | 167.09 mW, +12.6% on release 1.4's 148.39 mW (partition 35.55 mW, +12.7%) | 042 |
| Die areas | 7,266 and 70,150 um2 (same outlines) | 7,265.0 and 70,149.8 um2 | 042 |
| Throughput | `FIGURE eq_samples_per_cycle` >= 2.0 (2.0 GS/s) | 2.0 from the workload run on the RTL and both netlists | 042 |
| Equivalence of the routed netlists with the grade's RTL | proved | EQUIVALENT at both levels | 042 |
| Bench, mutants, coverage | release 1.4's bench, 90% lines and branches | 12 runs pass at each level; top mutants 96.7% / 80%, lines 98.6%, branches 98.2% | 042 |
| Scan shift | every chain | every chain of both levels shifts, 0 wrong bits | 042 |
| Pins and outlines | those of the 900 MHz grade | every pin of both levels at its 900 MHz place (443 and 179 pins, `make grade-pins`) | 042 |
| DRC, LVS, router violations | none | pass, 0 | 042 |

### Two-reader derivative (release 1.6)

The derivative's configuration is `bourgeon_eq_dual`, with the locked
limits of the derivative; its plan is [doc/dual.rst](doc/dual.rst) and its
function the specification, section 15. Each figure names its run. Figures of the table macro's paths, power and IR
drop rest on its typical-only view and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | release run: SIGNOFF PASS, 31 checks, release bars passed, record check against run 041's figures passed | 042 |
| clk_core setup at SS, OCV and aging derate | >= 0 | top +181.0 ps (042), flat +36.7 ps (043); TNS 0 | 042, 043 |
| Hold at SS and FF | >= 0 | top +19.8 / +7.3 ps (042), flat +19.8 / +6.8 ps (043) | 042, 043 |
| Branch sums and error broadcast across the hierarchy | >= 0 | setup +561.7 ps and more, hold +21.9 ps and more (flat timing items) | 043 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes (042); clock: worst clock pin 45.0 ps at reader 0's clock drop buffer (flat timing with the vias' resistance, 043) | 042, 043 |
| Clock trunk layers | M6-M7 | 145 trunk nets, none below M6 | 042 |
| SLVT share | <= 32% | top 2.62%, all 5.11% | 042 |
| Die area | <= 28,800 um2 | 28,512.1 um2 (174.258 x 163.620 um) | 042 |
| Channel, keep-out, pins, macro | plan, section 4 | 9.77 um; 17.43 um square north-west over reader 0; pins by side; table MY, flush north (floorplan check passes) | 042 |
| Routing layers | M1-M7, M8-M9 power | routing check passes | 042 |
| Static IR drop, 6 mW for the table | 1.7% top, 0.8% partition | top 0.96%, partition 0.41% in its own run (estimates) | 042 |
| Power, sign-off workload | by level | 75.22 mW: top 12.12 mW, each partition 31.55 mW (estimate) | 042 |
| Cells, top | 26,000 ceiling; 13,000 estimated | 12,026 placed, with the 274 spare cells; 9,065 synthesized | 042 |
| Throughput | `FIGURE eq_samples_per_cycle` >= 2.0 | 2.0 from the workload run on the RTL and both netlists | 042 |
| Bench, mutants, coverage | command's limits | 12 runs pass; mutants 100% / 85%; lines 98.5%, branches 97.7% | 042 |
| Scan shift | every chain | 12 chains, 0 wrong bits | 042 |
| Four-state reset check | no control output unknown | pass | 042 |
| Equivalence of the routed netlist with the RTL | proved | EQUIVALENT | 042 |
| DRC, LVS | none | pass | 042 |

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
level's own. Release 1.8's views were written by `make handoff` in run 043,
in the build that the release runs signed off: every built file that their
reports list among their inputs (GDS, DEF, netlists, abstract, Liberty) was
the same afterwards, by SHA-256, and excerpts are in
`runs/handoff_excerpts/043_*.txt`. The views of the 1 GHz grade and the
derivative have release 1.7's DEF and netlists (run 042's excerpts). `make layout`
and `make handoff` leave a GDS whose layout did not change as it is, so a
view that sign-off judged is not written again.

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
levels, runs the partition's delay update bench and sees its planted fault
fail (`make phase-check phase-check-bad`), applies the ECO's patches to a copy and runs the lock, design and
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
20 minutes (20 minutes alone in release 1.6, 38 beside the sign-off runs of run 041); `make signoff` runs them.

    make signoff

(with `SIGNOFF_FLAGS=--record` after a change that moves the recorded
figures) rebuilds every level from the committed files to GDS (`make layout`, with
the scripted timing ECO stage on each routed database, then the
acquisition-rule ECO on the routed top and the pull-in length ECO on that),
runs the sign-off command on the partition and the three tops in turn, then
lays out the 1 GHz grade anew in `build/grade_1ghz` (`make grade-layout`)
and signs off its partition and top, lays out the two-reader derivative's
top on the 900 MHz partition (`make dual-layout`) and signs it off, and
runs the project's own checks: the partition's delay update bench
(`make phase-check`), and on every top flat timing across the
hierarchy, clock layers, SLVT share, scan shift through every chain,
floorplan and scan targets as placed and as routed, four-state reset, and
on release 1.4's top the clock pins against release 1.2's worst), the equivalence tool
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
| `tb/` | Self-checking testbench; `tb/xcheck/`, `tb/scan/` and `tb/phase/` hold the benches of three own checks |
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
