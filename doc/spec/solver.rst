Solver
~~~~~~

The solver (``orxeq_solver`` with ``orxeq_bfp_mac`` and ``orxeq_reciprocal``) solves principal subsystems of the
8-unknown system that the dump unit leaves in ``u_system``. Every refinement runs the alignment solve, whose five
unknowns give the delay step, the frequency step and the alignment taps. The refinement that ends a job also runs the
filter solve, whose seven unknowns give the six output taps and a last frequency step with the delay held. Both solves
are absolute: the solution is the coefficient vector itself, and no earlier tap enters it. Each is a Hermitian LDL
factorization, forward substitution, diagonal scaling and back substitution. Every multiply goes through one complex
24 x 24 multiply-add unit, and every divide is a multiply by a table-seeded Newton reciprocal. The factor (L, D and
P = L D) and the solution are kept in ``u_system`` rather than in flops.

The arithmetic below is bit-exact. ``solve_alignment`` and ``solve_filter`` in ``model/solver.py`` implement it, and the
RTL must match them bit for bit on every output and on every word it writes.

Subsystems
^^^^^^^^^^

The stored system has the unknowns of Phi in the specification's model, numbered 0 to 7 (h0, h1, h2, g0, g1, g2,
delay, frequency). A subsystem unknown is one stored column, or for h_s the sum of columns 0 and 2, the symmetric pair
z(n+1) + z(n-1). Unknown j of a solve is its position in this table.

=========  ==================================  ===============================================================
Solve      Unknowns in order                   Stored columns
=========  ==================================  ===============================================================
alignment  h1, frequency, delay, h_s, g1       1, 7, 6, 0 + 2, 4
filter     h1, frequency, h0, h2, g1, g0, g2   1, 7, 0, 2, 4, 3, 5
=========  ==================================  ===============================================================

An entry S(i, k) of a subsystem is the sum of the stored entries A(m, n) over the columns m of unknown i and n of
unknown k, where a lower entry A(m, n), m > n, is the conjugate of the stored A(n, m). The right-hand side b_s of h_s is
b(0) + b(2). The diagonal of h_s is A(0,0) + A(2,2) + 2 Re A(0,2), and the solver forms it with the single term 2 A(0,2)
in place of A(0,2) + A(2,0). Its real part is exact, and its imaginary part is never used, because every pivot is real.
The terms that differ from a plain selection are these, with the u_system address of each stored entry:

=============  ============================================================
Entry          Terms (address)
=============  ============================================================
S(h_s, h1)     A(0,1) (1) + conj A(1,2) (9)
S(h_s, freq)   A(0,7) (7) + A(2,7) (20)
S(h_s, delay)  A(0,6) (6) + A(2,6) (19)
S(h_s, h_s)    A(0,0) (0) + A(2,2) (15) + 2 A(0,2) (2), real part
S(g1, h_s)     conj A(0,4) (4) + conj A(2,4) (17)
b_s            b(0) (36) + b(2) (38)
=============  ============================================================

Every other entry is one stored word, conjugated when the stored entry is the upper one of a lower position. For
example S(freq, h1) is conj A(1,7) at address 14, and S(delay, freq) is A(6,7) at address 34.

We chose this order on purpose. The Farrow derivative d(n) is nearly a combination of z(n+1), z(n) and z(n-1) at two
and more samples a symbol, so the delay cannot share a fit with h0 and h2. With only h1, a symmetric pair and g1 beside
it, the delay column is nearly orthogonal to the rest: d(n) is nearly orthogonal to z(n), a symmetric pair cannot make
a delay, and w(n) is orthogonal to z(n) through its centred index. h_s takes a symmetric echo, which would otherwise
correlate with the Farrow's second derivative and slow the delay to linear convergence. g1 comes last, so that its
pivot is the one that fails for real-valued BPSK.

Ports
^^^^^

