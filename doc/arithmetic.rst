Number formats and arithmetic
=============================

Every result that leaves the block is defined here bit for bit. The reference
model in ``model/`` follows this page line by line, and the RTL must give the
same bits for every input. Where a choice was free (rounding, order of
accumulation, table contents), the choice below is binding.

Notation
--------

All values are integers unless a scale is given. A complex value has a real and
an imaginary part, each a two's complement integer, and every operation below
acts on both parts in the same way.

``asr(v, n)``
   Arithmetic shift right by ``n`` for ``n >= 0`` (floor of ``v / 2**n``), and
   shift left by ``-n`` for ``n < 0``.

``rnd(v, n)``
   ``asr(v + 2**(n-1), n)`` for ``n > 0`` (round half up), and ``asr(v, n)``
   for ``n <= 0``.

``sat16(v)``
   ``v`` clamped to [-32768, 32767].

``sw(v)``
   Signed width: the number of bits that hold ``v`` in two's complement,
   ``bitlen(v) + 1`` for ``v >= 0`` and ``bitlen(-v - 1) + 1`` for ``v < 0``
   (so ``sw(0) = 1``, ``sw(-1) = 1``, ``sw(16383) = 15``, ``sw(-16384) = 15``).

Samples
-------

A sample ``x[c][p]`` of channel ``c`` (0 to 7) and pulse ``p`` (0 to 15) is a
complex value with 12-bit parts in [-2048, 2047]. On the snapshot input each
part sits in a 16-bit container, sign extended. The lane checks nothing about
the four upper bits and uses bits 11:0 only.

Covariance (lane)
-----------------

The covariance unit forms the upper triangle, ``i <= j``, of

.. code-block:: text

   C[i][j] = sum over p of x[i][p] * conj(x[j][p])

exactly, in accumulators wide enough for any input (28 bits for the
diagonal, 29 bits signed for each part of the off-diagonal entries). The
diagonal entries are real.

The block exponent is chosen from the largest diagonal entry, with one guard
bit so that the loaded diagonal still fits 16 bits:

.. code-block:: text

   Dmax = max over i of C[i][i]
   s    = max(0, bitlen(Dmax) - 14)
   Cm[i][j] = asr(C[i][j], s)         (both parts)

Every diagonal mantissa lies in [0, 16383], and every off-diagonal part in
[-16384, 16383], because no entry of a positive semidefinite matrix exceeds
the largest diagonal. The exponent ``s`` lies in [0, 14] and travels in the
covariance record and in the moment record. The solver's weights do not depend
on ``s``, since Capon weights are unchanged when the matrix is scaled.

Diagonal loading (solver)
-------------------------

``delta`` is the 16-bit value of the loading register, which stands for
``delta / 65536`` in [0, 1).

.. code-block:: text

   T    = sum over i of Cm[i][i]          (at most 17 bits)
   load = (T * delta) >> 19               (T / 8 times delta, floor)
   A[i][i] = Cm[i][i] + load              (at most 32766)
   A[i][j] = Cm[i][j]                     for i < j

Cholesky factor (solver)
------------------------

The factor ``L`` (lower triangle, ``A = L * L^H``) is held as 16-bit parts
in units of 2^-7, so that ``l = L * 128``. Every part of the exact factor is
bounded by ``sqrt(A[i][i])``, about 181, which fits, and ``sat16`` bounds the
rounded one. The factor shares the covariance block exponent, so its
resolution matches that of the input mantissas. The diagonal ``l[j][j]`` is
formed but never used, because the solves divide by the pivot through
``rho[j]``, so the solver may skip it.

Columns are factored in order ``j = 0 .. 7``. Sums below run over ``k < j``
and are exact, in units of 2^-14 (a 36-bit accumulator holds them).

.. code-block:: text

   D = (A[j][j] << 14) - sum over k of (l[j][k].re**2 + l[j][k].im**2)
   if D <= 0: the face takes the fallback weights (see below)
   q   = (bitlen(D) - 1) >> 1             D lies in [2**(2q), 2**(2q+2))
   rho = rsqrt(D, q)                      16-bit, about 2**(15+q) / sqrt(D)

   column entry, for i = j .. 7:
     c      = D                                             for i == j
     c      = (conj(A[j][i]) << 14) - sum over k of l[i][k] * conj(l[j][k])   for i > j
     c1     = sat16(rnd(c, q + 1))        (both parts)
     l[i][j] = sat16(rnd(c1 * rho, 14))   (both parts, rho real)

The pair ``(rho[j], q[j])`` of every column is kept, because it also gives
the reciprocal of the pivot: ``1 / L[j][j] = rho[j] * 2**(-8 - q[j])``.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

A seed from a 96-entry table is refined by one Newton step. ``isqrt`` is the
integer square root (floor).

