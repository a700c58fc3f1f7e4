Lanes and accumulation
~~~~~~~~~~~~~~~~~~~~~~

The lanes (``orxeq_lane``, ``LANES`` instances) do every multiply of a sweep. Each lane takes two operands from the
operand bus in every slot, forms one complex product at full width and adds it into a pair of 40-bit accumulators.
In a MAC pass a lane sums conj(p(n)) q(n) over each 256-sample segment and hands the segment to the dump
(``orxeq_dump``), which writes correlations to u_corr and system entries to u_system. In a filter or output pass each
lane multiplies one tap per phase and emits one partial sum per sample. ``orxeq_filter_sum`` adds the partials and
narrows them to y_f(n), and ``orxeq_residual`` sums the squared magnitude of x_d(n) - y_f(n) over the valid window of
the pass. The model of all four units is ``model/datapath.py``.

Operands
^^^^^^^^

A lane multiplies a by b, where a and b are taken from the source codes below and either may be conjugated. The
product is

    re = a_re b_re - a_im b_im,  im = a_re b_im + a_im b_re

with a LSB of 2^-30 for two samples and 2^-29 for a tap and a sample. A conjugate negates the imaginary part before the
multiply, saturated to 32767 (the bus never carries -32768, so the saturation does not act in operation).

======  ==========================================
Code    Source
======  ==========================================
0..16   window element, z(n - 8 + code)
17      x_d(n)
18      d(n)
19      w(n)
20, 21  the lane's tap of phase 0 and of phase 1
======  ==========================================

For a MAC job a = conj(p) and b = q, so a conjugated Phi on the p side enters unconjugated. Phi_0..Phi_2 are codes 9, 8
and 7, Phi_3..Phi_5 the same codes conjugated, Phi_6 is code 18 and Phi_7 code 19.

===========  =============  =====================  ==============  =====================
Job          a              a conjugated           b               b conjugated
===========  =============  =====================  ==============  =====================
0..15        17 (x_d)       yes                    job (z(n+l))    no
16..51       Phi_i          unless i in 3..5       Phi_k           if k in 3..5
52..59       Phi_i          unless i in 3..5       17 (x_d)        no
===========  =============  =====================  ==============  =====================

For example job 27 is A(1,4): i = 1 and k = 4, so a is code 8 conjugated and b is code 8 conjugated, and the lane sums
conj(z(n)) conj(z(n)).

In a filter or output pass lane k handles tap t = ph LANES + k in phase ph. The tap is a, never conjugated, and b is
code 9 - (t mod 3), conjugated when t >= 3. A phase with t >= 6 multiplies nothing but still passes through the lane,
so that every lane emits its partial of sample n in the same cycle. At ``LANES`` = 3 lane 1 computes
h1 z(n) + g1 conj z(n), and at ``LANES`` = 4 lane 0 computes h0 z(n+1) + g1 conj z(n).

A lane decodes only the jobs that the schedule gives it (job mod ``LANES`` = ``LANE``, below 60). Any other job number
in a MAC pass, the idle code 63 included, leaves the lane idle with its clock stopped. In filter and output passes the
job field is ignored and every lane works.

Lane pipeline
^^^^^^^^^^^^^

=======  ============================================================================================
Stage    Work
=======  ============================================================================================
s0       job decode, operand select and conjugate, registered (the only register after the bus)
s1       radix-4 Booth rows of both products of a part, reduced to a sum and a carry word (33 bits)
s2       carry-propagate add, giving re and im at 33 bits (zero for an empty slot)
acc      (clear ? 0 : acc) + product, at 40 bits
=======  ============================================================================================

A slot on the bus in cycle t leaves its segment result or partial sum in cycle t + 4. The clear is taken on the first
valid slot of a segment (n mod 256 = 0) in a MAC pass and on phase 0 in a filter or output pass. ``seg_valid`` is high
for one cycle after the slot with n mod 256 = 255 has been added, and ``part_valid`` after phase 1. In that cycle
``seg_re``/``seg_im`` and ``part_re``/``part_im`` are the accumulator itself (``part_*`` are its low 36 bits), so they
must be taken in that cycle. Empty slots add zero without a clear, so gaps in the bus only delay the result.

Every lane register is clocked through an ``orxeq_clock_gate`` that is open while a slot for the lane is on the bus or
any stage holds a valid slot. The taps are read straight from the ``taps`` port and must not change from the first
slot of a filter or output pass until 2 cycles after its last.

