# ORXEQ

ORXEQ is a widely linear observation equalizer with delay and LO-offset alignment for the feedback receivers of a
radio-unit SoC. For each pair of 1,024-sample captures (transmit reference and observation) it finds the integer and
fractional delay, the LO frequency offset and a filter of three direct and three conjugate taps, and then streams
aligned reference and equalized observation pairs, one pair every two cycles. It is hardened as an ASAP7 macro at
1.0625 GHz that the SoC stacks four high, with six SRAM macros.

<img src="runs/orxeq_routed.png" width="480" alt="routed orxeq">

The picture is the routed design of run `route-1` (capture SRAMs along the south edge in the west half, the
correlation and system SRAMs in the north-east corner, standard cells elsewhere).

**Status: not signed off.** STATUS_TEXT

## Targets and measured results

TARGETS_TABLE

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## RTL freeze

FREEZE_TEXT

## What is closed and what is open

OPEN_TEXT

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