=========================  =====  ====================================================================================
Port                       Dir    Meaning
=========================  =====  ====================================================================================
``clk``, ``rst_n``         in     core clock, synchronous active-low reset
``solve_start``            in     one-cycle start, taken only while the solver is idle
``solve_kind``             in     0 alignment solve, 1 filter solve, stable from ``solve_start`` to ``solve_done``
``solve_conjugate``        in     filter solve only. 0 forces the pivots of g1, g0 and g2 to fail
``solve_done``             out    one-cycle pulse, results are valid from this cycle until the next start
``new_taps[191:0]``        out    h0 h1 h2 g0 g1 g2 from [31:0] up, Q2.14 packed. An alignment solve gives h_s, h1,
                                  h_s, 0, g1, 0
``tau_step[25:0]``         out    delay step of an alignment solve, Q10.16, limited to -0.5 to +0.5 sample. 0 in a
                                  filter solve
``freq_step[31:0]``        out    frequency step as a frequency word, limited to -2^20 to +2^20
``step_small``             out    the delay step before limiting is below 1/1024 sample in magnitude
``freq_small``             out    the frequency word before limiting is below 2^16 in magnitude
``pivot_fail[6:0]``        out    bit j is set when the pivot of unknown j of the solve failed
``singular``               out    the pivot of h1 or the frequency failed, or in an alignment solve that of the delay
``sys_en``, ``sys_wen``    out    ``u_system`` port enable and write enable, owned by the solver while it runs
``sys_addr[6:0]``          out    ``u_system`` address
``sys_wdata[63:0]``        out    write data
``sys_rdata[63:0]``        in     read data, valid in the cycle after the read
=========================  =====  ====================================================================================

Memory use
^^^^^^^^^^

The solver reads addresses 0 to 43 (the float entries written by the dump) and writes only addresses 64 to 127. The
stored entry A(m, n), m <= n, is at address 8m - m(m-1)/2 + (n - m). L, D, P and x are placed by the unknowns of the
solve: a pair (k, i) of unknowns with k < i has the position o(k, i) = 7k - k(k-1)/2 + (i - k - 1).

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

Two block exponents are chosen at run time. The exponent of A comes from the largest diagonal of the subsystem. Each
diagonal S(j, j) is summed exactly from its terms m 2^(s + e) in units of the entry LSB 2^-30, where m and s are the
real mantissa and shift of a stored entry and e is 1 for the term 2 A(0,2) and 0 otherwise. Let

    Lambda = bitlen(OR over j of mag(Re S(j, j)))

where mag(v) is the one's complement magnitude (v XOR the sign bits of v) and bitlen(v) is the number of bits of v. For a
diagonal of one stored entry with m > 0 this is bitlen(m) + s. The right-hand side gets its own exponent rho, defined
below. In the table the LSB is given in units of 2^-30.

========================  ============================  =======================  =================================
Quantity                  Where                         Bits per part            LSB
========================  ============================  =======================  =================================
D_j, P(i, j)              ``u_system``                  24, signed               2^(Lambda - 22)
L(i, j)                   ``u_system``                  24, signed (Q6.18)       2^-18 (a plain number)
q_j, c_j (1/D_j)          registers                     23 unsigned, 6           1/D_j = q_j 2^(-21-c_j) / LSB(D)
right-hand side b~_i      working buffer                24, signed               2^(rho - 14)
y_i (forward result)      working buffer                24, signed               2^(rho - 12)
z_i, x_i (solution)       buffer, then ``u_system``     24, signed (Q4.20)       2^-20 (a plain number)
gain g^ (from z_0)        register                      16, signed (Q2.14)       2^-14 (a plain number)
accumulator               multiply-add unit             64, signed               depends on the step
========================  ============================  =======================  =================================

Arithmetic
^^^^^^^^^^

Each dot product is summed exactly in the 64-bit accumulator and rounded once. We write narrow(v, n) for v / 2^n
rounded half to even and saturated to signed 24 bits. A negative n means a left shift by -n, saturated the same way.
An entry term at scale 2^t enters the accumulator as m 2^(s + e + t), exactly. Products are complex unless a real part
is named. The sums below cannot wrap the accumulator (the largest is the right-hand side of h_s, below 2^56), so the
order of the terms does not change the result. n is the number of unknowns, 5 or 7.

