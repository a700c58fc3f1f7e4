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
sequencer is idle, and ``STATUS.BUSY`` rises right after the edge that ends that cycle. The pair stays full during the
job and is freed when the output pass hands its last pair (n = 1023) to the output FIFO, so the next capture can start
into it while the last pairs of the frame are still leaving. The job copies the pair's timestamp and frame into its
own bank when it takes the pair, and the results are loaded from that copy, so a capture started into the freed pair
does not change the TIMESTAMP and FRAME of the job.

Sweep and pass schedule
~~~~~~~~~~~~~~~~~~~~~~~

A job starts with tau = DELAY_INIT, f = FREQ_INIT and the alignment taps h1 = 1.0 (0x00004000), h_s = 0 and g1 = 0.
Every sweep is one filter pass followed by the MAC passes of the job table. The filter pass runs with the alignment
taps of the previous refinement, h_s on h0 and h2, h1, g1, and zero on g0 and g2, or with the start values before the
first refinement. Its residual therefore measures the alignment alone. In MAC pass p (from 1) lane k runs job
(p-1) LANES + k, and lanes past job 59 get the idle code 63. Filter and output passes carry the idle code in every
lane, because the lanes take their taps from the phase and lane number.

=====================  ==================  ==================  ========================================
Pass                   LANES = 3           LANES = 4           Jobs
=====================  ==================  ==================  ========================================
filter                 1, 2,048 cycles     1, 2,048 cycles     residual energy with the alignment taps
MAC, search            1 to 6              1 to 4              0 to 15 (with 16, 17 at 3 lanes)
MAC, system            6 to 20             5 to 15             16 to 59
output                 1, 2,048 cycles     1, 2,048 cycles     1,024 pairs to the output FIFO
=====================  ==================  ==================  ========================================

A pass is requested with ``pass_start``, which is high in exactly the cycles in which a pass is pending and the front
end shows ``pass_ready``. Kind, jobs, tau and frequency are stable while the request is pending. The front end has a
one-pass queue, so the next pass is accepted while the current one runs and the change between passes is the front
end's own (at most 4 cycles). All passes of a sweep use the same parameters, and taps only change between sweeps.

The peak is known about 70 cycles after the last search pass. To let a lag move end the sweep there, the sequencer
requests the second MAC pass after the last search pass (pass 8 at three lanes, pass 6 at four) only once the peak is
known. That costs no time, since the request is needed only near the end of the pass before it. When the peak is not
at lag 0, the pass already accepted runs to its end, its entries are not used, and no further pass is requested. A
sweep that ends in a lag move thus takes the filter pass and seven MAC passes at three lanes (9,216 cycles and the
pass changes), or five MAC passes at four lanes.

A sweep is complete when every pass has been accepted, 44 system entries have been written, the dump is idle, the
residual of the filter pass has arrived and the peak search is done. The 64 correlation writes are counted as well and
start the search. A sweep that ends in a lag move is complete when its accepted passes have ended and the dump is idle.

Peak search
~~~~~~~~~~~

The search reads the 64 words of u_corr, one a cycle, as soon as the 64th has been written. The metric of a lag is the
sum over its four segments of re^2 + im^2, where re and im are the stored 32-bit parts divided by 2^16, rounded half
to even and saturated to 16 bits. Each square is at most 2^30, so a lag's metric fits in 34 unsigned bits.

The lags are compared in the order -8 to +7, and the first lag with the largest metric wins. Lag 0 wins any tie with
it, so a flat correlation never moves the delay. For example, metrics of 700 at lag -3 and at lag 0, and less
elsewhere, give lag 0. With 950 at lag +7 and 700 at lag 0, lag +7 wins and tau grows by 7 samples.

The search takes 64 read cycles and 6 pipeline cycles. At 3 lanes it starts after MAC pass 6 and at 4 lanes after MAC
pass 4, so it is finished long before the system passes end.

