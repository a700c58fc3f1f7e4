run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
bringup-1,2026-12-22,none,floorplan (failed in scan swap),,,,,,
bringup-2,2026-12-22,none,detailed placement,-249.2,-58008,not run,0.193,not run,17042
synth-1,2026-12-22,none,synthesis,,,,,,23542
place-1,2026-12-22,none,detailed placement,-223.7,-37246,-6.5 (before tree),0.195,not run,25795
bench-1,2026-12-22,none,RTL bench (11 of 12 runs failed),,,,,,
bench-2,2026-12-22,da709ea,RTL bench on the Yosys reading (11 of 12 failed),,,,,,
bench-3,2026-12-22,1beab9c,RTL bench 12 of 12 on both readings,,,,,,
place-2,2026-12-22,a7378ab,detailed placement,0.0 (worst +1.06),0,-4.7 (before tree),0.193,not run,22937
ci-trial-1,2026-12-22,3420c23,floorplan (failed: ORFS rule race under make -j 2),,,,,,
ci-trial-2,2026-12-22,9df8966,global placement (CI run: bench and mutants pass; early PARTIAL with sdc constrained exceptions placement passing),,,,,,
ci-trial-3,2026-12-22,49b5243,global placement (CI run passes end to end in 32 min),,,,,,
cts-explore,2026-12-23,a7378ab,clock tree trials on place-2 (clk insertion 453 LVT / 402 SLVT ps at SS),,,,,,
place-3,2026-12-23,9f7b793,detailed placement (SS and FF loaded),0.0,0,,,not run,23014
cts-1,2026-12-23,9f7b793,clock tree and repair (clk 406.4 ps lite_clk 416.9 ps at SS),+0.19,0,+10.0 (flow margin),,not run,
route-1,2026-12-23,9f7b793,detailed route (0 violations after 6 passes),+0.05 (global route),0,+10.0 (global route),0 (global route),0,23415
eco-1,2026-12-23,7168cf6,ECO on the routed database (stopped: incremental detailed route at 1.35 million violations and 46 GB),+0.3 (extracted),,-5.9 (extracted),,not run,
signoff-1,2026-12-23,41f5ea4,complete sign-off on the GDS of route-1 (23 passed; rtl structure slack clocks electrical record failed),+2.2 (func SS); -430.9 (shift SS),0 (func),-2.1 (func FF),0,0,17049
checks-1,2026-12-23,41f5ea4,project checks on route-1 (clock tree fails: clk skew 104.8 ps; others pass),,,,,,
ci-trial-4,2026-12-23,7168cf6,global placement (ci-layout 28.5 min at 4 threads; ci-function passes),,,,,,
signoff-2,2026-12-23,6528f08,complete sign-off with --record (24 passed; rtl slack clocks electrical failed),+2.2 (func SS); -430.9 (shift SS),0 (func),-2.1 (func FF),0,0,17049
shiftfix,2026-12-23,6528f08 + shift SDC,slack exceptions constrained sdc (removal in shift mode now cut; others as signoff-2),-430.9 (shift SS),,-2.1 (func FF),,,
shiftrecord,2026-12-23,0614858,slack exceptions constrained sdc with --record (slack OPEN: every miss pending; the rest pass),-430.9 (shift SS),,-2.1 (func FF),,,
gatesim-1,2026-12-23,9f7b793,gate simulation of the synthesized netlist (every run failed at the lite reset check from random starts),,,,,,
early-2,2026-12-23,0614858,signoff --early on place-3's global placement with the new shift SDC (lock placement sdc constrained exceptions pass),,,,,,
synth-2,2026-12-23,8e808ac,synthesis with register encodings kept and ABC in parallel (rtl check passes its items on the netlist; 351-406 s),-134.1 (1_synth),,,,,22096
floorplan-2,2026-12-23,8e808ac + outline,detailed placement on the fixed 293.76 x 146.88 um die (floorplan check passes; early passes),0.0,,,,not run,
eco-2,2026-12-23,8e808ac + ECO stage,ECO on route-1's routed database (repair done; detailed route out of a 22 GB cap),+2.1 (resizer),,+6.0 (resizer),,not run,
align-model-1,2026-12-23,2678e34,model of the split solves (every judged case converges; no DIVERGED over 50 seeds),,,,,,
bench-5,2026-12-23,797cb4f,RTL bench on the split-solve RTL (12 of 12; align_cycles 48572),,,,,,
route-3,2026-12-23,797cb4f RTL + c88dc9b flow,global route (0 overflow; setup miss in the new solver and sequencer),-56.7 (global route),-283,+15.0 (global route),0,not run,
ci-trial-5,2026-12-23,05c34d4,global placement (CI passes in 26.5 min beside route-3 and helpers),,,,,,
handoff-1,2026-12-23,4716107 scripts on route-1,Liberty views and column checks on the route-1 layout (views within 1.6 ps at two conditions; column of 2 and 4 clean; damaged inputs fail),,,+84.4 (chain at FF),,,
route-4,2026-12-23,a0b9c9a,make signoff from a clean worktree (routed; SIGNOFF FAIL on gatesim power-up edge; rtl; slew on one net; ECO route stopped at 46 GB),+13.4,0,+2.1 (shift FF; func FF +4.5),0,0,17193
cts-2,2026-12-23,2fdccd7 hooks on route-3's placement,clock tree and global route trial (clk 324 ps before padding; skew 49.4 ps SS placement estimate; TT clock slew 52.6 ps),+0.03 (after the tree),0,+15.0 (after the tree),not read,not run,
eco-3,2026-12-23,a0b9c9a,ECO stage of route-4 (met before repair; 4 buffers; route of 8 nets stopped at 46 GB),+13.4 (extracted),,+3.3 (extracted FF),,not run,
gatesim-r4fix,2026-12-23,a7c6904 bench on route-4's netlist,signoff --only gatesim with the bench that waits for the first reset (24 of 24),,,,,,
ci-trial-6,2026-12-23,b4c9374,global placement (CI passes in 11.6 min beside route-5),,,,,,
rtl-trial-1,2026-12-23,1c74714 floorplan netlist,signoff --only rtl and equiv on the floorplan database (rtl fails: 489 of 12152 registers; merged window words),,,,,,
rtl-trial-2,2026-12-23,ec37de5 floorplan netlist,signoff --only rtl and equiv with register arrays mapped before the memory passes (rtl 7 of 7),,,,,,
route-5,2026-12-23,fdb5eba..2d49ea2 (stages from ec37de5),make signoff from a clean worktree (routed; ECO found no miss; SIGNOFF FAIL only on port skew 51.4 ps at SS),+8.2,0,+6.6 (func and shift FF),0,0,17275
route-6,2026-12-24,612ac71 (placement of route-5),clock tree to route; ECO route stopped at 42.8 GB; final without ECO (clocks 16 of 16; setup -6.8 ps at SS on 14 paths),-6.8,-70.4,+8.6 (FF),0,0,
route-6-eco,2026-12-24,1145992 on route-6's routed database,ECO stage with Vt swaps alone (29 cells; no route; SS setup +6.9 ps; FF hold -8.2 ps by the stage's extraction),+6.9 (ECO extraction),,-8.2 (ECO extraction FF),0,not run,
ci-trial-7,2026-12-24,fa5ce72,global placement (CI passes in 13.4 min on an idle machine),,,,,,
route-7,2026-12-24,5d77e3d (synthesis and global placement of route-6),placement to global route with port buffers at their pins (325 moved; WNS +0.1 ps at global route),+0.1 (global route),,+15.0 (global route),0,not routed,
eco-4,2026-12-24,b36bda7 on route-6's routed database,ECO in rounds: 29 Vt swaps; 9 hold buffers routed with 0 violations in 44 min at 38.0 GB; third check finds no miss; signoff --only slack clocks electrical routing drc lvs all pass,+6.7,,+8.6 (FF),0,0,
route-8,2026-12-24,b36bda7 (signoff/pending of 3809897),make signoff from a clean worktree (3 h 9 min; ECO found no miss; SIGNOFF FAIL only on rtl: 9 sign-bit registers; listed as a tool fault),+3.1,0,+2.5 (func and shift FF),0,0,17313
rtl-trial-3,2026-12-24,b36bda7 (route-8 databases) and 2d49ea2 (route-5),signoff --only rtl on route-8's 6_final (fail; same 9 registers) / 5_1_grt (fail) / 4_cts (pass 7 of 7) / 3_place (pass 7 of 7) and route-5's 6_final (pass 7 of 7),,,,,,
route-8-open,2026-12-24,f2d7651 on route-8's build,signoff run --record with the rtl row as a tool fault (SIGNOFF OPEN; 27 passed; rtl open),+3.1,,+2.5 (func and shift FF),0,0,17313
rtl-trial-4a,2026-12-24,b36bda7 (route-8's 6_final) with patience 8,signoff --only rtl (fail; same 9 registers),,,,,,
rtl-trial-4b,2026-12-24,b36bda7 (route-8's 6_final) with [[retimed]] of da32f4b,signoff --only rtl (pass 7 of 7; 112 of 37168 points on random runs),,,,,,
route-9,2026-12-24,da32f4b,make signoff from a clean worktree (about 2 h 58 min; ECO found no miss; SIGNOFF PASS with 28 groups; every project check passes and every damaged input fails; 6_final.def identical to route-8),+3.1,0,+2.5 (func and shift FF),0,0,17313
release-9,2026-12-24,da32f4b on route-9's build,signoff run --release (SIGNOFF PASS; 29 passed; record 18 of 18),+3.1,,+2.5 (func and shift FF),0,0,17313
signoff-8r,2026-12-24,da32f4b on route-8's build,signoff run -j 4 beside route-9's detailed route; stopped after 24 groups passed because memory came within 6 GB of the machine's (not used),,,,,,
ci10,2026-12-24,a92b260,bash .ci/run on a clean clone (pass; about 15 min),,,,,,
vt-1,2026-12-24,090cc3e (ECO Vt step) on a copy of route-9's 5_3_fillcell.odb,Vt recovery stopped in its LVT sweep after 25 min (28838 cells kept in batches; no database written),+3.1 (every kept batch),,+9.3 FF (stage extraction),,,
cts-3a,2026-12-24,455acc6 on route-9's placement,clock tree (check-cts NO-GO: clk insertion -13.0 ps at SS),+1.85,,+15.0,,,
cts-3b,2026-12-24,2ee0975 on route-9's placement,clock tree (check-cts NO-GO: clk insertion -5.6 ps at SS),+1.85,,+15.0,,,
cts-3d,2026-12-24,615c87a on route-9's placement,clock tree (check-cts NO-GO: clk insertion -5.5 ps at FF; SS -2.8 and TT -4.7 pass),+1.85,,+15.0,,,
int-1,2026-12-24,RTL of 6bc3a91 with the flow of 2ee0975,detailed route stopped at 40% of pass 2 (check-cts NO-GO: clk skew 194.6 ps at SS; 12229 hold buffers; cell power 40.09 mW estimated at the tree; grt 0 overflow),+0.33,,+15.0,0,,
ci11,2026-12-24,6c48607,bash .ci/run on a clean clone (FAIL: check-floorplan starting utilization 54.85% against 56 +-1; 13.5 min),,,,,,
ci12,2026-12-24,0014348,bash .ci/run on a clean clone (pass; 13.1 min; gating benches 60 of 60; check-floorplan passes with starting utilization open),,,,,,
cts-4a,2026-12-24,1b3d5bb on the 1.1 placement,clock tree (check-cts NO-GO: clk skew 85.1 ps at SS and 80.2 ps at TT; clock power),+0.33,,+15.0,,,
cts-4b,2026-12-24,7b8ab97 on the 1.1 placement,clock tree (check-cts NO-GO: SRAM clock slew 159.7 ps at TT; clock power; skew 71.9 / 68.7 / 74.7 ps passes),+0.34,,+15.0,,,
cts-4c,2026-12-24,98fd3f6 on the 1.1 placement,clock tree (check-cts NO-GO on clock power alone: 11.897 mW against 9.401 mW; insertion within 1.0 ps and skew 71.9 / 68.7 / 68.5 ps pass),+0.34,,+15.0,,,
ci13,2026-12-24,08e4de4,bash .ci/run on a clean clone (pass; gating benches 60 of 60; check-floorplan passes with starting utilization open),,,,,,
tree-power-1,2026-12-25,5db1dbb on the databases of route-9 (4_cts) and cts-4c,check-cts with the workload activity of each tree (clock power 5.315 mW against 6.543 mW; standard cells 37.725 mW against 44.484 mW at the tree; GO on every item; check-cts-bad NO-GO),+0.34,,+15.0,,,
ci14,2026-12-25,6b16bd1,bash .ci/run on a clean clone (pass; 760 s),,,,,,
route-10,2026-12-25,caddc03,make signoff from a clean clone (4 h 54 min with two ECO rounds; every damaged input fails; check-cts GO; SIGNOFF FAIL on slack and clocks: output setup -0.3 ps; input hold -1.1 ps; port register 50.0 ps from the mean; cell power 37.65 mW meets the 39.9 mW goal; FF lite_clk window narrower than 1.0),-0.3 (one output port),,-1.1 (one input port; FF),0,0,17287
ci15,2026-12-25,a73fa36,bash .ci/run on a clean clone (pass; 593 s; check-floorplan with the shared pending reader passes with starting utilization open),,,,,,
sequencer-1,2026-12-25,ac485bf to 1f2d3c7,function runs of the mended sequencer and reciprocal (locked bench 16 of 16 with 48575 and 2046 cycles; unit-sequencer 9 of 9 and each group fails on the sequencer before the mend; unit-reciprocal and sequencer unit bench pass with their rounding cases; unit-gating 63 of 63),,,,,,
rel12,2026-12-25,1f74417,make signoff from an empty build folder; stopped at check-cts NO-GO (clk skew 84.9 ps at SS),,,,,,
rel13,2026-12-25,1f2d3c7,make signoff from an empty build folder; stopped at check-cts NO-GO (clk skew 104.9 / 104.5 / 105.8 ps at SS / TT / FF),,,,,,
cts-5,2026-12-25,42ca448 on rel13's 3_place.odb,tree stage at 8 threads with the trunk split; check-cts GO (clk skew 60.5 / 60.9 / 63.0 ps; clock power 5.441 mW),,,,,,
ci16,2026-12-25,42ca448,bash .ci/run on a clean clone (fail: check-floorplan; the starting utilization of 55.06% passes while signoff/pending still listed it; every other check passed),,,,,,
ci17,2026-12-25,294ea9b,bash .ci/run on a clean clone (pass; 1296 s beside a layout run; coverage 99.3% and 97.0%; mutants 29 of 30 and 18 of 20; gating 63 of 63; unit-sequencer 9 of 9 and its damaged copy fails each group),,,,,,
route-11,2026-12-25,42ca448 on rel13's placement,make signoff from the tree stage (check-cts GO; 0 overflow; detailed route 0 violations; ECO check 1 setup +3.0 ps SS and hold -2.1 ps FF; ECO route stopped on DRT-1231; sign-off not reached in this record),+3.0 (ECO check),,-2.1 (ECO check; FF),0,0,
rel15,2026-12-25,1cd1279,"make place, cts, cts-activity, check-cts and grt from an empty build folder at the pinned thread counts; check-cts GO; 3_place.odb, 4_cts.odb and 5_1_grt.odb identical (SHA-1) to route-11's; stopped before detailed route, which needs the memory of route-12",,,,0,,
route-12,2026-12-25,"RTL of 42ca448, flow of 5eaa4d7, on route-11's routed database","ECO stage by hand: pad trim, round 1 (366 hold buffers, route of the whole design along the guides after DRT-1231), stopped in round 2; signoff run 27 passed, SIGNOFF OPEN with the corrected pending list (hold/shift/FF -0.6 ps); check-views 6 of 33 fail on arc values",+10.1,,-0.6 (shift FF; func +8.8),0,0,17352
ci18,2026-12-26,e7af2ba,"bash .ci/run on a clean clone with an empty HOME (pass; 1016 s; every damaged copy fails as it should)",,,,,,
ci19,2026-12-26,e1014ba,"bash .ci/run on a clean clone with an empty HOME (pass; 1053 s)",,,,,,
rel16,2026-12-26,"4fec288, then 4ba1fad (pending list)","route, eco, final and handoff on rel15's build folder (place to grt of 1cd1279, unchanged inputs); 5_2_route.odb identical to route-11's; ECO round 1: 134 cells slowed by Vt and 3,611 hold buffers, whole-design route clean in 77 min; round 2 check passes (setup 15.2, hold 16.0); signoff run SIGNOFF PASS, 29 passed; own checks pass except check-views (6 of 33, arc values)",+15.2,0,+14.3 (FF func and shift),0,0,17598
ci21,2026-12-26,736f10b,"bash .ci/run on a clean clone with an empty HOME (pass; 1163 s)",,,,,,
rel17,2026-12-26,ecfb6f2,"make signoff in rel16's build folder, every layout stage current; hand-off shift SDC with scan_en at the flops' SE pins reads with no message (rel16's: 15,435 unconstrained endpoints); signoff run SIGNOFF PASS, 29 passed; own checks pass except check-views (6 of 33, arc values)",+15.2,0,+14.3 (FF func and shift),0,0,17598
cycles-1,2026-12-26,d3ead8b,"lag-move sweeps measured at 3 and 4 lanes (up to 9,324 and 7,290 cycles against 9,316 and 7,281 in the table); table corrected in 3ac87fa",,,,,,
ci22,2026-12-26,99f079d,"bash .ci/run on a clean clone with an empty HOME (pass; 1018 s)",,,,,,