**Factorization.** For each column j = 0 to n - 1, with alpha = 44 - Lambda:

1. The diagonal. With a0 = Re S(j, j) 2^alpha, summed from its terms,

       acc = a0 - sum over k < j of Re(L(j, k) conj(P(j, k))) 2^4

   The pivot fails when acc <= 0, when acc 2^10 < a0, when acc < F_j, or when j is a conjugate unknown of a filter
   solve with ``solve_conjugate`` low. The floor F_j is 2^26 for the delay (unknown 2 of an alignment solve) and 2^32
   for every other unknown. Then D_j = narrow(acc, 22) is stored with a zero imaginary part.

2. The reciprocal: (q_j, c_j) = rcp(D_j) when the pivot passed, else (0, 0).

3. The unnormalized column. For each i > j,

       P(i, j) = narrow(S(i, j) 2^alpha - sum over k < j of L(i, k) conj(P(j, k)) 2^4, 22)

4. The column of L. For each i > j, L(i, j) = narrow(P(i, j) q_j, 3 + c_j).

A failed pivot has q_j = 0, so its column of L is zero. Unknown j then takes no part in the others, and its
coefficient comes out exactly zero in the substitutions below. Because the solve is absolute, nothing of an earlier
solve is kept for it.

**Reciprocal.** rcp(v) of an unsigned 32-bit v gives (q, c) with 1/v close to q 2^(-21-c):

1. v = 0 gives (0, 0).
2. c = bitlen(v). The 23-bit n is v 2^(23-c), or rhe(v / 2^(c-23)) when c > 23, so that bit 22 of n is set. When
   the rounding carries to 2^23, n is 2^22 and c is one higher.
3. The seed is q = T[n[21:17]] 2^13 with T[k] = rhe(32768 / (65 + 2k)), the reciprocal at the middle of each of 32
   intervals of n / 2^23 in [0.5, 1), with 8 fraction bits. T runs from 504 (k = 0) down to 258 (k = 31).
4. Two Newton steps, each e = narrow(2^44 - n q, 20), then q = q + rhe(q e / 2^24).

The seed is good to about 6 bits and two steps bring q to about 22 bits. For a D_j the input is below 2^23, so the
normalization never truncates.

**Right-hand side.** For each unknown i, r_i is the sum of its b terms at scale 2^14 (b(1) 2^(s + 14) for h1,
(b(0) 2^(s0 + 14) + b(2) 2^(s2 + 14)) for h_s). It is formed twice. The first time only the OR of the one's complement
magnitudes of all parts is kept, and its bit length gives rho = max(0, bitlen - 22). The second time
b~_i = narrow(r_i, rho) is kept.

**Substitutions.** Forward, for i = 0 to n - 1, y_i = narrow(b~_i 2^16 - sum over k < i of L(i, k) y_k, 18). Scaling,
for every i, z_i = narrow(y_i q_i, Lambda - rho - 9 + c_i). Back, x_(n-1) = z_(n-1) and for i = n - 2 down to 0,
x_i = narrow(z_i 2^18 - sum over k > i of conj(L(k, i)) x_k, 18). The solution x is the coefficient vector in Q4.20.

**Results.** We write T(v) = sat16(rhe(v / 2^6)) per part for a Q4.20 value taken to Q2.14.

1. Gain: g^ = T(z_0), the main tap after the scaling and before the back substitution. Since row 0 of L is empty,
   z_0 is b_h1 / A_h1h1, the best single-tap fit of x_d on z(n).
2. Frequency: (q_g, c_g) = rcp(g^_re^2 + g^_im^2), num = narrow(Re(x_1) g^_im - Im(x_1) g^_re, 16),
   scaled = narrow(num 1335089, 21) (1335089 is 2^23 / 2pi rounded), and word = narrow(scaled q_g, c_g - 9).
   ``freq_step`` is word limited to -2^20 to +2^20, and ``freq_small`` is set when the magnitude of word is below
   2^16. A zero g^ gives a zero step.
