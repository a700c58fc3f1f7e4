ECO stage in rounds, on route-6's routed database
=================================================

Run ``eco-4``, 2026-12-24. ``make eco NUM_CORES=6`` with the ECO stage of commit b36bda7, in the build folder of
run ``route-6`` (commit 612ac71), whose routed database misses setup at SS. Every stage before the ECO was current
by its stamps, so only the ECO ran.

Why the earlier ECO routes failed
---------------------------------

Every earlier ECO session extracted the routed design before it repaired and wrote it. ``extract_parasitics``
re-encodes the wires of the database that it reads. On ``route-6``'s ``5_3_fillcell.odb``, read alone, extracted
and written with ``write_def``:

=======================================  ==============  ==================
Figure                                   before          after extraction
=======================================  ==============  ==================
``RECT`` patches in the NETS section     218,533         0
sum of ``dbWire`` lengths                13,208,545      6,070,295
DEF size                                 167 MB          97 MB
=======================================  ==============  ==================

The router's patches are gone from every net, so a database written after an extraction is no longer the clean
route, and the router that read it back found violations all over the die (1.37 million at 30% of its first pass
in ``route-6``, 1.35 million in ``eco-1``). A ``drt::check_drc`` of the re-encoded database was started as a direct
count and stopped at 40 GB, before it reported, so the number of violations that the lost patches make was not
measured. ORFS's own final stage writes ``6_final.odb`` before it extracts, which is why the routed databases of
the full runs were clean.

The change
----------

The stage is now ``flow/eco.sh``, in rounds of OpenROAD sessions:

* ``flow/eco_check.tcl`` extracts and times the routed database at both corners, writes the SPEF and the figures of
  its round, and writes no database;
* on a miss, ``flow/eco.tcl`` reads that SPEF for both corners, repairs (Vt swaps first, then slew, setup and hold),
  and either writes ``5_route.odb`` itself when only Vt swaps were made, or writes the repaired database for the
  route;
* ``flow/eco_route.tcl`` routes the nets without wires along their guides, around the wires that stand, and writes
  ``5_route.odb`` once the route is clean. Every net keeps its guides;
* the next round checks the result. The stage fails when the third check still finds a miss.

Rounds
------

``build/orfs/reports/asap7/orxeq/base/5_4_eco.rpt`` of the run::

    check: round 1, 5_3_fillcell.odb, slow setup -24.2 ps hold 26.8 ps, fast setup 144.5 ps hold 7.3 ps, 0 slew and 0 capacitance misses
    repair: round 1: 29 cells changed (29 Vt swaps), 0 nets to route again
    check: round 2, 5_route.odb, slow setup 6.9 ps hold 8.6 ps, fast setup 202.6 ps hold -8.2 ps, 0 slew and 0 capacitance misses
    repair: round 2: 18 cells changed (0 Vt swaps), 18 nets to route again
    route: round 2, 0 violations
    check: round 3, 5_route.odb, slow setup 6.7 ps hold 26.6 ps, fast setup 174.1 ps hold 7.3 ps, 0 slew and 0 capacitance misses

Round 1 met setup with Vt swaps alone. Its own hold repair, which ran after the swaps in the same session, reported
no hold violation, yet the round 2 check found -8.2 ps at FF on the reference capture registers. In the session
that swapped them, the nets of the swapped cells are timed again on the resizer's estimate and no longer on the
SPEF, so a miss of a few ps can hide there. The next round's check on a fresh extraction is what finds it. Round 2
read the SPEF of that check, found 13 hold endpoints (worst -8.2 ps on ``u_ref_capture/packed_samples[34]``) and
inserted 9 hold buffers. With the cells that legalization moved, 18 nets went to the router, and 73 nets without
wires in all (the rest had none before either).

The ECO route on 6 threads took 44 min with a peak of 38.0 GB, about the time and memory of the full detailed route:
its passes still visit every tile of the die.

==========  ==========  ============
Pass        Violations  Time
==========  ==========  ============
0           492         17 min 42 s
1           272         about 17 min
2           270         3 min 10 s
3           1           3 min 15 s
4           0           10 s
==========  ==========  ============

The round 3 check then found no miss, and the stage ended.

Sign-off of the repaired database
---------------------------------

``make final`` streamed the database that the ECO wrote, and ``signoff run --only
slack,clocks,electrical,routing,antenna,drc,lvs -j 4`` (its own output folder) judged it::

    PASS  lvs          7 of 7 items passed, 222 s
    PASS  electrical   13 of 13 items passed, 538 s
    PASS  slack        42 of 42 items passed, 540 s
    PASS  clocks       16 of 16 items passed, 931 s
    PASS  routing      6 of 6 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 1827 s
    figures: wire_length_um=6.1098e+05 period_ns=0.94118 setup_slack_ns=0.00672 hold_slack_ns=0.008561

Setup at SS is +6.7 ps, where the same database without the ECO read -6.8 ps (``runs/route-6.rst``), and hold at
FF is +8.6 ps. The stage's own extraction had read +6.7 ps and +7.3 ps. The ECO stage therefore closes the misses
that remain after the detailed route, with the route of the changed nets in the database.

Not run or not checked
----------------------

* The other sign-off groups (function, proof, grid, IR drop, the gate-level bench) were not run on this database;
  it is a test of the ECO stage, not a release.
* The count of violations in the re-encoded database was not measured (stopped at 40 GB).
