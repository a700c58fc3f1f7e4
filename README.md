# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_routed.png" width="480" alt="routed orxeq">

<img src="runs/orxeq_units.png" width="480" alt="placed orxeq by unit">

The first picture is the routed design of run `route-5` (commit 2d49ea2); the second is the same layout with each unit
in its own colour (capture SRAMs along the south edge in the west half, the correlation and system SRAMs in the
north-east corner, standard cells elsewhere).

**Status: not signed off.** Run `route-5` is one `make signoff NUM_CORES=10` (2 h 46 min) from a clean worktree with
an empty build folder, on the flow of commit 2d49ea2 and the RTL of c830f15: synthesis to GDS, the ECO stage, the
hand-off views, `signoff run --record` and the project's own checks. Its `signoff run` ended in SIGNOFF FAIL with 27
groups passed and one failed: `clocks`, where the port registers of the front end's capture stand up to 51.4 ps from
the mean insertion at SS against the 47.1 ps that sign-off allows. Setup, hold, slew, the RTL proof, the gate-level
bench, IR drop, DRC, LVS and the outline all pass, and the ECO stage found nothing to repair. Every project check
passed and every damaged input failed. A later run on the same placement (`route-6`) with late clock leaves moved
up a level passes `clocks` but misses setup at SS by 6.8 ps, and its ECO stage could not yet repair that without a
hold miss (`runs/route-6.rst`). Figures below name the run and commit that gave them.

## Targets and measured results

| Target | Goal | Measured | Run, commit |
| --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 | `route-5`, 2d49ea2 |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,575 | `route-5`, 2d49ea2 |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | `route-5`, 2d49ea2 |
| coverage | 90% of lines and of branches | 99.4% and 97.2% | c830f15 |
| mutants | 85% of all, 70% in control | 29 of 30, and 19 of 20 | c830f15 |
| gate-level bench on the final netlist | every run passes | 24 of 24 | `route-5`, 2d49ea2 |
| alignment cases of the model | converged within three refinements, delay within 1/64, frequency within 1e-5 | every judged case over 50 seeds, no DIVERGED | `align-model-1`, 2678e34 and bd992c9 |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000) | 128,766 synthesized, 118,136 after routing without buffers and ties | `route-5`, 2d49ea2 |
| outline | 2:1 die at 56%, die_area_um2 42,500 to 43,160 | die 293.76 x 146.88 um, 2.000:1, 43,147.5 um2, 55.9% | `route-5`, 2d49ea2 |
| core clock, setup at SS | slack at least 0 | +8.2 ps (func) | `route-5`, 2d49ea2 |
| hold at FF | at least 0 | +6.6 ps (func and shift) | `route-5`, 2d49ea2 |
| scan shift at 200 MHz | slack at least 0 | met at SS, TT and FF | `route-5`, 2d49ea2 |
| insertion delay at SS | 350 +- 25 ps on both clocks | clk 353.7 ps, lite_clk 348.8 ps (BUFx2 at the pin) | `route-5`, 2d49ea2 |
| skew | at most 80 ps | clk 76.3 ps at SS, 67.0 ps at FF | `route-5`, 2d49ea2 |
| port registers against the mean insertion | at most 5% of the period (47.1 ps) | 51.4 ps at SS (68 of 1,651), 47.7 ps at TT (6) | `route-5`, 2d49ea2 |
| clock slew at TT | at most 60 ps | met on every clock pin | `route-5`, 2d49ea2 |
| signal slew | at most the Liberty's 320 ps | met at SS, TT and FF | `route-5`, 2d49ea2 |
| SLVT share | at most 28% of cells | 24.4% | `route-5`, 2d49ea2 |
| static IR drop | 2% per rail | VDD 0.81%, VSS 0.84% at 77.1 mW | `route-5`, 2d49ea2 |
| routing, DRC, LVS | clean on M2 to M7 | 0 router violations, 0 opens and shorts, DRC and LVS pass | `route-5`, 2d49ea2 |
| Liberty views against the layout | within 10 ps on every port | within 1.8 ps at two boundary conditions, SS, TT and FF | `route-5`, 2d49ea2 |
| abutted column, two and four instances | no violation at SS and FF | sync pins paired and unobstructed, M7 straps in line; setup +513.5 ps (SS), hold +71.8 ps (FF) on every hop | `route-5`, 2d49ea2 |
| scan chains, four-state run | every chain shifts, no unknown control output | both pass, and their damaged inputs fail | `route-5`, 2d49ea2 |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## RTL freeze

RTL freeze was declared again on commit c830f15, after the solver and sequencer timing change (F5 in
`doc/design_review.rst`). Every change since the first freeze (ca91694) has its reason there (F1 to F5). The outline
stays as frozen: die 293.76 x 146.88 um, die_area_um2 = 43,147.5 (`doc/spec/floorplan.rst`). The changes since
`route-4` are in the bench (the stream is judged from the first reset on) and in the flow (register arrays mapped to
flops in synthesis, tie cells for constant nets after global placement, the ECO route in a session of its own, late
register leaves moved up a level), and none touches the RTL.

## What is closed and what is open

Closed: the specification with its reviews (A1 to A5, B1 to B8), the bit-exact model and its alignment cases, the RTL
with unit benches and the top-level bench, coverage and mutants, the gate-level bench, the proof of the final netlist
against the RTL, constraints for both modes, the fixed 2:1 outline, timing in every mode and corner, slew, IR drop,
routing, DRC and LVS, content stamps for every stage, Liberty views with insertion arcs, and `doc/integration.rst`.
In `route-5` the ECO stage found nothing to repair on the extracted design (`runs/route-5.rst`).

Open, with its figure in `signoff/pending`:

- Port skew: in `route-5` the capture registers of the front end in the south-west reach 405.1 ps at SS against a
  port-register mean of 353.7 ps, 51.4 ps apart where 47.1 ps is allowed. Their leaves hung on branch buffers that the
  tree builder placed north of the capture SRAMs. The clock-tree hook now moves late register leaves up a level of
  the tree (commit 612ac71). In `route-6`, built from `route-5`'s placement with that hook, `clocks` passes 16 of 16.
- Setup at SS in `route-6`: the earlier-clocked capture registers miss by 6.8 ps on 14 paths from `s_ref_tvalid`
  (routed database without the ECO, `runs/route-6.rst`).
- ECO stage: with Vt swaps alone (no route) it met setup (+6.9 ps) but left hold at FF at -8.2 ps by its own
  extraction. The route of changed nets, now in a session of its own, reported 1.37 million violations at 30% of
  its first pass and 42.8 GB, and was stopped. This is the fourth ECO route that did not finish.

Also open:

- The design is about 2.5 times the planned cell count (W4). No capture within the stated operating conditions
  diverges, so DIVERGED is tested only on a collapsing observation.

CI (`bash .ci/run`) passed in 13.4 min on commit fa5ce72 on an idle machine (`runs/ci-trial.rst`, ci-trial-7).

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
