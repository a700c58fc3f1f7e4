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
``+test=full_scale +seed=1``                       cases ``full_scale`` and ``peaks``           R1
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

Without ``+cases`` a case run takes the case of its test name, except that ``full_scale`` also takes ``peaks``. That
case is QPSK at 0.7 rms with gain 1.0, so about twenty real parts of the observation lie between 0.75 and full scale,
and its final h2 is clearly nonzero.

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

Mutants
-------

The mutant check of ``signoff`` drew 50 mutants, and 7 of them survived the bench as it stood. We traced each one in
the RTL as Yosys reads it and took a port-level view of its effect. The numbers below are those of that draw. After a
later edit of the solver the same front-end and sequencer mutants are drawn as 105, 107 and 109, and 29 and 110 are no
longer drawn.

======  ==================================================  ==========================================================
Mutant  Change                                              Outcome
======  ==================================================  ==========================================================
6       bit 2 of the slot index stuck at 1 in the window    Not observable. It sits in the upper bound test of window
        mask of the front end                               position 1, where index + 1 is at most 1,024 with or
                                                            without the stuck bit, so the test is always true.
12      top radix-4 digit of the real-by-real product in    Caught by ``+test=full_scale`` through case ``peaks``. The
        lane 2 loses its +2 value                           digit is +2 only for a real part of the multiplier operand
                                                            between 24,576 and 32,767, which no other case reached with
                                                            a nonzero tap.
29      bit 8 of the last carry-save level of the           Observable in principle, but no test yet. It adds or
        reciprocal's multiplier stuck at 1 in the sum       removes 2^8 in a product that is then rounded by 2^20 or
                                                            2^24, which changes q by one LSB for 826 of the 2^22
                                                            normalized inputs. A one-LSB change of q then reaches a
                                                            port only through further roundings, so a case for it
                                                            needs a search with the model.
104     reset of the front end's slot valid pipeline lost   Not observable. The operand bus registers reset the job
                                                            field to the idle code, and only a first slot reloads it.
                                                            The first-slot flag keeps its reset, so slots left over
                                                            from before a reset reach the lanes as idle slots.
106     next value of ``in_job`` in the sequencer inverted  Not observable by a rule of the specification. ``in_job``
                                                            only masks the running job's pair among the waiting pairs,
                                                            and that mask only matters while the sequencer is idle.
                                                            The inversion then delays the start of a job on the
                                                            previous job's pair by one ``clk`` cycle in every other
                                                            cycle, which moved the end of the first workload job by 6
                                                            cycles with every value unchanged. No latency from the last
                                                            sample to the start of a job or to its output is specified
                                                            to the cycle.
108     observation read enable of the front end stuck at   Not observable. The bank then reads the word of the next
        1                                                   observation step in every cycle. A capture write to the
                                                            same bank wins the port, but the sequencer never fills the
                                                            pair of a running pass, and a new pass forgets the loaded
                                                            word. The extra reads cost power only.
110     ``recip_c`` also written by the reciprocal of the   Not observable. That reciprocal comes last in a solve, and
        squared magnitude of h1                             every later read of ``recip_c`` waits for the valid bit
                                                            that the next solve sets when it writes the entry again.
102     ``row[1]`` inverted in the valid-bit select of the  Open, no test yet. This mutant appeared in the draw after
        solver's read-after-write hold                      the solver's read data was registered. A probe of the
                                                            solver's unit bench counted no stall of that hold over its
                                                            33 systems, so a mutant of the hold can only show in a
                                                            schedule that the bench never produces.
======  ==================================================  ==========================================================

Coverage
--------

``make coverage`` runs the coverage check of ``signoff`` on the twelve runs, and CI runs it on every landing. On
commit 9f7b793 the runs reached 98.8% of the RTL's lines and 96.5% of its branches, against 90% for each.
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
