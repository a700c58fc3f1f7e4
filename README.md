# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_routed_rel16.png" width="480" alt="routed orxeq, main line, signed off">

<img src="runs/orxeq_units.png" width="480" alt="placed orxeq by unit">

The first picture is the routed design of run `rel16` (a clean rebuild of 4ba1fad, RTL of 42ca448), drawn by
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

The main line holds release 1.1, which is **signed off but not released**. It lowers the standard-cell power of the
workload run at the same outline, pins, clocks and function: clock gates on the register banks of the sequencer,
capture, dump, filter_sum and residual, and lane-output buses taken only on their valid qualifiers. Since its first
layout (`route-10`, caddc03) the sequencer keeps the timestamp and frame of its own job, loads its results only at
the edge that raises DONE, holds every event for two `clk` cycles through a reset, and rounds the peak search's
correlation parts half to even, and the reciprocal rounds its normalization the same way (`runs/sequencer-1.rst`).
The hand-off SDC files are written from the routed block and read without the project's scripts, and the shift file
times every register in OpenSTA, those behind the clock gates included.

Run `rel16` is a clean rebuild of commit 4ba1fad in a build folder that started empty. Its stages up to global route
ran as `rel15` on 1cd1279, whose inputs to them are the same (`runs/rel16.rst`). Its `signoff run` ends in **SIGNOFF
PASS** with 29 groups passed and the power goal met (38.01 mW against 39.9 mW; 1.0 drew 44.35 mW). Every own check
passes and every damaged input fails, except `check-views`: against 1.0's views the mean insertions and the FF
`lite_clk` window pass, but 6 of 33 items fail on arc values, so 1.1 is not yet a drop-in for 1.0 and is not
released.

Run `rel17` is one `make signoff` of commit ecfb6f2 in `rel16`'s build folder. The layout stages were current, since
ecfb6f2 changes none of their inputs, so it rebuilt the tree checks, the views, the hand-off with the new shift SDC,
the sign-off and the own checks on `rel16`'s layout (`runs/rel17.rst`). It ends in **SIGNOFF PASS** with 29 groups
passed and `rel16`'s figures, and every own check and damaged input gives the result of `rel16`, with the new
`check-handoff-sdc-bad` failing as it must. Commits after ecfb6f2 change only the README, `doc/`, `runs/` and the text
of the `check-views` row of `signoff/pending`. Figures below name the run and commit that gave them.

## Targets and measured results

