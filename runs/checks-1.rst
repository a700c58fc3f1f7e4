Project checks on the routed design
===================================

Run ``checks-1``, 2026-12-23, on the database of ``route-1`` with scripts of commit 41f5ea4. ``make views``, then
``make -k check-final check-clock-tree check-liberty check-abutted check-scan check-xcheck`` and the ``-bad`` target of
each, two threads each.

=================  ======  ======================================================================================
Check              Result  Figures
=================  ======  ======================================================================================
check-final        pass    core 2.002:1, starting utilization 55.78%, SLVT 25.7% of 128,509 cells, 40 sync pairs,
                           8 chains of 1,659 to 1,660 flops and 162
check-clock-tree   fail    SS: clk 370.0 ps, skew 104.8 ps (latest ``u_system/u_macro/clk`` 447.5 ps), lite_clk
                           396.9 ps, skew 21.5 ps. FF: clk 239.0 ps, skew 80.5 ps, lite_clk 244.1 ps
check-liberty      pass    0.0 ps worst difference over 668 port slacks at SS, TT and FF (SS after a second view)
check-abutted      pass    SS setup +436.9 ps, hold +267.8 ps; FF setup +703.3 ps, hold +82.9 ps
check-scan         pass    11,781 flops on 8 chains, every bit out as expected (1,725 or 1,726 a chain, 3,223 on 7)
check-xcheck       pass    1,320 clk cycles over three phases, no unknown control output
=================  ======  ======================================================================================

Every ``-bad`` target failed its check as it must: the liberty damage by -21.0 ps on ``sync_n_o[5]``, the abutted
damage by 26.2 ps of setup and 126.8 ps of hold, the scan damage with 5 faults, the four-state damage in all three
phases, and the floorplan damage on three items. The clock-tree damage fails too, but so does the undamaged check at
FF (80.5 ps against 80), so that pair does not yet show that the damage is what the check catches.

The first SS view
-----------------

The first ``make views`` wrote the SS view in the session that also extracted the SPEF, and that view failed
``check-liberty`` on 341 port figures, by up to 109.3 ps::

    check_liberty: s_lite_araddr[11] max: layout 798.1, view 907.3, difference +109.3 ps
    check_liberty: FAIL, ss, 341 port figures apart

Its header gave ``clk`` 251.8 ps of insertion at SS against 269.8 ps at TT, which cannot be right. Written again in a
session that reads the SPEF, as the TT and FF views were, it gave 345.0 ps and passed with 0.0 ps of difference. We
have not found what the extracting session does differently. ``make views`` now extracts in a session of its own and
writes all three views from the SPEF.

Clock tree after routing
------------------------

At CTS the tree read 406.4 ps on ``clk`` with estimated wires, so ``lite_clk`` was padded to 416.9 ps. Extracted
after routing, ``clk`` inserts 370.0 ps, within the 350 +- 25 ps that the check allows, and ``lite_clk`` 396.9 ps, which
is outside it. The two now differ by 27 ps at SS. The pad should be matched on global-route parasitics instead. The
skew is set by the SRAM clock pins, which hang on leaf nets 15 to 22 um from their buffer and arrive last.

Not checked
-----------

The Liberty views are compared at the SDC's 5 fF only. The four-state run covers one random start and the listed
control outputs. The scan simulation runs on a netlist cut down to the scan path.
