Full build and sign-off after the constant-net and register-array fixes
=======================================================================

Run ``route-5``, 2026-12-23. One ``make signoff NUM_CORES=10`` in a clean worktree with an empty build folder,
started at 22:48 UTC on commit ec37de5. During synthesis the worktree moved to fdb5eba (the ECO stage's route in a
session of its own) and then to 2d49ea2 (the pending list cleared). No stage before the ECO stage reads a file that
these commits changed, as the stage stamps show. The RTL is that of c830f15. Its ``signoff run`` ended at
01:16 and the whole command at 01:34, after 2 h 46 min.

==========================  ==================================================  ================
Stage                       Figure                                              Time
==========================  ==================================================  ================
synthesis                   128,772 cells                                       2 min
floorplan and placement     111 constant drivers replaced, 199 cells removed    12 min
clock tree and repair       clk 326.3 ps before padding, 3 pad buffers;         11 min
                            lite_clk 9 pad buffers; WNS 0, hold +15.0 ps
global route and repair     0 overflow (M2 40.2%), WNS +0.02 ps, hold +15.0 ps  8 min
detailed route              39,247 violations after the first pass, 0 after     56 min,
                            the sixth                                           40.5 GB
ECO stage                   no miss on extraction, database kept                3 min
==========================  ==================================================  ================

The clock tree hook logged::

    [INFO FLW-0935] clk: 4 gates fed again, branches matched to 318.5 ps
    [INFO FLW-0932] clk: insertion 326.3 ps before padding, 384.1 ps after 3 pad buffers, 354.7 ps expected routed
    [INFO FLW-0932] lite_clk: insertion 196.5 ps before padding, 368.8 ps after 9 pad buffers, 351.1 ps expected routed

The ECO stage extracted the routed design and found nothing to repair, so its route step did not run::

    [INFO FLW-0940] before, slow setup 8.2 ps hold 23.8 ps, fast setup 183.8 ps hold 7.6 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0941] no miss, the routed database is kept as it is

Sign-off
--------

``signoff run --record`` ended in ``SIGNOFF FAIL orxeq (not signed off): 27 passed; failed: clocks``. The two misses
of ``route-4`` that the first two fixes address are gone (``rtl`` 7 of 7, ``electrical`` 13 of 13), and the gate-level
bench passes 24 of 24 in the full run. The one failure is new::

    FAIL  clocks       14 of 16 items passed, 972 s
            fail port_skew/func/SS/clk: 0.051439 ns (at most 0.047059), u_ref_capture/packed_samples[51]$_DFFE_PP_/CLK at 0.4051, mean 0.3537; 68 of 1651 port registers over
            fail port_skew/func/TT/clk: 0.04774 ns (at most 0.047059), u_ref_capture/packed_samples[51]$_DFFE_PP_/CLK at 0.3203, mean 0.2725; 6 of 1651 port registers over

=============================  ========================  ========================
Item                           route-4                   route-5
=============================  ========================  ========================
setup, func, SS                +13.4 ps                  +8.2 ps
hold, func and shift, FF       +4.5 / +2.1 ps            +6.6 / +6.6 ps
slew at SS and TT              474.2 / 359.6 ps          met
rtl                            5 of 6 (480 registers)    7 of 7
gatesim                        12 of 24                  24 of 24
ECO stage                      route stopped at 46 GB    no miss, not needed
clk insertion and skew, SS     360.3 / 37.6 ps           353.7 / 76.3 ps
port skew, SS                  met                       51.4 ps on 68 registers
IR drop                        0.84%                     0.84%
SLVT share                     25.9%                     24.4%
=============================  ========================  ========================

Project checks
--------------

Every project check of ``make signoff`` passed, and every damaged input failed:

==========================  ==============================================================================
Check                       route-5
==========================  ==============================================================================
``check-final``             starting utilization 55.87%, placed 56.92%, SLVT 24.4% of cells
``check-clock-tree``        SS: clk 353.7 ps, skew 76.3 ps; FF: clk 227.2 ps, skew 67.0 ps (limit 80)
``check-liberty``           SS, TT and FF within 1.8 ps at both conditions; both damaged views fail
``check-sync-latency``      40 bits through exactly 2 flops
``check-chain``             setup +513.5 ps at SS, hold +71.8 ps at FF on every hop of 2 and 4 instances
``check-scan``              SCAN PASS
``check-xcheck``            XCHECK PASS
==========================  ==============================================================================

Two misses of ``route-4`` were traced to their causes first, on the synthesis and floorplan of this RTL. Both
trials used a sign-off configuration of their own that pointed ``[files]`` at the trial's netlist and database, and
each ``signoff run --only rtl,equiv`` had its own output folder.

Slew on a constant net
----------------------

