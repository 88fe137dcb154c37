Biela-IRC specification
=======================

Biela-IRC inverts a regularized 16x16 complex covariance A by in-place Gauss-Jordan elimination and multiplies the inverse by four channel columns H, giving 16x4 rejection weights W and one SINR for each of the four layers. The ports, stream formats and registers are in the interface page. This page gives the arithmetic, the algorithm and its orders of summation, which the reference model in ``model/`` follows bit for bit.

Arithmetic
----------

Every operation is one of these, applied to each part of a complex value:

* the multiply-subtract cell, d = a - b*c on complex operands, with
  Re(d) = a_r - b_r c_r + b_i c_i and Im(d) = a_i - b_r c_i - b_i c_r,
  each part formed exactly from its three terms and then rounded once;
* the reciprocal, r = 1/p on a real p, formed exactly and rounded once.

An operand whose exponent field is 0 counts as zero. Rounding an exact real x works as follows. If x is zero the result is ``0x000000``. Otherwise x = (-1)^s m 2^E with 1 <= m < 2, and m is rounded to 16 significant bits (15 fraction bits), to nearest with ties to even, with the exponent unbounded. If that makes m equal to 2, m becomes 1 and E grows by one. Then, if E + 127 > 255, the result saturates to the largest magnitude of sign s and the saturation flag is set. If E + 127 < 1, the result is flushed to ``0x000000``. Otherwise it is encoded with exponent E + 127.

The flush is judged after rounding. For example a = 2^-126 and b = c = 2^-72 (all real) give the exact a - b*c = 2^-126 - 2^-144, which rounds to 2^-126 and is encoded ``0x008000``, not flushed.

The reciprocal of a zero p is ``0x7FFFFF``, the largest positive value. It sets the pivot flag and not the saturation flag. A negative p gets its correctly rounded negative reciprocal and sets the pivot flag.

Algorithm
---------

Diagonal loading. As the covariance is written into the buffer, each diagonal element gets Re(a_ii) = round(Re(a_ii) + D), with D the DIAG_LOAD value copied at the packet's first beat. Imaginary parts and the other elements are stored as received.

Elimination. Steps k = 0 to 15 run in order. Each step reads the values left by the previous step. With p = Re(a_kk) (its imaginary part is dropped) and r = 1/p rounded:

* w_j = round(a_kj r) for each j not equal to k (each part one product, rounded once),
* a_ij = round(a_ij - a_ik w_j) for i and j not equal to k (the cell, with the old a_ik),
* a_ik = round(-a_ik r) for i not equal to k,
* a_kj = w_j for j not equal to k,
* a_kk = (r, 0).

After step 15 the array holds X, the computed inverse.

Weight product. Row i of W, for layer c, is summed in two levels. The tile at level L (columns 4L to 4L+3) forms its local partial sum p_L starting from zero, adding X_ij h_jc for j = 4L, 4L+1, 4L+2, 4L+3 in that order, each with one rounding (p = round(p + X_ij h_jc) through the cell). Then s_3 = p_3, and s_L = round(p_L + s_(L+1)) for L = 2, 1 and 0. W_ic = s_0.

SINR. For each layer c, starting from zero, acc = round(acc + Re(h_ic) Re(W_ic) + Im(h_ic) Im(W_ic)) for i = 0 to 15 in that order, each step one rounding of its three terms. SINR_c is the final acc.

Flags. The pivot flag of a matrix is set if any of its 16 pivots has p <= 0. Its saturation flag is set if any rounding of that matrix saturated: the diagonal loading, the elimination, the weight product or the SINR.
