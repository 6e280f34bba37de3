Number formats and arithmetic
-----------------------------

Every value in the datapath is a two's complement integer, and every step below is exact unless it names a rounding or a saturation. The reference model (``model/``) follows these rules bit for bit, and its helpers ``round_shift`` and ``saturate`` in ``model/fixed.py`` are the two operations used throughout.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``round_shift(x, s)`` shifts ``x`` right by ``s`` bits and rounds half away from zero, so ``round_shift(-x, s) = -round_shift(x, s)``. A plain arithmetic shift is never used on signed data, because it floors and breaks the Hermitian symmetry of the covariance.

``saturate(x, n)`` clamps ``x`` to ``±(2^(n-1) - 1)``. The most negative code is never produced, so negation and conjugation never overflow.

A complex value is rounded or saturated component by component.

Samples and beams
~~~~~~~~~~~~~~~~~

A channel-estimate sample is 16-bit I and 16-bit Q in a 32-bit field, I in the low half. A beam is 16 complex weights of 12-bit I and Q, 384 bits in all. Weight ``j`` lies at bits ``24j+11:24j`` (I) and ``24j+23:24j+12`` (Q). Port ``j`` of polarization ``p`` is CSI-RS port ``16p + j``, and the same beam weights apply to both polarizations.

Covariance
~~~~~~~~~~

Partition ``p`` owns subbands ``4p`` to ``4p+3``, which it calls local subbands 0 to 3. For each local subband ``s`` it holds ``R[s]``, a 32 x 32 complex matrix with 32-bit I and Q.

For each good RB of subband ``s``, with samples ``h[a][r]`` for antenna ``a`` (0 to 3) and port ``r`` (0 to 31), every entry is updated as

.. code-block:: text

   d[r][c]    = round_shift( sum over a of h[a][r] * conj(h[a][c]) , 8 )
   R[s][r][c] = saturate( R[s][r][c] + d[r][c] , 32 )

The sum over four antennas needs 35 bits. The shift of 8 leaves at most 2^25 for each RB, so a subband of 32 RBs (the largest subband that the specification allows) can't overflow 32 bits at full-scale input, and the saturation only acts beyond that. ``R`` is exactly Hermitian after every RB, because the real part of ``d`` is symmetric, its imaginary part is antisymmetric, and both the rounding and the saturation are odd functions.

Storage. Bank ``k`` (0 to 7) holds the words whose column pair ``m`` (columns ``2m`` and ``2m+1``, ``m`` from 0 to 15) has ``m mod 8 = k``. The address is ``64 s + 2 r + (m div 8)``. A word holds ``Re R[r][2m]`` in bits 31:0, ``Im R[r][2m]`` in 63:32, ``Re R[r][2m+1]`` in 95:64 and ``Im R[r][2m+1]`` in 127:96.

Projection power
~~~~~~~~~~~~~~~~

For a beam ``b`` and each local subband ``s`` and polarization ``p``:

.. code-block:: text

   y[i]  = sum over j of R[s][16p+i][16p+j] * b[j]          (i, j = 0..15, exact, 49 bits)
   y'[i] = saturate( round_shift( y[i], 16 ), 32 )
   P[p] += Re( conj(b[i]) * y'[i] ) = b[i].I * y'[i].I + b[i].Q * y'[i].Q

``P[p]`` sums 64 terms (16 rows of 4 subbands) and needs 51 bits. The partition reports ``power_polp = clamp(round_shift(P[p], 3), 0, 2^48 - 1)`` as an unsigned 48-bit number. ``P[p]`` is a Hermitian form, so it is never negative in exact arithmetic; the clamp at zero only catches rounding.

Beam selection
~~~~~~~~~~~~~~

The grid holds ``G`` rotation groups of 16 beams (``G`` is 4, 8 or 16). Beam ``k`` belongs to group ``k div 16``. The top forms ``total[k]``, the sum of ``power_pol0 + power_pol1`` of the four partitions (50 bits). In each group it keeps the four largest totals, in descending order, with ties going to the lower beam index. The score of a group is the sum of its four (52 bits). The selected group has the largest score, with ties going to the lower group. Its four beams, in that order, are the selection ``s0`` to ``s3``.

Reduced matrix
~~~~~~~~~~~~~~

Column ``l`` (0 to 7) of the reduced matrix belongs to beam ``s(l mod 4)`` on polarization ``l div 4``, and so does row ``k``. For each local subband:

.. code-block:: text

   z[i]     = sum over j of R[s][i][16q+j] * b[j]       q = l div 4, b = s(l mod 4), i = 0..31, j = 0..15
   z'[i]    = saturate( round_shift( z[i], 16 ), 32 )
   A[k][l] += conj( s(k mod 4)[i mod 16] ) * z'[i]     for the four k with k div 4 = i div 16

``A`` has 48-bit I and Q. The sum of 16 products of at most 2^43 can't overflow, so no saturation is needed. ``A`` is close to Hermitian but not exactly, because ``z'`` is rounded. The eigensolver therefore reads only the upper triangle and the real part of the diagonal and mirrors them: ``A[l][k] = conj(A[k][l])`` for ``k < l``, and ``Im A[k][k] = 0``.

The partition hands ``A`` to the eigensolver as 64 entries, ``k`` and ``l`` from 0 to 7, each 96 bits (I in 47:0, Q in 95:48).

Eigensolver output
~~~~~~~~~~~~~~~~~~

For each local subband the solver gives one layer (rank bit 0) or two (rank bit 1). A layer is eight complex coefficients ``u[0]`` to ``u[7]`` with 16-bit I and Q, in the order of the reduced matrix (entries 0 to 3 are the selected beams on polarization 0, 4 to 7 the same beams on polarization 1), an 8-bit signed exponent, and a zero flag. The coefficients are scaled so that the largest of all ``|I|`` and ``|Q|`` lies between 2^13 and 2^15 - 1, and the exponent states that scale relative to a unit-norm vector (``u_true = u * 2^(exponent - 15)`` within rounding). A layer without a usable eigenvalue has the zero flag set, zero coefficients and a zero exponent. The eigensolver section states when an eigenvalue is usable.

Report quantization
~~~~~~~~~~~~~~~~~~~

For a layer with coefficients ``c[0..7]``:

#. ``p[k] = c[k].I^2 + c[k].Q^2`` (31 bits, unsigned). The strongest coefficient ``k*`` has the largest ``p``, with ties going to the lower index. A layer whose zero flag is set, or whose ``p[k*]`` is 0, is a zero layer.
#. Amplitude code. ``n`` is the smallest integer from 0 to 7 with ``p[k] * 2^(n+1) >= p[k*]``, and the code is ``7 - n``. If no such ``n`` exists the code is 0. The strongest coefficient therefore always has code 7, and each step below it is 3 dB of power.
#. Phase code. ``x = c[k] * conj(c[k*])`` (exact). With ``X = |x.I|`` and ``Y = |x.Q|``: if ``256 Y <= 106 X`` the code is 0 for ``x.I >= 0`` and 4 otherwise; else if ``256 X <= 106 Y`` it is 2 for ``x.Q > 0`` and 6 otherwise; else it is 1, 3, 5 or 7 for the quadrants (+,+), (-,+), (-,-) and (+,-) of (``x.I``, ``x.Q``). The code ``n`` stands for a phase of ``n x 45`` degrees relative to the strongest coefficient, whose own code is 0. The constant 106/256 is tan(22.5°) to within 0.04%.
#. A zero layer has all codes 0, strongest index 0 and its zero flag set in the report.

The quantizer divides nothing, so a zero layer needs no special path through it beyond the flag.
