Floorplan, power grid and clocking
----------------------------------

The block is a 2:1 rectangle with the data flowing from west to east. Samples and register accesses enter on the west
edge, the four capture SRAMs stand along the south edge in the western half, the front end, lanes and solver fill the
middle, and the aligned pairs leave on the east edge. The capture-sync bus crosses the block from south to north
between the capture SRAMs and the solver memories, so that four instances stacked in a column connect by abutment.

The outline is fixed. The macro, pin and grid scripts work from the core box that they read from the database, so
they follow it without figures of their own. The numbers below are those of the netlist of the RTL freeze with
``LANES`` = 3. They rest on the SRAMs' typical-only models and are estimates until sign-off.

Outline
~~~~~~~

The die is 293.76 x 146.88 um, exactly twice as wide as it is high. The die is what the SoC sees when it stacks the
instances (it is the SIZE of the abstract), so the 2:1 rule applies to the die, and the limits of the specification
hold its area to 42,500 to 43,160 um2 and its aspect to 1.995 to 2.005. The core sits inside a margin of 2.16 um on
every side. Both boxes are set as fixed figures (``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``) and no longer
follow the netlist.

The size comes from a starting utilization of 56% on the frozen netlist: standard cells and macros over the core area.
Every flop is swapped to its scan twin right after the floorplan is made, so each flop counts at the scan flop's size
(SDFHx1 is 1.35 um wide against 1.08 um for DFFHQNx1).

=========================================================  ============
Quantity                                                   Value
=========================================================  ============
standard cells, 12,154 flops at scan size                  16,803.9 um2
macros (4 x 16.72 x 84, 8.36 x 28, 16.72 x 21.6)           6,213.2 um2
cells and macros                                           23,017.0 um2
core area at 56%                                           41,101.8 um2
=========================================================  ============

Every edge lies on a grid that serves both the placement and the pins. Across, the placement sites are 0.054 um wide
and the sync pins sit on M5 tracks of 0.048 um, so widths are multiples of 0.432 um. Upward, the rows are 0.27 um high
and the west and east pins sit on M4 tracks of 0.048 um, so heights are multiples of 2.16 um. The tracks start at
0.012 um from the die's origin, and a die height on the 2.16 um grid gives them the same offset at the north edge as
at the south edge. An instance stacked on another one then has its M4 pins on the tracks of the one below. The margin
of 2.16 um is the smallest one that is on every grid at once (8 rows, 40 sites, 45 M4 and M5 tracks), so that the
first row meets the M2 track pattern and the capture SRAMs flush with the south core edge have their pins on M4 tracks.
The power grid's offsets count from the core, so its straps keep their places relative to the rows.

With a margin m, a 2:1 die of height H has a core of (2H - 2m) x (H - 2m). For m = 2.16 um, the core area of
41,101.8 um2 asks for H = 146.60 um. The nearest height on the grid is 146.88 um (68 x 2.16), so the die is
293.76 x 146.88 um (680 x 0.432 wide). The heights either side, 144.72 and 149.04 um, give dies of 41,888 and
44,426 um2, both outside the limits.

==========================================  ==============================================================
Quantity                                    Value
==========================================  ==============================================================
die                                         0 0 293.76 146.88, 2.000:1, 43,147.5 um2
core                                        2.16 2.16 291.60 144.72, 289.44 x 142.56 um, 41,262.6 um2
rows                                        528 rows of 5,360 sites
starting utilization, frozen netlist        55.78%
starting utilization, floorplan database    55.40%
==========================================  ==============================================================

The core is 2.030:1 rather than 2:1 because the margin is the same on all four sides. The floorplan database reads
lower than the netlist because the floorplan step removes unused logic (373 of the flops among it) before the check
measures it. A later netlist keeps the die, and ``make check-floorplan`` reports its starting utilization against
the frozen core. Release 1.1 must drop in for 1.0 and has fewer cells. Its netlist with the clock gates started at
54.85%, below the range, and with the sequencer's job stamp bank and the rounding changes it starts at 55.06% (CI of
42ca448), inside it.

