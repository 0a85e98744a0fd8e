.. ===========================================================================
.. index.rst
.. List of the Bourgeon-EQ documents
.. ===========================================================================

=====================
Bourgeon-EQ documents
=====================

Bourgeon-EQ is the four-reader timing and gain aligner with joint equalizer
of the read channel. Its documents are listed in the table below.

====================== ======================== ========================================
Document               File                     Content
====================== ======================== ========================================
Specification          ``specification.rst``    Function, timing, resets, clocking,
                                                power and size of both levels.
Interface datasheet    ``interface.rst``        Ports, registers, the sequencer link,
                                                the outputs at reset and the outcome
                                                wherever requests meet on one resource.
Integration notes      ``integration.rst``      Delivered views, port budgets by edge,
                                                clocks, resets, scan, power, the monitor
                                                keep-out and the grade for the chip
                                                team.
Verification plan      ``verification.rst``     Reference model, case files and the
                                                bench runs with the findings that each
                                                covers.
ECO plan               ``eco.rst``              The acquisition-rule ECO of release
                                                1.3: patches, cells, layout stage,
                                                frozen table, goals and tests.
1 GHz grade plan       ``grade_1ghz.rst``       The 1 GHz speed grade of release 1.5:
                                                budget, path groups, fixes in order,
                                                goals, checks and risks.
Two-reader plan        ``dual.rst``             The two-reader derivative of release
                                                1.6: outline, places, trunk, grid,
                                                budgets, spare cells and cell estimate.
Design review          ``design_review.rst``    Faults found in the plan and the
                                                specification, with their fixes and the
                                                runs that cover them.
Release notes          ``release_notes.rst``    The release, the runs it rests on and
                                                the items that stay open.
====================== ======================== ========================================

The run records in ``runs/`` hold the record of each run that decided
something.
