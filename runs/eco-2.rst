ECO on the routed database, hold margin and FF slew
===================================================

Run ``eco-2``, 2026-12-23, on commit 8e808ac with the working-tree ``flow/eco.tcl`` and ``flow/config.mk``. The
ECO stage was run through ORFS (``run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco``, 4 threads, memory
limited to 22 GB with ``prlimit``) on copies of ``route-1``'s ``5_3_fillcell.odb``, ``5_route.sdc``, ``5_1_grt.odb``
and ``route.guide`` in a work folder of its own. The same copies served for the parasitic comparisons below. The
repair and the guide handling now work, but the incremental detailed route ran out of the 22 GB limit, so the ECO has
not yet produced a routed database.

Why the route of eco-1 blew up
------------------------------

The record of ``route-1`` guessed that the route guides were missing once the database was read afresh. They were
not. ``5_route.odb`` still holds the global-route guides of every net (1,143,895 guides on 129,125 nets, the same
count as ``5_1_grt.odb``), and the router of ``eco-1`` read all of them::

    [INFO DRT-0157] Number of guides:     1144658
    [INFO DRT-0184] Done with 545281 vertical wires in 11 frboxes and 362650 horizontal wires in 6 frboxes.

That is the track assignment of a full route (the flow's own detailed route reported 544,945 vertical wires), done
for nets that already had their wires. The flow's detailed-route stage never meets this, because it starts from
``5_1_grt.odb``, where the nets have guides and no wires, and repeats the route in the same session. After
``global_route -end_incremental`` the stage now clears the guides of every net that keeps its wires, and stops if a
net has neither wires nor guides. The router then read only what it had to route::

    [INFO FLW-0943] 615 cells changed, 544 nets to route again
    [INFO DRT-0157] Number of guides:     4941
    [INFO DRT-0184] Done with 2345 vertical wires in 11 frboxes and 1600 horizontal wires in 6 frboxes.

The memory did not shrink with it. The first pass of the router still visits every tile of the die, in incremental
mode too, and its memory grew by about 2 GB a minute on 4 threads until the 22 GB limit stopped it::

    Completing 10% with 0 violations.
    elapsed time = 00:05:01, memory = 16628.98 (MB).
    Error: out of memory.

``eco-1`` had shown the same growth on 10 threads (18.0 GB at 10%, 36.6 GB at 20%), and the full detailed route
needs 40 GB, so the ECO route needs the memory slot of the main flow's detailed route. It could not be run here. We
could not tell how much of ``eco-1``'s 1.35 million violations came from the stale guides, since our run never
finished the first batch of tiles.

A further point for the ECO route: a fresh session's global router knows only the nets that it reroutes. Its
congestion report after ``-end_incremental`` showed 0.09% usage, so the new guides of the changed nets ignore the
congestion of the rest. With a few hundred nets we accept that. The router's own check, run on a 30 x 30 um window of
the unchanged routed database read afresh (``drt::check_drc_cmd``), also reported 28 markers, mostly end-of-line
keep-outs of single nets, where the full route had ended with none. The ECO route may therefore meet markers on nets
that it did not change.

What the stage does now
-----------------------

``flow/eco.tcl`` extracts the routed design with OpenRCX, reads the SPEF at SS and FF, and records the worst setup and
hold slack of each corner and the slew and capacitance misses against every corner's limits. With no miss it keeps
the database. Otherwise it:

#. removes the fillers and records every cell's master, position and pin nets;
#. runs ``repair_design`` (``ECO_SLEW_MARGIN``, 10%), then ``repair_timing`` for setup (``ECO_SETUP_MARGIN``, 2 ps)
   and hold (``ECO_HOLD_MARGIN``, 6 ps), with both corners loaded;
#. legalizes the new and resized cells with every unchanged cell locked;
#. takes the wires off the nets of new, removed, resized or moved cells and off every net that gained or lost a pin
   (hold buffers, pin swaps and load splits), but leaves the other nets of a cell alone, such as its clock;
#. routes those nets globally and in detail, clears the guides of the other nets, refills and connects the supplies;
#. extracts again, writes ``reports/.../5_4_eco.rpt`` with the figures before and after, and writes ``5_route.odb``.

The stage fails with a message when the router leaves a violation or an open net (the old ``5_route.odb`` then
stands), and after writing the database when a miss remains. The repair path is the default now and needs no
``ECO_REPAIR``.

The first trial run legalized nothing (``check_placement`` found 269 cells off the sites), because the cell list was
taken before ``remove_fillers`` and the removed fillers' handles were reused by the new buffers. The list is now
taken after the fillers are gone, and cells are looked up by name.

The run up to the detailed route gave these figures. The column after the repair is the resizer's own estimate, in
which the new nets have no parasitics, not an extraction.

=============================  ================  ======================
Figure                         Before (RCX)      After repair, estimate
=============================  ================  ======================
setup SS / FF                  +0.3 / +165.3 ps  +2.1 ps at SS
hold SS / FF                   +19.9 / -5.9 ps   +6.0 ps at FF
slew misses (pins)             18                3 nets buffered
changed cells                                    615 (269 new, 2 resized)
nets routed again                                544
router violations                                not reached
=============================  ================  ======================

Extraction twice in one session was checked on its own, on the unchanged database: both extractions gave the same
figures, and the "misses remain" test is true for the unrepaired design, as it must be.

Hold at FF: global route against extraction
-------------------------------------------

We timed ``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` and the routed ``5_3_fillcell.odb`` with its
OpenRCX SPEF, each in a session with SS and FF loaded, the functional SDC and ``scan_en`` free, as the repair sees the
design. The loss is the global-route hold slack at FF minus the extracted one, on the 7,298 endpoints with FF hold
slack under 20 ps in either.

==============================  ========
Statistic                       Loss
==============================  ========
mean / standard deviation       1.5 / 3.9 ps
median                          1.0 ps
90th percentile                 6.7 ps
99th percentile                 12.8 ps
largest                         17.7 ps
endpoints worse when extracted  78%
==============================  ========

The worst endpoint of the routed design in this session is ``u_obs_capture/packed_samples[73]`` at -5.9 ps, which
had only +3.0 ps at global route. Repair had left 99 endpoints under its 10 ps margin. The sign-off miss,
``u_system/u_macro/addr_in[2]``, went from +11.8 to -2.2 ps. Sign-off times one corner at a time, and it sees only
the ``u_system`` address pins at -2.1 ps. The capture registers' misses come from loading both corners in one session.

The margin trades hold buffers against what the ECO has to catch:

===========  =======================================  =================================
Margin       Endpoints under it at global route       Critical endpoints losing more
===========  =======================================  =================================
10 ps        99 (after repair at 10 ps)               337
12 ps        577                                      139
14 ps        1,233                                    24
15 ps        1,729                                    13
16 ps        2,569                                    3
18 ps        4,267                                    0
===========  =======================================  =================================

``HOLD_SLACK_MARGIN`` is now 15 ps. It covers the 99th percentile of the loss with 2 ps to spare, and the 13 endpoints
that lose more are left to the ECO. 18 ps would cover the largest loss but would buffer about 4,300 endpoints at
global route. The clock-tree stage uses the same margin on placement parasitics, so it will add hold buffers too. The
ECO's own margin of 6 ps is not derived from this design. It covers the 4 to 6 ps by which hold in a block reads worse
once the block is timed flat in a top, and the hold buffers' nets, which repair sees without parasitics.

Slew at FF
----------

The failing pins are 18 loads of ``u_dump/net9573``, which the placement buffer ``u_dump/place9574``
(``BUFx10_ASAP7_75t_L``) drives to 83 loads 16 to 35 um away. The net dates from placement and was not changed later.
All three libraries give 320 ps as the limit, and ``repair_design`` takes the worst slew over the loaded corners, so FF
was seen. It was not repaired because on global-route parasitics the net had 46 ps to spare, with no slew margin set:

======================  ============  ============
Worst load pin          SS            FF
======================  ============  ============
global route (est.)     267.6 ps      273.6 ps
extracted               314.9 ps      330.5 ps
======================  ============  ============

The routed net has less capacitance (19.4 against 22.1 fF) but more resistance than the layer average that the
estimate uses. On the 1,148 cell pins above 200 ps, the routed slew was 1.00 times the global-route slew at the median,
1.22 times at the 99th percentile and at most 1.38 times. ``SLEW_MARGIN`` is now 20%, so repair aims at 256 ps, which
covers the 99th percentile and this net. The ECO's ``repair_design`` on extracted parasitics found this net and two
others over its 288 ps and repaired the three with one buffer.

Not run or not checked
----------------------

- The ECO route has not completed, so there is no routed ECO database and no figure after extraction. It needs about
  40 GB, and has to run in the main flow's memory slot.
- The checks for router violations, open nets and missing guides have not been seen to fail.
- The new margins (15 ps hold, 20% slew) have not been through a clock-tree or global-route run, so their cost in
  buffers and run time is an estimate from the table above.
- Whether the markers that the router finds on the unchanged routing read afresh will hold up the ECO route.
