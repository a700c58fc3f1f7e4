Design review
=============

The plan was reviewed before design work began, by working concrete cases through it: normal operation, limits and
errors, mode changes, and the budgets. A second review of the plan and the requirements added cases S1 to S3. Each
finding below names the failing case, its severity, the fix that is now in the specification and the test or run that
covers it. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A system entry summed over 1,024 samples overflows 40 bits: a tone of amplitude 0.75 gives A(0,0) = 576 against a range below 512, and a -32768(1+j) pair overflows a search segment by one LSB. Saturating each entry separately makes A indefinite.
     - high
     - Front-end outputs saturate to +-32767. System jobs are dumped per segment and summed at 42 bits, stored as a float pair that rounds and never saturates. The solver aligns A and b to their own block exponents.
     - bench ``test=full_scale``, model unit test of the segment sums
   * - R2
     - Read as the frequency step itself, the coefficient of the frequency column carries the main tap's gain and LO phase: at 180 degrees the offset doubles, at 90 degrees it stays.
     - high
     - Frequency step = Re(j u8 / h1) with the new main tap, using the solver's reciprocal. The column is centred, (n - 512)/1024.
     - bench ``test=lo_phase``, LO phases 0, 90, 180 and 270 degrees with a frequency offset
   * - R3
     - With taps on z(n), z(n-1), z(n-2) a pre-cursor echo cannot be cancelled and the joint fit biases the delay by about a sample.
     - high
     - Phi holds z(n+1), z(n), z(n-1) and their conjugates, so lag 0 is the middle tap.
     - bench ``test=echo``, symmetric echo
   * - R4
     - Nothing added the lanes' filter partial sums. Two lanes take three cycles a pair, and the plan's own figures picked four.
     - medium
     - ``filter_sum`` added. LANES is 3 or 4, chosen from the first synthesis, and 2 is ruled out.
     - ``FIGURE output_cycles`` of ``test=workload``; runs/ synthesis record
   * - R5
     - The kit's fakeram_256x128 model ORs a write into the old word, so a reused bank reads new OR old data. The other two macros ship a stub or a model with other ports.
     - medium
     - Plain-write models with each LEF's pin names for all three macros.
     - ``test=workload`` runs three capture pairs, so every bank is reused
   * - R6
     - A core reset during the solve never reaches lanes behind closed clock gates, which keep stale valid bits.
     - high
     - The domain's reset is ORed into every clock gate's enable in ``orxeq_clock_gate``.
     - bench ``test=resets``; four-state Icarus run ``make check-xcheck``; ``signoff`` gate simulation from random starts
   * - R7
     - A core reset alone clears the core's copy of a command toggle, so the core runs a start nobody wrote. A lite reset alone looks like a new toggle. A one-cycle event can fall between lite_clk edges.
     - high
     - While either domain is in reset the core's copy of each toggle is loaded from the lite side, and a command written during a core reset is dropped. Events to lite_clk are held two clk cycles.
     - bench ``test=resets`` and ``test=crossings``
   * - R8
     - BPSK after derotation makes the conjugate columns copies of the direct ones, a muted observation makes A zero, and the pivot is then 0 or negative. The residual guard never checks the last solve.
     - high
     - A pivot below a threshold of its diagonal marks the unknown failed. The reciprocal of zero is defined, updates are limited, singular, not converged and diverged are status bits, and the output pass reports its own residual.
     - bench ``test=bpsk`` and ``test=zero_obs``
   * - R9
     - A core reset during output backpressure drops m_out_tvalid without tlast, and a sink that was not reset joins two frames.
     - medium
     - ``m_out_tuser`` marks the first pair of every frame.
     - bench ``test=resets`` (reset with m_out_tready low in mid-frame)
   * - R10
     - The sync bus cannot pass in shift mode, where its registers carry scan data.
     - low
     - The fixed latency holds in functional mode only. The sync registers are on a chain.
     - scan shift simulation ``make check-scan``
   * - R11
     - The stock clock tree measured up to 480 ps at this size, and a delay chain cannot remove an excess over 350 ps.
     - high
     - Short trees first (SLVT clock buffers, BUFx12 roots, M5 clock wire RC, SRAMs on the register tree), then each root padded. The tree still comes out at about 406 ps at SS, so the target is missed (``runs/cts-1.rst``).
     - ``make check-clock-tree`` at SS and FF; insertion per corner in the Liberty views
   * - R12
     - The abutted sync path has 443 ps inside each instance, not 941 - 940 ps, and hold at FF is the real risk.
     - low
     - Inputs and outputs carry a minimum delay of 0, and hold at FF is checked on the chain.
     - two abutted instances timed from the Liberty views, ``make check-abutted``
   * - S1
     - ``rst_n`` falling just before a clk edge reaches thousands of inputs at different times: the output FIFO can lose its read pointer while m_out_tvalid stays high, and a clock gate can give a runt pulse.
     - high
     - Each reset synchronizer output passes two ordinary flops on its ungated clock before any logic or clock gate uses it, so the reset edge is aligned to the clock and timed. The minimum reset lengths include the two cycles.
     - bench ``test=resets`` (reset a few ps before a clk edge with a pair waiting)
   * - S2
     - A frequency update that pivots at n = 512 meets a phase accumulator that starts at zero at n = 0, so every equalized sample is rotated by half the capture's phase drift.
     - high
     - theta(n) = f (n - 512): the accumulator starts at -512 f in every pass, in the model and the RTL.
     - bench ``test=nco_pivot``; model unit test
   * - S3
     - Keeping old taps for failed pivots counts their contribution twice: with BPSK after a sweep that left a conjugate tap, the output is 1.25 x.
     - high
     - The solver solves for increments with b' = b - A u_prev (delay and frequency entries of u_prev zero), and a failed pivot gives a zero increment.
     - bench ``test=bpsk`` (aligned BPSK after a sweep that left a conjugate tap)

