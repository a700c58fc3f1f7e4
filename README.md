# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_routed_route11.png" width="480" alt="routed orxeq, main line before its ECO">

<img src="runs/orxeq_units.png" width="480" alt="placed orxeq by unit">

The first picture is the routed design of run `route-11` (commit 42ca448, before its failed ECO round), drawn by
`flow/save_layout.py`. The routed layouts of `route-10` (the release 1.1 candidate of caddc03) and of `route-9`
(release 1.0) are `runs/orxeq_routed.png` and `runs/orxeq_routed_1_0.png`. The second is
1.0's layout with each unit in its own colour (capture SRAMs along the south edge in the west half, the correlation
and system SRAMs in the north-east corner, standard cells elsewhere). `runs/orxeq_placed.png` is 1.1's placement with
its clock tree (`cts-4c`).

**Status.** Release 1.0 is signed off: run `route-9`, one `make signoff NUM_CORES=10` from a clean worktree of
commit da32f4b with an empty build folder, ends in SIGNOFF PASS with 28 groups passed and nothing pending, and
`signoff run --release` on the same build passes 29 (`runs/route-9.rst`). Synthesis merges the sign copies
`freq_step[23..31]` of `u_solver` into one flop, so eight are listed under `[[retimed]]`, and the nine `pass_freq` bits
behind them and 103 other compare points of the `rtl` check rest on its 64 random runs (`runs/rtl-trial-4.rst`).

The main line holds release 1.1, which is **not signed off**. It lowers the standard-cell power of the workload run
at the same outline, pins, clocks and function: clock gates on the register banks of the sequencer, capture, dump,
filter_sum and residual, and lane-output buses taken only on their valid qualifiers. Its clean rebuild `route-10`
(one `make signoff` from a clean clone of caddc03, `runs/route-10.rst`) meets the power goal in sign-off (37.65 mW
against 39.9 mW, 1.0 drew 44.35 mW) and passes 27 groups, but ends in SIGNOFF FAIL on four port items (one output
setup path by 0.3 ps, one input hold path by 1.1 ps in both modes, and one port register 50.0 ps from the mean
against 47.1 ps). Its views also fail the comparison with 1.0's (`check-views`, 7 of 33 items).

Since caddc03 the RTL has changed, so `route-10` no longer describes the main line. The sequencer now keeps the
timestamp and frame of its own job, loads its results only at the edge that raises DONE, holds every event for two
`clk` cycles through a reset, and rounds the peak search's correlation parts half to even, and the reciprocal
rounds its normalization the same way (`runs/sequencer-1.rst`). The hand-off SDC files are now written from the
routed block and read without the project's scripts. The flow gives the `lite_clk` crossings the hold margin of
1.0's window, its ECO check passes at 10 ps instead of 0, and the tree hook splits a tree net whose stage is too
slow (`runs/cts-5.rst`). The first two layouts of the mended RTL stopped at `check-cts` on `clk` skew (84.9 and
104.9 ps at SS). With the split, the tree of the same placement is GO (60.5 ps), and `route-11` routed it clean, but
its ECO round stopped on a router error and it reached no sign-off (`runs/route-11.rst`). No layout of the main line
is signed off. Figures below name the run and commit that gave them.

## Targets and measured results

