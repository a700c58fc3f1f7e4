First top-level bench runs
==========================

Runs ``bench-1`` to ``bench-3``, 2026-12-22, the 12 runs of ``tb/orxeq_tb.sv`` under Verilator 5.046 against the full
RTL with three lanes.

bench-1: the first filter pass was one sample off
-------------------------------------------------

The first build of the whole design failed 11 of 12 runs. In the workload run every output pair differed and the job
took three iterations instead of two::

    ERROR at 66245000 ps: job 0 pair 0: tdata 0448f82d00000000 tuser 1 tlast 0, expected 044df82c00000000 1 0
    FIGURE align_cycles 71363

The residual of the first sweep, which uses the starting taps, was 67,629,198,484 against the model's 31,074,105,360.
A probe on the filter-sum output showed y_f(0) equal to z(1) where the starting taps should give z(0), while the
operand bus carried the window exactly as specified. The sequencer's starting taps put 1.0 in the lowest 32 bits of
the tap vector, which is h0, not the main tap h1. With the constant corrected, all 12 runs passed.

bench-2: the solver as the synthesis front end reads it
-------------------------------------------------------

``signoff run --only mutants`` first simulates the RTL as Yosys reads it, with no mutant on, and that failed every run
but ``crossings``::

    error run: with no mutant on, run test=workload of orxeq_tb does not pass on the RTL as Yosys reads it

We wrote the RTL out of Yosys after ``read_slang`` and ``proc`` with the names kept and probed the sequencer. After the
first solve the taps became 0x60 in h0 alone and the frequency step was zero, so the next residual rose and the job
ended as diverged with its starting parameters. The solver's unit bench on the same Yosys output failed with 219
mismatches: only the real part of tap 0 was ever written. The store used ``new_taps[32 * store_row +: 16]`` with a
register as the base, which the two readers sized differently. Each row now writes constant slices inside a loop, and
the solver's unit bench and all 12 runs pass on both readings of the RTL.

Results
-------

=============================  =====================  ======================
Figure                         bench-1 (first build)  bench-3 (commit 1beab9c)
=============================  =====================  ======================
runs passing                   1 of 12                12 of 12
``align_cycles``               71,363                 48,718
``output_cycles``              2,046                  2,046
runs passing, Yosys reading    not run                12 of 12
=============================  =====================  ======================

Not run here: gate-level simulation of the synthesized netlist, coverage, and the mutants themselves (CI runs them from
this commit on).