Review of the alignment change
------------------------------

The joint 8-unknown solve could not determine the delay on oversampled signals (W1). The specification now solves two
principal subsystems of the same system: a five-unknown alignment solve every refinement and a seven-unknown filter
solve in the refinement that ends the job. Findings A1 to A5 were made on the plan by working cases through a
floating-point trial. The specification that followed was reviewed once more against the requirements alone, with a
floating-point trial of its rules, which gave B1 to B8. Each fix is in the specification and the bit-exact model, and
``model/alignment_cases.py`` runs the cases (``runs/align-model-1.rst``). The RTL follows them, and the bench checks it
against the model's vectors bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Convergence looks only at the delay and the last frequency step was dropped: a repeat job at 4 samples a symbol with a 1e-4 rad/sample offset converges in one refinement and its output runs at the old frequency.
     - high
     - A seven-unknown filter solve (six taps and the frequency) in the refinement that ends the job; the output pass uses its frequency step, pivoted at n = 512. The solve budgets are derived again.
     - model case ``start_freq``; bench case ``start_freq``
   * - A2
     - Samples outside the captures read as zero, but the system and the residuals summed all 1,024 samples. A clean channel at D = 0 reads -35.5 dB, mostly from sample 0, and a peak at lag 5 with noise leaves the taps at -38.1 dB.
     - high
     - The system and both residuals are summed over the valid window max(1, D + 2) to min(1022, D + 1022). Without it the model's D = 40 case reaches -25.8 dB instead of -36.7 dB.
     - model cases at D = 0 and D = 40; bench case ``window`` (D = 0 and D = 505); front-end and datapath unit benches
   * - A3
     - A lag move used up an iteration, and a symmetric echo of 0.3 at +-1 converged only linearly.
     - medium
     - A lag move ends its sweep after the search and is not a refinement (at most three of each). The alignment solve has a symmetric pair h_s on z(n+1) + z(n-1).
     - model cases ``lag_5``, ``echo_0.3``; bench cases ``lag_5``, ``echo``
   * - A4
     - With an asymmetric echo at 2 samples a symbol the alignment delay is not the best one for the six-tap filter.
     - medium
     - The cost is stated in the specification: 4.5 dB at 2 samples a symbol and 0.3 dB at 4 in the model.
     - model cases ``asym_2``, ``asym_4`` (figures only)
   * - A5
     - Real BPSK with an LO offset: g1 shared the rotation with the frequency unknown; an all-zero observation has a zero h1 diagonal that a test against its own diagonal does not catch.
     - low
     - Alignment unknowns ordered h1, frequency, delay, h_s, g1, so g1's pivot is the one that fails. A pivot also fails below a floor taken from the largest diagonal of its subsystem, and a failed h1 gives zero steps and SINGULAR.
     - model cases ``bpsk_lo``, ``zero_obs``; bench cases ``bpsk_lo``, ``zero_obs``
   * - B1
     - Convergence looked only at the delay step, so a job whose delay was right and whose LO offset was 1e-3 rad/sample ended CONVERGED after one refinement at -27.2 dB, and one with 3e-3 took a limited step and ended at -6.2 dB.
     - high
     - A refinement converges only when the delay step is below 1/1024 sample, the frequency word before limiting is below 2^16 (gain error (delta N)^2/24, -68 dB) and the h1 and delay pivots passed.
     - model cases ``offset_2``, ``offset_4`` (two refinements, at the floor), ``offset3_2``, ``offset3_4``; bench cases ``offset``, ``not_converged``
   * - B2
     - With the observation 20 to 30 dB above the reference the delay pivot failed against the floor taken from the largest diagonal, and the delay stayed 0.3 sample off.
     - medium
     - The delay unknown's floor is 2^26 in the accumulator, the others keep 2^32. The supported range, about 6 dB below to 30 dB above the reference, is stated.
     - model cases ``obs30_4``, ``obs20_8``; bench case ``obs_high``
   * - B3
     - SINGULAR was raised on clean jobs at 6 to 8 samples a symbol (h_s pivot share 2^-11) and on every BPSK job.
     - medium
     - SINGULAR comes only from the h1, frequency and delay pivots. The failed pivots of both solves are kept in the PIVOTS register.
     - model cases ``clean_8`` (no SINGULAR), ``zero_obs`` (SINGULAR); bench cases ``clean_8``, ``zero_obs``, ``bpsk``
   * - B4
     - Three lag moves and three refinements can take about 99,600 cycles, and no worst case was stated.
     - medium
     - The longest job, 99,668 cycles at three lanes, is stated in the specification.
     - model case ``lag_14``; the bench's ``not_converged`` case makes three lag moves, but the longest job is not run
   * - B5
     - The lag-move count was not visible at a register.
     - medium
     - RESULT[7:6] is LAG_MOVES.
     - bench cases ``lag_5``, ``lag_edge`` (RESULT[7:6])
   * - B6
     - ITERATIONS after a divergence was not defined.
     - low
     - ITERATIONS counts alignment solves, so a diverged sweep is not counted.
     - bench case ``diverged`` (an observation that drops 26 dB from sample 256); nothing within the stated operating conditions diverges
   * - B7
     - At low levels the peak search keeps only bits [31:16] of each correlation, a small negative part squares to 1, and a wrong lag can win.
     - low
     - Each part is divided by 2^16, rounded half to even and saturated before it is squared, as every narrowing is. A small part of either sign then reads 0, so lag 0 wins with weak captures and no minimum level is needed.
     - model cases ``level_34`` (judged), ``level_40`` and ``level_46`` (figures); ``make unit-sequencer``, case ``weak_capture`` (both captures at -40 dBFS, refined in place to 0.1707 samples)
   * - B8
     - The derivation of the delay step had the wrong sign in its text.
     - low
     - Sentence corrected; the rule (step -Re(u_d)) was right.
     - existing convergence cases

