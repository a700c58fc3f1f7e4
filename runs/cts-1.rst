Clock trees
===========

Runs ``cts-explore`` and ``cts-1``, 2026-12-23. The first clock tree of the design, built with the hooks
``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``. The target is 350 ps of insertion delay at SS on both clocks with
skew within 80 ps. The stock tree came out at 453 ps on ``clk``, and no setting that we tried brought it below 400 ps.

Where the insertion delay goes
------------------------------

``cts-explore`` built trees on ``place-2``'s database (commit a7378ab) in scratch sessions and read the latency of
every register at SS with estimated parasitics. The SRAM clock pins were off the net and the M5 clock wire estimate was
set in every trial. The median path of the stock LVT tree::

     23.48   23.48 ^ clk (in)
     25.52   49.00 ^ wire13634/Y (BUFx6f_ASAP7_75t_SL)
     30.84   79.84 ^ wire13633/Y (BUFx12f_ASAP7_75t_SL)
     27.53  107.37 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
     ...                delaybuf_17 to delaybuf_19
     21.80  197.07 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     27.37  224.44 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     ...                five H-tree levels at 31 ps each
     34.48  422.79 ^ clkbuf_leaf_44_clk_regs/Y (BUFx8_ASAP7_75t_L)

The tree builder splits ``clk`` into a tree for the 6,125 ungated registers and one for the 20 clock gates, under
which each gated clock gets its own tree (``solver_clk`` alone has 3,117 sinks). The longest branch runs from the port
through three repeaters that ``-repair_clock_nets`` puts on the 140 um from the west edge to the root (110 ps), three
levels down to a clock gate, the gate (35 ps) and four levels under it. Every other branch is delayed to match it,
which is what the ``delaybuf`` cells are. The port's driver and the repeaters to the middle of the block cost about
150 ps before the first branch.

=================================================  ===============  ================  ==========
Trial on place-2                                   clk mean (ps)    clk min to max    lite_clk
=================================================  ===============  ================  ==========
LVT buffers, clusters chosen by the tool (10)      453.2            418.9 to 473.5    246.5
LVT buffers, clusters of 30 within 60 um           451.4            427.4 to 485.5    246.5
SLVT buffers, clusters chosen by the tool          414.5            381.2 to 439.1    218.6
SLVT buffers, clusters of 30 within 60 um          402.1            372.6 to 430.2    218.6
=================================================  ===============  ================  ==========

Larger clusters removed 1,650 of 2,300 tree buffers but barely moved the latency, because each leaf then drives more
load. SLVT buffers took 40 to 50 ps off. We kept SLVT buffers with clusters of 30, since the smaller buffer count keeps
the SLVT share down.

The real run
------------

``cts-1`` ran ``make cts`` (8 threads) on the placement of this commit's RTL (``place-3``). From its log::

    [INFO FLW-0932] clk: insertion 406.4 ps before padding, 406.4 ps after 0 pad buffers
    [INFO FLW-0932] lite_clk: insertion 220.3 ps before padding, 416.9 ps after 10 pad buffers

``clk`` needs no pad. ``lite_clk`` is padded to ``clk``'s figure rather than to 350 ps, because the chip divides
``lite_clk`` from ``clk`` with aligned edges and the 2:1 crossings assume that both arrive together. The padding stops
within half a buffer (20 ps) of the target.

Repair with both corners loaded and ``scan_en`` free found 177 setup endpoints (worst -153.6 ps, the solver clock
gate's enable) and 3,093 hold endpoints (worst -70.0 ps). It ended at +0.19 ps setup and +10.0 ps hold (the margin),
with 19 buffers and 66 resized cells for setup and 5,041 hold buffers (+1.6% area).

A first attempt freed ``scan_en`` without cutting its paths. Repair then chased 11,331 setup endpoints at -3,038 ps
through the chain of 80 buffers that ``repair_design`` had strung on ``scan_en`` at placement, and the run was stopped.
Sign-off holds ``scan_en`` constant in both modes, so the flow now cuts paths from it with a false path that only the
flow's own constraints carry.

Not met
-------

The insertion delay misses 350 ps by 56 ps on ``clk`` and, by design, 67 ps on ``lite_clk``. Both stay in
``signoff/pending`` until the tree is restructured, for example with the root moved nearer the port or the clock gates
placed lower in the tree. Figures here are from estimated parasitics. The routed figures come from
``scripts/check_clock_tree.tcl``.
