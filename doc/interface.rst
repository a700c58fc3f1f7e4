ORXEQ interface
===============

ORXEQ takes two 1,024-sample captures (transmit reference and observation receiver) on two AXI4-Stream slaves, aligns
and equalizes them, and sends the result as a stream of 1,024 aligned pairs on an AXI4-Stream master. Software sets
the starting delay and frequency and reads the results through an AXI4-Lite slave, and a level interrupt reports the
end of each job. A 40-bit capture-sync bus passes through every instance of a column with a fixed latency and can
trigger a capture. Everything here is seen at the ports of ``orxeq``, so a testbench can be written from this document
and the number formats in the specification.

Every port is sampled and driven at the rising edge of its clock. Below, "edge" means a rising edge of the clock of
the interface in question, and a transfer on an AXI interface completes at an edge where valid and ready are both high.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ==========================================================================================
Port            Dir  Width  Use
==============  ===  =====  ==========================================================================================
``clk``         in   1      core clock, 941.18 ps (1.0625 GHz)
``lite_clk``    in   1      register clock, ``clk`` divided by two in the chip's clock controller, rising edges
                            aligned with every other rising edge of ``clk``
``rst_n``       in   1      core reset, active low, asserted asynchronously
``lite_rst_n``  in   1      register reset, active low, asserted asynchronously
``scan_en``     in   1      scan shift enable, 0 in functional mode
``scan_mode``   in   1      scan mode, 0 in functional mode. When 1, each reset pin drives its domain directly
``scan_in``     in   8      scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``lite_clk``
``scan_out``    out  8      scan chain outputs. They are 0 in the RTL, and the chains are stitched after placement
==============  ===  =====  ==========================================================================================

Sample inputs
~~~~~~~~~~~~~

==================  ===  =====  ======================================================================================
Port                Dir  Width  Use
==================  ===  =====  ======================================================================================
``s_ref_tdata``     in   32     reference sample, Q in [31:16] and I in [15:0], both Q1.15
``s_ref_tvalid``    in   1      reference sample valid
``s_ref_tready``    out  1      high only while the reference capture is filling
``s_obs_tdata``     in   32     observation sample, same format
``s_obs_tvalid``    in   1      observation sample valid
``s_obs_tready``    out  1      high only while the observation capture is filling
==================  ===  =====  ======================================================================================

Output stream
~~~~~~~~~~~~~

==================  ===  =====  ======================================================================================
Port                Dir  Width  Use
==================  ===  =====  ======================================================================================
``m_out_tdata``     out  64     equalized observation in [63:32] (Q in [63:48], I in [47:32]), aligned reference in
                                [31:0] (Q in [31:16], I in [15:0])
``m_out_tvalid``    out  1      pair valid
``m_out_tready``    in   1      sink ready
``m_out_tuser``     out  1      first pair of a frame (sample 0)
``m_out_tlast``     out  1      last pair of a frame (sample 1023)
==================  ===  =====  ======================================================================================

Register access and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All of these are on ``lite_clk``. There are no protection signals, and both response codes are always OKAY (0).

====================  ===  =====  ====================================================================================
Port                  Dir  Width  Use
====================  ===  =====  ====================================================================================
``s_lite_awaddr``     in   12     write byte address
``s_lite_awvalid``    in   1      write address valid
``s_lite_awready``    out  1      write address ready
``s_lite_wdata``      in   32     write data
``s_lite_wstrb``      in   4      byte strobes, bit i for wdata[8i+7:8i]
``s_lite_wvalid``     in   1      write data valid
``s_lite_wready``     out  1      write data ready
``s_lite_bresp``      out  2      write response, always 0
``s_lite_bvalid``     out  1      write response valid
``s_lite_bready``     in   1      write response ready
``s_lite_araddr``     in   12     read byte address
``s_lite_arvalid``    in   1      read address valid
``s_lite_arready``    out  1      read address ready
``s_lite_rdata``      out  32     read data
``s_lite_rresp``      out  2      read response, always 0
``s_lite_rvalid``     out  1      read data valid
``s_lite_rready``     in   1      read data ready
``irq``               out  1      interrupt, active high level
====================  ===  =====  ====================================================================================

