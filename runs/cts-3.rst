Clock gates fed from the register tree, and the go or no-go before routing
===========================================================================

Runs ``cts-3a`` to ``cts-3d``, 2026-12-24, on release 1.0's design (route-9, commit da32f4b), four threads. The
build folder held copies of route-9's results and stamps up to placement. ``place-gp`` was adopted (only
``flow/place.mk`` changed, by a hook that runs later), and ``make place cts NUM_CORES=4`` then ran the placement
repair with ``flow/gate_placement.tcl`` and the tree stage with the new hooks. 1.0 has 20 clock gates: the three
lanes, the solver and the 16 output entries.

Cause
-----

The tree builder hangs every gate on one tree rooted at the gates' centroid and pads the register branches with
delay buffers to the latest gate. The 1.0 hook fed at most 8 gates again, latest first, which covered 1.0's four
late gates but would leave the ninth and later gates of a design with 30 to 200 gates setting the insertion. It also
kept the builder's delay buffers wherever a gate branch remained the latest.

Fix
---

Each gate is moved to the centroid of its registers after global placement (``flow/gate_placement.tcl``). After
the tree, ``flow/cts_post.tcl`` cuts the delay buffer chains back to the latest register branch and feeds every gate
through a BUFx4 from the register tree net that brings its bank to the ungated mean, then moves a late feed up a level
or pads an early one. The old gate tree is removed. Every trial logged the same feeds::

    [INFO FLW-0960] 20 clock gates moved to their registers, 423 um in all
    [INFO FLW-0934] u_solver_clock_gate/u_icg: 3223 registers at 341.6 ps, fed by clkbuf_gate_20 from clk_regs
    [INFO FLW-0934] g_lane\[1\].u_lane/u_clock_gate/u_icg: 389 registers at 348.2 ps, fed by clkbuf_gate_2 from clknet_1_1_0_clk_regs
    [INFO FLW-0935] clk: 20 gates fed from the register tree (15 moved up, 0 delay buffers), 16 chain buffers cut, register mean 329.6 ps, banks 322.2 to 348.2 ps

``cts-3a`` padded ``clk`` with two BUFx4 cells and stopped 11 ps short of its target, within the half step that the
pad loop allows::

    [INFO FLW-0932] clk: insertion 335.4 ps before padding, 369.1 ps after 2 pad buffers, 338.9 ps expected routed

That is too coarse for a drop-in, and ``make check-cts`` gave NO-GO on it. The two pad buffers at each port now
take the pair of buffer strengths and Vt (16 to 34 ps each) that comes nearest to the target. In ``cts-3b`` the
search counted the driver among the loads of the first pad's output net, so it found only the pad at the port. That
one became BUFx4 in RVT, the slowest of the list, and ``clk`` still came out 3.8 ps under its target (376.4 ps
against 380.2 ps). ``cts-3c`` added a second choice of the pair with the first one's measured error, and was stopped
once its log showed the same 376.4 ps. A scratch session on ``cts-3b``'s database then read the port pad's delay
for each buffer of the list (15.1 ps for BUFx2 in SLVT to 30.4 ps for BUFx4 in RVT) and showed that the search had
stopped after one pad. ``cts-3d`` runs with the search mended.

Go or no-go
-----------

``make check-cts`` on route-9's own ``4_cts.odb`` (``CTS_ODB`` pointed at it), which made the reference figures in
``scripts/check_cts.ref``::

    check_cts: PASS ss clk insertion 382.9 ps, release 1.0 382.9 ps, -0.0 ps (limit 5)
    check_cts: PASS ss clk skew 40.7 ps over 11855 clock pins (limit 80)
    check_cts: PASS tt clock slew 42.4 ps worst (u_frontend/obs_imag[15]$_SDFF_PN0_/CLK), 0 pins over 60
    check_cts: PASS tt clock power 9.401 mW, release 1.0 9.401 mW
    check_cts: ff PASS, 4 items
    check_cts: GO

``make check-cts-bad`` on the same database, with the solver gate's feed buffer swapped for HB4xp67, gave NO-GO at
every corner and passed::

    cts_damage: u_solver_clock_gate/u_icg (3223 registers) fed by clkbuf_gate_1 (BUFx8_ASAP7_75t_SL), which becomes HB4xp67_ASAP7_75t_R
    check_cts: FAIL ss clk insertion 432.7 ps, release 1.0 382.9 ps, +49.8 ps (limit 5)
    check_cts: FAIL ss clk skew 206.4 ps over 11855 clock pins (limit 80)
    check_cts: FAIL ff clk skew 99.6 ps over 11855 clock pins (limit 80)
    check_cts: NO-GO