The core height must leave a band of at least 14 um above the capture SRAMs (84 um plus a 2 um halo), and the frozen
outline leaves 56.6 um.

Macro placement
~~~~~~~~~~~~~~~

``flow/macros.tcl`` finds each SRAM by its wrapper's instance name and places it at a position derived from the core
box. Every macro keeps orientation N or FN (R0 or MY), because its M4 pins lie on one long side and must face the
logic that uses them. A macro is either flush with the core edge, two halos (4 um) from the back of another macro, so
that no row is left between them, or at least 14 um from its neighbour. This avoids short rows beside a macro, where
taps would be sparse. Every macro has a 2 um halo in which rows are cut.

=============  ==================  ======  ===================  ========  =========================================
Instance       Macro               Orient  Lower left (um)      Pins      Faces
=============  ==================  ======  ===================  ========  =========================================
``u_ref_a``    fakeram_256x128     FN      18.144, 2.16         east      reference capture channel (19.1 um)
``u_ref_b``    fakeram_256x128     N       54.000, 2.16         west      reference capture channel
``u_obs_a``    fakeram_256x128     FN      74.736, 2.16         east      observation capture channel (19.1 um)
``u_obs_b``    fakeram_256x128     N       110.592, 2.16        west      observation capture channel
``u_corr``     fakeregfile_64x64   FN      250.560, 116.688     east      solver channel (16.0 um)
``u_system``   fakeram7_128x64     N       274.880, 123.120     west      solver channel
=============  ==================  ======  ===================  ========  =========================================

A 16 um column west of ``u_ref_a`` holds the input registers of both sample streams. ``u_ref_b`` and ``u_obs_a``
stand back to back, 4 um apart. The two north memories stand in the north-east corner, flush with the north edge, and
``u_system`` is also flush with the east edge. Their y positions are rounded down to the 0.048 um M4 track grid, so
that the macros' pins lie on tracks, which leaves ``u_corr`` 32 nm below the edge and ``u_system`` flush. The band
of 58.6 um above the capture SRAMs holds the register block in the north-west and the capture control.

The 128-bit read buses stay short because each pair of banks faces one channel. The front end and the lanes are placed
by the placer east of ``u_obs_b``.

Pins
~~~~

``flow/pins.tcl`` places every pin. Pins on the west and east edges are on M4 and spread evenly over the edge, in the
order given below from north to south. The sync bus uses M5 on the north and south edges.

=====  ======  =======================================================================================  =====
Edge   Layer   Pins, north to south or west to east                                                     Count
=====  ======  =======================================================================================  =====
west   M4      ``s_lite_*`` (write address, write data, response, read address, read data),              188
               ``lite_clk``, ``lite_rst_n``, ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``,
               ``scan_in[7:0]``, ``s_obs_*``, ``s_ref_*``
east   M4      ``irq``, ``scan_out[7:0]``, ``m_out_tdata[63:0]``, ``m_out_tvalid``, ``m_out_tready``,      77
               ``m_out_tuser``, ``m_out_tlast``, below the level of ``u_system`` and its halo
south  M5      ``sync_s_i[0]`` to ``sync_s_i[39]``                                                        40
north  M5      ``sync_n_o[0]`` to ``sync_n_o[39]``, each at the x of the same bit of ``sync_s_i``         40
=====  ======  =======================================================================================  =====

The sync bus is centred between the east side of ``u_obs_b`` and the west side of ``u_corr`` (x = 189 um now). Its
pins are 0.192 um apart on M5 tracks, and tracks within reach of an M5 strap pair are skipped, so that every pin has a
clear vertical path into the core. For example, bit 0 of ``sync_s_i`` and bit 0 of ``sync_n_o`` have the same x and
layer, which is what the check script compares for all 40 bits.

