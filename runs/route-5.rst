Full build and sign-off after the constant-net and register-array fixes
=======================================================================

Run ``route-5``, 2026-12-23. One ``make signoff NUM_CORES=10`` in a clean worktree with an empty build folder,
started at 22:48 UTC on commit ec37de5. The worktree moved to fdb5eba (the ECO stage's route in a session of its own)
during synthesis. Nothing before the ECO stage reads a file that this commit changed, as the stage stamps show.
The RTL is that of c830f15.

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
tie. On the global placement of this RTL::

    [INFO FLW-0950] 115 drivers of constant nets replaced by tie cells, 213 cells without loads removed
    [INFO RSZ-0042] Inserted 367 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 205 tie TIEHIx1_ASAP7_75t_L instances.
    constant nets left: 0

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
