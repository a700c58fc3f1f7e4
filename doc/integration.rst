ORXEQ integration notes
=======================

ORXEQ is a hard macro in ASAP7 that the SoC places four times, one instance per observation receiver, stacked in a
column by abutment. The capture-sync bus enters each instance on its south edge and leaves on its north edge at the
same x and layer, so neighbours connect without routing. This document is for the chip team that places and times the
column. The function and the registers are in the specification and in the interface document.

The hand-off holds the GDS, the LEF abstract, the netlist, the SPEF, the functional and shift SDC files, the Liberty
views of SS, TT and FF with a companion view for minimum delays at each corner, and the pin order (``make handoff``).

The two SDC files of the hand-off (``orxeq_func.sdc`` and ``orxeq_shift.sdc``) are written by
``flow/handoff_sdc.tcl`` from the routed block and read in any timer without the project's scripts. The project's own
constraints count every port budget from the mean clock arrival through a procedure of the sign-off tool, which is
not handed off. In the written files the clocks are propagated and each budget is a number on
``set_input_delay`` or ``set_output_delay`` with ``-reference_pin`` on one register clock pin per clock, the one
nearest the mean insertion at SS, TT and FF. The header of each file names that pin with its arrival and the clock's
mean insertion at each corner, so a timer without ``-reference_pin`` can add the arrival to the budget instead.

Every figure below comes from the reference layout of run ``route-9``, built from commit da32f4b by ``make signoff``,
which routes the block, writes the views and the hand-off and then runs the sign-off and the project's checks on the
result.
Figures that rest on the SRAMs' typical-only models are estimates (see Timing views).

Outline and placement
---------------------

=====================  ================================================================
Item                   Value
=====================  ================================================================
LEF macro              ``orxeq``, CLASS BLOCK, origin at the lower left corner
size                   293.76 x 146.88 um (core 289.44 x 142.56 um, 2.16 um margin)
orientation            N (R0) only, the same in every instance
layers used            M1 to M7, obstructed over the whole outline except at the pins
layers left free       M8 and M9, for the chip's power grid and routing over the block
=====================  ================================================================

Instances of the column stand at one x, each exactly 146.88 um above the one below, with no gap. The bottom
instance takes the chip's sync bus on its south pins and the top one drives it out on its north pins. A mirrored
instance does not fit: FN (MY) moves the sync bus from x = 185.1 to 195.7 um over to 98.1 to 108.7 um, and FS or S
puts the inputs on the north edge.

The abstract obstructs every occupied layer over the whole outline, but each pin shape is cut out of its layer,
widened by the layer's minimum spacing (24 nm on M4 and M5, 32 nm on M7). Without the cut-outs a router finds no
access to the pins, and the M5 sync pins look blocked to the neighbour.

Pins
----

Signal pins sit on the edges, 84 nm deep. ``orxeq_pins.csv`` gives the layer and centre of every pin in the order of
this table, west and east from north to south and south and north from west to east.

=====  =====  =====  ====================================================================================
Edge   Layer  Count  Pins in order
=====  =====  =====  ====================================================================================
west   M4     188    ``s_lite_awaddr[11:0]``, ``s_lite_awvalid``, ``s_lite_awready``, ``s_lite_wdata[31:0]``,
                     ``s_lite_wstrb[3:0]``, ``s_lite_wvalid``, ``s_lite_wready``, ``s_lite_bresp[1:0]``,
                     ``s_lite_bvalid``, ``s_lite_bready``, ``s_lite_araddr[11:0]``, ``s_lite_arvalid``,
                     ``s_lite_arready``, ``s_lite_rdata[31:0]``, ``s_lite_rresp[1:0]``, ``s_lite_rvalid``,
                     ``s_lite_rready`` (y = 143.724 to 64.812 um), ``lite_clk`` (64.044), ``lite_rst_n``,
                     ``clk`` (62.556), ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
                     ``s_obs_tdata[31:0]``, ``s_obs_tvalid``, ``s_obs_tready``, ``s_ref_tdata[31:0]``,
                     ``s_ref_tvalid``, ``s_ref_tready`` (3.180)
