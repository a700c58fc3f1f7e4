Test plan
=========

The top-level testbench ``tb/orxeq_tb.sv`` drives ``orxeq`` only at its ports, as ``dut``, and checks it against
``doc/interface.rst`` and the vectors that ``model/stimulus.py`` writes to ``tests/cases/``. It is built by Verilator
(``--binary --timing``) with every file in ``rtl/`` and the SRAM models in ``rtl/sim/``, and it runs from the project
root once for each plusargs entry below. A run passes when its last line is ``BENCH PASS``. Every mismatch is printed as
an ``ERROR`` line, and a run with any of them ends with ``BENCH FAIL``. Missing vector files fail the run.

Up to 200 errors are printed, and at most four mismatching pairs of each frame, followed by a count of the frame's
mismatches. ``+errors_shown=N`` and ``+pair_errors=N`` raise these limits when a failure is debugged, and
``+watchdog=N`` sets the watchdog in ``clk`` cycles.

Stimulus and timing
-------------------

``clk`` runs at the period given by ``+period_ns`` (941.18 ps nominal, rounded to 941 ps). ``lite_clk`` toggles in the
same simulation step as every rising edge of ``clk``, so its rising edges line up with every other ``clk`` edge and no
``lite_clk`` flop sees a ``clk`` flop that has already moved. Inputs change on the falling edge of ``clk``, and outputs
are sampled just before the rising edge. AXI4-Lite requests start half a ``clk`` period after a ``lite_clk`` edge.

Random choices come from the bench's own xorshift generator seeded from ``+seed``, so a run repeats exactly. The
case runs use random ``tvalid`` gaps in bursts (0, 10, 50 or 90% gaps, changed every 64 samples), random
``m_out_tready`` (70% high, with pauses of 20 to 80 cycles) and random AXI4-Lite timing (address and data up to two
cycles apart, random ``bready`` and ``rready``).

The vectors come from the model's job flow of the specification (``run_job`` in ``model/orxeq.py``): the alignment
and filter solves, sums over the valid window, the divergence tolerance and the NCO table that holds phase 0. Each
case folder holds the captures (``ref.hex``, ``obs.hex``), the start values (``config.hex``), the 1,024 output pairs
of every job (``expect_out.hex``), thirteen lines of results for every job (``expect_regs.hex``: DELAY, FREQ, RESULT,
RESIDUAL, OUT_RESIDUAL, TAP0 to TAP5, PIVOTS and the events) and ``info.txt``, which gives the purpose and the model's
outcome of every capture. ``python3 model/stimulus.py`` writes them all again, and it stops with an error when a
case's model outcome no longer shows what the case is for.

Checks in every run
-------------------

=========================================  ===========================================================================
Check                                      Rule
=========================================  ===========================================================================
output pairs                               every pair equals ``expect_out.hex`` in order, ``m_out_tuser`` only on pair
                                           0 and ``m_out_tlast`` only on pair 1023, and no pair arrives with no frame
                                           due
output hold                                a pair that waits keeps ``tvalid``, ``tdata``, ``tuser`` and ``tlast``
                                           (not checked across a core reset)
results                                    DELAY, FREQ, RESULT, RESIDUAL, OUT_RESIDUAL, TAP0 to TAP5 and PIVOTS equal
                                           ``expect_regs.hex`` after DONE, in every bit. A wrong RESULT or PIVOTS is
                                           printed field by field (flags, ITERATIONS, LAG_MOVES, and the alignment
                                           and filter halves). IRQ_STATUS bits 3 to 0 equal the raised events, and
                                           TIMESTAMP and FRAME equal the trigger's bus word (0 for a command)
captures                                   each stream takes exactly 1,024 samples, none after that and none without
                                           a request
capture start                              both ``tready`` outputs are first high at the fifth ``clk`` edge after the
                                           edge that takes a COMMAND write, or at the third after the edge that
                                           samples a trigger
sync bus                                   ``sync_n_o`` equals ``sync_s_i`` of two edges before, at every edge after
                                           the second, in reset too
resets                                     from the second edge after a reset pin falls to the fourth edge after it
                                           rises, ``s_ref_tready``, ``s_obs_tready`` and ``m_out_tvalid`` (core), and
                                           every AXI4-Lite ready and valid (register domain) are 0, and ``irq`` is 0
                                           from one edge later, since IRQ_STATUS clears at the first edge in reset
AXI4-Lite                                  responses are OKAY, come after their request, and hold until taken
watchdog                                   a run ends with ``BENCH FAIL`` after 4,000,000 ``clk`` cycles
=========================================  ===========================================================================