A part of either sign no larger than half an LSB of the 16-bit value reads 0 and adds nothing to the metric of its lag.
With weak captures every metric is then small or zero, lag 0 wins, and the job refines at the lag it started from.

Iteration rules
~~~~~~~~~~~~~~~

A sweep whose peak is at lag 0 is a refinement sweep, and its solves are a refinement. A job makes at most three lag
moves and at most three refinements. Let R be the residual energy of a refinement sweep and R_prev that of the
refinement sweep before it, if there was one since the last lag move. At the end of every sweep the sequencer decides,
in this order:

1. Peak not at lag 0: a lag move. tau grows by lag x 2^16, R_prev is dropped, and a new sweep follows. When the job
   has already made three lag moves, the move is not made, and the job ends with NOT_CONVERGED and the parameters and
   taps of this sweep.
2. R > R_prev + floor(R_prev / 4): the job has diverged. Tau, f and the taps return to those with which the previous
   refinement sweep ran, so the output repeats the alignment that R_prev measured, and the output pass follows.
3. Otherwise tau, f, the taps of the filter pass and R are saved as R_prev, and the solver runs the alignment solve on
   the system of this sweep.
4. If the pivot of h1 failed, the observation is muted. The job ends with NOT_CONVERGED, tau and f unchanged and the
   taps of this alignment solve (h1 zero). No filter solve runs, because its subsystem has no column from the
   reference and would fit the noise.
5. The refinement ends the job when the alignment solve converged or when it is the third refinement. It converged
   when ``step_small`` and ``freq_small`` are both set and the pivots of h1 and of the delay passed. The solver then runs the filter solve on the same system, with
   ``solve_conjugate`` low when the pivot of g1 failed in the alignment solve. The output pass uses the filter solve's
   taps, the tau of this sweep and f plus the filter solve's ``freq_step``. The last delay step only decides
   convergence and is not applied.
6. Otherwise the alignment taps become the taps of the next filter pass, tau grows by ``tau_step``, f by
   ``freq_step``, and a new sweep follows.

The delay update saturates to the signed 26-bit range of tau. The frequency update wraps modulo 2^32, because the word
is a phase increment. SINGULAR is set when a solve of the job raised ``singular``, that is when the pivot of h1, of
the frequency or of the delay failed. A failed pivot of h_s, g1 or a filter tap alone does not set it. The output
pass uses the final parameters, which after a divergence are the restored ones.

=====================================  ===========================================================================
End of the job                         RESULT flags and events (besides DONE)
=====================================  ===========================================================================
alignment converged in a refinement    CONVERGED
third refinement without convergence   NOT_CONVERGED
fourth lag move due                    NOT_CONVERGED
pivot of h1 failed                     NOT_CONVERGED and SINGULAR
residual rose beyond the tolerance     DIVERGED
failed pivot of h1, frequency, delay   SINGULAR in addition
=====================================  ===========================================================================

ITERATIONS (RESULT[5:4]) counts the alignment solves of the job, which are the refinements that reached the solver,
0 to 3. A diverged sweep runs no solve and is not counted, so a job whose third sweep diverges after two refinements
reports 2. LAG_MOVES (RESULT[7:6]) counts the lag moves, 0 to 3. RESIDUAL reports R of the last sweep, which after a
divergence is the larger one. OUT_RESIDUAL is the energy of the output pass. Both are summed over the valid window.

PIVOTS holds ``pivot_fail`` of the last alignment solve of the job in bits [4:0] (h1, frequency, delay, h_s, g1) and
that of the filter solve in bits [14:8] (h1, frequency, h0, h2, g1, g0, g2), forced pivots included. The sequencer
loads the half of the solve that finished at ``solve_done`` and clears both halves when the job starts, so a job that
ran no filter solve reports zero in bits [14:8].

Divergence tolerance
~~~~~~~~~~~~~~~~~~~~

