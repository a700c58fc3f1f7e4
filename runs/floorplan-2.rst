Frozen outline, scan-out buffers and stage stamps
=================================================

Run ``floorplan-2``, 2026-12-23, on the synthesized netlist of ``route-1`` (RTL of commit ca91694), with the flow
scripts of this change on top of commit 8e808ac. ORFS's do-steps for the floorplan, global placement, repair and
detailed placement ran in a build folder of their own (3 threads, 8 GB), then ``scripts/check_floorplan.tcl``,
``scripts/scan_shift.tcl`` and ``signoff run --early`` on the placed database. The stamps were tried with
``make floorplan`` in a second folder (``ORFS_WORK``), starting from a copy of the synthesis results.

Outline
-------

``flow/size_core.tcl`` derived the outline from each netlist and rounded only the core to 2:1, so the die came out
290.736 x 147.420 um, 1.972:1. The outline is now fixed in ``flow/config.mk`` as a 2:1 die of 293.76 x 146.88 um with
the core 2.16 um inside it on every side. The floorplan document derives it (56% of the frozen netlist's 23,017.0 um2
of cells and macros, heights on the 2.16 um grid of rows and M4 tracks, widths on the 0.432 um grid of sites and M5
tracks). ``flow/size_core.tcl`` and its Makefile rule are gone, because the floorplan check reports the starting
utilization of any new netlist against the fixed core. The macro, pin and grid scripts were not changed::

    [INFO IFP-0001] Added 528 rows of 5360 site asap7sc7p5t.
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 293.760 146.880 ) um
    [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 291.600 144.720 ) um
    [INFO FLW-0903] u_system/u_macro fakeram7_128x64 at 274.88 123.12 R0
    [INFO FLW-0903] u_corr/u_macro fakeregfile_64x64 at 250.56 116.688 MY

The picture of the placed design shows the four capture SRAMs on the south edge with logic in both pin channels and
4 um between ``u_ref_b`` and ``u_obs_a``, the two solver memories in the north-east corner with the solver channel
between them, the east pins below ``u_system`` and the sync pins at x = 185.1 to 195.7 um on the north and south edges,
clear of the M5 straps.

====================================  =======================  =======================
Item                                  route-1                  floorplan-2
====================================  =======================  =======================
die (um)                              290.736 x 147.420        293.76 x 146.88
die aspect                            1.972                    2.000
die area (um2)                        42,860.3                 43,147.5
core (um)                             286.416 x 143.100        289.44 x 142.56
core aspect                           2.002                    2.030
starting utilization, netlist         56.16%                   55.78%
starting utilization, floorplan       55.78%                   55.40%
global placement overflow             0.194                    0.194
WNS before repair after placement     -76.6 ps                 -83.8 ps
WNS after repair                      0.0 ps                   0.0 ps
placed cells, utilization             122,148, 55.41%          122,088, 55.04%
SLVT share                            26.2%                    26.2%
====================================  =======================  =======================

``scripts/check_floorplan.tcl`` on the placed database passed every item but the first::

    FAIL   outline 2:1                  core 289.440 x 142.560 um, ratio 2.030
    pass   starting utilization         55.40% (cells with scan flops and macros, target 56 +-1)
    pass   macro halos                  0 cells inside a 2.0 um halo
    pass   tapped rows                  0 of 1597 rows have no tap
    pass   pin sides                    345 pins on their edges and layers
    pass   sync pins abut               40 pairs at equal x and layer
    pass   scan chains                  8 chains, lengths 1659 1660 1660 1660 1660 1660 1660 162, 11781 scan flops

The check still holds the core to 2:1 within 1%. A 2:1 die with an even margin cannot pass it, so the check must
judge the die instead (1.995 to 2.005, as the limits do). ``signoff run --early`` on the same database passed its
five checks (lock, taps, exceptions, constrained, sdc).

Scan-out buffers
----------------

ORFS buffers the output ports before global placement, while the RTL still ties ``scan_out`` low, and the stitch
then connected each tail flop straight to its port. ``flow/scan_stitch.tcl`` now puts a BUFx2_ASAP7_75t_L in the pin's
row at the east end of the core for each of the eight chains, and detailed placement left each within 1.6 um of the
core edge and one row of its pin. Every ``scan_out`` net has the buffer as its only driver, chain 7's buffer behind a
repair buffer on the long way from the register block. ``scripts/scan_shift.tcl`` traced all 11,781 scan flops on the
placed database and shifted every chain with no error (1,725 or 1,726 bits a chain, 3,223 on chain 7).

Stage stamps
------------

Each flow target of the Makefile now calls ``flow/stage.sh``, which hashes the stage's inputs (the RTL and clock gate
for synthesis, ``flow/config.mk``, the hooks and SDCs that the stage reads, the cells left out) together with the
stamp of the stage before into ``stamps/STAGE``. A current stage gives its results one new date and skips ORFS. A
stale one removes its stamp, dates its results back to 1970 so that ORFS redoes them, runs, and writes the stamp on
success. ``make flow-status`` prints the state of every stage, and ``make flow-adopt STAGES=...`` stamps results
that were built before the stamps.

After a ``touch`` of every file in the checkout, ORFS's make alone would have redone ``do-yosys-canonicalize``,
``do-yosys``, ``do-1_synth`` and the five floorplan steps, while ``make floorplan`` took 0.3 s::

    stage synth: inputs unchanged, results kept
    stage floorplan: inputs unchanged, results kept

ORFS then reported "Nothing to be done for 'floorplan'". An error added to ``flow/macros.tcl`` made the floorplan stage
report "inputs changed", run, fail in the macro step and leave no stamp. With the file restored, the next run redid
the floorplan and stamped it, and a new synthesis stamp made the floorplan stale again, as it must.

Not run or not checked
----------------------

CTS, routing and sign-off were not run on the new outline, so the goals ``die_area_um2`` and ``die_aspect``, the
electrical check of the ``scan_out`` ports and IR drop are not judged yet. Only the synthesis and floorplan stages
were tried with stamps. ``flow/config.mk`` is hashed whole, so an edit in any section redoes every stage from
synthesis on. The post-layout targets (views, hand-off, checks) have no stamps.
