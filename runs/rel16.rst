Clean rebuild of the mended RTL
===============================

Run ``rel16``, 2026-12-26. The steps of ``make signoff`` on commit 4fec288 (RTL of 42ca448), in one build folder
that started empty. ``rel15`` (2026-12-25, commit 1cd1279) had run ``make place``, ``cts``, ``cts-activity``,
``check-cts`` (GO) and ``grt`` in that folder at the pinned thread counts. The commits since then change only the
ECO stage, the README and ``runs/``, so ``flow/stage.sh`` kept those stages, and ``rel16`` ran ``make route``,
``eco``, ``final`` and ``handoff``, ``signoff run signoff/orxeq.toml --out build/signoff/full -j 8 --record`` and
the project's own checks with their damaged inputs, each as ``make signoff`` runs it. Nothing was driven by hand.

Detailed route
--------------

The route stage took 77 min at 10 threads, with a peak of 39 GB, and its ``5_2_route.odb`` is identical to
``route-11``'s (SHA-1 4d0326ad...), so the ECO stage started from the same database as ``route-12``. Its first checks
read the same figures as there::

    check: round 0, 5_3_fillcell.odb, slow setup 3.0 ps hold 22.1 ps, fast setup 170.3 ps hold -2.1 ps, 0 slew and 0 capacitance misses
    trim: clk: mean insertion 349.3 ps routed, 350.3 ps after the trim, pads BUFx2_R BUFx4_L BUFx4_SL
    trim: lite_clk: mean insertion 339.6 ps routed, 349.1 ps after the trim, pads BUFx2_R BUFx4_L BUFx4_SL BUFx4_L BUFx4_L BUFx4_R BUFx4_R BUFx4_L

ECO stage
---------

Three changes of 4fec288 came from ``route-12``:

- The ECO sessions free ``scan_mode`` (``flow/scan_mode_free.tcl``), so the hold of ``rst_n`` and ``lite_rst_n``
  through the synchronizers' bypass is timed and repaired. ``route-12`` missed it in shift mode by 0.6 ps.
- Hold is repaired by Vt first: the combinational cells of each failing path are slowed one Vt step at a time while
  the endpoint's hold rises and setup through the cell keeps 14 ps. Only what remains gets hold buffers.
- The repair aims at 19 ps of hold instead of 14 ps, and the route step routes the whole design along its guides at
  once instead of after a failed route of the changed nets.

A shift-mode session of its own was tried first and dropped. With ``scan_en`` held at 1 the timer passes no clock
through the ICGs, so the port budgets counted from another reference register than in sign-off, and the session
read +12.9 ps on ``route-12``'s database where sign-off read -0.6 ps. A second mode in the functional session
replaced the first one.

Round 1 found 3,995 endpoints under 19 ps. The Vt step made 217 swaps on 134 cells, among them the whole bypass path
of ``rst_n``::

    u_ref_capture/_615_ AND2x4_ASAP7_75t_SL to AND2x4_ASAP7_75t_L, hold at u_ref_capture/s_tready$_DFF_P_/D 3.8 to 5.3 ps
    ...
    input209 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold at u_ref_capture/s_tready$_DFF_P_/D 17.2 to 19.6 ps

``repair_timing -hold`` then inserted 3,611 hold buffers, most of them on scan paths from QN to SI with no cell
between, at +1.2% of cell area. With the cells that legalization moved, 7,946 cells changed and 7,665 nets lost
their wires. The route of the whole design took 77 min at 10 threads (peak 39.3 GB) and ended clean at 619,805 um of
wire and 1,327,258 vias. The check of round 2 passed every floor, so the stage ended there::

    check: round 2, 5_route.odb, slow setup 15.2 ps hold 21.4 ps, fast setup 171.5 ps hold 16.0 ps, 0 slew and 0 capacitance misses

The repair aimed 5 ps above ``route-12``'s, and the route took 3.0 ps of it, against 4.3 ps there.

Sign-off
--------

``make final`` and ``make handoff`` followed. Both hand-off SDC files read back with no message. The first
``signoff run --record`` read the pending list of 4fec288, whose row for the shift-mode hold of ``route-12`` no
longer had anything under it::

    FAIL  slack        42 of 43 items passed, 613 s
            fail pending/hold/shift/FF: nothing fails under the pending row orxeq:slack:hold/shift/FF: remove the row

It was stopped there, the row was removed (4ba1fad), and the whole run was started again on that commit in the same
build folder::

    PASS  slack        42 of 42 items passed, 570 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS orxeq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote 17 figures into the clone's ``runs/signoff.csv``. They were not committed, because that file holds
the figures of the released 1.0.

=============================================  ==============================  ==============================
Item                                           ``route-12``                    ``rel16``
=============================================  ==============================  ==============================
setup at SS, func                              +10.1 ps (output port)          +15.2 ps
hold at FF, func                               +8.8 ps                         +14.3 ps
hold at FF, shift                              -0.6 ps (``rst_n``)             +14.3 ps
port registers from the mean, SS               35.8 ps                         34.9 ps
clock slew at TT                               48.5 ps                         46.6 ps
IR drop, VDD and VSS                           0.84% and 0.90%                 0.84% and 0.90%
standard-cell power at the workload            37.72 mW                        38.01 mW (goal 39.9)
cell area                                      17,351.7 um2                    17,597.5 um2
SLVT share                                     26.4%                           24.3%
=============================================  ==============================  ==============================

Sign-off's per-instance power gives the cells named ``hold*`` (every hold buffer since placement) 0.667 mW, against
0.388 mW for the 9,628 of ``route-12``, so the 3,245 more of ``rel16`` (12,873) account for about 0.28 mW of the
0.29 mW rise. Cell area rose by 246 um2. The Vt steps for hold took SLVT from 26.4% to 24.3% of cells.

Own checks
----------

The project's checks ran beside the second sign-off run, with ``make -k`` on every check and damaged input of
``make signoff``. The only failure was ``check-views``, 6 of 33 items, the arc values at SS, TT and FF against 1.0's
views, as on ``route-12``::

    check_views: FAIL ss arc values: worst -397.8 ps (s_lite_rdata[6] rising_edge from lite_clk rise_transition [0][7]) over 29376 table entries (limit 10), 861 tables over

Its mean insertions pass (``clk`` -2.4 / -4.0 / -4.1 ps against 1.0 at SS / TT / FF, ``lite_clk`` +0.1 / -2.5 /
-3.4 ps), and so does the FF window of ``lite_clk`` (52.8 ps before to 54.6 ps after ``clk``). Every damaged input
failed as it should. The other figures: clock tree at SS ``clk`` 350.8 ps with 68.2 ps of skew, ``lite_clk``
349.4 ps; at FF 222.5 ps with 66.9 ps, and 210.2 ps. The views match the layout within 1.6 ps at every corner. The
abutted column has +455.8 ps of setup at SS and +92.7 ps of hold at FF on every hop. The chains are 1,700 x 2,
1,701 x 5 and 168 flops long. The exit code of that ``make -k`` was not kept, so the result is read from its log,
whose only top-level error is ``check-views``.

What was not run
----------------

``make cts-activity`` and ``check-cts`` ran in ``rel15``, not again here. The stages were run by a script that
issues the commands of ``make signoff`` one at a time, so that the own checks could run beside sign-off, not by one
``make signoff``.