| Target | Goal | Release 1.0 | Run, commit | Release 1.1 candidate |
| --- | --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 | `route-9`, da32f4b | 12 of 12 (6bc3a91, and 1f2d3c7 with the mends) |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,575 | `route-9`, da32f4b | 48,575 (6bc3a91, and 1f2d3c7) |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | `route-9`, da32f4b | 2,046 (6bc3a91, and 1f2d3c7) |
| stop rule of a job | delay update below 1/1024 sample, at most three refinements | a refinement ends the job when the delay step is below 1/1024 sample, the frequency word before limiting is below 2^16 and the h1 and delay pivots pass, or at the third refinement, so a job with a small delay step and a large frequency step refines once more. On the delay step alone, a job with the right delay and a 1e-3 rad/sample offset ended after one refinement at -27.2 dB against a floor of -44.7 dB (`offset_2`) | `align-model-1`, 2678e34 and bd992c9 | the same rule |
| coverage | 90% of lines and of branches | 99.4% and 97.2% | `route-9`, RTL of c830f15 | 99.4% and 97.2% (6bc3a91); 99.3% and 97.0% with the mends (294ea9b, `ci17`) |
| mutants | 85% of all, 70% in control | 29 of 30, and 19 of 20 | `route-9`, RTL of c830f15 | 29 of 30, and 18 of 20 (6bc3a91, and 294ea9b in `ci17`) |
| gate-level bench on the final netlist | every run passes | 24 of 24 | `route-9`, da32f4b | 24 of 24 (`route-10`, caddc03) |
| final netlist against the RTL (`rtl`) | proved | 7 of 7 items pass; 12,037 of 12,149 registers proved, 112 of 37,168 points rest on 64 random runs with 0 differences | `route-9`, da32f4b | 7 of 7 items pass (`route-10`) |
| alignment cases of the model | converged within three refinements, delay within 1/64, frequency within 1e-5 | every judged case over 50 seeds, no DIVERGED | `align-model-1`, 2678e34 and bd992c9 | not yet run |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000) | 128,766 synthesized, 118,136 after routing without buffers and ties | `route-9`, da32f4b | 124,013 synthesized, 113,864 after routing without buffers and ties (`route-10`) |
| outline | 2:1 die at 56%, die_area_um2 42,500 to 43,160 | die 293.76 x 146.88 um, 2.000:1, 43,147.5 um2, 55.9% at floorplan | `route-9`, da32f4b | the same die, 54.85% at floorplan on caddc03 (`route-10`), 55.06% on 42ca448 (`ci16`) |
| core clock, setup at SS | slack at least 0 | +3.1 ps (func) | `route-9`, da32f4b | -0.3 ps on one output port path, met elsewhere (`route-10`) |
| hold at FF | at least 0 | +2.5 ps (func and shift) | `route-9`, da32f4b | -1.1 ps on one input port path in func and shift, met elsewhere (`route-10`) |
| scan shift at 200 MHz | slack at least 0 | met at SS, TT and FF | `route-9`, da32f4b | met at SS, TT and FF apart from that input (`route-10`) |
| insertion delay at SS | 350 +- 25 ps on both clocks | clk 352.3 ps, lite_clk 349.2 ps (BUFx2 at the pin) | `route-9`, da32f4b | clk 353.2 ps, lite_clk 348.1 ps (`route-10`) |
| skew | at most 80 ps | clk 39.0 ps at SS, 34.9 ps at FF | `route-9`, da32f4b | clk 73.0 ps at SS, 73.3 ps at FF (`route-10`) |
| port registers against the mean insertion | at most 5% of the period (47.1 ps) | 18.7 ps | `route-9`, da32f4b | 51.6 ps, `u_output/out_pop` over the limit (`route-10`) |
| clock slew at TT | at most 60 ps | 47.0 ps worst | `route-9`, da32f4b | 56.3 ps worst (`route-10`) |
| signal slew | at most the Liberty's 320 ps | met at SS, TT and FF | `route-9`, da32f4b | met at SS, TT and FF (`route-10`) |
| SLVT share | at most 28% of cells | 24.3% | `route-9`, da32f4b | 24.4% (`route-10`) |
| static IR drop | 2% per rail | VDD 0.81%, VSS 0.84% at 77.2 mW | `route-9`, da32f4b | 0.90% at 70.5 mW (`route-10`) |
| routing, DRC, LVS | clean on M2 to M7 | 0 router violations, 0 opens and shorts, DRC and LVS pass | `route-9`, da32f4b | 0 router violations, DRC and LVS pass (`route-10`) |
| Liberty views against the layout | within 10 ps on every port | within 1.5 ps at two boundary conditions, SS, TT and FF | `route-9`, da32f4b | within 1.5 ps at SS, TT and FF (`route-10`); against 1.0's views, 7 of 33 items of `check-views` fail (arcs and the FF `lite_clk` window) |
| abutted column, two and four instances | no violation at SS and FF | sync pins paired and unobstructed, M7 straps in line; setup +514.6 ps (SS), hold +73.8 ps (FF) on every hop | `route-9`, da32f4b | setup +378.4 ps (SS), hold +100.7 ps (FF) on every hop (`route-10`) |
| scan chains, four-state run | every chain shifts, no unknown control output | both pass, and their damaged inputs fail | `route-9`, da32f4b | both pass; chains 1,695 x 6, 1,696 and 168 (`route-10`) |
| standard-cell power of the workload, `power_mw - macro_power_mw` | at most 39.9 mW (1.1) | 44.35 mW (TT) | `route-9`, da32f4b | 37.65 mW (TT), goal passes (`route-10`) |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## RTL freeze

