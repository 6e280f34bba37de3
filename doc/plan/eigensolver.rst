Eigensolver
===========

The eigensolver takes the reduced matrix ``A`` of one local subband and returns one or two coefficient layers. It runs eight steps of the Lanczos recursion with full reorthogonalization, solves the resulting tridiagonal matrix for its two largest eigenpairs, and forms the Ritz vectors from the working vectors. The lanes do every product of vectors and return products only. Every sum is held in the solver: the tree that adds the eight products of one issue, and one 52-bit update sum per entry for I and Q, which serves the update of the step and, after the solve, the Ritz sums. The solver also holds ``A`` in a ring of registers, the working vector, a ring of the written vectors, two scalar multipliers and the 64 x 64 register file, which it shares with the tridiagonal solve.

The module is ``lanczos`` in ``rtl/partition``. Its submodules are ``tridiagonal_solve``, ``float_unit`` and ``scalar_multiplier``, which reduces its partial-product rows with ``carry_save_reduce``. The reference model is ``model/eigensolver.py`` with ``model/lanczos.py`` and ``model/tridiagonal.py``, and it is bit-exact to the RTL at every step.

Operation
---------

You load the 64 entries of ``A`` on ``a_valid`` (``a_row``, ``a_col``, ``a_data``) in any order, at most one a cycle, and then pulse ``start`` with ``rank`` and ``subband``. Only the upper triangle and the real part of the diagonal are kept (see Number formats and arithmetic, Reduced matrix). ``busy`` stays high until the last coefficient beat of the subband has been taken. The solver owns the lanes whenever it drives ``mul_valid``.

.. list-table:: Phases of one subband at LANES = 8
   :header-rows: 1
   :widths: 26 18 56

   * - Phase
     - Cycles
     - What happens
   * - Stream ``A``
     - 44 to 83
     - The packed entries pass once through one shifter into the ring. The first slot waits for the ring's turn.
   * - Start slot
     - 40
     - One matrix product from ``2^14`` at the largest diagonal entry gives the first working vector.
   * - Lanczos steps
     - 8 x 40 to 31 x 40
     - Nearly every step takes a second pass, and every restart takes a slot of its own. Each is a 40-cycle slot (see Breakdown and restart).
   * - Tridiagonal solve
     - about 7,400 for layer 0, 6,300 for layer 1
     - Bisection takes most of it.
   * - Ritz vectors
     - about 100 a layer
     - One working vector every 11 cycles.
   * - Output
     - 2 beats a layer
     - Waits for ``coef_ready``.

A subband takes about 15,700 cycles with two layers and 8,200 with one. On the cases of the unit bench (``lanczos_tb``, seed 1, in Verilator), with its random ``coef_ready``, two layers take 12,600 to 15,700 cycles and one layer 8,100 to 8,200. At LANES = 3, the partition's setting, the same cases take 14,600 to 17,400 and 9,500 to 9,800 cycles. The second passes of the steps take up to seven slots, which is 280 cycles at 8 lanes and 840 at 3 lanes, so the tridiagonal solve remains the larger part. An all-zero ``A`` skips everything and sends zero layers at once.

Storage of A
------------

Each upper entry is packed as it arrives into one word of the register file at its upper-triangle index. Both parts are floored to 30-bit mantissas at a shared even shift ``2 c`` (``c`` from 0 to 10), chosen so that the larger part stays below ``2^28``. The word holds ``c`` in bits 63:60, ``Q`` in 59:30 and ``I`` in 29:0. The solver tracks the bit length ``L`` of the largest used component and the column of the largest diagonal entry as loaded, with ties going to the lower index.

At ``start`` the 36 words are read once in ring order. Each mantissa is shifted by ``L - 31 - 2 c`` (floored to the right, exact to the left) and saturated to 32 bits, so ``A = Am 2^(L - 31)`` with the largest entry near ``2^31``. The mantissas enter a ring of 40 positions that turns once a cycle. The eight lanes read it at fixed taps 0, 12, 13, 20, 22, 28, 31 and 36. The gaps between the taps are 12, 1, 7, 2, 6, 3, 5 and 4, and every entry sits where, in matrix cycle ``t``, it meets a tap for each of its two rows. The lane that meets entry ``A[r][c]`` (``r < c``) in cycle ``r`` takes ``A[r][c] x_c``. The lane that meets it in cycle ``c`` takes ``A[r][c] conj(x_r)``, and the tree conjugates that product. Four positions hold no entry, so the ring comes round once per 40-cycle slot. The working vector turns by one entry a cycle during the product, so that each lane reads it at one of at most three positions.

