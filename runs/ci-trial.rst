CI trials in a clean checkout
=============================

Runs ``ci-trial-1`` and ``ci-trial-2``, 2026-12-22. ``bash .ci/run`` in a fresh clone with an empty HOME and no
``build`` link, so the script made its own build folder under /tmp.

ci-trial-1 (commit 3420c23) ran the function checks and the flow side by side under ``make -j 2``. The function side
passed, and the flow stopped after the floorplan step::

    make[3]: *** No rule to make target '.../base/2_1_floorplan.sdc', needed by '.../base/2_floorplan.sdc'.  Stop.

ORFS's own Makefile had inherited the two job slots, and its floorplan rule asked for a file that the step still
running writes as a side effect. The flow's make now always runs with one job (commit 9df8966), and the tools keep
their own thread count.

ci-trial-2 (commit 9df8966) passed end to end in 35 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff run --only lock,design,bench``
     - PARTIAL, every check passes
     - 1 min
   * - ``signoff run --only mutants``
     - PASS
     - 7 min, beside the flow
   * - synthesis to global placement, ``flow/ci_checks.tcl``
     - PASS
     - about 30 min
   * - ``signoff run --early`` on the global placement
     - PARTIAL: lock, placement, sdc, constrained and exceptions pass
     - 3 min
   * - ``make check-floorplan``
     - every item passes
     -
   * - ``make check-floorplan-bad``
     - the damaged copy fails on 3 items, as it must
     -

The 20-minute aim of CI is missed by the flow's synthesis (about 15 minutes) and global placement.

ci-trial-3 (commit 49b5243, the RTL of ``place-2`` with the final testbench) passed end to end in 32 minutes with the
same results: lock, design, bench and mutants pass, the flow checks pass on the global placement, ``signoff run
--early`` passes lock, placement, sdc, constrained and exceptions, and the damaged floorplan fails on 3 items.

ci-trial-4 (commit 7168cf6) ran the two halves of ``make ci`` one after the other in a fresh clone with an empty HOME,
because detailed routing of ``route-1`` held 10 threads and 38 GB at the time. ``make ci-layout NUM_CORES=4`` passed
in 28 min 34 s, with the flow now loading the SS and FF corners, and ``make ci-function`` (bench, coverage and
mutants) passed in about 8 minutes. Side by side at 8 threads, as CI runs them, the total was not measured.

ci-trial-5 (commit 05c34d4) ran ``bash .ci/run`` in a fresh clone with an empty HOME, with the parallel ABC mapping,
the fixed outline and the stamps in. It passed in 1,593 s (26.5 min). The machine was not idle: the clock tree and
global route of ``route-3`` (8 threads) ran beside it the whole time, so the figure is an upper bound, and CI alone
was not timed.

ci-trial-6 (commit b4c9374) ran ``bash .ci/run`` in a fresh clone, with an empty HOME and a
bare environment, after the four checks of the global placement were put side by side. It passed in 694 s
(11.6 min) while synthesis and placement of ``route-5`` (10 threads) ran beside it. Synthesis took 1 min 55 s and
global placement 5 min 50 s. The function side passed lock, design, bench, coverage and mutants (274 s), the flow
checks passed on the global placement, ``signoff run --early`` passed 5 groups, and the damaged floorplan failed as it
must. CI alone was not timed.

ci-trial-7 (commit fa5ce72) ran the same way on an idle machine and passed in 802 s (13.4 min), with the same
results.