A rise of a few percent between two refinement sweeps is ordinary. Near convergence the two sweeps fit the same
capture with parameters that differ by about the noise, and the cross term between the noise and that difference
moves a residual energy of N samples with a relative spread of about sqrt(2/N). The valid window holds at least
510 samples for every D (1,021 at D = 0), so the spread is at most 6.3% (4.4% at D = 0). We allow four times the
largest spread, rounded to a power of two, so a sweep has diverged when its residual exceeds the previous one by more
than a quarter. The test is R > R_prev + floor(R_prev / 4) on the 48-bit energies.

The tolerance still catches any step that makes the alignment worse. Against converged alignment taps, a delay error
of 0.01 sample raises the residual by 37% at two samples a symbol and by 47% at four, and 0.1 sample raises it about
40 times. On the alignment cases of ``model/alignment_cases.py`` (50 noise seeds at -45 dB), refinements continued past
convergence changed the residual by 1.2% rms over 1,600 comparisons. The largest rise was 9.8%, at four samples a
symbol, where the NCO's phase step at n = 512 (see the limits below) makes the frequency alternate. No job of that
run diverged. The previous rule, with no tolerance, reported divergence on rises of about 5%.

Results and events
~~~~~~~~~~~~~~~~~~

The job ends when the output pass has delivered its last pair to the output FIFO and its residual has arrived. In the
next cycle the results (tau, f, taps, both residuals, the refinement and lag move counts, the flags, and the timestamp
and frame that the job copied from its pair) are loaded into the result registers. The events DONE, SINGULAR,
NOT_CONVERGED and DIVERGED rise with them and stay high for exactly two clk cycles, so that one ``lite_clk`` edge sees
each. OVERRUN is held the same way from the cycle after the dropped request. The results hold until the next job ends. A
core reset leaves the result registers alone and raises no event from its first edge on. A reset whose first edge is the
one that ends FINISH therefore leaves the previous results and raises no DONE. An event raised at the edge before the
first reset edge still lasts two clk cycles, because the reset clears only the first of the two event stages.

Cycle budget
~~~~~~~~~~~~

The budget runs from the cycle in which a job leaves idle to the cycle in which its last pair is accepted with
``m_out_tready`` held high, for a pair that takes two refinements and no lag move. Each refinement runs the alignment
solve, and the second also the filter solve. The solver's own budgets are in the solver section: 400 cycles for an
alignment solve, 800 for a filter solve and 1,600 for the three solves of such a job, each from ``solve_start`` to
``solve_done`` with its ``u_system`` accesses and results. The table takes the derived counts, and one cycle for each
decision and parameter update. The sequencer acts on a finished solve in the cycle after ``solve_done``, from
registered copies of the solver's flags, so each solve costs one cycle more than its own count.

======================================================  ==========  ==========
Step                                                    LANES = 3   LANES = 4
======================================================  ==========  ==========
filter pass                                             2,048       2,048
MAC passes, 1,024 cycles each                           20,480      15,360
pass changes and drain of the last pass into u_system   151         152
decision and alignment solve                            352         352
one refinement                                          23,031      17,912
two refinements                                         46,062      35,824
filter solve and update                                 503         503
output pass and pipeline fill                           2,100       2,100
total                                                   48,665      38,427
======================================================  ==========  ==========

The first slot of a sweep comes 11 cycles after the sweep starts, and every later pass change takes 3 cycles. The
drain counts from the last slot of the last pass. That slot crosses 9 pipeline stages of the front end and the lane's
4, and the dump then converts the entries one at a time with a float conversion that shifts one bit a cycle, so an
entry takes s + 2 cycles. A system entry sums at most 1,021 products whose parts stay below 2^31, and 1,021 x 2^13 is
below 2^23, so s is at most 18. The queue holds one entry a lane, and the last write and the entry count take 2 cycles
more. A refinement sweep therefore spends at most 11 + 20 x 3 + 9 + 4 + 2 + 3 x 20 = 146 cycles outside its passes at
three lanes and 11 + 15 x 3 + 9 + 4 + 2 + 4 x 20 = 151 at four, within the row's 151 and 152. At 3 lanes the margin
against 50,000 cycles is 2.7%. The workload run of the testbench measures the whole figure as ``align_cycles``, which
comes to 48,575 cycles, 90 below the table. The output pass is unchanged, at most 2,048 cycles from the first pair to
the last (``output_cycles``).