north  M5     40     ``sync_n_o[0]`` to ``sync_n_o[39]``, x = 185.100 to 195.708 um
east   M4     77     ``irq`` (y = 118.140 um), ``scan_out[7:0]``, ``m_out_tdata[63:0]``, ``m_out_tvalid``,
                     ``m_out_tready``, ``m_out_tuser``, ``m_out_tlast`` (3.180)
south  M5     40     ``sync_s_i[0]`` to ``sync_s_i[39]``, each at the x of the same bit of ``sync_n_o``
=====  =====  =====  ====================================================================================

Buses run from the most significant bit down on the west and east edges. The west pins are 0.72 to 0.77 um apart,
the east pins 1.49 to 1.54 um, and the sync pins 0.192 um (four M5 tracks) or more, skipping the tracks next to the
M5 straps.

Clocks
------

``clk`` runs at 1.0625 GHz (941.18 ps). ``lite_clk`` is ``clk`` divided by two in the chip's clock controller, and
its rising edges must coincide with every other rising edge of ``clk`` at the pins. Both are created on their ports
in the block's SDC with no latency, so the paths between the two clocks inside the block were timed with the two pin
edges at the same instant. The views cannot carry these paths, so each view states the window in its header.

Insertion delay is the latency from the pin to the registers and SRAM clock pins, midway between early and late,
with no driver on the pin, as the headers of the views state it. ``clk`` reaches 11,855 clock pins and ``lite_clk``
170. The skew is the latest less the least.

======  ========  ==========  ============  ============  ==========
Corner  Clock     Mean (ps)   Least (ps)    Latest (ps)   Skew (ps)
======  ========  ==========  ============  ============  ==========
SS      clk       346.2       325.5         364.5         39.0
SS      lite_clk  342.6       338.8         348.2         9.4
TT      clk       267.2       250.0         285.0         35.0
TT      lite_clk  258.7       255.4         263.7         8.3
FF      clk       223.5       207.3         242.2         34.9
FF      lite_clk  210.7       207.5         215.5         8.0
======  ========  ==========  ============  ============  ==========

With the BUFx2 driver that the sign-off SDC puts on the pin, ``clk`` inserts 352.3 ps and ``lite_clk`` 349.2 ps at
SS, and 226.3 and 213.8 ps at FF (``make check-clock-tree``). The skews stay as in the table. The latest ``clk`` pins
are a front-end register at SS (``u_frontend/node_imag[2][2]``) and the correlation SRAM's read clock at FF
(``u_corr/u_macro/rclk``), each SRAM clock pin having a leaf buffer of its own beside the macro.

The chip's tree must match three things:

#. The port budgets count from the mean arrival at the block's registers, so the chip delivers ``clk`` to each pin
   one mean insertion (346.2 ps at SS, 267.2 at TT, 223.5 at FF) before its own registers that talk to the block.
#. ``lite_clk`` must reach its pin with ``clk`` at the same instance, within the window of the crossings inside
   (table below): from 24.2 ps before to 32.0 ps after ``clk`` over all three corners. The two pins are balanced to
   each other, not each to its own insertion, so inside the block the AXI4-Lite ports see ``lite_clk`` 3.6 ps earlier
   than the chip's own ``lite_clk`` registers at SS, 8.5 ps earlier at TT and 12.8 ps earlier at FF. That comes out
   of their 940 ps budgets.
#. The sync bus between neighbours allows the upper instance's ``clk`` pin to arrive at most 73.8 ps after the lower
   one's (hold at FF) and at most 514.6 ps before it (setup at SS), with the specification's uncertainty of 8 and
   28 ps already taken.

The window comes from the worst derated slacks between ``clk`` and ``lite_clk`` registers inside the block, and each
view states it in its header. A late ``lite_clk`` eats the hold slack from ``clk`` to ``lite_clk`` and an early one
the hold slack the other way. Both limits are set at FF.