Release 1.1 is a new RTL freeze on commit 6bc3a91: the clock gates and qualified buses (F6 to F10 in
`doc/design_review.rst`), reviewed against the requirements (Q1 to Q5 there). After it the sequencer's mends for Q1,
Q2 and B7 (F11, commit ac485bf) and the reciprocal's rounded normalization (F12, commit 1e18c37) changed the RTL. Release 1.0 froze on commit c830f15
(F1 to F5). The outline stays as frozen: die 293.76 x 146.88 um, die_area_um2 = 43,147.5 (`doc/spec/floorplan.rst`).

## What is closed and what is open

Closed for release 1.0, all from `route-9`: the specification with its reviews, the bit-exact model and its alignment
cases, the RTL with unit benches and the top-level bench, coverage and mutants, the gate-level bench, the `rtl` and
`equiv` proofs, constraints for both modes, the fixed 2:1 outline, timing in every mode and corner, port skew, clock
skew and slew, signal slew, IR drop, routing, DRC and LVS, Liberty views with insertion arcs, the abutted column, the
hand-off views and `doc/integration.rst`. Its notes are in `doc/release_notes.rst`.

Closed for release 1.1:

- the savings table of 1.0 by unit and class before any RTL change, with the plan (`runs/power-1.rst`,
  `scripts/power_table.py`), and the review of the plan (P1 to P5) and of the specification change (Q1 to Q5);
- the RTL: 36 new clock gates, one per bank with no hold multiplexer behind it, and the qualified lane-output buses;
  the locked bench passes bit for bit (48,575 and 2,046 cycles), coverage is 99.4% and 97.2%, mutants 29 of 30 and
  18 of 20, and the four-state run passes;
- benches of their own: every gated bank holds while closed and every qualified bus is quiet when unused, each failing
  on a damaged copy (`make unit-gating`, in CI); the reciprocal's carry-save mutant of an earlier draw is caught
  (`make unit-reciprocal`);
- the drop-in checks: release 1.0's views and a DEF of its die, pins and SRAM macros in `release/1.0/`, sign-off's
  `[frozen]` check against that DEF (4 of 4 on `route-9`, failing on a moved pin), and `check-frozen` and
  `check-views` with their damaged inputs;
- the flow: gates placed at their banks and fed from the register tree with no limit on their number, and the go or
  no-go check after the tree (`check-cts`), which `make signoff` obeys. Its clock power item reads the tree with the
  workload's activity (`make cts-activity`); the 1.1 tree passes every item (`cts-4c`, and again in `route-10`);
- the power goal: sign-off's `goals` check passes on `route-10` with 37.65 mW of standard-cell power against 39.9 mW,
  with the measured saving of each measure in `runs/power-1.rst`;
