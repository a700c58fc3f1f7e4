First layout trial of release 1.1: clock tree NO-GO, power estimated at the tree
=================================================================================

Run ``int-1``, 2026-12-24. The RTL of commit 6bc3a91 (the clock gates and qualified buses of 1.1) with the flow of
commit 2ee0975 (gates placed at their banks and fed from the register tree, ``check-cts``), ``make cts`` and
``make check-cts`` with ``NUM_CORES=4``, in a build folder of its own. Synthesis to the tree took about 45 minutes on
shared cores.

Synthesis and placement
-----------------------

Synthesis gave 124,019 cells against 128,766 in ``route-9``, since a gated bank has no hold multiplexer. The netlist
has 56 ICG cells, 36 more than 1.0. Placement met setup at SS (``wns max 0.00``). Scan stitching gave seven ``clk``
chains of 1,695 flops (chain 6 has 1,696) and the ``lite_clk`` chain of 168, against 1,692 and 1,693 in 1.0::

    [INFO FLW-0921] scan chain 0: 1695 flops, tail u_residual/error_re\[13\]$_DFF_P_
    [INFO FLW-0921] scan chain 6: 1696 flops, tail u_sequencer/im_high\[19\]$_DFF_P_
    [INFO FLW-0921] scan chain 7: 168 flops, tail u_lite_regs/s_lite_rdata\[5\]$_SDFFCE_PN0P_

Clock tree
----------

The post-tree hook fed every gate from the register tree, but seven banks could not be brought up to the ungated
mean. They hang from ``clknet_1_1_0_clk_regs`` and arrive 65 to 80 ps late::

    [INFO FLW-0934] u_sequencer/u_part_gate/u_icg: 102 registers at 393.0 ps, fed by clkbuf_gate_46 from clknet_1_1_0_clk_regs
    [INFO FLW-0935] clk: 56 gates fed from the register tree (101 moved up, 0 delay buffers), 23 chain buffers cut, register mean 314.5 ps, banks 307.8 to 393.0 ps

The timing repair after the tree then inserted 12,229 hold buffers (about 6,400 in 1.0's trials) and ended at
+0.33 ps of setup and +15.0 ps of hold against its own margin. ``check-cts`` gave NO-GO::

    check_cts: FAIL ss clk skew 194.6 ps over 11874 clock pins (limit 80)
    check_cts: FAIL tt clock power 12.748 mW, release 1.0 9.401 mW
    check_cts: FAIL ff clk insertion 253.8 ps, release 1.0 246.3 ps, +7.5 ps (limit 5)
    check_cts: FAIL ff clk skew 155.3 ps over 11874 clock pins (limit 80)

Insertion of ``clk`` at SS and TT and every ``lite_clk`` item passed.

To reach a sign-off power figure sooner, the NO-GO tree was routed anyway (``make final NUM_CORES=6``). Global route
ended with 0 overflow and 848,748 um of wire, and its repair found 227 setup and 622 hold endpoints and added 697 hold
buffers. Detailed route stood at 32,934 violations 40% into its second pass, at 38 GB, when it was stopped after
about 30 minutes so that the records could be written. It left no routed database.

Power at the tree
-----------------

Sign-off's power check needs routed wires (``signoff run --only power`` on this database stopped with "extraction
found no routed net"), but its workload simulation ran and wrote the activity of every pin. ``flow/power_placed.tcl``
reads that activity with placement parasitics at TT and writes the same per-instance table. Run the same way on
``route-9``'s ``4_cts.odb`` with ``route-9``'s activity, it gives 44.61 mW for the standard cells against 44.35 mW from
sign-off on the routed design, so the estimate reads about 0.3 mW high. 1.2% (1.1) and 1.8% (1.0) of the pins kept
the default activity because the simulated netlist names them differently.

.. code-block:: text

   Standard-cell power by unit and class (mW)

   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | unit                | clock network | flops | combinational | hold buffers | mW    | later mW | change |
   +=====================+===============+=======+===============+==============+=======+==========+========+
   | front end           |          0.00 |  6.50 |         10.35 |         0.01 | 16.86 |    17.17 |   0.31 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | lanes               |          0.00 |  2.83 |          9.90 |         0.01 | 12.73 |    12.76 |   0.03 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | clock tree          |          6.61 |  0.00 |          0.00 |         0.00 |  6.61 |     7.31 |   0.70 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | sequencer           |          0.00 |  2.06 |          0.02 |         0.00 |  2.08 |     0.23 |  -1.85 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | residual            |          0.00 |  0.44 |          1.54 |         0.00 |  1.98 |     0.17 |  -1.81 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | dump                |          0.00 |  0.64 |          0.50 |         0.00 |  1.15 |     0.53 |  -0.61 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | top level           |          0.00 |  0.00 |          0.55 |         0.42 |  0.97 |     0.78 |  -0.19 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | filter_sum          |          0.00 |  0.38 |          0.38 |         0.00 |  0.76 |     0.39 |  -0.36 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | capture             |          0.00 |  0.64 |          0.01 |         0.00 |  0.65 |     0.07 |  -0.59 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | solver              |          0.00 |  0.13 |          0.21 |         0.00 |  0.33 |     0.33 |  -0.01 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | output              |          0.00 |  0.20 |          0.04 |         0.00 |  0.24 |     0.08 |  -0.16 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | sync_pipe           |          0.00 |  0.11 |          0.01 |         0.00 |  0.12 |     0.13 |   0.01 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | lite_regs           |          0.00 |  0.11 |          0.00 |         0.00 |  0.11 |     0.11 |   0.00 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+
   | reset synchronizers |          0.00 |  0.01 |          0.00 |         0.00 |  0.01 |     0.01 |   0.00 |
   +---------------------+---------------+-------+---------------+--------------+-------+----------+--------+

   Power by class (mW; the SRAM row is the views' clock-pin energy, an estimate)

   +----------------+-------+------------+----------+--------+
   | class          | mW    | leakage mW | later mW | change |
   +================+=======+============+==========+========+
   | SRAM           | 20.79 |       0.77 |    20.79 |   0.00 |
   +----------------+-------+------------+----------+--------+
   | clock network  |  6.61 |       0.03 |     7.31 |   0.70 |
   +----------------+-------+------------+----------+--------+
   | flops          | 14.06 |       0.03 |    10.31 |  -3.75 |
   +----------------+-------+------------+----------+--------+
   | combinational  | 23.51 |       0.35 |    21.94 |  -1.57 |
   +----------------+-------+------------+----------+--------+
   | hold buffers   |  0.43 |       0.00 |     0.53 |   0.10 |
   +----------------+-------+------------+----------+--------+
   | standard cells | 44.61 |       0.41 |    40.09 |  -4.52 |
   +----------------+-------+------------+----------+--------+

The gates and qualified buses took 4.5 mW off the standard cells, to 40.09 mW, against the goal of 39.9 mW. The
sequencer (-1.85 mW), residual (-1.81), dump (-0.61), capture (-0.59) and filter_sum (-0.36) came out close to their
planned savings (``runs/power-1.rst``). The clock network went up by 0.70 mW instead of down: the 56 BUFx4 gate
feeds draw 0.59 mW, because each toggles in every cycle ahead of its gate, and the 135 leaf buffers left on the
ungated tree draw 4.12 mW against 3.74 mW for 1.0's 242, since the ungated registers that remain are spread wider.
The front end reads 0.31 mW higher, which is not yet explained.

What was not run
----------------

Detailed routing was stopped before its end, so the ECO stage, sign-off and the project's post-layout checks were not
run on this trial. The power figures above are estimates from placement parasitics, not sign-off figures.
