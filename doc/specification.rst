ORXEQ specification
===================

ORXEQ aligns a capture of an observation receiver to its transmit reference and equalizes it. For each pair of
1,024-sample captures it finds the integer and fractional delay between the two, the LO frequency offset of the
observation and a widely linear filter of three direct and three conjugate taps. It then streams aligned reference and
equalized observation pairs to the SoC's DPD adaptation. The block is hardened once in ASAP7 at 1.0625 GHz and stacked
four high in the SoC, one instance per feedback receiver, so its outline, pins and clock insertion delay are part of the
function.

This document is the design's specification. The ports and registers, and everything that is seen at them, are in
``interface.rst``. The plan review and its findings are in ``design_review.rst``. The reference model in ``model/``
implements every rule below bit for bit, and the testbench checks the RTL against vectors that the model writes.

Names
-----

========================  ==============================================================================
Item                      Name
========================  ==============================================================================
design, top module        ``orxeq`` (one flat level)
core clock                ``clk``, 1.0625 GHz (941.18 ps)
register clock            ``lite_clk``, 531.25 MHz, ``clk`` divided by two in the chip's clock controller,
                          rising edges aligned
resets                    ``rst_n`` (core domain), ``lite_rst_n`` (register domain), active low, asserted
                          asynchronously
modes                     ``func``, and ``shift`` with both clock pins at 200 MHz
sizing parameter          ``LANES``, 3 or 4 (2 cannot sustain one pair every two cycles)
========================  ==============================================================================

Number formats
--------------

Complex values are packed into 32 bits with the imaginary part in [31:16] and the real part in [15:0]. Samples are
Q1.15 and filter taps Q2.14. Products are kept at full width. Every narrowing of a value of the data path or of a
decision rounds half to even and saturates. The NCO's phase index is a table address rather than a value, and it rounds
half up (see the front end). RESIDUAL and OUT_RESIDUAL report bits [47:16] of the 48-bit energies and are views of
them, not narrowed values. Every output of the front end saturates to the symmetric range -32767 to +32767, so that no
product of two operands reaches 2^31 and a 256-sample segment of any job fits a 40-bit accumulator.

======================  ====================================================================================
Quantity                Format
======================  ====================================================================================
sample x, y, z          Q1.15 per part
tap h, g                Q2.14 per part
delay tau               signed 26 bits, Q10.16. D = floor(tau) is tau[25:16], mu = tau[15:0] is in [0, 1)
frequency word f        signed 32 bits, f * 2 pi / 2^32 radians per sample
lane accumulator        signed 40 bits per part, LSB 2^-30
system entry            float pair: 24-bit mantissas and a common shift, LSB 2^-30
filter partial sum      signed 36 bits per part, LSB 2^-29
residual energy         unsigned 48 bits, LSB 2^-30
======================  ====================================================================================

The model
---------

Let x be the reference capture and y the observation capture, n = 0 to 1023. Samples outside the capture read as
zero. The front end produces

* the aligned reference x_d(n) = x(n - D - mu), by a cubic Lagrange interpolator through x(n-D-2) to x(n-D+1),
* its derivative in mu, d(n),
* the derotated observation z(n) = y(n) exp(-j theta(n)), with theta(n) = f (n - 512), so the rotation is zero at the
  middle of the capture in every pass,
* the index-weighted observation w(n) = (n - 512)/1024 z(n).

The system of a sweep is built on the operand vector

    Phi(n) = [z(n+1), z(n), z(n-1), conj z(n+1), conj z(n), conj z(n-1), d(n), w(n)]