Results
-------

Figures of ``make check-cts`` (placement estimate, clock wires on M5).

================================  ======================  ======================  ======================  ======================
Figure                            route-9                 cts-3a                  cts-3b                  cts-3d
================================  ======================  ======================  ======================  ======================
``clk`` insertion, SS             382.9 ps                369.9 ps                377.3 ps                380.1 ps
``clk`` insertion, TT             295.1 ps                284.8 ps                288.7 ps                290.4 ps
``clk`` insertion, FF             246.3 ps                237.6 ps                239.8 ps                240.8 ps
``lite_clk`` insertion, SS        371.7 ps                371.0 ps                370.1 ps                370.1 ps
``lite_clk`` insertion, TT        279.8 ps                279.5 ps                277.6 ps                277.6 ps
``lite_clk`` insertion, FF        226.6 ps                226.6 ps                224.1 ps                224.1 ps
``clk`` skew, SS / TT / FF        40.7 / 36.9 / 36.3 ps   40.2 / 36.0 / 38.4 ps   40.2 / 36.0 / 38.4 ps   40.2 / 36.0 / 38.4 ps
``lite_clk`` skew, SS / TT / FF   12.0 / 10.5 / 9.9 ps    11.8 / 10.4 / 9.8 ps    11.8 / 10.4 / 9.8 ps    11.8 / 10.4 / 9.8 ps
clock slew at TT, worst           42.4 ps                 42.2 ps                 42.2 ps                 42.2 ps
clock power at TT                 9.401 mW                9.323 mW                9.322 mW                9.322 mW
setup and hold after repair       +0.59 / +15.0 ps        +1.85 / +15.0 ps        +1.85 / +15.0 ps        +1.85 / +15.0 ps
hold buffers                      6,396                   6,425                   6,435                   6,435
tree stage time                   12.8 min, 10 threads    25.3 min, 4 threads     24.2 min, 4 threads     26.2 min, 4 threads
verdict                           GO                      NO-GO                   NO-GO                   NO-GO (FF)
================================  ======================  ======================  ======================  ======================

``cts-3d`` padded ``clk`` to 379.3 ps against a target of 380.2 ps::

    [INFO FLW-0932] clk: insertion 335.4 ps before padding, 379.3 ps after 2 pad buffers, 349.1 ps expected routed

It meets the drop-in at SS (-2.8 ps) and TT (-4.7 ps) but misses at FF by 0.5 ps (-5.5 ps), so the check gives
NO-GO. Two things add up. The pad aims at 350 ps routed, while route-9's pad ended at 352.7 ps expected routed, which
is 2.7 ps more. And the tree here is 11 ps longer before padding than route-9's and gets less pad. The tree's SLVT
buffers lose less delay from SS to FF than the LVT and RVT pad, so a tree matched at SS reads a little early at FF.
Skew, slew and clock power pass in every trial, and clock power is 0.8% below route-9's.

Not run or not checked
----------------------

* The 1.1 netlist with 30 to 200 gates does not exist yet, so the hook ran only on 1.0's 20 gates. How the feeds
  behave with many small banks spread from x = 18 to 250 um, the clock power of one BUFx4 per gate, and the run time
  of the feed search at that count were not tried.
* No trial was routed or extracted, so ``make check-clock-tree`` and the routed 350 +- 25 ps were not judged.
  The 5 ps drop-in limit was applied on the estimate only.
* Clock power is report_power's clock group with a default data activity of 0.1, not the workload's activity.
* After placement every gate stood within 2.3 um of its registers' centroid. After the tree stage the solver's gate
  stood 15.0 um from it and the lane gates 3.8 to 8.2 um. Which step of the tree stage moves them was not traced.
* The trials' figures were read with ``CTS_ODB`` on copies of their databases, with the check sessions at one
  thread each and sharing the trials' four cores, so the stage times are upper bounds.
* Open: ``cts-3d`` misses the drop-in at FF by 0.5 ps. Aiming the pad at route-9's own figure, or choosing the pad
  pair against the FF insertion as well, was not tried.