Review of the power recovery plan
---------------------------------

Release 1.1 lowers the standard-cell power at the same outline, pins, clocks and function. Its plan was worked through
against the requirements and the power of release 1.0 by unit and class, from sign-off's per-instance power of the
workload run. The first goal of 15% did not survive that: the front end and the lanes (29.6 of 44.35 mW) are busy for
about 97% of the workload, and the gateable rest is about 6.8 mW plus about 1 mW of clock leaves, so the goal is now 10%
(39.9 mW). The findings below are fixed in the plan. The savings table of ``runs/power-1.rst`` comes before any RTL
change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One gate per bank of about 16 flops adds about 200 gates from x = 18 to 250 um. The tree builder hangs every gate on one tree rooted at their centroid and pads the other branches to the latest gate, and the 1.0 post-tree hook feeds at most 8 gates again, so the ninth-latest gate sets the insertion above 375 ps at SS, and the balancing buffers on ungated branches raise the clock power.
     - high
     - Each gate is placed with its bank and fed from the trunk like a register leaf buffer, and the hook handles any number of gates. Insertion, skew and clock power are a go or no-go check after the tree, before routing.
     - go or no-go check after the tree at SS, TT and FF; ``check-clock-tree`` at SS and FF; ``clock_power_mw`` of the placed and routed runs
   * - P2
     - Passes fill 47,104 of the workload's 48,575 cycles, so gating the Farrow pipelines outside passes saves at most 0.1 of their 3.25 mW, and isolating the lane and Farrow inputs saves nothing. The data that moves with an unused result is the lane outputs into ``dump``, ``filter_sum`` and ``residual``, for about 84% of a job.
     - high
     - The Farrow pipelines are not gated. The consumers of the lane outputs take them only when their valid qualifier is set. A savings table from the per-instance power and each unit's duty cycle comes before any RTL change, and the goal is 10%.
     - savings table, planned against measured (``runs/power-1.rst``); ``cell_power_mw`` of the 1.1 sign-off run
   * - P3
     - Drop-in kept only ports, pins, pin order and outline. The chip's tree is balanced to 1.0's mean insertion (346.2, 267.2 and 223.5 ps at SS, TT and FF) and to the ``lite_clk`` window of -24.2 to +32.0 ps at FF. A 1.1 tree at 372 ps meets 350 +- 25 ps yet arrives about 20 ps later than 1.0, and new gates on ``clk`` alone move the window.
     - medium
     - 1.0's views are kept in the repository, and an own check holds 1.1's mean insertion within 5 ps of 1.0 at every corner, its ``lite_clk`` window containing 1.0's, and every port arc within 10 ps. New chain lengths go into the integration notes.
     - ``check-views`` and its damaged inputs; the ``frozen`` check of sign-off against the DEF of 1.0's die and pins
   * - P4
     - A mutant that holds a gate's enable open changes no output when the bank also has a load multiplexer, and at a release only the main bench counts for mutants while that bench is locked, so new survivors could take the score below 26 of 30 or 14 of 20.
     - medium
     - A gated bank has no load multiplexer of its own, so the gate is its only hold and a wrong enable changes a result. New checks go into benches of their own.
     - mutants at ``signoff run --release``
   * - P5
     - The plan changed the frozen RTL in place yet judged it like an ECO, and the README named a tag that the kept repository does not hold.
     - low
     - 1.1 is a new RTL freeze with its rows in the table of changes after RTL freeze. Release 1.0 stays buildable from its named commit, and the README names commits, not tags.
     - README; a rebuild of 1.0 from its commit is not required

