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

`make signoff` from a clean clone of commit 071dca8 (run 020) gives
`SIGNOFF PASS reader` and `SIGNOFF PASS bourgeon_eq`, with the aging
derates and transition limits in force, and every project check but one
passes. The design is **not signed off**: that one check fails, and
`make signoff` therefore ends with an error.

- The partition's utilization is 47.5% routed against 52%. The outline
  stays as frozen, and run 012 removed about 6,900 buffers that the flow
  had placed without need, so the cells no longer fill it. Meeting the
  target needs a smaller partition outline, which would change the frozen
  outlines of both levels. CI's placed check prints this item as MISS,
  because it stands in `signoff/pending`, and `make signoff` fails on it.

The clock-layer report passes at both levels since run 018, in which the
trunk pins of different nets were placed apart and a last landing pass
clears the tracks over a pin. The open items, with their figures and
causes, are in `signoff/pending`. The sign-off command's electrical check
does not hold clock pins to the grade's 50 ps clock limit at SS (tried
again with its version 1.6d in run 017), so the flat timing check carries
a clock-transition item that stands in for it (row `clock_transition_ss`).

RTL freeze was declared at commit 6b7b140 with the partition at 80.082 by
99.360 um and the top at 353.970 by 198.180 um (1.786 to 1, 70,150 um2 of
die). The tap update changed after the freeze because of a failing test
(specification, section 13.1), and both levels were taken through layout
again in the frozen outlines.

Release 1.0 (tag `v1.0`, commit acb8838, run 016) was made from the layouts
of run 015, on which the top's clock-layer report still failed with 8 trunk
nets (2.34 um below M6). Its notes are in
[doc/release_notes.rst](doc/release_notes.rst), and the integration notes
give the figures of those layouts.

## Targets and results

Each figure names its run. Run 019 built both levels from a clean clone of
commit bf37871 with `make signoff`; the sign-off command then recorded the
top's figures (its cell area had fallen 4.3% below run 015's record), and
run 020 repeated `make signoff` from a clean clone with that record. The
project's own checks ran on the same layouts, which were bit-identical in
a second build. The later commits change documents and merge repeated code of
the landing step into procedures, after which both levels gave routed
DEFs, netlists and SPEF equal to run 020's. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, OCV and aging derate | >= 0 | partition +23.0 ps, top +73.7 ps, flat +16.4 ps | 019 |
| Hold at SS and FF | >= 0 | partition +30.4 / +11.2 ps, top +25.6 / +9.6 ps, flat +26.5 / +9.4 ps | 019 |
| clk_seq, 400 MHz | >= 0 | included in the top's func slack, crossings bounded | 019 |
| Scan shift at 100 MHz | >= 0 | setup +8.91 ns (partition), +367 ps (top); every chain shifts, 0 wrong bits | 019 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints, sdc check passes | 019 |
| Port budgets | ADC 555, eq 445, dec 445, seq 1,125 ps | sdc check passes; port skew 17.0 / 16.0 ps | 019 |
| Transition, SS | 90 ps data, 50 ps clock | data: electrical passes at both levels; clock: worst clock pin 45.8 ps (flat timing) | 019 |
| Clock trunk layers | M6-M7 top, M5-M6 partition | both pass: no trunk net below its layers | 019 |
| SLVT share | <= 32% | partition 8.8%, top 2.9%, all 7.6% | 019 |
| Partition utilization | 52% | **47.5%** in the frozen outline | 019 |
| Channels between partitions | <= 10 um | 9.77 um | 019 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | 019 |
| Static IR drop | 0.8% partition, 1.7% top | 0.47% (estimate), 1.53% (estimate) | 019 |
| Placed cells in all | about 125,000: partition 27,000 placed four times, top 17,000 | 107,403 (4 x 21,412 + 21,755), 14% below; by class in specification, section 11.4 | 019 |
| SRAM macros | 14 | 14 (8 x 32x46, 4 x 64x64, 2 x 64x256) | 019 |
| Elastic-buffer read data to eq_data | <= 14 cycles | 13 cycles (specification, section 9), compared bit for bit with the model | bench |
| Throughput | 2 samples a clock (1.8 GS/s) | `FIGURE eq_samples_per_cycle 2.0` | bench, workload run |
| Bench, mutants, coverage | 90% lines and branches | 12 runs pass; mutants 96.7% / 80% (top), 96.7% / 95% (partition); lines 97.8%, branches 97.1% (top) | 019 |
| DRC, LVS, router violations | none | pass, 0 | 019 |

## Hand-off views

`make handoff` runs the layout and then writes every view of each level
into `build/handoff/reader/` and `build/handoff/bourgeon_eq/`: GDS (the top
with the partitions merged) and DEF, abstract LEF, Liberty at slow, typical
and fast with the grade applied, the routed and the LVS netlists, SPEF, SDC
by mode with the grade script, timing reports of each level and flat
across the hierarchy, and the clock-layer report in full. What each view
holds and how a chip team uses it is in
[doc/integration.rst](doc/integration.rst), with the figures of run 020;
short excerpts of run 020's views, and of run 015's for release 1.0, are in
`runs/handoff_excerpts/`.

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
share, scan shift through every chain, floorplan targets, four-state reset).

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
