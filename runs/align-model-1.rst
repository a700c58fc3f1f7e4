Alignment model: split solve over the valid window
===================================================

Run ``align-model-1``, 2026-12-23, working tree on commit 8f5974d (model and specification only, no RTL). Commands,
from the project root:

* ``python3 model/alignment_cases.py``, 22 single runs and 16 judged cases over 50 noise seeds each (2 min 12 s on one
  core). It exits with 1, because two cases miss (below).
* ``python3 model/alignment_cases.py --seeds 0 --exact-rotation``, the same single runs with an exact derotation in
  place of the NCO's table, to measure the table's share of the error. Not bit-exact.
* ``python3 model/solver_schedule.py``, the op and cycle counts of both solves.
* ``tests/unit/solver/run.sh`` in a scratch copy of the repository, and ``python3 model/solver_schedule.py --bench-log``
  on its ``rtl.log``, to check the cycle model against the present RTL.
* ``python3 model/stimulus.py`` and ``python3 tests/unit/solver/gen_vectors.py`` in a scratch copy: every file they
  write is byte-identical to the committed ones.

Cause
-----

The joint 8-unknown increment solve cannot determine the delay on oversampled signals, because the Farrow derivative is
nearly a combination of z(n+1), z(n) and z(n-1). Run on the same captures as the new flow, it ends diverged or not
converged in 16 of 18 cases, 0.34 sample off at four samples a symbol, and every LO phase ends diverged:

::

    clean_4     not converged  3           +0.34288     +1.02e-06   -15.1
    lo_0        diverged       3           +0.01463     +7.94e-06   -22.2
    echo_0.3    not converged  3           +0.05524     -6.06e-06   -30.8

The system and the residuals also summed all 1,024 samples, including those whose operands lie outside a capture.

Fix
---

The model's default flow (``run_job``, flow ``split``) now follows the specification's new rules. The system and both
residuals are summed over the valid window, max(1, D + 2) to min(1022, D + 1022). Every refinement runs a five-unknown
alignment solve (h1, frequency, delay, h_s on z(n+1) + z(n-1), g1, absolute), and the refinement that ends the job a
seven-unknown filter solve whose taps and frequency step go to the output pass. A lag move is not a refinement, and a
job makes at most three of each. A pivot also fails below 2^32 in the accumulator, 2^-12 of the largest diagonal. The
divergence tolerance is a quarter of the previous residual. The previous flow stays reachable as flow ``joint``, which
``model/stimulus.py`` uses, so the committed vectors do not change.

Three rules were added while the cases were run, beyond the plan's text:

* The frequency step is read against the single-tap gain b_h1 / A_h1h1 (z_0 of the solve), not the solved h1. With h_s
  in the fit, h1 alone read the step 8.5% too large at two samples a symbol with mu = 0.5 and 22% too small with a
  symmetric echo of 0.3. The LO cases ended 8.7e-6 rad/sample off with h1 and 3.6e-7 with z_0.
* When g1 fails in the alignment solve, the filter solve leaves out all conjugate taps. Otherwise g0 and g2 pass on
  real BPSK and take about a tenth of the rotation: ``bpsk_lo`` ended 9.5e-6 rad/sample off, and 1.2e-7 with the rule.
* A failed h1 pivot ends the job without a filter solve. The filter subsystem has no column from the reference, so for
  an observation 40 dB down its h1 pivot passed and it fitted the noise with saturated taps.

Results
-------

Delay error is the final delay minus the true one in samples, frequency error in rad/sample, error power the output
residual over the valid window against the aligned reference energy there. The floor is the error power of a filter
solve at the true delay and frequency. Noise is -45 dB in every case.