Widths
^^^^^^

Every bus operand is within +-32767 and a tap within -32768..32767, so a part of one product is below 2^31 in
magnitude (2 x 32767^2 for two samples). The largest sums are these.

============================  ==============================  =====================  ========
Quantity                      Bound                           Kept in                Margin
============================  ==============================  =====================  ========
segment, 256 products         256 x 2 x 32767^2 < 2^39        40-bit accumulator     1 bit
system entry, 4 segments      < 2^41                          42 bits in the dump    1 bit
lane partial, 2 products      < 2^32                          36 bits                4 bits
filter sum, 6 products        < 6 x 2^31 < 2^34               36 + log2(LANES) bits  2 bits
residual, 1,024 samples       1024 x 2 x 65534^2 < 2^43       48 bits                5 bits
============================  ==============================  =====================  ========

A full 1,024-sample system entry could reach 2^41 and does not fit 40 bits, which is why system jobs are dumped per
segment and summed in the dump. The correlation word divides a segment by 2^8, so it stays below 2^31 and its
saturation never acts with bus operands.

Filter output
^^^^^^^^^^^^^

``orxeq_filter_sum`` adds the lanes' partials of one sample at 36 + log2(``LANES``) bits and narrows once:

    y_f = sat(rhe(sum / 2^14), -32767, 32767)  per part

It takes ``part_valid``, ``part_index``, ``part_kind`` and ``part_xd`` from lane 0 (all lanes are in step) and
``part_re``/``part_im`` of every lane. ``fs_*`` follow ``part_valid`` by 2 cycles with x_d(n) carried along, so y_f(n)
and x_d(n) leave together. Outside reset and scan shift, ``fs_index``, ``fs_kind``, ``fs_yf``, ``fs_xd`` and
``fs_inside`` change only at an edge that leaves ``fs_valid`` high, and hold the last sample in between.

Residual
^^^^^^^^

``orxeq_residual`` forms e(n) = x_d(n) - y_f(n) per part at 17 bits and adds er^2 + ei^2 of the samples inside the
valid window into a 48-bit sum, which is cleared by the sample with n = 0. ``res_valid`` is high for one cycle,
4 cycles after the ``fs_valid`` of n = 1023, with ``res_kind`` the kind of the pass. ``res_energy`` then holds until
the next pass starts. The LSB is 2^-30.

Valid window
^^^^^^^^^^^^

