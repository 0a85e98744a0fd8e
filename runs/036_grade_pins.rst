.. ===========================================================================
.. 036_grade_pins.rst
.. Record of the 1 GHz grade with the 900 MHz grade's pins
.. ===========================================================================

=====================================================
Run 036: 1 GHz grade with the 900 MHz grade's pins
=====================================================

After run 035 the grade's pre-pin-placement hook places every pin of both
levels from the 900 MHz grade's pin placement (``flow/scripts/
grade_pins.tcl``). ``make grade-layout`` laid both levels out again:

.. code-block:: text

   Grade pins: 441 pins placed as in .../build/pnr/reader/results/asap7/reader/base/3_2_place_iop.tcl

The routed partition's mean register latency at SS became 223.1 ps (220.8
ps with its own pins), which the top's settings then took, and the top was
laid out with it. The grade's partition abstract equals run 032's byte for
byte, and ``make grade-pins`` found every pin of both levels at run 032's
place (443 and 179 pins; its bad input, one ADC pin moved by a track,
failed). The partition's flow slack before the routed-database repair rose
from +13.0 ps to +28.5 ps with the 900 MHz grade's pins, and neither
level's repair found anything to fix.

Both configurations were signed off whole with ``--record``, one at a
time, and the project's checks were run (``make grade-checks``, then
``make grade-pins``):

.. code-block:: text

   SIGNOFF PASS reader_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bourgeon_eq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

=============================== ================= ================= =================
Figure                          Partition         Top               Flat
=============================== ================= ================= =================
Setup, func at SS               +35.1 ps          +122.3 ps         +29.7 ps
Hold, func at SS / FF           +31.9 / +11.2 ps  +7.0 / +7.9 ps    +10.7 / +6.9 ps
Setup, shift at SS              +9,035 ps         +219.7 ps         +215.2 ps
Power, workload                 35.50 mW          166.79 mW
IR drop (estimate)              0.38%             1.33%
Utilization, routed             52.96%            52.01%
Placed cells                    22,034            18,547
Worst clock pin at SS                             49.4 ps (flat, ``clock_leaf_540761/A``)
Mutants, all / control          96.7% / 95%       96.7% / 80%
Lines, branches                 98.3%, 97.4%      98.2%, 97.6%
=============================== ================= ================= =================

Every project check passed: flat timing in all four sessions with its
clock-transition item, clock layers at both levels (the top's trunk on
M6-M7 with no wire below M6), SLVT share, every chain of both levels
shifted, the floorplan and scan targets as placed and as routed (routed
utilization 52.96%, projected from placement 53.64%), release 1.4's reset
check on the grade's copy, and the equivalence tool on both routed
netlists (EQUIVALENT). The top's worst clock pin, 49.4 ps at SS, is 0.6 ps
inside the 50 ps limit. The recorded rows of both configurations replace
run 034's in ``runs/signoff.csv``.

The grade's partition through placement with its early sign-off and lock
checks (``make ci-grade``) was also run in a clean clone of commit
c2b4c35, which placed the 900 MHz partition first and took its pins: the
early run gave SIGNOFF PARTIAL with every judged check passing.