Power grid
~~~~~~~~~~

The grid is built by ``flow/pdn.tcl``. M8 and M9 belong to the chip, so the block's supply pins are its M7 straps.

=====  ==========  ==============================  =========  ============================================
Layer  Direction   Width, spacing (um)             Pitch      Use
=====  ==========  ==============================  =========  ============================================
M1     horizontal  0.018                           0.54       rails on every row
M2     horizontal  0.018                           0.54       rails on every row
M5     vertical    0.12, 0.072                     4.32       core straps, offset 2.16
M5     vertical    0.12, 0.072                     2.16       over each SRAM, reaching its M4 rails
M6     horizontal  0.288, 0.096                    5.4        core straps
M7     vertical    0.544, 0.544                    10.8       straps and block supply pins
=====  ==========  ==============================  =========  ============================================

The V6 cuts between M6 and M7 get a cut pitch of 0.078 um. The tool's default puts them 34 nm apart and the rule asks
for 45 nm, so this is set by hand. The static drop limit is 2% per rail with 2.5 mW for each 256x128 SRAM and 1.0 mW for
the other two. It has not been analysed yet. The flow checks that every supply pin is on its net and that the grid,
macros and taps are connected in metal.

Clocking
~~~~~~~~

Both clocks enter on the west edge near the middle. ``clk`` reaches almost every register and the six SRAMs.
``lite_clk`` reaches only ``orxeq_lite_regs`` in the north-west. Every clock gate is the kit's ICG (``ICGx1``) behind
``orxeq_clock_gate``, with the domain's reset ORed into its enable (the sequencer's result gate alone has that input
tied off) and ``scan_en`` on its test enable. The trees must meet the figures below on the extracted layout. The
insertion delay is the mean latency over the registers of a clock, and the skew is the spread over all its clock
pins, SRAMs included.

=================================================  =====================  ======
Quantity                                           Limit                  Corner
=================================================  =====================  ======
insertion delay of ``clk`` and of ``lite_clk``     350 +- 25 ps           SS
skew of each clock                                 at most 80 ps          SS, FF
slew at every clock pin                            at most 60 ps          TT
=================================================  =====================  ======

Insertion delay tolerance
^^^^^^^^^^^^^^^^^^^^^^^^^

The blocks of a column are built to the same 350 ps, so that the sync bus between two abutted blocks is timed as if
both were clocked alike. If the upper block's tree is later than the lower one's by a difference d, the hold check
at the upper block's ``sync_s_i`` loses d and the setup check gains it, and the other way round. Between two copies
of the route-1 layout the sync path has 82.9 ps of hold at FF, 182.8 ps of hold at SS and more than 500 ps of setup
at both corners, so the FF hold margin sets the tolerance.

We allow each block 350 +- T ps at SS, so two neighbours differ by 2T at most. At FF the trees run at 0.65 of their
SS delay (239.0 ps against 370.0 ps in route-1), so the difference there is 1.3T. A neighbour of another design
may also place its port registers anywhere within sign-off's port window of 5% of the ``clk`` period (47 ps) from
its own mean, where this block's own registers are already in the 82.9 ps. The hold margin must cover both::

    1.3 T + 47 ps <= 82.9 ps,  so  T <= 27.6 ps

The limit is set at 25 ps. ``lite_clk`` has no abutted path, and its AXI4-Lite ports have half a period on each
side, so the same 25 ps is ample for it. The margin must be derived again when the sync path's hold at FF changes.

Tree construction
^^^^^^^^^^^^^^^^^

Every clock gate is placed with its bank. Global placement leaves a gate where its enable logic pulls it, and in
route-9 the lane gates stood up to 60 um from their registers. ``flow/gate_placement.tcl`` runs after global
placement, before repair and legalization, and moves each ICG to the centroid of the register clock pins below it.
The builder then starts each gated tree at its bank, and the enable path is repaired with the gate in its final place.