======  ============================  ============================
Corner  ``lite_clk`` early by (ps)    ``lite_clk`` late by (ps)
======  ============================  ============================
SS      98.8                          65.6
TT      52.5                          42.8
FF      24.2                          32.0
======  ============================  ============================

Each view carries its insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clock pins,
tables over the pin's transition from 5 to 100 ps, which OpenSTA reports with
``report_clock_latency -include_internal_latency``. The arcs give the earliest and latest sink, not the mean. A tree
builder that balances a macro to its ``max_clock_tree_path``, as OpenROAD's does, therefore clocks the block early by
the latest sink less the mean, 18.3 ps for ``clk`` at SS. Set the balance point to the mean from the table instead.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a four-flop synchronizer on
the domain's clock. The pins reach only the first two flops of their synchronizer, bounded to 940 ps from the pin,
with no hold check.

==============  ========  =================================  ====================================================
Reset           Clock     Minimum low                        Alone, it
==============  ========  =================================  ====================================================
``rst_n``       clk       2 ``clk`` cycles (1.9 ns)          ends the running job and any capture, frees both
                                                             pairs and empties the output FIFO. ``tready`` and
                                                             ``m_out_tvalid`` are 0 from the second ``clk`` edge.
                                                             The registers, the results and the interrupt state
                                                             are kept
``lite_rst_n``  lite_clk  2 ``lite_clk`` cycles (3.8 ns)     restores every register, clears IRQ_STATUS and
                                                             ``irq``, and holds every AXI4-Lite ready and valid at
                                                             0 from the second ``lite_clk`` edge. A running job
                                                             finishes undisturbed
==============  ========  =================================  ====================================================

The two resets may come in any order. The logic enters reset at the second edge after the pin falls and leaves it
at the fourth edge after the pin rises, counted on the domain's own clock. Neither reset touches the sync bus. In
scan mode each pin drives its domain directly.

Sync bus
--------

The 40-bit bus carries a trigger in bit 0, a timestamp in bits 32 to 1 and a frame index in bits 39 to 33. Each
instance passes it from ``sync_s_i`` to ``sync_n_o`` through exactly two ``clk`` flops per bit, with nothing but
buffers between them (at most 11) and no reset. The flops hang on the free-running ``clk`` tree, so a neighbour in
reset or with its clocks gated never stops the column. A word that enters the bottom of a column of four at edge k
leaves the top right after edge k + 8. After power-up the bus is unknown for two ``clk`` edges per instance. The
trigger must be a one-cycle pulse. In shift mode the bus flops are on the scan chains, so the bus carries scan data.

Each hop between neighbours is one ``clk`` cycle with no exception. Timed from the views at zero skew between the
pins:

======  =========  =================  ================
Corner  Instances  Worst setup (ps)   Worst hold (ps)
======  =========  =================  ================
SS      2          +514.6             +174.5
SS      4          +514.6             +174.5
FF      2          +702.6             +73.8
FF      4          +702.6             +73.8
======  =========  =================  ================

The chip's own sync input to the bottom instance and the output of the top one have the specification's budgets of
470 ps each way.

Power
-----

The block's supply pins are its M7 straps, 27 for each net, 0.544 um wide and 10.8 um apart. The VSS straps start at
x = 4.588 um and the VDD straps at x = 5.676 um. They run from y = 2.151 to 145.269 um, so the straps of two
neighbours line up in x but leave a gap of 4.302 um at each boundary. The chip's horizontal M8 straps must cross
every instance between those heights and connect to every M7 strap with V7 vias. An instance must be fed on all 54
straps, because the block's own drop was measured that way.

The static drop inside the block was measured at TT (0.70 V) with the power of the sustained workload (77.2 mW, of
which 32.8 mW in the SRAMs as estimated), every M7 strap taken as an ideal supply. The drops of the
levels add, so the chip's grid from its bumps to the M7 straps gets what is left of the 2% per rail.

