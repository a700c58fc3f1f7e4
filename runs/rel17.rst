Shift constraints of the hand-off, and rel17
============================================

Run ``rel17``, 2026-12-26: one ``make signoff`` of commit ecfb6f2 in the build folder of ``rel16``. The commit changes
the hand-off step, its check and the shift constraints, and none of the inputs of a layout stage, so every stage from
synthesis to ``final`` was current (``make flow-status``) and the layout is ``rel16``'s. The run rebuilt the tree
checks, the views, the hand-off, the sign-off and the own checks.

Cause
-----

``constraints/orxeq_shift.sdc`` holds ``scan_en`` at 1 with ``set_case_analysis`` on the port. ``scan_en`` drives the
SE pin of every ``orxeq_clock_gate`` cell, and OpenSTA passes no clock edge through an ICG whose SE (or ENA) is held at
1. The hand-off read of ``rel16``'s shift file, run again with ``check_setup`` judged, fails::

    Warning: There are 15435 unconstrained endpoints.
    ...
    handoff_sdc_read: FAIL, check_setup on orxeq_shift.sdc gave the messages above

The hand-off judged ``check_setup`` for the functional file only, so the miss passed unseen. The sign-off tool times
the registers behind the gates itself, so the sign-off of shift mode was not affected.

Tries on rel16's layout
-----------------------

Each try read ``rel16``'s routed database with its SPEF.

1. ``scan_en`` held at the flops' SE pins, the port free and fully timed. The hand-off read passes ``check_setup``, but
   setup from ``scan_en`` to the gates misses by 566.4 ps at SS (``u_sequencer/u_top_gate``). ``scan_en`` reaches its
   pins through 1,183 buffers in chains up to about 80 deep, which no stage has ever timed, since the port is held in
   both modes.
2. As 1, with setup from ``scan_en`` cut, in the sign-off's own constraints (``signoff run --only timing``). Slack,
   corners, clocks, exceptions and sdc pass, but ``electrical`` fails ("1 ports meet logic with no buffer or pad
   between: scan_en", since the port drives two scan flops directly) and ``constrained`` fails ("1 inputs are cut in
   every mode ... scan_en").
3. The port held and the gates' SE pins held at 0: the gates pass the clock and ``check_setup`` is clean, but reading
   the file gives STA-1521 ("propagated logic value 1 differs from constraint value of 0") on each of the 57 pins,
   and the file states a value that the gates never see.
4. The port held and ``set_logic_dc`` on the gates' SE pins: the gates pass the clock, but their 57 SE pins become
   unconstrained endpoints.

Fix
---

The sign-off keeps the port held. The hand-off's shift file takes the form of try 2 (``scan_en_at_flops`` in
``constraints/orxeq_shift.sdc``, set by ``flow/handoff_sdc.tcl``): ``scan_en`` at 1 on the SE pins of the 12,073 scan
flops, the gates following the port, setup from ``scan_en`` cut because it does not change during shift, and its hold
timed. The cut rests on the definition of shift mode, in which ``scan_en`` is constant, as the sign-off's own shift
constraints hold it, and the scan shift simulation (``scripts/scan_shift_tb.sv``) shifts every chain with
``scan_en`` tied to 1. The file's header says so, and gives the settling time that the session measures with the
flops' pins released. ``flow/handoff_sdc_read.tcl`` now fails on any ``check_setup`` message in both modes, and
``check-handoff-sdc-bad`` appends the port-level case to the written file, which must fail the read.

=========================================  ==================================  ==================================
Hand-off shift file, read at SS             ``rel16`` (4ba1fad)                 ``rel17`` (ecfb6f2)
=========================================  ==================================  ==================================
unconstrained endpoints                     15,435                              0
reference register of ``clk``               ``u_farrow_real/cubic[6]``,         ``u_farrow_imag/outer_pair[52]``,
                                            mean 355.7 ps at SS                 mean 350.8 ps at SS, as in func
worst setup, worst hold                     +1,652.8 ps, +40.5 ps               +1,658.4 ps, +21.4 ps
``scan_en`` hold to the gates (FF)          not timed                           +194.3 ps
=========================================  ==================================  ==================================

The earlier hold figure left out every register behind a gate. The settling time of ``scan_en`` after the port, from
a probe session on the same database with the same method:

======  ==================  ==================
Corner  Last clock gate     Last scan flop
======  ==================  ==================
SS      2,845.0 ps          3,091.5 ps
TT      2,050.3 ps          2,216.4 ps
FF      1,598.5 ps          1,732.5 ps
======  ==================  ==================

``rel17``'s header repeats the SS figures. ``scan_en`` therefore cannot take the 2.5 ns budget of the other scan ports,
and the integration notes ask for one shift period after each change.

Results
-------

``make signoff`` took 98 minutes and ended with exit status 2, from ``check-views`` alone, which is listed in
``signoff/pending``. Its lines:

* ``check-cts``: GO at SS, TT and FF, as in ``rel15``.
* ``make handoff``: both files written and read back with no message. The shift session printed
  ``handoff_sdc: scan_en settles at the gates 2845.0 ps and at the flops 3091.5 ps after the port``.
* ``signoff run --record``: **SIGNOFF PASS orxeq: 29 passed**, with the figures of ``rel16`` (setup +15.2 ps at SS,
  hold +14.3 ps at FF, 38.01 mW of standard-cell power, mutants with survivors 6, 106 and 110).
* Own checks: ``check-final``, ``check-clock-tree``, ``check-liberty`` (worst -0.2 ps at SS), ``check-abutted``
  (setup +455.8 ps at SS, hold +92.7 ps at FF), ``check-scan`` (chains 1,700 x 2, 1,701 x 5 and 168),
  ``check-xcheck`` and ``check-frozen`` pass. ``check-views`` fails 6 of 33 items on arc values, worst
  ``s_lite_rdata[6]`` -397.8 ps at SS, as in ``rel16``.
* Every damaged input fails, ``check-handoff-sdc-bad`` with 15,435 unconstrained endpoints.

Not done
--------

The project's own shift SDC still leaves the registers behind the gates untimed in OpenSTA, so the flow's own
sessions cannot time shift mode. The ECO stage times shift hold from the functional budgets as before. ``scan_en`` keeps
its missing port buffer and its deep buffer chains, which a layout change would mend.