The trees are built by ``make cts`` with two hooks around the tool's tree builder.

#. ``flow/cts_pre.tcl`` sets the clock wire estimate to M5's resistance and takes the seven SRAM clock pins off
   ``clk``, so that the builder does not give them a macro tree of their own that would clock them early.
#. The builder uses SLVT buffers (BUFx4, BUFx8, BUFx12) with a BUFx12 root and clusters of up to 26 sinks within
   45 um. Wider clusters of 30 sinks within 60 um left some leaf nets at 64 to 70 ps of slew at TT.
#. ``flow/cts_post.tcl`` feeds every clock gate from the register tree. The builder hangs all gates on one tree of
   their own, rooted at the gates' centroid, and pads each register branch with delay buffers until it matches the
   latest gate, which set the insertion for the whole block. The hook first cuts those delay buffer chains back to
   the latest register branch. It then gives each gate a BUFx4 feed buffer on the register tree net whose arrival,
   plus the gate and the builder's tree below it, brings the bank to the mean of the ungated registers, as if the
   gate were a leaf buffer. A bank that comes out later than that mean by more than half the stage above its feed
   moves up one level at a time, as often as needed, and one that comes out early by more than half a delay buffer
   gets delay buffers after its feed. A feed that moves up is placed next to the buffer that it passes, so the upper
   net gains only a short stub and the long wire to the gate stays on the feed's own net. The builder's gate tree is
   then left without loads and removed. Every gate found by its master (ICG*) is handled this way, whatever their
   number.
#. Each SRAM clock pin gets a buffer of its own, 3 um outside the macro on the pin's side, as a sibling of the
   nearest register leaf buffer. A pin that comes out later than the register mean by more than half a stage
   moves up one level of the tree. Its buffer stays beside the macro and is fed by a buffer of the same strength
   placed halfway to the buffer that it passes, so that neither the upper net nor the SRAM's own net carries the
   whole wire. Register leaves are not moved, because a leaf hung on a higher net takes its wire with it and slows
   that net's other branches (``runs/cts-4.rst``).
#. A net of the register tree that drives no register and whose stage (from its buffer's input to the latest of its
   loads) takes more than 50 ps at SS is split. Its loads are cut at the widest gap along the longer side of their
   box, and the far group gets a second buffer of the same master on the same feed, halfway between the first
   buffer and the group's centroid. The builder balances on its own wire model, and once the feeds and the SRAM
   drivers hang on the tree, a net whose loads lie far apart can take twice the delay of its neighbours. Its
   registers were then the latest sinks (``runs/cts-5.rst``).
#. Each root is padded with BUFx4 cells at its port. The target is 350 ps, or ``clk``'s own insertion where that is
   longer, because ``lite_clk`` must arrive with ``clk`` for the 2:1 crossings to stay balanced. The pad is sized
   for the extracted layout, as described below. The chain of BUFx4 cells stops within half a stage (about 11 ps)
   of its target, which is too coarse for a drop-in. The two pad buffers next to the port then take the pair of
   buffers (BUFx2 to BUFx4 in SLVT, LVT and RVT, 16 to 34 ps each at SS) whose delays come nearest to the target.
   The pair is chosen a second time with the first choice's measured error added.
#. The hook sources the functional constraints again with ``clock_tree_built`` set, so that the port budgets count
   from the mean clock arrival, and repairs setup and hold with the slow and fast corners loaded.

``scan_en`` is left free during repair, so that the shift paths from one scan flop to the next get hold repair in the
same pass as the functional paths. Its own paths are cut in the flow only, because sign-off holds it constant in both
modes.