| Target | Goal | Release 1.0 | Run, commit | Main line: `rel16` (clean rebuild of 4ba1fad), signed off again as `rel17` (ecfb6f2) |
| --- | --- | --- | --- | --- |
| function, bit-exact against the model | 12 bench runs pass | 12 of 12 | `route-9`, da32f4b | 12 of 12, and the 16 runs of `bench` |
| two iterations plus output (`bench_align_cycles`) | at most 50,000 cycles | 48,575 | `route-9`, da32f4b | 48,575 |
| output pass (`bench_output_cycles`) | at most 2,048 cycles | 2,046 | `route-9`, da32f4b | 2,046 |
| stop rule of a job | delay update below 1/1024 sample, at most three refinements | a refinement ends the job when the delay step is below 1/1024 sample, the frequency word before limiting is below 2^16 and the h1 and delay pivots pass, or at the third refinement, so a job with a small delay step and a large frequency step refines once more. On the delay step alone, a job with the right delay and a 1e-3 rad/sample offset ended after one refinement at -27.2 dB against a floor of -44.7 dB (`offset_2`) | `align-model-1`, 2678e34 and bd992c9 | the same rule |
| coverage | 90% of lines and of branches | 99.4% and 97.2% | `route-9`, RTL of c830f15 | 99.3% and 97.0% |
| mutants | 85% of all, 70% in control | 29 of 30, and 19 of 20 | `route-9`, RTL of c830f15 | 29 of 30, and 18 of 20; survivors 6, 106 and 110 |
| gate-level bench on the final netlist | every run passes | 24 of 24 | `route-9`, da32f4b | 24 of 24 |
| final netlist against the RTL (`rtl`) | proved | 7 of 7 items pass; 12,037 of 12,149 registers proved, 112 of 37,168 points rest on 64 random runs with 0 differences | `route-9`, da32f4b | 7 of 7 items pass; 12,202 of 12,210 registers proved, 8 of 37,351 points rest on 64 random runs with 0 differences |
| alignment cases of the model | converged within three refinements, delay within 1/64, frequency within 1e-5 | every judged case over 50 seeds, no DIVERGED | `align-model-1`, 2678e34 and bd992c9 | not yet run |
| cell count (`LANES` = 3) | about 50,000 (limit 150,000) | 128,766 synthesized, 118,136 after routing without buffers and ties | `route-9`, da32f4b | 124,637 synthesized, 114,454 logic cells after routing |
| outline | 2:1 die at 56%, die_area_um2 42,500 to 43,160 | die 293.76 x 146.88 um, 2.000:1, 43,147.5 um2, 55.9% at floorplan | `route-9`, da32f4b | the same die, 55.06% at floorplan on 42ca448 (`ci16`), 58.1% after routing |
| core clock, setup at SS | slack at least 0 | +3.1 ps (func) | `route-9`, da32f4b | +15.2 ps (func) |
| hold at FF | at least 0 | +2.5 ps (func and shift) | `route-9`, da32f4b | +14.3 ps (func and shift) |
| scan shift at 200 MHz | slack at least 0 | met at SS, TT and FF | `route-9`, da32f4b | met at SS, TT and FF |
| insertion delay at SS | 350 +- 25 ps on both clocks | clk 352.3 ps, lite_clk 349.2 ps (BUFx2 at the pin) | `route-9`, da32f4b | clk 350.8 ps, lite_clk 349.4 ps (after the pad trim) |
| skew | at most 80 ps | clk 39.0 ps at SS, 34.9 ps at FF | `route-9`, da32f4b | clk 68.2 ps at SS, 66.9 ps at FF |
| port registers against the mean insertion | at most 5% of the period (47.1 ps) | 18.7 ps | `route-9`, da32f4b | 34.9 ps |
| clock slew at TT | at most 60 ps | 47.0 ps worst | `route-9`, da32f4b | 46.6 ps worst |
| signal slew | at most the Liberty's 320 ps | met at SS, TT and FF | `route-9`, da32f4b | met at SS, TT and FF |
| SLVT share | at most 28% of cells | 24.3% | `route-9`, da32f4b | 24.3% |
| static IR drop | 2% per rail | VDD 0.81%, VSS 0.84% at 77.2 mW | `route-9`, da32f4b | VDD 0.84%, VSS 0.90% at 70.8 mW |
| routing, DRC, LVS | clean on M2 to M7 | 0 router violations, 0 opens and shorts, DRC and LVS pass | `route-9`, da32f4b | 0 router violations, 0 opens, DRC and LVS pass |
| Liberty views against the layout | within 10 ps on every port | within 1.5 ps at two boundary conditions, SS, TT and FF | `route-9`, da32f4b | within 1.6 ps at SS, TT and FF; against 1.0's views, the mean insertions and the FF `lite_clk` window pass, and 6 of 33 items of `check-views` fail on arc values |
| abutted column, two and four instances | no violation at SS and FF | sync pins paired and unobstructed, M7 straps in line; setup +514.6 ps (SS), hold +73.8 ps (FF) on every hop | `route-9`, da32f4b | setup +455.8 ps (SS), hold +92.7 ps (FF) on every hop |
| scan chains, four-state run | every chain shifts, no unknown control output | both pass, and their damaged inputs fail | `route-9`, da32f4b | both pass; chains 1,700 x 2, 1,701 x 5 and 168 |
| standard-cell power of the workload, `power_mw - macro_power_mw` | at most 39.9 mW (1.1) | 44.35 mW (TT) | `route-9`, da32f4b | 38.01 mW (TT), goal passes |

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
- the power goal: sign-off's `goals` check passes on `rel16` with 38.01 mW of standard-cell power against 39.9 mW,
  with the measured saving of each measure in `runs/power-1.rst`;
- sign-off's `[frozen]` check on a 1.1 layout: 4 of 4 on `route-10`, `route-12` and `rel16`;
- the sequencer mends for Q1, Q2 and B7 in `doc/design_review.rst`, each with cases at the block's ports that fail
  on the sequencer before the mend (`make unit-sequencer` and `make unit-sequencer-before`, both in CI), and the
  reciprocal's rounded normalization with ties and carries in its unit bench (`runs/sequencer-1.rst`);
- the documents: when a pair is full and freed, when the job starts, the latest DONE, the STATUS bits' edges, the
  unknown result registers before the first job, and which values the rounding rule covers;
- the cycle budget of a lag move: a sweep that ends in one takes at most 9,324 cycles at three lanes and 7,290 at
  four, which bounds the measured maxima exactly, and the longest job at most 99,668 and 78,209 (`runs/cycles-1.rst`);
- hand-off SDC files that another timer can read: `flow/handoff_sdc.tcl` writes each mode's constraints from the
  routed block with clocks propagated and every budget a number against a named register pin, and
  `flow/handoff_sdc_read.tcl` reads them back in a fresh session on the hand-off netlist and SPEF and fails on any
  message, `check_setup`'s included, in both modes (a copy naming a missing port fails). The shift file holds
  `scan_en` at the scan flops' SE pins, so that the 57 clock gates pass the clock in OpenSTA. On `rel16`'s shift file
  the read now fails with 15,435 unconstrained endpoints behind the gates; `rel17`'s reads with no message, and a copy
  with `scan_en` held at the port again fails (`make check-handoff-sdc-bad`);
