Clock tree of release 1.1 with 56 clock gates
==============================================

Runs ``cts-4a`` to ``cts-4c``, 2026-12-24, eight threads, on the 1.1 netlist (56 clock gates, 124,019 cells). The
build folder held the 1.1 results through placement with current stamps, so ``make cts NUM_CORES=8`` ran only the
tree stage, followed by ``make check-cts NUM_CORES=8``. The starting point is a trial of the hooks of 2ee0975 on
the same placement, which gave NO-GO with 194.6 ps of ``clk`` skew at SS.

Cause
-----

We read the latency of every clock pin of that trial's ``4_cts.odb`` at SS, grouped by the clock gate or leaf
buffer above it. The earliest sinks were the solver's registers at 326.8 ps and the latest the ungated registers
(up to 487.2 ps) and the SRAM clock pins (up to 521.4 ps). The gated banks were not the problem. The register
trunk itself had become slow. Its stages, about 25 ps each in the builder's own tree, had grown to 51 ps
(``clkbuf_0_clk_regs``), 89 ps (``clkbuf_1_1_0_clk_regs``) and 93 ps (``clkbuf_2_3_0_clk_regs``).

Three edits of ``flow/cts_post.tcl`` loaded the trunk this way, because each one connected a buffer to a higher
net and left it where it stood:

* 101 moves of gate feeds up a level, each hanging its wire from the bank to the trunk on a trunk net. Two rounds
  were allowed, so the sequencer's part, lag, top, zero, segment and square gates stayed on
  ``clknet_1_1_0_clk_regs`` at 379 to 393 ps against a target of 314.5 ps. The target was also read once, before
  the feeds loaded the trunk.
* The SRAM drivers of ``u_corr`` and ``u_system`` moved up to ``clknet_2_3_0_clk_regs`` from beside their macros
  in the north-east corner, which added up to 200 um of wire to that net.
* 372 register leaf moves, judged against the mean of every register, gated ones included. A moved leaf takes its
  wire to the higher net and slows that net's other branches, so further leaves turned late in the next round.

The scratch sessions below reproduced this. They ran the tree edits of the hook, without timing repair, on a copy
of the tree builder's result, and read the skew at SS as ``make check-cts`` does. With the hooks as committed they
gave 194.6 ps, the same figure as the trial's check.

Fix
---

A gate feed that moves up is now placed next to the buffer that it passes, so the trunk net gains a short stub and
the long wire stays on the feed's own net. Feeds move up as often as needed (at most eight rounds), with the target
read again each round. The late-leaf step is removed. An SRAM driver stays beside its macro, and when its pin is
late it gets a feed buffer of the same strength halfway to the buffer that it passes (``cts-4c``). Nothing in the
hook names a gate, a unit or an SRAM.

=======================================================  =====================  ==========================
Scratch session on the builder's result                  ``clk`` skew, SS       Latest sinks
=======================================================  =====================  ==========================
builder's tree, before the hook                          66.2 ps                ungated leaves
hook as in 6c48607                                       194.6 ps               SRAM pins, ungated leaves
moved feeds and SRAM drivers next to the upper buffer    184.8 ps               SRAM pins at 490 to 514 ps
SRAM drivers left at the macro                           118.7 ps               SRAM pins, moved leaves
=======================================================  =====================  ==========================

In the third session the gated banks came out within 361 to 410 ps, but the leaves moved up a level were the latest
registers (up to 433 ps) while those moved three levels were the earliest (324 ps). That is why the leaf step
went. ``cts-4a`` then ran with the feed fix, no leaf moves and the SRAM drivers at their macros::

    [INFO FLW-0935] clk: 56 gates fed from the register tree (73 moved up, 9 delay buffers), 23 chain buffers cut, register mean 332.5 ps, banks 321.4 to 345.0 ps
    check_cts: PASS ss clk insertion 382.4 ps, release 1.0 382.9 ps, -0.5 ps (limit 5)
    check_cts: FAIL ss clk skew 85.1 ps over 11874 clock pins (limit 80)
    check_cts: FAIL tt clk skew 80.2 ps over 11874 clock pins (limit 80)
    check_cts: PASS ff clk skew 79.1 ps over 11874 clock pins (limit 80)

Its latest sinks were the registers below ``clknet_2_3_0_clk_regs`` (427 to 448 ps), where the two north-east SRAM
drivers still hung 200 um of wire. ``cts-4b`` placed a moved SRAM driver halfway to its macro. Skew passed at every
corner, but the long wire and the SRAM clock pin were too much for one BUFx8::

    check_cts: PASS ss clk skew 71.9 ps over 11874 clock pins (limit 80)
    check_cts: PASS tt clk skew 68.7 ps over 11874 clock pins (limit 80)
    check_cts: FAIL tt clock slew 159.7 ps worst (u_system/u_macro/clk), 2 pins over 60
    check_cts: PASS ff clk skew 74.7 ps over 11874 clock pins (limit 80)