The longest job makes three lag moves and three refinements, because a lag move does not count as a refinement. The
``lag_14`` case of the model takes this path: its start lies 14.3 samples off, outside the search range, and it ends
NOT_CONVERGED after both limits. A sweep that ends in a lag move runs the filter pass and the MAC passes up to the one
accepted before the peak was known, seven at three lanes and five at four. Its last pass holds system jobs, so the
dump drains as in a refinement. With only 7 or 5 pass changes, the start, the changes and the drain take
11 + 7 x 3 + 75 = 107 cycles at three lanes and 11 + 5 x 3 + 95 = 121 at four.

======================================================  ==========  ==========
Step                                                    LANES = 3   LANES = 4
======================================================  ==========  ==========
filter pass                                             2,048       2,048
MAC passes, 1,024 cycles each                           7,168       5,120
pass changes and drain of the last pass into u_system   107         121
decision and lag move                                   1           1
one lag move                                            9,324       7,290
three lag moves                                         27,972      21,870
three refinements                                       69,093      53,736
filter solve and update                                 503         503
output pass and pipeline fill                           2,100       2,100
longest job                                             99,668      78,209
======================================================  ==========  ==========

At 1.0625 GHz the longest job takes 93.8 us at three lanes and 73.6 us at four. Capture requests that come faster than
one in that time can find both pairs full and are then dropped with OVERRUN.

Clock gates
~~~~~~~~~~~

Most sequencer registers hold their value for thousands of cycles at a time, so they are clocked in banks through
``orxeq_clock_gate``. A gate is open only in the cycles in which its bank loads, and the bank has no hold of its own: it
takes its input on every edge that the gate lets through. Where the load is known a cycle ahead, the enable is a
register (``tau_load`` and the like) that is computed from the next state and is high exactly in the cycle of the load.
The loads of the pair timestamps, the job's stamp and the two residuals are not known earlier, so those gates open on a
decode of registers in the same cycle. The timestamp gates' decode reads the first sync stage and the command toggle of
the register domain, so the path into those gates is timed like the crossing between the clocks. The compare gate opens
on an OR of four flops, and the result gate on ``results_load`` and the synchronized reset. Each stage of the peak
search is clocked while the stage before it holds a valid word.

