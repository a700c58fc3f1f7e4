# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_routed.png" width="480" alt="routed orxeq">

The picture is the routed design of run `route-1` (capture SRAMs along the south edge in the west half, the
correlation and system SRAMs in the north-east corner, standard cells elsewhere).

**Status: not signed off.** The design is routed to GDS at full size and has had complete `signoff` runs in both
modes at SS, TT and FF on the layout of run `route-1`. In the latest complete run (`signoff-2`, commit 6528f08) 24
checks passed, 4 failed (rtl, slack, clocks, electrical) and 6 had nothing to judge. Setup is met in functional mode at
every corner (+2.2 ps at SS), and DRC, LVS, routing, grid, IR drop, power, equivalence, structure, crossings, gate
simulation, coverage and mutants pass. Open are the RTL proof in the solver, a -2.1 ps hold miss at FF, the shift-mode
path from the reset pin to the AXI4-Lite outputs, clock slew at TT, one slew miss at FF, the scan-out port buffers, and
the clock tree's skew and `lite_clk` insertion. Each is listed with its figure in `signoff/pending`. Figures below name
the run and commit that gave them.

## Targets and measured results

| Target | Goal | Measured | Run, commit |
| --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 pass on the RTL, and 24 of 24 gate items on both netlists from random starts | `signoff-2`, 6528f08 |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,724 | `signoff-2` |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | `signoff-2` |
| coverage | 90% of lines and of branches | 98.8% and 96.5% | `signoff-2` |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 16 of 20 | `signoff-2` |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000 synthesized) | 127,525 synthesized, 128,509 placed after routing | `signoff-2` |
| outline, starting utilization | 2:1 rectangle at 56% | die 290.736 x 147.420 um (1.972:1 with the 2.16 um margins; core 286.416 x 143.100, 2.002:1), 55.78% | `signoff-2`, `make check-final` |
| core clock, setup at SS, TT, FF (func) | 941.18 ps, slack at least 0 | +2.2, +117.2, +175.4 ps | `signoff-2` |
| hold at SS, TT, FF (func) | at least 0 | +19.9, +11.1, -2.1 ps (13 endpoints at the u_system address) | `signoff-2` |
| scan shift at 200 MHz | slack at least 0 | setup -430.9 ps on lite_rst_n to s_lite_rvalid; the removal miss of `signoff-2` (-66.4 ps) is cut with a reason | `signoff-2`, `shiftfix` |
| insertion delay at SS | 350 ps on both clocks | clk 370.0 ps, lite_clk 396.9 ps | `checks-1`, `make check-clock-tree` |
| skew | at most 80 ps | clk 104.8 ps at SS and 80.5 at FF, lite_clk 21.5 and 20.0 | `checks-1`, `make check-clock-tree` |
| clock slew at TT | at most 60 ps | 128.3 ps on 63 of 11,785 clock pins | `signoff-2` |
| SLVT share | at most 28% of cells | 25.7% | `checks-1`, `make check-final` |
| static IR drop | 2% per rail | 0.95% (6.7 mV) at 76.2 mW | `signoff-2` |
| routing, DRC, LVS | clean on M2 to M7 | 0 router violations, 0 DRC violations, LVS passes | `signoff-2` |
| sync pins | equal x and layer, south and north | 40 pairs on M5 at equal x | `checks-1`, `make check-final` |
| abutted pair on the sync chain | no violation at SS and FF | setup +436.9 / +703.3 ps, hold +267.8 / +82.9 ps | `checks-1`, `make check-abutted` |
| Liberty views against the extracted layout | within 10 ps on every port | 0.0 ps at SS, TT and FF over 668 port slacks | `checks-1`, `make check-liberty` |
| scan chains | 8 chains shift | 11,781 flops, every bit out as expected | `checks-1`, `make check-scan` |
| control outputs after reset, four-state | never unknown | 0 unknown in 1,320 cycles | `checks-1`, `make check-xcheck` |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## RTL freeze

RTL freeze is declared on the RTL of commit ca91694, which every figure above was built from and which has not changed
since. On the frozen netlist the outline at 56% starting utilization is a die of **290.736 x 147.420 um,
die_area_um2 = 42,860.3** (core 286.416 x 143.100 um inside a 2.16 um margin). From here on an RTL change needs a
reason from a report, a review finding or a failing test. `signoff-1` already gives one: the AXI4-Lite handshake
outputs must leave registers, because in scan mode the reset pin reaches them through logic and the shift-mode port
budgets cannot be met on a port-to-port path (`signoff/pending`).