``cts-4c`` keeps the driver beside the macro and feeds it from a buffer of the same strength halfway to the buffer
that it passes. The north-east pins came out 20 to 22 ps after the register mean before padding, and every item
passes apart from clock power::

    [INFO FLW-0931] u_system/u_macro/clk on clkbuf_sram_7 from clknet_2_3_0_clk_regs, 355.3 ps against a register mean of 333.2 ps
    [INFO FLW-0932] clk: insertion 333.2 ps before padding, 380.7 ps after 3 pad buffers, 350.7 ps expected routed
    check_cts: PASS ss clk insertion 382.5 ps, release 1.0 382.9 ps, -0.4 ps (limit 5)
    check_cts: PASS ss clk skew 71.9 ps over 11874 clock pins (limit 80)
    check_cts: PASS tt clk insertion 295.1 ps, release 1.0 295.1 ps, +0.0 ps (limit 5)
    check_cts: PASS tt clk skew 68.7 ps over 11874 clock pins (limit 80)
    check_cts: PASS tt clock slew 43.3 ps worst (u_sync_pipe/sync_n_o[28]$_DFF_P_/CLK), 0 pins over 60
    check_cts: FAIL tt clock power 11.897 mW, release 1.0 9.401 mW
    check_cts: PASS ff clk insertion 247.3 ps, release 1.0 246.3 ps, +1.0 ps (limit 5)
    check_cts: PASS ff clk skew 68.5 ps over 11874 clock pins (limit 80)
    check_cts: NO-GO

The clock tree itself now meets 1.0's insertion within 1 ps at every corner, with skew under 72 ps and slew under
44 ps. The NO-GO comes from the clock power item alone.

Clock power
-----------