The system entries and both residual energies are summed only over the samples inside the valid window, which the
front end marks with ``op_inside`` (see the front end's valid window). In a MAC pass a lane adds a zero product for a
system job (16 to 59) when ``op_inside`` is low. The slot still takes the segment clear at n mod 256 = 0 and still
ends the segment at n mod 256 = 255, so every entry keeps its four segments and the dump is unchanged. Search jobs add
every slot, because their peak only has to be found, and a window per lag would give the 16 lags different sample
counts.

In a filter or output pass the flag travels with the sample as ``part_inside`` and ``fs_inside``, and
``orxeq_residual`` adds e(n) only when ``fs_inside`` is high. The output pass still streams all 1,024 pairs. The pairs
before ``first`` and after ``last`` fall outside the window, and their x_d or y_f include zeros read outside the
captures: pairs 0, 1 and 1023 at D = 0, pairs 0 to 6 and 1023 at D = 5, and pairs 0 and 1020 to 1023 at D = -3. The
residual bound of the widths table still holds, since the window never has more than 1,024 samples.

Dump
^^^^

The dump has one slot per lane. When a lane's ``seg_valid`` is high its slot takes the segment:

* search job (0..15): the slot holds the segment, and a u_corr write is queued at address {job[3:0], segment},
* system job (16..59): segment 0 is loaded and segments 1 to 3 are added at 42 bits, and after segment 3 a u_system
  write is queued at address job - 16.

Queued slots are issued lowest lane first. Correlations go out one a cycle, starting 2 cycles after ``seg_valid``, each
part as sat32(rhe(acc / 2^8)). For example a segment of 0x00_0000_0180 (384) gives 2 (1.5 rounds to even) and 0x280
gives 2 as well.

System entries pass one at a time through a float converter that starts at shift s = 0 and, while either rounded part
needs more than 24 signed bits, shifts both parts right by one bit a cycle. The bits shifted out are kept as a guard bit
and a sticky bit, so each try rounds half to even from the exact 42-bit sum and the result never rounds twice. An entry
takes s + 2 cycles from its load to its ``sys_wen``. The word is

=========  ======================
Bits       Field
=========  ======================
[23:0]     real mantissa
[47:24]    imaginary mantissa
[52:48]    shift s
[63:53]    zero
=========  ======================

with value m 2^s in units of 2^-30. For example the sum (2^30, -3) does not fit at s = 7, because 2^30 / 2^7 = 2^23, so
s = 8 and the mantissas are 2^22 and rhe(-3 / 256) = 0 (word 0x0008_0000_0040_0000). The largest sum, just below
2^41, needs s = 18 or 19.

``dump_idle`` is high when no lane presents a segment, no slot waits, the converter is free and no write is on the
ports. After the last MAC pass it falls within 5 cycles of the last slot and rises again at most
2 + LANES x 21 cycles after the last ``seg_valid`` (63 + 2 cycles at ``LANES`` = 3 with every entry at s = 19).
A new segment must not reach a lane's slot while that slot still waits, which holds because segments of one lane are
256 slots apart.

Qualified buses and clock gates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lanes' outputs change in every cycle in which a lane works, which is most of a job, but the dump needs ``seg_*``
only in the cycle of ``seg_valid`` and ``orxeq_filter_sum`` needs ``part_*`` only in the cycle of ``part_valid``. We
therefore take each bus only into registers that are clocked through an ``orxeq_clock_gate`` whose enable is the
bus's valid qualifier. When the qualifier is low, outside reset and scan shift, the bus is quiet for its consumer: the
registers in the table below keep their values at the next edge, whatever the bus carries, so nothing behind them
moves.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bus
     - Qualifier
     - Taken by
   * - ``seg_re``, ``seg_im``, ``seg_job``, ``seg_index`` of lane k
     - ``seg_valid[k]``
     - ``u_dump.g_slot[k]``: ``stored_re``, ``stored_im``, ``stored_job``, ``stored_index``
   * - ``part_re`` and ``part_im`` of every lane, ``part_index``, ``part_kind``, ``part_xd`` and ``part_inside`` of
       lane 0
     - ``part_valid`` of lane 0
     - ``u_filter_sum``: ``sum_re``, ``sum_im``, ``sum_index``, ``sum_kind``, ``sum_xd``, ``sum_inside``
   * - ``fs_index``, ``fs_kind``, ``fs_yf``, ``fs_xd``, ``fs_inside``
     - ``fs_valid``
     - ``u_residual``: ``error_re``, ``error_im``, ``error_first``, ``error_last``, ``error_inside``, ``error_kind``

The rest of the data registers of the three units are gated by bank as well, one gate a bank, each with its enable
taken straight from a flop. The gate is a bank's only hold. There is no load enable behind it, so a bank changes
at every edge that its gate passes and at no other. A gate passes the edge that ends a cycle in which its enable is
high, and also every edge while ``rst_n`` is low or ``scan_en`` is high. The flop counts are those at ``LANES`` = 3.

.. list-table::
   :header-rows: 1
   :widths: 28 50 8 14

   * - Gate
     - Bank
     - Flops
     - Open when
   * - ``u_dump.g_slot[k].u_slot_gate``
     - ``g_slot[k].stored_re``, ``stored_im``, ``stored_job``, ``stored_index``
     - 92 each
     - ``seg_valid[k]``
   * - ``u_dump.u_corr_gate``
     - ``corr_waddr``, ``corr_wdata``
     - 70
     - ``dump_busy``
   * - ``u_dump.u_convert_gate``
     - ``work_re``, ``work_im``, ``guard_re``, ``guard_im``, ``sticky_re``, ``sticky_im``, ``shift``, ``address``
     - 100
     - ``dump_busy``
   * - ``u_dump.u_write_gate``
     - ``sys_waddr``, ``sys_wdata``
     - 71
     - ``converter_busy``
   * - ``u_filter_sum.u_sum_gate``
     - ``sum_re``, ``sum_im``, ``sum_index``, ``sum_kind``, ``sum_xd``, ``sum_inside``
     - 121
     - ``part_valid``
   * - ``u_filter_sum.u_fs_gate``
     - ``fs_yf``, ``fs_xd``, ``fs_index``, ``fs_kind``, ``fs_inside``
     - 77
     - ``sum_valid``
   * - ``u_residual.u_error_gate``
     - ``error_re``, ``error_im``, ``error_first``, ``error_last``, ``error_inside``, ``error_kind``
     - 39
     - ``fs_valid``
   * - ``u_residual.u_square_gate``
     - ``square_re_low``, ``square_re_high``, ``square_im_low``, ``square_im_high``, ``square_first``,
       ``square_last``, ``square_inside``, ``square_kind``
     - 105
     - ``error_valid``
   * - ``u_residual.u_energy_gate``
     - ``sample_energy``, ``energy_clear``, ``energy_last``, ``energy_kind``
     - 38
     - ``square_valid``
   * - ``u_residual.u_sum_gate``
     - ``res_energy``, ``res_kind``
     - 50
     - ``energy_valid``

``dump_busy`` is high in exactly the cycles in which a bit of ``pending`` is set or ``converter_busy`` is high. It is
registered from the next state of both, so that the gate takes its enable from a flop. Every gate of these three
units does so. In the sequencer six gates open on a decode of flops instead (``control.rst``, Clock gates). ``sys_wdata[63:53]`` are
constant zero, so synthesis keeps 53 of its bits. The valid flags of the pipelines (``sum_valid``, ``fs_valid``,
``error_valid``, ``square_valid``, ``energy_valid``, ``res_valid``) and the dump's ``pending``, ``converter_busy``,
``dump_busy``, ``corr_wen`` and ``sys_wen`` keep their synchronous reset and are clocked in every cycle.

An open gate does not mean that the bank holds a result. The converter shifts in the cycle of its write and while
only correlations wait, and the correlation registers take zero while an entry is converted. Nothing reads them
then, so a check can expect these banks to hold only while their gate is closed.

A filter or output pass opens the gates of ``orxeq_filter_sum`` and ``orxeq_residual`` once a sample, 1,024 times
in its 2,048 cycles, and a MAC pass never. A slot gate opens once per segment of its lane, every 256 cycles of a MAC
pass. Note that ``res_energy`` and ``res_kind`` therefore hold from the last sample of a pass to the first sample of
the next.

Ports
^^^^^

=============================================  =====  ==================================================================
Port                                           Dir    Meaning
=============================================  =====  ==================================================================
``clk``, ``rst_n``, ``scan_en``                in     core clock, synchronized core reset, scan enable of the clock gates
``op_*``, ``taps[6*32-1:0]``                   in     operand bus and taps (lane)
``seg_valid``, ``seg_job[5:0]``,               out    segment result of a MAC job (lane)
``seg_index[1:0]``, ``seg_re/im[39:0]``
``part_valid``, ``part_index[9:0]``,           out    filter partial of sample n with x_d(n) (lane)
``part_kind[1:0]``, ``part_re/im[35:0]``,
``part_xd[31:0]``, ``part_inside``
``fs_valid``, ``fs_index[9:0]``,               out    filter output y_f(n) and x_d(n) (filter_sum)
``fs_kind[1:0]``, ``fs_yf[31:0]``,
``fs_xd[31:0]``, ``fs_inside``
``res_valid``, ``res_kind[1:0]``,              out    pass energy (residual)
``res_energy[47:0]``
``corr_wen``, ``corr_waddr[5:0]``,             out    u_corr write port (dump)
``corr_wdata[63:0]``
``sys_wen``, ``sys_waddr[6:0]``,               out    u_system write port (dump)
``sys_wdata[63:0]``
``dump_idle``                                  out    nothing queued or being written (dump)
=============================================  =====  ==================================================================

The dump takes every lane's ``seg_*`` as one vector, lane k in bits [k W +: W], and ``orxeq_filter_sum`` takes
``part_re`` and ``part_im`` the same way.

Unit test
^^^^^^^^^

``tests/unit/datapath/run.sh`` builds the four units with Verilator at 3 and at 4 lanes and drives them from a
registered operand bus. Three cases are run, each a filter or output pass followed by every MAC pass of a sweep:
random operands over +-32767 with random taps, operands at +-32767 that bring the segment sums to 0.9999 of the 40-bit
range and saturate y_f, and small operands whose entries need shifts of 0 and 3. The last case runs as an output pass
with 30% empty slots and one MAC pass with gaps. The cases take the valid windows of D = -200, 0 and 400 (1 to 822,
2 to 1022 and 402 to 1022), so the last one has a system segment with no sample inside. Every segment result,
partial, window flag, y_f, energy and memory write is compared with ``model/datapath.py`` and with ``system_word`` of
``model/solver.py``.