.. list-table::
   :header-rows: 1
   :widths: 20 42 7 31

   * - Gate
     - Registers
     - Flops
     - Open in the cycles with
   * - ``u_tau_gate``
     - ``tau``
     - 26
     - ``tau_load``: a job starts, DECIDE with a lag move, DECIDE after a divergence, or the cycle after
       ``solve_done`` of an alignment solve that neither mutes nor ends the job
   * - ``u_freq_gate``
     - ``freq``
     - 32
     - ``freq_load``: a job starts, DECIDE after a divergence, the same alignment case as ``tau``, or the cycle after
       ``solve_done`` of a filter solve
   * - ``u_taps_gate``
     - ``taps``
     - 192
     - ``taps_load``: a job starts, DECIDE after a divergence, or the cycle after ``solve_done`` of any solve
   * - ``u_save_gate``
     - ``saved_tau``, ``saved_freq``, ``saved_taps``, ``previous_residual``
     - 298
     - ``save_load``: DECIDE with the peak at lag 0 and no divergence
   * - ``u_results_gate``
     - ``res_delay``, ``res_freq``, ``res_taps``, ``res_residual``, ``res_out_residual``, ``res_iterations``,
       ``res_lag_moves``, ``res_pivots``, ``res_flags``, ``res_timestamp``, ``res_frame``
     - 408
     - ``results_load`` (FINISH) with the core out of reset
   * - ``g_stamp[p].u_gate``, p = 0, 1
     - ``g_stamp[p].timestamp``, ``g_stamp[p].frame`` (``pair_timestamp[p]``, ``pair_frame[p]``)
     - 39 each
     - a request that starts a capture into pair p
   * - ``u_job_stamp_gate``
     - ``job_timestamp``, ``job_frame``
     - 39
     - ``take_pair``: a job starts
   * - ``u_sweep_residual_gate``
     - ``sweep_residual``
     - 48
     - ``res_valid`` with ``res_kind`` of a filter pass
   * - ``u_out_residual_gate``
     - ``out_residual``
     - 48
     - ``res_valid`` with ``res_kind`` of an output pass
   * - ``u_compare_gate``
     - ``limit_low``, ``limit_high``, ``high_greater``, ``high_equal``, ``low_greater``, ``residual_rose``
     - 54
     - ``compare_window`` not zero: the four cycles after a cycle in which ``sweep_residual`` or the save bank loads,
       a job starts or the state is DECIDE, and the four cycles after reset
   * - ``u_top_gate``
     - ``top_job``, ``top_segment``, ``top_re``, ``top_im``
     - 38
     - ``read_valid``
   * - ``u_part_gate``
     - ``part_job``, ``part_segment``, ``re_high``, ``re_low``, ``im_high``, ``im_low``
     - 104
     - ``top_valid``
   * - ``u_square_gate``
     - ``square_job``, ``square_segment``, ``re_square``, ``im_square``
     - 70
     - ``part_valid``
   * - ``u_segment_gate``
     - ``segment_job``, ``segment_index``, ``segment_metric``
     - 38
     - ``square_valid``
   * - ``u_lag_gate``
     - ``lag_metric``, ``lag_job``
     - 38
     - ``segment_valid``
   * - ``u_zero_gate``
     - ``zero_metric``
     - 34
     - ``zero_load``: ``lag_valid`` with ``lag_job`` = 8 (lag 0)

A job starts in the cycle of ``take_pair`` (IDLE with a waiting pair), and DECIDE and FINISH last one cycle each. In
the workload run, for example, ``tau`` loads twice a job (at the start and after the first alignment solve), ``freq``
three times and ``taps`` four times. The gated banks hold 1,545 of the sequencer's 1,703 flops in the RTL at three
lanes. The rest stay on ``clk``: the state machine, the capture and pair flags, the
pass issue and write counters, the search address, valid bits and best metric, the job counters and flags, the events,
the copy of the command toggle and the enables themselves.

Each capture unit (``orxeq_capture``) has four gates. A one-hot register ``slot_open`` names the slot of the word that
the next accepted sample goes to, and it is high from the cycle after the previous sample was accepted (or the capture
started) until the cycle in which this one is accepted. A slot therefore also loads ``s_tdata`` in the cycles in which
``s_tvalid`` is low, and its last load is the accepted sample. The write word loads in the same way while the fourth
slot is open, so its last load is the word that ``write_a`` or ``write_b`` writes in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 42 7 31

   * - Gate
     - Registers
     - Flops
     - Open in the cycles with
   * - ``g_slot[i].u_gate``, i = 0 to 2
     - ``g_slot[i].sample`` (``packed_samples[32i+31:32i]``)
     - 32 each
     - ``slot_open[i]``: capturing, with the count of accepted samples equal to i modulo 4
   * - ``u_write_gate``
     - ``write_address``, ``write_data``
     - 136
     - ``slot_open[3]``: capturing, with the count equal to 3 modulo 4

While its gate is closed (enable low and reset released) a bank must keep its value. Because the gate is the bank's
only hold, an enable that is high in a wrong cycle loads whatever is at the bank's input, and for most banks that
changes a result. For a few banks only a missing load shows at the outputs: the search stages up to ``lag_metric``,
whose extra loads are never used, the compare stages, which load the same value again, ``out_residual``, whose input
keeps the output pass's energy until FINISH, and the capture's write word, which is written into the SRAM on the edge
after its load.