Block floating point
--------------------

Every value in the recursion is an integer with a scale that the solver tracks. All rounding in the step adds half and floors (round half up), because that costs no sign-dependent pass.

.. list-table:: Formats of the recursion
   :header-rows: 1
   :widths: 22 18 60

   * - Value
     - Width
     - Scale
   * - ``A`` mantissas
     - 32-bit I and Q
     - ``A = Am 2^(L - 31)``, from the packed words above
   * - Working vector ``x``
     - 16-bit I and Q
     - Scaled by a power of two so that its largest component lies in ``[2^14, 2^15 - 1]``. Its norm is not one.
   * - ``y_full = Am x``
     - 52-bit I and Q
     - Exact rows from the tree
   * - ``y``
     - 32-bit I and Q
     - ``floor(y_full / 2^(21 - g))``. The step's gain ``g`` (0 to 20 in steps of 4) brings the largest component near ``2^27``.
   * - Inner product ``h``
     - 32-bit
     - ``h_i = round(x_i^H y / 2^15)``
   * - Reciprocal ``R``
     - 28-bit
     - ``R_i = floor((2^56 - 1) / n_i)`` with ``n_i = |x_i|^2``
   * - Coefficient ``d``
     - 32-bit
     - ``d_i = round(h_i R_i / 2^26)``, which is ``h_i 2^30 / n_i``
   * - Update sum
     - 52-bit
     - ``y 2^15 - sum of d_i x_i``, which is ``w'' 2^15``

The bound ``|Am x| <= |Am|_F |x| < 2^51`` keeps ``y_full`` inside 52 bits for every input. The gain exists because a small ``w''`` computed from a ``y`` at a fixed scale has too few bits, and then the next vector loses its orthogonality. With the gain, ``w''`` always has about 23 bits below the top of ``y``.

Lanczos step
------------

Step ``j`` (0 to 7) holds the working vector ``x_j`` and the written vectors ``x_0`` to ``x_(j-1)``, each with its ``R_i``. It computes:

.. code-block:: text

   n       = |x_j|^2,  R_j = floor((2^56 - 1) / n)
   y       = floor(Am x_j / 2^(21 - g))
   h_i     = round(x_i^H y / 2^15)                 i = 0 .. j  (x_j included)
   d_i     = round(h_i R_i / 2^26)
   acc     = y 2^15 - sum over i <= j of d_i x_i
   alpha_j = Re d_j 2^(6 - g)                      in units of Am
   x_(j+1) = saturate(round(acc / 2^(L - 15)), 16)  L the bit length of acc

The saturation to ``±(2^15 - 1)`` matters only for a component that rounds to ``-2^15``, which the number formats exclude. Every vector product uses the vectors exactly as the lanes saw them, so the only rounding left in ``A X = X T`` is that of ``y``, ``d`` and the 16-bit ``x_(j+1)``. ``beta_j`` is never formed in the step. The step writes ``n_j``, the coefficient ``d_j``, the gain and the scale ``21 - g + s`` of ``w''`` (``s`` its normalization shift) to the register file, and the tridiagonal solve forms ``beta_j^2 = 2^(2 (21 - g + s)) n_(j+1) / n_j``. Step 7 stops after ``alpha_j``.

The start vector is one matrix product from ``2^14 e_k``, where ``k`` is the column of the largest diagonal entry as loaded. The start slot runs the product and the normalization of a normal slot without inner products or update. Its breakdown test (below) sends a column too small to use to a restart slot.

Every slot takes 40 cycles, whatever its kind (start, step, second pass or restart). Issues are decided one cycle ahead and registered, so the lanes see them in the cycle given. Products arrive four cycles after their issue. The tree reduces the products to a carry-save pair in its first stage and adds the pair in its second. The scalar multipliers start from the pair beside the tree's second stage, in three stages of their own, so each coefficient still leaves them one stage after the tree. Each multiplier registers the Booth digits of its ``R`` one cycle before the pair, because ``R`` is known early and the inner product is not. Its second stage adds the carry into bit 15 of the pair's sum and takes away the wrap of the 32-bit product, both found from the tree's sum.

