First routing
=============

Run ``route-1``, 2026-12-23, commit 9f7b793 (RTL of ca91694). ``make route`` on the tree of ``cts-1``: global route
with repair at both corners (10 threads), then detailed route, fill and the ECO stage. This is the first routed
database of the design, and the GDS and the full sign-off run are made from it.

Global route
------------

Global routing found no overflow on the first pass, and the most used layer was M2 at 40%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              945043        380535           40.27%             0 /  0 /  0
    M3             1248071        402458           32.25%             0 /  0 /  0
    M4              966687        165994           17.17%             0 /  0 /  0
    Total          5536221       1034655           18.69%             0 /  0 /  0

Repair on global-route parasitics started at -51.4 ps of setup on 298 endpoints (the solver's multiply-add unit and
tap registers) and ended at +0.05 ps with 250 resized cells and 58 buffers. Hold needed 463 more buffers on 447
endpoints. The stage took 24 minutes, of which 8 were pin access and 11 the timing repair.

A make slip cost nothing but is worth knowing. ``make route`` was started after the functional SDC had gained a
comment and a guard, and the flow's make, which follows file dates, began to synthesize again after global route.
It was stopped within a minute and the routing steps were run on their own (``do-5_2_route`` and the rest), since the
edit changes no constraint.

Detailed route
--------------

============  ==========  ========
Pass          Violations  Minutes
============  ==========  ========
0             39,812      33
1             5,945       36
2             4,519       23
3             198
4             9
5             0
============  ==========  ========

The early passes were mostly M2 end-of-line keep-outs (2,544 after pass 2) and M3 spacing. Detailed routing took
1 hour 59 minutes on 10 threads with a peak of 39.9 GB. Wire length is 604,865 um, almost all on M2 to M4 (M5 20,573,
M6 28,253 and M7 360 um), with 1,309,628 vias. Fill placed 162,485 filler and decap cells.

ECO
---

``flow/eco.tcl`` extracted the routed design with OpenRCX and timed it at SS and FF::

    [INFO FLW-0940] before: worst setup 0.3 ps, worst hold -5.9 ps

The stage then repaired setup with a 2 ps margin (two cells swapped to a faster threshold on ``m_out_tdata[60]``) and
hold with a 4 ps margin (147 endpoints, 27 buffers), locked every other cell during legalization, took the wires off
the 263 nets whose cells changed or moved, and routed those nets again before filling.

The repair went as far as the incremental detailed route, which then reported a violation count that grew with every
tile instead of the handful expected from 263 nets::

    Completing 20% with 0 violations.
    Completing 40% with 1351602 violations.
    elapsed time = 00:09:38, memory = 45965.20 (MB).

The run was stopped at 46 GB, close to the machine's 47 GB, and nothing was written, so the routed database of the
detailed route stands. We have not found the cause. The database was read afresh, so the global router had no routes
of the untouched nets when ``global_route -start_incremental`` was called, and our guess is that the detailed router
then lacked guides for most nets. Until the step is mended, ``flow/eco.tcl`` stops with an error when a violation
remains, unless ``ECO_REPAIR=1`` is given, and the GDS is streamed from the routed database without the ECO. The
hold miss of -5.9 ps that the ECO measured therefore stays in the design.

Not run or not checked
----------------------

The ECO's repair path has never completed. Antenna rules are not checked by the router here, since the ASAP7
technology LEF has none.