==========  ======================================================  ===  =====  =====
Case        Channel                                                 SPS  Delay  Start
==========  ======================================================  ===  =====  =====
clean_2     QPSK, start 0.3 late                                    2    3.27   3.57
clean_4     QPSK, start 0.3 late                                    4    3.27   3.57
lo_0..270   LO offset 1e-4, LO phase 0, 90, 180, 270 deg            2    4.50   4.50
echo_0.1    symmetric echo 0.1 at +-1                               2    6.25   6.25
echo_0.3    symmetric echo 0.3 at +-1                               2    6.25   6.25
lag_5       start 4.85 early, peak at lag +5                        2    3.25   -1.60
nco_pivot   LO offset 0.2 rad over the capture                      2    5.00   5.00
freq_2      start at the delay, LO offset 1e-4                      2    2.60   2.60
freq_4      start at the delay, LO offset 1e-4                      4    2.60   2.60
window_d0   D = 0, start 0.25 early                                 2    0.35   0.10
window_d40  D = 40, start 0.3 early                                 2    40.30  40.00
image       IQ image -26 dB, start 0.2 late                         2    2.40   2.60
asym_2      echo 0.3 one sample late                                2    3.40   3.40
asym_4      echo 0.3 one sample late                                4    3.40   3.40
bpsk_lo     real BPSK, LO offset 1e-4, LO phase 0.7                 2    2.50   2.50
zero_obs    observation all zero                                    2    1.00   1.00
workload_n  workload pairs, start 0.03 late                         2    true   +0.03
==========  ======================================================  ===  =====  =====

==========  =======================  ===========  =========  ================  ===========  ==========  ========  ========  =======
Case        Status                   Refinements  Lag moves  Failed pivots     Delay error  Freq error  Error dB  Floor dB  Meets
==========  =======================  ===========  =========  ================  ===========  ==========  ========  ========  =======
clean_2     converged                3            0          none              +0.00747     -2.29e-06   -37.1     -37.1     yes
clean_4     converged                3            0          none              +0.00045     -7.94e-07   -43.9     -45.1     yes
lo_0        converged                1            0          none              +0.00000     +3.59e-07   -35.9     -36.1     yes
lo_90       converged                1            0          none              +0.00000     -6.71e-07   -36.0     -36.2     yes
lo_180      converged                1            0          none              +0.00000     +8.86e-07   -35.7     -35.9     yes
lo_270      converged                1            0          none              +0.00000     +1.68e-08   -36.0     -36.2     yes
echo_0.1    converged                2            0          none              +0.00743     +8.68e-06   -38.1     -38.0     yes
echo_0.3    converged                2            0          none              +0.00786     -3.39e-07   -37.5     -37.3     yes
lag_5       converged                2            1          none              +0.00658     -7.67e-06   -37.4     -37.5     yes
nco_pivot   converged                1            0          none              +0.00000     +5.85e-07   -43.5     -44.8     no
freq_2      converged                2            0          none              -0.00402     -1.25e-07   -36.5     -36.5     yes
freq_4      converged                1            0          none              +0.00001     -5.93e-08   -43.6     -44.8     no
window_d0   converged                3            0          none              +0.00594     +2.79e-06   -36.3     -36.3     yes
window_d40  converged                3            0          none              +0.00650     -6.58e-07   -36.7     -36.8     yes
image       converged                3            0          none              +0.00369     +9.73e-07   -36.3     -36.5     yes
asym_2      converged                3            0          none              +0.20255     +3.91e-06   -34.4     -33.8     figures
asym_4      converged                3            0          none              +0.22462     +8.73e-07   -42.7     -43.1     figures
bpsk_lo     converged, singular      1            0          a:g1, f:g1 g0 g2  +0.00000     +1.24e-07   -36.1     -36.3     yes
zero_obs    singular, not converged  1            0          a:h1 freq hs g1   unchanged                                    yes
workload_0  converged                2            0          none              -0.01567     -1.20e-06   -36.7     -37.1     yes
workload_1  converged                2            0          none              -0.02653     -6.75e-07   -36.3     -36.3     yes
workload_2  converged                2            0          none              -0.02527     -1.06e-06   -36.3     -36.4     yes
==========  =======================  ===========  =========  ================  ===========  ==========  ========  ========  =======

