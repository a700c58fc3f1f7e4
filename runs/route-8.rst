Clean rebuild with port buffers at their pins and the ECO in rounds
===================================================================

Run ``route-8``, 2026-12-24. One ``time make signoff NUM_CORES=10`` in a fresh worktree of commit b36bda7 with an
empty build folder: synthesis to GDS, the ECO stage, the hand-off views, ``signoff run --record`` and the project's
own checks with their damaged inputs. It took 3 h 9 min (``real 189m7.5s``). Before its sign-off step the worktree
was moved to commit 3809897, which differs from b36bda7 only in ``signoff/pending`` (the port-skew and setup rows
taken out) and in ``runs/eco-4.rst``; no flow input changed, as the stamps show.

The run before it, ``route-7``, took ``route-6``'s synthesis and global placement (copied with their stamps) through
placement, the clock tree and global route with the port-buffer change (commit 5d77e3d), and stopped there to leave
the memory to ``eco-4``. ``route-8`` gave the same figures at those stages.

Stages
------

=================  ==============================================================  =========  ==========
Stage              Figure                                                          Time       Peak memory
=================  ==============================================================  =========  ==========
synthesis          128,766 cells                                                   2 min      0.6 GB
global placement                                                                   7 min      2.4 GB
placement repair   325 port buffers moved to their pins (8,904 um in all);         3.5 min    2.1 GB
                   repair_design added 28 buffers on 24 port nets
clock tree         96 register leaves moved up a level; insertion 352.7 ps        16 min     3.3 GB
                   expected routed
global route       0 overflow, WNS +0.1 ps, hold +15.0 ps (global-route RC)        11 min     3.9 GB
detailed route     39,483 violations after the first pass, 0 after the sixth       67 min     39.9 GB
ECO stage          round 1 check: SS setup +3.1 ps, FF hold +9.3 ps, no miss       4 min
final report                                                                       6 min      4.4 GB
=================  ==============================================================  =========  ==========

The placement hook logged::

    [INFO FLW-0952] 325 port buffers moved to their pins, 8904 um in all

The path that missed in ``route-6`` (``s_ref_tvalid`` into ``u_ref_capture``) now has a port net of 3.8 ps at global
route, where the pin's 110 um wire had taken 78 ps.

Sign-off
--------

``signoff run signoff/orxeq.toml --out build/signoff/full -j 8 --record``::

    FAIL  rtl          5 of 6 items passed, 1532 s
            fail registers: 9 of 12149 registers' next states differ from the RTL: u_sequencer.pass_freq[23], u_sequencer.pass_freq[24], u_sequencer.pass_freq[25], u_sequencer.pass_freq[26], u_sequencer.pass_freq[27] and 4 more
            note: 8 registers of the RTL have no partner: freq_step[29], freq_step[28], freq_step[27], freq_step[26], freq_step[25] and 3 more
    SIGNOFF FAIL orxeq (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed, ``clocks`` (16 of 16) and ``slack`` (42 of 42) among them.

==============================  =====================  =====================
Figure                          route-5                route-8
==============================  =====================  =====================
setup at SS (func)              +8.2 ps                +3.1 ps
hold at FF (func, shift)        +6.6 ps                +2.5 ps
``clk`` skew (sign-off)         76.3 ps                39.0 ps
port registers from the mean    51.4 ps (fail)         18.7 ps
clock slew at TT                met                    47.0 ps worst
insertion at SS, BUFx2 driver   353.7 / 348.8 ps       352.3 / 349.2 ps
static IR drop                  0.84%                  0.84% (VSS), 0.81% (VDD)
SLVT share (``check-final``)    24.4%                  24.3%
cell area                       17,275 um2             17,313 um2
``rtl``                         7 of 7                 5 of 6 (fail)
==============================  =====================  =====================

Every project check passed (``check-final``, ``check-clock-tree``, ``check-liberty`` within 1.5 ps at both
conditions and all corners, ``check-abutted`` and the column at SS and FF, ``check-scan``, ``check-xcheck``), and
every damaged input failed.

The ``rtl`` failure
-------------------

Synthesis merges ``u_solver``'s ``freq_step[23]`` to ``freq_step[31]``, which are copies of the sign bit, into one
flop named ``freq_step[30]``. The final netlists of ``route-5`` and ``route-8`` hold the same registers by name, and
the fan-in of ``u_sequencer/pass_freq[23]`` (246 cells, traced back to flops and ports) and of
``u_solver/freq_step[22]`` and ``[30]`` is the same cell for cell in both, apart from Vt flavour and scan wiring. Their
synthesized netlists are identical, and ``equiv`` (final netlist against synthesis) passes in both runs. Yet
``rtl`` passed on ``route-5`` and fails on ``route-8``.

The check's folder shows that it took a different path in the two runs. In ``route-8`` it wrote a second, optimised
read of the RTL (``rtl/read_slang-optimised``) and ran ABC with a conflict limit of 100; in ``route-5`` there is no
optimised read and the limit was 3,000. ``signoff run --only rtl`` was then run again, each in its own output folder
on a quiet machine:

=====================================================  ==========================================
Database judged by ``rtl``                             Result
=====================================================  ==========================================
``route-5``'s ``6_final.odb`` (worktree of 2d49ea2)    PASS, 7 of 7, 477 s
``route-8``'s ``6_final.odb``                          FAIL, the same 9 registers, 357 s
``route-8``'s ``3_place.odb``                          PASS, 7 of 7, 451 s
``route-8``'s ``4_cts.odb``                            PASS, 7 of 7, 452 s
``route-8``'s ``5_1_grt.odb``                          FAIL, optimised read, 329 s
=====================================================  ==========================================

The failure repeats, so it is not a matter of load, and it starts with the global-route stage. Between
``4_cts.odb`` and ``5_1_grt.odb`` 1,300 lines of a cell-by-cell dump differ; the changes read are hold and repair
buffers (``hold*``, ``rebuffer*``), resized cells and buffers on scan inputs, and none of them is in the fan-in of
the failing registers. ``equiv`` of the same run proves the final netlist equal to the synthesized netlist on all
12,019 registers, 151 outputs and 774 macro inputs, with no point left to random runs, and that synthesized netlist
is identical to ``route-5``'s, whose final netlist ``rtl`` proves equal to the RTL. The miss is therefore listed as a
fault of the check (``signoff/pending``, reason starting with ``tool:``). What stands in for it is ``equiv`` on the
final netlist together with ``rtl`` on the same run's clock-tree database; no check of the project's own was written
for it.

The full ``signoff run --record`` was then run again on the build of ``route-8`` with that pending row (commit
f2d7651), in the same output folder, which empties the first run's report::

    SIGNOFF OPEN orxeq (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.003079 hold_slack_ns=0.002548 ... die_aspect=2

Not run or not checked
----------------------

* ``signoff run --release`` was not run: neither sign-off run ended in SIGNOFF PASS.
* No project check was written to stand in for ``rtl``; the stand-in is ``equiv`` and ``rtl`` on ``4_cts.odb``.
* The cause inside the ``rtl`` check of its optimised read was not found; only the stage that starts it was.

Afterwards
----------

The ``tool:`` row was the wrong remedy: the miss is explained by the merged registers, and listing them under
``[[retimed]]`` lets ``rtl`` pass (``runs/rtl-trial-4.rst``). ``route-9`` rebuilt the same layout with that
configuration and signs off.
