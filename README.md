# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_routed.png" width="480" alt="routed orxeq">

<img src="runs/orxeq_units.png" width="480" alt="placed orxeq by unit">

The first picture is the routed design of run `route-9` (commit da32f4b, whose `6_final.def` is identical to
`route-8`'s, from which the pictures were drawn); the second is the same layout with each unit in its own colour
(capture SRAMs along the south edge in the west half, the correlation and system SRAMs in the north-east corner,
standard cells elsewhere).

**Status: signed off.** Run `route-9` is one `make signoff NUM_CORES=10` (about 2 h 58 min) from a clean worktree of
commit da32f4b with an empty build folder: synthesis to GDS, the ECO stage, the hand-off views,
`signoff run --record` and the project's own checks (`runs/route-9.rst`). Its `signoff run` ends in SIGNOFF PASS
with 28 groups passed and nothing pending, and `signoff run --release` on the same build passes 29. Every project
check passes, and every damaged input fails. Synthesis merges the sign copies `freq_step[23..31]` of `u_solver` into
the one flop `freq_step[30]`, so the other eight are listed under `[[retimed]]` in `signoff/orxeq.toml`. The nine
`pass_freq` bits behind them, and 103 other compare points that the `rtl` check left undecided, rest on its 64 random
runs of 20,000 cycles instead of a proof (`runs/rtl-trial-4.rst`).
Figures below name the run and commit that gave them.

## Targets and measured results

| Target | Goal | Measured | Run, commit |
| --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 | `route-9`, da32f4b |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,575 | `route-9`, da32f4b |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | `route-9`, da32f4b |
| coverage | 90% of lines and of branches | 99.4% and 97.2% | `route-9`, RTL of c830f15 |
| mutants | 85% of all, 70% in control | 29 of 30, and 19 of 20 | `route-9`, RTL of c830f15 |
| gate-level bench on the final netlist | every run passes | 24 of 24 | `route-9`, da32f4b |
| final netlist against the RTL (`rtl`) | proved | 7 of 7 items pass; 12,037 of 12,149 registers proved, 112 of 37,168 points rest on 64 random runs with 0 differences | `route-9`, da32f4b |
| alignment cases of the model | converged within three refinements, delay within 1/64, frequency within 1e-5 | every judged case over 50 seeds, no DIVERGED | `align-model-1`, 2678e34 and bd992c9 |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000) | 128,766 synthesized, 118,136 after routing without buffers and ties | `route-9`, da32f4b |
| outline | 2:1 die at 56%, die_area_um2 42,500 to 43,160 | die 293.76 x 146.88 um, 2.000:1, 43,147.5 um2, 55.9% at floorplan | `route-9`, da32f4b |
| core clock, setup at SS | slack at least 0 | +3.1 ps (func) | `route-9`, da32f4b |
| hold at FF | at least 0 | +2.5 ps (func and shift) | `route-9`, da32f4b |
| scan shift at 200 MHz | slack at least 0 | met at SS, TT and FF | `route-9`, da32f4b |
| insertion delay at SS | 350 +- 25 ps on both clocks | clk 352.3 ps, lite_clk 349.2 ps (BUFx2 at the pin) | `route-9`, da32f4b |
| skew | at most 80 ps | clk 39.0 ps at SS, 34.9 ps at FF | `route-9`, da32f4b |
| port registers against the mean insertion | at most 5% of the period (47.1 ps) | 18.7 ps | `route-9`, da32f4b |
| clock slew at TT | at most 60 ps | 47.0 ps worst | `route-9`, da32f4b |
| signal slew | at most the Liberty's 320 ps | met at SS, TT and FF | `route-9`, da32f4b |
| SLVT share | at most 28% of cells | 24.3% | `route-9`, da32f4b |
| static IR drop | 2% per rail | VDD 0.81%, VSS 0.84% at 77.2 mW | `route-9`, da32f4b |
| routing, DRC, LVS | clean on M2 to M7 | 0 router violations, 0 opens and shorts, DRC and LVS pass | `route-9`, da32f4b |
| Liberty views against the layout | within 10 ps on every port | within 1.5 ps at two boundary conditions, SS, TT and FF | `route-9`, da32f4b |
| abutted column, two and four instances | no violation at SS and FF | sync pins paired and unobstructed, M7 straps in line; setup +514.6 ps (SS), hold +73.8 ps (FF) on every hop | `route-9`, da32f4b |
| scan chains, four-state run | every chain shifts, no unknown control output | both pass, and their damaged inputs fail | `route-9`, da32f4b |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## RTL freeze

