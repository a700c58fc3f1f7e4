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
results                                    DELAY, FREQ, RESULT, RESIDUAL, OUT_RESIDUAL and TAP0 to TAP5 equal
                                           ``expect_regs.hex`` after DONE, IRQ_STATUS bits 3 to 0 equal the raised
                                           events, TIMESTAMP and FRAME equal the trigger's bus word (0 for a command)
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

Runs
----

=================================================  ===========================================  ===================
Plusargs                                           What it does                                 Covers
=================================================  ===========================================  ===================
``+test=workload``                                 three pairs of case ``workload`` back to     R4, R5, figures
                                                   back, so both banks are used twice, with
                                                   ``m_out_tready`` high and no gaps
``+test=full_scale +seed=1``                       case ``full_scale``                          R1
``+test=lo_phase +seed=2``                         case ``lo_phase``, LO phases 0 to 270        R2
                                                   degrees
``+test=echo +seed=3``                             case ``echo``                                R3
``+test=bpsk +cases=bpsk,pivot_double +seed=4``    BPSK, and aligned BPSK whose second sweep    R8, S3
                                                   is singular
``+test=zero_obs +seed=5``                         observation of zeros                         R8
``+test=nco_pivot +seed=6``                        case ``nco_pivot``                           S2
``+test=lag_edge +seed=7``                         first peak at lag +7 and at lag -8
``+test=convergence``                              three iterations without convergence, and
``+cases=not_converged,diverged +seed=8``          divergence with restored parameters
``+test=resets +seed=9``                           resets alone and together, see below         R6, R7, R9, S1
``+test=crossings +seed=10``                       resets in each cycle of a crossing           R7
``+test=interfaces +seed=11``                      register map, requests that meet, trigger
                                                   and sync bus
=================================================  ===========================================  ===================

In the case runs each capture is processed alone. Odd captures are started by a qualified trigger with a random frame
index and frame match enabled, even ones by COMMAND.CAPTURE.

The workload run prints two figures. ``align_cycles`` counts ``clk`` cycles from the edge that takes the last sample
of the later stream of the first pair, while the core is idle, to the edge that takes that job's last output pair.
``output_cycles`` is the largest span from the first pair of a frame to its last. The limits are 50,000 and 2,048.

Resets
~~~~~~

The ``resets`` run holds both pins low from power-up across exactly two edges of ``lite_clk`` and offers a read of ID
in the first ``lite_clk`` cycle after the release, which must be taken at the fifth edge. It then applies, at the
minimum length unless noted:

* a core reset in the middle of a capture, with ``tvalid`` high and the command toggle left at 1, after which no
  capture may start and DELAY_INIT keeps its value,
* a 40-cycle core reset during which STATUS.CORE_IN_RESET must read 1 and a COMMAND write is dropped without OVERRUN,
* a core reset in the first solve (``SOLVE_OFFSET`` cycles after the job leaves idle),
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

Not covered
-----------

The bench does not sweep resets across the DONE event, which would need a job for every offset. Scan mode is not
exercised (``scan_en`` and ``scan_mode`` stay 0). The figures are taken at three lanes, and ``SOLVE_OFFSET`` in the
bench assumes three lanes.
