Liberty views, the column and the hand-off on the reference layout
==================================================================

Run ``handoff-1``, 2026-12-23, on the routed database of ``route-1`` (RTL of ca91694, the layout that ``signoff-2``
judged), with the scripts of the commit that adds this record. ``make views``, ``make handoff``, ``make check-liberty``
and ``make check-abutted`` with their damaged inputs were run once end to end at 3 threads, with the build folders
pointed to a trial folder. ``make handoff``, which writes the views first, took 57 minutes; each session peaked at
2.3 GB.

The views now hold input checks and clock-to-output tables measured on the layout over transition and load, and
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clock pins, which OpenSTA reads back. The check
compares every port at the SDC's own condition (5 fF) and at a second one between table points (150 ps on data
inputs, 40 ps on clocks, 25 fF):

======  ======================  ===============  =============================
Corner  SDC's condition         Slow condition   Insertion, view against layout
======  ======================  ===============  =============================
SS      +0.4 ps                 +1.6 ps          within 0.7 ps
TT      -0.4 ps                 -1.6 ps          within 0.7 ps
FF      -0.4 ps                 -1.6 ps          within 0.7 ps
======  ======================  ===============  =============================

Before the change the views missed the layout by up to 54 ps on ``scan_out[7]`` at a slower trial condition (100 ps,
50 ps, 30 fF), because only one point of each table had been measured. The insertion stated in the views is clk
345.0 ps mean at SS (317.7 to 422.5), 269.8 at TT and 228.7 at FF, and lite_clk 390.7, 295.8 and 241.2 ps.

The hand-off LEF had an obstruction over all 80 sync pins (``write_abstract_lef -bloat_occupied_layers``).
``flow/handoff.tcl`` now cuts every pin out of its layer, widened by the layer's minimum spacing. The column check on
the LEF finds 40 pairs at equal x on M5, unobstructed, touching across every boundary of two and of four stacked
instances, and the 54 M7 straps of each instance in line with those of the one above (with a 4.302 um gap at each
boundary). All 40 sync bits pass exactly two flops on the free-running clk tree. The chain, timed from the views, is
the same for two and four instances: setup +507.7 ps at SS and +701.3 at FF, hold +186.7 and +84.4 ps.

Every damaged input failed: a clock-to-output table 20 ps late (21.2 and 20.8 ps off), a steeper load slope (passes
the SDC's condition, fails the slow one by 28.7 ps), the column damage (all five items), a sync bit with one flop, and
the chain damage (setup -28.0 ps, hold -125.2 ps).

Open: the chip must deliver lite_clk between 23.7 ps before and 8.7 ps after clk at the pins over all corners, set by
hold paths inside the block. OpenROAD's tree builder balances a macro to its ``max_clock_tree_path`` arc, which would
clock the block about 90 ps early at SS, so ``doc/integration.rst`` asks the chip team to balance to the mean. The
views cover functional mode only and rest on the SRAMs' typical-only models. Every figure must be renewed on the
signed-off layout.