``u_frontend/u_farrow_real/_06438_`` is the output of an inverter on ``mu_digits_first[26]``. That bit marks a
negative top Booth digit, and the fraction is 16 bits wide, so the top digit is never negative and synthesis tied
the bit low in the front end.
Synthesis keeps the hierarchy, so the tie reaches the Farrow filter as a port, and inside the filter the inverter
drove a BUFx3 and its 36 loads. Global placement removes the synthesis buffers, which left the INVx1 with all 38
loads. ``repair_design`` skips nets that OpenSTA finds constant from the tie cells, so no repair saw it. On the
floorplan database::

    u_frontend/u_farrow_real/_06439_ u_frontend/u_farrow_real/_14641_/Y sim=1
    constant nets: 35

All 35 are ties of the Farrow filters' digits and of the NCO's quarter-wave tables, seen through a buffer or an
inverter of their module.

The placed-netlist hook (``flow/repair_placed.tcl``) now replaces the driver of every constant net that is not a
port by a tie cell of its level, with case analysis lifted so that only the tie cells decide the levels. It then
removes the logic that only fed those drivers (registers stay), and ``repair_tie_fanout`` gives every load its own
tie. A trial on the global placement of 1c74714 replaced 115 drivers, removed 213 cells and left no constant net
apart from the ports. In this run's placement stage::

    [INFO FLW-0950] 111 drivers of constant nets replaced by tie cells, 199 cells without loads removed
    [INFO RSZ-0042] Inserted 374 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 201 tie TIEHIx1_ASAP7_75t_L instances.

The first version read the floorplan's tie settings, which the flow clears before placement, and stopped there
(commit 57e8efa, mended in 1c74714).

Registers of the RTL check
--------------------------

On the floorplan netlist of 1c74714 the ``rtl`` check failed as in ``route-4``::

    FAIL  rtl          5 of 6 items passed, 400 s
            fail registers: 489 of 12152 registers' next states differ from the RTL: g_lane[0].u_lane.s0_a_im[0], ...
            note: 8 registers of the RTL have no partner: freq_step[29], freq_step[28], ...
            note: 128 registers of the final netlist have no partner: u_frontend.window[0][32], ...

The window of the front end is an array of 17 words of 32 bits. Its flops in the netlist had bit numbers up to 63,
and the synthesis memory report listed it as 16 words of 64 bits: ``memory_share`` had merged pairs of words into one
wide word before the array was mapped to flops. The flops took the names of the merged words, so the check paired
``window[k]`` of the netlist (element 2k and 2k + 1) with element k of the RTL. The differing registers were
``window[4..8]`` and the lane operand registers that load from the window (352), and the unpaired ones the upper
halves of ``window[0..3]`` and the sequencer's ``pass_freq`` bits behind them (137).

The canonicalize hook (``flow/synth/keep_registers.tcl``) now maps every register array to flops before the memory
passes can merge its words. The same check on the new floorplan netlist::

    PASS  rtl          7 of 7 items passed, 538 s
            note: not a full proof: 15 of 37177 compare points rest on 20000 random cycles (u_frontend.weighted_imag[10], ...)

Synthesis gives 128,772 cells, 757 more than before, and the floorplan repair starts from the same WNS (-2.3 ps).

ECO route
---------

The ECO stage now writes its repaired database and hands it to a second OpenROAD session for the detailed route
(``flow/eco_route.tcl``), so that the router does not share memory with two corners of extracted parasitics and the
incremental global route. The route step runs only when the repair step found a miss.

Clock skew
----------

The views give ``clk`` at SS a mean insertion of 347.5 ps, with the earliest clock pin at 327.9 ps and the latest at
404.1 ps (no driver on the pin)::

    liberty_views: ss insertion clk mean 347.5 min 327.9 max 404.1 ps over 11855 clock pins
    liberty_views: ff insertion clk mean 224.4 min 206.7 max 273.7 ps over 11855 clock pins

The skew of 76.2 ps at SS is within the 80 ps of the specification, but twice that of ``route-4`` (37.6 ps). The
late pins are the front end's Farrow and node registers in the west of the core. They hang on 14 leaf nets under one
level-4 branch (``clkbuf_4_0_0_clk_regs``), whose leaf buffers (BUFx8, 26 sinks, about 19 fF) take 56 to 68 ps, and their
branch buffers above another 31 to 37 ps at each level. The other leaves were not read one by one. The clock path of ``u_frontend/u_farrow_real/linear_2[11]`` at SS::

    2   12.4   21.4   32.4  280.4 ^ clkbuf_4_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
    8   26.9   28.9   30.8  311.2 ^ clkbuf_5_1__f_clk_regs/Y (BUFx12_ASAP7_75t_SL)
   26   19.5   38.0   67.7  378.9 ^ clkbuf_leaf_1_clk_regs/Y (BUFx8_ASAP7_75t_SL)

The netlist of this run differs from ``route-4``'s in the front end (the window now has 17 words of flops, and the
tied logic is gone), so the tree builder clustered that region afresh. The clock-tree hook balances the clock gates
and the SRAMs but not the leaves of the register tree against each other. The hook that moves late leaves up a
level (612ac71) and its run are in ``runs/route-6.rst``.
