.. ===========================================================================
.. 027_simulation.rst
.. Record of the four-state bench runs and the package rename
.. ===========================================================================

=========================================
Run 027: make sim and the package rename
=========================================

``make sim`` runs the locked testbench in the four-state simulator. At
release 1.2 it stopped in compilation: the bench imports ``eq_pkg`` and
``bench_pkg`` with wildcards, both packages defined ``DEC_LATENCY_MAX``, and
a name that two wildcard imports give is ambiguous where it is used. The
sign-off command's two-state simulator let it pass, so the sign-off bench
never showed it.

Cause and fix
=============

The testbench is locked, so the RTL package's constant was renamed
``DEC_LATENCY_LIMIT`` (``rtl/eq_pkg.sv``, with the reason beside it;
``rtl/top/top_registers.sv`` and ``top_error.sv`` use it). Only the name
changed. Both levels were synthesized from commit 140e2e3 in a separate
work tree and from the renamed RTL, at four threads:

.. code-block:: text

   build/syn/reader/synth.v        6eac9371eccc7688...  both trees
   build/syn/bourgeon_eq/synth.v   3ba4f46694957043...  both trees

The netlists are equal byte for byte, which is stronger than a proof of
equivalence. The whole layout was then built from the netlists of 140e2e3
in that work tree with an empty build folder, and compared with the
renamed tree's build: both levels' delivered DEF, routed netlists and
routed SPEF are equal byte for byte, and the GDS files differ only in the
library and structure dates (their records compared with the dates
cleared). The ECO of release 1.3 therefore starts from release 1.2's
layout.

With the rename, the bench compiled and eleven of its twelve runs passed.
``test=resets`` failed:

.. code-block:: text

   BENCH FAIL core cycle 8887: unknown value on seq_out_data xxxx
   BENCH FAIL test=resets: 200 failed checks, 1 distinct

The run's random traffic reads a table word that was never written (zone
45, word 0). The table macro's model starts with unknown contents, and a
TABLE_READ returns a word whether or not it was written (specification
5.5), with the written flag in the header's ARG. The unknown bits reached
``seq_out_data``. The failure moved with the seed but was always such a
read; it is an unknown power-up value, not an RTL fault, and no document
defines the contents of an unwritten word. The simulator now starts that
model's array from random two-state bits, as a real macro holds defined
ones (``SIM_STATES`` in ``tools/flow.mk``); every other register and memory
starts unknown.

Result
======

.. code-block:: text

   pass  test=case,case=workload     ...  pass  test=sequencer
   SIM PASS: 12 runs                 (about 7 s)

``make sim`` runs every bench run of ``design.json`` and passes only when
each ends with ``BENCH PASS``, exits 0 and prints no ``BENCH FAIL``. Seen
failing: without ``SIM_STATES`` the resets run fails as above, and a run
list whose clock period did not reach the command line failed every run
("processes wake each other without end at time 0"). ``make sim`` now runs
in continuous integration.
