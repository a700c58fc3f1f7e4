Synthesis that keeps the RTL's registers, and a faster ABC step
================================================================

Run ``synth-2``, 2026-12-23. Trial builds in ``build/synthx`` with ``LANES`` = 3 and the flow settings of
``synth-1``. The comparison below was made on the RTL of commit 8e808ac, so that both sides read the same
sources. The RTL check ran on the RTL of commit 39f6594, which has the registered AXI4-Lite outputs, with
``git diff --stat rtl`` empty.

Why the RTL check failed
------------------------

The sign-off run on the ``route-1`` layout failed ``rtl`` with these lines::

    362 of 11892 registers' next states differ from the RTL: u_solver.buf_valid[0], ...
    57 of 774 macro inputs differ from the RTL: u_system.u_macro/addr_in[0], ...
    26 registers of the final netlist have no partner: u_solver.phase[10], u_solver.phase[11], ...

Yosys found three state machines and recoded each of them one-hot::

    Recoding FSM `$fsm$\state$22133' from module `\orxeq_reciprocal$orxeq.u_solver.u_reciprocal' using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.
    Recoding FSM `$fsm$\phase$22146' from module `\orxeq_solver$orxeq.u_solver' using `auto' encoding:
    Recoding FSM `$fsm$\obs_state$22164' from module `\orxeq_frontend$orxeq.u_frontend' using `auto' encoding:

The solver's ``phase`` went from 4 to 15 flops and the reciprocal's ``state`` from 4 to 11, which are the 26
registers without a partner. The frontend's ``obs_state`` went from 2 to 3. Every next state that reads these
registers was then reported as different, and so were the SRAM inputs of ``u_system`` that the solver drives.

``-nofsm`` in ``SYNTH_ARGS`` does not help here. With ``SYNTH_HIERARCHICAL`` = 1 the stock script runs a first
``synth -run :fine`` without ``SYNTH_ARGS`` to size the modules, and that pass already recodes. A run with
``SYNTH_ARGS = -noabc -nofsm`` still logged the three recodings under ``3.7.6``, and only the second pass (``6.x``)
lost its fsm step.

With the encoding kept, a first check still failed on 51 of 11,895 registers. Elaboration turns the reciprocal's
seed table (a ``case`` in ``always_comb``) into a ROM, and ``memory_dff`` moved the ``normal`` register on its
address behind it::

    Checking read port address `$auto$proc_rom.cc:155:do_switch$12701'[0] in module `\orxeq_reciprocal$...':
        merged address FF to cell.
    Extracted data FF from read port 0 of orxeq_reciprocal$orxeq.u_solver.u_reciprocal...

The netlist then had eight ``u_reciprocal.seed`` flops that the RTL lacks, and the check could not pair the
``estimate`` and ``mul_b`` registers that load from it, nor the sequencer's ``pass_tau`` and ``pass_freq`` behind
them. This register was in the ``route-1`` netlist too, hidden among the state machine's differences.

Fix
---

The canonicalize hook of the flow (``SYNTH_CANONICALIZE_TCL``, ``flow/synth/keep_registers.tcl``) runs once the
RTL is elaborated. It marks every register ``fsm_encoding none``, so the fsm passes leave the state registers as
the RTL codes them, and it maps the ROMs made from case tables to logic before ``memory_dff`` can reach them.
Neither step names a module, so the solver's rework needs no change here.

Where the time goes
-------------------

The Yosys profile (``-d``) of the stock run gave 450 of its 556 s to ``abc`` and the rest to the ``opt`` passes.
``share`` took 0.9 s. The stock ``abc`` pass maps the 54 kept modules one after another in one thread, each in
7 to 43 s, the Farrow filters, the frontend and the three lanes being the longest::

    Time spent:
       80%     1 calls  450.060 sec abc
        6%   129 calls   35.434 sec opt_expr
        5%    79 calls   32.399 sec opt_clean

