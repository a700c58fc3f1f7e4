Design review
=============

The plan was reviewed before design work began, by working concrete cases through it: normal operation, limits and
errors, mode changes, and the budgets. A second review of the plan and the requirements added cases S1 to S3. Each
finding below names the failing case, its severity, the fix that is now in the specification and the test or run that
covers it. Bench runs are named by their plusargs (``test=...``).

========  ================================================================  ========  ================================================================  ============================================
Finding   Failing case                                                      Severity  Fix or reason for none                                            Covered by
========  ================================================================  ========  ================================================================  ============================================
R1        A system entry summed over 1,024 samples overflows 40 bits: a     high      Front-end outputs saturate to +-32767. System jobs are dumped     bench ``test=full_scale``, model unit test of
          tone of amplitude 0.75 gives A(0,0) = 576 against a range below             per segment and summed at 42 bits, stored as a float pair that     the segment sums
          512, and a -32768(1+j) pair overflows a search segment by one               rounds and never saturates. The solver aligns A and b to their
          LSB. Saturating each entry separately makes A indefinite.                   own block exponents.
R2        Read as the frequency step itself, the coefficient of the         high      Frequency step = Re(j u8 / h1) with the new main tap, using the   bench ``test=lo_phase``, LO phases 0, 90,
          frequency column carries the main tap's gain and LO phase: at               solver's reciprocal. The column is centred, (n - 512)/1024.       180 and 270 degrees with a frequency offset
          180 degrees the offset doubles, at 90 degrees it stays.
R3        With taps on z(n), z(n-1), z(n-2) a pre-cursor echo cannot be     high      Phi holds z(n+1), z(n), z(n-1) and their conjugates, so lag 0     bench ``test=echo``, symmetric echo
          cancelled and the joint fit biases the delay by about a sample.             is the middle tap.
R4        Nothing added the lanes' filter partial sums. Two lanes take      medium    ``filter_sum`` added. LANES is 3 or 4, chosen from the first      ``FIGURE output_cycles`` of
          three cycles a pair, and the plan's own figures picked four.                synthesis, and 2 is ruled out.                                    ``test=workload``; runs/ synthesis record
R5        The kit's fakeram_256x128 model ORs a write into the old word,    medium    Plain-write models with each LEF's pin names for all three        ``test=workload`` runs three capture pairs,
          so a reused bank reads new OR old data. The other two macros                macros.                                                           so every bank is reused
          ship a stub or a model with other ports.
R6        A core reset during the solve never reaches lanes behind closed  high      The domain's reset is ORed into every clock gate's enable in      bench ``test=resets``; four-state Icarus run
          clock gates, which keep stale valid bits.                                   ``orxeq_clock_gate``.                                             (planned with the routed netlist)
R7        A core reset alone clears the core's copy of a command toggle,   high      While either domain is in reset the core's copy of each toggle    bench ``test=resets`` and
          so the core runs a start nobody wrote. A lite reset alone looks             is loaded from the lite side, and a command written during a      ``test=crossings``
          like a new toggle. A one-cycle event can fall between lite_clk              core reset is dropped. Events to lite_clk are held two clk
          edges.                                                                      cycles.
R8        BPSK after derotation makes the conjugate columns copies of the  high      A pivot below a threshold of its diagonal marks the unknown       bench ``test=bpsk`` and ``test=zero_obs``
          direct ones, a muted observation makes A zero, and the pivot is             failed. The reciprocal of zero is defined, updates are limited,
          then 0 or negative. The residual guard never checks the last                singular, not converged and diverged are status bits, and the
          solve.                                                                      output pass reports its own residual.
R9        A core reset during output backpressure drops m_out_tvalid       medium    ``m_out_tuser`` marks the first pair of every frame.              bench ``test=resets`` (reset with
          without tlast, and a sink that was not reset joins two frames.                                                                                m_out_tready low in mid-frame)
R10       The sync bus cannot pass in shift mode, where its registers       low       The fixed latency holds in functional mode only. The sync         scan shift simulation (planned with the
          carry scan data.                                                            registers are on a chain.                                         routed netlist)
R11       The stock clock tree measured up to 480 ps at this size, and a   high      LVT clock buffers, BUFx12 roots and M5 clock wire RC before the   insertion and skew script after the tree
          delay chain cannot remove an excess over 350 ps.                            tree, then each root padded to 350 ps.                            (planned)
R12       The abutted sync path has 443 ps inside each instance, not        low       Inputs and outputs carry a minimum delay of 0, and hold at FF is  two abutted instances timed from the
          941 - 940 ps, and hold at FF is the real risk.                              checked on the chain.                                             Liberty models (planned)
S1        ``rst_n`` falling just before a clk edge reaches thousands of    high      Each reset synchronizer output passes two ordinary flops on its  bench ``test=resets`` (reset a few ps before
          inputs at different times: the output FIFO can lose its read                ungated clock before any logic or clock gate uses it, so the     an edge with a pair waiting)
          pointer while m_out_tvalid stays high, and a clock gate can                 reset edge is aligned to the clock and timed. The minimum reset
          give a runt pulse.                                                          lengths include the two cycles.
S2        A frequency update that pivots at n = 512 meets a phase           high      theta(n) = f (n - 512): the accumulator starts at -512 f in      bench ``test=nco_pivot``; model unit test
          accumulator that starts at zero at n = 0, so every equalized                every pass, in the model and the RTL.
          sample is rotated by half the capture's phase drift.
S3        Keeping old taps for failed pivots counts their contribution     high      The solver solves for increments with b' = b - A u_prev (delay   bench ``test=bpsk`` (aligned BPSK after a
          twice: with BPSK after a sweep that left a conjugate tap, the               and frequency entries of u_prev zero), and a failed pivot gives   sweep that left a conjugate tap)
          output is 1.25 x.                                                           a zero increment.
========  ================================================================  ========  ================================================================  ============================================
