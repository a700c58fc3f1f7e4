# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_placed.png" width="480" alt="placed orxeq">

The picture is the placed design of run `place-2` (capture SRAMs along the south edge in the west half, the
correlation and system SRAMs in the north-east corner, standard cells elsewhere).

**Status: not signed off.** The RTL passes its testbench bit for bit, and the placed design meets setup at SS in
functional mode with ideal clocks. Clock trees, routing, GDS and the full sign-off run are not done yet. Figures below
come from commit a7378ab (RTL and flow) and d1ec771 (testbench), as each row says.

## Targets and measured results

| Target | Goal | Measured | Run, commit |
| --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 pass | `signoff run --only lock,design,bench,mutants`, commit d1ec771 |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,724 | bench run `test=workload`, commit d1ec771 |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | bench run `test=workload`, commit d1ec771 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 (96.7%), and 16 of 20 in control (80%) | `signoff run --only mutants`, commit d1ec771 |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000 synthesized) | 128,250 synthesized, 122,531 placed | `place-2`, commit a7378ab |
| outline, starting utilization | 2:1 rectangle at 56% | 291.60 x 147.96 um die, 55.56% | `place-2` |
| placed setup at SS, func mode, ideal clocks | WNS no worse than -47 ps | WNS 0, worst slack +1.06 ps, TNS 0 | `place-2`, `make timing-placed` |
| placed hold at SS, before the tree | repaired after the tree | -4.7 ps | `place-2` |
| SLVT share | at most 28% of cells | 25.2% | `place-2`, `make check-floorplan` |
| floorplan and scan targets | as in `doc/spec/floorplan.rst` | every item passes, 8 chains | `place-2`, `make check-floorplan` |
| sync pins | equal x and layer, south and north | 40 pairs on M5 at equal x | `place-2`, `make check-floorplan` |
| constraints before routing | `signoff run --early` | lock, placement, sdc, constrained, exceptions pass | `ci-trial-2`, commit 9df8966 |
| core clock, register clock | 941.18 ps, 1,882.36 ps | met at placement with ideal clocks | `place-2` |
| insertion delay, skew | 350 ps, 80 ps | clock trees not built | |
| static IR drop | 2% per rail | not analysed | |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## What is closed and what is open

Closed: the specification and the review table, the bit-exact model and its stimulus, the full-size RTL at three
lanes (chosen from the first synthesis, `runs/synth-1.rst`), the top-level testbench (12 runs, all passing, mutants in
CI), constraints for both modes, and the flow through detailed placement with our own sizing, macro, pin, power-grid
and scan hooks, meeting setup at SS in functional mode.

Open:

- The design is about two and a half times the planned 50,000 cells. The Farrow interpolators, the solver's
  multiply-add unit and the lanes are the largest parts (`runs/synth-1.rst`).
- Two surviving mutants have no test yet: one in the reciprocal's multiplier and one in the solver's read-after-write
  hold (`doc/test_plan.rst`, Mutants).
- With oversampled signals the delay-derivative column is almost a combination of the three direct-tap columns, so the
  delay estimate is weakly determined and several stimulus cases end as not converged or diverged in the model
  (`doc/design_review.rst`, finding W1).
- Clock trees, routing, ECO, GDS, the full sign-off run, the Liberty models and the project's own post-layout scripts
  (insertion and skew, sync pins, abutted timing, four-state run, scan shift simulation) are not done.
- Coverage is not yet measured.
- CI takes about 35 minutes against an aim of 20, mostly synthesis and global placement (`runs/ci-trial.rst`).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator and Python 3 with NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: `signoff` on lock, design, bench and mutants, and the flow through global placement with its checks and `signoff run --early` |
| `make bench` | `signoff run signoff/orxeq.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/orfs` |
| `make timing-placed` | placed timing report at SS |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `python3 model/stimulus.py` | regenerates the test vectors in `tests/cases/` |

`build/` may be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the plain-write SRAM models |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the stimulus generator |
| `tests/cases/` | generated vectors, and inputs of the project's own checks |
| `tests/unit/` | unit benches |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, test plan |
| `runs/` | table of runs and a record of each run that decided something |
