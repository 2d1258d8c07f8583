Arithmetic
==========

The beams of ``turin_mvdr`` are defined bit for bit by the rules below. The
reference model in ``model/`` implements them with unbounded integers, and the
RTL must give the same words. Every quantity is an integer. Complex values are
pairs (re, im) and every rule applies to each part alone unless it says
otherwise.

Notation
--------

``floor(v / 2^d)``
   Arithmetic right shift of a two's complement value.

``rne(v, s)``
   Round to nearest, ties to even, of v / 2^s. For s >= 1, with
   ``q = floor(v / 2^s)`` and ``r = v - q * 2^s``, the result is ``q + 1`` when
   ``r > 2^(s-1)``, or when ``r = 2^(s-1)`` and q is odd, and q otherwise. For
   s = 0 the result is v, and for s < 0 it is ``v * 2^(-s)``.

``sat16(v)``
   v limited to the range -32768 to 32767.

``nbits(v)``
   The smallest N for which both parts of v lie in -2^(N-1) to 2^(N-1) - 1.

A *mantissa* is a 16-bit signed complex word. A *float* is a mantissa m with a
signed exponent e, and its value is ``m * 2^(e - 15)``. A *Q15* word is a
mantissa whose exponent is fixed at 0.

Lane operation
--------------

Every computation after the covariance is a sequence of lane accumulations. One
accumulation is a list of terms. Each term has two operands A and B, a sign
``sg`` (+1 or -1), a conjugate flag and a term exponent t. B is a file word, a
sample, the constant (-32768, 0), or a file word taken as real (its imaginary
part read as 0). The product is

================  =========================  =========================
conjugate flag    re                         im
================  =========================  =========================
0                 Ar*Br - Ai*Bi              Ai*Br + Ar*Bi
1                 Ar*Br + Ai*Bi              Ai*Br - Ar*Bi
================  =========================  =========================

The accumulation has one exponent E, set by the sequencer to the largest t of
its terms. The accumulator starts at zero and adds, for each term,
``floor(sg * P / 2^(E - t))``, where P is the product. The sign is applied
before the shift. The accumulator is 40 bits wide. The ranges below keep every
accumulation inside it, and the model checks that.

The value of the accumulator is ``acc * 2^(E - 30)``. It is written back in one
of two ways.

Fixed write-back with shift S
   ``m = sat16(rne(acc, S))``. The sequencer computes S, which may be negative.

Normalizing write-back
   ``S0 = max(0, nbits(acc) - 16)``, ``m = sat16(rne(acc, S0))``, and the
   result is the float (m, E + S0 - 15). Values that fit in 16 bits are
   written exactly.

Raw
   The 40-bit accumulator goes to the beam output without rounding.

Covariance
----------

For each segment of 128 sample vectors x(0) to x(127), with channel c of
sample t as the complex 16-bit word ``x_c(t)``, the raw covariance is

``R_ij = sum over t of x_i(t) * conj(x_j(t))`` for 0 <= j <= i <= 7

computed exactly in 40 bits a part (conjugate flag 1, A = x_i, B = x_j). The
largest possible part is 128 * 2^31 = 2^38, so no rounding or wrap occurs.
Conjugation never negates an operand, so a sample of -32768 is taken exactly.

Normalization
-------------

The diagonal loading ``LD`` (the register ``LOADING``, unsigned 32 bits) is
added to the real part of each diagonal entry: ``D_i = re(R_ii) + LD``. The
imaginary part of a diagonal entry is zero by construction.

The matrix exponent is ``e = nbits(max D_i) - 16`` when the largest D_i is
positive, and 0 when every D_i is zero. It lies between -14 and 24. Every entry
is then written into the file as the Q15 word ``a_ij = sat16(rne(R_ij, e))``,
with ``D_i`` in place of ``re(R_ii)``. The largest diagonal entry then lies
between 16384 and 32767, or reaches 32768 by rounding and saturates to 32767.
The exponent e cancels in the weights and is reported only as status.

Factorization and forward substitution
--------------------------------------

Let ``S_b`` (b = 0 to 3) be the four steering vectors of the active bank, Q15
words, and let ``rm_j, re_j`` be the pivot reciprocal of column j. For each
column j = 0 to 7, in order:

1. Pivot. ``p_j = a_jj * 2^15 - sum over k < j of l_jk * conj(l_jk)``. Terms:
   A = a_jj with B = constant and sg = -1, then A = l_jk, B = l_jk, conjugate
   flag 1, sg = -1, all with t = 0, so E = 0. Normalizing write-back gives the
   float (pm_j, pe_j). If ``pm_j <= 0`` (the real part), it is replaced by the
   substitute (16384, -19), whose value is 2^-20, and the segment is counted in
   ``SUBSTITUTES``.

2. Pivot reciprocal. ``(rm_j, re_j) = rsqrt(pm_j, pe_j)`` (below). The
   diagonal entry then holds rm_j in its real half and re_j in its imaginary
   half.

3. Column numerators, for i = j+1 to 7.
   ``n_ij = a_ij * 2^15 - sum over k < j of l_ik * conj(l_jk)``, with the same
   term form as the pivot. Normalizing write-back gives (nm_ij, ne_ij).

4. Column entries. ``l_ij`` is one term, A = nm_ij, B = rm_j taken as real,
   sg = +1, ``t = ne_ij + re_j``, so E = t, and fixed write-back with
   ``S = 15 - t``. The result is Q15.

5. Forward numerators, for b = 0 to 3. With ``Ez_b`` the largest exponent of
   the elements z_b0 to z_b(j-1) and 0 (so 0 when j = 0),
   ``t_bj = S_bj * 2^15 - sum over k < j of l_jk * z_bk``. Terms: A = S_bj with
   B = constant, sg = -1 and t = 0, then A = l_jk, B = z_bk, conjugate flag 0,
   sg = -1 and t = ez_bk. E = Ez_b. Normalizing write-back gives
   (tm_bj, te_bj).

