Front end
~~~~~~~~~

The front end (``orxeq_frontend`` with ``orxeq_farrow``, ``orxeq_nco`` and ``orxeq_quarter_wave``) reads the capture pair
of the running job and turns it into the operand bus of the lanes. Every pass walks the capture once. For each sample n
the front end delivers the aligned reference x_d(n), its derivative d(n), the weighted observation w(n) and the window
z(n-8) to z(n+8) of the derotated observation. A MAC pass sends one operand slot per sample, and a filter or output pass
sends two (``op_phase`` 0, then 1) with the same data.

Ports
^^^^^

=====================================  =====  ==========================================================================
Port                                   Dir    Meaning
=====================================  =====  ==========================================================================
``clk``, ``rst_n``                     in     core clock, synchronous active-low reset
``pass_start``                         in     one-cycle pass request, taken only while ``pass_ready`` is high
``pass_ready``                         out    no request is waiting. High again soon after a pass begins
``pass_kind[1:0]``                     in     0 MAC pass, 1 filter pass, 2 output pass
``pass_jobs[LANES*6-1:0]``             in     job of each lane, passed on as ``op_jobs``
``pass_pair``                          in     not used, the top selects the banks
``pass_tau[25:0]``                     in     delay, Q10.16 (D in [25:16], mu in [15:0])
``pass_freq[31:0]``                    in     frequency word f
``ref_rd_en``, ``ref_rd_addr[7:0]``    out    read of the reference bank
``ref_rd_data[127:0]``                 in     read data, valid in the cycle after the read and held until the next one
``obs_rd_en``, ``obs_rd_addr[7:0]``    out    read of the observation bank
``obs_rd_data[127:0]``                 in     as ``ref_rd_data``
``out_pop``                            in     one pair has left the output FIFO
``op_*``                               out    operand bus, see the unit interfaces above
=====================================  =====  ==========================================================================

Steps and passes
^^^^^^^^^^^^^^^^

The front end works in steps. In one step it takes one observation sample into the derotation, one reference sample
into the Farrow nodes, and sends the slot or slots of one output sample n. A step lasts one cycle in a MAC pass and two
cycles in a filter or output pass. The observation runs eight samples ahead of n, because the window reaches up to
z(n+8), and the reference runs one sample ahead, because the newest Farrow node is x(n-D+1).

Each step shifts the window by one position, whether or not it carries an observation sample. A step without one pushes
a zero. The window therefore stays aligned when two passes overlap. At the end of a pass the last eight output samples
are sent while the next pass already pushes its first observation samples, and ``op_window`` hides whatever lies
outside 0 to 1023 for the current n. A pass change then costs only the three lead steps that fill the Farrow nodes,
so the bus is idle for exactly 3 cycles between two passes when the next request is waiting. The unit test measures
this gap.

A request is held in a one-deep buffer, and ``pass_ready`` is low while it waits there. The request leaves the buffer
when the observation side of the previous pass has finished, which is about eight samples before the end of that pass,
or one cycle after ``pass_start`` when the front end is idle. The sequencer can therefore request the next pass more
than 1,000 cycles before it is needed. The observation side of a waiting pass starts only when the reference side of the running pass has
at most five samples left, which keeps the two passes apart in the Farrow nodes.

In an output pass a step is issued only while fewer than 16 samples are in flight. The count rises with the first slot
of each output sample and falls with ``out_pop``. A core reset clears it together with the output FIFO.

The per-pass values are kept where they are used. D sets the first reference sample at the start of the reference lead.
Each Farrow stage that multiplies by mu or mu/6, and the output register of ``op_jobs`` and ``op_kind``, loads its copy
when the first slot of a pass reaches it, so slots of the previous pass still in the pipeline keep their own values.
The copies for the multiplies hold the radix-4 Booth digits of the multiplier rather than the value. The NCO keeps its
own copy of f.

mu/6 is a product of two per-pass constants, so it is not built as a parallel multiplier. After the pass arms, a small
accumulator adds mu 4^k for k = 0 to 8 (nine cycles, 87381 = 4^0 + ... + 4^8) and then 2^15 (one cycle), and mu/6 is
read from the sum with a tie cleared to even. It is ready ten cycles after arm. The first slot of a pass reaches the
mu/6 stage at least fifteen cycles after arm, the shortest case being a request to an idle front end.

Bank reads
^^^^^^^^^^

Samples are taken straight from the read data of the bank, which holds its word until the next read. A word is read in
the cycle in which the last sample of the previous word is used, so each stream reads once every four steps. A
reference sample outside 0 to 1023 reads as zero and causes no read. When a new pass arms, the front end forgets which
words it has loaded and reads them again, because the bank multiplexer may now point at the other pair. For the same
reason the sequencer must not start a pass on another pair while the previous pass still reads, which holds because a
pair is released only after its output pass has sent its last pair.