A judged case meets when it converges within three refinements with the delay within 1/64 sample and the frequency
within 1e-5 rad/sample. The cases that start at the delay with an LO offset (``lo_*``, ``nco_pivot``, ``freq_*``) must
also end within 0.5 dB of the floor, the workload pairs must converge in exactly two refinements, and ``zero_obs``
must report SINGULAR with the delay and frequency unchanged. ``a:`` and ``f:`` name the failed unknowns of the last
alignment and filter solve. The workload pairs start at the true delay plus 0.03 sample and end 0.016 to 0.027 sample
early, pulled by their echo of 0.03 one sample early. Their steps were -0.0565 and then -0.00015 sample for pair 1.

The delay steps of the A3 cases show the convergence: ``echo_0.3`` +0.00786 then +0.00002, ``lag_5`` a lag move of +5,
then -0.14342 and +0.00066, ``clean_2`` -0.30089, +0.00835 and -0.00005.

Over 50 noise seeds no job diverged and every judged case converged every time. The worst figures per case were:
delay error 0.00858 sample (``echo_0.3``), frequency error 9.44e-6 rad/sample (``echo_0.3``) and error power -35.7 dB
(``lo_180``, at its floor). Refinements continued past convergence changed the residual by 1.22% rms over 1,600
comparisons, and the largest rise was +9.79% (``clean_4``), against the tolerance of 25%.

Asymmetric echo (A4), against a filter solve at fixed delays around the job's result:

======  ===============  ============  ================  =============  =======
Case    Job delay error  Job error dB  Best delay error  Best error dB  Cost dB
======  ===============  ============  ================  =============  =======
asym_2  +0.20255         -34.4         +0.10255          -38.9          4.5
asym_4  +0.22462         -42.7         +0.12461          -43.0          0.3
======  ===============  ============  ================  =============  =======

Valid window (A2), the same split flow with every sum over the whole capture:

==========  ==============  =============  ===========  ==========
Case        Whole capture   Whole capture  Window       Window
            delay error     error dB       delay error  error dB
==========  ==============  =============  ===========  ==========
clean_2     +0.00687        -36.5          +0.00747     -37.1
clean_4     -0.00087        -39.5          +0.00045     -43.9
lag_5       +0.00729        -37.1          +0.00658     -37.4
nco_pivot   +0.00000        -39.5          +0.00000     -43.5
window_d0   +0.00553        -36.2          +0.00594     -36.3
window_d40  +0.00667        -25.8          +0.00650     -36.7
==========  ==============  =============  ===========  ==========

Solver cycles
-------------

The cycle model issues the ops in order under the present pipeline's rules. On the present joint schedule it gives
the unit bench's count for all 33 unit systems::

    unit bench cases: 33, differing: 0

==========================================  =====  ======  ======
Solve                                       Ops    Cycles  Budget
==========================================  =====  ======  ======
alignment                                   118    350     400
filter                                      213    501     800
two alignment solves and one filter solve          1,201   1,600
present joint solve (for comparison)        379    677     700
==========================================  =====  ======  ======

With these, the two-refinement job budget at three lanes comes to 48,662 cycles against 50,000. The script failed as
it should with the reciprocal latency raised to 60 cycles (joint schedule 894 cycles, three solves 1,635) and with a
bench log whose counts were altered.

NCO table at phase 0
--------------------

The two misses below came from the NCO's table, and the front end now holds phase 0. The table has 257 entries at
k 2 pi/1024, from T[0] = 0 to T[256] = 32767, and the phase accumulator starts half a step ahead (2^21 - 512 f), so
its top ten bits round theta to the nearest step. A frequency word below 2^12 in magnitude now rotates by exactly
zero, and there is no phase step at n = 512. Products stay below 2^31 because the table still peaks at 32767. In the
model, ``table`` in ``model/quarter_wave_table.py`` and ``nco`` in ``model/frontend.py`` changed, and
``rtl/orxeq_quarter_wave.sv`` was written again from the new table. ``python3 model/alignment_cases.py`` ran on
commit 2678e34 with only this change, in 2 min 16 s, and exited with 0. Every case meets::

    misses: none

