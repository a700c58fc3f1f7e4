First placement of the RTL
==========================

Run ``place-1``, 2026-12-22, no commit yet. ``make place`` and ``make timing-placed`` on the netlist of ``synth-1``
(``LANES`` = 3), 8 threads. Floorplan 7 min, global placement 10 min, repair 14 min, detailed placement 5 min. The
outline, macros, pins, grid and chains came out as planned. ``make ci-flow`` passed on the global placement and
``make check-floorplan`` passed every item on the placed design. Timing at
SS in func mode misses the goal of -47 ps by a wide margin, and the cause lies in two RTL paths.

Timing
------

After detailed placement, with scan flops, clock gates, ideal clocks, 5% OCV, 10% on the SRAMs and 28 ps of
uncertainty::

    tns max -37246.10
    wns max -223.70
    worst slack min -6.54
    slew violations 0

Violating endpoints by unit, from ``flow/report_placed.tcl``:

============================  ========  =====  ==========================================================
Units                         WNS (ps)  Paths  Worst path
============================  ========  =====  ==========================================================
u_frontend -> u_frontend      -223.7    290    ``u_nco/sine[1]`` to ``imag_sine[28]``
u_solver -> u_solver          -147.5    363    ``x_a_re[2]`` to ``u_mac/rr_low[35]``
u_system -> u_solver          -40.4     40     SRAM read to ``x_init_im[60]``
u_core_reset_sync -> top      -37.0     1      ``aligned_second`` to the port ``s_ref_tready``
u_sequencer -> u_sequencer    -11.6     20     ``sweep_residual[3]`` to ``saved_taps[42]``
============================  ========  =====  ==========================================================

The worst path runs from the NCO's sine register through about 30 gates of a multiply and its rounding into
``imag_sine``, 1,158 ps of data against 913 ps available, so the derotation multiply needs one more register stage.
The solver's partial products (``u_mac/rr_low``) need the same. ``s_ref_tready`` is driven by logic from the reset
synchronizer rather than by a register, so it uses its 470 ps output budget on the inside. Setup repair after global
placement took WNS from -307.7 to -214.2 ps before legalization and then stopped on the front end path. These are for
the RTL owners, since the flow cannot buy 180 ps on a single-cycle multiply.

Fix in the flow
---------------

``repair_design`` left the ``scan_en`` net unbuffered with all 10,902 SE pins on it, because case analysis holds the
port at 0 in func mode. On the bring-up netlist this showed as 3,558 slew violations. ``flow/repair_placed.tcl`` now
lifts the constant for one ``repair_design``, which added 949 buffers (+1.0% area) here, and the report shows no slew
violations.

=====================================  ===========  ===========
Item                                   Floorplan    Placed
=====================================  ===========  ===========
WNS (ps)                               -67.9        -223.7
TNS (ps)                               -1,263       -37,246
utilization (with macros)              55.74%       58.55%
cells                                  144,168      156,324
SLVT share                             n/a          24.3%
global placement overflow              n/a          0.195
=====================================  ===========  ===========

The floorplan figures have no wires, so they read better than the placed ones.

Not run or not checked
----------------------

Hold (-6.5 ps before the tree) is left to the clock tree stage. Shift mode was not timed. ``signoff run --early``
was not run, because the repository has no ``design.json`` yet. Static IR drop was not analysed. The RTL changed
during the run and the current RTL does not elaborate (``synth-1``), so this placement is of that run's netlist.
Every figure rests on typical-only SRAM models and is an estimate.