Capture-sync bus
~~~~~~~~~~~~~~~~

==============  ===  =====  ==========================================================================================
Port            Dir  Width  Use
==============  ===  =====  ==========================================================================================
``sync_s_i``    in   40     from the instance below (south edge): trigger in [0], timestamp in [32:1], frame index in
                            [39:33]
``sync_n_o``    out  40     to the instance above (north edge), the same word two ``clk`` cycles later
==============  ===  =====  ==========================================================================================

Captures
--------

A capture request starts both captures together, into whichever pair of banks is free (pair A before pair B). From
then on each sample input raises its ``tready`` and accepts exactly 1,024 samples, one per cycle at most, in bursts or
with gaps of any length. The two streams are counted separately, so one may finish long before the other. When a
stream has taken its 1,024th sample its ``tready`` falls after that edge and stays low until the next capture. When
both are complete the pair is full and waits for the sequencer, which starts a job on the oldest full pair whenever it
is idle. With E the edge at which the later stream takes its 1,024th sample, the pair is full from edge E + 1. A
request in the cycle that follows edge E still meets the running capture and is dropped with OVERRUN. An idle
sequencer starts the job in the cycle that follows edge E + 1, and the cycle budget in the control chapter of the
specification counts from that cycle. The number of cycles from a request to the rise of ``tready`` is given there
too.

A request is either a write of 1 to COMMAND.CAPTURE or a qualified trigger on the sync bus. A trigger qualifies when
bit 0 of the bus is 1, CTRL.SYNC_ARM is 1, and either CTRL.FRAME_MATCH_EN is 0 or the frame index equals
CTRL.FRAME_MATCH. Every ``clk`` cycle in which a qualified trigger is seen counts as one request, so the trigger on the
bus must be a single-cycle pulse. A capture started by a trigger records the bus's timestamp and frame index of that
cycle, and one started by a command records 0 for both. They are reported in TIMESTAMP and FRAME for the job that
processes the pair.

Output frames
-------------

Every job ends with an output pass that sends one frame of 1,024 pairs, sample 0 first. Pair n carries the equalized
observation y_f(n) and the aligned reference x_d(n) of the final parameters. ``m_out_tuser`` is 1 on pair 0 and
``m_out_tlast`` is 1 on pair 1023, and both are 0 on every other pair and whenever ``m_out_tvalid`` is 0.

Only the pairs inside the valid window of the final delay count in OUT_RESIDUAL, and only they compare samples that
both captures hold. With D the integer part of DELAY, the window runs from max(1, D + 2) to min(1022, D + 1022). The
pairs outside it are sent all the same, and their x_d or y_f include zeros read beyond the captures. For example, at
D = 0 these are pairs 0, 1 and 1023, at D = 5 pairs 0 to 6 and 1023, and at D = -3 pairs 0 and 1020 to 1023.

At three lanes the block produces one pair every two ``clk`` cycles. With ``m_out_tready`` held high, the last pair of
a frame completes at most 2,048 cycles after the first. The pairs pass through a 16-pair FIFO, and the front end holds
back whenever 16 pairs are on their way or waiting, so a slow sink only slows the output pass down and no pair is ever
lost. Once ``m_out_tvalid`` is high it stays high, with the same ``m_out_tdata``, ``m_out_tuser`` and
``m_out_tlast``, until the pair is taken. The bank pair of a job is freed once its last pair has entered the FIFO, so
a capture into that pair can start while the sink still holds up to 16 pairs of the previous frame. Seen at the ports,
the pair is freed after pair 1007 has been taken and no later than the edge after which pair 1023 is first presented.
A request in between, while the other pair is full, starts a capture into the freed pair if pair 1023 has already
entered the FIFO and is otherwise dropped with OVERRUN, so the outcome depends on the FIFO's fill.

Sync bus latency
----------------

