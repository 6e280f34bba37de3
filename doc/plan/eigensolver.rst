Eigensolver
===========

The eigensolver takes the reduced matrix ``A`` of one local subband and returns one or two coefficient layers. It runs eight steps of the Lanczos recursion with full reorthogonalization, solves the resulting tridiagonal matrix for its two largest eigenpairs, and forms the Ritz vectors from the written basis. The lanes do every vector product. The solver itself holds ``A``, the working vectors, two scalar multipliers, a small floating-point unit and the 64 x 64 basis register file.

The module is ``lanczos`` in ``rtl/partition``. Its submodules are ``tridiagonal_solve``, ``float_unit`` and ``scalar_multiplier``. The reference model is ``model/eigensolver.py`` with ``model/lanczos.py`` and ``model/tridiagonal.py``, and it is bit-exact to the RTL at every step.

Operation
---------

You load the 64 entries of ``A`` on ``a_valid`` (``a_row``, ``a_col``, ``a_data``) in any order and then pulse ``start`` with ``rank`` and ``subband``. Only the upper triangle and the real part of the diagonal are kept (see Number formats and arithmetic, Reduced matrix). ``busy`` stays high until the last coefficient beat of the subband has been taken. The solver owns the lanes whenever it drives ``mul_valid``.

.. list-table:: Phases of one subband at LANES = 8
   :header-rows: 1
   :widths: 30 15 55

   * - Phase
     - Cycles
     - What happens
   * - Scale ``A``
     - 36
     - The 36 stored entries pass once through one rounding shifter.
   * - Start vector
     - 3
     - The column of ``A`` with the largest diagonal entry is normalized to 16 bits.
   * - Lanczos steps
     - 8 x 36
     - One more step slot of 36 cycles for each restart.
   * - Tridiagonal solve
     - about 8,300 a layer
     - Bisection takes most of it.
   * - Ritz vectors
     - 72 a layer
     - One word of the register file a cycle.
   * - Output
     - 2 beats a layer
     - Waits for ``coef_ready``.

A subband takes about 17,200 cycles with two layers and 8,700 with one. An all-zero ``A`` skips everything and sends zero layers at once.

Block floating point
--------------------

Every value in the recursion is an integer with a scale that the solver tracks. The table lists the formats. All rounding in the step adds half and floors (round half up), because that costs no sign-dependent pass in the adder trees. Only the scaling of ``A`` and the output use ``round_shift``.

.. list-table:: Formats of the recursion
   :header-rows: 1
   :widths: 22 18 60

   * - Value
     - Width
     - Scale
   * - ``A`` mantissas
     - 32-bit I and Q
     - ``A = Am 2^eA``. ``eA`` is chosen so that the largest used component lies in ``[2^30, 2^31 - 1]``. Each entry is ``round_shift`` of the 48-bit input.
   * - Working vector ``x``
     - 16-bit I and Q
     - Scaled by a power of two so that its largest component lies in ``[2^14, 2^15 - 1]``. Its norm is not one.
   * - ``y = A x``
     - 32-bit I and Q
     - ``y = Am x / 2^(21 - g)``. The step's gain ``g`` (0 to 20 in steps of 4) brings the largest component near ``2^27``.
   * - Inner product ``h``
     - 32-bit
     - ``h_i = x_i^H y / 2^15``
   * - Coefficient ``d``
     - 32-bit
     - ``d_i = h_i 2^30 / n_i`` with ``n_i = |x_i|^2``
   * - Update sum
     - 50-bit
     - ``y 2^15 + 2^14 - sum of d_i x_i``. Bits 46:15 are ``w''``.
   * - Written vector
     - 32-bit I and Q
     - ``x / |x|`` at ``2^31`` per unit, saturated

The bound ``|Am x| <= |Am|_F |x| < 2^51.5`` keeps ``y``, ``h`` and ``d`` inside 32 bits for every input. The gain exists because a small ``w''`` computed from a ``y`` at a fixed scale has too few bits, and then the next vector loses its orthogonality. With the gain, ``w''`` always has about 23 bits below the top of ``y``.

Lanczos step
------------

Step ``j`` (0 to 7) holds the working vector ``x_j`` and the old vectors ``x_0`` to ``x_(j-1)`` in registers, each with ``1/n_i``. It computes:

.. code-block:: text

   n      = |x_j|^2
   y      = A x_j / 2^(21 - g)
   h_i    = x_i^H y / 2^15                      i = 0 .. j  (x_j included)
   d_i    = round(h_i R_i, 37 - l_i)            1/n_i = R_i 2^(l_i - 67)
   w''    = y - sum over i <= j of d_i x_i / 2^15
   alpha_j = Re d_j 2^(6 - g)                   in units of Am
   x_(j+1) = w'' shifted to 16 bits

