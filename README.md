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

![Routed top level](runs/bourgeon_eq_routed.png)

## Status

**The design is signed off.** `make signoff` from a clean clone of commit
8c70e79 (run 026, tag `v1.2`) gives `SIGNOFF PASS reader` and
`SIGNOFF PASS bourgeon_eq`, with the aging derates and transition limits
in force, and every project check passes; `signoff run --release` then
passed at both levels on the same build. Release 1.2's notes are in
[doc/release_notes.rst](doc/release_notes.rst). The commits after the tag
change documents, the open item's reason, and the top's placement hooks,
where one procedure now serves the two trees' repairs in place of two
copies of its loop; the top rebuilt after that change gives run 025's
layout again (run 026 record).

Release 1.2 recovers the top's area and power at their causes (run 024):
its placement keeps none of the buffering of timing-driven placement, hold
repair pads only the ends below the margin, the core reset and the wide
selects get placed trees, the two table macros face each other 40 um
apart, and the eq delay line stores its read distance, an RTL change after
the freeze with the same function at the ports (specification, section
13.3). The top places 18,434 cells in place of 22,867, against the plan's
17,000; what limits it is in the specification, section 11.4. The partition
and both outlines are those of release 1.1: the partition 80.082 by 90.720
um, sized so that its cells fill 52% of the core, and the top 353.970 by
198.180 um (1.786 to 1).

One item stays open in `signoff/pending`, a fault of the sign-off command:
its electrical check does not hold clock pins to the grade's 50 ps clock
limit at SS (tried again with its version 1.6d in runs 017, 021 and 025),
so the flat timing check carries a clock-transition item that stands in
for it (row `clock_transition_ss`). The release bars of the sign-off
command passed with it open.

RTL freeze was declared at commit 6b7b140. The tap update changed after
the freeze because of a failing test (specification, section 13.1), the
partition's outline because of a failing check (section 13.2), and the eq
delay line because of a timing report (section 13.3). Release 1.1 (run
023, commit 2dd6ae4) was signed off; release 1.0 (commit acb8838, run 016)
was not. This checkout holds no tags of those releases.

## Targets and results

Each figure names its run. Run 025 took both levels through sign-off and
recorded their figures in `runs/signoff.csv`; run 026 rebuilt both levels
from a clean clone of commit 8c70e79 with `make signoff`, with the same
figures. Figures that involve the SRAM macros rest on their typical-only
views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, OCV and aging derate | >= 0 | partition +35.2 ps, top +153.5 ps, flat +29.2 ps | 026 |
| Hold at SS and FF | >= 0 | partition +31.5 / +11.1 ps, top +24.2 / +7.9 ps, flat +23.4 / +8.1 ps | 026 |
| Error broadcast and branch sums at SS | >= 0 | worst +323.9 ps (reader 0's error broadcast, round the keep-out), flat timing | 026 |
| clk_seq, 400 MHz | >= 0 | included in the top's func slack, crossings bounded | 026 |
| Scan shift at 100 MHz | >= 0 | setup +8.92 ns (partition), +380 ps (top); every chain shifts, 0 wrong bits | 026 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints, sdc check passes | 026 |
| Port budgets | ADC 555, eq 445, dec 445, seq 1,125 ps | sdc check passes; port skew 12.9 / 17.9 ps | 026 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes at both levels; clock: worst clock pin 47.3 ps (flat timing) | 026 |
| Clock trunk layers | M6-M7 top, M5-M6 partition | both pass: no trunk net below its layers | 026 |
| SLVT share | <= 32% | partition 10.4%, top 2.3%, all 8.9% | 026 |
| Partition utilization | 52% +- 2 | 50.1% placed (52.7% projected), 52.2% routed | 026 |
| Channels between partitions | <= 10 um | 9.77 um | 026 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | 026 |
| Static IR drop | 0.8% partition, 1.7% top | 0.34% (estimate), 1.19% (estimate) | 026 |
| Power, sign-off workload | at or below release 1.1 | partition 31.680 mW (31.680), top 148.766 mW (148.885), the top's own logic 4.945 mW (5.064) | 026 |
| Placed cells, top | 17,000 planned | 18,434, 8.4% over (22,867 in release 1.1); by class in specification, section 11.4 | 026 |
| Placed cells in all | about 125,000 (requirement); 104,500 planned for this design | 104,238 (4 x 21,451 + 18,434) | 026 |
| SRAM macros | 14 | 14 (8 x 32x46, 4 x 64x64, 2 x 64x256) | 026 |
| Elastic-buffer read data to eq_data | <= 14 cycles | 13 cycles (specification, section 9), compared bit for bit with the model | bench |
| Throughput | 2 samples a clock (1.8 GS/s) | `FIGURE eq_samples_per_cycle 2.0` | bench, workload run |
| Bench, mutants, coverage | 90% lines and branches | 12 runs pass; mutants 96.7% / 80% (top), 96.7% / 95% (partition); lines 97.8%, branches 97.1% (top) | 026 |
| DRC, LVS, router violations | none | pass, 0 | 026 |

## Hand-off views

`make handoff` runs the layout and then writes every view of each level
into `build/handoff/reader/` and `build/handoff/bourgeon_eq/`: GDS (the top
with the partitions merged) and DEF, abstract LEF, Liberty at slow, typical
and fast with the grade applied, the routed and the LVS netlists, SPEF, SDC
by mode with the grade script, timing reports of each level and flat
across the hierarchy, and the clock-layer report in full. What each view
holds and how a chip team uses it is in
[doc/integration.rst](doc/integration.rst), with the figures of run 026;
short excerpts of run 026's views for release 1.2, of run 023's for 1.1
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
runs the sign-off command's function checks (bench, mutants and coverage)
at both levels, synthesizes both levels, takes the partition through
placement and checks it (floorplan and scan targets, constraints,
endpoints, macros, supplies, equivalence with the RTL), runs the early
sign-off at both levels and the four-state reset check.

    make signoff

rebuilds every level from the committed files to GDS (`make layout`, with
the scripted ECO stage on the routed database), runs the
sign-off command at the partition and then at the top, and runs the
project's own checks (flat timing across the hierarchy, clock layers, SLVT
share, scan shift through every chain, floorplan and scan targets of both
levels as placed and as routed, four-state reset).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: `eq_pkg.sv`, `reader/`, `top/`, wrappers in `common/`, memory models in `macros/` |
| `tb/` | Self-checking testbench; `tb/xcheck/` and `tb/scan/` hold the benches of two own checks |
| `model/` | Reference model and the case generator |
| `tests/cases/` | Generated cases (see `tests/cases/README.rst`); `tests/faults/` holds planted faults |
| `constraints/` | Constraints by level and mode, and the grade script |
| `flow/` | Layout settings and hooks by level, and the layout make rules |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the open items (`signoff/pending`) |
| `runs/` | Runs table, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the team's tools |
