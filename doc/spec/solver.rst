Solver
~~~~~~

The solver (``orxeq_solver`` with ``orxeq_bfp_mac`` and ``orxeq_reciprocal``) turns the 44 system entries that the dump
unit left in ``u_system`` into new taps, a delay step and a frequency step. It solves for increments. With the current
taps u_prev = [h0 h1 h2 g0 g1 g2 0 0] it forms b' = b - A u_prev and solves A x = b' by a Hermitian LDL
factorization, forward substitution, diagonal scaling and back substitution. Every multiply goes through one complex
24 x 24 multiply-add unit, and every divide is a multiply by a table-seeded Newton reciprocal. The factor (L, D and
P = L D) and the solution are kept in ``u_system`` rather than in flops.

The arithmetic below is bit-exact. ``model/solver.py`` implements it, and the RTL matches the model bit for bit on every
output and on every word it writes.

Ports
^^^^^

=========================  =====  ====================================================================================
Port                       Dir    Meaning
=========================  =====  ====================================================================================
``clk``, ``rst_n``         in     core clock, synchronous active-low reset
``solve_start``            in     one-cycle start, taken only while the solver is idle
``solve_done``             out    one-cycle pulse, results are valid from this cycle until the next start
``cur_taps[191:0]``        in     h0 h1 h2 g0 g1 g2 from [31:0] up, Q2.14 packed, stable during the solve
``new_taps[191:0]``        out    taps after the update, same packing
``tau_step[25:0]``         out    delay step, Q10.16, limited to -0.5 to +0.5 sample
``freq_step[31:0]``        out    frequency step as a frequency word, limited to -2^20 to +2^20
``step_small``             out    the delay step before limiting is below 1/1024 sample in magnitude
``pivot_fail[7:0]``        out    bit j is set when the pivot of unknown j failed
``singular``               out    any pivot failed
``sys_en``, ``sys_wen``    out    ``u_system`` port enable and write enable, owned by the solver while it runs
``sys_addr[6:0]``          out    ``u_system`` address
``sys_wdata[63:0]``        out    write data
``sys_rdata[63:0]``        in     read data, valid in the cycle after the read
=========================  =====  ====================================================================================

Memory use
^^^^^^^^^^

The solver reads addresses 0 to 43 (the float entries written by the dump) and writes only addresses 64 to 127. An
off-diagonal pair (k, i) with k < i has the position o(k, i) = 7k - k(k-1)/2 + (i - k - 1) among the 28 pairs taken row
by row, and the upper entry A(i, k), i <= k, is at address 8i - i(i-1)/2 + (k - i).

===============  ========================  ====================================================
Address          Contents                  Written
===============  ========================  ====================================================
0 to 35          A(i, k), i <= k           by the dump, read only
36 to 43         b(0) to b(7)              by the dump, read only
64 + o(j, i)     L(i, j), i > j            in column j of the factorization
92 + j           D_j                       in column j
100 + o(j, i)    P(i, j) = L(i, j) D_j     in column j, read as a row of P in later columns
100 + i          solution x_i              at the end, over P, which is no longer needed then
===============  ========================  ====================================================

A solver word holds a complex 24-bit pair, the real part in [23:0] and the imaginary part in [47:24], with [63:48] zero.
D_j has a zero imaginary part.

Number formats
^^^^^^^^^^^^^^

Two block exponents are chosen at run time. The exponent of A comes from its largest diagonal. Let

    Lambda = max over j of (bitlen(m_re) + s) for the diagonal entries with m_re > 0, or 0 if there is none,

where m_re and s are the real mantissa and the shift of entry A(j, j) and bitlen(v) is the number of bits of the positive
integer v. The right-hand side gets its own exponent rho, defined below. In the table the LSB is given in units of the
entry LSB 2^-30.

========================  ============================  =======================  =================================
Quantity                  Where                         Bits per part            LSB
========================  ============================  =======================  =================================
D_j, P(i, j)              ``u_system``                  24, signed               2^(Lambda - 22)
L(i, j)                   ``u_system``                  24, signed (Q6.18)       2^-18 (a plain number)
q_j, c_j (1/D_j)          registers                     23 unsigned, 6           1/D_j = q_j 2^(-21-c_j) / LSB(D)
right-hand side b~_i      working buffer                24, signed               2^(rho - 14)
y_i (forward result)      working buffer                24, signed               2^(rho - 12)
z_i, x_i (solution)       buffer, then ``u_system``     24, signed (Q4.20)       2^-20 (a plain number)
accumulator               multiply-add unit             64, signed               depends on the step
========================  ============================  =======================  =================================

