ECO stage of the mended RTL
===========================

Run ``route-12``, 2026-12-25. ``make eco`` in a fresh clone of commit 2cfcd2e, with ``build`` linked to a copy of
``route-11``'s build folder, so that synthesis, floorplan, placement, tree, global route and detailed route were
kept by ``flow/stage.sh`` and only the ECO stage ran. This is not a clean rebuild. ``rel15``, a clean rebuild of
1cd1279 from an empty build folder that ran beside it up to global route, gave ``3_place.odb``, ``4_cts.odb`` and
``5_1_grt.odb`` identical to ``route-11``'s (SHA-1 86c7ba92..., c74a5e46... and 244a97d3...), and ``check-cts`` GO
with the same figures.

Root pad trim
-------------

``route-11``'s extracted trees put ``lite_clk`` about 10 ps under its target. The placement estimate of its trunk,
from the pad chain at the west port to ``lite_regs``, read long (``doc/spec/floorplan.rst``, Pad calibration). The
ECO stage now extracts the routed database first (round 0), and ``flow/eco_trim.tcl`` chooses Vt twins of the pad
buffers, which keep every wire::

    trim: clk: mean insertion 349.3 ps routed, 350.3 ps after the trim, pads BUFx2_R BUFx4_L BUFx4_SL
    trim: lite_clk: mean insertion 339.6 ps routed, 349.1 ps after the trim, pads BUFx2_R BUFx4_L BUFx4_SL BUFx4_L BUFx4_L BUFx4_R BUFx4_R BUFx4_L

These are slow-corner means midway between early and late arrival, as the tree stage measures them. The worst slacks
of the round 1 check did not move with the trim::

    check: round 0, 5_3_fillcell.odb, slow setup 3.0 ps hold 22.1 ps, fast setup 170.3 ps hold -2.1 ps, 0 slew and 0 capacitance misses
    check: round 1, 5_route.odb, slow setup 3.0 ps hold 22.1 ps, fast setup 170.3 ps hold -2.1 ps, 0 slew and 0 capacitance misses

Round 1 and DRT-1231
--------------------

The repair of round 1 swapped the Vt of 11 cells for setup and inserted 366 hold buffers for the 450 endpoints under
the 14 ps margin (with the crossing margins of ``flow/crossing_margin.tcl``). With the cells that legalization moved,
863 cells changed and 878 nets had no wires.

The route of those nets stopped as in ``route-11``, on the same pin, in the router's third pass::

    [INFO DRT-0199]   Number of violations = 1315.
    [INFO DRT-0199]   Number of violations = 797.
    [ERROR DRT-1231] Pin u_frontend/window\[16\]\[3\]$_DFFE_PP_/SE does not have access point