Review of the clock gating specification
----------------------------------------

The specification of release 1.1 (the clock gates of the sequencer, capture, dump, filter_sum and residual, and the
qualified lane-output buses) was read against the requirements alone, with the cases worked step by step and two of
them run on a copy of the sequencer unit bench. The cycle budgets, the sync latency, scan shift, capture with gaps and
across a core reset, pass boundaries and the absence of load multiplexers on gated banks held. Q1 and Q2 were run and
occur in release 1.0's RTL as well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The pair is freed when the output pass hands its last sample, and FINISH loads TIMESTAMP and FRAME from the pair about five cycles later. A sync trigger in those cycles starts a capture into the freed pair and overwrites its stamp, so the job reports the new capture's TIMESTAMP and FRAME (run: ``deadbeef`` for ``10000001``, frame 55 for 1).
     - medium
     - The job copies the stamp of its pair into its own bank (``job_timestamp``, ``job_frame``) when it takes the pair, and the result registers load from that copy. The locked vectors do not reach the case.
     - ``make unit-sequencer``, cases ``stamp_trigger`` and ``stamp_command`` (a trigger into the freed pair before FINISH)
   * - Q2
     - ``results_load`` is registered from the next state, so a core reset whose first edge is the edge that ends FINISH loads the results at that edge without raising DONE, which breaks "a reset leaves the results alone" (run: TIMESTAMP 0 to ``10000001`` with no DONE). A reset also cleared both event stages, so an event raised at the edge before it lasted one clk cycle, and no ``lite_clk`` edge saw it when it rose at one.
     - low
     - The result gate opens on ``results_load`` and the synchronized reset together, so the results load only at the edge that raises DONE. A reset clears only the first event stage and the second follows it, so an event raised at the edge before the reset still lasts two clk cycles.
     - ``make unit-sequencer``, the six reset cases: a two-cycle core reset whose first edge ends FINISH or follows it, and one after a dropped trigger, each in both ``lite_clk`` phases
   * - Q3
     - The control chapter said that every sequencer register has a synchronous reset, and the reset rule said that a reset opens every gate, though data banks have no reset and the result gate is not opened by reset. A four-state check written from the text would expect ``tau`` known after reset.
     - low
     - The text names the registers with and without a reset, and the result gate as the one gate that reset does not open.
     - four-state run (``check-xcheck``)
   * - Q4
     - The datapath chapter said that ``fs_*`` change only at an edge that leaves ``fs_valid`` high, yet every gate passes every edge in reset and scan shift, so a check written from it fails at every reset.
     - low
     - "Outside reset and scan shift" added to that rule and to the quiet-bus rule.
     - benches of the gated banks and qualified buses
   * - Q5
     - The datapath chapter required every gate's enable to come from a flop, while four sequencer gates open on a decode of flops, and the timestamp decode reads the register domain's command toggle.
     - low
     - The rule is stated for the three datapath units, the four exceptions are named with their reason in the control chapter, and their enable path is timed like the crossing between the clocks.
     - sign-off's setup and hold on the gate enables at SS and FF