- sign-off's `[frozen]` check on a 1.1 layout: 4 of 4 on `route-10`;
- the sequencer mends for Q1, Q2 and B7 in `doc/design_review.rst`, each with cases at the block's ports that fail
  on the sequencer before the mend (`make unit-sequencer` and `make unit-sequencer-before`, both in CI), and the
  reciprocal's rounded normalization with ties and carries in its unit bench (`runs/sequencer-1.rst`);
- the documents: when a pair is full and freed, when the job starts, the latest DONE, the STATUS bits' edges, the
  unknown result registers before the first job, and which values the rounding rule covers;
- hand-off SDC files that another timer can read: `flow/handoff_sdc.tcl` writes each mode's constraints from the
  routed block with clocks propagated and every budget a number against a named register pin, and
  `flow/handoff_sdc_read.tcl` reads them back in a fresh session and fails on any message (tried on a placed tree;
  a copy naming a missing port fails).

Open for release 1.1:

- No layout of the main line's RTL (42ca448) has been signed off. `rel12` and `rel13`, two `make signoff` runs of the
  mended RTL from empty build folders, stopped at `check-cts` on `clk` skew. The tree of `rel13`'s placement with
  the trunk split is GO (`runs/cts-5.rst`). `route-11`, a `make signoff` of 42ca448 on that placement, routed with 0
  global-route overflow and 0 router violations, and its first ECO check read +3.0 ps of setup at SS and -2.1 ps of
  hold at FF, but the ECO route stopped on DRT-1231 (a flop's scan enable pin left without an access point), so the
  ECO stage failed (`runs/route-11.rst`). Its sign-off was not reached in this record. Until a layout passes, the
  hand-off SDC files have been read back only on a placed tree.
- `route-10`, the clean rebuild of caddc03, ended in SIGNOFF FAIL on the `slack` and `clocks` groups
  (`runs/route-10.rst`): an output setup path by 0.3 ps at SS, an input hold path by 1.1 ps at FF in both modes,
  and the port register `u_output/out_pop` 50.0 ps after the mean clock arrival against 47.1 ps. The flow's ECO
  check read +6.6 ps and +6.2 ps there, so its floors are now 10 ps. In `rel13`'s tree `out_pop` hung on the slow
  net that the trunk split now divides; in `route-10`'s tree this was not traced. Whether these mend the misses is known only from a routed run. They stay listed in
  `signoff/pending`.
- `check-views` failed 7 of 33 items on `route-10`'s views. The `lite_clk` window of the FF view (14.2 ps early to
  34.3 ps late) did not contain 1.0's (24.2 ps early to 32.0 ps late), because the configuration copies behind the
  new gates had 14.1 ps of hold at FF; repair now gives the crossings 1.0's window as margin. The arc values differed
  by more than 10 ps at every corner, among them the `clk` tree arcs (latest sink 399.5 against 364.5 ps at SS),
  `m_out_tdata` and, by up to 400 ps at the largest load, `s_lite_rdata`. Which arcs can come back is not yet sorted.
  On `route-11`'s unrepaired views the FF window (48.6 ps early to 54.7 ps late) contains 1.0's, but the mean
  `lite_clk` insertion is 8.9, 7.4 and 6.6 ps under 1.0's at SS, TT and FF against 5 ps; `check-views` was not run.
- Sign-off with `--record`, `signoff run --release`, the release notes of 1.1 and the updated integration notes
  wait for a signed-off layout. Until then 1.1 is not released, and `doc/release_notes.rst` and the figures of
  `doc/integration.rst` describe 1.0.
- Vt recovery by slack (M7 in `runs/power-1.rst`) is not in the flow. It was tried on `route-9`'s routed database and
  did not finish in 25 minutes (`runs/vt-1.rst`). The goal is met without it.
- `route-10`'s tree had 73 ps of `clk` skew against 1.0's 39 ps, and about 60% more hold buffers, in front of the
  gated banks (`runs/cts-4.rst`). The split tree of `cts-5` reads 60.5 ps at SS before routing.
- Mutant 106 of the sequencer survives and is argued unobservable in `doc/test_plan.rst`, not proved.