RESIDUAL and OUT_RESIDUAL are summed over the valid window in the model, so their check is also the check of the
window bounds. ITERATIONS counts alignment solves and LAG_MOVES the lag moves, as the model counts them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Plusargs
     - What it does
     - Covers
   * - ``+test=workload``
     - three pairs of case ``workload`` back to back, so both banks are used twice, with ``m_out_tready`` high
       and no gaps
     - R4, R5, figures
   * - ``+test=full_scale +seed=1``
     - cases ``full_scale`` and ``peaks``
     - R1
   * - ``+test=lo_phase +seed=2``
     - case ``lo_phase``, LO phases 0 to 270 degrees
     - R2, B1, W2
   * - ``+test=echo +cases=echo,clean_4,clean_8 +seed=3``
     - symmetric echoes, and clean channels at four and eight samples a symbol
     - R3, A3, B3, W1
   * - ``+test=bpsk +cases=bpsk,pivot_double,bpsk_lo +seed=4``
     - real BPSK without and with an LO offset, and a g1 pivot that fails only in the second solve
     - R8, S3, A5, B3
   * - ``+test=zero_obs +cases=zero_obs,obs_high +seed=5``
     - an observation of zeros, and one 20 dB above the reference
     - R8, A5, B2, B3, W3
   * - ``+test=nco_pivot +cases=nco_pivot,start_freq,offset +seed=6``
     - LO offsets with the start at the right delay
     - S2, A1, B1
   * - ``+test=lag_edge +cases=lag_edge,lag_5,window +seed=7``
     - lag moves, and the valid window at D = 0 and D = 505
     - A2, A3, B5
   * - ``+test=convergence +cases=not_converged,diverged +seed=8``
     - both limits of a job, and a divergence with restored parameters
     - B4, B6, W2
   * - ``+test=resets +seed=9``
     - resets alone and together, see below
     - R6, R7, R9, S1
   * - ``+test=crossings +seed=10``
     - resets in each cycle of a crossing
     - R7
   * - ``+test=interfaces +seed=11``
     - register map, requests that meet, trigger and sync bus
     -

Without ``+cases`` a case run takes the case of its test name, except that ``full_scale`` also takes ``peaks``. In the
case runs each capture is processed alone. Odd captures are started by a qualified trigger with a random frame index
and frame match enabled, even ones by COMMAND.CAPTURE. The ``resets`` and ``interfaces`` runs use the captures of
``workload``.

