.. ===========================================================================
.. 030_clock_transition_retry.rst
.. Record of the third try of the clock-transition row
.. ===========================================================================

=================================================
Run 030: clock transition in the electrical check
=================================================

The pending row ``clock_transition_ss`` holds that the sign-off command's
electrical check judges clock pins at SS against the 90 ps data limit and
not against the grade's clock-path limit of 50 ps. It was tried again at
the start of release 1.4's work, with version 1.6d of the command, in the
way of run 017.

A scratch clone of commit 6c9defb was given a clock-path limit of 20 ps in
``constraints/grade.tcl`` (``set grade_clock_transition 20``) and read the
routed partition of run 029. The electrical check alone was run on it:

.. code-block:: text

   signoff run signoff/reader.toml --only electrical -v --out <scratch>

The constraints that the command read held the new limit:

.. code-block:: text

   set_max_transition -clock_path 0.020000 [get_clocks {clk_core}]

and the check passed every item, although the partition's clock pins
reach 43.6 ps at SS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 50 s
           pass slew/func/SS: 0 pins over; worst _25638_/B 0.08763 ns (at most 0.09)

The command still applies the data limit alone, so the row stays with its
reason starting with ``tool:``, and the clock-transition item of the flat
timing check stands in for it. The scratch clone was removed and nothing
of it was committed.
