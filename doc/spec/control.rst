Sequencer and job control
-------------------------

The sequencer (``orxeq_sequencer``) owns the two capture pairs and runs one job at a time on a full pair. A job is a
series of sweeps with fixed parameters, each followed either by an integer delay move or by a solve, and it ends with an
output pass. The sequencer issues every pass to the front end, counts what the dump writes, searches u_corr for the
correlation peak while the system passes run, starts the solver, applies the updates and reports the results and
events to the register block.

Capture requests and pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture request is a change of the command toggle from the register block, or a clk cycle in which bit 0 of the sync
bus is 1 with SYNC_ARM set and, if FRAME_MATCH_EN is set, the frame index equal to FRAME_MATCH. The trigger is taken
from the first register stage of the sync bus. A request starts both captures if no capture runs and a pair is free,
and pair A is used when both are free. A pair is free when it is neither being filled nor full.

====================================================  ========================================================
Request                                               Outcome
====================================================  ========================================================
command or trigger, no capture running, a pair free   capture starts, the pair records timestamp and frame
                                                      (0 for a command)
command or trigger during a capture                   dropped, OVERRUN
command or trigger with both pairs full               dropped, OVERRUN
command and trigger in the same cycle                 the trigger starts the capture, the command is dropped
                                                      with OVERRUN
command toggled while either domain is in reset       no request (the core copy follows the toggle)
====================================================  ========================================================

A request seen in clk cycle t registers ``capture_start`` at the edge that ends t, and both ``tready`` outputs rise
right after the next edge. For a command, cycle t is the clk cycle that follows the ``lite_clk`` edge which flipped the
toggle. For a trigger, it is the cycle after the edge that loaded the bus into the first sync stage.

The pair becomes full in the cycle after both captures have reported done, in either order. When both pairs are full
and waiting, the one that became full first is the older. A waiting pair starts a job in the first cycle in which the
sequencer is idle, and that is the cycle in which ``STATUS.BUSY`` rises. The pair stays full during the job and is
freed when the output pass hands its last pair (n = 1023) to the output FIFO, so the next capture can start into it
while the last pairs of the frame are still leaving.

Sweep and pass schedule
~~~~~~~~~~~~~~~~~~~~~~~

A job starts with tau = DELAY_INIT, f = FREQ_INIT and the taps h1 = 1.0 (0x00004000), all others 0. Every sweep is
one filter pass followed by the MAC passes of the job table. In MAC pass p (from 1) lane k runs job (p-1) LANES + k,
and lanes past job 59 get the idle code 63. Filter and output passes carry the idle code in every lane, because the
lanes take their taps from the phase and lane number.

=====================  ==================  ==================  ========================================
Pass                   LANES = 3           LANES = 4           Jobs
=====================  ==================  ==================  ========================================
filter                 1, 2,048 cycles     1, 2,048 cycles     residual energy with the current taps
MAC, search            1 to 6              1 to 4              0 to 15 (with 16, 17 at 3 lanes)
MAC, system            6 to 20             5 to 15             16 to 59
output                 1, 2,048 cycles     1, 2,048 cycles     1,024 pairs to the output FIFO
=====================  ==================  ==================  ========================================

A pass is requested with ``pass_start``, which is high in exactly the cycles in which a pass is pending and the front
end shows ``pass_ready``. Kind, jobs, tau and frequency are stable while the request is pending. The front end has a
one-pass queue, so the next pass is accepted while the current one runs and the change between passes is the front
end's own (at most 4 cycles). All passes of a sweep use the same parameters, and taps only change between sweeps.

A sweep is complete when every pass has been accepted, 44 system entries have been written, the dump is idle, the
residual of the filter pass has arrived and the peak search is done. The 64 correlation writes are counted as well and
start the search.

Peak search
~~~~~~~~~~~

The search reads the 64 words of u_corr, one a cycle, as soon as the 64th has been written. The metric of a lag is the
sum over its four segments of (re >> 16)^2 + (im >> 16)^2, where re and im are the stored 32-bit parts and the shift is
arithmetic. Each square is at most 2^30, so a lag's metric fits in 34 unsigned bits.

The lags are compared in the order -8 to +7, and the first lag with the largest metric wins. Lag 0 wins any tie with
it, so a flat correlation never moves the delay. For example, metrics of 700 at lag -3 and at lag 0, and less
elsewhere, give lag 0. With 950 at lag +7 and 700 at lag 0, lag +7 wins and tau grows by 7 samples.

The search takes 64 read cycles and 6 pipeline cycles. At 3 lanes it starts after MAC pass 6 and at 4 lanes after MAC
pass 4, so it is finished long before the system passes end.

Iteration rules
~~~~~~~~~~~~~~~

Let R_k be the residual energy of sweep k. At the end of sweep k the sequencer decides, in this order:

