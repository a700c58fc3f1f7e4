Clock tree of the mended RTL
============================

Runs ``cts-5``, 2026-12-25. The first two layout runs of the mended RTL stopped at ``check-cts`` with NO-GO, each on
``clk`` skew alone. This record gives the cause, the trials that did not help, and the trunk split that brought the
skew back under 80 ps.

==========  ==========================  =================================================================================
Run         Commit                      Result
==========  ==========================  =================================================================================
``rel12``   1f74417 (sequencer mends)   ``make signoff`` from an empty build folder; NO-GO, ``clk`` skew 84.9 ps at SS
``rel13``   1f2d3c7 (with the           ``make signoff`` from an empty build folder; NO-GO, ``clk`` skew 104.9 / 104.5
            reciprocal rounding)        / 105.8 ps at SS / TT / FF
``cts-5``   42ca448 on ``rel13``'s      the tree stage alone at 8 threads on ``rel13``'s ``3_place.odb``; GO on every
            placement                   item
==========  ==========================  =================================================================================

``rel12``'s check gave::

    check_cts: PASS ss clk insertion 381.5 ps, release 1.0 382.9 ps, -1.4 ps (limit 5)
    check_cts: FAIL ss clk skew 84.9 ps over 11913 clock pins (limit 80)
    check_cts: PASS tt clk skew 79.0 ps over 11913 clock pins (limit 80)

Cause
-----

A scratch session on each ``4_cts.odb`` listed the ``clk`` sinks by latency at SS with the net and buffer that drive
them, and traced the latest leaves back to the port. In both runs the bulk of the registers lay between 365 and 400
ps, and the tail above 415 ps hung on the leaves of one level-4 net in the north-east, ``clknet_4_15_0_clk_regs``.
In ``rel13`` its BUFx12 at (206, 73) um drove seven leaf buffers between x = 187 and 286 um and y = 95 and 143 um.
Its input saw the clock at 334.1 ps and its loads at 408 to 412 ps, a stage of 75 to 79 ps where the other level-4
stages took about 30 ps. ``u_output/out_pop``, the port register that missed sign-off's port window in
``route-10``, was among the latest sinks (466.4 ps). In ``rel12`` the same net fed a repeater that the builder's
long-net repair had added (``wire13381``), with the same effect. The tree builder balances on its own wire model,
and the SRAM feeds on ``clknet_2_3_0_clk_regs`` and the wide spread of the leaves are not in it.

Scratch sessions on these databases tried the following, without timing repair, and read the skew at SS as
``check-cts`` does.

==========================================================================  ==========================
Change on the tree (scratch session)                                        ``clk`` skew at SS
==========================================================================  ==========================
``rel12`` as built                                                          84.9 ps
leaves whose input is 30 ps after the median moved up one level             107.6 ps
the repeater and the root repeaters moved halfway to their loads' centroid  96.8 ps
the buffer above the repeater taken out, the repeater in its place          96.1 ps
``rel13`` as built                                                          104.9 ps
the three SRAM feeds on ``clknet_2_3_0`` placed next to its buffer          88.3 ps
``clknet_4_15_0``'s three eastern leaves on a second BUFx12 halfway         72.7 ps
both of the above                                                           71.8 ps
==========================================================================  ==========================

A tree stage without ``-repair_clock_nets`` (on ``rel12``'s placement) reached 398.1 ps of insertion before
padding, above the 350 ps target, and was stopped.

Fix
---

``flow/cts_post.tcl`` now splits any net of the register tree that drives no register and whose stage takes more
than 50 ps at SS: its loads are cut at the widest gap along the longer side of their box, and the far group gets a
second buffer of the same master on the same feed, halfway to the group's centroid. The step runs after the gate
feeds and SRAM drivers, before the roots are padded, and repeats while a net qualifies (three rounds at most)::

    [INFO FLW-0953] clknet_4_15_0_clk_regs: stage 78.6 ps, 3 of 7 loads to clkbuf_trunk_1
    [INFO FLW-0953] clknet_2_3_0_clk_regs: stage 53.8 ps, 3 of 5 loads to clkbuf_trunk_2
    [INFO FLW-0953] clknet_4_14_0_clk_regs: stage 52.7 ps, 1 of 7 loads to clkbuf_trunk_3

``make cts-activity`` and ``make check-cts`` on the result::

    check_cts: PASS ss clk insertion 380.7 ps, release 1.0 382.9 ps, -2.2 ps (limit 5)
    check_cts: PASS ss clk skew 60.5 ps over 11913 clock pins (limit 80)
    check_cts: PASS tt clk skew 60.9 ps over 11913 clock pins (limit 80)
    check_cts: PASS tt clock slew 60.0 ps worst (u_residual/error_kind[0]$_DFF_P_/CLK), 0 pins over 60
    check_cts: PASS tt clock power 5.441 mW at the workload, release 1.0 6.543 mW
    check_cts: PASS ff clk insertion 241.7 ps, release 1.0 246.3 ps, -4.6 ps (limit 5)
    check_cts: PASS ff clk skew 63.0 ps over 11913 clock pins (limit 80)
    check_cts: GO

====================================  ===================  ===================  ===================
Figure                                ``rel12``            ``rel13``            ``cts-5``
====================================  ===================  ===================  ===================
``clk`` skew, SS / TT / FF            84.9 / 79.0 / 76.8   104.9 / 104.5 /      60.5 / 60.9 / 63.0
                                                           105.8
``clk`` insertion against 1.0, SS     -1.4 ps              -2.5 ps              -2.2 ps
``lite_clk`` skew, SS                 13.7 ps              31.4 ps              31.4 ps
clock slew at TT, worst               49.4 ps              60.0 ps              60.0 ps
clock power at TT                     5.469 mW             5.442 mW             5.441 mW
====================================  ===================  ===================  ===================

Open
----

* Two items pass with little room: the worst clock slew at TT is 60.0 ps against 60 (``u_residual/error_kind[0]``,
  the same in ``rel13`` before the split), and the FF ``clk`` insertion is 4.6 ps from 1.0's against 5.
* The split was tried on one placement only. ``rel12``'s placement was not run again with it.
* The check-cts items do not include sign-off's port window (registers on port paths within 47.1 ps of the mean), so
  a tree can pass here and miss there, as ``route-10`` did. A scratch session on the ``cts-5`` tree at SS took the
  endpoints of paths from the data inputs and the start points of paths to the outputs (487 registers, fewer than
  sign-off's count of port registers) and found them from 18.6 ps before to 37.8 ps after the mean (latest
  ``u_sync_pipe/sync_n_o[39]``), so this tree leaves about 9 ps of the window before routing.