3. Alignment taps: h1 = T(x_0), h_s = T(x_3) and g1 = T(x_4), given as ``new_taps`` = (h_s, h1, h_s, 0, g1, 0).
4. Filter taps: h1 = T(x_0), h0 = T(x_2), h2 = T(x_3), g1 = T(x_4), g0 = T(x_5), g2 = T(x_6).
5. Delay, alignment solve only: tau_raw = rhe(-Re(x_2) / 2^4) in Q10.16, taken as 0 when the pivot of h1 failed.
   ``step_small`` is set when the magnitude of tau_raw is below 64, and ``tau_step`` is tau_raw limited to -32768 to
   +32768 (half a sample).
6. ``singular`` is pivot_fail[0] OR pivot_fail[1], ORed with pivot_fail[2] in an alignment solve.

With a failed h1 pivot z_0 is zero, so g^ and the frequency step are zero as well, and the alignment solve moves
neither the delay nor the frequency. Both small flags are read before the limits, and their bounds lie far inside
them, so a limited step is never small.

Pivot threshold
^^^^^^^^^^^^^^^

D_j / S(j, j) is the share of the energy of unknown j that the earlier unknowns do not explain. We fail a pivot below
2^-10 of its own diagonal (-30 dB). At that point an error in b reaches unknown j amplified about a thousand times,
while the 24-bit arithmetic still leaves about 12 good bits in D_j. We also fail a pivot whose acc is below the floor
F_j. For the observation's unknowns F_j is 2^32, which is 2^-12 of 2^44 and so between 2^-12 and 2^-11 of the largest
diagonal of the subsystem. D_j then keeps at least 10 bits. This second test catches a column that is small against
the rest but clean in itself, which the first test cannot see. A muted observation has h1, h_s and g1 diagonals of
zero or a few LSB against the reference's derivative column, so its h1 pivot fails and the job ends singular with the
delay and frequency unchanged. An observation about 30 dB below the reference loses the frequency unknown this way,
and one 40 dB below loses h1.

The delay column d(n) comes from the reference, so its diagonal follows the reference's level while the largest
diagonal (h_s or h1) follows the observation's. With equal levels the delay diagonal is -5 dB of the largest at two
samples a symbol, -13 dB at four and -20 dB at eight. With the 2^32 floor the delay pivot failed once the observation
was 30 dB above the reference at two and four samples a symbol and 20 dB above at eight, and the delay never moved.
The delay therefore has the floor 2^26 (2^-18 of 2^44), at which D_j keeps 4 bits and q_j is within 2^-5 of 1/D_j. That
error only scales the delay step and costs nothing at the fixed point. With it the cases ``obs30_4`` and ``obs20_8``
converge to within 0.002 sample. A reference that is muted or only a few LSB still fails the delay pivot. The
observation may therefore be up to 30 dB above the reference, as long as the two levels meet the peak search's
minimum (see Peak search). At the other end the taps set the limit: h1 leaves the Q2.14 range when the observation is
more than about 6 dB below the reference.

Only the pivots of h1, the frequency and the delay raise ``singular``. Losing one of them leaves the job without a
gain, a frequency or a delay. The other unknowns fail on ordinary signals and the fit simply goes on without them:
h_s at high oversampling (its share is 2^-10.9 at eight samples a symbol and 2^-9.2 at six, close enough to 2^-10 to
toggle with the noise), and g1 and the conjugate taps on real BPSK. The flags of every unknown remain visible in
``pivot_fail``, and the sequencer keeps those of the last alignment solve and of the filter solve of a job for the
register block.

On the alignment cases of ``model/alignment_cases.py`` at two and four samples a symbol the weakest pivot that passed
was h_s, at about 2^-7 of its own diagonal and 2^-7.7 of 2^44 (z(n+1) + z(n-1) is close to 2 z(n) at four samples a
symbol). The frequency pivot came next at 2^-6 of 2^44.