``flow/synth/synth.tcl`` takes the place of the stock script (``SYNTH_SCRIPT``). It defines an ``abc`` command
and then sources the stock script, whose ``yosys -import`` keeps a command that already exists. That command
writes each module to its own file, maps it in a Yosys of its own with the stock arguments, ``NUM_CORES`` at a
time and the largest first, and reads the result back. A module that fails to map stops the run. The netlist is
the same as the serial one: with the same settings, the serial and the parallel run wrote a byte-identical
``1_2_yosys.v`` and the same ``1_synth.odb`` (sha1 ``156500ffec91``). A copy with a missing Liberty file was run
to check the failure path. The children failed, and the run stopped with ``child process exited abnormally``.

Results
-------

Both columns are for the RTL of 8e808ac. Timing is the flow's SS corner in the functional mode, first on the
unplaced ``1_synth.odb`` and then after the floorplan stage (die 293.76 x 146.88 um). The machine was shared, and
the load average ran from 9 to 14 during these runs, so the times vary by about a third from run to run.

=========================================  ===================  ===================
Item                                       Before               After
=========================================  ===================  ===================
synthesis, all three steps                 588 s (1 core)       367 s (3 cores)
same, rerun at a load average of 14        771 s                351 to 406 s [#]_
ABC step                                   451 s                187 s
cells, SRAMs included                      127,531              127,351
area, SRAMs included (um2)                 22,131.0             22,095.7
standard cell area (um2)                   15,917.8             15,882.5
sequential cells                           12,184               12,157
``1_synth``: WNS / TNS (ps)                -153.1 / -2,011.7    -134.1 / -1,630.0
floorplan repair: start, end of WNS (ps)   -153.1, +1.0         -134.1, +7.0
``2_1`` after scan swap: WNS / TNS (ps)    -14.8 / -50.4        -9.7 / -83.2
``2_1`` after scan swap: failing ends      5                    30
``rtl`` check                              fail (362 + 57)      pass
=========================================  ===================  ===================

.. [#] Four runs of the new flow at load averages of 10 to 13.

The 27 fewer flops are the 19 of the one-hot codes and the 8 seed flops. The scan swap adds delay after the
floorplan repair, and both netlists then fail by a few picoseconds. In the new netlist, 24 ``u_solver/new_taps``
ends fail by 2.3 ps at worst and one ``pivot_limit`` end by 6.6 ps, while the multiply-add ends that are worst in
both improve from -14.8 to -9.7 ps. This spread is ABC's own. The same RTL with only the encoding kept gave -12.3 /
-37.6 ps with 5 failing ends. Mapping the one ROM early shifts the names Yosys gives its cells, and ABC then mapped
``u_solver`` and the NCO's near quarter-wave table differently too, although their RTL is the same. Placement repair
closes gaps of this size.

RTL check
---------

``signoff run signoff/orxeq.toml --only rtl -D results=...`` reads ``[files] odb``, which is ``6_final.odb``, and
a synthesis build has none. The check therefore ran on a results folder that holds this run's ``1_2_yosys.v``,
with its ``1_synth.odb`` copied as ``6_final.odb``. It compared the synthesized netlist with the RTL in 808 s::

    pass ports - the same port bits as the RTL
    pass outputs - 151 of 151 outputs proved equal to the RTL
    pass registers - 11875 of 11903 registers' next states proved equal to the RTL
    pass clocks - 11803 of 11803 registers' clocks and edges proved equal to the RTL
    pass resets - 11803 of 11803 registers' resets and sets proved equal to the RTL
    pass macros - 774 of 774 macro inputs proved equal to the RTL
    pass random - 0 differences from the RTL in 64 random runs of 20000 cycles
    fail pending/registers - nothing fails under the pending row orxeq:rtl:registers: remove the row
    fail pending/macros - nothing fails under the pending row orxeq:rtl:macros: remove the row

The 28 registers that rest on the random runs are ``u_frontend.weighted_imag`` bits and the like. The check as a
whole fails only because the two pending rows for the old miss are still listed.

Not run or not checked
----------------------

The RTL check has not run on a placed or routed layout of this netlist. The next full run must show it on
``6_final.odb``. The floorplan was the only layout stage run. ABC with eight processes, as CI runs it, was not
timed, because this work was held to three cores. From the module times it should take about a minute. The spare
branch of ``synth.tcl`` for a module that maps without error but writes no netlist was not exercised.
