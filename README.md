# Bourgeon-EQ

Bourgeon-EQ is the four-reader timing and gain aligner with joint equalizer
of an HDD read channel. It takes the two-sample ADC streams of the four
readers of one head, removes up to 128 beats of downtrack skew in elastic
buffers, resamples and scales each reader under its own timing and gain
loops, equalizes the four together with one FIR branch per reader, and
delivers two equalized samples a clock (1.8 GS/s) to the detector, whose
decisions return to form the error for the loops and the sign-sign LMS tap
update. It is built on ASAP7 at 900 MHz at the long-life grade: four
hardened reader partitions and a top, with 14 SRAM macros.

![Routed top level with the ECO of release 1.3 (run 029)](runs/bourgeon_eq_eco_routed.png)

## Status

**Release 1.3 is signed off.** `make signoff` from a clean clone of commit
73a886c (run 029; the tag `v1.3` is on 157799a, which differs from it only
in `.ci/run`) builds release 1.2's layout and then the
acquisition-rule ECO on it, and gives `SIGNOFF PASS reader`,
`SIGNOFF PASS bourgeon_eq` (release 1.2's top) and
`SIGNOFF PASS bourgeon_eq_eco` (the ECO'd top), with the aging derates and
transition limits in force and every project check passing on both tops;
`signoff run --release` then passed on each configuration on the same
build. The notes are in [doc/release_notes.rst](doc/release_notes.rst).

Release 1.3 moves the whole-sector acquisition rule into the sequencer: the
first sector after a zone load and a sector after a gap of more than 2,500
cycles are acquired over their whole length, whatever `ACQ_LENGTH` holds
(specification, section 5.4). The change is a functional ECO on release
1.2's routed top ([doc/eco.rst](doc/eco.rst)): the frozen RTL, bench,
model and scripts stay as they are, the changes are patches in `eco/` that
`make` applies to a copy, and a scripted stage adds 91 cells beside the
sequencer without moving or removing any cell of release 1.2. `make sim`
runs the bench in the four-state simulator again (run 027).

Two items stay open in `signoff/pending`. One is a fault of the sign-off
command: its electrical check does not hold clock pins to the grade's 50 ps
clock limit at SS, so the flat timing check's clock-transition item stands
in (row `clock_transition_ss`). The other is the ECO's own model check:
under the rule the case `eco/window` acquires a sector of 20,000 cycles
whole with its frequency held, and its error rms is 6.61 against the
verification plan's 6.0 (row `eco_vectors_window`); the rule and the limit
stay. The release bars of the sign-off command passed with both open.

RTL freeze was declared at commit 6b7b140; the changes after it are listed
in the specification, section 13. Releases 1.1 (run 023) and 1.2 (run 026,
tag `v1.2`) were signed off; release 1.0 (run 016) was not. This checkout
holds no tags of 1.0 and 1.1.

## Targets and results

Each figure names its run. Runs 026 and 029 are clean `make signoff` runs
of releases 1.2 and 1.3; the ECO'd top's figures are those of run 029,
which equal run 028's recorded ones, and the partition's and release 1.2's
top's equal run 026's. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, OCV and aging derate | >= 0 | partition +35.2 ps, top +151.4 ps (release 1.2: +153.5 ps), flat +29.2 ps | 029 |
| Hold at SS and FF | >= 0 | partition +31.5 / +11.1 ps, top +24.2 / +7.9 ps, flat +23.5 / +8.1 ps | 029 |
| Error broadcast and branch sums at SS | >= 0 | worst +323.9 ps (reader 0's error broadcast, round the keep-out), flat timing | 029 |
| clk_seq, 400 MHz | >= 0 | included in the top's func slack, crossings bounded | 029 |
| Scan shift at 100 MHz | >= 0 | setup +8.92 ns (partition), +380 ps (top); every chain shifts, 0 wrong bits | 029 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints, sdc check passes | 029 |
| Port budgets | ADC 555, eq 445, dec 445, seq 1,125 ps | sdc check passes; port skew 18.0 ps | 029 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes at every level; clock: worst clock pin 49.5 ps (flat timing, a new flop of the ECO) | 029 |
| Clock trunk layers | M6-M7 top, M5-M6 partition | pass: no trunk net below its layers | 029 |
| SLVT share | <= 32% | partition 10.4%, top 2.3%, all 8.9% | 029 |
| Partition utilization | 52% +- 2 | 52.2% routed | 026 |
| Channels between partitions | <= 10 um | 9.77 um | 026 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | routing check passes at every level | 029 |
| Static IR drop | 0.8% partition, 1.7% top | 0.34% (estimate), 1.19% (estimate) | 029 |
| Power, sign-off workload | within 0.5% of release 1.2 | top 148.762 mW (148.766), partition 31.680 mW | 029 |
| ECO: cells added, moved, removed | at most 110, 0, 0 (ECO plan) | 91, 0, 0 | 029 |
| ECO: nets rerouted | at most 200 (ECO plan) | 143 | 029 |
| Placed cells, top | 17,000 planned | 18,525 with the ECO (18,434 in release 1.2); by class in specification, section 11.4 | 029 |
| Placed cells in all | about 125,000 (requirement); 104,500 planned for this design | 104,329 (4 x 21,451 + 18,525) | 029 |
| SRAM macros | 14 | 14 (8 x 32x46, 4 x 64x64, 2 x 64x256) | 029 |
| Elastic-buffer read data to eq_data | <= 14 cycles | 13 cycles (specification, section 9), compared bit for bit with the model | bench |
| Throughput | 2 samples a clock (1.8 GS/s) | `FIGURE eq_samples_per_cycle 2.0` | bench, workload run |
| Bench, mutants, coverage | 90% lines and branches | 12 runs pass at each top; ECO'd top mutants 96.7% / 80%, lines 98.0%, branches 97.4% | 029 |
| DRC, LVS, router violations | none | pass, 0 | 029 |

## Hand-off views

`make handoff` runs the layout and then writes every view of each level
into `build/handoff/reader/` and `build/handoff/bourgeon_eq/`, and the
ECO'd top's into `build/handoff/bourgeon_eq_eco/`: GDS (the top
with the partitions merged) and DEF, abstract LEF, Liberty at slow, typical
and fast with the grade applied, the routed and the LVS netlists, SPEF, SDC
by mode with the grade script, timing reports of each level and flat
across the hierarchy, and the clock-layer report in full. What each view
holds and how a chip team uses it is in
[doc/integration.rst](doc/integration.rst), with the figures of run 026;
the ECO'd top's sign-off excerpt of run 029 for release 1.3 and short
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
`make signoff` reads no open items and fails on every one. CI regenerates
the test cases and compares them with the committed ones,
runs every bench run in the four-state simulator (`make sim`), runs the
sign-off command's function checks (bench, mutants and coverage) at both
levels, applies the ECO's patches to a copy and runs the lock, design and
bench checks of its configuration, its four-state bench runs and its early
sign-off (`make ci-eco`), synthesizes both levels, takes the partition through
placement and checks it (floorplan and scan targets, constraints,
endpoints, macros, supplies, equivalence with the RTL), runs the early
sign-off at both levels and the four-state reset check.

    make signoff

rebuilds every level from the committed files to GDS (`make layout`, with
the scripted timing ECO stage on each routed database, then the
acquisition-rule ECO on the routed top), runs the sign-off command on the
partition, release 1.2's top and the ECO'd top in turn, and runs the
project's own checks on both tops (flat timing across the hierarchy, clock
layers, SLVT share, scan shift through every chain, floorplan and scan
targets of both levels as placed and as routed, four-state reset), the
equivalence tool on the ECO's routed netlist and the patched model's check
of the ECO's cases.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: `eq_pkg.sv`, `reader/`, `top/`, wrappers in `common/`, memory models in `macros/` |
| `tb/` | Self-checking testbench; `tb/xcheck/` and `tb/scan/` hold the benches of two own checks |
| `model/` | Reference model and the case generator |
| `tests/cases/` | Generated cases (see `tests/cases/README.rst`), release 1.3's in `tests/cases/eco/`; `tests/faults/` holds planted faults |
| `eco/` | The acquisition-rule ECO's patches to the RTL, model and bench, and the wrapper of its cells |
| `constraints/` | Constraints by level and mode, and the grade script |
| `flow/` | Layout settings and hooks by level, and the layout make rules |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the open items (`signoff/pending`) |
| `runs/` | Runs table, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the team's tools |
