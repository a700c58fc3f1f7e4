Power 1: savings table of release 1.0 and the plan for 1.1
==========================================================

Release 1.1 must bring the standard-cell power (``power_mw - macro_power_mw``) of the ``+test=workload`` run from
44.35 to at most 39.9 mW. Before any RTL change we split sign-off's per-instance power of release 1.0 by unit and by
class with ``scripts/power_table.py``, which reads ``power/instances.tsv`` of a sign-off run. The source is the sign-off
run of ``route-9`` (commit da32f4b, TT, workload run, 77.15 mW in all, 32.81 mW of it in the SRAMs).

.. code-block:: text

   python3 scripts/power_table.py build/signoff/full/power/instances.tsv

Release 1.0
-----------

.. code-block:: text

   Standard-cell power by unit and class (mW)

   +---------------------+---------------+-------+---------------+--------------+-------+
   | unit                | clock network | flops | combinational | hold buffers | mW    |
   +=====================+===============+=======+===============+==============+=======+
   | front end           |          0.00 |  6.48 |         10.30 |         0.01 | 16.80 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | lanes               |          0.00 |  2.83 |          9.99 |         0.01 | 12.82 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | clock tree          |          6.31 |  0.00 |          0.00 |         0.00 |  6.31 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | sequencer           |          0.00 |  2.07 |          0.02 |         0.00 |  2.08 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | residual            |          0.00 |  0.44 |          1.53 |         0.00 |  1.97 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | dump                |          0.00 |  0.64 |          0.51 |         0.00 |  1.15 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | top level           |          0.00 |  0.00 |          0.54 |         0.43 |  0.98 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | filter_sum          |          0.00 |  0.38 |          0.38 |         0.00 |  0.76 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | capture             |          0.00 |  0.64 |          0.02 |         0.00 |  0.66 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | solver              |          0.00 |  0.13 |          0.21 |         0.00 |  0.34 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | output              |          0.00 |  0.20 |          0.04 |         0.00 |  0.24 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | sync_pipe           |          0.00 |  0.11 |          0.01 |         0.00 |  0.12 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | lite_regs           |          0.00 |  0.11 |          0.00 |         0.00 |  0.11 |
   +---------------------+---------------+-------+---------------+--------------+-------+
   | reset synchronizers |          0.00 |  0.01 |          0.00 |         0.00 |  0.01 |
   +---------------------+---------------+-------+---------------+--------------+-------+

   Power by class (mW; the SRAM row is the views' clock-pin energy, an estimate)

   +----------------+-------+------------+
   | class          | mW    | leakage mW |
   +================+=======+============+
   | SRAM           | 20.81 |       0.77 |
   +----------------+-------+------------+
   | clock network  |  6.31 |       0.03 |
   +----------------+-------+------------+
   | flops          | 14.05 |       0.03 |
   +----------------+-------+------------+
   | combinational  | 23.54 |       0.35 |
   +----------------+-------+------------+
   | hold buffers   |  0.45 |       0.00 |
   +----------------+-------+------------+
   | standard cells | 44.35 |       0.41 |
   +----------------+-------+------------+

   Standard-cell leakage by threshold voltage (mW)

   +------+------------+
   | Vt   | leakage mW |
   +======+============+
   | RVT  |      0.008 |
   +------+------------+
   | LVT  |      0.044 |
   +------+------------+
   | SLVT |      0.362 |
   +------+------------+

   Flops by unit

   +---------------------+-------+-----------+
   | unit                | flops | uW a flop |
   +=====================+=======+===========+
   | front end           |  3098 |      2.09 |
   +---------------------+-------+-----------+
   | lanes               |  1333 |      2.12 |
   +---------------------+-------+-----------+
   | sequencer           |  1598 |      1.29 |
   +---------------------+-------+-----------+
   | residual            |   234 |      1.88 |
   +---------------------+-------+-----------+
   | dump                |   512 |      1.26 |
   +---------------------+-------+-----------+
   | filter_sum          |   200 |      1.92 |
   +---------------------+-------+-----------+
   | capture             |   496 |      1.29 |
   +---------------------+-------+-----------+
   | solver              |  3223 |      0.04 |
   +---------------------+-------+-----------+
   | output              |  1071 |      0.19 |
   +---------------------+-------+-----------+
   | sync_pipe           |    80 |      1.38 |
   +---------------------+-------+-----------+
   | lite_regs           |   166 |      0.66 |
   +---------------------+-------+-----------+
   | reset synchronizers |     8 |      1.02 |
   +---------------------+-------+-----------+

The clock network (instances of the tree, the gates and the root pads) reads 6.31 mW against sign-off's
``clock_power_mw`` of 6.34. The SRAM row is the views' clock-pin energy, which the kit's models charge on every edge,
and is not part of the goal. A flop behind a closed gate costs about 0.05 uW against 1.3 to 2.1 uW clocked.

Duty cycles in the workload
---------------------------

The workload run takes 48,575 cycles from the start of the job to its last pair: two sweeps, each one filter pass of
2,048 cycles and 20 MAC passes of 1,024 cycles, then the output pass of 2,048 cycles, with the solves and pass changes
in the remaining 1,471 cycles. The lane outputs that ``filter_sum`` and ``residual`` use (``part_*``) are wanted only
in the filter and output passes, 6,144 cycles or 12.6% of the job. The segment sums that ``dump`` takes (``seg_*``)
are wanted once every 256 cycles in each lane during the 40,960 cycles of MAC passes. The sequencer's tables, saved
parameters and status change at a pass change, a segment end or a solve, a few hundred cycles of the job.

Planned measures
----------------

Each expected saving is the unit's power from the table above times the share of its flops that a gate can close and
the share of the workload that the gate is closed, with the combinational power behind a quiet register taken to fall
by the same share. The savings estimated at the tree and measured by sign-off are in the last three columns.

=====  ===============================================================  ==================  ==============  ==============  ==============  ==============
Item   Measure                                                          1.0 power (mW)      expected (mW)   ``int-1`` tree  ``cts-4c`` tree sign-off
=====  ===============================================================  ==================  ==============  ==============  ==============  ==============
M1     sequencer tables and counters behind clock gates                 2.08 (1,598 flops)  1.5             1.85            1.85            1.85
M2     capture registers behind gates outside their loads               0.66 (496 flops)    0.45            0.59            0.59            0.59
M3     ``dump`` takes ``seg_*`` on ``seg_valid`` only, banks gated      1.15                0.95            0.61            0.62            0.62
M4     ``residual`` takes ``fs_*`` on their valid only, banks gated     1.97                1.7             1.81            1.81            1.80
M5     ``filter_sum`` takes ``part_*`` on ``part_valid`` only           0.76                0.65            0.36            0.37            0.36
M6     clock leaves behind the new gates, less the gates' own power     6.31                0.7             -0.70           1.30            1.18
M7     Vt recovery by slack on the routed database                      0.36 (SLVT leakage) 0.1             not done        not done        not done
\      total, with the other units                                      44.35               6.05            4.52            6.85            6.69
=====  ===============================================================  ==================  ==============  ==============  ==============  ==============

The last column is sign-off's own figure, ``power/instances.tsv`` of run ``route-10`` (``runs/route-10.rst``, the 1.1
candidate built from caddc03) against that of ``route-9``, both read by ``scripts/power_table.py``. The standard cells
draw 37.65 mW against 44.35 mW, 15.1% less, and the goal of 39.9 mW passes in sign-off's ``goals`` check. The clock
network draws 5.13 mW, flops 10.16, combinational cells 21.99 and hold buffers 0.38 mW. SLVT leakage rose from
0.362 to 0.383 mW.