Farrow interpolator
^^^^^^^^^^^^^^^^^^^

With r = n - D, the nodes x(r-2), x(r-1), x(r) and x(r+1) are combined into the Farrow coefficients of the cubic
Lagrange interpolator, multiplied by 6 so that they stay integers. The polynomial is then evaluated in mu by Horner's
rule. mu is the integer tau[15:0] (0 to 65535, units of 2^-16), and rhe(v, k) is v / 2^k rounded half to even. All values
are integers in units of 2^-15, computed separately for the real and imaginary parts.

===============  =====================================================  =====
Value            Definition                                             Bits
===============  =====================================================  =====
``cubic``        x(r-2) - 3 x(r-1) + 3 x(r) - x(r+1)                    19
``square``       3 (x(r-1) - 2 x(r) + x(r+1))                           20
``linear``       -x(r-2) + 6 x(r-1) - 3 x(r) - 2 x(r+1)                 20
``inner``        square + rhe(mu cubic, 16)                             21
``slope_part``   linear - rhe(mu square, 16)                            21
``product``      rhe(mu inner, 16)                                      21
``outer``        linear + product                                       22
``slope``        slope_part + 3 product                                 23
``mu_sixth``     rhe(87381 mu, 16), which is mu/6 in units of 2^-19     17
x_d(n)           sat(x(r) + rhe(mu_sixth outer, 19))                    16
d(n)             sat(rhe(174763 slope, 20))                             16
===============  =====================================================  =====

sat limits to -32767 and +32767. The derivative uses the identity x' = 3 V1 - 2 c1 - c2 mu, where V1 = c1 + c2 mu +
c3 mu^2 is the Horner term that the sample needs anyway, so it costs one multiply by mu and one multiply by the constant
174763 (2^20/6). Note that at mu = 0 the output is exactly x(n-D) and d(n) is the first-order coefficient. The widths
hold for any 16-bit nodes, -32768 included. For a tone of amplitude 0.6 at 0.013 cycles per sample the output stays within about 1 LSB of the
ideal delayed tone, and d(n) within about 2 LSB of its ideal derivative.

NCO and derotation
^^^^^^^^^^^^^^^^^^

The phase accumulator is loaded with 2^21 - 512 f when a pass arms and advances by f with every observation sample,
so it holds theta(n) + 2^21 with theta(n) = f (n - 512) mod 2^32 in every pass. Its top ten bits are the phase index,
which is theta rounded to the nearest of 1,024 steps (half a step rounds up). The quadrant is q = index[9:8] and the
step k = index[7:0]. The table holds 257 entries of the first quadrant, both ends included:

    T[k] = round(32767 sin(2 pi k / 1024)),  k = 0 .. 256

which runs from T[0] = 0 to T[256] = 32767. Phase 0 is therefore rotated by exactly sin = 0 and cos = 32767, and
every frequency word below 2^12 in magnitude leaves the observation unrotated over the whole pass. The rotation used
is within half a step (pi/1024) of theta. Once the phase moves over many steps, that is a phase error of about
1.8e-3 rad rms, or -55 dB against the signal.

=====  ===========  ===========
q      sin          cos
=====  ===========  ===========
0      T[k]         T[256-k]
1      T[256-k]     -T[k]
2      -T[k]        -T[256-k]
3      -T[256-k]    T[k]
=====  ===========  ===========

``model/quarter_wave_table.py`` computes the table and writes ``rtl/orxeq_quarter_wave.sv``. The NCO folds the step
into 0 to 128 (k, or 256 - k above 128) and reads T at the folded step and at 256 minus it, then swaps the two back.
Each of the two lookups therefore sees only one half of the table, stored as 128 entries, and the shared entry T[128]
is a constant selected by bit 7 of the folded step. The NCO registers the magnitudes and the signs of sine and
cosine, and the sign is applied to the Booth digits of the product, so no negation is needed. A zero magnitude has
no non-zero digit, so its sign has no effect. The derotated sample is

    z_re = sat(rhe(y_re cos + y_im sin, 15)),  z_im = sat(rhe(y_im cos - y_re sin, 15))

Both sums stay below 2^31 in magnitude for full-scale inputs, -32768 included, because the table never exceeds 32767.

The entries lie on the step edges rather than at their middles so that phase 0 is held. A table taken at the
middles rotates by pi/1024 at f = 0 and steps by 2 pi/1024 at n = 512 for any small f, which the alignment reads as
about 9e-6 rad/sample of frequency.

