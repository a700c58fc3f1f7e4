First complete sign-off run
===========================

Run ``signoff-1``, 2026-12-23, commit 41f5ea4, ``signoff run signoff/orxeq.toml`` (12 jobs, 33 minutes) on the GDS
and database of ``route-1``, in both modes (``func`` and ``shift``) at SS, TT and FF. The verdict was::

    SIGNOFF FAIL orxeq (not signed off): 23 passed; failed: rtl, structure, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, placement, size, coverage, crossings, equiv, grid, lvs, parasitics, corners, macros,
mutants, power, gatesim, exceptions, constrained, sdc, ir, drc, routing and goals.

Main figures
------------

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
setup slack, func, SS / TT / FF        +2.2 / +117.2 / +175.4 ps
hold slack, func, SS / TT / FF         +19.9 / +11.1 / -2.1 ps
setup and hold slack, shift            -430.9 ps (SS) / -66.4 ps (removal, SS)
clock arrival at SS, clk / lite_clk    370.0 / 396.9 ps
port skew                              58.9 ps
clock slew at TT                       128.3 ps
power at TT on the workload            76.2 mW (32.8 mW in the SRAMs)
static IR drop                         0.95% (6.7 mV)
router and DRC violations              0 and 0 (38,573 markers in rules that stock blocks break)
wire length, vias                      604,865 um, 1,309,628
synthesized and placed cells           127,525 and 128,509
die, core                              42,860.3 um2, 40,986.1 um2
=====================================  ===========================================

What failed and why
-------------------

``structure`` named the AXI4-Lite response codes, which are tied to OKAY, and the two byte-address bits of each
address, which are not decoded. Both follow from the interface, so they are now listed under ``[[allow]]`` in
``signoff/orxeq.toml``.

``record`` had no ``runs/signoff.csv`` row yet. The next run is made with ``--record``.

``rtl`` found 362 of 11,892 registers whose next states differ from the RTL, all in ``u_solver``, and 57 inputs of the
``u_system`` SRAM::

    note: 9 registers of the RTL have no partner: freq_step[29], freq_step[28], ...
    note: 26 registers of the final netlist have no partner: u_solver.phase[10], u_solver.phase[11], ...

``equiv`` (final netlist against the synthesized one) passed, and ``gatesim`` passed all 12 runs on both netlists
from three random starts and from all ones. We think the differences come from the solver's state registers, which
synthesis recodes, since every listed register reads them. This is not shown yet. Keeping the register names through
synthesis is the next step.

``slack`` missed in three places:

* hold at FF by 2.1 ps on 13 of 24,253 endpoints, all at the ``u_system`` address pins (from
  ``u_solver/flight[11]``), in both modes. The ECO of ``route-1`` saw the same paths at -5.9 ps but could not route
  its repair.
* shift-mode output setup by 430.9 ps at SS, from ``lite_rst_n`` to ``s_lite_rvalid`` and 7 other AXI4-Lite
  outputs. In scan mode the synchronizer passes the pin straight through, and the handshake outputs are gated by the
  reset in logic, so a port-to-port path must fit in 0 ps between 50% in and 50% out.
* shift-mode removal by 66.4 ps at SS on the release flops of both synchronizers. The shift constraints time the reset
  pins like any other input, with a minimum delay of 0 against a clock that reaches the flops 370 ps after the port.

``clocks`` found 63 of 11,785 clock pins above the 60 ps slew limit at TT, the worst at 128.3 ps
(``u_sequencer/im_high[19]``). The tree was built with clusters of up to 30 sinks within 60 um.

``electrical`` found 18 pins of one net in ``u_dump`` at 330.5 ps of slew at FF against the FF library's 320 ps, and
the scan-out ports 0 to 6 driven straight by the last flop of their chain, with no buffer.

Every miss is listed in ``signoff/pending``. Figures that rest on the SRAMs' typical-only views are estimates.

Second run and the shift-mode removal
-------------------------------------

Run ``signoff-2`` (commit 6528f08 with the ``[[allow]]`` entries, ``--record``, 31 minutes) repeated every check on the
same layout. ``structure`` passed with the two listed cases, and ``runs/signoff.csv`` was written::

    SIGNOFF FAIL orxeq (not signed off): 24 passed; failed: rtl, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift constraints then gained one exception. In scan mode each synchronizer passes its pin straight to its output
and the aligning flops behind the release pair take SI, so the release flops drive nothing that is used, and their
removal check against the pin is cut (recovery stays timed). ``signoff run --only slack,exceptions,constrained,sdc``
(run ``shiftfix``) then showed no removal miss, with exceptions, constrained and sdc still passing, and the
pending row for it was removed. The slack and exception figures of ``runs/signoff.csv`` were renewed with ``--record``
on those four checks.
