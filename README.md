# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_routed.png" width="480" alt="routed orxeq">

<img src="runs/orxeq_units.png" width="480" alt="placed orxeq by unit">

The first picture is the routed design of run `route-4` (commit a0b9c9a); the second is the same layout with each unit
in its own colour (capture SRAMs along the south edge in the west half, the correlation and system SRAMs in the
north-east corner, standard cells elsewhere).

**Status: not signed off.** Run `route-4` is one `make signoff NUM_CORES=10` (5 h 24 min) from a clean worktree of commit a0b9c9a
with an empty build folder: synthesis to GDS, the ECO stage, the hand-off views, `signoff run --record` and the
project's own checks. Its `signoff run` ended in SIGNOFF FAIL with 21 groups passed. Setup, hold, scan shift, clock
slew, insertion, skew, IR drop, DRC, LVS and the outline all pass. Its gate-level bench judged the output stream on
the power-up edge, a bench fault that is mended after the run and shown by a `gatesim` run of its own. Three things
remain, each in `signoff/pending` with its figure: 480 registers of the final netlist that the `rtl` check does not
match, slew on one front-end net at SS and TT, and the ECO stage's route, which needs more memory than the machine
has. Every project check passed on the routed
design and every damaged input failed. Figures below name the run and commit that gave
them.

## Targets and measured results

| Target | Goal | Measured | Run, commit |
| --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 | `route-4`, a0b9c9a |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,575 | `route-4`, a0b9c9a |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | `route-4`, a0b9c9a |
| coverage | 90% of lines and of branches | 99.4% and 97.2% | c830f15 |
| mutants | 85% of all, 70% in control | 29 of 30, and 19 of 20 | c830f15 |
| gate-level bench on the final netlist | every run passes | 12 of 24 items failed on the power-up edge from two random starts; 24 of 24 with the mended bench | `route-4`, a0b9c9a; `gatesim-r4fix`, a7c6904 |
| alignment cases of the model | converged within three refinements, delay within 1/64, frequency within 1e-5 | every judged case over 50 seeds, no DIVERGED | `align-model-1`, 2678e34 and bd992c9 |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000) | 128,009 synthesized, 117,560 after routing without buffers and ties | `route-4`, a0b9c9a |
| outline | 2:1 die at 56%, die_area_um2 42,500 to 43,160 | die 293.76 x 146.88 um, 2.000:1, 43,147.5 um2, 55.7% | `route-4`, a0b9c9a |
| core clock, setup at SS | slack at least 0 | +13.4 ps (func) | `route-4`, a0b9c9a |
| hold at FF | at least 0 | +4.5 ps (func), +2.1 ps (shift) | `route-4`, a0b9c9a |
| scan shift at 200 MHz | slack at least 0 | met at SS, TT and FF | `route-4`, a0b9c9a |
| insertion delay at SS | 350 +- 25 ps on both clocks | clk 360.3 ps, lite_clk 363.4 ps (BUFx2 at the pin) | `route-4`, a0b9c9a |
| skew | at most 80 ps | clk 37.6 ps at SS, 31.1 ps at FF | `route-4`, a0b9c9a |
| clock slew at TT | at most 60 ps | met on every clock pin | `route-4`, a0b9c9a |
| signal slew | at most the Liberty's 320 ps | 474.2 ps on 78 pins at SS, 359.6 ps on 26 at TT, one `u_frontend/u_farrow_real` net | `route-4`, a0b9c9a |
| SLVT share | at most 28% of cells | 25.9% | `route-4`, a0b9c9a |
| static IR drop | 2% per rail | VDD 0.81%, VSS 0.84% at 77.2 mW | `route-4`, a0b9c9a |
| routing, DRC, LVS | clean on M2 to M7 | 0 router violations, 0 opens and shorts, DRC and LVS pass | `route-4`, a0b9c9a |
| Liberty views against the layout | within 10 ps on every port | within 1.7 ps at two boundary conditions, SS, TT and FF | `route-4`, a0b9c9a |
| abutted column, two and four instances | no violation at SS and FF | sync pins paired and unobstructed, M7 straps in line; setup +531.9 ps (SS), hold +75.8 ps (FF) on every hop | `route-4`, a0b9c9a |
| scan chains, four-state run | every chain shifts, no unknown control output | both pass, and their damaged inputs fail | `route-4`, a0b9c9a |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## RTL freeze

RTL freeze was declared again on commit c830f15, after the solver and sequencer timing change (F5 in
`doc/design_review.rst`). Every change since the first freeze (ca91694) has its reason there (F1 to F5). The outline
stays as frozen: die 293.76 x 146.88 um, die_area_um2 = 43,147.5 (`doc/spec/floorplan.rst`). The bench change after
`route-4` (the stream is judged from the first reset on) touches no RTL.

## What is closed and what is open

Closed: the specification with its reviews (A1 to A5, B1 to B8), the bit-exact model and its alignment cases, the RTL
with unit benches and the top-level bench, coverage and mutants, constraints for both modes, the fixed 2:1 outline, the
clock trees (gate feeds, SRAM leaf drivers, pads sized for extraction; `runs/cts-2.rst`), timing in every mode and
corner, IR drop, routing, DRC and LVS, content stamps for every stage, Liberty views with insertion arcs, and
`doc/integration.rst`.

Open, each with its figure in `signoff/pending`:

- Gate-level bench: the stream check fired on the power-up edge from two random starts in `route-4`. The bench now
  waits for the first reset, and `signoff run --only gatesim` on `route-4`'s netlist with it passes 24 of 24
  (`runs/route-4.rst`), so the item has no pending row. No full sign-off run has shown it yet.
- `rtl`: 480 of 12,155 registers of the final netlist are not matched to the RTL. The cause has not been read.
- Slew: one `u_frontend/u_farrow_real` net, an INVx1 with 38 loads, reaches 474.2 ps at SS, and neither repair
  reported it.
- The ECO stage's route of 8 nets needs more than the machine's 47 GB (`runs/eco-3.rst`).
- CI took 23.9 minutes on commit ca24134, against an aim of 20.
- The design is about 2.5 times the planned cell count (W4). No capture within the stated operating conditions
  diverges, so DIVERGED is tested only on a collapsing observation.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, and the flow through global placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | one `signoff` group each |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, under `build/orfs`; `final` streams the GDS; `make flow-status` shows which stages are current |
| `make signoff` | the whole flow from a clean checkout, the hand-off views, `signoff run` on every check, and the project's own checks with their damaged inputs; it takes hours |
| `make views` | the Liberty views of SS, TT and FF in `build/views`, one session a corner |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC, Liberty views and pin order in `build/handoff` |
| `make check-floorplan`, `check-final` | floorplan, SLVT, pin and scan targets on the placed or routed database |
| `make check-clock-tree`, `check-liberty`, `check-abutted`, `check-scan`, `check-xcheck` | the project's own post-layout checks; each has a `-bad` target that must fail |
| `python3 model/stimulus.py` | regenerates the test vectors in `tests/cases/` |

`build/` may be a link to a folder outside the checkout. Each stage is redone only when the content of its inputs or
of the stage before changes (`flow/stage.sh`).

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
| `doc/` | specification, interface, design review, test plan, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