RTL freeze was declared again on commit c830f15, after the solver and sequencer timing change (F5 in
`doc/design_review.rst`). Every change since the first freeze (ca91694) has its reason there (F1 to F5). The outline
stays as frozen: die 293.76 x 146.88 um, die_area_um2 = 43,147.5 (`doc/spec/floorplan.rst`). The changes since
`route-4` are in the bench (the stream is judged from the first reset on) and in the flow (register arrays mapped to
flops in synthesis, tie cells for constant nets after global placement, late register leaves moved up a level, port
buffers at their pins, and the ECO stage in rounds with extraction kept out of the sessions that write the database),
and none touches the RTL.

## What is closed and what is open

Closed: the specification with its reviews (A1 to A5, B1 to B8), the bit-exact model and its alignment cases, the RTL
with unit benches and the top-level bench, coverage and mutants, the gate-level bench, the `rtl` and `equiv` proofs,
constraints for both modes, the fixed 2:1 outline, timing in every mode and corner, port skew, clock skew and slew,
signal slew, IR drop, routing, DRC and LVS, content stamps for every stage, Liberty views with insertion arcs, the
abutted column, the hand-off views and `doc/integration.rst` (all from `route-9`). The ECO stage repairs and routes on
the routed database: on `route-6`'s database it met setup with Vt swaps, found and repaired the FF hold miss that
followed with 9 buffers, routed them with 0 violations, and sign-off then passed slack, clocks, electrical, routing,
DRC and LVS (`runs/eco-4.rst`). In `route-9` it found nothing to repair. `signoff/pending` is empty.
`signoff run --release` on the same build also ends in SIGNOFF PASS (29 passed, `runs/route-9.rst`). Its notes are in
`doc/release_notes.rst`.

Open, and not on the pending list because no check fails:

- The design is about 2.5 times the planned cell count (W4). No capture within the stated operating conditions
  diverges, so DIVERGED is tested only on a collapsing observation.
- `rtl` proves 12,037 of 12,149 registers. The rest, among them `pass_freq[23..31]` behind the merged sign flop,
  rest on 64 random runs of 20,000 cycles. Keeping the nine `freq_step` flops apart through synthesis was not tried.
- Hold at FF is +2.5 ps and setup at SS +3.1 ps in `route-9`: met, with little margin.

CI (`bash .ci/run`) passed in 13.4 min on commit fa5ce72 on an idle machine (`runs/ci-trial.rst`, ci-trial-7).

## Releases

Only the main branch is kept, so a release is named by its commit.

| Release | Commit | Layout run | What it is |
| --- | --- | --- | --- |
| 1.0 | cbea12c | `route-9` (RTL and flow of da32f4b) | first release, signed off |
| 1.1 | not yet released | | standard-cell power down 10% at the same outline, pins, clocks and function |

Release 1.0 is rebuilt from a checkout of its commit: `git checkout cbea12c`, link `build/` to an empty folder, and
run `make signoff NUM_CORES=10` (about 3 h 20 min). A second such rebuild of cbea12c gave a `6_final.def` identical to
`route-9`'s. Commits after da32f4b up to cbea12c change only `runs/`, the README and `doc/`. The views of 1.0 that the
chip integrated are kept in `release/1.0/`, so a 1.1 build can be compared with them without that rebuild.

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
| `make check-cts` | go or no-go of the clock tree against release 1.0's before routing (SS, TT and FF); `make signoff` stops on a NO-GO; `check-cts-bad` must give NO-GO |
| `make check-clock-tree`, `check-liberty`, `check-abutted`, `check-scan`, `check-xcheck` | the project's own post-layout checks; each has a `-bad` target that must fail |
| `make frozen-def` | the DEF of the die, rows, pins and SRAM macros of `FINAL_ODB`, in `build/frozen` or at `DEF_OUT` |
| `make check-frozen` | die, core, ports, pins, supply straps and pin order of the routed database against `release/1.0/orxeq_frozen.def` |
| `make check-frozen-bad` | the same check on a copy of that DEF with one pin moved, which must fail |
| `make check-views` | the views in `build/views` (or `VIEWS=...`) against release 1.0's: mean insertion, `lite_clk` window and every arc |
| `make check-views-bad` | the same check on damaged copies of 1.0's views (an arc, an insertion, a missing file), each of which must fail |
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
| `release/1.0/` | release 1.0's LEF, Liberty views and pin order from `route-9`, and the DEF of its die, pins and SRAM macros; generated, never edited |