Arithmetic
^^^^^^^^^^

Each dot product is summed exactly in the 64-bit accumulator and rounded once. We write narrow(v, n) for v / 2^n rounded
half to even and saturated to signed 24 bits. A negative n means a left shift by -n, saturated the same way. The sums
below cannot wrap the accumulator for entries that the dump can produce (the largest is below 2^60), so the order of
the terms does not change the result. Products are complex unless a real part is named.

**Factorization.** For each column j = 0 to 7, with alpha = 44 - Lambda:

1. The diagonal. With the entry A(j, j) = (m_re, m_im, s), let a0 = m_re 2^(s + alpha) and

       acc = a0 - sum over k < j of Re(L(j, k) conj(P(j, k))) 2^4

   The pivot fails when acc <= 0 or acc 2^10 < a0. Then D_j = narrow(acc, 22) is stored with a zero imaginary part.

2. The reciprocal: (q_j, c_j) = rcp(D_j) when the pivot passed, else (0, 0).

3. The unnormalized column. For each i > j, with A(j, i) = (m_re, m_im, s),

       P(i, j) = narrow(conj(m) 2^(s + alpha) - sum over k < j of L(i, k) conj(P(j, k)) 2^4, 22)

4. The column of L. For each i > j, L(i, j) = narrow(P(i, j) q_j, 3 + c_j).

A failed pivot has q_j = 0, so its column of L is zero. Unknown j then takes no part in the other unknowns, and its
increment comes out exactly zero in the substitutions below. The old tap is kept through b', which is formed with every
current tap, so nothing is counted twice.

**Reciprocal.** rcp(v) of an unsigned 32-bit v gives (q, c) with 1/v close to q 2^(-21-c):

1. v = 0 gives (0, 0).
2. c = bitlen(v). The 23-bit n is v 2^(23-c), or floor(v / 2^(c-23)) when c > 23, so that bit 22 of n is set.
3. The seed is q = T[n[21:17]] 2^13 with T[k] = rhe(32768 / (65 + 2k)), the reciprocal at the middle of each of 32
   intervals of n / 2^23 in [0.5, 1), with 8 fraction bits. T runs from 504 (k = 0) down to 258 (k = 31).
4. Two Newton steps, each e = narrow(2^44 - n q, 20), then q = q + rhe(q e / 2^24).

The seed is good to about 6 bits and two steps bring q to about 22 bits. For a D_j the input is below 2^23, so the
normalization never truncates.

**Right-hand side.** For each i, with the float entries taken exactly and u_k the current taps as Q2.14 integers,

    r_i = b(i) 2^(s_b + 14) - sum over k = 0..5 of A(i, k) u_k 2^(s_ik)

where s_b and s_ik are the shifts of the entries and A(i, k) for i > k is the conjugate of the stored A(k, i). The sum is
exact. It is formed twice. The first time only the OR of the one's complement magnitudes of all 16 parts (v XOR the sign
bits of v) is kept. Its bit length gives rho = max(0, bitlen - 22). The second time b~_i = narrow(r_i, rho) is kept.

**Substitutions.** Forward, for i = 0 to 7, y_i = narrow(b~_i 2^16 - sum over k < i of L(i, k) y_k, 18). Scaling, for
every i, z_i = narrow(y_i q_i, Lambda - rho - 9 + c_i). Back, x_7 = z_7 and for i = 6 down to 0,
x_i = narrow(z_i 2^18 - sum over k > i of conj(L(k, i)) x_k, 18). The solution x is the increment vector in Q4.20.

**Results.**

1. Taps: each part of h_t and g_t becomes sat16(old + rhe(x_t / 2^6)).
2. Delay: tau_raw = rhe(-Re(x_6) / 2^4) in Q10.16. ``step_small`` is set when the magnitude of tau_raw is below 64, and ``tau_step`` is tau_raw limited
   to -32768 to +32768 (half a sample).
