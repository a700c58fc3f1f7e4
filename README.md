# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_placed.png" width="480" alt="placed orxeq">

The picture is the placed design of run `place-1` (SRAMs along the south edge in the west half and in the north-east
corner, standard cells elsewhere).

**Status: not signed off.** The RTL passes its testbench, the flow runs through detailed placement, and placed timing
at SS still misses its goal. Clock trees, routing, GDS and the full sign-off run are not done yet.

## Targets and measured results

| Target | Goal | Measured | Run, commit |
| --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 pass | `signoff run --only lock,design,bench`, commit 1beab9c |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,718 | bench run `test=workload`, commit 1beab9c |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | bench run `test=workload`, commit 1beab9c |
| mutants | 26 of 30, and 14 of 20 in control | not measured yet | |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000 synthesized) | 144,168 | `synth-1`, working tree before da709ea |
| outline, starting utilization | 2:1 rectangle at 56% | 300.24 x 152.28 um die, 55.96% | `place-1` |
| placed WNS at SS, func mode | no worse than -47 ps | -223.7 ps | `place-1`, netlist of `synth-1` |
| SLVT share | at most 28% of cells | 24.3% | `place-1` |
| core clock, register clock | 941.18 ps, 1,882.36 ps | constrained, not yet closed | |
| insertion delay, skew | 350 ps, 80 ps | clock trees not built | |
| static IR drop | 2% per rail | not analysed | |
| sync pins | equal x and layer, south and north | placed on M5 at equal x | `make check-floorplan`, `place-1` |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## What is closed and what is open

Closed: the specification and the review table, the bit-exact model and its stimulus, the full-size RTL at three
lanes, the top-level testbench (12 runs, all passing), constraints for both modes, and the flow through detailed
placement with our own sizing, macro, pin, power-grid and scan hooks.

Open:

- Placed timing at SS misses -47 ps. The runs after the front end and solver were restructured for timing are listed in
  `runs/runs.csv` as they complete.
- The design is about three times the planned 50,000 cells. The Farrow interpolators, the solver's multiply-add unit and
  the lanes are the largest parts (`runs/synth-1.rst`).
- With oversampled signals the delay-derivative column is almost a combination of the three direct-tap columns, so the
  delay estimate is weakly determined and several stimulus cases end as not converged or diverged in the model
  (`doc/design_review.rst`, finding W1).
- Clock trees, routing, ECO, GDS, the full sign-off run, the Liberty models and the project's own post-layout scripts
  (insertion and skew, sync pins, abutted timing, four-state run, scan shift simulation) are not done.
- Coverage is not yet measured. Mutants are measured in CI from this landing on.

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