=====  ====================  ============================  =======================================
Rail   Drop inside (worst)   Location                      Left to the chip
=====  ====================  ============================  =======================================
VDD    0.81% (5.66 mV)       ``u_corr``, (254.7, 130.6)    1.19% (8.3 mV), at 77.2 mW an instance
VSS    0.84% (5.86 mV)       ``u_corr``, (254.7, 130.6)    1.16% (8.1 mV)
=====  ====================  ============================  =======================================

Scan
----

Every flop except the first two of each reset synchronizer is a scan flop (SDFH), and eight chains were stitched
after placement. SDFH has only a QN output, so each chain inverts once per flop.

=========  ==========  ============  ===================  ===============  ================
Chain      Clock       Flops (1.0)   Flops (1.1 trial)    In               Out
=========  ==========  ============  ===================  ===============  ================
0, 1, 3    clk         1,692 each    1,695 each           ``scan_in[i]``   ``scan_out[i]``
2, 4       clk         1,693 each    1,695 each           ``scan_in[i]``   ``scan_out[i]``
5          clk         1,692         1,695                ``scan_in[5]``   ``scan_out[5]``
6          clk         1,693         1,696                ``scan_in[6]``   ``scan_out[6]``
7          lite_clk    168           168                  ``scan_in[7]``   ``scan_out[7]``
=========  ==========  ============  ===================  ===============  ================

The 1.0 lengths are those of ``route-9``. Release 1.1 has 19 flops more on the ``clk`` chains (11,866 against
11,847), mostly the new gate enables of the sequencer and capture units and ``dump_busy``. The 1.1 lengths are those of the trial
placement ``int-1``; a release build states them again.

Shift runs with both clock pins at 200 MHz (``constraints/orxeq_shift.sdc``), ``scan_en`` at 1, which selects SI and
opens every clock gate, and ``scan_mode`` at 1, which passes each reset pin straight to its domain so that the tester
controls reset. In functional mode both are held at 0. ``scan_in`` has half a period of its chain's clock as budget,
like ``scan_out``. Every ``scan_out`` pin is driven by a BUFx2 that the stitching step places in the pin's row, at the
east end of the core, behind the last flop of its chain.

The hand-off's ``orxeq_shift.sdc`` holds ``scan_en`` at 1 on the SE pins of the 12,073 scan flops rather than at the
port. OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with the port held every register behind
one of the 57 clock gates would be untimed there. In the written file the gates' SE pins follow the port, the gates
pass the clock, and every register and every gate enable is timed. ``make handoff`` fails when ``check_setup``
reports anything for either file. Setup from ``scan_en`` is cut in the shift file, because ``scan_en`` does not change
during shift, and its hold to the gates is timed.

``scan_en`` has no port buffer and reaches its pins through a chain of buffers. At SS it arrives at the last clock
gate 2,845 ps and at the last scan flop 3,092 ps after the port, as the header of the shift file states, so it cannot
take the half-period budget of the other scan ports. A change of ``scan_en`` must therefore come one shift period
ahead of the first clock edge that must see it, for example with an idle shift cycle between shift and capture. These
figures come from the hand-off of run ``rel17``, on the layout of ``rel16``.

Timing views
------------

============================  ==============================================================================
File                          Use
============================  ==============================================================================
``orxeq_ss.lib``              SS, 0.63 V, 100 C, read with ``read_liberty`` (or ``-max``)
``orxeq_tt.lib``              TT, 0.70 V, 25 C
``orxeq_ff.lib``              FF, 0.77 V, 0 C
``orxeq_<corner>_min.lib``    the same corner's earliest clock-to-output, read with ``read_liberty -min``
============================  ==============================================================================

Each view was written from the routed and extracted block in a session of its own, because with several corners
loaded the fast view took the slow clock-to-output. It was written from ``constraints/orxeq_model.sdc``, the
functional constraints without a driving cell, because ``write_timing_model`` would count the driver into every arc.
A top that reads only the maximum view gets optimistic hold on the outputs.