The word on ``sync_s_i`` at edge k of ``clk`` appears on ``sync_n_o`` right after edge k + 2, so the south-to-north
latency is exactly two ``clk`` cycles in every instance. For example, a trigger that enters the bottom instance of a
column of four at edge k leaves the top instance right after edge k + 8. The bus registers have no reset, so the bus
keeps running while either domain of the instance is in reset, and a neighbour in reset never breaks the column. After
power-up ``sync_n_o`` is unknown until two edges of ``clk`` have passed. The instance itself takes the trigger,
timestamp and frame index from the first of the two registers, one edge after they arrive on ``sync_s_i``. In shift
mode the bus registers are on a scan chain, so the bus carries scan data.

Register access
---------------

The slave takes the write address and the write data in either order. Each channel holds one transfer, so its
``ready`` is low while it holds one. The write takes effect at the first edge at which both are held and no write
response is waiting, and ``s_lite_bvalid`` rises after that same edge. The address and data of the next write can be
accepted while the response waits, but that write takes effect only after the response has been taken.

A read address is accepted whenever no read data is waiting. The read data is taken from the registers as they are
before the edge that accepts the address, and ``s_lite_rvalid`` rises after that edge with the data held until it is
taken. The read address is not ready again until the data has been taken.

Every output of the slave, and ``irq``, is driven by a flip-flop on ``lite_clk``. No output depends on an input in the
same cycle, so a master may derive its signals from ours without forming a combinational loop. The table gives the
edge after which each output changes. An output that changes right after edge k is first seen by the master at edge
k + 1.

====================  ===============================================  ===========================================
Output                Rises right after the edge at which              Falls right after the edge at which
====================  ===============================================  ===========================================
``s_lite_awready``    the held write takes effect                      a write address is accepted
``s_lite_wready``     the held write takes effect                      write data are accepted
``s_lite_bvalid``     the held write takes effect                      the response completes
``s_lite_arready``    the read data complete                           a read address is accepted
``s_lite_rvalid``     a read address is accepted (``s_lite_rdata``     the read data complete
                      changes at the same edge)
``irq``               an enabled IRQ_STATUS bit is set, or a set bit   no IRQ_STATUS bit is left both set and
                      is enabled                                       enabled
====================  ===============================================  ===========================================

For example, a write whose address and data are both accepted at edge k takes effect at edge k + 1 if no response is
waiting then, and its response can complete at edge k + 2 at the earliest. ``s_lite_awready`` and ``s_lite_wready``
rise right after edge k + 1, so the address and data of the next write can be accepted at edge k + 2. If address and
data arrive at different edges, k is the later of the two. A response that completes at edge m lets a held write take
effect at edge m + 1. A read address accepted at edge k has its data seen valid at edge k + 1, and if they are taken
there, the next read address can be accepted at edge k + 2. With ``s_lite_bready`` and ``s_lite_rready`` held high,
writes and reads therefore each complete at most every other edge of ``lite_clk``, and a write and a read can run at
the same time.

Addresses are byte addresses. Bits [1:0] are ignored and bits [11:2] are decoded in full, so an address outside the map
below reads 0, a write to it is ignored, and both respond with OKAY. In every writable register a byte lane whose
``s_lite_wstrb`` bit is 0 is left unchanged. This also holds for COMMAND and IRQ_STATUS, where only byte 0 matters.

Register map
~~~~~~~~~~~~

All read-write registers reset to 0 with the register domain.

=======  ================  ======  ===================================================================================
Address  Name              Access  Contents
=======  ================  ======  ===================================================================================
0x000    ID                RO      0x4F525851
0x004    CTRL              RW      [0] SYNC_ARM, [1] FRAME_MATCH_EN, [14:8] FRAME_MATCH, other bits read 0
0x008    COMMAND           WO      [0] CAPTURE, write 1 to request a capture. Reads 0
0x00C    STATUS            RO      [0] BUSY (a job is running), [1] CAPTURING, [2] PAIR_FULL A, [3] PAIR_FULL B,
                                   [4] CORE_IN_RESET