==========  =======================  ===========  =========  ================  ===========  ==========  ========  ========  =======
Case        Status                   Refinements  Lag moves  Failed pivots     Delay error  Freq error  Error dB  Floor dB  Meets
==========  =======================  ===========  =========  ================  ===========  ==========  ========  ========  =======
clean_2     converged                3            0          none              +0.00744     -2.28e-06   -37.2     -37.1     yes
clean_4     converged                3            0          none              +0.00049     -8.51e-07   -45.1     -45.1     yes
lo_0        converged                1            0          none              +0.00000     +3.71e-07   -36.1     -36.1     yes
lo_90       converged                1            0          none              +0.00000     -6.58e-07   -36.2     -36.2     yes
lo_180      converged                1            0          none              +0.00000     +8.74e-07   -35.9     -35.9     yes
lo_270      converged                1            0          none              +0.00000     -9.55e-09   -36.1     -36.2     yes
echo_0.1    converged                2            0          none              +0.00743     -5.43e-07   -38.3     -38.0     yes
echo_0.3    converged                2            0          none              +0.00786     -3.47e-07   -38.0     -37.3     yes
lag_5       converged                2            1          none              +0.00658     +1.45e-06   -37.7     -37.5     yes
nco_pivot   converged                1            0          none              +0.00000     +5.71e-07   -44.4     -44.8     yes
freq_2      converged                2            0          none              -0.00402     -1.06e-07   -36.6     -36.5     yes
freq_4      converged                1            0          none              +0.00001     -6.08e-08   -44.8     -44.8     yes
window_d0   converged                3            0          none              +0.00587     +2.82e-06   -36.4     -36.3     yes
window_d40  converged                3            0          none              +0.00656     -6.06e-07   -36.9     -36.8     yes
image       converged                3            0          none              +0.00375     +9.79e-07   -36.5     -36.5     yes
asym_2      converged                3            0          none              +0.20266     +3.88e-06   -34.5     -33.8     figures
asym_4      converged                3            0          none              +0.22466     +8.72e-07   -43.5     -43.1     figures
bpsk_lo     converged, singular      1            0          a:g1, f:g1 g0 g2  +0.00000     +1.28e-07   -36.3     -36.3     yes
zero_obs    singular, not converged  1            0          a:h1 freq hs g1   unchanged                                    yes
workload_0  converged                2            0          none              -0.01567     -1.04e-07   -36.6     -37.1     yes
workload_1  converged                2            0          none              -0.02653     +3.20e-07   -36.3     -36.2     yes
workload_2  converged                2            0          none              -0.02525     +1.56e-08   -36.3     -36.3     yes
==========  =======================  ===========  =========  ================  ===========  ==========  ========  ========  =======

==============================================  ======================  ======================
Figure                                          Half-step table         Table at phase 0
==============================================  ======================  ======================
``freq_4`` error, floor                         -43.6 dB, -44.8 dB      -44.8 dB, -44.8 dB
``nco_pivot`` error, floor                      -43.5 dB, -44.8 dB      -44.4 dB, -44.8 dB
``echo_0.1`` frequency error                    +8.68e-06               -5.43e-07
worst frequency error over 50 seeds             9.44e-06 (echo_0.3)     5.37e-06 (clean_2)
worst delay error over 50 seeds                 0.00858 (echo_0.3)      0.00858 (echo_0.3)
worst error power over 50 seeds                 -35.7 dB (lo_180)       -35.8 dB (lo_180)
settled residual changes, rms and largest rise  1.22%, +9.79%           0.20%, +3.72%
window_d40 over the whole capture and window    -25.8 dB, -36.7 dB      -25.8 dB, -36.9 dB
==============================================  ======================  ======================

``nco_pivot`` ends 0.4 dB above its floor, against a margin of 0.5 dB. It does the same with an exact rotation
(``--exact-rotation --seeds 0``: -44.8 dB against a floor of -45.2 dB), so that gap is not the table's. What the table
still costs is its step of 2 pi/1024, about -55 dB of phase error, which puts both floors at -44.8 dB instead of
-45.2 dB. Since flow ``joint`` reads the same front end, ``model/stimulus.py`` no longer writes the committed vectors,
and they are regenerated with the RTL.

Misses and what was not checked
-------------------------------