The setup and hold checks of the inputs already hold the block's own 5% OCV (10% on the SRAMs). The top must derate
the views like any cell, by 5% early and late. That scales the clock-to-output arcs, which are written without the
derates, and leaves the checks alone. The checks are tables over the input's transition (5 to 400 ps) and the
clock's (5 to 100 ps). The clock-to-output delays are tables over the clock's transition and the load (1 to 80 fF),
and the output pins have a capacitance of 0 because the tables hold the block's own wire. Beyond these axes the
tables extrapolate. The views cover functional mode only: the scan ports carry no arcs, and shift must be timed on
the netlist with the SPEF and the hand-off's ``orxeq_shift.sdc``.

``make check-liberty`` times every port of each view against the extracted layout at two boundary conditions, the
SDC's own (no driver, 5 fF) and a slow one (150 ps on the inputs, 40 ps on the clocks, 25 fF), and compares the
insertion that OpenSTA reads from the view (664 port slacks per condition):

======  ======================================  ======================================  ========================
Corner  Worst difference, SDC's condition       Worst difference, slow condition        Insertion, view - layout
======  ======================================  ======================================  ========================
SS      -0.3 ps (``s_lite_araddr[6]``, setup)   -1.4 ps (``s_ref_tdata[5]``, hold)      within 0.5 ps
TT      -0.2 ps (``s_lite_awaddr[11]``, hold)   -1.5 ps (``s_obs_tdata[12]``, hold)     within 0.4 ps
FF      +0.2 ps (``s_obs_tdata[23]``, setup)    -1.4 ps (``s_lite_arvalid``, hold)      within 0.4 ps
======  ======================================  ======================================  ========================

The limit is 10 ps. Views of the first hand-off (commit 6528f08), which had one check value a port and the driving
cell's load slope, matched at the SDC's condition but missed by up to 54 ps at 100 ps, 50 ps and 30 fF
(``scan_out[7]``, whose wire crosses the block).

All six SRAMs have typical views only. The views rest on them at every corner, so every figure that involves an SRAM
path (the SRAM clock pins, their power and the drop) is an estimate.

Column checks
-------------

``make check-abutted`` runs three checks on the hand-off, each with a damaged input in ``make check-abutted-bad``
that must fail:

========================  ============================================  ==============================================
Check                     Result                                        Damaged input and its result
========================  ============================================  ==============================================
``check-column``          LEF: 40 sync pairs at equal x on M5, on the   ``sync_n_o[7]`` one track east, an obstruction
                          edges, none obstructed. Columns of 2 and 4:   over ``sync_s_i[12]`` and the top instance
                          40 pairs touch per boundary, no obstruction   1.088 um east: all five items fail, the last
                          of any instance on them, 54 M7 straps line    with VSS straps over VDD
                          up per boundary
``check-sync-latency``    40 bits through exactly 2 flops on the free   ``sync_n_o[5]`` fed from the first flop:
                          ``clk`` tree, no reset                        bit 5 has 1 flop
``check-chain``           the table under Sync bus                      bit 5 of the last hop 900 ps late and the top
                                                                        instance clocked 200 ps late: setup -22.7 ps,
                                                                        hold -136.2 ps
========================  ============================================  ==============================================

The LEF of the first hand-off fails ``check-column``, because its obstructions cover all 80 sync pins.

Drop-in for later releases
--------------------------

A later release must take the place of 1.0 in a column that the chip built and timed against 1.0, so we freeze what
the chip sees. The files that the chip integrated are kept in ``release/1.0`` exactly as route-9 wrote them: the
LEF, the six Liberty views, the pin order, and a DEF that holds only the die, the standard-cell rows, the six SRAM
macros and the pins of route-9's routed database (``make frozen-def``). A new build is compared with them as follows.

