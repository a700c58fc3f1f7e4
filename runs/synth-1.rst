First synthesis of the RTL
==========================

Run ``synth-1``, 2026-12-22, no commit yet (working tree). ``make synth`` with ``LANES`` = 3, CORNER = WC,
ASAP7_USE_VT = LVT RVT SLVT, SYNTH_ARGS = -noabc, ADDER_MAP_FILE empty, hierarchical synthesis with every module kept.
Yosys took 14 min 33 s.

The netlist has 144,168 cells and 23,542 um2 including the six SRAMs (6,213 um2), so the standard cells take
17,329 um2, of which 14% is flops (11,275 flops). The plan estimated 48,500 cells, so the design is about three times
the estimate. The largest units are:

================================  ======  ==========
Unit                              Cells   Area (um2)
================================  ======  ==========
``u_solver`` with ``u_mac``,      41,576  4,903
``u_reciprocal``
``u_frontend`` with both          45,597  5,515
``u_farrow_*``, ``u_nco``
three ``u_lane``                  26,049  3,158
``u_sequencer``                   10,477  1,317
``u_dump``                        6,822   766
``u_residual``                    4,662   565
``u_output``                      3,178   504
others                            5,807   601
================================  ======  ==========

A fourth lane adds about 8,700 cells (one ``u_lane``), which gives about 152,900. Three lanes is therefore the count
nearer the planned 50,000, and the cell ceiling of the limits (1.5 times 100,000 for the synthesized netlist) still
holds with 4% to spare. The gap to the plan lies mostly in the solver's 24x24 complex multiply-add and the two Farrow
filters, which is for the RTL owners to judge.

The outline follows from this area (``doc/spec/floorplan.rst``): with flops at scan size the cells take 18,287 um2,
and the core at 56% is 295.92 x 147.96 um.

Not checked here: the RTL was changed again while this run went on, and the next synthesis failed in elaboration
(``orxeq_frontend`` connects ports ``mu_early``, ``mu_late`` and ``mu_sixth`` that ``orxeq_farrow`` no longer has).
The placement run ``place-1`` uses this run's netlist.