3. Frequency, with h1 the new main tap (Q2.14 integers): (q_h, c_h) = rcp(h1_re^2 + h1_im^2),
   num = narrow(Re(x_7) h1_im - Im(x_7) h1_re, 16), scaled = narrow(num 1335089, 21) (1335089 is 2^23 / 2pi rounded), and
   word = narrow(scaled q_h, c_h - 9). ``freq_step`` is word limited to -2^20 to +2^20. A zero h1 gives a zero step.

Pivot threshold
^^^^^^^^^^^^^^^

D_j / A_jj is the share of the energy of column j of Phi that the earlier columns do not explain. We fail a pivot below
2^-10 (-30 dB). At that point an error in b' reaches unknown j amplified about a thousand times, while the 24-bit
arithmetic still leaves about 12 good bits in D_j. BPSK after derotation makes each conjugate column a copy of a direct
column up to noise, which puts these pivots near the noise-to-signal ratio of the capture, well below the threshold. A
muted observation makes A zero, and every pivot fails through acc <= 0. A D_j that passes but rounds to zero gets a zero
reciprocal, which acts like a failed pivot without setting its flag.

Note that with oversampled signals the derivative column (unknown 6) is close to a combination of the three direct tap
columns, because a small delay can also be made by h0 and h2. In the unit vectors its pivot ratio came out between
1.4e-4 and 6e-3, so pivot 6 can fail on normal traffic. A failed pivot 6 gives a zero delay step and prevents
convergence.

Rounding and saturation
^^^^^^^^^^^^^^^^^^^^^^^

Every narrowing rounds half to even. Saturation can or cannot occur as follows:

* D_j and P(i, j) cannot saturate. The largest diagonal mantissa is below 2^22 and, by Cauchy-Schwarz, the squared magnitude of P(i, j)
  is at most A_ii D_j, so the values stay below 2^22.
* b~_i cannot saturate, because rho is chosen from the largest part.
* L(i, j) saturates at 32 in magnitude. That needs a pivot close to the threshold in a column whose diagonal is much
  smaller than that of row i.
* y_i saturates when a part is more than four times the largest right-hand side part.
* z_i and x_i saturate at 8 per part, which is beyond the tap range anyway. In the scaling step a left shift above 3 is
  applied as 3 in the RTL. Any nonzero product there is at least 2^21, so the result is the same saturated value.
* The taps saturate to 16 bits, the delay and frequency steps are limited as stated, and num can saturate only at its
  extreme (32).
* The Newton error term cannot saturate, because the seed is within 2^-6 of the reciprocal.

Frequency from the weighted column
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let the observation carry a residual frequency offset delta (radians per sample) relative to the current frequency, so
that after derotation z(n) = c x_d(n) exp(j delta (n - 512)) with a complex gain c. For a small delta,
z(n) is about c x_d(n) (1 + j delta (n - 512)). The fit x_d(n) = h1 z(n) + u8 w(n) with w(n) = (n - 512)/1024 z(n) reads

    x_d(n) = z(n) (h1 + u8 (n - 512)/1024)

and the exact inverse is z(n) / (c (1 + j delta (n - 512))), about (z(n)/c) (1 - j delta (n - 512)). Matching the terms
gives h1 = 1/c and u8 / 1024 = -j delta / c = -j delta h1, so

    delta = j u8 / (1024 h1) = Re(j u8 conj(h1)) / (1024 (h1_re^2 + h1_im^2))

The update adds delta to f, which removes the offset because z = y exp(-j theta). The main tap carries the gain and LO
phase of the observation. Reading u8 alone as the step would rotate it by the phase of h1, so at 180 degrees of LO phase
the step would double the offset. Because u_prev has a zero in position 8, x_7 is the whole of u8, and the solver uses
the new h1 (old tap plus increment), which is the h1 of the same fit.

The delay column works the same way. Since x(n - tau - e) is about x_d(n) - e d(n), a fitted x_d = h1 z + u6 d means
that the reference must move by -u6, so the delay step is -Re(u6).

Implementation
^^^^^^^^^^^^^^