The two tree columns are the change by unit between ``route-9``'s tree and a 1.1 tree, both estimated with
``flow/power_placed.tcl`` from placement parasitics and each design's own workload activity. They are not sign-off
figures: the estimate read 44.61 mW on ``route-9``'s tree against sign-off's 44.35 mW on its routed design. The tree
of trial ``int-1`` (``runs/int-1.rst``) was NO-GO on skew, with twice the hold buffers of 1.0, and gives 40.09 mW.
The tree of ``cts-4c`` (``runs/cts-4.rst``), the first that ``make check-cts`` passes, gives 37.76 mW. The totals
also hold the front end (+0.31 and +0.15 mW), the output unit (-0.16), the top level (-0.19 and -0.34) and hold
buffers. The sign-off column above replaces them as the measured saving.

The dump saved less than planned because its slot adders in front of the gated registers still follow ``seg_*`` in
every MAC cycle, and filter_sum's three-lane sum ahead of its first gate likewise. In ``int-1`` the clock network rose
instead of falling (M6): every gate is fed through a BUFx4 that toggles in every cycle (0.59 mW for 56 feeds), and
the tree buffers drew 6.39 mW against 6.25 mW in 1.0, because that tree's hook loaded the trunk with long wires and
moved leaves up. In ``cts-4c`` the feeds still draw 0.61 mW and the 56 gates 0.05 mW, but the tree and pad buffers
draw 4.30 mW, so the clock network falls by 1.30 mW. M7 was tried on ``route-9``'s routed database and did not finish
(``runs/vt-1.rst``), so it is not in the flow.

The plan gives about 38.3 mW against the goal of 39.9 mW. The front end (16.80 mW) and the lanes (12.82 mW) are busy in
every pass and keep their clocks. Gating the Farrow pipelines outside passes would save at most about 0.1 mW and is
not done. The sync pipe is not gated, so its latency stays fixed.