- the ECO stage (`runs/route-12.rst`, `runs/rel16.rst`): the root pad trim on the extracted trees, which brings
  `lite_clk` from 339.6 to 349.1 ps; the hold of the reset bypass that `scan_mode` selects, which its sessions time
  and repair; hold repair by Vt steps ahead of hold buffers; and a route of the whole design along its guides,
  because the route of the changed nets alone stopped on DRT-1231 in every try on this design;
- a clean rebuild of the main line, `rel16` on 4ba1fad, with SIGNOFF PASS (29 groups passed) and every own check of
  `make signoff` passing except `check-views` (below), each damaged input failing; and one `make signoff` of
  ecfb6f2 on that layout, `rel17`, with the same results and the new hand-off shift file.

Open for release 1.1:

- `check-views` fails 6 of 33 items on `rel16`'s and `rel17`'s views: the arc values at every corner differ from 1.0's by more
  than 10 ps, worst `s_lite_rdata` by up to 398 ps at the largest load at SS. Which arcs can come back is not yet
  sorted. The mean insertions and the FF window pass. It is listed in `signoff/pending`.
- `signoff run --release`, the release notes of 1.1 and the updated integration notes wait for the views to match
  1.0's. Until then 1.1 is not released, and `doc/release_notes.rst` and the figures of `doc/integration.rst`
  describe 1.0. `runs/signoff.csv` still holds `route-9`'s figures.
- Vt recovery by slack (M7 in `runs/power-1.rst`) is not in the flow. It was tried on `route-9`'s routed database and
  did not finish in 25 minutes (`runs/vt-1.rst`). The goal is met without it.
- The `clk` tree has about 70 ps of skew (68.2 ps at SS on `rel16`) against 1.0's 39 ps, and many more hold
  buffers, in front of the gated banks (`runs/cts-4.rst`). The ECO stage of `rel16` added 3,611 hold buffers, most of
  them on scan paths from QN to SI, because it repairs to 19 ps so that the route of the whole design that follows
  keeps the 10 ps floor of its check.
- The ECO stage's shift-mode hold is timed with the functional budgets and the bypass opened. A session in shift
  mode itself read the path 13.5 ps better than sign-off, because with `scan_en` held at 1 the timer passes no clock
  through the ICGs and the port budgets then count from another register. The form of the hand-off's shift file
  (`scan_en_at_flops`) would serve such a session, but the ECO stage does not use it yet.
- `scan_en` has no port buffer (the port drives two scan flops and two buffers), and it reaches its 12,130 pins
  through 1,183 buffers in chains up to about 80 deep: 2,845 ps to the last clock gate and 3,092 ps to the last scan
  flop after the port at SS (`rel17`). It is static in both timed modes, so no check fails, but it cannot take the
  half-period budget of the other scan ports, and the integration notes ask for one shift period after each change.
  Sign-off keeps `scan_en` held at the port in shift: in the hand-off file's form its `electrical` check fails on the
  missing port buffer and `constrained` on an input cut in every mode (tried on `rel16`'s layout). The project's own shift SDC therefore
  still leaves the registers behind the gates untimed in OpenSTA, and sign-off times them itself.
- Mutant 106 of the sequencer survives and is argued unobservable in `doc/test_plan.rst`, not proved.

CI (`bash .ci/run`) passed on clean clones of commits 0014348 (13.1 min, `ci12`), 08e4de4 (`ci13`), 6b16bd1 (12.7 min,
`ci14`), a73fa36 (9.9 min, `ci15`), 294ea9b (21.6 min beside a layout run, `ci17`), e7af2ba (16.9 min, `ci18`),
e1014ba (17.5 min, `ci19`), 736f10b (19.4 min, `ci21`) and 99f079d (17.0 min, `ci22`), see `runs/runs.csv`. It failed
on 42ca448 (`ci16`), whose pending list still held the starting utilization.

Open from 1.0, not failing any check: the design is about 2.5 times the planned cell count (W4) and `rtl` rests 112
points on random runs.

## Releases

Only the main branch is kept, so a release is named by its commit.

| Release | Commit | Layout run | What it is |
| --- | --- | --- | --- |
| 1.0 | cbea12c | `route-9` (RTL and flow of da32f4b) | first release, signed off |
| 1.1 | not yet released | `rel16` (clean rebuild of 4ba1fad) and `rel17` (ecfb6f2 on that layout), SIGNOFF PASS; `check-views` fails on arc values | standard-cell power down 10% at the same outline, pins, clocks and function |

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
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty views and pin order in `build/handoff`, and each mode's SDC written from the routed block and read back in a fresh session, which fails on any message or `check_setup` warning |
| `make check-handoff-sdc-bad` | the read of the written shift SDC with `scan_en` held at the port again, which must fail on unconstrained endpoints |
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