whose entries we number 0 to 7. A is the sum of conj(Phi_i(n)) Phi_k(n) and b the sum of conj(Phi_i(n)) x_d(n), both
over the valid window, the samples n whose Farrow nodes and filter taps all lie inside both captures (see the front
end's valid window). The filter taps are centred on lag 0, so h1 is the main tap.

Each refinement solves principal subsystems of this system, not the whole of it. With oversampled signals d(n) is
nearly a combination of z(n+1), z(n) and z(n-1), so in a joint fit a small delay can be made either by the delay
unknown or by h0 and h2, and the delay is not determined.

* The alignment solve has the unknowns h1, u_f (frequency), u_d (delay), h_s (a symmetric pair on z(n+1) + z(n-1))
  and g1. It gives the delay step -Re(u_d), the frequency step Re(j u_f / g^) / 1024 radians per sample, where g^ is
  the single-tap gain b_h1 / A_h1h1, and the alignment taps (h_s, h1, h_s, 0, g1, 0), which the next sweep's filter
  pass uses.
* The filter solve has the six taps and u_f, with the delay held. It runs only in the refinement that ends the job,
  and its taps and frequency step go to the output pass.

Both solves are absolute, so no tap of an earlier solve enters them. The solver chapter gives them bit for bit and the
control chapter the iteration rules. The filter output for sample n is

    y_f(n) = h0 z(n+1) + h1 z(n) + h2 z(n-1) + g0 conj z(n+1) + g1 conj z(n) + g2 conj z(n-1)

and the residual is e(n) = x_d(n) - y_f(n). Its energy is summed over the valid window as well.

Jobs
----

A lane runs one job in each pass over the capture. A multiply-accumulate job sums conj(p(n)) q(n) over each 256-sample
segment. The 60 jobs of a sweep are numbered once for the whole design:

==========  ==================  ==============  ==============  ==========================================
Job         Meaning             p               q               Result
==========  ==================  ==============  ==============  ==========================================
0 to 15     search, lag l=j-8   x_d(n)          z(n+l)          4 correlations, one per segment, in u_corr
16 to 51    A(i,k), i <= k      Phi_i(n)        Phi_k(n)        one float entry in u_system
52 to 59    b(i)                Phi_i(n)        x_d(n)          one float entry in u_system
==========  ==================  ==============  ==============  ==========================================

The entries of A are taken row by row: (0,0), (0,1) to (0,7), (1,1) and so on to (7,7). A sweep is one filter pass at
two cycles a sample, followed by the multiply-accumulate passes. In pass p (counted from 1) lane k runs job
(p-1) LANES + k, or nothing once the 60 jobs are used up. At three lanes that is 20 passes, at four lanes 15.

In a filter or output pass every sample takes two cycles. In phase ph lane k multiplies tap t = ph LANES + k by its
operand, if t < 6, and the lane adds its two products into one partial sum. Taps 0 to 2 are h0 to h2 on z(n+1-t), taps
3 to 5 are g0 to g2 on conj z(n+1-(t-3)).

Memories
--------

========================================  ============================================  ============================
Instance                                  Macro                                         Contents
========================================  ============================================  ============================
``u_ref_a``, ``u_ref_b``                  ``fakeram_256x128``, 1RW                      one reference capture each
``u_obs_a``, ``u_obs_b``                  ``fakeram_256x128``, 1RW                      one observation capture each
``u_corr``                                ``fakeregfile_64x64``, 1R1W, both on clk      16 lags x 4 segments
``u_system``                              ``fakeram7_128x64``, 1RW                      44 system entries, then the
                                                                                        solver's L, D and solution
========================================  ============================================  ============================

A capture word at address a holds samples 4a to 4a+3, sample 4a+i in bits [32i+31:32i]. Pair A is ``u_ref_a`` with
``u_obs_a`` and pair B is ``u_ref_b`` with ``u_obs_b``. While a job works on one pair, the other can be filled.

A ``u_corr`` word at address {job[3:0], segment[1:0]} holds a correlation with its imaginary part in [63:32] and its real
part in [31:0], each the 40-bit accumulator divided by 2^8, rounded half to even and saturated to 32 bits.

A ``u_system`` word at address j - 16 holds the four-segment sum of job j as a float: the real mantissa in [23:0], the
imaginary mantissa in [47:24] and the shift s in [52:48], with [63:53] zero. The value is m 2^s in units of 2^-30. The
shift is the smallest s >= 0 for which both parts, divided by 2^s and rounded half to even, fit in signed 24 bits. The
conversion rounds and never saturates. Addresses 64 to 127 belong to the solver.

The kit ships no usable simulation model for any of the three macros (the 256x128 model ORs a write into the old word,
the other two have a stub or a model with other ports), so the project has its own plain-write models in ``rtl/sim/``
with each LEF's pin names. All six macros have typical Liberty views only, so they carry a 10% derate in timing and any
figure that rests on them is an estimate.

Units
-----

.. include:: spec/frontend.rst

.. include:: spec/datapath.rst

.. include:: spec/solver.rst

.. include:: spec/control.rst

.. include:: spec/floorplan.rst