Reset
~~~~~

The control registers of the sequencer (state, pair flags, pass and search control, first event stage, and the gate
enables) have a synchronous reset from the core's synchronizer. The data banks behind its clock gates have none, and the
table of gates above names them. The second stage of the events has none either. It follows the first stage in every
cycle, so it is cleared at the second reset edge. A core reset ends the job, stops a capture, frees both pairs and
clears the pending pass, the search and the first stage of the events. It does not touch the result registers. The copy
of the command toggle is loaded from the toggle in every cycle, and a difference counts as a request only while the
register domain is out of reset, so a reset of either domain never creates or repeats a command.

The sequencer's registers need one reset edge, and the second event stage needs two. The solver and the sequencer's own
banks get the first edge because the reset opens their gates. Banks without a reset of their own then load their inputs,
which does no harm, because each is loaded again before it is next used. The exception is ``u_results_gate``, whose
reset input is tied off so that a reset leaves the results alone. Its enable is ``results_load`` and the synchronized
reset together, because ``results_load`` is registered from the next state and can still be high at the first reset
edge. The gate stays closed through the reset, and the results load only at an edge that also raises DONE.
``compare_window`` is set to all ones in reset, so the compare stages settle in the four cycles after it. The capture
units' gates are opened by reset in the same way. The pin minimums come from the synchronizers and the crossing between
the clocks.

==============  ===============================  ==============================================
Reset           Minimum low at the pin           Logic in reset for
==============  ===============================  ==============================================
``rst_n``       2 ``clk`` cycles (1.9 ns)        at least 4 ``clk`` edges
``lite_rst_n``  2 ``lite_clk`` cycles (3.8 ns)   at least 4 ``lite_clk`` edges
==============  ===============================  ==============================================

Model and test vectors
~~~~~~~~~~~~~~~~~~~~~~

``model/orxeq.py`` runs a whole job with the front-end, datapath and solver models (``run_job``) and applies the rules
above. ``model/alignment_cases.py`` runs the alignment cases (clean channels at two, four and eight samples a symbol,
LO offset and phase, LO offsets of 1e-3 and 3e-3 rad/sample, echoes, a lag move, window edges, an IQ image, BPSK, an
observation 20 and 30 dB above the reference, low capture levels, a start outside the search range and a muted
observation), prints each case's
outcome, delay and frequency error and equalized error power, and repeats the judged cases over 50 noise seeds. It
exits with 1 when a case misses. ``model/solver_schedule.py`` prints the solver's op counts and cycle counts.

``model/stimulus.py`` writes the cases in ``tests/cases`` from scrambled PSK shaped by a raised-cosine pulse
(roll-off 0.5) as in "Design and Implementation of Selectable M-PSK Modulators on FPGA", sections III(a) and IV, passed
through a channel with delay, LO offset and phase, IQ image, echoes and noise. The outcome of every capture is listed
in the case's ``info.txt``. The previous rule set (one joint 8-unknown increment solve a sweep, sums over the whole
capture, divergence on any rise of the residual, and a lag move counted as an iteration) stays in the model as the job
flow ``joint``, reached only through its explicit argument, for the before figures of ``runs/align-model-1.rst``.

Limits
~~~~~~

These are known and not fixed by the rules above.

* At two samples a symbol the cubic Farrow's own interpolation error sets the floor of the equalized error at about
  -36 to -38 dB for mu away from 0, whatever the solves do.
* An observation about 30 dB below the reference still converges, but its frequency pivot fails and its taps saturate
  at the Q2.14 limit. One 40 dB below ends singular.
* An observation 30 dB above the reference has taps near 1/32, and the frequency numerator num keeps few bits. The
  frequency step is then resolved to about 4e-6 rad/sample, and smaller offsets are not corrected.
