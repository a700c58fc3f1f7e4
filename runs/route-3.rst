Split-solve RTL on the frozen outline, to global route
======================================================

Run ``route-3``, 2026-12-23. The RTL of commit 797cb4f (the split alignment and filter solves, the registered
AXI4-Lite outputs) with the flow of commit c88dc9b (the fixed 293.76 x 146.88 um die, content stamps, scan-out port
buffers, kept register encodings, parallel ABC, hold margin 15 ps and slew margin 20%) and the clock tree hooks as
committed, from synthesis to global route in a worktree of its own. Detailed routing was not started, because the
setup miss below needs an RTL change first and a detailed route takes two hours.

============================  =====================================  ==================================
Stage                         Figure                                 Time
============================  =====================================  ==================================
synthesis                     128,154 cells, 22,128 um2              4 min 49 s
floorplan to placement        placed, 55.4% starting utilization     about 22 min (5 threads)
clock tree and repair         clk 421.0 ps, lite_clk 430.6 ps with   19 min (8 threads)
                              12 pad buffers (placement estimate),
                              7,836 hold buffers, WNS -39.0 ps
global route and repair       0 overflow (M2 40.6%), WNS -56.7 ps    25 min (8 threads)
                              on 7 endpoints, TNS -283 ps, hold
                              +15.0 ps, 131,870 cells
============================  =====================================  ==================================

Global route found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              949975        385464           40.58%             0 /  0 /  0
    M3             1257346        428117           34.05%             0 /  0 /  0
    M4              973657        173551           17.82%             0 /  0 /  0

Setup
-----

After the tree 15 endpoints missed at SS on placement parasitics, all in the new solver and sequencer logic::

    u_solver/u_mac/x_sum_a[24]$_DFF_P_/D   1375.23 1412.07  -36.85 (VIOLATED)
    u_sequencer/sweep_issued$_SDFFE_PP0P_/D 1319.02 1335.91  -16.89 (VIOLATED)
    u_solver/_24595_/D                      1360.71 1369.35   -8.65 (VIOLATED)
    u_solver/step[1]$_SDFFE_PN0P_/D         1365.67 1371.13   -5.47 (VIOLATED)

The worst path runs from ``u_solver/r_op[6]`` through the solver's operand decode into the multiply-add unit's
carry-save sum, 932 ps of data path. The sequencer's miss comes from ``u_solver/freq_small``, the new convergence
flag, used in the same cycle as it is registered. The solver's issue logic (``step``, ``row``, ``col``,
``buf_valid``) misses by a few ps from ``u_solver/filter``; the solver's unit synthesis had already named it as its
critical path (812 ps). Timing repair cannot mend these, and global route ended at -56.7 ps on 7 of the x_sum_a
bits. The cure is in the RTL: the decoded operand controls and the flag must leave registers a cycle earlier.

The clock tree is that of the committed hooks. The clock input of ``clk`` reaches the root through three repair
buffers (194 ps from the pin to ``clkbuf_0_clk``), so about half of the 421 ps insertion is spent before the tree.
Both clocks are above 350 ps, and the hold repair needed 7,836 buffers against 5,041 in ``cts-1``, from the larger
margin of 15 ps.

Placement
---------

``runs/orxeq_units.png`` is drawn from this run's global-route database with ``flow/unit_picture.py``, each unit in
its own colour. The front end fills the west half around the capture SRAMs, the lanes sit in the south-centre, and
the solver takes the north-centre up to ``u_corr`` and ``u_system`` in the north-east, with the sequencer east of
them and the output stream on the east edge, which follows the data flow. Note that ``lite_regs`` ended north of the
capture channels rather than in the west pin column that the floorplan plans for it.

Not run
-------

Detailed route, the ECO stage, extraction and sign-off were not run on this design. The clock tree figures are
placement estimates.