0x010    IRQ_STATUS        W1C     [0] DONE, [1] SINGULAR, [2] NOT_CONVERGED, [3] DIVERGED, [4] OVERRUN
0x014    IRQ_ENABLE        RW      [4:0], the bits of IRQ_STATUS
0x020    DELAY_INIT        RW      [25:0] starting delay, Q10.16. Reads sign-extended from bit 25
0x024    FREQ_INIT         RW      [31:0] starting frequency word
0x040    DELAY             RO      final delay tau, Q10.16, sign-extended from bit 25
0x044    FREQ              RO      final frequency word
0x048    RESULT            RO      [0] CONVERGED, [1] SINGULAR, [2] NOT_CONVERGED, [3] DIVERGED, [5:4] ITERATIONS
                                   (refinements, 0 to 3), [7:6] LAG_MOVES (0 to 3), other bits read 0
0x04C    RESIDUAL          RO      residual energy of the last sweep's filter pass over the valid window,
                                   bits [47:16]
0x050    OUT_RESIDUAL      RO      residual energy of the output pass over the valid window, bits [47:16]
0x054    TIMESTAMP         RO      timestamp of the processed capture
0x058    FRAME             RO      [6:0] frame index of the processed capture
0x05C    PIVOTS            RO      failed pivots, [4:0] of the last alignment solve (h1, frequency, delay, h_s, g1),
                                   [14:8] of the filter solve (h1, frequency, h0, h2, g1, g0, g2), other bits read 0
0x060    TAP0              RO      h0, Q2.14, imaginary part in [31:16], real part in [15:0]
0x064    TAP1              RO      h1, the main tap
0x068    TAP2              RO      h2
0x06C    TAP3              RO      g0
0x070    TAP4              RO      g1
0x074    TAP5              RO      g2
=======  ================  ======  ===================================================================================

A job copies DELAY_INIT and FREQ_INIT when it starts and begins with the taps h1 = 1.0 (0x00004000) and all others 0,
so a write to these registers during a job affects the next job only. CTRL is read by the core in every cycle in which
a trigger arrives. The result registers (0x040 to 0x074) change when a job ends and hold until the next job ends. They
belong to the same job from the moment IRQ_STATUS.DONE is set. They have no reset and read an unknown value until the
first job ends.

STATUS is read without a synchronizer. A read returns the core's flags as they stand before the edge that accepts the
read address, and each bit changes right after a ``clk`` edge. E is the edge defined under Captures.

=================  ===========================================  ==============================================
STATUS bit         Rises right after                            Falls right after
=================  ===========================================  ==============================================
BUSY               the edge that ends the cycle in which the    the edge at which the results load, which is
                   job starts, E + 2 for an idle sequencer      the edge that raises DONE in the core
CAPTURING          the edge that ends the request's cycle, one  edge E + 1
                   edge ahead of ``tready``
PAIR_FULL A or B   edge E + 1 of the capture into that pair     the edge at which the pair is freed (see
                                                                Output frames)
CORE_IN_RESET      the second edge after ``rst_n`` falls        the fourth edge after ``rst_n`` rises (see
                                                                Resets)
=================  ===========================================  ==============================================

BUSY, CAPTURING and both PAIR_FULL bits clear at the first ``clk`` edge in reset, one edge after CORE_IN_RESET rises.
When a pair is waiting at the end of a job, the next job starts in the cycle after the results load, so BUSY is low
for a single ``clk`` cycle and a read can miss it.

Job results
~~~~~~~~~~~

A job is a series of sweeps over the captured pair, and the control chapter of the specification gives its rules. A
sweep whose correlation peak is off lag 0 moves DELAY by whole samples (a lag move). Any other sweep is a refinement,
which solves for the alignment and, when it ends the job, also for the six output taps. A refinement converges when
both its delay step and its frequency step are small and the pivots of h1 and the delay passed. ITERATIONS counts the
refinements that ran the alignment solve and LAG_MOVES the lag moves, and neither exceeds 3. A sweep that diverged is
not counted. RESIDUAL is the residual of the last sweep, measured with the taps of the alignment before it (h1 = 1.0
and the others 0 before the first refinement).

The output frame is made with the values that the job leaves in DELAY, FREQ and TAP0 to TAP5, which depend on how the
job ended:

