.. ===========================================================================
.. 025_record.rst
.. Record of the recorded sign-off of release 1.2
.. ===========================================================================

=================================================
Run 025: release 1.2, both levels recorded
=================================================

The trial clone of run 024, at commit d561e70 (the kept top with the
hand-off DEF written from the final database), held the partition of run
023 and the top of trial T4. The landing step's change ran the
partition's ECO stage again, which gave a routed DEF and SPEF equal to run
023's. The partition's hand-off DEF was written by the new rule; the
top's was not written again, since make took it as newer than its
database, so it is the stock final DEF that release 1.1's rule copied,
without the keep-out's seven routing blockages (the same components, nets
and wires otherwise, by a plain diff against run 026's). Run 026 signed off the top with
them, with the same figures. The sign-off command ran with ``--record`` at
each level in turn, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/reader.toml --record --out build/so/reader
   SIGNOFF PASS reader: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   signoff run signoff/bourgeon_eq.toml --record --out build/so/bourgeon_eq
   SIGNOFF PASS bourgeon_eq: 30 passed; not applicable: frozen, antenna,
                rebuilt, record

The partition's 14 recorded figures are those of run 023. The top's that
changed are given in the table below; ``runs/signoff.csv`` holds them all
and was committed as 8c70e79, the release candidate.

=================== ============ ============
Figure (top)        Run 023      Run 025
=================== ============ ============
setup_slack_ns      0.049679     0.153545
hold_slack_ns       0.010946     0.007871
power_mw            148.885      148.766
synth_cells         11,701       11,455
cell_area_um2       3,174.5      2,935.74
wire_length_um      308,690      294,593
timed_endpoints     17,750       17,774
=================== ============ ============

The top's IR drop is 0.959% on VDD and 1.191% on VSS (estimates, limit
1.7%), with table B 42 um further west than in run 023. The power
group's parts put the top's own logic at 4.945 mW (clock 1.085,
sequential 2.060, combinational 1.800).

The open item ``clock_transition_ss`` was tried again on this top with a
copy of the constraints whose clock-path limit was 20 ps: the electrical
group still passed, its worst SS pin a data pin at 77.0 ps against 90 ps,
while the top's clock pins reach 47.3 ps. The row stays open.
