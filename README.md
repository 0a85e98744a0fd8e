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

Both levels pass the sign-off command on their routed layouts with six FIR
taps: `SIGNOFF PASS reader` and `SIGNOFF PASS bourgeon_eq`, first in runs
008 and 009, then in run 010, where `make signoff` rebuilt both levels from
a clean checkout of commit 917ff16 to GDS and ran the command and the
project's own checks, with the aging derates and transition limits in
force. The design is **not yet signed off**: of the own checks, flat
timing, SLVT share, scan shift, the floorplan checks and the four-state
reset check pass, but the clock-layer report fails (short trunk segments
below their layers at both levels, see the table), so `make signoff` ends
with an error. Run 012 changed the scan order and the partition's placement
so that the layouts place 107,530 cells in place of 135,905; those layouts
are routed but have not been through `make signoff`. The open items, with
their figures, are in `signoff/pending`.

RTL freeze is declared at commit 6b7b140: the partition is 80.1 by 99.4 um
(core 75.8 by 95.0 um) and the top outline 354.0 by 198.2 um (1.786 to 1,
70,150 um2 of die). Later RTL changes need a reason from a report, a review
or a failing test. The tap update of the partition changed after the freeze
because of a failing test (specification, section 13.1), so both levels
must be taken through layout again.

The design is at full size with six FIR taps (`FIR_TAPS`), the accepted
value nearest the planned 125,000 placed cells whose equalizer meets the
test cases (specification, section 11.3).

## Targets and results

Each figure names its run. Runs 008 and 009 are the layouts of commit
86bf591, and run 010 rebuilt the same layouts, with the same figures, from
commit 917ff16. Figures that involve the SRAM macros rest on their typical-only
views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, OCV and aging derate | >= 0 | partition +26.5 ps, top +71.0 ps, flat +22.3 ps | 008, 009, flat timing |
| Hold at SS and FF | >= 0 | partition +29.4 / +10.3 ps, top +24.6 / +8.6 ps, flat +24.7 / +8.8 ps | 008, 009, flat timing |
| clk_seq, 400 MHz | >= 0 | included in the top's func slack (+71.0 ps), crossings bounded at 1,111 ps | 009 |
| Scan shift at 100 MHz | >= 0 | setup +8.92 ns (partition), +332 ps (top); hold as func | 008, 009 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints, sdc check passes | 008, 009 |
| Port budgets | ADC 555, eq 445, dec 445, seq 1,125 ps | sdc check passes; port skew 13.2 / 17.6 ps | 008, 009 |
| Transition, SS | 90 ps data, 50 ps clock | electrical passes at both levels; clock slew 26.9 / 26.8 ps | 008, 009 |
| Clock trunk layers | M6-M7 top, M5-M6 partition | **fails**: 1 partition trunk net with 0.20 um below M5; 22 top trunk nets with 3.47 um below M6 (at most 0.42 um each), all jogs beside pins past the landing allowance | clock-layer report on 011 |
| SLVT share | <= 32% | partition 9.3%, top 1.3%, all 8.0% | SLVT share on 008, 009 |
| Partition utilization | 52%, within 2 points | 51.9% | 008 |
| Channels between partitions | <= 10 um | 9.77 um | floorplan check on 009 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | 008, 009 |
| Static IR drop | 0.8% partition, 1.7% top | 0.38% (estimate), 1.55% (estimate) | 008, 009 |
| Placed cells in all | about 125,000: partition 27,000 placed four times, top 17,000 (specification, section 11.4) | 135,905 (4 x 28,338 + 22,553) in the signed-off layouts; 107,530 (4 x 21,499 + 21,534), routed, not yet signed off | 010, 012 |
| SRAM macros | 14 | 14 (8 x 32x46, 4 x 64x64, 2 x 64x256) | 009 |
| Elastic-buffer read data to eq_data | <= 14 cycles | 13 cycles (specification, section 9), compared bit for bit with the model | bench |
| Throughput | 2 samples a clock (1.8 GS/s) | `FIGURE eq_samples_per_cycle 2.0` | bench, workload run |
| Bench, mutants, coverage | 90% lines and branches | 11 runs pass; mutants 96.7% / 80% (top), 96.7% / 95% (partition); lines 97.8%, branches 97.1% (top) | 008, 009 |
| DRC, LVS, router violations | none | pass, 0 | 008, 009 |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, formats, timing, floorplan, clocking, power and grade |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, link packets, resets and shared resources |
| [doc/integration.rst](doc/integration.rst) | Notes for the chip team that receives the block |
| [doc/verification.rst](doc/verification.rst) | Verification plan, reference model and case files |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the runs that cover them |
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

It regenerates the test cases and compares them with the committed ones,
runs the sign-off command's function checks (bench, mutants and coverage)
at both levels, synthesizes both levels, takes the partition through
placement and checks it (floorplan and scan targets, constraints,
endpoints, macros, supplies, equivalence with the RTL), runs the early
sign-off at both levels and the four-state reset check.

    make signoff

rebuilds every level from the committed files to GDS (`make layout`, which
also writes the hand-off views into `build/handoff/LEVEL/`), runs the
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
