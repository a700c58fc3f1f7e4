Gate simulation of the synthesized netlist
==========================================

Run ``gatesim-1``, 2026-12-23, commit 9f7b793, ``signoff run --only gatesim`` (4 jobs, 9 minutes) on the netlist of
``place-3``'s synthesis, before any routed database existed. The final-netlist half could not run, and every run on the
synthesized netlist failed from all four starts (three random, all ones) with the same two lines::

    ERROR at 4000 ps: AXI4-Lite ready or valid high during lite reset
    ERROR at 6000 ps: irq high during lite reset

The bench held both reset pins low from time 0, so the asynchronous clear of the synchronizers' release flops never
saw a falling edge, and those flops kept their random start values until the first clock edge, one edge later than
the specification allows for. The clock edge at time 0 also raced the pin. The bench now raises both pins at time 0
and lowers them 1 ps later (commit 7168cf6). Repeating the workload run (seed 1) and the resets run (seed 2) from the
run's own command files then passed, and ``signoff-1`` passed all 24 gate items on both netlists. The RTL bench passed
before and after the change.