===================  ===================================================  ======================  ================
Item                 Kept as in 1.0                                       Against                 Check
===================  ===================================================  ======================  ================
die and core         293.76 x 146.88 um, core 2.16 um inside              ``orxeq_frozen.def``    ``check-frozen``,
                                                                                                  ``frozen``
ports                all 347, with their directions (scan included)       ``orxeq_frozen.def``    ``check-frozen``,
                                                                                                  ``frozen``
signal pins          layer, shape and place of every pin                  ``orxeq_frozen.def``    ``check-frozen``,
                                                                                                  ``frozen``
supply straps        the 27 M7 straps of each net                         ``orxeq_frozen.def``    ``check-frozen``
SRAM macros          master, place and orientation of all six             ``orxeq_frozen.def``    ``check-frozen``
pin order            edge of each pin and the order along it              ``orxeq_frozen.def``    ``check-frozen``,
                                                                                                  ``frozen``
mean insertion       each clock within 5 ps at SS, TT and FF              view headers            ``check-views``
``lite_clk`` window  contains 1.0's narrowest at every corner             view headers            ``check-views``
port arcs            same pins, directions and arcs, every table entry    ``orxeq_<corner>.lib``  ``check-views``
                     within 10 ps, max and min views alike                and ``_min.lib``
===================  ===================================================  ======================  ================

``make check-frozen`` reads the routed database of the build (``FINAL_ODB``) and the DEF in one OpenROAD session.
``make check-views`` reads the views of ``make views`` in ``build/views``, or another folder given as ``VIEWS``. The
window is the one each view states in its header (see Clocks), and 1.0's narrowest is the intersection of its three
corners, from 24.2 ps early to 32.0 ps late, all set at FF. The mean insertion is read from the header too, since the
insertion arcs give only the earliest and latest sink. The header and the arcs can therefore disagree, so the check
also holds the arcs' rising edge at a 5 ps transition within 3 ps of the header's least and latest (1.1 to 1.3 ps in
1.0) and the min view's header equal to the main one. Both checks run in ``make signoff``, and their damaged inputs
in ``check-frozen-bad`` and ``check-views-bad`` must fail their own item.

=================  ==========================  ===================================================================
Check              On route-9                  Damaged input and its result
=================  ==========================  ===================================================================
``check-frozen``   7 of 7 items pass           ``sync_n_o[7]`` one M5 track (48 nm) east and ``u_corr``'s SRAM
                                               unmirrored in the DEF: pins and macros fail alone
``check-views``    33 of 33 items pass, every  one FF clock-to-output table 11 ps late: ``ff arc values`` fails
                   table within 0.0 ps         alone (+11.0 ps). ``clk`` 6 ps later at TT in header and arcs:
                                               ``tt insertion clk`` fails alone (+6.0 ps). ``orxeq_ff_min.lib``
                                               missing: ``ff read`` fails and the other ten FF items are not judged
=================  ==========================  ===================================================================

Sign-off's own ``frozen`` check is set up in ``signoff/orxeq.toml`` against the same DEF, keeping ports, pins, pin
order and outline. It needs at least one cell in its start view, so the DEF also holds the six SRAM macros at their
places, which a drop-in keeps anyway. On route-9's database it passes 4 of 4 items, and with ``sync_n_o[7]`` moved in
the DEF it fails pins alone. Note that sign-off's check leaves the supply pins out, so the straps are held by
``check-frozen`` alone.

New scan chain lengths go into the Scan table. The chains and their ports stay as they are.

What is open
------------

* The window for ``lite_clk`` against ``clk`` at the pins is 56.2 ps wide, with both limits set at FF. The chip's
  tree must meet it at every corner.
* The M7 straps stop 2.151 um short of the north and south edges, so neighbours are joined only through the chip's M8.
* The views hold functional mode only, and every figure resting on the SRAMs is an estimate.
* The drop inside was measured with every strap as an ideal supply. The chip's share assumes that, and the column
  drop has not been analysed.