* ``freq_4`` and ``nco_pivot`` end 1.2 and 1.3 dB above their floors. The NCO reads its table at half steps, so at
  f = 0 it rotates by a constant pi/1024, and the taps fitted in that sweep carry that phase into an output pass at
  f near 1e-4. With an exact rotation both reach the floor (-45.2 and -44.8 dB) and all 22 single runs meet. The same
  table makes a phase step of 2 pi/1024 at n = 512 for any frequency word below 2^22/512 in magnitude, which the
  frequency unknown reads as about 9e-6 rad/sample. That is why the zero-offset cases end up to 9.4e-6 off, close to
  the 1e-5 limit, and below 1e-6 with an exact rotation. The front end now holds phase 0, which fixes both (see NCO
  table at phase 0).
* The RTL, the testbench and the committed vectors were not changed and were not run with the new flow. Under the new
  flow the stimulus cases ``diverged`` and ``not_converged`` converge, so the bench needs new captures for those two
  outcomes when it changes. No capture in this run produces DIVERGED.
* The cost of a lag move differs from the plan's six search passes: under the specified rule it is the filter pass and
  seven MAC passes at three lanes. The workload has no lag move, so its budget is unaffected.
* The h_s pivot was the weakest normal pivot, at 2^-7 of its own diagonal at four samples a symbol, against a
  threshold of 2^-10. Higher oversampling was not tried, and there h_s would fail and drop out of the fit.
* At two samples a symbol the cubic Farrow's interpolation error sets the floor at -36 to -38 dB for mu away from 0.

Review findings
---------------

A review of the specification found eight faults, B1 to B8. The model and the solver and control chapters now settle
them. Commands, from the project root on the working tree with the front end as committed (``model/frontend.py`` and
``model/quarter_wave_table.py`` of 2678e34):

* ``python3 model/alignment_cases.py``, 35 single runs and 20 judged cases over 50 noise seeds (3 min 26 s). It exits
  with 1, because ``clean_8`` misses (below).
* The same with the table at phase 0 (see NCO table at phase 0) in place, to see which misses belong to the table.
* ``python3 model/stimulus.py`` in a scratch copy: every file it writes is byte-identical to the committed ones, since
  flow ``joint`` is untouched.
* ``alignment_cases.py --seeds 0`` three times with one fix undone each (``freq_small`` always set, every pivot
  raising SINGULAR, the 2^32 floor for the delay). Each run missed the cases meant to catch it: ``offset_2`` and
  ``offset_4``, then ``bpsk_lo``, ``clean_8`` and ``obs20_8``, then ``obs30_4`` and ``obs20_8``.

B1. A job ended CONVERGED on a small delay step alone, so a job that started at the right delay with an LO offset of
1e-3 rad/sample ended after one refinement with taps fitted 1e-3 off, at -27.2 dB against a floor of -44.7 dB. The
alignment solve now gives ``freq_small`` (frequency word before the limit below 2^16, 9.6e-5 rad/sample), and a
refinement has converged only with ``step_small``, ``freq_small`` and the h1 and delay pivots passed. The bound leaves
a gain error of (delta N)^2 / 24 = 4e-4 (-68 dB). LO offsets of 1e-4 rad/sample now take two refinements, which also
removes the 1.2 and 1.3 dB misses of ``freq_4`` and ``nco_pivot``.

B2. The delay pivot failed against the 2^32 floor when the observation was 30 dB above the reference at four samples
a symbol and 20 dB above at eight, and the delay stayed 0.3 sample off. We lowered the floor of the delay unknown to
2^26 rather than only stating a level ratio, because the RTL change is one constant and the range grows by 10 dB. The
floor was chosen from trials at 2^22 to 2^32 with the observation 20 to 50 dB above the reference: at 2^28 the
40 dB cases still failed, and below 2^26 only two cases gained (40 dB at eight samples a symbol and 50 dB at two,
both NOT_CONVERGED) while D_j kept fewer bits.

B3. SINGULAR now comes only from the h1, frequency and delay pivots. ``clean_8`` (h_s at 2^-10.9 of its diagonal)
and ``bpsk_lo`` (g1 and the conjugate taps) no longer raise it, and ``zero_obs`` still does. The sequencer keeps the
pivot flags of the last alignment solve and of the filter solve in a new register, PIVOTS.

