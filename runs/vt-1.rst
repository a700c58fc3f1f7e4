Vt recovery by slack on route-9's routed database
=================================================

Run ``vt-1``, 2026-12-24. The Vt step of the ECO stage (``flow/eco_vt.tcl`` of commit 090cc3e) on a copy of
``route-9``'s routed database, with 4 threads. The step did not finish within the time of the trial, so there is no
swapped database, no check on a new extraction and no leakage figure from it. What the batches showed is below.

Setup
-----

``5_3_fillcell.odb`` (also as ``5_route.odb``), ``5_route.sdc``, ``5_4_eco_round1.spef`` and
``5_4_eco_round1.tcl`` of ``route-9`` were copied into ``build/orfs/results/asap7/orxeq/base``. Round 1 of
``route-9``'s ECO stage had found no miss on that SPEF, so the Vt step is what ``flow/eco.sh`` would run next. The
session was started by hand, as ``eco.sh`` starts it::

    ECO_INPUT=5_route.odb ECO_ROUND=1 make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=4 ... \
        run RUN_SCRIPT=flow/eco_vt.tcl

Loading the database and reading the SPEF for SS and FF took about 2.5 min and 3.7 GB. The step found 37,246 of
130,714 cells that may change Vt. The clock nets hold 12,932 cells (12,015 scan flops, 20 clock gates, 822 SLVT
clock buffers and the SRAMs), and 8,248 cells lie between a port and its first register. Its figures before the
swaps were those of ``route-9``'s check::

    Vt recovery, before, slow setup 3.1 ps hold 19.1 ps, fast setup 157.8 ps hold 9.3 ps, 0 slew and 0 capacitance misses

Sign-off's own power run of ``route-9``, repeated on its inputs, gives 44.33 mW for the standard cells at TT and
0.414 mW of leakage, of which 0.362 mW is in the 31,778 SLVT logic cells (SLVT fill and decap cells leak nothing).

Trials
------

==========  ==========================================  ============  ===========  ============  ===============
Trial       Setting                                     Time          Batches      Cells kept    Batches undone
                                                                      kept
==========  ==========================================  ============  ===========  ============  ===============
``try3``    20 ps, slack read again for every batch,     5 min         15           3,000         0
            batches of 200
``try4``    20 ps, ranking once a sweep                  14 min        52           23,390        13
``try6``    20 ps, ranking once a sweep, input drivers   30 min        133          23,990        115
``try7``    40 ps, one sweep                             25 min        131           28,838        90
==========  ==========================================  ============  ===========  ============  ===============

Every kept batch held the worst setup slack at SS at +3.1 ps and the worst hold at FF at +9.3 ps, and no slew or
capacitance miss appeared. The first 40 or so batches of 500 cells, the cells with most slack, were all kept, at
about 13 s a batch. After that a batch broke the setup floor, and the halving that finds the cell behind it took up
to ten batches for each such cell. In ``try6`` a single cell took the worst setup slack to -17.1 ps, so one swap can
cost a path more than the 8 ps at which the budget counts it, and the ranking of a sweep is stale by the time its
last cells come up. Some batches were undone at +3.0 to +3.07 ps against a floor of +3.08 ps, the value before the
step: a cell that loads the critical path by a few fs is enough.

``try7`` is the setting now in ``flow/route.mk``. Its SLVT sweep ended after about 14 min, loading included::

    Vt recovery, SL sweep 1: 27700 ranked, 22688 swapped, 5011 wait

Its LVT sweep then kept 6,150 cells in 72 batches and undid 74 (down to -19.3 ps) in 11 min, and was stopped there,
so the session wrote nothing. ``try3``, ``try4`` and ``try6`` were stopped in their SLVT sweeps.

``try3`` showed the cost of the first approach: reading every candidate's slack again after each batch takes a full
update of the required times, about 19 s a batch of 200.

Not run or not checked
----------------------

* No trial reached the end of its LVT sweep, the step's figures, the database write, the check on a new extraction
  (``5_4_eco_check_2``), the TT leakage session (``flow/eco_vt_power.tcl``) or ``make eco-vt-bad``. None of them
  was run on the design. The leakage saving and the change of dynamic power at TT were therefore not measured.
* ``flow/eco.sh`` was run only with a stand-in for the ORFS command, which wrote the figures files: with the floors
  kept it ends with the swapped database, and with the floors broken, unreadable or the Vt session failing it puts
  back the checked database and exits 1.
* No ``make final``, GDS, Liberty views or sign-off run was made on a swapped database, so the port arcs and the
  sign-off hold at FF after the swaps were not compared.

Open
----

The Vt step is not in the flow of the main line. Commit 090cc3e, a parent of the merge that brought this record in,
holds ``flow/eco_vt.tcl``, ``flow/eco_vt_power.tcl`` and the changes to ``flow/eco.sh`` that the trials ran.

The tail of the SLVT sweep needs a cheaper way to find the cell behind a broken floor than halving the batch, for
example reading the cells of the worst path after a failed batch and leaving them out, and a small tolerance on a
floor that equals the value before the step. The floors and the exclusions can stay as they are.