Every vector product uses the basis exactly as the lanes saw it, so the only rounding left in ``A X = X T`` is that of ``y``, ``d`` and the 16-bit ``x_(j+1)``. ``beta_j`` is never formed in the step. The next step has ``n_(j+1)`` and forms ``beta_j^2 = 2^(2 (21 - g + s)) n_(j+1) / n_j`` with one multiply, where ``s`` is the normalization shift of ``w''``. Step 7 stops after ``alpha_7``.

The start vector is the column of ``A`` whose diagonal entry is largest, with ties going to the lower index. This is one power step from a unit vector. It puts the first vector close to the strongest eigenvector, so the later steps work in the weak subspace, where the small eigenvalues are resolved. If that column is zero, the start vector is all ``2^14``.

The schedule below is fixed, and every step and every restart slot takes 36 cycles. Lane columns name what the eight lanes are issued in that cycle, and their products arrive four cycles later.

.. list-table:: Step schedule at LANES = 8
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Lanes
     - Solver
   * - 0
     -
     - ``x_j`` is ready and is copied to the old-vector registers.
   * - 1
     - ``x_c conj(x_c)``
     -
   * - 2 to 9
     - row ``t`` of ``A x``: lane ``c`` takes ``A[t][c] x_c``. Below the diagonal it takes ``A[c][t] conj(x_c)``, and the tree conjugates the product.
     -
   * - 6
     -
     - ``n`` from the tree. Table seeds of ``1/n`` and ``1/sqrt(n)``.
   * - 7 to 18
     -
     - Newton steps: three for ``1/n`` on multiplier 1, two for ``1/sqrt(n)`` on multiplier 2, one product every other cycle
   * - 7 to 14
     -
     - Rows of ``y`` from the tree, with the OR of their magnitudes
   * - 15
     -
     - Gain chosen and ``y`` scaled. The update sums start at ``y 2^15 + 2^14``.
   * - 16 to 22
     - inner product slot ``s``: lane ``c`` takes ``y_c conj(x_s[c])``. Slots 0 to 5 are the old vectors and slot 6 is ``x_j``.
     -
   * - 19 to 20
     -
     - ``beta_(j-1)^2`` on multiplier 1
   * - 21 to 27
     -
     - ``d_s`` of slot ``s`` from the tree, on both multipliers
   * - 23 to 29
     - update slot ``s``: lane ``c`` takes ``d_s x_s[c]``, subtracted from its sum
     - ``alpha_j`` at 28
   * - 28 to 35
     -
     - Written vector ``x_c / sqrt(n)``, one entry a cycle on both multipliers, to the register file at 30 to 37
   * - 34
     -
     - Bit length of ``w''`` and the breakdown test
   * - 35
     -
     - ``x_(j+1)`` is shifted to 16 bits. The next step starts.

A slot that is not written yet (``s >= j``) gets zero operands and a zero coefficient.

Other LANES
-----------

With fewer than eight lanes, every lane issue in the table takes ``R = ceil(8 / LANES)`` cycles, one round each: in round ``r``, lane ``p`` carries column or entry ``r LANES + p``. While the solver uses the lanes, it advances once per issue, in its last round, so every row of the table keeps its place in a step that is ``R`` times longer: 72 cycles at 4 to 7 lanes and 108 at 3. Each lane's products pass a delay line of ``5 R - 5`` stages. There the products of all rounds of one issue are read together, four issues later. The scalar multipliers and the register file advance with the solver. The tridiagonal solve and the output do not stretch. Only the 8-lane figure is bound, at 40 cycles. Nine lanes work like eight, and the ninth lane stays idle.

Reorthogonalization
-------------------

Each step removes from ``y`` its component along every vector written so far and along ``x_j``, in one classical Gram-Schmidt pass (the ``d_i`` above). The projection coefficient of a vector uses that vector's own ``1/n_i``, exact to about 2^-33. The 16-bit basis is orthogonal to about 2^-15. A single pass keeps the new vector orthogonal to about ``2^-15 |y| / |w''|``. That is why the breakdown test below is relative to ``y``.

Breakdown and restart
---------------------

