Clock tree, second version
==========================

Run ``cts-2``, 2026-12-23, on the placement of ``route-3`` (RTL 797cb4f, flow c88dc9b), four threads, with the
hooks of commit 2fdccd7. It decided the clock tree that the next full build uses.

Before
------

Route-1 (extracted, SS) had ``clk`` at 370.0 ps and ``lite_clk`` at 396.9 ps of insertion, a ``clk`` skew of
104.8 ps, and 128.3 ps of clock slew at TT on 63 pins (``runs/checks-1.rst``, ``runs/signoff-1.rst``). The SRAM clock
pins hung 15 to 22 um from the leaf buffers they were joined to and arrived last. Route-3's tree read 421.0 ps on
``clk`` on estimated wires, and every branch was padded up to the solver's clock gate branch.

Cause
-----

The tree builder hangs every ICG on one macro tree rooted at the gates' centroid, which lies among the 16 output entry
gates in the east. The solver's gate, with 3,117 registers, sits 86 um west of that root, so its branch runs east and
back and every other branch gets ``delaybuf`` cells to match it. The hook now reads which branch would be latest
without delay buffers, feeds that gate from an earlier tree net nearby, and cuts the delay chains back to the new
latest branch. From the log::

    [INFO FLW-0934] u_solver_clock_gate/u_icg: branch 410.0 ps without delay buffers, about 286.5 ps fed from net14162
    [INFO FLW-0934] g_lane\[1\].u_lane/u_clock_gate/u_icg: branch 374.2 ps without delay buffers, about 255.0 ps fed from net14161
    [INFO FLW-0935] clk: 4 gates fed again, branches matched to 315.6 ps
    [INFO FLW-0931] u_obs_b/u_macro/clk on clkbuf_sram_4 from clknet_4_6_0_clk_regs, 306.6 ps against a register mean of 324.3 ps
    [INFO FLW-0932] clk: insertion 324.3 ps before padding, 381.9 ps after 3 pad buffers, 352.7 ps expected routed
    [INFO FLW-0932] lite_clk: insertion 220.3 ps before padding, 368.6 ps after 8 pad buffers, 348.8 ps expected routed

Each SRAM clock pin got its own buffer 3 um outside the macro as a sibling of the nearest register leaf, and the seven
pins came within 18 ps of the register mean. The pad is sized for the extracted layout, where route-1's trees came out
at 0.91 of their placement estimate (``doc/spec/floorplan.rst``). Repair then ended at +0.03 ps setup and +15.0 ps hold
with 6,023 hold buffers (+1.9% area).

After
-----

``make check-clock-tree``'s script on the trial database, on the placement estimate and on the global-route
estimate (``ESTIMATE=global_routing``, after the trial's global route):

==============================  ===============  ===============  ==========  =============
Figure                          placement, SS    global route,    placement,  placement, FF
                                                 SS               TT
==============================  ===============  ===============  ==========  =============
``clk`` insertion               383.1 ps         390.0 ps         295.1 ps    246.0 ps
``clk`` skew (SRAMs included)   49.4 ps          51.7 ps          41.8 ps     39.7 ps
``lite_clk`` insertion          371.1 ps         381.5 ps         280.6 ps    228.4 ps
clock slew at TT, worst         .                73.0 ps (10      52.6 ps     .
                                                 pins over 60)
==============================  ===============  ===============  ==========  =============

Both estimates read the trees long against extraction, so the insertion items fail here as expected and are judged on
the routed layout. The 73.0 ps on the global-route estimate is on the ``lite_clk`` leaf of ``u_lite_regs/write_value``.
This trial had no leaf splits. The hook now also splits every leaf net whose clock pins see more than 50 ps at SS on
the placement estimate, which split seven nets in a second trial that was stopped during repair.

The damaged input of the check (the leaf buffer of the latest register swapped for a delay cell) fails at FF by skew,
153.7 ps against 80, where the clean database passes that corner.

Not run: detailed routing and extraction of this trial. The insertion, skew and slew figures on the extracted layout
come from the next full build.