====================================  =======================  ==========================  ==========================
End of the job                        RESULT flags             DELAY and FREQ              TAP0 to TAP5
====================================  =======================  ==========================  ==========================
converged in a refinement             CONVERGED                delay of that sweep, FREQ   six taps of the filter
                                                               with the filter solve's     solve
                                                               own step
third refinement, not converged       NOT_CONVERGED            as above                    as above
residual more than a quarter above    DIVERGED                 those of the refinement     taps with which that sweep
the previous refinement's                                      sweep before                ran
fourth lag move due                   NOT_CONVERGED            those of the last sweep,    those of the last sweep
                                                               the move is not made
observation muted (h1 pivot failed)   NOT_CONVERGED, SINGULAR  those of the last sweep     alignment taps
                                                                                           (h_s, 0, h_s, 0, g1, 0)
====================================  =======================  ==========================  ==========================

SINGULAR is also set, with any of the other flags, when the pivot of h1, the frequency or the delay failed in any
solve of the job. Other failed pivots do not set it and show only in PIVOTS. When the alignment solve of the last
refinement loses the conjugate tap g1, as with a real-valued signal, the filter solve leaves out all three conjugate
taps, so TAP3 to TAP5 read 0 and PIVOTS has bits 4, 12, 13 and 14 set. PIVOTS reads 0 in [14:8] after a job that ran
no filter solve, and 0 throughout after one that ran no alignment solve. The last delay step of a converged job only
decides convergence, so DELAY is the delay of the last sweep. The comparison with the previous refinement is dropped
at every lag move, so a residual that rises across a lag move never reports DIVERGED.

Interrupt
~~~~~~~~~

At the end of each job the core raises DONE and, as they apply, SINGULAR, NOT_CONVERGED and DIVERGED. A dropped capture
request raises OVERRUN. Each event sets its IRQ_STATUS bit at one edge of ``lite_clk``, which falls at most two ``clk``
cycles after the event in the core. IRQ_STATUS.DONE is set no later than the seventh ``clk`` edge after the edge at
which pair 1023 is taken. With ``m_out_tready`` held high through the frame it is set at the sixth or the seventh,
whichever is a ``lite_clk`` edge. With a slow sink it can be set before the last pairs have left the FIFO. A bit stays
set until software writes 1 to it. ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, and it follows both registers right
after the edge that changes them.

Resets
------

Each domain has its own reset synchronizer. The pin clears the synchronizer's first two stages at once, and the
cleared value then passes two more flip-flops on the same clock before any logic sees it. The logic therefore enters
reset right after the second edge after the pin falls and leaves it right after the fourth edge after the pin rises
(one edge later if the pin rises too close to an edge). Both figures count edges of the domain's own clock. Because
entry into reset is aligned to the clock, nothing is half reset. In scan mode the pin drives the domain directly.

Core reset
~~~~~~~~~~

A core reset alone ends the running job and any capture, and frees both pairs. ``s_ref_tready``, ``s_obs_tready`` and
``m_out_tvalid`` are 0 from the second ``clk`` edge after ``rst_n`` falls, the output FIFO is emptied, and no sample or
pair is taken until a new capture or job starts after the reset. STATUS.CORE_IN_RESET reads 1 during the reset. The
register domain keeps every register and its interrupt state, and a result already reported stays readable. A job cut
off by the reset raises no event, and the frame it was sending has no ``m_out_tlast``. A job's results load at the same
``clk`` edge that raises its DONE in the core, so a reset either lets both through or neither. An event raised before
the first ``clk`` edge in reset still sets its IRQ_STATUS bit. A sink that was not reset sees ``m_out_tuser`` on the
first pair of the next frame and can drop the cut frame.

A command written while the core is in reset is dropped, and a reset never creates or repeats a command. The core
compares the command toggle of the register domain with its own copy, and it loads the copy from the toggle while
either domain is in reset.

Register reset
~~~~~~~~~~~~~~