CI (`bash .ci/run`) passed on clean clones of commits 0014348 (13.1 min, `ci12`), 08e4de4 (`ci13`), 6b16bd1
(12.7 min, `ci14`), a73fa36 (9.9 min, `ci15`) and 294ea9b (21.6 min beside a layout run, `ci17`), see
`runs/runs.csv`. It failed on 42ca448 (`ci16`), whose pending list still held the starting utilization.

Open from 1.0, not failing any check: the design is about 2.5 times the planned cell count (W4) and `rtl` rests 112
points on random runs.

## Releases

Only the main branch is kept, so a release is named by its commit.

| Release | Commit | Layout run | What it is |
| --- | --- | --- | --- |
| 1.0 | cbea12c | `route-9` (RTL and flow of da32f4b) | first release, signed off |
| 1.1 | not yet released | candidate `route-10` (caddc03), SIGNOFF FAIL on four port items; the main line after the sequencer mends (42ca448) not yet routed | standard-cell power down 10% at the same outline, pins, clocks and function |

Release 1.0 is rebuilt from a checkout of its commit: `git checkout cbea12c`, link `build/` to an empty folder, and
run `make signoff NUM_CORES=10` (about 3 h 20 min). A second such rebuild of cbea12c gave a `6_final.def` identical to
`route-9`'s. Commits after da32f4b up to cbea12c change only `runs/`, the README and `doc/`. The views of 1.0 that the
chip integrated are kept in `release/1.0/`, so a 1.1 build can be compared with them without that rebuild.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the gating and sequencer benches, and the flow through global placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | one `signoff` group each |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, under `build/orfs`; `final` streams the GDS; `make flow-status` shows which stages are current |
| `make signoff` | the whole flow from a clean checkout (placement at 4 threads, tree at 8, routing at 10, so that it repeats exactly), the hand-off views, `signoff run` on every check, and the project's own checks with their damaged inputs; it takes hours |
| `make views` | the Liberty views of SS, TT and FF in `build/views`, one session a corner |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty views and pin order in `build/handoff`, and each mode's SDC written from the routed block and read back in a fresh session |
| `make check-floorplan`, `check-final` | floorplan, SLVT, pin and scan targets on the placed or routed database |
| `make cts-activity`, `make check-cts` | the workload activity of the tree database, then the go or no-go of the clock tree against release 1.0's before routing (SS, TT and FF); `make signoff` stops on a NO-GO; `check-cts-bad` must give NO-GO |
| `make check-clock-tree`, `check-liberty`, `check-abutted`, `check-scan`, `check-xcheck` | the project's own post-layout checks; each has a `-bad` target that must fail |
| `make frozen-def` | the DEF of the die, rows, pins and SRAM macros of `FINAL_ODB`, in `build/frozen` or at `DEF_OUT` |
| `make check-frozen` | die, core, ports, pins, supply straps and pin order of the routed database against `release/1.0/orxeq_frozen.def` |
| `make check-frozen-bad` | the same check on a copy of that DEF with one pin moved, which must fail |
| `make check-views` | the views in `build/views` (or `VIEWS=...`) against release 1.0's: mean insertion, `lite_clk` window and every arc |
| `make check-views-bad` | the same check on damaged copies of 1.0's views (an arc, an insertion, a missing file), each of which must fail |
| `make unit-gating` | the benches of the gated banks and qualified buses, with their damaged copies; part of `make ci` |
| `make unit-sequencer` | the sequencer cases at the block's ports: job stamps, core resets at the end of a job, and a weak capture; part of `make ci` |
| `make unit-sequencer-before` | the same cases on a copy of the sequencer with its mends taken out, each of which must fail; part of `make ci` |
| `make unit-reciprocal` | the reciprocal over every normalized input, and its carry-save mutant, which must fail |
| `python3 scripts/power_table.py A.tsv [B.tsv]` | power by unit and class from sign-off's `power/instances.tsv`, or from `flow/power_placed.tcl` before routing |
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