The solver is a sequence of ops, one per cycle, from a small phase machine with column, row and step counters. An op
reads at most one ``u_system`` word and takes its other operand from an 8-entry working buffer of complex 24-bit values
or from a register. The buffer holds the current row of P during a column of the factorization and then b~, y, z and x
in place. The pipeline is:

=========  ==========================================================================================================
Stage      Work
=========  ==========================================================================================================
I          address of the step to ``u_system``, operand checks and issue
M          ``u_system`` access, the read word is registered at the solver input, buffer operands read
R          operands are selected from the registered word, the three pre-adds of the complex product
S1         three 24 x 25 Booth products, kept in carry-save form
S2         both complex sums, each a 4-to-2 compression and one 49-bit add
S3         product shift, 0 to 63 bits left
S4         carry-save accumulate into 61 bits
S5         carry-propagate add of the accumulator
N1         right shift with round, sticky and range bits, pivot test
N2         round half to even and saturation
W          write of the result to ``u_system``
=========  ==========================================================================================================

The read word goes straight from ``sys_rdata`` into a register. The macro delivers it about 260 ps into the cycle at SS
after the top-level port mux, which leaves too little time for the operand select and a 25-bit pre-add, so stage M
gives the access a cycle of its own.

The complex product uses three real multipliers: with k1 = b_re (a_re + a_im), k2 = a_re (b_im - b_re) and
k3 = a_im (b_re + b_im), the real part is k1 - k3 and the imaginary part is k1 + k2. A conjugate flips the signs in
the pre-adds and in the final sums. The products are exact integers, so the results are those of the four-multiplier
form bit for bit.

An initial value goes through the multiplier as well. An entry m 2^t is formed as m times 2^(t mod 16), and the rest of
the shift, a multiple of 16, is left to the product shifter. A shift of 64 or more gives zero. Because the first op of
a dot product loads the accumulator, no separate initial-value path is needed.

The accumulator has 61 bits, while the model wraps at 64. The two agree whenever no partial sum exceeds 2^60 in
magnitude, which holds for every system the dump can produce: the largest sum is the right-hand side, below 2^59.2. The
33 unit systems stay below 2^54. The pivot test compares acc with floor((A_jj 2^alpha - 1) / 2^10), which is the same
test as acc 2^10 < A_jj 2^alpha without a 71-bit shift.

A result can be used from the buffer ten cycles after the op that made it, and from ``u_system`` eleven. Buffer
entries have valid bits, so a row of the forward or back substitution can start before the previous row has finished,
and an op waits only for the one entry it needs. A read of ``u_system`` waits while a write to the same address is in
any of the ten stages from M to W, so the columns of the factorization follow each other without draining. With the
present op order no read comes that close to its write, and the check never stalls in the unit testbench. A result
write has priority on the port, and the op that wanted to read waits one cycle.

The second right-hand side pass, the forward substitution, the scaling and the back substitution also run back to
back. Each of them writes its result over the entry it started from, so the valid bit of an entry is reused for every
new value. The op that reads the old value (the first op of a row, or a scaling op) waits for the bit and clears it as
it issues, and the write of the new value sets it again. For example, the scaling of row 3 waits until y_3 has been
written and then clears bit 3, and the back substitution of row 2 can use x_3 = z_3 only once the scaling of row 3
has written it. The pipeline is drained only before the solution writes and between the three frequency steps.

The first right-hand side pass (the one that only finds rho) runs right after the diagonal scan, ahead of the
factorization, because it needs nothing from it. The reciprocal has its own 24 x 24 multiplier and takes 19 cycles, so
the reciprocal of D_j runs during the unnormalized column j and is normally ready when the column of L starts.

Cycle count
^^^^^^^^^^^

Counted from the cycle of ``solve_start`` to ``solve_done`` in the unit testbench. The table gives the worst of the 33
systems. A step includes the drain at its start.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
start and diagonal scan for Lambda                     9
first right-hand side pass                             56
factorization, 8 columns                               324
second right-hand side pass                            57
forward substitution                                   71
diagonal scaling                                       10
back substitution                                      91
solution writes and tap update                         19
delay and frequency results                            40
total                                                  677
=====================================================  ======

The budget is 700 cycles including every ``u_system`` access, so the margin is 23 cycles.