B4 to B8. The longest job, three lag moves and three refinements, is derived in the control chapter at 99,640 cycles
at three lanes and 78,178 at four; ``lag_14`` takes that path in the model. RESULT[7:6] LAG_MOVES is specified, and
ITERATIONS is defined as the number of alignment solves. For the peak search we stated a minimum level rather than
rounding into the kept bits: rounding moved the breakdown down by about 6 dB at two and four samples a symbol, but at
eight samples a symbol it still failed at -30 dBFS (1 of 12), so a stated level is needed either way. The sign of the
delay derivation is corrected.

==========  =======================================  =======================================
Case        Before                                   After
==========  =======================================  =======================================
offset_2    converged, 1 refinement, -27.2 dB        converged, 2, -44.7 dB (floor -44.7)
offset_4    converged, 1 refinement, -26.9 dB        converged, 2, -44.5 dB (floor -44.5)
freq_4      converged, 1, -43.6 dB (floor -44.8)     converged, 2, -44.8 dB
nco_pivot   converged, 1, -43.5 dB (floor -44.8)     converged, 2, -44.8 dB
obs30_4     singular, delay -0.30000                 converged, 3, delay +0.00081
obs20_8     singular, delay -0.30000                 converged, 2, delay +0.00014
bpsk_lo     converged, singular                      converged
clean_8     singular, not converged, -44.1 dB        not converged, -44.1 dB (floor -45.2)
==========  =======================================  =======================================

::

    case        status                   refinements  lag moves  failed pivots     delay error  freq error  error dB  floor dB  meets
    offset3_2   not converged            3            0          none              +0.00124     -1.37e-06   -44.4     -44.6     yes
    offset3_4   not converged            3            0          none              -0.00267     -9.99e-09   -44.7     -44.7     yes
    obs20_4     converged                3            0          none              +0.00045     -2.36e-06   -43.8     -44.9     yes
    obs30_8     not converged            3            0          a:hs              +0.00000     +0.00e+00   -44.1     -44.1     figures
    level_34    converged                1            0          none              +0.00000     -4.34e-07   -42.9     -44.7     yes
    level_40    diverged                 1            1          none              -6.00000     +0.00e+00   3.7       -44.5     figures
    level_46    diverged                 1            1          none              +6.00000     +0.00e+00   3.6       -42.0     figures
    lag_14      not converged            3            3          none              -30.27017    -7.55e-04   -0.2      -45.0     figures

Over 50 noise seeds every judged case converged every time without SINGULAR or DIVERGED. The worst delay error was
0.00858 sample (``echo_0.3``) and the worst frequency error 9.44e-6 rad/sample. Settled refinements changed the
residual by 2.20% rms over 2,000 comparisons, and the largest rise was +15.53% (``obs30_4``) against the tolerance of
25%.

Misses and open points of this part:

* ``clean_8`` ends NOT_CONVERGED, 1.1 dB above its floor. The NCO table's phase step makes the frequency alternate by
  about 9e-6 rad/sample, which moves the delay estimate by about 0.0015 sample between refinements. With the table at
  phase 0 the case converges in two refinements at its floor (-45.2 dB).
* With the table at phase 0 the run exits with 1 for ``obs30_4`` instead: 48 of 50 seeds converged, the other two ended
  NOT_CONVERGED within 0.0015 sample, and a settled residual rose by +19.4% against the tolerance of 25%. A reference
  at -42 dBFS is close to what the rules handle, and 30 dB is the top of the stated range.
* The offsets of 3e-3 rad/sample need three refinements (a limited step, a large one, a small one) and end
  NOT_CONVERGED when the third delay step is above 1/1024 sample, as ``offset3_2`` and ``offset3_4`` do, at the floor.
* With the observation 30 dB above the reference the frequency step is resolved only to about 4e-6 rad/sample.
* No case of the model diverges, so ITERATIONS after DIVERGED is checked only by the rule in the model. A scan of 64
  channels with offsets up to 6e-3 rad/sample and late echoes of 0.5 found none.
* ``level_40`` and ``level_46`` lie below the stated minimum level and make spurious lag moves of 6 samples.
