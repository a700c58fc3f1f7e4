Sequencer mends and the rounding review
=======================================

Runs ``sequencer-1``, 2026-12-25, on commits ac485bf to 1f2d3c7. Three defects of ``orxeq_sequencer`` changed what
is seen at the ports, and a review of every narrowing in the RTL found one more floor, in the reciprocal. This record
gives the cause of each, the mend, the tests that show it, and the function runs on the mended RTL. The layout of the
mended RTL is recorded separately.

Defects and mends
-----------------

**TIMESTAMP and FRAME of the wrong capture (Q1).** The results loaded the stamp from ``pair_timestamp[job_pair]`` at
FINISH, but the pair is freed earlier, when pair 1023 enters the output FIFO, and a capture started into the freed
pair before FINISH reloads that pair's stamp bank. The job now copies the stamp into ``job_timestamp`` and
``job_frame`` (a gated bank of 39 flops, opened by ``take_pair``), and the results load from the copy.

**Results without DONE, and events cut by a reset (Q2).** ``results_load`` is registered from the next state, and
``u_results_gate`` opened on it alone with its reset input tied off. A core reset whose first edge ended FINISH
therefore loaded the results while the same edge cleared ``event_first``. The reset also cleared ``event_second``,
so an event raised at the edge before the reset lasted one ``clk`` cycle, and when it rose at a ``lite_clk`` edge no
``lite_clk`` edge saw it (DONE with new results, or OVERRUN lost). The gate now opens on ``results_load & rst_n``,
and ``event_second`` follows ``event_first`` in every cycle, so only the first stage is cleared by the reset. The
five events are the only pulses from the core to ``lite_clk``; the command toggle and the reset flags are levels.

**Peak search floored each correlation part (B7).** The metric took bits [31:16] of each 32-bit part, so a small
negative part read -1 and added 1 to its lag's metric, and weak captures moved the lag wrongly. Each part is now
rounded half to even and saturated to 16 bits (``round_part``), and so is the model's ``lag_metric``. The 20 locked
cases give the same vectors with the rounded metric.

**Reciprocal normalization.** A review of every narrowing in ``rtl/*.sv`` against the rule (each rounds half to even
and saturates) found the others rounding, or being addresses, views, exact comparisons or values shown to fit. The
reciprocal floored the squared gain (up to 2^31) to 23 bits, in the RTL and the model alike, so q could sit an LSB off the
rounded input's (g = 16384 + 6j gives 4,194,304 against 4,194,303). It now rounds half to even, and a carry to 2^23
gives n = 2^22 with the length one higher. Regenerating the 20 locked cases with the changed model gave byte-identical
files. The divergence test's floor(P/4) stays, because R > P + floor(P/4) is exactly R > 5P/4 for integers.

Tests
-----

==========================  =====================================================  ==================================
Bench                       Present RTL                                            Damaged or earlier RTL
==========================  =====================================================  ==================================
``make bench`` (locked)     16 of 16, 48,575 and 2,046 cycles                      not run
``make unit-sequencer``     9 of 9 cases: stamps 00001111/11 and 0/0; both reset   the sequencer of 982a035 and the
                            phases either keep the old results without DONE or     copy made by
                            give DONE with the new ones; OVERRUN 0x10 in both      ``sequencer_before.sed`` fail each
                            phases; the weak capture refines in place to 0.1707    group: 00002222/22, 4 of 6 reset
                            samples                                                cases, 1.1714 samples after two
                                                                                   lag moves
sequencer unit bench        pass at 3 and 4 lanes, with five jobs at the           floor, half-up and wrap copies each
                            rounding of a part                                     fail only their own jobs
``make unit-reciprocal``    4,194,304 swept and 35,926 listed inputs, 0            the floor normalization fails 92 of
                            mismatches, 282 of them at the rounding of n           the 282
``make unit-gating``        63 passed, 0 failed, with a check on the job stamp     each gate held open fails its check
                            gate
solver unit bench           366 solves pass on both readings                       not run
==========================  =====================================================  ==================================

The two reset phases in which the old sequencer passes are those in which it behaved, as the causes above predict.
The workload never resets the core at FINISH, so the reset term of the result gate is judged only by the cases at the
ports. CI on a clean clone of 294ea9b (``ci17``) passed, with coverage of 99.3% of the lines and 97.0% of the
branches and mutants 29 of 30 and 18 of 20. The survivors are the same three as before the mends (6, 106 and 110 in
``doc/test_plan.rst``).