6. Forward elements. ``z_bj`` is one term, A = tm_bj, B = rm_j taken as real,
   sg = +1, t = te_bj + re_j, with normalizing write-back to the float
   (zm_bj, ez_bj).

Each element of a solve vector keeps its own exponent, and the sequencer holds
the exponents. The largest exponent written so far in a vector is its running
exponent, and each older element is aligned to it by the shift ``E - t`` of its
product, inside the lane. Nothing already written is rewritten, so the schedule
does not depend on the data.

Quadratic forms and their reciprocals
-------------------------------------

``q_b = sum over k of z_bk * conj(z_bk)``. Terms: A = z_bk, B = z_bk,
conjugate flag 1, sg = +1, t = 2 * ez_bk, so E = 2 * max ez_bk. Normalizing
write-back gives (qm_b, qe_b). If ``qm_b <= 0`` (an all-zero steering vector
gives exactly 0), it is replaced by the substitute (16384, 1), whose value is
1, and the segment is counted in ``SUBSTITUTES``. Then
``(rqm_b, rqe_b) = recip(qm_b, qe_b)``.

Back substitution
-----------------

For j = 7 down to 0 and b = 0 to 3:

1. Numerator. ``v_bj = z_bj * 2^15 - sum over k > j of u_bk * conj(l_kj)``.
   Terms: A = z_bj with B = constant, sg = -1, t = ez_bj, then A = u_bk,
   B = l_kj, conjugate flag 1, sg = -1, t = eu_bk. E is the largest of these t.
   Normalizing write-back gives (vm_bj, ve_bj).

2. Element. ``u_bj`` is one term, A = vm_bj, B = rm_j taken as real, sg = +1,
   t = ve_bj + re_j, with normalizing write-back to (um_bj, eu_bj).

Weights
-------

Let ``T_bi = eu_bi + rqe_b`` and ``Ew_b`` the largest T_bi over i. Each weight
``w_bi`` is one term, A = um_bi, B = rqm_b taken as real, sg = +1, t = T_bi,
and fixed write-back with ``S = Ew_b + 15 - T_bi``. The vector w_b is then a
set of mantissas under the one exponent Ew_b.

Beams
-----

For each sample vector x(t) of the segment and each beam b,
``y_b(t) = sum over i of x_i(t) * conj(w_bi)``, with A = x_i, B = w_bi,
conjugate flag 1, sg = +1, t = 0 and raw write-back. Where a beam is split
across lanes, the raw parts are added exactly in 40 bits. The output word is
``sat16(rne(acc, 15 - Ew_b))`` for each part, so a signal from a steered
direction leaves with the amplitude it entered with.

From metal revision 1 on, a part counts as clipped for ``STATUS.CLIPPED``
(Interface, section Registers) when, with ``s = 15 - Ew_b`` clamped as in
section Ranges, ``q = floor(acc / 2^s)`` lies outside -32,768 to 32,767, or q
is 32,767 and the guard bit, the bit of acc just below q, is set. The rule
reads only what the first rounding step registers, so a part with q of
-32,769 and the guard bit set counts as clipped although it rounds to
-32,768, and an exact 32,767 or -32,768 doesn't count. For s of 0 or less the
guard bit is 0.

Reciprocal square root and reciprocal
-------------------------------------

Both take a float (m, e) with 1 <= m <= 32767 and give a float whose mantissa
normally lies between 16384 and 32767.

1. Normalize. z is the number of left shifts that brings m to
   ``mn = m * 2^z`` with 16384 <= mn <= 32767. Let d = e - z.

2. Even exponent. If d is even, ``G = 2 * mn`` and h = d, and the table is
   ``T_even``. If d is odd, ``G = mn`` and h = d + 1, and the table is
   ``T_odd``. G is the unsigned Q16 form of a value g in [0.25, 1), and the
   input value is ``g * 2^h``.

3. Seed. The index is ``i = floor(mn / 512) - 32`` (bits 13 to 9 of mn, 0 to
   31). With ``f_i = (16384 + 512 * i + 256) / 32768``, the tables are
   ``T_even[i] = floor(16384 / sqrt(f_i) + 1/2)`` and
   ``T_odd[i] = floor(16384 / sqrt(f_i / 2) + 1/2)``. The seed y is this entry,
   a Q14 value.

4. Two Newton steps, each

   | ``a = floor(y * y / 2^14)``
   | ``b = floor(G * a / 2^16)``
   | ``c = max(0, 49152 - b)``
   | ``y = floor(y * c / 2^15)``

5. Reciprocal square root: ``rm = min(y, 32767)`` and ``re = 1 - h/2``.

6. Reciprocal: ``a2 = floor(y * y / 2^14)``. If ``a2 >= 32768``,
   ``rm = min(floor(a2 / 2), 32767)`` and ``re = 2 - h``. Otherwise ``rm = a2``
   and ``re = 1 - h``.

The error after two steps is below 2^-13 of the result.

Ranges
------

Exponents are held as 12-bit signed integers. The largest in any case that the
model has run is listed in the model's report, and the model stops with an
error if any exponent or shift leaves its field: an exponent outside -2048 to
2047, or an accumulator outside 40 bits. A shift ``E - t`` of 40 or more gives 0
or -1, and the hardware clamps it at 40. A fixed write-back shift above 40 gives
0, and one below -16 saturates any nonzero value, so the hardware clamps S to
-17 to 41. The same clamp applies to the beam shift ``15 - Ew_b``, which
reaches 69 in the test cases.