.. list-table:: Slot schedule at LANES = 8
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Lanes
     - Solver
   * - 1
     - ``x_c conj(x_c)``
     -
   * - 2 to 9
     - Matrix cycle ``t``: row ``t`` of ``Am x`` from the ring taps
     - ``x`` turns by one entry a cycle
   * - 7
     -
     - ``n`` from the tree, and ``3 n`` one cycle later. The reciprocal takes two quotient bits a cycle against ``n``, ``2 n`` and ``3 n``, from cycle 9 to cycle 22, well before ``R_j`` is needed at cycle 29.
   * - 8 to 15
     -
     - Rows of ``y_full`` into the update sums, with the OR of their magnitudes
   * - 10 to 13
     -
     - ``x_j`` to the register file
   * - 16
     -
     - Gain chosen. The update sums become ``y 2^15``.
   * - 17 to 24
     - Inner product slot ``s``: lane ``c`` takes ``y_c conj(x_s[c])``. Slot 7 is ``x_j``.
     -
   * - 25 to 32
     - Update slot ``s``: lane ``c`` takes ``d_s x_s[c]``, subtracted from its sum
     - ``d_s`` from the multipliers, ``alpha_j`` at 32
   * - 32 to 38
     -
     - ``x_j`` joins the ring of written vectors as it passes the insertion point
   * - 38 to 40
     -
     - Bit length of the sums, breakdown test, ``n_j`` to the register file, and ``x_(j+1)`` in two halves of four entries

A second pass and a restart run the same schedule without the norm and the matrix product. Their rows of ``y`` are forced one a cycle before the gain is chosen, and the gain is fixed at 20, so ``y`` holds ``2^26 e_k`` for a restart and ``x 2^11`` for a second pass. The working vector's slot gets ``R = 0`` in both.

The written vectors lie in a ring of eight slots that turns once a cycle, with slot 7 standing for the working vector. A slot that is not written yet has ``R = 0`` and so a zero coefficient.

Other LANES
-----------

With fewer than eight lanes, every lane issue takes ``R = ceil(8 / LANES)`` cycles, one round each: in round ``r``, lane ``p`` carries column or entry ``r LANES + p``. While the solver uses the lanes, it advances once per issue, in its last round, so every row of the table keeps its place in a slot that is ``R`` times longer: 80 cycles at 4 to 7 lanes and 120 at 3. Each lane's products pass a delay line of ``5 R - 5`` stages. There the products of all rounds of one issue are read together, four issues later. Both rings, the scalar multipliers and the register file advance with the solver. The tridiagonal solve and the output do not stretch. Only the 8-lane figure is bound, at 40 cycles. Nine lanes work like eight, and the ninth lane stays idle.

Reorthogonalization
-------------------

Each step removes from ``y`` its component along every vector written so far and along ``x_j``, in one classical Gram-Schmidt pass (the ``d_i`` above). The projection coefficient of a vector uses that vector's own ``R_i``, exact to about 2^-22. The 16-bit basis is orthogonal to about 2^-15. A single pass keeps the new vector orthogonal to about ``2^-15 |y| / |w''|``, so any ``w''`` below ``y`` keeps more error along the written vectors than the 16-bit basis holds, and a ``w''`` far below ``y`` can be mostly residue of the pass itself. The next step's pass computes every coefficient as if the written vectors were orthogonal, so such an error grows from step to step, ``T`` no longer stands for ``A``, and a block that is used up no longer breaks down. Every ``w''`` that lies below ``y`` therefore gets a second pass, described below, which removes the residue and leaves the new vector orthogonal to the written ones to about 2^-15. A threshold of a few bits is not enough, because every vector that goes without a second pass passes its error on to the later steps. ``h`` must be rounded: a floored ``h`` biases every coefficient, and the 40 dB case then loses its second layer.

Breakdown and restart
---------------------

