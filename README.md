# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_routed.png" width="480" alt="routed orxeq">

<img src="runs/orxeq_units.png" width="480" alt="placed orxeq by unit">

The first picture is the routed design of run `route-1` (previous RTL and outline); the second is the placement of run `route-3` (split-solve RTL on the frozen die) after global route, each unit in its own colour (capture SRAMs along the south edge in the west half, the
correlation and system SRAMs in the north-east corner, standard cells elsewhere).

**Status: not signed off.** The last complete `signoff` runs (`signoff-1`, `signoff-2`, commit 6528f08) were made on
the layout of run `route-1`, which has the previous RTL and the previous outline. Since then the alignment has been
rebuilt as split alignment and filter solves over a valid window (specification, model, RTL and bench), the AXI4-Lite
and stream handshakes leave registers, the die is fixed at 2:1, and synthesis keeps the register encodings. The new RTL
has been taken to global route (`route-3`) but not yet routed or signed off. Every miss is listed with its figure in
`signoff/pending`. Figures below name the run and commit that gave them.

## Targets and measured results

| Target | Goal | Measured | Run, commit |
| --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 on the split-solve RTL | `bench-5`, 93697a0 |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,572 | `bench-5`, 93697a0 |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | `bench-5`, 93697a0 |
| coverage | 90% of lines and of branches | 99.3% and 97.3% | 797cb4f |
| mutants | 85% of all, 70% in control | 29 of 30, and 19 of 20 | 93697a0 |
| alignment cases of the model | converged within three refinements, delay within 1/64, frequency within 1e-5 | every judged case over 50 seeds, no DIVERGED | `align-model-1`, 2678e34 and bd992c9 |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000 synthesized) | 128,154 synthesized, 131,870 after global route | `route-3`, 797cb4f |
| outline | 2:1 die at 56%, die_area_um2 42,500 to 43,160 | die 293.76 x 146.88 um, 2.000:1, 43,147.5 um2, 55.4% | `floorplan-2`, c88dc9b |
| core clock, setup at SS (func) | slack at least 0 | -56.7 ps at global route (new solver and sequencer paths); +2.2 ps signed off on the previous RTL | `route-3`, 797cb4f; `signoff-2`, 6528f08 |
| hold at FF (func) | at least 0 | -2.1 ps on the previous layout; +15.0 ps flow margin at global route | `signoff-2`, 6528f08; `route-3`, 797cb4f |
| scan shift at 200 MHz | slack at least 0 | -430.9 ps on the previous RTL; outputs now leave registers, not yet timed | `signoff-2`, 6528f08 |
| insertion delay at SS | 350 ps on both clocks | clk 421.0, lite_clk 430.6 ps (placement estimate) | `route-3`, 797cb4f |
| skew | at most 80 ps | clk 104.8 ps at SS, 80.5 at FF on the previous layout | `checks-1`, 41f5ea4 |
| clock slew at TT | at most 60 ps | 128.3 ps on 63 clock pins | `signoff-2`, 6528f08 |
| SLVT share | at most 28% of cells | 26.2% (placed) | `floorplan-2`, c88dc9b |
| static IR drop | 2% per rail | 0.95% (6.7 mV) at 76.2 mW | `signoff-2`, 6528f08 |
| routing, DRC, LVS | clean on M2 to M7 | 0 router and DRC violations, LVS passes | `signoff-2`, 6528f08 |
| Liberty views against the layout | within 10 ps on every port | within 1.6 ps at two boundary conditions, SS, TT and FF | `handoff-1`, 4716107 (route-1 layout) |
| abutted column, two and four instances | no violation at SS and FF | setup +507.7 / +701.3 ps, hold +186.7 / +84.4 ps | `handoff-1`, 4716107 |
| scan chains, four-state run | every chain shifts, no unknown control output | pass (route-1); four-state run passes on the new RTL | `checks-1`, 41f5ea4; 797cb4f |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## RTL freeze

RTL freeze was declared on commit ca91694. Every change since has its reason in `doc/design_review.rst` (changes
after freeze, F1 to F4). The outline stays as frozen: die 293.76 x 146.88 um, die_area_um2 = 43,147.5
(`doc/spec/floorplan.rst`). RTL freeze is not declared again yet, because the setup miss of `route-3` needs one more
change to the solver and sequencer.

## What is closed and what is open

Closed: the specification with its reviews (A1 to A5, B1 to B8), the bit-exact model and its alignment cases, the
split-solve RTL with unit benches and the top-level bench, coverage and mutants, constraints for both modes, the flow
with fixed outline, content stamps for every stage, scan-out buffers, an ECO stage that repairs by default, Liberty
views with insertion arcs checked at two boundary conditions, the column check for two and four instances, and
`doc/integration.rst`.

Open, each with its figure in `signoff/pending`:

- Setup at SS misses by 56.7 ps at global route of `route-3` in the solver's operand decode, and the sequencer uses
  the solver's new flag in the cycle it is registered. A fix in the RTL exists in the working files but has not passed
  coverage, mutants or a layout run, so it has not landed.
- The clock trees insert 421 and 430 ps against 350, skew and clock slew at TT are as on the previous layout, and
  about 194 ps of clk's insertion lies between the pin and the root.
- The ECO stage's detailed route needs the memory of the full route and has not completed (`runs/eco-2.rst`).
- The fixes for hold at FF, slew at FF, the scan-out buffers and the shift-mode outputs are in but no sign-off run has
  shown them.
- `make signoff` has not yet run as one command from a clean checkout.
- The design is about 2.5 times the planned cell count (W4). No capture within the stated operating conditions
  diverges, so DIVERGED is tested only on a collapsing observation.
- CI passed in 26.5 minutes with other runs beside it (`runs/ci-trial.rst`), against an aim of 20.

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