The test runs on ``w''`` before anything is scaled, so it needs no square root. Let ``L`` be the bit length of the largest ``|I|`` or ``|Q|`` of ``w''`` (ones' complement, as the leading-zero count sees it). The step breaks down when either of these holds:

- ``L < 11``. ``w''`` has fallen 16 bits below the top of ``y``, whose block exponent follows ``A``'s block exponent and the step's gain.
- ``L - g < 8``. ``w''`` is below ``2^7`` at the scale of ``A`` (``Am x / 2^21``).

On a breakdown, ``beta_j^2`` is set to 0. The next slot is a restart slot with the same schedule. It skips the norm, the rows and the inner products. It starts the update sums at ``2^41`` in entry ``k`` and zero elsewhere, and gives slot ``s`` the coefficient ``round(conj(x_s[k]) 2^11 R_s, 37 - l_s)``. The result is the unit vector ``e_k`` orthogonalized against every written vector. ``k`` starts at 0 for each subband and moves on by one for every restart slot. If the restarted vector has ``L < 11``, another restart slot follows with the next ``k``. At most 7 vectors are written at a restart, so one of any 8 consecutive ``k`` leaves at least ``1/sqrt(8)`` of the unit vector, and the restarts always end. All eight basis vectors are always written, and a repeated eigenvalue shows up in a second block of ``T``.

Reciprocal and reciprocal square root
-------------------------------------

Both start from ``n`` at cycle 6 and share no hardware with the lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``1/n``
     - ``1/sqrt(n)``
   * - Normalization
     - ``m = n 2^l`` in ``[2^33, 2^34)``
     - ``m = n / 4^k`` in ``[2^28, 2^30)``
   * - Seed table
     - 64 entries on the six bits after the leading one, ``2^34`` over the interval's middle, 36 bits
     - 48 entries on the top six bits, ``2^20`` over the square root of the middle, 22 bits
   * - Newton step
     - ``e = m R / 2^33``, ``R = R (2^35 - e) / 2^34``
     - ``q = y^2 / 2^20``, ``p = m q / 2^28``, ``y = y (3 2^20 - p) / 2^21``
   * - Steps
     - 3
     - 2
   * - Relative error
     - below 2^-32
     - below 2^-18
   * - Result
     - ``1/n = R 2^(l - 67)``
     - ``1/sqrt(n) = y 2^(-34 - k)``

All products are floored. ``1/n`` drives the coefficients, where its error turns directly into loss of orthogonality. ``1/sqrt(n)`` only scales the written vectors.

Tridiagonal solve
-----------------

``tridiagonal_solve`` works in a float with a 24-bit mantissa in ``[2^23, 2^24)``, a sign and a 12-bit exponent. Every result is truncated toward zero. Addition aligns both mantissas with three guard bits at the larger exponent. A zero operand returns the other operand unchanged. Division computes ``floor(a 2^26 / b)`` one bit a cycle. ``T`` enters as ``alpha_j`` and ``beta_j^2``. The solve forms ``beta_j`` as ``beta_j^2 / sqrt(beta_j^2)``.

A microprogram of 93 instructions runs on one adder, one multiplier and one divider, with 51 float registers.

- **Reciprocal square root.** This is used for ``beta_j`` and for the unit norm. The seed comes from a 16-entry table on three mantissa bits and the exponent's parity (about 2^-5). Three Newton steps ``y = y (3 - a y^2) / 2`` bring it to about 2^-22.
- **Sturm count.** The count of eigenvalues below ``sigma`` is the number of sign changes in ``p_k = (alpha_k - sigma) p_(k-1) - beta_(k-1)^2 p_(k-2)``, with ``p_0 = 1``. It uses no division. A ``p_k`` that is exactly zero is replaced by ``2^-40 |p_(k-1)|`` with the sign opposite to ``p_(k-1)``, so it counts as a change.
- **Bisection.** Each eigenvalue is bisected in 36 steps from ``[-2^35, 2^35]`` (in units of ``Am``, which bounds every eigenvalue) down to an interval of 1. The second eigenvalue is the one with six below it, so a repeated eigenvalue is found twice.
- **Inverse iteration.** There are three steps from the fixed start ``(5, -7, 3, 8, -2, 6, -4, 1) / 8``. Each step is an ``LDL^T`` solve of ``T - lambda I``. A pivot below 1.0 is replaced by -1.0 or 1.0, keeping its sign, with -1.0 for zero. The exponents are then shifted so that the largest becomes 0.
- **Second vector.** The second vector is orthogonalized against the first, ``z = z - (z . s_1) s_1``, at the start and after every step. A repeated eigenvalue therefore gives two orthogonal vectors.
- **Unit norm.** The result is scaled by ``1/sqrt(z . z)`` and rounded to 16-bit weights at ``2^15`` per unit.

A layer is usable when its eigenvalue is large enough, as follows:

- Layer 0 needs ``lambda_1 >= 2^27`` in units of ``Am``. A positive semidefinite ``A`` always has ``lambda_1 >= 2^30``, so this only rejects a matrix that has no positive part.
- Layer 1 needs a usable layer 0 and ``lambda_2 >= 2^-14 lambda_1`` (-42 dB).
- A layer whose unit scaling meets a zero vector is not usable either.

A layer that is not usable is sent as a zero layer: zero coefficients, exponent 0 and ``coef_zero`` set. So is every layer of an all-zero ``A``. The -42 dB floor lies above the eigenvalues that the recursion makes from rounding alone, which stay below -60 dB of ``lambda_1``. A rank-2 request on a rank-1 channel therefore gets a zero second layer.

Ritz vectors and output
-----------------------

For a usable layer with weights ``s``, the solver reads the register file one word a cycle, word ``8 k + c`` being entry ``c`` of written vector ``k``. It issues ``v_k[c] s_k`` on lane ``c`` and adds the product into that lane's sum. For a unit ``s``, ``u = V s`` has norm ``2^46``. Let ``L`` be the bit length of the largest ``|I|`` or ``|Q|`` of ``u``. Each coefficient is ``saturate(round_shift(u, L - 15), 16)``, so the largest lies in ``[2^14, 2^15 - 1]``. The exponent is ``L - 46``, which states the scale against a unit-norm vector as Number formats and arithmetic, Eigensolver output asks. Because ``|u|`` is one within rounding, the exponent is -1, 0 or 1.

A layer leaves in two beats: coefficients 0 to 3, then 4 to 7 with ``coef_last``, in the field layout of the partition ports. Layer 0 comes before layer 1.

Accuracy
--------

``tests/accuracy_eigensolver.py`` builds reduced matrices with given eigenvalues and random eigenvectors, at a peak component of ``2^44``. The unused eigenvalues sit at -60 dB. It compares the model's layers with numpy's ``eigh``. The error is the sine of the angle to the reference eigenvector. For the repeated eigenvalue it is the sine of the angle to the two-dimensional eigenspace. Each row covers 25 matrices.

.. list-table:: Measured accuracy (median / largest)
   :header-rows: 1
   :widths: 20 22 22 22 14

   * - Case
     - Layer 1 sine error
     - Layer 2 sine error
     - Eigenvalue 2 error (of ``lambda_1``)
     - Zero layers
   * - Single path
     - 5.4e-05 / 7.0e-05
     - zero layer
     - -
     - 0 / 25
   * - Two paths (-3 dB)
     - 3.4e-05 / 4.3e-05
     - 2.9e-05 / 4.2e-05
     - 8.0e-07 / 3.0e-06
     - 0 / 0
   * - Rank 2, equal
     - 4.3e-05 / 6.5e-05
     - 4.4e-05 / 6.7e-05
     - 1.6e-07 / 7.6e-06
     - 0 / 0
   * - Ratio 20 dB
     - 3.2e-05 / 4.1e-05
     - 3.1e-05 / 4.4e-05
     - 4.6e-08 / 1.2e-07
     - 0 / 0
   * - Ratio 30 dB
     - 3.5e-05 / 1.1e-04
     - 3.8e-05 / 8.6e-05
     - 2.7e-08 / 9.9e-08
     - 0 / 0
   * - Ratio 40 dB
     - 4.2e-05 / 8.9e-05
     - 7.9e-05 / 2.0e-03
     - 1.7e-09 / 1.9e-07
     - 0 / 0
   * - Empty
     - zero layer
     - zero layer
     - -
     - 1 / 1

The floor near 4e-05 comes from the 16-bit output coefficients. The script fails when any error exceeds 0.02 or a zero layer appears where it should not, and the unit script runs it. On 120 further random spectra, log-uniform over 60 dB, no error exceeded 5.3e-04 where the eigenvalue gap was above 0.1% of ``lambda_1``. One layer lies far below the report's 3 dB and 45 degree steps. Note that a start from the all-ones vector instead of the largest column gave errors near 1 on close eigenvalue pairs, from the loss of orthogonality in the single Gram-Schmidt pass.

Verification
------------

``tests/unit_eigensolver.sh`` generates the vectors (``tests/cases/gen_unit_eigensolver.py``) and runs ``tb/unit/lanczos_tb.sv`` at LANES = 8 in the simulator and in Verilator. The bench replaces the lanes with an exact complex product of latency four. It loads ``A`` in a shuffled order, with values in the lower triangle and the diagonal's imaginary part that must be ignored. It compares every coefficient beat under a random ``coef_ready``. It measures the step length and prints ``FIGURE lanczos_step_cycles``, which must be at most 40. The cases are these:

- random positive semidefinite and indefinite matrices, at full scale and at 20 bits, with one and two layers
- an all-zero matrix
- rank 2 on a rank-1 matrix
- ``diag(a, 0, 0, 0, a, 0, 0, 0)``, which must give two usable, orthogonal layers in the span of entries 0 and 4
- one path 30 dB above the rest
- eigenvalue ratios of 20 and 40 dB

The generator checks the special cases in the model before it writes them.