Changes after RTL freeze
------------------------

Each change to the frozen RTL or its synthesis is listed with the report or test that called for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Change
     - Reason
     - Fix
     - Covered by
   * - F1
     - Shift-mode setup in run signoff-2 missed by -430.9 ps from ``lite_rst_n`` to ``s_lite_rvalid`` and by -358.3 ps from ``rst_n`` to ``m_out_tuser``. In scan mode the synchronizers pass the reset pins through, and the five AXI4-Lite handshakes, ``m_out_tvalid``, ``m_out_tuser`` and ``m_out_tlast`` were gated with the reset through logic, a port-to-port path.
     - Every handshake output, ``irq`` and ``m_out_tvalid`` leave a flop that is loaded with the synchronizer's early reset, one cycle ahead of the logic's own reset, so each still drops in the cycle in which its logic enters reset.
     - bench (every run), four-state run, a structural check of the flattened RTL that no output is reached from an input without a register; shift-mode slack in the next sign-off run
   * - F2
     - W1 to W3 and A1 to A5: the joint 8-unknown solve ended diverged or not converged in 16 of 18 model cases, and a clean channel at 4 samples a symbol ended 0.34 sample off (``runs/align-model-1.rst``).
     - The solver selects a five-unknown alignment subsystem and a seven-unknown filter subsystem of the stored system, with the new pivot rules and ``freq_small``. The sequencer counts lag moves and refinements apart, runs the filter solve in the refinement that ends the job, applies the divergence tolerance and writes LAG_MOVES and PIVOTS. The front end and lanes sum the system and residuals over the valid window.
     - solver, control, front-end and datapath unit benches against the model; bench (every run, new cases in ``doc/test_plan.rst``)
   * - F3
     - The NCO read its quarter-wave table at half steps, so f = 0 gave a constant pi/1024 and a small f a 2 pi/1024 phase step at n = 512. Cases ``freq_4`` and ``nco_pivot`` missed the noise floor by 1.2 and 1.3 dB in the model.
     - A 257-entry table from phase 0, and the accumulator starts half a step ahead so that theta rounds to the nearest step.
     - front-end unit bench case ``window_nco``; model cases ``freq_4``, ``nco_pivot``
   * - F4
     - The rtl check of signoff-2 found 362 solver registers and 57 SRAM inputs without a partner: synthesis recoded three state machines one-hot, and ``memory_dff`` moved a register into a case-table ROM (``runs/synth-2.rst``).
     - A synthesis hook marks every register ``fsm_encoding none`` and maps case-table ROMs to logic first. The RTL is unchanged.
     - signoff's rtl check on the synthesized netlist (11,875 of 11,903 registers proved, the rest equal in simulation, all SRAM inputs proved)
   * - F5
     - Run route-3 missed setup at SS by -56.7 ps at global route on seven ``u_solver/u_mac/x_sum_a`` bits, whose path ran through the MAC's zero test and its scale shifter, and by -16.9 ps on ``u_sequencer/sweep_issued`` from the solver's done and status flags.
     - The MAC's zero flag is registered and cleared at the third stage, and the scale is a power of two from the low four bits of the shift with the fifth bit folded into the start exponent. The sequencer takes the solver's done and converged flags from registers, one cycle later, and the budget tables grow by one cycle a solve (48,665 and 99,644 cycles at three lanes).
     - solver and sequencer unit benches against the model, bench (align_cycles 48,575), unit synthesis (solver +107.7 ps, sequencer +285.4 ps at SS); layout slack in the next full run
   * - F6
     - Release 1.0 draws 1.15 mW in ``u_dump`` on the ``+test=workload`` run (sign-off's per-instance power), 0.64 mW of it in 512 flops that are clocked in every cycle and 0.51 mW combinational. The slots load once per segment, and the correlation, converter and write registers move only while a slot waits or an entry is converted.
     - Each lane's slot (92 flops) is clocked through a gate opened by its ``seg_valid``, the correlation (70) and converter (100) registers through gates opened by the new flop ``dump_busy``, and the write registers (71) through a gate opened by ``converter_busy``. No gated bank keeps a hold multiplexer, and the top connects ``scan_en`` to the dump, filter_sum and residual. Estimated saving 0.60 mW of flop power. The slot adders still follow ``seg_re`` and ``seg_im``.
     - bench (every run; align_cycles 48,575 and output_cycles 2,046 as before), datapath unit bench at 3 and 4 lanes, four-state run, coverage, mutants (29 of 30 and 19 of 20); the power of the next sign-off run
   * - F7
     - Release 1.0 draws 0.76 mW in ``u_filter_sum`` on the same run, 0.38 mW in 200 flops and 0.38 mW combinational. Both stages loaded the lanes' partials in every cycle, and the partials move through the MAC passes, about 84% of a job, where no filter result is used.
     - The sum stage (121 flops) is clocked through a gate opened by lane 0's ``part_valid`` and the output stage (77) through one opened by ``sum_valid``, so ``fs_*`` hold between samples. Estimated saving 0.34 mW of flop power and about 0.12 mW in the narrowing behind the sum stage. The lane sum in front of it still follows the partials.
     - bench (every run; align_cycles 48,575 and output_cycles 2,046 as before), datapath unit bench at 3 and 4 lanes, four-state run, coverage, mutants (29 of 30 and 19 of 20); the power of the next sign-off run
   * - F8
     - Release 1.0 draws 1.97 mW in ``u_residual`` on the same run, 0.44 mW in 234 flops and 1.53 mW combinational. Its subtractors and multipliers followed ``fs_yf`` and ``fs_xd``, which moved with the lanes in every MAC cycle.
     - The error (39 flops), square (105), sample energy (38) and pass sum (50) stages are each clocked through a gate opened by the valid of the stage before. With the quiet ``fs_*`` of F7 the arithmetic moves only on valid samples, 6.3% of the workload's cycles. Estimated saving 0.40 mW of flop power and about 1.4 mW combinational.
     - bench (every run; align_cycles 48,575 and output_cycles 2,046 as before), datapath unit bench at 3 and 4 lanes, four-state run, coverage, mutants (29 of 30 and 19 of 20); the power of the next sign-off run
   * - F9
     - Sign-off's per-instance power of release 1.0 on the ``test=workload`` run gives the sequencer 2.08 mW, almost all in its 1,598 flops at 1.29 uW each. They are clocked in every cycle, though most hold their value for most of a job, and a flop behind a closed gate costs about 0.05 uW.
     - Sixteen ``orxeq_clock_gate`` instances clock the parameters, saved parameters, results, pair timestamps, residuals, divergence compare and peak-search stages, 1,506 of the 1,664 flops in the RTL. A gate opens only in the cycles in which its bank loads, on an enable registered a cycle ahead where the load is known then, and it is the bank's only hold. The result gate ignores reset, so a core reset still leaves the results alone. ``scan_en`` is a new port. From the flop counts and the gates' open cycles in the workload run (at most 406 of 146,915), the expected saving is about 1.85 mW after the 10 new enable flops, without the gates' own power. It is not yet measured.
     - bench (every run, align_cycles 48,575, output_cycles 2,046), sequencer unit bench, four-state run, coverage and mutants; power in the next sign-off run
   * - F10
     - Sign-off's per-instance power of release 1.0 on the ``test=workload`` run gives the two capture units 0.66 mW in 496 flops (``packed_samples``, ``write_data`` and the like), which are clocked in every cycle though they only change while samples are loaded.
     - Each capture unit clocks its three sample slots and its write word (232 of 252 flops) through four ``orxeq_clock_gate`` instances, opened by a one-hot register of the slot that the next accepted sample goes to. ``scan_en`` is a new port. The gates are open in 793 of 146,915 cycles of the workload run at most, so the expected saving is about 0.56 mW for both units after the 8 new flops, without the gates' own power. It is not yet measured.
     - bench (every run), capture unit bench, four-state run, coverage and mutants; power in the next sign-off run
   * - F11
     - Q1, Q2 and B7 above, each seen at the ports: TIMESTAMP and FRAME of a capture started into the freed pair before FINISH, results loaded without DONE at a reset edge, an event lost when the reset followed it by one edge, and weak captures moved a lag or more by the floored peak parts.
     - The job copies its pair's stamp when it takes the pair (39 gated flops), the result gate opens on ``results_load`` and the synchronized reset together, ``event_second`` follows ``event_first`` in reset too, and each correlation part is rounded half to even and saturated before it is squared, in the RTL and the model.
     - ``make unit-sequencer`` (nine cases at the ports) and its damaged copy, sequencer unit bench with rounding cases, ``make unit-gating`` (the job stamp gate), bench (every run, align_cycles 48,575, output_cycles 2,046), coverage and mutants (``runs/sequencer-1.rst``); the layout in the next full run
   * - F12
     - A review of every narrowing in the RTL against the rounding rule found the reciprocal's normalization of an input above 23 bits floored, in the RTL and the model alike (g = 16384 + 6j gives q = 4,194,304 against 4,194,303).
     - The normalization rounds half to even, and a carry to 2^23 gives n = 2^22 with the length one higher. The 20 locked cases come out the same.
     - ``make unit-reciprocal`` with 282 values at ties and carries (a floor copy fails 92 of them), solver unit bench, bench (every run)

Weaknesses found while building
-------------------------------

These were found by reasoning about the model and by running it on the stimulus cases. Each stays listed until the RTL
has its fix. W1 to W3 are fixed by the alignment change above, in the specification, the model and the RTL.

========  =========================================================================================================
Item      Finding
========  =========================================================================================================
W1        With oversampled signals the Farrow derivative d(n) is nearly a combination of z(n+1), z(n) and z(n-1),
          so the delay unknown is weakly determined. Its pivot ratio was 1.4e-4 to 6e-3 on the solver's own test
          signals, against a threshold of 2^-10. At four samples a symbol even a clean channel started at the
          exact delay steps 0.14 sample and diverges in the model, so most cases use two samples a symbol, which
          converge to a biased point (3.33 for a true 3.27 samples).
W2        The divergence rule (a sweep's residual above the previous one) has no tolerance, so noise at -45 dB
          makes it fire on rises of about 5%. The cases ``lo_phase``, ``echo`` and ``nco_pivot`` end diverged or
          not converged in the model, and the testbench checks that the RTL does the same.
W3        With a zero observation the derivative column is still non-zero, so pivot 6 passes and the delay drifts
          from 1.0 to 1.27 samples while SINGULAR is reported.
W4        The synthesized design has 127,531 cells against the planned 50,000 (144,168 at the first synthesis),
          mostly in the two Farrow filters, the solver's multiply-add unit and the lanes (``runs/synth-1.rst``).
========  =========================================================================================================