The second try took the wires off that pin's net (``net12442``) as well, and stopped in the same pass on two other
pins, neither of them on a changed net::

    [ERROR DRT-1231] Pin u_ref_capture/write_data\[15\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_sequencer/im_square\[2\]$_DFF_P_/SE does not have access point

Freeing pins one try at a time, at about 40 minutes a try, would not end. The third try was stopped, and
``flow/eco.sh`` was changed (5eaa4d7) so that after DRT-1231 the second try takes every wire off and routes the whole
design along its guides, which is how the route stage reads pin access. The rest of this stage was driven by hand
with the commands of ``flow/eco.sh`` at 5eaa4d7, because the stage's own run had already spent its first try. The
route along the guides took 66 min at 10 threads, with a peak of 38.7 GB, and ended clean::

    [INFO FLW-0965] every wire taken off, 130830 nets are routed again along their guides
    violations after each pass: 39,580, 6,255, 4,831, 216, 4, 1, 1, 0
    Total wire length = 616808 um.
    Total number of vias = 1310606.

Round 2
-------

The check of the rerouted database::

    check: round 2, 5_route.odb, slow setup 11.8 ps hold 22.9 ps, fast setup 174.8 ps hold 9.7 ps, 0 slew and 0 capacitance misses

The hold slack at FF was 0.3 ps under the stage's 10 ps floor, so round 2 swapped the Vt of 3 cells and inserted 33
hold buffers for 40 endpoints (79 cells changed, 90 nets without wires). Its route of those nets stopped again on
the same scan enable pin, in the same pass (772 and 591 violations after the first two), although only 90 nets had
been taken off. The route of the whole design along the guides had just started when it was stopped by hand at
23:00, because it and the round 3 check would have left no time for sign-off in this session.

The stage therefore did not end as ``flow/eco.sh`` ends it. The database that went on to the final stage is the one
written by round 1's route along the guides, with the round 2 check's figures above. ``flow/eco.sh`` at 5eaa4d7
would have gone on with round 2's route along the guides and a third check, so a clean rebuild of that commit will
not give this database.

The first ``make final`` of this folder kept ``route-11``'s final results, because a failed ECO stage writes no stamp
and the final stage's hash did not change. The final stage now also hashes the content of ``5_route.odb``
(f0685e8), and ran again.

Sign-off
--------

``make final``, ``make handoff`` and ``signoff run signoff/orxeq.toml --out build/signoff/full -j 8 --record`` then
ran on that database. The run read the pending list of 5eaa4d7 and ended::

    SIGNOFF FAIL orxeq (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

Three of its fails were rows of ``signoff/pending`` from ``route-10`` that no longer fail (output setup at SS, hold
at FF in func, port skew of ``clk``). The one real miss::

    fail hold/shift/FF: -0.000643 ns (at least 0), rst_n to u_ref_capture/s_tready$_DFF_P_/D; 1 of 24874 endpoints miss

With the three rows taken out and this one listed, ``signoff run --only slack,clocks`` gave ``slack`` OPEN (41 of 42)
and ``clocks`` PASS (16 of 16), so the whole run stands at SIGNOFF OPEN. ``--record`` wrote 17 figures into the
clone's ``runs/signoff.csv``. They were not committed, because that file holds the figures of the signed-off release.

=============================================  =============================  =============================
Item                                           ``route-10`` (caddc03)         ``route-12``
=============================================  =============================  =============================
setup at SS, func                              -0.3 ps (output port)          +10.1 ps (output port)
hold at FF, func                               -1.1 ps (input port)           +8.8 ps (input port)
hold at FF, shift                              -1.1 ps                        -0.6 ps (``rst_n``)
port registers from the mean, SS               50.0 ps                        35.8 ps
clock slew at TT                               56.3 ps                        48.5 ps
IR drop, VDD and VSS                           0.90%                          0.84% and 0.90%
standard-cell power at the workload            37.65 mW                       37.72 mW
total power at the workload                    70.5 mW                        70.53 mW
=============================================  =============================  =============================

The path in shift mode runs from ``rst_n`` through the reset synchronizer's bypass, which ``scan_mode`` selects, and
``u_ref_capture/_615_`` (AND2x4, SLVT) to the ``s_tready`` flop. In func the synchronizer's flops break it, and the
ECO check times only the functional constraints, so no round saw it. A scratch session on the final database at FF
in shift mode read +7.3 ps on this path with SLVT, +8.8 ps with the LVT twin and +12.0 ps with the RVT twin, and the
path's setup at SS in func stayed at 115 ps with RVT. That session does not apply sign-off's derates, so it reads
the path 8 ps better, but a swap to RVT would add about 4.7 ps. The mend belongs in the ECO stage, as a hold check
of the shift mode in each round, and was not made here.

Own checks and views
--------------------

Every own check of ``make signoff`` passed but ``check-views``, and every damaged input failed as it should.

* ``check-clock-tree``: ``clk`` 350.8 ps with 71.1 ps of skew and ``lite_clk`` 349.3 ps at SS, 222.5 and 210.1 ps at
  FF.
* ``check-liberty``: every port within 1.6 ps of the layout at SS, TT and FF, at both boundary conditions.
* ``check-abutted``: 40 sync pairs at equal x on M5, setup +458.0 ps at SS and hold +91.5 ps at FF on every hop.
* ``check-final``: SLVT 26.4% of cells, chains of 1,700, 1,701 and 168 flops; ``check-scan`` and ``check-xcheck``
  pass.
* ``make handoff``: both hand-off SDC files read with no message; the functional one gives +11.8 ps of setup at
  SS and +23.0 ps of hold there, and the shift one reports 15,435 unconstrained endpoints behind the clock gates,
  which is not judged.

``check-views`` against 1.0's views::

    check_views: PASS ss insertion clk: mean 343.7 ps, 1.0 346.2 ps, -2.5 ps (limit 5)
    check_views: PASS ss insertion lite_clk: mean 342.6 ps, 1.0 342.6 ps, +0.0 ps (limit 5)
    check_views: PASS ff window: lite_clk -50.9 to +51.9 ps against clk, 1.0 needs -24.2 to +32.0 ps
    check_views: FAIL ss arc values: worst -397.8 ps (s_lite_rdata[6] rising_edge from lite_clk rise_transition [0][7]) over 29376 table entries (limit 10), 857 tables over
    check_views: FAIL, 6 of 33 items: ss arc values, ss min arc values, tt arc values, tt min arc values, ff arc values, ff min arc values

With the trim, the mean insertions are within 5 ps of 1.0's at every corner (``route-11``'s ``lite_clk`` was 8.9 ps
under at SS). The arc values stay listed in ``signoff/pending``.

Not done
--------

* Round 2 of the ECO stage and its third check were not run to the end, so this is not the database that
  ``flow/eco.sh`` gives.
* No clean rebuild of the main line was taken past global route.
* The shift-mode hold miss is not mended.
