Clock tree with late leaves moved up, from route-5's placement
==============================================================

Run ``route-6``, 2026-12-24. ``make signoff NUM_CORES=10`` in a worktree of commit 612ac71, whose build folder held
copies of ``route-5``'s results and stamps up to placement, so that the flow restarted at the clock tree. Only
``flow/cts_post.tcl`` differs from ``route-5`` before the ECO stage. The run was stopped in the ECO stage's route, and
the final stage was then run on the routed database without the ECO.

==========================  ==================================================  ================
Stage                       Figure                                              Time
==========================  ==================================================  ================
clock tree and repair       116 leaves moved up a level; 6,466 hold buffers     14 min
                            (6,036 in route-5); WNS 0, hold +15.0 ps
global route and repair     0 overflow, WNS +0.2 ps, hold +15.0 ps              9 min
detailed route              39,602 violations after the first pass, 0 after     59 min,
                            the sixth                                           40.7 GB
ECO stage, repair           SS setup -24.2 ps on 27 endpoints, 29 cells         3 min
                            swapped to a faster Vt, +6.9 ps after
ECO stage, route            1,372,567 violations at 30% of the first pass,      4 min, stopped
                            42.8 GB
==========================  ==================================================  ================

The clock tree hook logged::

    [INFO FLW-0937] clk: 116 register leaves moved up a level, mean 323.3 ps
    [INFO FLW-0932] clk: insertion 323.3 ps before padding, 381.1 ps after 3 pad buffers, 352.0 ps expected routed

With placement estimates at SS, the clock pins of ``clk`` spread from 345.4 to 405.7 ps around a mean of 382.5 ps,
against 363.8 to 459.1 ps around 385.5 ps on ``route-5``'s tree.

Setup on the extracted design
-----------------------------

The ECO stage read the routed design as::

    [INFO FLW-0940] before, slow setup -24.2 ps hold 26.8 ps, fast setup 144.5 ps hold 7.3 ps, 0 slew and 0 capacitance misses

The worst endpoint is ``u_ref_capture/write_data[119]``, one of the capture registers whose leaves moved up. In
``route-5`` those registers were clocked late, and that lateness gave their input paths the time they needed. Global
route had read +0.2 ps on the same tree, so the estimate there did not show the loss. The repair swapped 29 cells to
a faster Vt and reached +6.9 ps.

ECO route
---------

The repaired database went to the ECO route in a session of its own (``flow/eco_route.tcl``). The router's first
pass reported 1,372,567 violations at 30% of the die, with its memory at 42.8 GB and rising, and the run was
stopped before the machine ran out of memory::

    Completing 20% with 0 violations.
        elapsed time = 00:02:01, memory = 33996.71 (MB).
    Completing 30% with 1372567 violations.
        elapsed time = 00:03:43, memory = 42761.01 (MB).

A fresh session alone does not make the ECO route fit. The violation count shows that the router, reading the
database afresh, does not keep the existing wires of the other nets as they are. This is the fourth ECO route that
did not finish.

Sign-off of the routed database without the ECO
-----------------------------------------------

``make final`` then streamed the routed database as it stood, and ``signoff run --only clocks,slack`` (its own output
folder) judged it::

    FAIL  slack        41 of 42 items passed, 383 s
            fail setup/func/SS: -0.006757 ns (at least 0), s_ref_tvalid to u_ref_capture/write_data[119]$_DFFE_PP_/D; 14 of 24722 endpoints miss, by 0.07037 ns in all
    PASS  clocks       16 of 16 items passed, 704 s
    figures: period_ns=0.94118 setup_slack_ns=-0.006757 hold_slack_ns=0.008561

The picture of this database is ``runs/route6_routed.png`` (``flow/save_layout.py`` on its ``6_final.def``). The port skew of ``route-5`` is gone, and every other clock item passes. The moved leaves cost 6.8 ps of setup on 14
paths from ``s_ref_tvalid`` into the reference capture registers, which the global-route repair did not see.

The ECO repair had met setup with Vt swaps alone, which keep the footprint and pins of each cell. The ECO stage now
tries Vt swaps first and, when no net needs a new route, keeps the wires and writes the routed database itself
(commit 188f3bf).

ECO with Vt swaps alone
-----------------------

The ECO stage of commit 1145992 ran on the same routed database. Its first attempt (188f3bf) stopped in
``repair_design`` with ``RSZ-0074`` on a net of the incremental global route, although nothing needed it, so
``repair_design`` now runs only on a slew or capacitance miss. The second attempt swapped the same 29 cells and kept
every wire, but the extracted design then missed hold at FF::

    [INFO FLW-0943] 29 cells changed (29 Vt swaps), 0 nets to route again
    [INFO FLW-0942] after, slow setup 6.9 ps hold 8.6 ps, fast setup 202.6 ps hold -8.2 ps, 0 slew and 0 capacitance misses

=========================  ========  ========
Figure (ECO extraction)    before    after
=========================  ========  ========
slow setup (ps)            -24.2     +6.9
slow hold (ps)             +26.8     +8.6
fast setup (ps)            +144.5    +202.6
fast hold (ps)             +7.3      -8.2
=========================  ========  ========

The stage's own hold repair, which runs after the Vt swaps, reported no hold violation, so it does not time the
swapped design on the same parasitics as the extraction that follows. Why is not yet read, and neither are the paths
that miss. Fixing them takes buffers, and buffers need the ECO route that does not finish. The run was stopped
before its sign-off step, which would have judged the database without the ECO.

Not run or not checked
----------------------

* No full sign-off run on this tree. Only ``clocks`` and ``slack`` were run, on the database without the ECO.
* The ECO's hold miss was not confirmed by sign-off.
* The GDS, views and hand-off of this run were not built with the ECO.
