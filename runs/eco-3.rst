ECO stage in the full build
===========================

Run ``eco-3``, 2026-12-23, the ECO stage of ``make signoff NUM_CORES=10`` on commit a0b9c9a (run ``route-4``), on
its own routed database with 0 router violations.

The stage extracted the routed design and timed it at both corners before any change::

    [INFO FLW-0940] before, slow setup 13.4 ps hold 26.2 ps, fast setup 175.5 ps hold 3.3 ps, 78 slew and 0 capacitance misses

Setup and hold already met, so the repair had little to do. ``repair_design`` with the stage's 10% slew margin found
one slew violation and buffered it, setup repair found none, and hold repair with its 6 ps margin inserted 3 buffers
for 6 endpoints::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO FLW-0943] 75 cells changed, 8 nets to route again
    [INFO FLW-0946] 8 nets with guides go to the detailed router

The detailed route of those 8 nets then took the memory of a full route. Its first pass visits every tile of the
die, and on 10 threads the memory grew as before::

    elapsed time = 00:01:48, memory = 18706.41 (MB).
    elapsed time = 00:04:29, memory = 37042.04 (MB).
    elapsed time = 00:09:35, memory = 46275.97 (MB).

At 20% of the first pass the machine had 1 GB of its 47 GB left, so the run was stopped before it ran out of
memory. The routed database of the route stage stands, and ``make signoff`` went on to the final stage with it.

This is the third ECO route that did not finish: ``eco-1`` (stale guides on every net, 1.35 million violations,
46 GB), ``eco-2`` (guides cleared, 544 nets, out of a 22 GB limit at 10% of the first pass) and this run (8 nets,
46 GB at 20%). In all three the memory grows with the tiles done, whatever the number of nets to route, so the
cause lies in the router's incremental mode on a fully routed database and not in our guides. The flow's own
detailed route needs 40.6 GB at 10 threads for the whole design. Not tried: the ECO route on fewer threads, and
copying only the changed nets' wiring into the database from a separate route of a cut-down design.

The 78 slew misses that the stage counts are against every corner's Liberty limits with no margin. ``repair_design``
saw one of them. Which nets they are was not read in this run. The sign-off run of the same database judges slew
at every corner.
