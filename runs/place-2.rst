Placement after the timing rework of the RTL
============================================

Run ``place-2``, 2026-12-22, commit a7378ab. ``make place`` (6 threads) and ``make timing-placed`` from a clean
``build/orfs``, ``LANES`` = 3. Synthesis took 10 min, global placement 9 min, repair 6 min and detailed placement
5 min.

Between ``place-1`` and this run the RTL changed in four places, each aimed at a path that ``place-1`` or the
floorplan of the CI trial showed:

* the front end splits every multiply into a carry-save stage and an add stage (``place-1``: -223.7 ps in the NCO
  derotation),
* the solver's multiply-add unit does the same with three Booth multipliers (``place-1``: -147.5 ps),
* the solver registers the u_system read data before any logic uses it. The CI trial's floorplan showed the SRAM's
  240 ps access running into the pre-adders::

      0.0    0.0 ^ u_system/u_macro/clk (fakeram7_128x64)
    239.8  239.8 ^ u_system/u_macro/rd_out[48] (fakeram7_128x64)
    ...
          1028.0 ^ u_solver/u_mac/x_sum_a[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
          -143.5   slack (VIOLATED)

* the capture's tready and the sequencer's residual compare are registered (``place-1``: -37.0 and -11.6 ps).

Timing
------

After detailed placement at SS in func mode, with scan flops, clock gates, ideal clocks, 5% OCV, 10% on the SRAMs and
28 ps of uncertainty::

    tns max 0.00
    wns max 0.00
    worst slack max 1.06
    worst slack min -4.74
    slew violations 0
    capacitance violations 0

Repair after global placement started at -99.8 ps on ``u_solver/u_mac/x_diff_b[24]`` and ended at -0.2 ps on its own
estimate, with 127 cells resized and 5 buffers added.

===================================  ===========  ===========
Item                                 place-1      place-2
===================================  ===========  ===========
synthesized cells                    144,168      128,250
WNS (ps)                             -223.7       0.0 (worst +1.06)
TNS (ps)                             -37,246      0
hold before the tree (ps)            -6.5         -4.7
die (um)                             300.24 x     291.60 x
                                     152.28       147.96
starting utilization                 55.96%       55.56%
placed cells                         156,324      122,531
SLVT share                           24.3%        25.2%
global placement overflow            0.195        0.193
===================================  ===========  ===========

``make check-floorplan`` passed every item on the placed database (outline 2:1, macros, keep-outs, pin sides, sync
pins at equal x, layers M2 to M7, 8 chains of 1,659 to 1,660 flops on clk and 162 on lite_clk).

Not run or not checked
----------------------

Hold is left to the clock tree stage. Shift mode was not timed here (``signoff run --early`` in CI reads both modes'
constraints on the global placement). The clock trees, routing and IR drop are not done. Every figure rests on
typical-only SRAM models and is an estimate.