The workload run prints two figures. ``align_cycles`` counts ``clk`` cycles from the edge that takes the last sample
of the later stream of the first pair, while the core is idle, to the edge that takes that job's last output pair.
``output_cycles`` is the largest span from the first pair of a frame to its last. The limits are 50,000 and 2,048 at
three lanes. The cycle budget is written for a pair that converges in exactly two refinements without a lag move, so
every workload pair starts 0.03 sample late of its true delay (more than 1/64 sample, and not a point taken from the
model's result), and the run fails when the vectors expect anything else of a workload pair.

Resets
~~~~~~

The ``resets`` run holds both pins low from power-up across exactly two edges of ``lite_clk`` and offers a read of ID
in the first ``lite_clk`` cycle after the release, which must be taken at the fifth edge. It then applies, at the
minimum length unless noted:

* a core reset in the middle of a capture, with ``tvalid`` high and the command toggle left at 1, after which no
  capture may start and DELAY_INIT keeps its value,
* a 40-cycle core reset during which STATUS.CORE_IN_RESET must read 1 and a COMMAND write is dropped without OVERRUN,
* a core reset in the first alignment solve (``SOLVE_OFFSET`` cycles after the job leaves idle),
* the same pair again, with a register reset in the middle of the job and of a read and a read of ID in the first
  cycle after it. The registers must read their reset values, no capture may start, and the job must finish with its
  expected results and frame,
* a core reset with ``m_out_tready`` held low in the middle of a frame, then a whole frame that must start with
  ``tuser``,
* a core reset 5 ps before the ``clk`` edge that takes a waiting pair, where every pair taken must still be the right
  one, then a whole job.

No job cut by a core reset may raise an event.

The ``crossings`` run moves a minimum-length reset (core, register, both) from two cycles before to nine cycles after
a COMMAND write, and from two cycles before to nine after a trigger that raises OVERRUN during a capture. The core and
combined resets may let the command through only when they come early enough, so the row of outcomes must fall from 1
to 0 at most once and end at 0. A register reset after the command has crossed must leave the capture running. For
OVERRUN, the row under a core reset must rise once and end at 1, and no other IRQ_STATUS bit may be set.

Registers and requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``interfaces`` run reads every register after reset, writes ones to every read-write register to check field
widths and sign extension, writes read-only and unmapped addresses (including 0x104, 0x404 and 0x814, which alias a
register if the decode is short), and checks the byte strobes. A read of CTRL is moved from the cycle of a write to
three cycles after it, and each read must return the old value when its address is taken no later than the edge at
which the write takes effect, and the new one after that. The latency from a trigger to OVERRUN is measured for both
phases of ``lite_clk``, and then a W1C of a set OVERRUN is crossed with a new overrun at 12 offsets. The bit must stay
set whenever the new event lands at or after the edge at which the clear takes effect.

A trigger without SYNC_ARM and one with a frame index that does not match must not start a capture. Two jobs are then
started by matching triggers, and their TIMESTAMP and FRAME are checked. The second is started while the first runs, by
a trigger in the cycle in which a COMMAND write takes effect, so the command must be dropped with OVERRUN. OVERRUN is
raised by a trigger and by a command during a capture and by a command with both pairs full, and ``irq`` is checked
against IRQ_ENABLE.

Cases
-----

Unless the table says otherwise, a capture is QPSK at 0.3 rms and 2 samples a symbol, with gain 0.8 and noise at
-45 dB. The outcome is the model's, and the bench expects exactly that of the RTL. Each capture's ``info.txt`` also
gives its delay and frequency error and its output error against the floor, which is the error of a filter solve at
the true delay and frequency.

=================  ==========================================  ==============================================  ========
Case               Captures                                    Model outcome                                   Covers
=================  ==========================================  ==============================================  ========
``workload``       three pairs with gain 0.7, LO offset 2e-5   each converges in 2 refinements                 R4, R5
                   rad/sample, IQ image -34 dB, echo 0.03 one
                   sample early, start 0.03 sample late
``full_scale``     tone of amplitude 0.99 delayed 1.5          tone: a lag move of -1, then 3 refinements in   R1
                   samples, and QPSK at 0.55 rms with gain     which the delay and h_s pivots fail, SINGULAR
                   1.0                                         and NOT_CONVERGED (PIVOTS 0x6C0C). QPSK:
                                                               converges in 2
``peaks``          QPSK at 0.7 rms, gain 1.0, echo 0.05 one    converges in 2 with h2 clearly nonzero          R1
                   sample late
``lo_phase``       LO offset 1e-4 rad/sample at LO phases 0,   each converges in 2, within 1e-6 rad/sample     R2, B1
                   90, 180 and 270 degrees, start exact
``echo``           symmetric echo of 0.1 and of 0.3 at +-1,    both converge in 2                              R3, A3
                   start exact
``clean_4``        4 samples a symbol, start 0.3 sample late   converges in 3, 0.0005 sample off               W1
``clean_8``        8 samples a symbol, start 0.3 sample late   converges in 2, h_s fails (PIVOTS 0x0008), no   B3, W1
                                                               SINGULAR
``bpsk``           real BPSK, start exact                      converges in 1, g1 fails in both solves         R8, B3
                                                               (PIVOTS 0x7010), no SINGULAR
``pivot_double``   BPSK with an IQ image of -26 dB, FREQ_INIT  g1 passes in the first alignment solve and      S3
                   4.5e-4 rad/sample                           fails in the second, converges in 3 (PIVOTS
                                                               0x7010), no conjugate tap in the output
``bpsk_lo``        real BPSK with an LO offset of 1e-4         converges in 2 (PIVOTS 0x7010), no SINGULAR     A5, B3
                   rad/sample
``zero_obs``       observation all zero                        1 refinement in which h1 fails, SINGULAR and    R8, A5,
                                                               NOT_CONVERGED, DELAY and FREQ unchanged         B3, W3
                                                               (PIVOTS 0x001B)
``obs_high``       8 samples a symbol, reference at -32 dBFS,  converges in 2, the delay pivot passes on its   B2
                   observation 20 dB above it                  own floor
``nco_pivot``      LO offset of 0.2 rad over the capture,      converges in 2. Capture 1: converges in 1, and  S2
                   and one of pi/4 rad/sample with FREQ_INIT   the NCO reads the table's middle entry at
                   2^29, both started at the delay             every odd n in every pass
``start_freq``     4 samples a symbol, start at the delay, LO  converges in 2 at the floor (-44.8 dB)          A1, B1
                   offset 1e-4 rad/sample
``offset``         start at the delay, LO offset 1e-3          converges in 2 at the floor (-44.6 dB)          B1
                   rad/sample
``lag_edge``       start 7 samples early, and 8 late           a lag move of +7 and of -8, each followed by 1  B5
                                                               refinement (LAG_MOVES 1)
``lag_5``          start 4.85 samples early                    a lag move of +5, then converges in 2           A3, B5
                                                               (LAG_MOVES 1)
``window``         D = 0 (delay 0.35, start 0.1) and D = 505   both converge in 3, the second over 516 window  A2
                   (delay 505.3, start 505.0)                  samples
``not_converged``  workload channel with an LO offset of 3e-3  NOT_CONVERGED after 3 refinements. Far start:   B4, B5
                   rad/sample started 0.27 sample early, and   3 lag moves, the fourth not made, ITERATIONS 0
                   a start 14.3 samples early                  and NOT_CONVERGED
``diverged``       observation 26 dB down from sample 256 on,  1 refinement, then DIVERGED with the start      B6, W2
                   start 0.2 sample late                       parameters and unit taps, ITERATIONS 1
=================  ==========================================  ==============================================  ========

Under the old rules ``diverged`` was a clean channel at four samples a symbol and ``not_converged`` the workload's
channel started 0.27 sample early. Both now converge, so we searched the model for captures with these outcomes. Phase
jumps, gain rises, delay jumps, chirps and random impulses within the capture, starts up to 30 samples outside the
search range, and levels up to 12 dB below the stated minimum (20 dB at eight samples a symbol) never diverged on
their own. An observation that drops by 14 or 26 dB within its first 256 samples diverged in 44 of 108 trials, and
``diverged`` uses a drop of 26 dB at sample 256. For ``not_converged`` an LO offset of 3e-3 rad/sample needs more
than three refinements, and a start outside the search range reaches the lag move limit.

Review findings and their cases
-------------------------------

The findings of the alignment change (A1 to A5, B1 to B8) and the weaknesses W1 to W3 of the design review are
checked by these cases.

=======  ==============================  ===============================================================================
Finding  Bench cases                     What the bench sees
=======  ==============================  ===============================================================================
A1       ``start_freq``                  a second refinement after a start at the delay, and the filter solve's
                                         frequency step in FREQ and in the output pairs
A2       ``window``, and every case      the system, RESIDUAL and OUT_RESIDUAL summed over the window, at D = 0, D = 505
                                         and the D of every other case
A3       ``lag_5``, ``lag_edge``,        lag moves that ITERATIONS does not count, and h_s taking a symmetric echo of
         ``echo``                        0.3 in two refinements
A4       none                            figures of the model only, since the cost of an asymmetric echo shows at no
                                         register
A5       ``bpsk_lo``, ``zero_obs``       the g1 pivot failing without SINGULAR, and a muted observation ending at once
                                         with SINGULAR and with DELAY and FREQ unchanged
B1       ``offset``, ``start_freq``,     no convergence while the frequency word is 2^16 or more
         ``lo_phase``
B2       ``obs_high``                    the delay pivot against its floor of 2^26
B3       ``clean_8``, ``bpsk``,          SINGULAR only from the h1, frequency and delay pivots, and both halves of
         ``bpsk_lo``, ``zero_obs``,      PIVOTS
         ``full_scale``
B4       ``not_converged``               the limit of three lag moves. The longest job, three lag moves and three
                                         refinements, is not run
B5       ``lag_edge``, ``lag_5``,        LAG_MOVES of 1 and 3
         ``not_converged``
B6       ``diverged``                    ITERATIONS 1 after a divergence
B7       ``weak_capture`` (own bench)    both captures at -40 dBFS refine in place, with the rounded peak parts
B8       every case that converges       the sign of the delay step
W1       ``clean_4``, ``clean_8``,       captures at four and eight samples a symbol converge to the true delay
         ``start_freq``
W2       ``lo_phase``, ``echo``,         cases that ended diverged or not converged under the old rule now converge,
         ``nco_pivot``, ``diverged``     and ``diverged`` still exceeds the tolerance
W3       ``zero_obs``                    DELAY keeps its start value
=======  ==============================  ===============================================================================

Mutants
-------

The mutant check of ``signoff`` draws 30 mutants over all modules and 20 more in control logic. The numbers below are
those of the draw on the RTL of the split alignment and filter solves. Mutants 24 and 103 were proved to change no
output and were replaced. Before the second capture of ``nco_pivot`` was added the bench caught 28 of 30 and 19 of
20. It now catches 29 of 30 and 19 of 20, and these three mutants were the survivors. The draw on the solver and
sequencer timing change (commit c830f15) gives the same 29 of 30 and 19 of 20, with mutant 5 and mutant 109 (the
slot valid reset of mutant 108, numbered anew) as the survivors. For release 1.1 the clock gates were drawn on
twice while they were built apart. With the gates of the dump, filter_sum and residual alone the bench caught 29 of 30
and 19 of 20, with the same two survivors (the window mask bit then mutant 6) and mutants 24 and 103 again replaced as
proved. With the gates of the sequencer and capture banks alone it caught 29 of 30 and 18 of 20, with survivors 6 and
110 (the earlier 5 and 109, numbered anew) and mutant 106.
The draw on the whole 1.1 RTL (commit 6bc3a91, ``signoff run --only lock,design,bench,coverage,mutants``) gives the
same: 29 of 30 and 18 of 20, with survivors 6, 106 and 110 as described below. Coverage is 99.4% of the lines and
97.2% of the branches.

======  ==================================================  ==========================================================
Mutant  Change                                              Outcome
======  ==================================================  ==========================================================
5       bit 2 of the slot index stuck at 1 in the window    Not observable. It sits in the upper bound test of window
        mask of the front end                               position 1 alone, where index + 1 is at most 1,024 with or
                                                            without the stuck bit, so the test is always true.
18      bit 0 of the middle table entry T[128] inverted     Caught by ``+test=nco_pivot`` through capture 1 of
        in the NCO lookup of the upper half (``u_far``),    ``nco_pivot``. T[128] is read only at a phase index of 128
        so 23,171 instead of 23,170                         plus a multiple of 256, an odd multiple of pi/4. Of the
                                                            other cases only capture 0 of ``not_converged`` gets
                                                            there, in 4 samples of a pass, and a one-LSB error of sine
                                                            or cosine moves a derotated sample by less than one LSB
                                                            before rounding, so nothing changed. Capture 1 reads it
                                                            in 512 samples of every pass, and the mutant changes 749
                                                            of its output pairs and FREQ, RESIDUAL, TAP0, TAP3 and
                                                            TAP4.
108     reset of the front end's slot valid pipeline lost   Not observable. The operand bus registers reset the job
                                                            field to the idle code (job 63 in every lane, which no
                                                            lane decodes), and only a first slot reloads it. The
                                                            first-slot flag keeps its reset, so slots left over from
                                                            before a reset raise ``op_valid`` but reach the lanes as
                                                            idle slots.
106     ``fill_complete`` stuck at 0 as the load condition  Not observable. ``older_pair`` only chooses between two
        of ``older_pair`` in the sequencer, so it stays 0   pairs that are full and waiting at the same time, and that
                                                            never happens. A pair that becomes full while the
                                                            sequencer is idle starts a job in the next cycle, and the
                                                            pair of a running job is freed a few cycles before the
                                                            job ends, when its last pair enters the output FIFO.
======  ==================================================  ==========================================================

Mutant 5 is entry 6 and mutant 108 entry 104 of the earlier draws, where the same reasoning was given. Mutant 102,
``row[1]`` inverted in the valid-bit select of the scaling op's read-after-write hold in the solver, was open in an
earlier draw. In the present schedule that hold never binds, because every y_i is written before the gain op issues,
so no directed case can make it stall. The inverted select makes the scaling op wait for the valid bit of another row
instead, and the solve hangs. The solver unit bench now catches it, since its solves run into the timeout of 2,000
cycles, and in this draw so does the top-level bench, where the first job of ``+test=zero_obs`` never raises DONE.

One mutant of an earlier draw is not drawn now. It holds bit 8 of the sum row at 1 in the last carry-save level of
the reciprocal's multiplier (``sum`` of ``u_multiplier`` in ``orxeq_reciprocal``), which adds 2^8 to every product
whose sum row has a 0 there. The product is then rounded by 2^20 or 2^24, and q changes by one LSB where the rounding
moves. A one-LSB change of q reaches a port only through further roundings, so the top-level bench does not see it,
and the reciprocal has a bench of its own.

``make unit-reciprocal`` runs ``tests/unit/solver/run_reciprocal.sh``. Its generator, ``gen_reciprocal_vectors.py``,
writes q of every normalized input (n = 2^22 to 2^23 - 1) and a list of 35,645 other values from ``model/solver.py``.
The list holds edge values, random values of every length, and each input that the mutant changes, at its own length
and shifted to others. The generator also models the multiplier's Booth rows and carry-save tree bit by bit and lists
the normalized inputs whose q the mutant changes. ``reciprocal_tb.sv`` drives eight copies of ``orxeq_reciprocal`` and
checks q, the count and the latency (19 cycles, 2 for a zero input) of every input. The script runs the bench on the
RTL as Verilator reads it and as Yosys reads it, the latter on every 64th normalized input and the whole list because
the bit-level netlist simulates slowly. It then applies ``tests/cases/reciprocal_mutant.sed`` to a copy of the RTL in
the build folder and runs the bench on that copy. The script fails unless both readings pass and the copy fails on
exactly the inputs that the generator predicts.

On the RTL of commit cbea12c the script gave these results in 54 s with two threads on a busy 15-core machine:

=======  =========================================  =================  ==============================
Run      Inputs                                     Mismatches         Result
=======  =========================================  =================  ==============================
RTL      4,194,304 normalized, 35,645 listed        0                  ``BENCH PASS 4229949 inputs``
Yosys    65,536 normalized, 35,645 listed           0                  ``BENCH PASS 101181 inputs``
mutant   4,194,304 normalized, 35,645 listed        952 and 2,768      ``BENCH FAIL 3720 mismatches``
=======  =========================================  =================  ==============================

The mutant changes q for 952 of the 2^22 normalized inputs (463 up by one LSB and 489 down by one), and the 2,768
listed values that fail are exactly those that normalize to one of them. The generator's model gives the same 952.
The earlier count of 826 inputs was not reproduced. The script also failed, as it must, on three damaged inputs:

* a wrong seed table entry in a copy of the RTL, where both readings fail,
* a sed file that changes nothing,
* a sed file whose change leaves the function as it is, where the copy passes and the mutant is reported as not
  caught.

Clock gates and qualified buses
-------------------------------

A gated bank has no hold of its own, so a gate that opens in a wrong cycle can change a result that the top-level
bench never reads, and a gate held open changes no output at all for the search stages. We therefore check the gates
and the qualified buses directly, with checkers that ``tests/unit/gating`` binds into the units. Each checker judges a
cycle at the falling edge after the edge that ends it.

==============  ===============================================================================================
Checker         Rule
==============  ===============================================================================================
``gate_check``  In a cycle whose open condition (the last column of the gate tables in ``doc/spec/control.rst``
                and ``doc/spec/datapath.rst``) is low, with reset released and ``scan_en`` low, the gate's clock
                does not pulse and no register of the bank changes. In a cycle whose condition is high the clock
                pulses once. The bank's width must equal the table's flop count. The check fails when the bank
                was never closed.
``bus_check``   In a cycle whose qualifier is low, no register that takes the bus changes. After a cycle with
                the qualifier high, the copied fields (job and index, or index, kind, x_d and inside) equal the bus
                of that cycle. The bus must have moved in at least one cycle with the qualifier low, and the
                consumer must have loaded at least once, else the check fails.
==============  ===============================================================================================

The open condition is taken from the named signals where the tables name them (``tau_load``, ``read_valid``,
``seg_valid[k]`` and so on). Where the table gives a rule instead, the checker builds the condition from it:

* ``u_compare_gate`` is open in the four cycles after a sweep residual load, a save load, ``take_pair`` or DECIDE,
  and in the four cycles after reset.
* ``g_stamp[p].u_gate`` is open in the cycle before ``capture_start`` with ``capture_pair`` = p.
* A capture slot i is open while ``capturing`` with the count of accepted samples equal to i modulo 4, counted by the
  checker from ``s_tvalid`` and ``s_tready``.
* The dump's correlation and converter gates are open while a bit of ``pending`` is set or ``converter_busy`` is high.
* ``u_results_gate`` is open with ``results_load`` high and ``rst_n`` high. Its own reset input is tied off, so its
  bank is checked through reset as well.

``make unit-gating`` runs ``tests/unit/gating/run.sh``. It builds the top-level bench with the checkers bound in and
runs ``+test=workload``, in which all 37 gates of the tables and the ``seg_*`` and ``part_*`` buses are checked. The
``fs_*`` bus is not checked there, because ``u_fs_gate`` holds it between samples, so it never moves while ``fs_valid``
is low. ``bus_tb.sv`` drives the dump, filter_sum and residual alone with buses that change in every cycle and random
qualifiers (segments every 128 cycles, partials at most every other cycle) for 20,000 cycles, and checks the three
buses and the 12 gates of these units. The script then runs each bench on a copy of the RTL damaged by a sed file:

===============================  =============================================  ==============================================
Sed file                         Damage                                         Must fail
===============================  =============================================  ==============================================
``gating_gate_damage.sed``       ``u_lag_gate`` of the sequencer held open      ``lag_check`` in the workload run
``gating_job_stamp_damage.sed``  ``u_job_stamp_gate`` held open                 ``job_stamp_check`` in the workload run
``gating_results_damage.sed``    ``u_results_gate`` held open                   ``results_check`` in the workload run
``gating_bus_damage.sed``        ``error_kind`` of the residual on ``clk``      ``fs_bus_check`` in ``bus_tb``
===============================  =============================================  ==============================================

The script prints a line for every check and for each damaged copy, and ends with the count of passed and failed
lines. It fails when any check fails, when a run reports fewer checks than expected, when a sed file changes nothing
or when a damaged copy passes. On the RTL with the job stamp gate it took 2 min 45 s with three threads and ended in
``gating: 63 passed, 0 failed``. Every gate was closed in at least 137,676 of the workload's cycles, and ``tau``,
``freq`` and ``taps`` loaded 6, 9 and 12 times in its three jobs. On the damaged copies ``lag_check`` saw the clock
pulse in all 146,508 closed cycles and the bank change in 137,205 of them, and ``fs_bus_check`` saw ``error_kind``
change in 7,489 of the 15,079 cycles with ``fs_valid`` low. ``job_stamp_check`` saw the clock pulse in all 146,889
closed cycles, although the bank never changed, and ``results_check`` saw it pulse in all 146,911 closed cycles and
the bank change in 27 of them. Note that the top-level bench's workload run still ends in ``BENCH PASS`` with
``u_lag_gate`` or ``u_job_stamp_gate`` held open.

Three limits remain. The widths of the dump's slot banks sit inside generate blocks, which a bound checker cannot
measure, so their 92 flops are taken from the table unchecked. The lane gates and the solver gate are not in the
tables and are not checked here. The workload resets the core only at its start, never at FINISH, so the ``rst_n``
term of the result gate's condition is never exercised. A copy whose ``results_open`` is ``results_load`` alone passes
``results_check`` in the workload run and in ``+test=resets``, which is why the damaged copy holds the gate open
instead. The reset at FINISH is driven by the ``reset_at_finish`` cases of ``make unit-sequencer``, which judge the
results and DONE at the ports.

Sequencer cases at the ports
----------------------------

``make unit-sequencer`` runs ``tests/unit/sequencer_cases/run.sh``, a bench of its own beside the top-level bench,
for three behaviours that the locked runs do not reach. Each case prints a ``CASE`` line with its figures, and the
script fails when a case fails or a run ends without its verdict.

==========================  ===========================================================================================
Case                        What is driven and what must be seen
==========================  ===========================================================================================
``stamp_trigger``           a job on a pair triggered with timestamp 0x00001111 and frame 0x11, and near the end of its
                            output pass a trigger every other cycle until one starts a capture into the freed pair.
                            After DONE, TIMESTAMP and FRAME read 0x00001111 and 0x11
``stamp_command``           the same with the job's pair started by a command, so both read 0
``reset_at_finish_*``       a two-cycle core reset whose first edge ends FINISH, in both ``lite_clk`` phases. The
                            previous results stay and DONE is not set
``reset_after_finish_*``    the same one edge later. DONE is set and the new results are read
``overrun_reset_*``         a dropped trigger at the edge before a core reset. IRQ_STATUS reads 0x10 and ``irq`` is high
``weak_capture``            QPSK at 4 samples a symbol, both captures at -40 dBFS, the observation 0.169 sample late
                            (``tests/cases/weak_capture``, from ``weak_capture.py``), run through the top-level bench.
                            Every register and pair matches the model, and DELAY is 0.1707 samples with no lag move
==========================  ===========================================================================================

The reset cases first run an undisturbed job to find the edge that ends FINISH, and every run checks that its reset
fell on the planned edge and phase. ``make unit-sequencer-before`` runs the same bench on a copy of the sequencer with
the mends taken out by ``tests/cases/sequencer_before.sed`` and requires each of the three groups to fail. On that
copy the stamps read 0x00002222 and 0x22, four of the six reset cases fail (the other two are the phases in which the
old design already behaved), and the weak capture ends 1.1714 samples off after two lag moves. Both targets run in
CI.

Coverage
--------

``make coverage`` runs the coverage check of ``signoff`` on the twelve runs, and CI runs it on every landing. On
commit 9f7b793 the runs reached 98.8% of the RTL's lines and 96.5% of its branches, against 90% for each.
On commit c830f15, after the alignment change and the solver timing change, they reached 99.4% of the lines and
97.2% of the branches. The MAC's zero flag is cleared at its third stage. No case was built to make that clear
change a result, so it stays unchecked.
``build/signoff/coverage/coverage/uncovered.txt`` lists what was not reached.

Checks on the layout
--------------------

These scripts measure what ``signoff`` does not. ``make signoff`` runs each of them on the routed database, together
with a damaged input for each that must fail.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.tcl`` reads the placed or routed database in OpenROAD (``ODB``, by default ``6_final.odb``) and
follows each of the eight chains from ``scan_in`` through SI and QN, across buffers and inverters, to its
``scan_out``. The check fails when a chain ends on another port, a scan flop is on no chain, a chain holds anything
but scan flops, or a flop of chains 0 to 6 is not clocked from ``clk`` and one of chain 7 from ``lite_clk``. The
aligning flops of the reset synchronizers are allowed on the chains because ``scan_mode`` bypasses them, and the
flops with the asynchronous reset are on none. The netlist is then cut down to the scan path and the trees behind
every SE and CLK pin, with D and the clock-gate enables left unknown, and simulated in Icarus with gate models made
from the SS Liberty files. Each clock gate gets a latch model that stays closed while its latch is unknown, so that an
unknown clock cannot shift data. The testbench shifts an xorshift pattern through all chains at once for twice the
longest chain plus 64 edges and checks every bit at ``scan_out``, inverted once per flop. It prints one
``FIGURE scan_chain_N`` line per chain and ``SCAN PASS`` or ``SCAN FAIL``. ``make check-scan-bad`` crosses chains 2
and 3 at their last flops (``tests/cases/scan_damage.tcl``) and must fail both the trace and the shift.

Four-state run
~~~~~~~~~~~~~~

``tb/orxeq_xcheck_tb.sv`` runs ``orxeq`` at three lanes in Icarus Verilog with every register and SRAM word unknown,
and first checks that the control outputs really are unknown. Both reset pins are held low across exactly two edges
of their own clocks. From the third ``lite_clk`` edge on, the ready, valid, ``tuser``, ``tlast`` and ``irq`` outputs
must be known before every ``clk`` edge, and ``bresp`` and ``rresp`` must be 0 while valid. The run idles for 400
cycles, reads ID, writes and reads back CTRL and IRQ_ENABLE, and takes 24 samples of a capture. It then resets the core
alone while samples flow and repeats the register access and the capture. ``scripts/xcheck.sh`` copies the RTL to
``build/xcheck`` and rewrites the few constructs that Icarus 13 does not accept (constant arrays, whole unpacked array
copies, a part-select after a variable index, an enum conditional and a struct member of an array element) into
equivalent forms, so the run is on that copy. ``make check-xcheck-bad`` removes the reset of the output FIFO's fill
level (``tests/cases/xcheck_damage.sed``) and must fail.

Liberty views
~~~~~~~~~~~~~

``make views`` writes ``build/views/orxeq_ss.lib``, ``orxeq_tt.lib`` and ``orxeq_ff.lib`` from the routed block, one
OpenROAD session a corner, with the extracted SPEF and ``constraints/orxeq_model.sdc``. That file holds the functional
constraints without the input driving cell, which ``write_timing_model`` would otherwise count into every arc. Each
view gives the mean, least and greatest insertion delay of ``clk`` and ``lite_clk`` at its corner in a comment at its
head. Because ``write_timing_model`` leaves out the derates and keeps only the latest clock-to-output delay, the script
moves each input's setup and hold constraints by the block's own 5% OCV, anchors each output table at the layout's
arrival at 5 fF, and writes the earliest arrivals to ``orxeq_<corner>_min.lib``, which a top reads with
``read_liberty -min``. A top that reads only ``orxeq_ss.lib`` gets optimistic hold on the outputs.

``make check-liberty`` times the flat extracted layout in OpenROAD and one instance of the view in OpenSTA, both at the
same corner with ``orxeq_model.sdc``. The setup and hold slack of every input and the maximum and minimum slack of
every output must agree within 10 ps. The run prints the worst difference and its port for each corner, and it fails
on any port that is timed on one side only. Note that the outputs are anchored and compared at 5 fF only, so the check
mainly catches a stale, damaged, wrong-corner or one-sided view. Accuracy at other loads is not tested.
``make check-liberty-bad`` moves the rising clock-to-output table of ``sync_n_o[5]`` 20 ps later in a copy of the SS
view and must fail.

Abutted instances
~~~~~~~~~~~~~~~~~

``make check-abutted`` times two instances of the view, ``u_south`` and ``u_north`` in ``scripts/orxeq_column.v``,
joined on the sync bus with no wire and fed by one ``clk`` net. It runs at SS and FF with the minimum view for hold,
28 ps setup and 8 ps hold uncertainty, 5% OCV and propagated clocks, so each instance's clock latency is the one its
view gives. Every one of the 40 bits must have a setup and a hold check with a slack of at least 0, and the worst of
each is printed with its path. ``make check-abutted-bad`` delays sync bit 5 by 900 ps and clocks ``u_north`` 200 ps
late, and must fail.

Clock tree
~~~~~~~~~~

``make check-clock-tree`` reads the routed database with its SPEF at SS and at FF. It takes the latency at every
register and SRAM clock pin, midway between early and late, and prints for each clock the mean insertion delay and
the skew (latest minus earliest), with the pins at both ends. At SS the mean must be within 350 ± 25 ps and the skew
at most 80 ps on each clock, and at FF the skew must be at most 80 ps. The functional constraints are used, so the
insertion includes the clock port's driving cell, which the views leave out. ``make check-clock-tree-bad`` swaps the
clock buffer with the most register clock pins for a delay cell and must fail.

Floorplan on the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-final`` runs ``scripts/check_floorplan.tcl`` on ``6_final.odb``, so the SLVT share, the macros, pins,
sync pin pairs and chains are judged after the tree, repair and routing. The starting utilization is read from the
floorplan database as before.

Not covered
-----------

The bench does not sweep resets across the DONE event, which would need a job for every offset. The top-level bench
never exercises scan mode (``scan_en`` and ``scan_mode`` stay 0). Only the scan shift simulation above does, on the
gate netlist. The figures are taken at three lanes, and ``SOLVE_OFFSET`` in the bench assumes three lanes.

These weaknesses of the cases are known:

* No capture within the stated operating conditions diverges in the model, so DIVERGED and ITERATIONS after it are
  checked only on an observation that collapses partway through the capture.
* The longest job of three lag moves and three refinements (99,668 cycles at three lanes) is not run. The lag move
  limit is reached in ``not_converged`` without a refinement.
* The valid window is run at D = 505 but not near the negative end of the range (D = -512). Negative D appear only
  within 16 samples of 0.
* A4 (the cost of an asymmetric echo) has no bench case. B7 runs in ``make unit-sequencer``, through this bench with
  its own case folder, and not in the bench's twelve runs.
* The alignment cases added about 18% to the bench's simulated time (1,556 to 1,840 us over the twelve runs),
  and the second capture of ``nco_pivot`` another 25 us.