## What is closed and what is open

Closed: the specification and the review table, the bit-exact model and its stimulus, the full-size RTL at three
lanes, the top-level testbench with coverage and mutants in CI, constraints for both modes, and the whole flow to
GDS with our own sizing, macro, pin, grid, scan, clock tree and repair hooks. Two complete sign-off runs have been made
on the routed GDS, and the project's own checks exist and run, each with a damaged input that fails.

Open, each with its figure in `signoff/pending`:

- The `rtl` check finds 362 solver registers whose next states differ from the RTL. Synthesis recodes the solver's
  phase and step registers, which then have no partner. The gate simulations pass, so we think the pairing is what
  fails, but that is not shown.
- Hold at FF misses by 2.1 ps on 13 SRAM address endpoints. The ECO stage measured and repaired them, but its
  incremental detailed route grew to 1.35 million violations and 46 GB and was stopped, so its repair path is off by
  default (`runs/route-1.rst`).
- In shift mode the AXI4-Lite handshake outputs see the reset pin through logic (-430.9 ps at SS).
- Clock slew at TT is 128.3 ps on 63 clock pins against 60, one net in `u_dump` has 330.5 ps of slew at FF against
  320, and the scan-out ports have no buffer.
- The clock tree's skew is 104.8 ps at SS because the SRAM clock pins hang 15 to 22 um from their leaf buffers, and
  `lite_clk` inserts 396.9 ps because its pad was matched to the placement estimate of `clk` (406 ps), which routing
  brought down to 370 ps (`runs/cts-1.rst`).
- `make check-clock-tree-bad` fails as it must, but so does the undamaged check at FF, so it does not yet show that
  the damage is what it catches.
- The design is about two and a half times the planned 50,000 cells (W4 in `doc/design_review.rst`), and the delay
  unknown is weakly determined on oversampled signals (W1).
- Two surviving mutants have no test yet (`doc/test_plan.rst`, Mutants).
- `make handoff` collects the GDS, the LEF abstract, the netlist, the SPEF, both SDC files, the three Liberty views
  with their minimum-delay companions, and the pin order (`orxeq_pins.csv`, by edge and position). The LEF has not
  been read back into a top yet.
- `make signoff` has not yet run as one command from a clean checkout. Its stages were run one at a time on the
  layout of `route-1`, and the routing steps were started on their own after an edit of the constraints
  (`runs/route-1.rst`).
- CI took 28.5 minutes on its flow side at 4 threads and 8 minutes on its function side in the last trial
  (`runs/ci-trial.rst`), against an aim of 20.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, and the flow through global placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | one `signoff` group each |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, under `build/orfs`; `final` streams the GDS |
| `make signoff` | the whole flow from a clean checkout, the hand-off views, `signoff run` on every check, and the project's own checks with their damaged inputs; it takes hours |
| `make views` | the Liberty views of SS, TT and FF in `build/views`, one session a corner |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC, Liberty views and pin order in `build/handoff` |
| `make check-floorplan`, `check-final` | floorplan, SLVT, pin and scan targets on the placed or routed database |
| `make check-clock-tree`, `check-liberty`, `check-abutted`, `check-scan`, `check-xcheck` | the project's own post-layout checks; each has a `-bad` target that must fail |
| `python3 model/stimulus.py` | regenerates the test vectors in `tests/cases/` |

`build/` may be a link to a folder outside the checkout. The flow's make follows file dates, so a stage is redone
after any edit of the RTL or the constraints.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the plain-write SRAM models |
| `tb/` | the top-level testbench and the four-state testbench |
| `model/` | the bit-exact reference model and the stimulus generator |
| `tests/cases/` | generated vectors, and the damaged inputs of the project's own checks |
| `tests/unit/` | unit benches |
| `constraints/` | one SDC per mode, and the SDC of the Liberty views |
| `flow/` | ORFS configuration and hooks (sizing, pins, macros, grid, scan, clock tree, repair, ECO) |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, test plan |
| `runs/` | table of runs and a record of each run that decided something |
