.. ===========================================================================
.. 017_clock_transition_retry.rst
.. Record of the second try of the clock-transition row
.. ===========================================================================

=================================================
Run 017: clock transition in the electrical check
=================================================

The pending row ``clock_transition_ss`` holds that the sign-off command's
electrical check judges clock pins at SS against the 90 ps data limit and
not against the grade's clock-path limit of 50 ps. It was tried again with
version 1.6d of the command.

The worst clock pin of the routed partition is near 44 ps at SS, so the
command would pass it under either limit. To see which limit it applies, a
scratch clone of commit 18a40d0 was given a clock-path limit of 20 ps in
``constraints/grade.tcl`` (``set grade_clock_transition 20``), and the
electrical check alone was run on the partition of run 016:

.. code-block:: text

   signoff run signoff/reader.toml --only electrical -v --out <scratch>

The constraints that the command read held the new limit:

.. code-block:: text

   set_max_transition 0.090000 [current_design]
   set_max_transition -clock_path 0.020000 [get_clocks {clk_core}]

and the check passed every item, with every clock pin of the tree's
buffers over 20 ps:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 35 s
           pass slew/func/SS: 0 pins over; worst _25993_/A 0.08676 ns (at most 0.09)

The command still applies the data limit alone, so the row stays, with its
reason starting with ``tool:``. The clock-transition item of the flat
timing check stands in for it, as before. The scratch clone was removed and
nothing of it was committed.