Real-valued BPSK after derotation makes conj z(n) a rotated copy of z(n). To first order in the residual offset delta,
conj z(n) is a combination of z(n) and w(n), so with g1 after h1 and the frequency its pivot fails, and the frequency
unknown takes the whole offset. In the filter solve the outer conjugate columns conj z(n+1) and conj z(n-1) are not
explained that way, because the fit has no weighted z(n+1) or z(n-1). Their pivots stay near 2e-3 of their diagonals
for an offset of 1e-4 rad/sample, they pass, and they take about a tenth of the rotation from the frequency unknown
(final frequency error 9.5e-6 against 1.2e-7 rad/sample on the ``bpsk_lo`` case). The sequencer therefore runs the
filter solve with ``solve_conjugate`` low when g1 failed in the alignment solve of the same refinement, which leaves
all three conjugate taps out.

A D_j that passes but rounds to zero gets a zero reciprocal, which acts like a failed pivot without setting its flag.
That cannot happen above either floor.

Frequency from the weighted column
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let the observation carry a residual frequency offset delta (radians per sample) relative to the current frequency, so
that after derotation z(n) = c x_d(n) exp(j delta (n - 512)) with a complex gain c. For a small delta,
z(n) is about c x_d(n) (1 + j delta (n - 512)). The fit x_d(n) = h1 z(n) + u w(n) with w(n) = (n - 512)/1024 z(n) reads

    x_d(n) = z(n) (h1 + u (n - 512)/1024)

and the exact inverse is z(n) / (c (1 + j delta (n - 512))), about (z(n)/c) (1 - j delta (n - 512)). Matching the terms
gives h1 = 1/c and u / 1024 = -j delta / c = -j delta h1, so

    delta = j u / (1024 h1) = Re(j u conj(h1)) / (1024 (h1_re^2 + h1_im^2))

The update adds delta to f, which removes the offset because z = y exp(-j theta). The gain carries the LO phase of the
observation, and reading u alone as the step would rotate it by that phase, so at 180 degrees the step would double the
offset.