Weighted observation and window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The weighted observation is w(n) = rhe((n - 512) z(n), 10) per part. Its magnitude never exceeds 16384, so it never
saturates. It is formed in one step while z(n) moves from window position 9 to 8, from a position index that restarts
when sample 7 of a pass enters the window. The index is kept as the five Booth digits of n - 512.

``op_window`` carries z(n-8+l) in bits [32l+31:32l]. An element whose sample index lies outside 0 to 1023 is forced to
zero by a registered mask, which is applied after the window register because the same element can be valid for the
next pass.

Valid window
^^^^^^^^^^^^

A sample n is inside the valid window when every operand of the fit lies inside both captures: the Farrow nodes
x(n-D-2) to x(n-D+1) and the filter taps z(n+1) to z(n-1). With D the integer delay of the pass, the window runs from

    first = max(1, D + 2)  to  last = min(1022, D + 1022)

and holds last - first + 1 samples. At D = 0 it is 2 to 1022 (1,021 samples), at D = 5 it is 7 to 1022, and at D = -3
it is 1 to 1019. For any D from -512 to +511 it holds at least 510 samples. The bounds do not depend on mu, because the
Farrow always reads the same four nodes.

The front end marks every slot with ``op_inside``, which is high when n lies in the window. The flag is formed from the
slot's n and the pass's own D, so it is right across a pass change like the other per-pass values, and it leaves on the
operand bus with the slot. The two bounds are computed from D and registered as the first slot of a pass moves into
stage 8, and the flag is the compare of n with them as the slot enters the ``op_*`` registers. The lanes use it for the
system jobs and ``orxeq_residual`` for its energy (see the lanes' valid window). The search jobs, the filter output and
the output stream do not depend on it.

We window the fit because a sample outside it compares a reference or observation that the capture has cut off. On the
alignment cases the split solve summed over the whole capture ends 11 dB worse at D = 40 (-25.8 dB of equalized error
against -36.9 dB) and 5.3 dB worse at four samples a symbol with D = 3 (-39.8 dB against -45.1 dB).

Pipeline
^^^^^^^^

A slot reaches the operand bus 9 cycles after its step. Each multiply of the Farrow and the derotation takes two
stages. In the first, the Booth rows and the addend go through a tree of 3:2 compressors, and the two rows that remain
are registered. In the second, they are added. Where nothing is added to the product (z, d(n) and w(n)), the half-LSB
constant of round half up is one more row of the tree, and a tie (an all-zero remainder after it) clears the last bit.
That gives round half to even without an extra add. Between two Horner steps the rounding increment of the first is
not added at once. It goes into the next product as the row mu times the increment, so every stage holds at most one
carry chain. x_d adds its increment in the last stage, together with the saturation. w(n) is a product of five rows
only and takes a single stage.

=======  ===============================================  ==========================================
Stage    Reference side                                   Observation side
=======  ===============================================  ==========================================
1        Farrow nodes                                     sample, NCO magnitudes and signs
2        ``cubic``, ``square``, ``linear``                Booth rows of the four products, carry-save
3        rows by mu, carry-save                           final add, z rounded and saturated
4        ``inner``, ``slope_part`` and increments         delay
5        rows by mu, carry-save, slope_part - 3 linear    delay
6        ``outer`` and increment                          delay
7        rows by mu/6 and by 174763, carry-save           delay
8        quotients, rounding bits                         delay
9        x_d, d, ``op_*`` registers                       window shift, w(n)
=======  ===============================================  ==========================================

The derivative uses 174763 slope = 174763 (slope_part - 3 linear) + (2^19 + 1) outer, because 3 x 174763 = 2^19 + 1.
slope is then never formed on its own, and the constant product runs in the same stages as the product by mu/6.

Size and timing
^^^^^^^^^^^^^^^

The figures below come from the ORFS synthesis of the front end alone (the flow settings of ``flow/config.mk``, WC
corner, LVT, RVT and SLVT cells) and OpenSTA on its netlist with the SS libraries, a 941 ps clock and zero input and
output delays. Wires are not modelled, so the slack has to cover wires, OCV, clock uncertainty and scan.

=================================  ============  ============
Figure                             First design  This design
=================================  ============  ============
cells                              44,009        33,634
flip-flops                         2,572         3,079
one ``orxeq_farrow`` alone         13,500        10,196
worst slack at SS                  -89 ps        +307 ps
=================================  ============  ============

The Farrow instances take about 60% of the cells. Each holds four Booth products of nine rows and the constant
product with thirteen rows, and their compressor trees dominate. ABC maps a final adder as a slow chain whenever the
stage still meets the clock by its own estimate, which is why every product needs the stage split. The window costs
three cells per bit (register, shift enable and zero mask).
