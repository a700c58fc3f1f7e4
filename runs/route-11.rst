Layout of the mended RTL
========================

Run ``route-11``, 2026-12-25. One ``make signoff`` in a fresh clone of commit 42ca448, with ``build`` linked to the
build folder of ``rel13`` (``runs/cts-5.rst``). Synthesis, floorplan and placement had the same inputs as in
``rel13`` (1f2d3c7), so ``flow/stage.sh`` kept them, and the run began at the tree stage. This is therefore not a
clean rebuild. It started at 15:16. The stages at their pinned thread counts gave the following.

=================  =============================================================================  ==========
Stage              Figure                                                                         Time
=================  =============================================================================  ==========
clock tree         the same ``4_cts.odb`` as ``cts-5`` (SHA-1 c74a5e46...); three trunk nets       about 25 min
                   split; ``check-cts`` GO, ``clk`` skew 60.5 / 60.9 / 63.0 ps at SS / TT / FF
global route       0 overflow on every layer, 817,527 um; 512 and 12 hold buffers in repair        20.8 min
detailed route     39,464 violations after the first pass, 6,472 and 4,755 after the next two,     90.0 min,
                   0 at the end; 616,139 um, 1,307,824 vias                                        40.4 GB
ECO stage          see below
=================  =============================================================================  ==========

ECO stage
---------

The first check, with the crossing margins of ``flow/crossing_margin.tcl`` and floors of 10 ps, read::

    [INFO FLW-0940] round 1, 5_3_fillcell.odb, slow setup 3.0 ps hold 22.1 ps, fast setup 170.3 ps hold -2.1 ps, 0 slew and 0 capacitance misses

``route-10``'s first check had read -13.7 ps of setup at SS and -8.9 ps of hold at FF. The repair of round 1 swapped
the Vt of 11 cells for setup and inserted 365 hold buffers (the repair log's last line, "Inserted 12 hold buffers",
counts only its last pass; the count is ``hold*`` instances in ``5_4_eco_repaired.odb`` against ``5_3_fillcell.odb``),
and the changed nets were routed again.

The route of round 1 then stopped in the detailed router's third pass, on a pin that the round had not touched::

    [INFO FLW-0943] round 1: 861 cells changed (11 Vt swaps), 840 nets to route again
    [INFO FLW-0946] 876 nets without wires go to the detailed router
    [INFO DRT-0199]   Number of violations = 1289.
    [INFO DRT-0199]   Number of violations = 797.
    [ERROR DRT-1231] Pin u_frontend/window\[16\]\[3\]$_DFFE_PP_/SE does not have access point
    Error: eco_route.tcl, 11 DRT-1231

``flow/eco.sh`` stopped there, as written, and left ``5_route.odb`` as the detailed route wrote it, so the ECO stage
failed and ``make signoff`` went on to the final stage with the unrepaired database. The round-1 check above is
therefore the last timing of this layout: setup +3.0 ps at SS and hold -2.1 ps at FF. That check times the
``lite_clk`` crossings with hold margins of 36.2 and 44.0 ps, and which path gave the -2.1 ps was not read.

Cause and next step
-------------------

The pin is the scan enable of a flop, and its own net was not among the nets to route again. This record first put
the cause in the round's cells legalized beside it, but a later look at ``5_4_eco_repaired.odb`` found no cell
within 3 um along its row and 1 um across it whose nets had lost their wires. The known way out is to take the
wires of the nets on such pins off as well and route again. That was tried in ``route-12`` and did not serve
(``runs/route-12.rst``).

``runs/orxeq_routed_route11.png`` is ``flow/save_layout.py`` on this run's ``6_final.def``, written by the final
stage from the unrepaired routed database.

What was not reached
--------------------

The run was writing the hand-off views when this record was written, so ``signoff run --record`` and the project's
own checks on this layout have no figures here. The first view session (SS, on the unrepaired database) printed::

    liberty_views: ss insertion clk mean 343.0 min 306.9 max 378.3 ps over 11913 clock pins
    liberty_views: ss insertion lite_clk mean 333.7 min 327.2 max 354.0 ps over 170 clock pins

The TT and FF sessions followed::

    liberty_views: tt insertion clk mean 262.7 min 228.4 max 297.0 ps over 11913 clock pins
    liberty_views: tt insertion lite_clk mean 251.3 min 244.7 max 268.4 ps over 170 clock pins
    liberty_views: ff insertion clk mean 218.9 min 185.0 max 253.9 ps over 11913 clock pins
    liberty_views: ff insertion lite_clk mean 204.1 min 197.3 max 219.6 ps over 170 clock pins
    liberty_views: ff lite_clk may reach its pin from 48.6 ps before to 54.7 ps after clk (crossings inside, derated)

The FF window now contains 1.0's (24.2 ps before to 32.0 ps after), where ``route-10``'s (14.2 to 34.3) did not, so
the crossing margin did what it was for. Against 1.0's mean insertions (``clk`` 346.2 / 267.2 / 223.5 ps and
``lite_clk`` 342.6 / 258.7 / 210.7 ps at SS / TT / FF), ``clk`` is 3.2, 4.5 and 4.6 ps under and ``lite_clk`` 8.9,
7.4 and 6.6 ps under, against the 5 ps limit of ``check-views``, which was not run. The
hand-off SDC step had started and had no result when this record was written.

Against 1.0's SS view (``clk`` 346.2 ps, ``lite_clk`` 342.6 ps) that is -3.2 ps for ``clk`` and -8.9 ps for
``lite_clk``, so ``check-views`` would likely fail its 5 ps item for ``lite_clk`` at SS, although ``check-cts`` read
-1.9 ps on the placement estimate. The pad of ``lite_clk`` is sized with the ratio of 0.91 between routed and
estimated trees measured in route-1, which this tree did not follow. This was not traced further. The tree figures above come from the placement
estimate; the routed skew, the port window and the clock slew at TT (60.0 ps against 60 before routing) are not yet
measured on this layout.