The tests run on the update sums before anything is scaled, so they need no square root. Let ``L`` be the bit length of the largest ``|I|`` or ``|Q|`` of ``w''`` (ones' complement, as the leading-zero count sees it), and ``Ly`` that of ``y``. The gain puts ``Ly`` near 27. The step breaks down when either of these holds:

- ``L < 11``. ``w''`` has fallen 16 bits below the top of ``y``.
- ``L - g < 4``. ``w''`` is below ``2^3`` at the scale of ``A`` (``Am x / 2^21``).

A step that does not break down but has ``L < Ly`` gets a second pass. The solver compares ``L + 21 - g`` with the bit length of ``y_full``, which gives the same result. Only a ``w''`` whose largest component lies in the same octave as that of ``y`` goes without one, and it is then orthogonal to the written vectors to about 2^-14. The second pass is a slot of its own that orthogonalizes ``x 2^11`` (``x`` the normalized ``w''``) against the same vectors once more and normalizes the result again. Its sums have a bit length ``L2``, and the breakdown test is repeated with ``L + L2 - 26``, the bit length of the twice-orthogonalized ``w''`` at the scale of the first pass. The shift ``s`` in the step's scale becomes ``s1 + s2 - 11``, the two passes' normalization shifts less the 11 bits by which ``x`` was raised, so ``beta_j`` follows the vector that is written. A ``w''`` that was only Gram-Schmidt residue loses about 15 more bits in the second pass and breaks down. A ``w''`` with a real new direction keeps its length.

On a breakdown, ``beta_j^2`` is set to 0. The next slot is a restart slot. It forces ``y = 2^26 e_k``, so its inner products give ``d_s = round(conj(x_s[k]) 2^11 R_s / 2^26)`` and its update sums hold ``e_k`` orthogonalized against every written vector. ``k`` starts at 0 for each subband and moves on by one for every restart slot. The restarted vector is taken when ``L >= 22``, and it always gets a second pass, after which ``L + L2 - 26 >= 22`` must still hold. Otherwise another restart slot follows with the next ``k``.

The threshold of 22 bits comes from this bound. At most 7 vectors are written at a restart, and the squared lengths of the eight unit vectors' parts outside their span add up to at least 1. One of any 8 consecutive ``k`` therefore keeps a norm of at least ``2^26 / sqrt(8) = 2^24.5``, and its largest of 16 components is at least ``2^22.5``, whose bit length is 23. A unit vector that already lies in the span leaves only rounding, about ``2^11`` to ``2^12``, which the test rejects with 10 bits to spare. The same sum shows that a subband takes at most 8 restart slots: a ninth would meet only unit vectors that are in the span or were rejected (each with less than ``2^-6`` of its squared length outside it), and eight of those add up to less than 1.

.. list-table:: Slots of one subband
   :header-rows: 1
   :widths: 40 20 40

   * - Slot
     - At most
     - Note
   * - Start
     - 1
     -
   * - Step
     - 8
     - Step 7 ends after ``alpha_7``
   * - Second pass of a step
     - 7
     - Steps 0 to 6, nearly always taken
   * - Restart
     - 8
     - Bound above
   * - Second pass of a restart
     - 8
     - One for each restart that is taken
   * - All
     - 32
     - 1,280 cycles at 8 lanes

The unit bench's cases take 13 to 24 slots, apart from the all-zero matrix. All eight basis vectors are always written, and a repeated eigenvalue shows up in a second block of ``T``.

The absolute floor was lowered from ``2^7`` to ``2^3`` because it cut real couplings. Over 150 matrices with a second eigenvalue at -40 dB and the rest at -60 dB, the second layer's largest sine error is 4.7e-02 with the floor at ``2^7`` and 3.5e-04 at ``2^3``. No layer appeared where none should, at -60 dB noise or with none.

Tridiagonal solve
-----------------

``tridiagonal_solve`` works in a float with a 24-bit mantissa in ``[2^23, 2^24)``, a sign and a 12-bit exponent. Every result is truncated toward zero. Addition aligns both mantissas with three guard bits at the larger exponent. Multiplication forms the full 48-bit product in one step, and division computes ``floor(a 2^26 / b)`` two quotient bits a cycle. An instruction reads both of its operands in one cycle, and an addition takes 4 cycles, a multiplication 4 and a division 17.

Zero has its own rules, because the mantissa of zero is not normalized:

- In an addition, a zero operand returns the other operand unchanged.
- A product with a zero operand is zero, and so is a quotient with a zero dividend.
- The divisor is never zero. ``n_j`` is at least ``2^28``, and every pivot is pushed away from zero first.
- The reciprocal square root is never taken of zero, because its table seed is meaningless there. A zero ``beta_j^2`` gives ``beta_j = 0`` without it, and a zero sum of squares makes the layer unusable before it.

A microprogram of 127 instructions runs on ``float_unit`` with 16 float registers. It keeps its vectors in words 32 to 63 of the register file, two floats to a word (sign, exponent plus 151 in eight bits, 23 mantissa bits). A value whose exponent falls below that range is stored as zero.

.. list-table:: Register file words
   :header-rows: 1
   :widths: 20 40 40

   * - Words
     - Written by the step
     - Rewritten by the solve
   * - 0 to 31
     - ``x_k`` entries ``2 w`` and ``2 w + 1`` in word ``4 k + w``
     -
   * - 32 + j
     - Gain code in 34:32, ``Re d_j`` in 31:0
     - ``beta_j^2`` and ``alpha_j``
   * - 40 + j
     - Breakdown in 42, scale in 41:35, ``n_j`` in 34:0
     - The Ritz weight and ``1/sqrt(n_j)``
   * - 48 + k
     -
     - ``l_k`` and ``1/d_k`` of the factorization
   * - 56 + k
     -
     - The first layer's unit vector

- **Inputs.** ``alpha_j = Re d_j 2^(6 - g)``. ``beta_j^2 = (n_(j+1) / n_j) 2^(2 scale)``, or 0 after a breakdown.
- **Reciprocal square root.** This is used for ``beta_j``, for ``1/sqrt(n_j)`` and for the unit norm. The seed comes from a 16-entry table of 8-bit mantissas on three mantissa bits and the exponent's parity (about 2^-5). Three Newton steps ``y = y (3 - a y^2) / 2`` bring it to about 2^-22.
- **Sturm count.** The count of eigenvalues below ``sigma`` is the number of sign changes in ``p_k = (alpha_k - sigma) p_(k-1) - beta_(k-1)^2 p_(k-2)``, with ``p_0 = 1``. It uses no division. A ``p_k`` that is exactly zero is replaced by ``2^-40 |p_(k-1)|`` with the sign opposite to ``p_(k-1)``, so it counts as a change.
- **Bisection.** Each eigenvalue is bisected in 24 steps from ``[-2^35, 2^35]`` (in units of ``Am``, which bounds every eigenvalue) down to an interval of ``2^12``. The second eigenvalue is the one with six below it, so a repeated eigenvalue is found twice. A usable first eigenvalue of a positive semidefinite ``A`` is at least ``2^30``, so the interval is ``2^-18`` of it. Further steps would gain little, because the 24-bit midpoint itself is only exact to ``2^7`` there.
- **Factorization.** ``T - lambda I = L D L^T`` is formed once a layer, with ``d_k = (alpha_k - lambda) - beta_(k-1) l_(k-1)`` and ``l_k = beta_k / d_k``. A pivot below 1.0 is replaced by -1.0 or 1.0, keeping its sign, with -1.0 for zero.
- **Inverse iteration.** There are three steps from the fixed start ``(5, -7, 3, 8, -2, 6, -4, 1) / 8``, each a forward and a back substitution with ``l_k`` and ``1/d_k``. The exponents are then shifted so that the largest becomes 0.
- **Second vector.** The second vector is orthogonalized against the first, ``z = z - (z . s_1) s_1``, at the start and after every step. A repeated eigenvalue therefore gives two orthogonal vectors.
- **Weights.** The result is scaled to unit norm ``s`` and each weight is ``w_k = -s_k / sqrt(n_k)`` at ``2^44`` per unit, rounded half up to 32 bits.

A layer is usable when its eigenvalue is large enough, as follows:

- Layer 0 needs ``lambda_1 >= 2^27`` in units of ``Am``. A positive semidefinite ``A`` always has ``lambda_1 >= 2^30``, so this only rejects a matrix that has no positive part.
- Layer 1 needs a usable layer 0 and ``lambda_2 >= 2^-14 lambda_1`` (-42 dB).
- A layer whose unit scaling meets a zero vector is not usable either.

A layer that is not usable is sent as a zero layer: zero coefficients, exponent 0 and ``coef_zero`` set. So is every layer of an all-zero ``A``. The -42 dB floor lies above the eigenvalues that the recursion makes from rounding alone, which stay below -60 dB of ``lambda_1``. A two-layer request on a rank-1 channel therefore gets a zero second layer. Layer 1 is solved only after layer 0 has been sent, and not at all when layer 0 is a zero layer.

Ritz vectors and output
-----------------------

For a usable layer, the solver clears the update sums and, for each working vector ``k``, reads its weight and shifts its four words into ``x``. It then issues ``w_k x_k[c]`` on lane ``c`` and subtracts the product from that lane's sum, so ``u = sum of s_k x_k / sqrt(n_k)`` has norm ``2^44``. Let ``L`` be the bit length of the largest ``|I|`` or ``|Q|`` of ``u``. Each coefficient is ``saturate(round(u / 2^(L - 15)), 16)`` with the shifters of the step, so the largest lies in ``[2^14, 2^15 - 1]``. The exponent is ``L - 44``, which states the scale against a unit-norm vector as Number formats and arithmetic, Eigensolver output asks. Because ``|u|`` is one within rounding, the exponent is -1, 0 or 1.

A layer leaves in two beats from entries 0 to 3 of ``x``: coefficients 0 to 3, then, after ``x`` has turned by four entries, 4 to 7 with ``coef_last``, in the field layout of the partition ports. Layer 0 comes before layer 1.

Accuracy
--------

``tests/accuracy_eigensolver.py`` builds reduced matrices with given eigenvalues and random eigenvectors, at a peak component of ``2^44``. The unused eigenvalues sit at -60 dB. It compares the model's layers with numpy's ``eigh``. The error is the sine of the angle to the reference eigenvector. For the repeated eigenvalue it is the sine of the angle to the two-dimensional eigenspace. The norm error is the distance of ``|u| 2^(exponent - 15)`` from one. Each row of given eigenvalues covers 25 matrices. The channel classes draw 300 matrices each from the model's channel: both polarizations uncoupled, coupled at -40 dB and at -60 dB, and a channel of rank 6 with spread eigenvalues.

.. list-table:: Measured accuracy (median / largest), from ``tests/accuracy_eigensolver.py --rst``
   :header-rows: 1
   :widths: 20 18 18 18 12 14

   * - Case
     - Layer 1 sine error
     - Layer 2 sine error
     - Eigenvalue 2 error (of ``lambda_1``)
     - Norm error (largest)
     - Zero layers
   * - Single path
     - 5.0e-05 / 7.2e-05
     - zero layer
     - -
     - 2.1e-05
     - 0 / 25
   * - Two paths
     - 3.0e-05 / 3.9e-05
     - 3.2e-05 / 4.5e-05
     - 7.8e-07 / 3.8e-06
     - 2.2e-05
     - 0 / 0
   * - Rank 2, equal
     - 4.2e-05 / 7.1e-05
     - 3.8e-05 / 6.0e-05
     - 6.3e-07 / 6.8e-06
     - 2.2e-05
     - 0 / 0
   * - Ratio 20 dB
     - 3.0e-05 / 3.8e-05
     - 3.0e-05 / 4.2e-05
     - 3.2e-07 / 9.9e-07
     - 2.2e-05
     - 0 / 0
   * - Ratio 30 dB
     - 3.0e-05 / 1.1e-04
     - 3.3e-05 / 7.1e-05
     - 3.7e-07 / 6.6e-07
     - 2.2e-05
     - 0 / 0
   * - Ratio 40 dB
     - 3.9e-05 / 8.8e-05
     - 5.1e-05 / 1.8e-04
     - 4.0e-07 / 7.3e-07
     - 1.8e-05
     - 0 / 0
   * - Uncoupled polarizations
     - 2.1e-05 / 3.2e-05
     - 2.0e-05 / 3.8e-05
     - 8.3e-07 / 1.2e-05
     - 2.6e-05
     - 0 / 0
   * - Polarizations at -40 dB
     - 3.3e-05 / 4.4e-05
     - 3.5e-05 / 5.6e-05
     - 5.8e-07 / 1.2e-05
     - 2.3e-05
     - 0 / 0
   * - Polarizations at -60 dB
     - 3.3e-05 / 5.9e-05
     - 3.6e-05 / 5.7e-05
     - 5.5e-07 / 4.3e-06
     - 2.3e-05
     - 0 / 0
   * - Spread, rank 6
     - 3.1e-05 / 4.3e-05
     - 3.3e-05 / 9.2e-05
     - 6.7e-07 / 5.1e-06
     - 2.8e-05
     - 0 / 0
   * - Rank 1, 8 1 8 2
     - 1.4e-05
     - zero layer
     - -
     - 1.1e-05
     - 0 / 1
   * - Equal, b1 b2
     - 2.3e-05
     - 3.8e-05
     - -
     - 3.8e-06
     - 0 / 0
   * - Empty
     - zero layer
     - zero layer
     - -
     - -
     - 1 / 1

The floor near 4e-05 comes from the 16-bit output coefficients, and the eigenvalue errors from the bisection's final interval. The two fixed cases are compared with the span of their integer eigenvectors. The script fails when any sine error exceeds 1e-3, an exponent lies outside -1 to 1, a norm error exceeds its limit or a zero layer appears where it should not, and the unit script runs it. Over 150 matrices at 40 dB the second layer's largest error is 3.5e-04. With a single Gram-Schmidt pass and the absolute floor at ``2^7`` it was 4.7e-02, from a coupling cut by that floor. A reciprocal of 24 bits or fewer gives spurious second layers on single paths.

Verification
------------

``tests/unit_eigensolver.sh`` generates the vectors (``tests/cases/gen_unit_eigensolver.py``) and runs ``tb/unit/lanczos_tb.sv`` at LANES = 8 in the simulator and in Verilator, and at LANES = 3 and 5 in Verilator. The bench replaces the lanes with an exact complex product of latency four. It loads ``A`` in a shuffled order, with values in the lower triangle and the diagonal's imaginary part that must be ignored. It compares every coefficient beat under a random ``coef_ready``. It measures the slot length and prints ``FIGURE lanczos_step_cycles``, which must be at most 40. The cases are these:

- random positive semidefinite and indefinite matrices, at full scale and at 20 bits, with one and two layers
- an all-zero matrix
- two layers on a rank-1 matrix
- ``diag(a, 0, 0, 0, a, 0, 0, 0)``, which must give two usable, orthogonal layers in the span of entries 0 and 4
- one path 30 dB above the rest
- eigenvalue ratios of 20 and 40 dB
- ``2^37 v v^T`` with ``v = (8, 1, 8, 2, 0, 0, 0, 0)``, a rank-1 channel on one polarization whose restarts meet unit vectors that lie in the span. Layer 0 must lie along ``v`` and layer 1 must be a zero layer.
- a random rank-1 channel on one polarization, whose step 0 leaves only Gram-Schmidt residue
- ``2^39 (b1 b1^T + b2 b2^T)`` with ``b1 = (-2, -2, -1, 4, 1, 0, -8, -4)`` and ``b2 = (-5, -6, -3, 3, -1, 3, 4, 1)``, and two random complex pairs of equal eigenvalues. Both layers must lie in the pair's span and be orthogonal. Every breakdown of these cases gives a zero ``beta^2``.
- a second eigenvalue at -40 dB whose coupling lies between the old and the new absolute floor
- a start vector that rounds to ``-2^15`` and must saturate
- three matrices whose basis loses orthogonality without a second pass on every ``w''`` below ``y``: polarizations uncoupled (two antennas on each), polarizations coupled at about -40 dB, and a channel of rank 6. Both layers must lie along the two leading eigenvectors, with an exponent of -1 to 1 and ``|u|`` within ``2^-10`` of one.

The random rank-1 case, the two random pairs and the -40 dB coupling fail their checks with a single Gram-Schmidt pass and the absolute floor at ``2^7``. Over 400 random draws each, a single pass failed 3 single-polarization rank-1 channels (a spurious second layer) and 4 pairs of equal eigenvalues (a phantom first layer), and the design with the second pass fails none.

The generator checks every layer of every case in the model against ``eigh`` (direction, exponent and norm), writes the vectors with the reference eigenvectors, and fails if a check fails, so the bench still runs. The bench checks the same direction, exponent and norm on the RTL's layers.