.. code-block:: text

   m   = D << (28 - 2q)                   m lies in [2**28, 2**30)
   idx = m >> 23                          32 .. 127
   y0  = isqrt((1 << 36) // (2 * idx + 1))
   t   = (m >> 14) * ((y0 * y0) >> 14)    about 2**30
   u   = (3 << 30) - t
   y1  = (y0 * u) >> 31
   rsqrt(D, q) = min(y1, 32767)

The result approximates ``2**29 / sqrt(m)``, which equals
``2**(15+q) / sqrt(D)``. Its error over every ``m`` is given by the model's
accuracy report (``make -C model accuracy``), and the table has no other
source than the formula for ``y0``.

Reciprocal
~~~~~~~~~~

For a positive mantissa ``n`` in [2**14, 2**15):

.. code-block:: text

   idx = n >> 8                           64 .. 127
   r0  = (1 << 22) // (2 * idx + 1)
   t   = n * r0                           about 2**29
   u   = (1 << 30) - t
   r1  = (r0 * u) >> 29
   recip(n) = min(r1, 32767)              about 2**29 / n

Floating values of the solves
-----------------------------

The forward and back solves carry each complex element as a 16-bit mantissa
pair with its own exponent, ``(mr + j * mi) * 2**e``. The mantissas and their
exponents (12 bits signed) are held in the engine's vector registers, an
element pair to an entry.

``norm(v, e)`` takes a complex integer ``v`` at exponent ``e`` and returns it
with 16-bit parts:

.. code-block:: text

   n = max(sw(v.re), sw(v.im)) - 16
   norm(v, e) = (asr(v, n), e + n)

Normalization truncates (floor). A zero value gives mantissa zero and the
exponent ``e - 15``.

A sum of terms, each a complex integer with its own exponent, is aligned to the
largest exponent and added exactly:

.. code-block:: text

   E   = max over terms of e
   acc = sum over terms of asr(v, min(E - e, 63))
   align_sum(terms) = (acc, E)

A 36-bit accumulator holds the aligned sum, since no term is wider than 34
bits and there are at most eight terms. Shifts of 40 bits or more give the same
result as 63.

Forward solve
~~~~~~~~~~~~~

For each beam ``b`` (0 to 3) with steering vector ``a[b][c]`` (16-bit parts
in units of 2**-14), and for ``i = 0 .. 7``:

.. code-block:: text

   terms = [ (a[b][i] << 16, -30) ]
         + [ (-(l[i][k] * y[b][k].m), y[b][k].e - 7)   for k < i ]
   (m1, e1) = norm(align_sum(terms))
   y[b][i]  = norm(m1 * rho[i], e1 - 8 - q[i])

Norm and scaling
~~~~~~~~~~~~~~~~

.. code-block:: text

   terms    = [ (y[b][i].m.re**2 + y[b][i].m.im**2, 2 * y[b][i].e)   for i = 0 .. 7 ]
   (nm, en) = norm(align_sum(terms))      nm lies in [2**14, 2**15)
   r        = recip(nm)
   z[b][i]  = norm(y[b][i].m * r, y[b][i].e - 29 - en)

If the sum is zero (a steering vector of zeros), every weight of the beam is
zero and its exponent is -128.

Back solve
~~~~~~~~~~

For ``i = 7 .. 0``:

.. code-block:: text

   terms = [ (z[b][i].m << 16, z[b][i].e - 16) ]
         + [ (-(conj(l[k][i]) * w[b][k].m), w[b][k].e - 7)   for k > i ]
   (m1, e1) = norm(align_sum(terms))
   w[b][i]  = norm(m1 * rho[i], e1 - 8 - q[i])

The result is the Capon weight ``w = A^-1 a / (a^H A^-1 a)``, which passes the
look direction with unit gain.

Fallback
~~~~~~~~

When a pivot ``D`` is zero or negative (an all-zero gate, or a matrix that the
loading does not make positive), the face takes the conventional weights
``w = a / (a^H a)`` for every beam. The forward and back solves are skipped:
``y[b][i] = norm(a[b][i] << 16, -30)``, the norm and scaling run as above, and
``w = z``. The weight record and the moment record carry the fallback flag,
and the sticky status bit of the face is set.

Weight record
~~~~~~~~~~~~~

Each beam is sent in block form, with one exponent for its eight weights:

.. code-block:: text

   Eb       = max over i of w[b][i].e
   wm[b][i] = asr(w[b][i].m, min(Eb - w[b][i].e, 63))
   E[b]     = min(max(Eb, -128), 127)     8 bits signed

The clamp of ``E[b]`` changes no beam output. Above 127 every output with a
nonzero input saturates either way, and below -128 every output rounds to zero
either way.

Beam outputs (lane)
-------------------

The beam unit forms ``y[b][p] = w[b]^H x[p]`` for each beam and pulse:

.. code-block:: text

   acc       = sum over c of conj(wm[b][c]) * x[c][p]     (exact, 32 bits signed)
   ybeam[b][p] = sat16(rnd(acc, -E[b]))                   (both parts)

A shift of 33 or more gives zero, and a left shift of 17 or more saturates any
nonzero value, so the shift can be clamped to [-17, 33] without changing a
result. A beam sample is counted as saturated when either part was clamped.
For the look direction with clean noise, ``E[b]`` is near -17 and ``ybeam`` is
in units of the input LSB.

Moments (lane)
--------------

For each beam, over the 16 pulses:

.. code-block:: text

   P0 = (sum over p = 0 .. 15 of ybeam.re**2 + ybeam.im**2) >> 4
   R1 = (sum over p = 0 .. 14 of conj(ybeam[p]) * ybeam[p+1]) >> 4   (both parts, asr)

``P0`` is the mean power in units of the input LSB squared, unsigned 32 bits.
``R1`` is the lag-1 autocorrelation summed over 15 pairs and divided by 16,
each part signed 32 bits. Neither can overflow its field.