With h_s (or h0 and h2) in the fit, h1 is no longer the whole gain of the filter. The weighted column has to stand for
the rotation of the filter's whole output, so u comes out as -j delta 1024 times the projection of the output onto
z(n). That projection is b_h1 / A_h1h1, because the residual is orthogonal to z(n), and it is z_0 of the solve. The
solved h1 alone read the step 8.5% too large at two samples a symbol with mu = 0.5 (the Farrow's droop goes into h_s)
and 22% too small with a symmetric echo of 0.3, against less than 2% with z_0. The gain only scales the step, so the
fixed point does not move, but the filter solve's step goes to the output pass unchecked and must be right.

The delay column works the same way. With d(n) the derivative of x_d(n) in mu, x(n - tau - e) is about
x_d(n) + e d(n). A fit x_d = h1 z + u_d d says that the reference as it is equals the aligned observation plus u_d d(n),
so the reference taken at tau - u_d matches the observation, and the delay step is -Re(u_d).

The frequency step must be small before a job may end, and not only the delay step. The filter solve of the last
refinement fits its taps to the capture as the sweep derotated it, and the output pass applies them at f plus the
filter solve's step. A residual offset delta in that sweep rotates the capture by delta (n - 512) across the window of
N = 1,021 samples. The weighted column takes the linear part of the rotation, and the rest lowers the fitted gain by
about (delta N)^2 / 24. At 1e-3 rad/sample that is 4.3%, and a job that ended after one refinement with its delay
already right gave an output error of -27.2 dB against a floor of -44.6 dB. ``freq_small`` bounds the word at 2^16,
which is 9.6e-5 rad/sample and a gain error of 4e-4 (-68 dB), well below every floor. An LO offset of 1e-4 rad/sample
now takes a second refinement.

What the alignment delay means
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The delay is defined as the best alignment for a symmetric three-tap filter and an image term, and the filter solve
then fits the six taps at that delay. For a symmetric channel the two agree. An asymmetric echo pulls the alignment
delay toward the echo, and the six taps can take only part of it at two samples a symbol. With an echo of 0.3 one
sample late, the alignment delay came out 0.20 sample late of the main path, the best fixed delay for the six-tap
filter was 0.10 sample late, and the output error was -34.4 dB against -38.9 dB at that delay, a cost of 4.5 dB. At
four samples a symbol the same channel cost 0.3 dB. The job cannot see this cost, because the filter solve never moves
the delay.

Rounding and saturation
^^^^^^^^^^^^^^^^^^^^^^^

Every narrowing rounds half to even. Saturation can or cannot occur as follows:

* D_j and P(i, j) cannot saturate. The largest diagonal is below 2^44 after the alignment, and a subsystem entry is a
  sum of stored entries of the same Gram matrix, so by Cauchy-Schwarz the squared magnitude of P(i, j) is at most
  S(i, i) D_j and the values stay below 2^22.
* b~_i cannot saturate, because rho is chosen from the largest part.
* L(i, j) saturates at 32 in magnitude. That needs a pivot close to a threshold in a column whose diagonal is much
  smaller than that of row i.
* y_i saturates when a part is more than four times the largest right-hand side part.
* z_i and x_i saturate at 8 per part, which is beyond the tap range anyway. In the scaling step a left shift above 3 is
  applied as 3 in the RTL. Any nonzero product there is at least 2^21, so the result is the same saturated value.
* The taps and g^ saturate to 16 bits, the delay and frequency steps are limited as stated, and num can saturate only
  at its extreme (32).
* The Newton error term cannot saturate, because the seed is within 2^-6 of the reciprocal.

Implementation
^^^^^^^^^^^^^^

The solver is a sequence of ops, one per cycle, from a small phase machine with column, row, term and step counters.
An op reads at most one ``u_system`` word and takes its other operand from an 8-entry working buffer of complex 24-bit
values or from a register. The buffer holds the current row of P during a column of the factorization and then b~, y,
z and x in place. The pipeline is:

=========  ==========================================================================================================
Stage      Work
=========  ==========================================================================================================
I          address of the step to ``u_system``, operand checks and issue
M          ``u_system`` access, the read word is registered at the solver input, buffer operands read
R          operands are selected from the registered word, the three pre-adds of the complex product
S1         three 24 x 25 Booth products, kept in carry-save form
S2         both complex sums, each a 4-to-2 compression and one 49-bit add
S3         product shift, 0 to 63 bits left, or a cleared product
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

An entry term goes through the multiplier as well. A stored term m 2^s at scale 2^t is formed as m times 2^(s mod 16),
and the rest of the shift, t + 16 floor(s / 16), is left to the product shifter. An initial value has no stored shift
and is formed as m times 2^(t mod 16), with the rest, a multiple of 16, in the shifter. When the shifter's part is 64 or
more, the product is cleared in S3. Either way the accumulator receives the exact product modulo 2^61. The operand
depends only on the low bits of the registered word, because the sum of the two shifts settles too late in stage R to
feed the pre-adds. The first term of an entry loads the accumulator and every further term adds to it, so the two or
three terms of an h_s entry cost one op each and no separate initial-value path is needed. Note that this differs
from the previous solver, in which every initial value loaded the accumulator.

The accumulator has 61 bits, while the model wraps at 64. The two agree whenever no partial sum exceeds 2^60 in
magnitude, which holds for every system the dump can produce. The pivot test compares acc with
floor((a0 - 1) / 2^10), taken at the last term of the diagonal, and with the floor F_j.

A result can be used from the buffer ten cycles after the op that made it, and from ``u_system`` eleven. Buffer
entries have valid bits, so a row of the forward or back substitution can start before the previous row has finished,
and an op waits only for the one entry it needs. A read of ``u_system`` waits while a write to the same address is in
any of the ten stages from M to W. A result write has priority on the port, and the op that wanted to read waits one
cycle. The op that reads the old value of a buffer entry (the first op of a substitution row, or a scaling op) waits
for its bit and clears it as it issues, and the write of the new value sets it again.

The diagonal scan forms every diagonal of the subsystem from its terms at scale 2^0. At N1 of the last term of each
diagonal the one's complement magnitude of the real part is ORed into the block register, and Lambda is its bit
length. The right-hand side pass that finds rho ORs into a second register in the same way. The first op of the
factorization waits until ten cycles after the last scan op, so that alpha is settled.

The reciprocal has its own 24 x 24 multiplier and takes 19 cycles. It starts at N2 of the last op of a pivot, and the
column of L can use q_j 29 cycles after that op issued (12 for a failed or zero pivot). The gain register is loaded
with T(z_0) one cycle after the scaling op of row 0 writes z_0 (eleven cycles after its issue). The next op forms
g^ conj(g^) and hands it to the reciprocal, which finishes during the back substitution. The frequency word takes three
dependent ops (num, scaled and word), each after a drain, and the last waits for the gain's reciprocal.

Op schedule
^^^^^^^^^^^

Both solves run the same steps in this order. An entry op is one term of an entry. In the factorization, column j
loads row j of P into the buffer (one op per earlier column), forms the pivot (its terms and one op per earlier
column), forms the column of P (for each later row, its terms and one op per earlier column) and then the column of L
(one op per later row, each waiting for q_j). A phase change costs one idle cycle before each column. The solution
writes put x into ``u_system`` through the port after a drain, one word a cycle, and the tap and delay results are
taken on the way.

==================================  =========================================  ==============  ===========
Step                                Ops                                         Alignment ops   Filter ops
==================================  =========================================  ==============  ===========
diagonal scan                       one per diagonal term                      7               7
right-hand side, first pass         one per b term                             6               7
factorization                       as above                                   61              126
right-hand side, second pass        one per b term                             6               7
forward substitution                1 + i for row i                            15              28
diagonal scaling                    one per row, and the gain product          6               8
back substitution                   1 + (n - 1 - i) for row i < n - 1           14              27
solution writes                     port cycles, no op                         0               0
delay and frequency                 num, scaled, word                          3               3
total                                                                          118             213
==================================  =========================================  ==============  ===========

Cycle count
^^^^^^^^^^^

``model/solver_schedule.py`` issues these ops in order under the rules of the implementation section (one op a cycle,
buffer results after 10 cycles, ``u_system`` results after 11, the port's write priority, a drain of 12 cycles from the
last issue, and the reciprocal latencies) and counts from the cycle of ``solve_start`` to ``solve_done``. Run on the
previous solver's schedule, the same rules give the unit bench's count of every one of its 33 systems exactly: 677
cycles without failed pivots and 672 down to 620 with them. A step includes the drain at its start. The figures are
for a system without failed pivots, which is the slowest case.

==================================  =========  =======
Step                                Alignment  Filter
==================================  =========  =======
start and diagonal scan             8          8
right-hand side, first pass         6          7
factorization                       171        268
right-hand side, second pass        6          7
forward substitution                45         64
diagonal scaling                    16         18
back substitution                   46         75
solution writes                     16         18
delay and frequency results         36         36
total                               350        501
==================================  =========  =======

The factorization dominates, because each column waits for its own reciprocal: with few rows per column, the 29 cycles
from a pivot to its q_j are not covered by other ops. The budgets are hard and include every ``u_system`` access, the
combining and alignment of the entries and the results:

==============================================  ======  ========  =======
Budget                                          Limit   Derived   Margin
==============================================  ======  ========  =======
alignment solve                                 400     350       50
filter solve                                    800     501       299
two alignment solves and one filter solve       1,600   1,201     399
==============================================  ======  ========  =======

The schedule script fails when a budget is exceeded or when its model of the previous schedule no longer gives 677.

Previous solve
^^^^^^^^^^^^^^

The previous solver, one joint increment solve of all eight unknowns from the current taps (b' = b - A u_prev) with
only the pivot test against its own diagonal, took 677 cycles. The model keeps it as ``solve`` in ``model/solver.py``
and as the job flow ``joint`` of ``model/orxeq.py``, and the schedule script keeps its op list, only to give the before
figures of ``runs/align-model-1.rst`` and to check the schedule model against the cycle count that the previous RTL
measured.