Go or no-go before routing
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 must be a drop-in for 1.0, so its trees are held to 1.0's before the block is routed.
``make check-cts`` reads ``4_cts.odb`` with the placement estimate (clock wires on M5, as the tree stage uses) in one
session for each of SS, TT and FF, and compares it with the figures of the same script on route-9's ``4_cts.odb``
(``scripts/check_cts.ref``). ``make signoff`` runs it right after the tree stage and stops before global routing on
a NO-GO.

============================================  ============================  ============
Item                                          Go when                       Corners
============================================  ============================  ============
mean insertion of ``clk`` and ``lite_clk``    within 5 ps of release 1.0    SS, TT, FF
skew of each clock, SRAMs included            at most 80 ps                 SS, TT, FF
slew at every register clock pin              at most 60 ps                 TT
clock network power                           not above release 1.0         TT
============================================  ============================  ============

The 5 ps is the drop-in limit on the routed layout, applied here on the estimate. Route-9's ``clk`` reads
382.9 ps here and 352.3 ps at SS in ``make check-clock-tree`` on the extracted layout. The pad keeps its delay
through routing and the tree comes out at 0.91 of its estimate (see below), so a tree that matches 1.0 here also
matches it after routing, apart from 0.09 times any difference in the tree's own share. For example, the tree of
``runs/cts-3.rst`` is 11 ps longer than 1.0's before padding and gets 11 ps less pad, which moves it about 1 ps
earlier after routing than this check reads. The routed figures and the 350 +- 25 ps target are judged by
``make check-clock-tree`` and sign-off, because the estimate reads the trees long.

Clock power is the clock group of ``report_power`` at TT, which holds the tree buffers, the clock gates and the pad
chain, with the workload's activity. A branch behind a gate must count only in the cycles where its gate is open, and
timing analysis alone carries a clock through a gate as if it were always open. ``make cts-activity`` therefore runs
sign-off's power check on ``4_cts.odb`` as if it were the final database. Its workload simulation of that netlist
writes the activity of every pin, and the check then stops at extraction, since nothing is routed yet. The target
fails on any other ending or without the activity file, and the item fails when more than 5% of the pins have no
activity. Route-9's tree reads 6.543 mW this way, with route-9's own sign-off activity (1.8% of the pins unnamed,
because hold buffers and the like were renamed in routing). The session also prints the whole standard-cell power
at the tree (44.484 mW for route-9, against 44.35 mW from sign-off on the routed layout), which is not judged.

A miss listed in ``signoff/pending`` as ``check-cts/CORNER-ITEM`` (for example ``tt-clock-power``) is printed as
open and does not give NO-GO. A listed item that passes, or a listed item of a corner that matches nothing, fails.

Any failing item, a session that stops, or a session without its verdict line gives NO-GO, and the target fails.
``make check-cts-bad`` runs the check on a copy in which ``tests/cases/cts_damage.tcl`` swaps the feed buffer of the
gate with the largest bank for a delay cell, and passes only on NO-GO.

Pad calibration
^^^^^^^^^^^^^^^

Neither estimate of the wires gives the extracted insertion. In route-1 the trees read as follows at SS.

===================================  =========  ============
Parasitics                           ``clk``    ``lite_clk``
===================================  =========  ============
placement estimate, after the tree   406.4 ps   420.3 ps
global-route estimate                417.0 ps   431.9 ps
extracted after routing              370.0 ps   396.9 ps
===================================  =========  ============

The global-route estimate is further off than the placement estimate, because the platform's layer capacitances
give the clock nets 30% more wire capacitance than extraction does. It also misses the difference between the two
clocks (15 ps against 27 ps). The placement estimate is consistent once the pad chain is taken apart. Its ten
BUFx4 cells have next to no wire and kept their 196.6 ps, while both trees came out at 0.91 of their estimate
(``clk`` 370.0 / 406.4, ``lite_clk`` (396.9 - 196.6) / 220.3). So the pad is matched at CTS on the placement
estimate, with a routed insertion predicted as the pad plus 0.91 times the tree. For example, a tree estimated at
324 ps is expected at 295 ps after routing and gets 55 ps of pad. The ratio comes from one layout and must be
measured again on each routed build, from ``make check-clock-tree``.