1. If k > 1 and R_k > R_(k-1), the job has diverged. Tau, f and the taps return to the values of sweep k-1 (those
   before the last update), and the output pass follows.
2. Otherwise the current parameters and R_k are saved for that check in the next sweep.
3. If the peak is not at lag 0, tau grows by lag x 2^16 and there is no solve.
4. If the peak is at lag 0, the solver runs on the system of sweep k and the current taps. Its new taps replace the
   taps, tau grows by ``tau_step`` and f by ``freq_step``. The job has converged when ``step_small`` is 1 and pivot 6
   (the delay unknown) did not fail.
5. Without divergence or convergence, a new sweep follows while k < 3. After sweep 3 the job has not converged.

The delay update saturates to the signed 26-bit range of tau. The frequency update wraps modulo 2^32, because the word
is a phase increment. SINGULAR is set when any solve of the job had a failed pivot. The output pass uses the final
parameters, which after a divergence are the restored ones.

===============================  ==========  ===================================================
End of the job                   ITERATIONS  RESULT flags and events (besides DONE)
===============================  ==========  ===================================================
converged in sweep k             k           CONVERGED
residual rose in sweep k         k           DIVERGED
sweep 3 ended without either     3           NOT_CONVERGED
any solve with a failed pivot    as above    SINGULAR in addition
===============================  ==========  ===================================================

RESIDUAL reports R of the last sweep, which after a divergence is the larger one. OUT_RESIDUAL is the energy of the
output pass.

Results and events
~~~~~~~~~~~~~~~~~~

The job ends when the output pass has delivered its last pair to the output FIFO and its residual has arrived. In the
next cycle the results (tau, f, taps, both residuals, the iteration count, the flags, and the timestamp and frame of
the pair) are loaded into the result registers. The events DONE, SINGULAR, NOT_CONVERGED and DIVERGED rise with them
and stay high for exactly two clk cycles, so that one ``lite_clk`` edge sees each. OVERRUN is held the same way from
the cycle after the dropped request. The results hold until the next job ends. A core reset clears the events and
leaves the result registers alone.

Cycle budget
~~~~~~~~~~~~

The budget runs from the cycle in which a job leaves idle to the cycle in which its last pair is accepted at
``m_out_tready`` held high, for a pair that takes two iterations with a solve in each. The solver has its own budget of
700 cycles from ``solve_start`` to ``solve_done``, including its reads of u_system and the update.

======================================================  ==========  ==========
Step                                                    LANES = 3   LANES = 4
======================================================  ==========  ==========
filter pass                                             2,048       2,048
MAC passes, 1,024 cycles each                           20,480      15,360
pass changes, at most 4 cycles each                     84          64
drain of the last pass into u_system                   67          88
decision and solve                                      701         701
one iteration                                           23,380      18,261
two iterations                                          46,760      36,522
output pass and pipeline fill                           2,100       2,100
total                                                   48,860      38,622
======================================================  ==========  ==========

The drain is the lane's 4 cycles plus the dump's float conversion, which shifts one bit a cycle, so an entry takes
s + 2 cycles with s at most 19 and the queue holds one entry a lane: 4 + 2 + 3 x 21 = 69 at most at three lanes and
4 + 2 + 4 x 21 = 90 at four, of which the last pass change already counts 2. At 3 lanes the margin against 50,000
cycles is 2.3%. The workload run of the testbench measures the whole figure (48,724 cycles at three lanes).

Reset
~~~~~

Every register of the sequencer has a synchronous reset from the core's synchronizer. A core reset ends the job,
stops a capture, frees both pairs and clears the pending pass, the search and the events. It does not touch the
result registers. The copy of the command toggle is loaded from the toggle in every cycle, and a difference counts as
a request only while the register domain is out of reset, so a reset of either domain never creates or repeats a
command.

The sequencer needs its reset for one clk edge, and the solver behind its clock gate gets that edge because the reset
opens the gate. The pin minimums come from the synchronizers and the crossing between the clocks.

==============  ===============================  ==============================================
Reset           Minimum low at the pin           Logic in reset for
==============  ===============================  ==============================================
``rst_n``       2 ``clk`` cycles (1.9 ns)        at least 4 ``clk`` edges
``lite_rst_n``  2 ``lite_clk`` cycles (3.8 ns)   at least 4 ``lite_clk`` edges
==============  ===============================  ==============================================

Model and test vectors
~~~~~~~~~~~~~~~~~~~~~~

``model/orxeq.py`` runs a whole job with the front-end, datapath and solver models (``run_job``) and applies the rules
above. ``model/stimulus.py`` writes the cases in ``tests/cases`` from scrambled PSK shaped by a raised-cosine pulse
(roll-off 0.5) as in "Design and Implementation of Selectable M-PSK Modulators on FPGA", sections III(a) and IV, passed
through a channel with delay, LO offset and phase, IQ image, echoes and noise. The outcome of every capture is listed
in the case's ``info.txt``.