The power item compares the clock group of ``report_power`` at an input activity of 0.1 with release 1.0's
9.401 mW. Timing analysis carries a clock through a clock gate as a clock, so every branch below a gate counts as
switching on every edge, whatever its enable does. In the workload most of 1.1's banks are closed nearly all the
time (the sequencer's gates are open in at most 406 of 146,915 cycles), yet each gate adds an ICG, a feed buffer
and a subtree of its own to the figure. The figure therefore grows with the number of gates even where the design
draws less, and comparing it with 1.0's is not meaningful for 1.1. It reads 11.897 mW in ``cts-4c`` against
12.748 mW before the fix.

In these trials the check was left unchanged and its power item failed every time.

Clock power with the workload
-----------------------------

The item now reads the tree with the workload's own activity (5db1dbb). ``make cts-activity`` runs sign-off's power
check on ``4_cts.odb`` as if it were final. Its workload simulation of the tree's netlist writes the activity of every
pin, and the check then stops at extraction because nothing is routed::

    ERROR power        0 of 1 items passed, 282 s
            error run: extraction found no routed net; see .../power_cts/parasitics/SS.log

``check_cts.tcl`` sources that activity before ``report_power``. The reference was read again on ``route-9``'s
``4_cts.odb`` with the activity of ``route-9``'s sign-off run, and ``cts-4c``'s database was judged again with its own
activity (no new tree was built)::

    check_cts: 8460 of 468788 pins without workload activity (1.8%)                      (route-9)
    check_cts: tt standard-cell power 44.484 mW at the workload, placement estimate (not judged)
    check_cts: 5520 of 459809 pins without workload activity (1.2%)                      (cts-4c)
    check_cts: tt standard-cell power 37.725 mW at the workload, placement estimate (not judged)
    check_cts: PASS tt clock power 5.315 mW at the workload, release 1.0 6.543 mW
    check_cts: tt PASS, 6 items, 0 of them open
    check_cts: GO

The split by cell from ``flow/power_placed.tcl`` on the same two databases shows where the clock network went.

=======================  ====================  ====================  ====================
Clock cells              route-9               ``int-1``             ``cts-4c``
=======================  ====================  ====================  ====================
clock gates              20, 0.015 mW          56, 0.046 mW          56, 0.052 mW
gate feed buffers        4, 0.062 mW           56, 0.588 mW          56, 0.606 mW
SRAM drivers and feeds   7, 0.143 mW           7, 0.164 mW           10, 0.181 mW
tree and pad buffers     861, 6.254 mW         1,200, 6.386 mW       1,211, 4.295 mW
=======================  ====================  ====================  ====================

Buffers below a gate switch only while it is open, so 1.1's tree can have more buffers and draw less. Why
``int-1``'s tree buffers drew 2.1 mW more than ``cts-4c``'s was not traced buffer by buffer. Its hook hung long feed
wires on trunk nets and moved 372 leaves up, and both load buffers that run in every cycle. The gate feeds toggle in
every cycle and are now the largest single part that is left. ``make check-cts-bad`` gives NO-GO on the
damaged copy as before, on insertion and skew at all three corners, while its power item passes (5.314 mW), since one
slow feed buffer changes the power little. The power item itself was seen to fail at TT on ``cts-4c``'s database
without an activity file and with ``route-9``'s activity, whose names miss a fifth of 1.1's pins::

    check_cts: FAIL tt clock power: no workload activity file
    check_cts: FAIL tt clock power: 21.1% of the pins have no workload activity (limit 5)

Results
-------

Figures of ``make check-cts`` (placement estimate, clock wires on M5).

================================  ======================  ======================  ======================  ======================  ======================
Figure                            route-9 (1.0)           2ee0975 (before)        cts-4a                  cts-4b                  cts-4c
================================  ======================  ======================  ======================  ======================  ======================
``clk`` insertion, SS             382.9 ps                383.4 ps                382.4 ps                382.5 ps                382.5 ps
``clk`` insertion, TT             295.1 ps                299.2 ps                292.3 ps                295.1 ps                295.1 ps
``clk`` insertion, FF             246.3 ps                253.8 ps                242.4 ps                247.3 ps                247.3 ps
``lite_clk`` insertion, SS        371.7 ps                374.1 ps                373.1 ps                373.1 ps                373.1 ps
``lite_clk`` insertion, TT        279.8 ps                280.5 ps                278.6 ps                278.6 ps                278.6 ps
``lite_clk`` insertion, FF        226.6 ps                226.8 ps                224.3 ps                224.3 ps                224.3 ps
``clk`` skew, SS / TT / FF        40.7 / 36.9 / 36.3 ps   194.6 / 166.4 / 155.3   85.1 / 80.2 / 79.1 ps   71.9 / 68.7 / 74.7 ps   71.9 / 68.7 / 68.5 ps
``lite_clk`` skew, SS / TT / FF   12.0 / 10.5 / 9.9 ps    12.9 / 11.4 / 11.0 ps   12.9 / 11.4 / 11.0 ps   12.9 / 11.4 / 11.0 ps   12.9 / 11.4 / 11.0 ps
clock slew at TT, worst           42.4 ps                 47.6 ps                 43.3 ps                 159.7 ps                43.3 ps
clock power at TT, activity 0.1   9.401 mW                12.748 mW               11.873 mW               11.876 mW               11.897 mW
clock power at TT, workload       6.543 mW                not read                not read                not read                5.315 mW
setup and hold after repair       +0.59 / +15.0 ps        +0.33 / +15.0 ps        +0.33 / +15.0 ps        +0.34 / +15.0 ps        +0.34 / +15.0 ps
hold buffers                      6,396                   12,229                  10,223                  10,142                  9,853
tree stage time                   12.8 min, 10 threads    25.8 min                16.5 min                16.5 min                15.6 min
verdict                           GO                      NO-GO                   NO-GO                   NO-GO                   GO with the workload
================================  ======================  ======================  ======================  ======================  ======================

``make check-cts-bad`` swapped the solver gate's feed for HB4xp67 and gave NO-GO at every corner, so the target
passed. It ran on the databases of ``cts-4a`` and ``cts-4c`` with the same figures, since the solver's bank sets the
skew once its feed is slowed::

    cts_damage: u_solver_clock_gate/u_icg (3223 registers) fed by clkbuf_gate_56 (BUFx4_ASAP7_75t_SL), which becomes HB4xp67_ASAP7_75t_R
    check_cts: FAIL ss clk skew 225.8 ps over 11874 clock pins (limit 80)
    check_cts: NO-GO

Not run or not checked
----------------------

* No trial was routed or extracted, so ``make check-clock-tree`` and the routed 350 +- 25 ps were not judged.
* The hold buffer count (9,853 to 10,223) is 54 to 60% above route-9's. A scratch trace after these trials followed
  each cell named ``hold*`` in ``4_cts.odb`` to the first register or SRAM that it feeds, and that register's clock
  back to a clock gate or the root. The rise is in front of gated registers. The new banks of the sequencer
  (results 620, taps 374, saved parameters 149) and of capture (327) take data from registers with earlier clocks,
  and the solver's bank grew from 517 to 754. Whether the gate feeds could be taken from a higher trunk level to
  save some of them was not tried.

  ==========================  ============  ============
  Hold cells in front of      route-9       ``cts-4c``
  ==========================  ============  ============
  gated registers             2,387         6,319
  ungated registers           2,896         2,130
  SRAM inputs                 269           521
  all                         5,552         8,970
  ==========================  ============  ============
* The scratch sessions read SS only, and ran on the builder's result without timing repair.
* The late-leaf step was written for route-5's front-end leaves, 57 ps after the mean. With it removed, the sync
  port registers' place in sign-off's port window was not checked.
* The trial of 2ee0975 ran in another build folder, and its figures are taken from its check logs.
