Clean rebuild that signs off
============================

Run ``route-9``, 2026-12-24. One ``make signoff NUM_CORES=10`` in a fresh worktree of commit da32f4b with an empty
build folder (``build`` linked to a new, empty folder): synthesis to GDS, the ECO stage, the hand-off views,
``signoff run --record`` and the project's own checks with their damaged inputs. It started at 10:01 and its log
ended at 12:59, about 2 h 58 min. Commit da32f4b differs from b36bda7, the flow of ``route-8``, only in
``signoff/orxeq.toml`` (the ``[[retimed]]`` entry of ``runs/rtl-trial-4.rst``), ``signoff/pending`` (emptied) and
records, so every stage ran the same scripts on the same inputs.

Stages
------

=================  ======================================================  ==========  ===========
Stage              Figure                                                  Time        Peak memory
=================  ======================================================  ==========  ===========
synthesis          128,766 cells                                           1.8 min     0.6 GB
global placement                                                           5.9 min     2.4 GB
clock tree                                                                 12.8 min    3.3 GB
global route       0 overflow                                              9.0 min     3.9 GB
detailed route     39,483 violations after the first pass, 6,021 after     62 min      41.1 GB
                   the second, 0 at the end
ECO stage          round 1 check: SS setup +3.1 ps, FF hold +9.3 ps,
                   no slew or capacitance miss, so no repair
final report                                                               5.8 min     4.4 GB
=================  ======================================================  ==========  ===========

The detailed router's counts match ``route-8`` pass for pass, and ``6_final.def`` is identical byte for byte to
``route-8``'s (md5 f227a4bf...). At a fixed thread count the flow repeats exactly. The ECO check logged::

    check: round 1, 5_3_fillcell.odb, slow setup 3.1 ps hold 19.1 ps, fast setup 157.8 ps hold 9.3 ps, 0 slew and 0 capacitance misses

A ``signoff run`` of the configuration of da32f4b on ``route-8``'s build had been started beside the detailed route
with 4 jobs. It was stopped after 24 groups had passed, because the two together came within 6 GB of the machine's
memory. Its partial results are not used here.

Sign-off
--------

``signoff run signoff/orxeq.toml --out build/signoff/full -j 8 --record``::

    PASS  slack        42 of 42 items passed, 604 s
    PASS  clocks       16 of 16 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  rtl          7 of 7 items passed, 1758 s
    SIGNOFF PASS orxeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was written again with the same 16 figures as ``route-8``. ``rtl`` passed with 112 of 37,168
compare points resting on 64 random runs of 20,000 cycles (``runs/rtl-trial-4.rst``).

==============================  =====================  =====================
Figure                          route-8                route-9
==============================  =====================  =====================
verdict                         SIGNOFF FAIL (rtl)     SIGNOFF PASS
setup at SS (func)              +3.1 ps                +3.1 ps
hold at FF (func, shift)        +2.5 ps                +2.5 ps
``clk`` skew (sign-off)         39.0 ps                39.0 ps
port registers from the mean    18.7 ps                18.7 ps
clock slew at TT                47.0 ps                47.0 ps
insertion at SS, BUFx2 driver   352.3 / 349.2 ps       352.3 / 349.2 ps
static IR drop                  0.84%                  0.84%
SLVT share (``check-final``)    24.3%                  24.3%
cell area                       17,313 um2             17,313 um2
==============================  =====================  =====================

Every project check passed: ``check-final``, ``check-clock-tree`` at SS and FF, ``check-liberty`` at both boundary
conditions and all three corners, the column of two and four instances on the hand-off LEF, the sync latency,
``check-abutted`` at SS and FF, the scan shift and the four-state run. Every damaged input failed.

Release run
-----------

``signoff run signoff/orxeq.toml --release -j 12``, with ``--out`` a folder of its own beside the build, on the same
build after the run above (14:22 to 14:55), compared the figures with ``runs/signoff.csv`` as well::

    PASS  rtl          7 of 7 items passed, 1481 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS orxeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

* CI (``bash .ci/run``) passed on a clean clone of the records commit a92b260 in about 15 min (``ci10``).
* The alternative of keeping ``freq_step``'s nine flops apart through synthesis, which would let ``rtl`` prove
  ``pass_freq[23..31]`` instead of simulating them, was not tried.
