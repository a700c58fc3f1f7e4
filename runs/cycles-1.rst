Cycle budget of a lag move
==========================

Run ``cycles-1``, 2026-12-26, on the RTL of commit d3ead8b. A job of three lag moves took longer than the longest-job
table of the control chapter allowed. This record gives the measurement, the cause and the corrected table. Only the
documents changed, in commit 3ac87fa.

What was seen
-------------

At four lanes, with ``m_out_tready`` high, both captures constant (reference 0x80008000, observation 0x80007FFF),
DELAY_INIT = 0x0000FFFF and FREQ_INIT = 0x80000000, the job makes three lag moves, finds the peak off lag 0 a fourth
time and ends on the lag limit (RESULT 0xC4, DELAY 0xFFF3FFFF). Pair 1023 was accepted 31,236 cycles after the job's
first cycle, against 4 x 7,281 + 2,100 = 31,224 from the table. Each sweep took 7,289 cycles in SWEEP and one decision
cycle. Over other captures a sweep that ends in a lag move took 7,272 to 7,290 cycles at four lanes and 9,293 to 9,324
at three, against 7,281 and 9,316.

How it was measured
-------------------

A scratch Verilator bench of the whole block, built from ``design.json``'s RTL and ``rtl/sim`` at ``LANES`` = 3 and 4,
counted the parts of each sweep through hierarchical references. It was not kept. Per sweep of the case above:

======  ===========  ==================  ==========================  ============  ===============  =================
LANES   Start        Pass changes        Last slot to ``seg_valid``  Entry shifts  Write, complete  SWEEP + decision
======  ===========  ==================  ==========================  ============  ===============  =================
4       11           5 x 3               13                          18 (x 4)      +94, +95         7,289 + 1
3       11           7 x 3               13                          18 (x 3)      +74, +75         9,323 + 1
======  ===========  ==================  ==========================  ============  ===============  =================

The last two columns count from the last slot of the last pass: the last ``u_system`` write and the cycle in which
the sweep is complete.

Cause
-----

The derivation under the refinement table counted the drain from the lane, 4 + 2 + N x 21 cycles with the last pass
change taking 2 of them. The last slot first crosses 9 pipeline stages of the front end, no pass change overlaps the
drain, the first slot of a sweep comes 11 cycles after it starts, and a pass change takes 3 cycles, not 4. A refinement
sweep has 20 or 15 pass changes, whose spare cycle each covers the difference. A lag move has 7 or 5, which do not.

The float conversion of a system entry shifts at most 18 times, not 19: an entry sums at most 1,021 products whose
parts stay below 2^31 (the valid window), and 1,021 x 2^13 is below 2^23. With that bound a lag move takes at most
2,048 + 7 x 1,024 + 11 + 7 x 3 + 9 + 4 + 2 + 3 x 20 + 1 = 9,324 cycles at three lanes and 7,290 at four, the
measured maxima.

Change
------

======================================  ==========  ==========  ==========  ==========
Row                                     Before, 3   After, 3    Before, 4   After, 4
======================================  ==========  ==========  ==========  ==========
pass changes and drain, refinement      151         151         152         152
pass changes and drain, lag move        99          107         112         121
one lag move                            9,316       9,324       7,281       7,290
three lag moves                         27,948      27,972      21,843      21,870
longest job                             99,644      99,668      78,182      78,209
======================================  ==========  ==========  ==========  ==========

The refinement table keeps its totals (48,665 and 38,427): its start, pass changes and drain need at most 146 and 151
cycles. The longest job stays 93.8 us at three lanes and 73.6 us at four. The control unit bench
(``tests/unit/control/run.sh``), whose limit follows the table, then gave 99,594 cycles against 99,668 and 78,153
against 78,209 for its longest job, and 48,636 and 38,408 for the budget job, BENCH PASS at both lane counts. The
longest job is still not run in the top-level bench, as the test plan says.
