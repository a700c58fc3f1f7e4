The ``rtl`` proof with the merged sign copies listed
=====================================================

Runs ``rtl-trial-4a`` and ``rtl-trial-4b``, 2026-12-24. Both are ``signoff run --only rtl`` on the final database of
``route-8`` (flow of commit b36bda7), each from its own copy of ``signoff/orxeq.toml`` and into its own output folder,
side by side on an otherwise quiet machine.

In ``route-8`` the check failed on 9 registers and pointed at the registers that synthesis had merged::

    fail registers: 9 of 12149 registers' next states differ from the RTL: u_sequencer.pass_freq[23], ...
    note: 8 registers of the RTL have no partner: freq_step[29], freq_step[28], freq_step[27], freq_step[26], freq_step[25] and 3 more
    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

``u_solver`` loads ``freq_step`` from a 24-bit signed step, so ``freq_step[23]`` to ``freq_step[31]`` always hold the
same value. Synthesis merges the nine flops into one, named ``freq_step[30]``, and every failing register
(``pass_freq[23]`` to ``pass_freq[31]``, which add ``freq_step`` into the sequencer's frequency word) sits behind it.
A recoded register explains the miss, so the ``tool:`` row of ``route-8`` was the wrong remedy.

Trials
------

==============  ===========================================================  ==========================================
Run             Change to the configuration                                  Result
==============  ===========================================================  ==========================================
rtl-trial-4a    ``patience = 8`` in place of 4                               FAIL, the same 9 registers, 496 s
rtl-trial-4b    ``[[retimed]]`` with the eight RTL registers that have no    PASS, 7 of 7, 867 s
                partner (``u_solver.freq_step[23..29]`` and ``[31]``)
==============  ===========================================================  ==========================================

``rtl-trial-4b`` printed::

    PASS  rtl          7 of 7 items passed, 867 s
            note: not a full proof: 112 of 37168 compare points rest on 20000 random cycles (g_lane[0].u_lane.seg_re[39], g_lane[1].u_lane.seg_re[38], u_dump.slot_re[2][29] and 109 more)

with 12,037 of 12,149 registers' next states proved, and 0 differences in 64 random runs of 20,000 cycles. The 112
points that rest on those runs are the nine ``pass_freq`` bits behind the merged flop, and registers whose cones the
check could not decide (``u_residual.sample_energy``, 24 bits; ``u_frontend``'s ``weighted_real`` and
``weighted_imag``, 32; the Farrow squares and cubes, 16; the solver's ``step``, ``phase`` and ``row``, 10; and 21
more). On ``route-8``'s clock-tree database, before the listing, only 2 points had rested on random runs. The
larger number follows from the check's second, optimised read of the RTL, which it takes on the final database and
not on the clock-tree database; the reason inside the check was not looked for.

Fix
---

Commit da32f4b lists the eight registers under ``[[retimed]]`` in ``signoff/orxeq.toml`` with the reason, and
empties ``signoff/pending``. The RTL and the flow are unchanged. The alternative of keeping the nine flops apart
through synthesis was not tried, since it changes the netlist and needs a new layout.