A register reset alone restores every register to its reset value, clears IRQ_STATUS and lowers ``irq``. Every ready
and valid output of the AXI4-Lite slave is 0 right after the second ``lite_clk`` edge after ``lite_rst_n`` falls,
which is the edge after which the domain is in reset. A transfer that was under way is abandoned without a response.
``irq`` is 0 right after the third edge, the first one in reset, at which IRQ_STATUS and IRQ_ENABLE clear. An event
that the core raises during the reset is lost. A running job is not disturbed. It finishes with the configuration
that it copied when it started, and its results appear in the result registers as usual. A capture request written
before the reset is not repeated after it.

The ready outputs rise right after the fourth ``lite_clk`` edge after ``lite_rst_n`` rises, so the slave accepts a
write address, write data or a read address from the fifth edge on, which is the first edge at which the domain is
out of reset. A read address offered in the first cycle after the release is therefore taken at the fifth edge and
its data is valid from the sixth. ``s_lite_bvalid``, ``s_lite_rvalid`` and ``irq`` stay 0 until a write, a read or an
enabled event raises them.

The handshake flip-flops are loaded from the synchronizer's stage before the last, one edge ahead of the rest of the
domain, so that they fall and rise at the same edges as the logic behind them. In scan mode the pin drives both
synchronizer outputs, and the ready, valid and ``irq`` outputs are 0 right after the first ``lite_clk`` edge at which
``lite_rst_n`` is low. The ready outputs rise right after the first ``lite_clk`` edge at which ``lite_rst_n`` is high.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset pin must stay low across at least two rising edges of its own clock. The length is derived as follows, from
any start state, since the synchronizer's first two stages are cleared by the pin itself and the next two have taken
the cleared value two edges later.

* A pin that covers two edges holds the logic in reset for at least four edges, the third to the sixth after the fall.
* Every register of the domain needs one edge. Registers behind a clock gate see that edge too, because the reset
  opens every gate in the low phase before it. The one exception is the sequencer's result gate, which a reset does
  not open, so that a reset leaves the results alone. The second stage of the core's events follows the first stage
  also in reset, so it is cleared at the second edge.
* The core's copy of the command toggle is loaded at every core edge while either domain is in reset, so one edge of
  ``clk`` with the reset seen is enough.
* The register domain reads ``core_in_reset`` only at every other ``clk`` edge, so a core reset must be seen for two
  consecutive ``clk`` edges. A register reset must clear the command toggle at one ``lite_clk`` edge and then still be
  seen by the core at the next ``clk`` edge, which two ``lite_clk`` edges give.

==============  ===============  ===================================  ===============================================
Reset           Minimum low      Logic in reset for                   What the length must cover
==============  ===============  ===================================  ===============================================
``rst_n``       2 ``clk``        at least 4 ``clk`` edges             every core register and gate, the command copy,
                cycles (1.9 ns)                                       one ``lite_clk`` edge that sees the reset
``lite_rst_n``  2 ``lite_clk``   at least 4 ``lite_clk`` edges        every register and the AXI4-Lite handshakes,
                cycles (3.8 ns)                                       the toggle cleared before the core sees release
==============  ===============  ===================================  ===============================================

The two resets may be asserted and released in any order and at any time relative to each other.

Requests that meet
------------------

=====================================================  ===============================================================
Case                                                   Outcome
=====================================================  ===============================================================
read accepted at the edge at which a write to the      the read returns the old value, and a read accepted at any
same address takes effect                              later edge returns the new one
write address and write data                           the order is free
event and a write of 1 to the same IRQ_STATUS bit at   the event wins and the bit stays 1
one edge
capture request while a job runs                       the capture starts if the other pair is free and no capture
                                                       runs, and the job goes on
capture request (command or trigger) during a          dropped, and OVERRUN is raised
capture
capture request with no free pair                      dropped, and OVERRUN is raised
command written while the core is in reset             dropped without OVERRUN, and no capture follows the reset
write of COMMAND during a register reset               not accepted, because the write channel is not ready
write that takes effect at the edge at which the       the write is done but gets no response, and a command in it
register domain enters reset                           can be lost
read of the result registers while a job ends          each register is read at one edge, so registers read across
                                                       the end of a job can come from two jobs. Results read after
                                                       DONE belong to one job
=====================================================  ===============================================================