Route-11 showed where the ratio fails. At SS, midway between early and late arrival, its trees read as follows.

=============================================  ==================  ==================
Point                                          ``clk``             ``lite_clk``
=============================================  ==================  ==================
input of the pad buffer that drives the tree   47.1 / 44.9 ps      175.6 / 172.7 ps
mean register insertion                        380.7 / 349.3 ps    369.8 / 339.6 ps
ratio below the pad chain                      0.91                0.86
=============================================  ==================  ==================

The first figure is the placement estimate and the second the extraction. The pad chain kept its delay up to the
input of its last buffer, but that buffer drives the trunk to the tree. The ``lite_clk`` trunk runs from the west
port to ``lite_regs`` and is mostly wire, so it shrank more than the tree of ``clk`` did, and ``lite_clk`` ended
10 ps short of its target. No single ratio serves both clocks, so the routed insertion is trimmed instead.

Routed trim
^^^^^^^^^^^

The ECO stage begins by extracting the routed database, and ``flow/eco_trim.tcl`` then reads each pad buffer's stage
delay in each of its Vt twins (RVT, LVT and SLVT of the same size and footprint). It applies the choice whose
predicted mean insertion comes nearest to the tree stage's target, measures it, and chooses once more with the error
added. A Vt twin keeps the cell's pins, so every wire stands and the database needs no new route. On route-11's
routed database this moved ``clk`` from 349.3 to 350.3 ps and ``lite_clk`` from 339.6 to 349.1 ps. The ECO rounds
that follow time and repair the layout with the trimmed trees.

Scan
~~~~

After the floorplan, ``flow/scan_swap.tcl`` replaces every DFFHQN flop with the SDFH flop of the same drive and
connects its SE pin to ``scan_en``. SDFH has only a QN output, so every chain inverts at each stage. The reset
synchronizers' first two flops have an asynchronous reset, have no scan twin and stay off the chains, so no chain can
end on a synchronizer's first stage.

After global placement ``flow/scan_stitch.tcl`` stitches 8 chains by location. It traces each scan flop's clock pin back
through clock gates to its port. The ``clk`` flops are sorted south to north into 7 bands of equal count, and each band
is walked west to east in columns 8 um wide, alternately up and down. The ``lite_clk`` flops form chain 7 in the same
way. Each chain starts at ``scan_in[i]`` on the west edge and its last flop drives ``scan_out[i]`` on the east edge in
place of the tie cell in the RTL.

=======  ============  =======================================================
Chain    Clock         Flops
=======  ============  =======================================================
0 to 6   ``clk``       one seventh of the ``clk`` flops each (1,534 or 1,535)
7        ``lite_clk``  every ``lite_clk`` flop (162)
=======  ============  =======================================================

Checks
~~~~~~

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database. It fails when any of these
does not hold:

* the die is 2:1 within 0.25% and the starting utilization is 56% within one point;
* at most 28% of the cells are SLVT;
* there are six macros, each in orientation N, FN, S or FS, each side flush, 4 um from a macro's back or at least
  14 um from its neighbour, the pin side facing at least 14 um, and no legalized cell inside a halo;
* every row has a tap;
* every pin is on its edge and layer, and every ``sync_s_i`` bit has its ``sync_n_o`` partner at equal x and layer;
* signals are routed on M2 to M7, the supply pins are on M7, and nothing of the grid is on M8 or M9;
* 8 chains run from ``scan_in`` to ``scan_out`` through SI and QN, across repair buffers, and every scan flop is on
  one of them.

``make check-floorplan-bad`` feeds the check a copy of the design that ``tests/cases/floorplan_damage.tcl`` damages
(a macro turned to R90, a sync pin moved by 1 um and an SI pin opened) and passes only if the check fails.
