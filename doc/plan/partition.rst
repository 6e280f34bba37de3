Partition
=========

The partition ``csi_partition`` holds the covariance of four subbands and does all the work on it: it accumulates RBs, projects the covariance onto the beam grid, reduces it to the 8 x 8 beam-space matrix and runs the eigensolver. ``LANES`` complex MAC lanes do every multiplication of these phases, one phase at a time. The parameter ``LANES`` (3 to 9, 8 by default) is the only one, and the top instantiates the partition without overriding it.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Instance
     - Module
     - Contents
   * - ``u_samples``
     - ``sample_buffer``
     - 4,096-bit RB buffer and the operand feed of the accumulation
   * - ``u_store``
     - ``covariance_store``
     - ``sram_256x128`` banks ``u_bank0`` to ``u_bank7``, one read-modify-write path for all banks (two at 9 lanes), clear, streamed reads
   * - ``u_lane[n].u_mac``
     - ``mac_lane``
     - One complex multiplier, the sum of a row or an entry, the closing multiplier and eight closing sums; the multipliers' partial-product rows come from ``booth_rows`` and are reduced by ``carry_save_reduce``
   * - ``u_projection``
     - ``projection_control``
     - Beam loading, entry stream, power results, reduction passes, eigensolver sequencing
   * - ``u_lanczos``
     - ``lanczos``
     - Eigensolver with its ``regfile_64x64`` basis memory (see the eigensolver section)
   * - ``u_control``
     - ``partition_control``
     - Command handshake, RB admission, status
   * - (top of ``csi_partition``)
     -
     - Pin registers, skid buffers of ``chan_`` and ``beam_``, output register of ``coef_``

The partition runs on ``core_clk``. ``rst_n`` is the top's synchronized core reset. It is used synchronously everywhere, and it also gates the handshake outputs directly (see Port registers). The arithmetic of every phase is the one in Number formats and arithmetic, and the reference model (``model/partition.py``) gives the same bits.

Lane
----

A lane has one complex multiplier of a 32-bit by a 16-bit operand, which gives the exact 48-bit product. It serves four modes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Operand a
     - Operand b
     - Result
   * - Accumulate
     - Sample ``h[a][r]`` from ``u_samples``
     - Sample ``h[a][c]``, conjugated
     - ``d`` of one entry after four products, rounded to 27 bits
   * - Project
     - Streamed entry ``R[r][c]``
     - Own beam weight ``b[j]``
     - ``y'`` after 16 products, then ``P[p] += Re(conj(b[i]) y')``
   * - Reduce
     - Streamed entry ``R[i][16q+j]``
     - Own beam weight ``b[j]``
     - ``z'`` after 16 products, then four complex ``A`` sums
   * - Solver
     - ``mul_a``
     - ``mul_b``, conjugated with ``mul_conj``
     - ``mul_product``, nothing summed

The beam register holds the lane's 16 weights with weight 0 at its head and turns by one weight on every streamed entry, so the head always holds ``b[j]`` and a row leaves it where it started. ``mul_valid`` has priority over both other operand sources, which the solver relies on while it owns the lanes.

Pipeline. An operand pair that reaches the lane in cycle ``t`` is registered at the end of ``t``, with ``b`` as radix-4 Booth digits, one set for the real and one for the imaginary part. The complex product takes four real products, ``Re = ar br - ai bi`` and ``Im = ar bi + ai br``, with the sign of ``bi`` turned for a conjugated ``b``. The first multiplier stage reduces each part's 17 partial-product rows to six with layers of 3:2 counters, and the second stage reduces the six to a carry-save pair. The sum stage adds the pair to the sum, or to zero for the first product, with one layer of 3:2 counters and one carry-propagate adder, in cycle ``t+3``. Rows are formed modulo 2^64, one machine word each in a simulation, and only their low bits reach a register: 50 in the product's registers, the width of the sums, and 51 in the closing path; every product of the accumulating modes fits 48 bits. Synthesis drops the bits above. With no operand in a cycle, the lane multiplies by zero and keeps the sum, so the sum register needs no enable. A solver product starts a sum of its own, so the sum register also holds ``mul_product`` (bits 47:0), which you can read in cycle ``t+4`` (``MUL_LATENCY``). The cycle after the last product of a sum rounds it, to 27 bits for an accumulation entry and to ``saturate(round_shift(y, 16), 32)`` for a row; the saturation limits are compared with the unrounded sum, at ``2^47 - 2^15`` and ``-2^47 + 2^15``, which gives the same result.

Closing. When a row is rounded, the lane issues its closing products, one a cycle: one in projection (the real part for ``P[p]``) and eight in reduction (real and imaginary part for each of the four selected beams, the imaginary part as ``Re(conj(j w) z')``). Each product passes an operand register, then the two real 32 x 13 multipliers and their sum in one stage, and then the closing sum. In projection the lane latches its own ``b[i]`` with the last entry of the row, because the next row's entries already turn the beam register. In reduction all lanes close with the same four weights ``s_k[i mod 16]``, so ``u_projection`` holds them once for all lanes (``close_weights``), from the last entry of row ``i`` until the last entry of the next row. Closing sums 0 and 1 are 51 bits, and in projection they are ``P[0]`` and ``P[1]``. In reduction sums ``2k`` and ``2k+1`` are the real and imaginary parts of ``A[4h+k][l]``, which never need more than 48 bits, so sums 2 to 7 are kept at 48 bits and sign-extended on the output. ``unload_select`` picks one pair of them.

.. list-table:: Lane latencies, from the cycle in which an operand pair or the last entry of a row reaches the lane
   :header-rows: 1
   :widths: 60 40

   * - Result
     - Cycle
   * - Solver product readable
     - ``t + 4``
   * - Accumulation update of a word, with its read request
     - ``t + 12`` after the word's first operand pair
   * - ``P[0]`` and ``P[1]`` readable after the last entry of a projection
     - ``t + 8``
   * - All ``A`` sums readable after the last entry of a reduction pass
     - ``t + 15``

The complex product is exact unless both components of ``a`` are ``-2^31`` and ``b`` is at ``-2^15`` as well. Only the solver could present such operands, and the saturated values it works with never reach those codes.

Sample buffer
-------------

The buffer holds the 128 samples of an RB in rings of 32-bit registers, which turn by one sample a cycle while the lanes take their operands. With the chan beat order of the interface, sample ``(a, r)`` comes in beat ``8a + r div 4`` at slot ``r mod 4``. The subband is taken from the first beat. An RB is kept only if ``chan_last`` comes with beat 31 and without ``chan_error``. Any other ending, early or late, empties the buffer, and beats after the 32nd are dropped until ``chan_last``.

Column operands. Lane 0 meets the column pairs ``j x LANES mod 16`` in turn, and these fall into ``g = gcd(LANES, 16)`` classes of ``16 / g`` pairs. Each class is a ring of ``128 / g`` samples. When lane 0 takes its first operand, position ``8i + 4e + a`` of ring ``k`` holds antenna ``a`` of column ``2((i x LANES + k) mod 16) + e``. Lane ``n = k + g u`` reads ring ``k`` at the fixed tap ``8s - n`` (modulo the ring length), where ``s = u x (LANES / g)^-1 mod (16 / g)``. Because lane ``n`` runs ``n`` cycles behind lane 0, the tap then holds exactly the sample of its step, so no lane has a multiplexer or a delay register on its column operand.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``LANES``
     - Rings
     - Samples a ring
   * - 3, 5, 7, 9
     - 1
     - 128
   * - 6
     - 2
     - 64
   * - 4
     - 4
     - 32
   * - 8
     - 8
     - 16

Row operands. Four row rings of four samples turn every cycle. Row ``r`` is kept in row ring ``r mod 4``, and lane ``n`` reads its position ``-n mod 4``, where it finds the antenna of its step. Rows ``2m`` and ``2m + 1`` are captured from the column tap of the lane that takes word 0 (for ``m = 0``), word 17 (``m = 1``) or word ``33m - 32`` (``m`` from 2), while that word's column pair ``m`` passes it. Every capture after the first ends at least 15 words before the row is first used and starts after the last use of the row that it replaces, and no round holds more than one capture. In the first four steps of round 0, lane 0 takes row 0 from its own column tap, because its row and column are the same samples and their capture is still under way.

Loading. The rings turn three times between ``go`` and lane 0's first operand, so each beat is written to fixed positions three places above where its samples must be at that time. The positions of the next beat are written in every cycle in which a beat could be taken, whether one comes or not, so that their write enables start at registers. They keep the last write, which is the beat.

The buffer takes no beat while it holds a good RB or feeds lane 0 from it. It is free again one cycle before lane 0's last operand, and it reports itself idle ``LANES + 11`` cycles later, when the last lane's last write-back is in the banks. The rings stop with lane 0's last operand, and only the positions that still feed a later lane's tap turn on, each until its sample has reached the tap. The offset of three keeps the first beats of the next RB off these positions for every ``LANES``, so the next RB can be loaded while the later lanes finish, with the timing of the lanes and of ``chan_ready`` unchanged.

Accumulation schedule
---------------------

The 512 words of the covariance (row ``r``, column pair ``m``) are numbered ``w = 16r + m``, so word ``w`` lies in bank ``w mod 8`` at address ``64s + w div 8``. Every lane spends a round of 8 cycles on one word. In round ``j``, lane ``n`` takes word ``w = j x LANES + n`` (if ``w < 512``), and the RB takes ``ceil(512 / LANES)`` rounds. In step ``k`` of the round the lane multiplies ``h[k mod 4][r]`` by ``conj(h[k mod 4][2m + k div 4])``. The sample buffer hands every lane both operands of its step (see Sample buffer).

Lane ``n`` runs ``delay(n) = n`` cycles behind lane 0. It starts round ``j`` in cycle ``8j + n``, hands its update over in cycle ``8j + n + 12``, its word is read in cycle ``8j + n + 13`` and written back in cycle ``8j + n + 16``. Because lanes 0 to 7 hand over their updates in different cycles, one read-modify-write path serves all eight banks. A ninth lane meets lane 0 of the next round, so at 9 lanes lane 8 has a second path of its own. A path runs one stage a cycle:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Stage
   * - ``t + 12``
     - The path registers the tag (bank, address) of the one lane that asserts ``update_valid``, and which lane it was.
   * - ``t + 13``
     - The registered request reads the bank, so no lane output reaches a bank pin through logic.
   * - ``t + 14``
     - The read word is registered. Path 0 uses the register of the streamed reads (``word``), which is idle during accumulation.
   * - ``t + 15``
     - The lane's update is added to the word and each of the four components is saturated. The lane still holds the update in this cycle, so the path keeps no copy of it.
   * - ``t + 16``
     - The sum is written back.

The lane holds its update data and tag from ``t + 12`` to ``t + 15``, until its next word's first entry is rounded, and the store's unit bench garbles them after that. The write data register is zero in every cycle without a sum, so a clear writes it unchanged and the bank ports need no data multiplexer.

Proof that no bank is accessed twice in a cycle.

#. For ``LANES`` up to 8, each cycle holds at most one read and one write. The read belongs to lane ``n`` and the write to the lane that started three cycles earlier, so their words differ by 3 (or, across a round boundary, by ``3 + LANES - 8`` with ``LANES`` at least 6), which puts them in different banks.
#. For ``LANES = 9``, lane 8 of round ``j`` and lane 0 of round ``j + 1`` start together, and their words ``9j + 8`` and ``9j + 9`` lie in neighbouring banks. Every other pair of accesses in one cycle is as in the first case.
#. A word is read once and written three cycles later in each RB. The next RB's first round starts at least 40 cycles after the last round of this one (one round, and 32 beats to load), while this RB's last write comes at most 24 cycles after its last round starts, so every write ends before any later read of the same word.

``tests/check_bank_schedule.py`` enumerates the schedule of two back-to-back RBs from the model's own schedule function (``bank_schedule`` in ``model/accumulate.py``) and checks all three statements for ``LANES`` 3 to 9, and that no path takes two updates in one cycle. With ``--no-delay`` it checks the schedule without the stagger, which fails. The model replays every RB through the same schedule. The bank's own assertion checks the rule in every simulation.

.. list-table:: Accumulation by ``LANES``
   :header-rows: 1
   :widths: 12 14 18 20 36

   * - ``LANES``
     - Rounds
     - Cycles per RB
     - Accesses in a cycle
     - Cycles with an access (of 8 in a round)
   * - 3
     - 171
     - 1,368
     - 1
     - 6
   * - 4
     - 128
     - 1,024
     - 2
     - 7
   * - 5
     - 103
     - 824
     - 2
     - 8
   * - 6
     - 86
     - 688
     - 2
     - 8
   * - 7
     - 74
     - 592
     - 2
     - 8
   * - 8
     - 64
     - 512
     - 2
     - 8
   * - 9
     - 57
     - 456
     - 3
     - 8

The cycles per RB are those of lane 0, and the next RB's 32 beats are taken only once its rounds have ended. The stagger and the add stage make the last write-back land up to ``LANES`` cycles later than with all lanes in step, which only delays ``idle`` and so a command that waits for it.

Projection schedule
-------------------

A project command takes ``16 x groups`` beams in index order and handles them in lane groups of ``LANES`` beams, the last group holding the rest. For each group:

#. The group's beams enter lanes 0, 1, ... one a cycle, straight from the ``beam_`` skid buffer.
#. ``u_projection`` issues 2,048 stream positions, one a cycle, in the order subband ``s``, polarization ``p``, row ``i``, column ``j``. An even position reads bank ``j div 2`` at address ``64s + 2(16p + i) + p``, and both entries of the word follow, the even column first. The entry reaches every lane 3 cycles after its position is issued.
#. Three cycles after the last position the lanes are free, and the next group's beams are loaded while the last rows are still being closed.
#. The group's powers are read from the lanes 11 cycles after its last position, one lane a cycle, while the next group streams. Each passes a pair register and is then rounded (``round_shift(P, 3)``, clamped at zero) on its way into the ``power_`` registers.

With ``n_g`` beams in group ``g`` and ``G`` groups, the count from the cycle of the project handshake at ``ctrl_`` to the cycle of the last ``power_valid``, with beams offered whenever ``beam_ready`` is high, is

.. code-block:: text

   cycles = 4 + sum over g < G-1 of (n_g + 2051) + 2 n_(G-1) + 2059

The 4 cycles are the command's and the first beam's pin registers and the ``beam_ready`` register. The overhead of a group is ``n_g + 3`` cycles. ``projection_cycles`` in ``model/projection.py`` computes the same count from the pipeline depths, and the partition bench checks the measured count against it.

.. list-table:: Projection of a 256-beam grid
   :header-rows: 1
   :widths: 14 14 18 24 30

   * - ``LANES``
     - Groups
     - Last group
     - Cycles
     - Lane-cycles
   * - 3
     - 86
     - 1
     - 176,655
     - 529,965
   * - 4
     - 64
     - 4
     - 131,536
     - 526,144
   * - 5
     - 52
     - 1
     - 106,921
     - 534,605
   * - 6
     - 43
     - 4
     - 88,465
     - 530,790
   * - 7
     - 37
     - 4
     - 76,159
     - 533,113
   * - 8
     - 32
     - 8
     - 65,908
     - 527,264
   * - 9
     - 29
     - 4
     - 59,751
     - 537,759

Every value of ``LANES`` stays below the bound of 550,000 lane-cycles.

Reduction schedule
------------------

A solve command first takes the four selected beams into a 1,536-bit selection register. It then handles the local subbands in order, each in four passes, ``(q, h)`` = (0, 0), (0, 1), (1, 0), (1, 1), where ``q`` is the column block (the polarization of the columns) and ``h`` the row block.

#. Lanes 0 to 3 are loaded with ``s0`` to ``s3`` from the selection register, one a cycle. Lane ``n`` computes column ``l = 4q + n``.
#. 256 positions stream rows ``16h`` to ``16h + 15`` of column block ``q``: an even position reads bank ``j div 2`` at address ``64s + 2i + q``. With the last entry of row ``i``, ``u_projection`` loads ``s0[i mod 16]`` to ``s3[i mod 16]`` into ``close_weights``, which every lane reads for the row's closing products.
#. 17 cycles after the last position, the 16 entries ``A[4h + k][4q + n]`` leave the lanes one a cycle on ``a_valid``, ``a_row``, ``a_col`` and ``a_data`` (I in 47:0, Q in 95:48).

With fewer than four lanes, each ``(q, h)`` takes ``ceil(4 / LANES)`` passes, the first with ``LANES`` beams and the next with the rest (``pass_plan`` in ``model/reduction.py``). A pass takes ``5n + 273`` cycles for ``n`` beams, so a subband's reduction takes about 1,200 cycles at 4 lanes or more. When the 64 entries are loaded, ``u_projection`` pulses ``start`` with the subband and the rank and waits until ``busy`` has risen and fallen again. ``busy`` is expected high from the cycle after ``start``, and it falls only after the subband's last ``coef_`` beat has been taken. The solver owns the lanes from ``start`` until ``busy`` falls, and nothing else drives them meanwhile. The next subband's reduction starts after that.

Commands
--------

``u_control`` takes one command at a time and only when the partition is quiet: no RB open at the pins, no beat waiting in the skid buffer, an empty sample buffer and the last write-back done. A command waiting in the ``ctrl_`` pin register stops new RBs. The partition finishes an RB that is already open, taking its beats one at a time so that it sees ``chan_last`` before it could take another beat, and then raises ``ctrl_ready``. The command is then taken in the next cycle, because the top holds ``ctrl_valid``, and it starts in the cycle after its handshake. ``chan_ready`` stays low until the command has ended.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Command
     - Work
     - Ends
   * - 0 clear
     - Writes zero to the 256 addresses of all eight banks at once
     - After 256 cycles
   * - 1 project
     - Projects ``16 x groups`` beams, as above. ``ctrl_groups`` above 16 counts as 16, and 0 ends the command at once.
     - ``status_done`` in the cycle after the last ``power_valid``
   * - 2 solve
     - Reduces and solves the four subbands, as above
     - When the solver has finished subband 3
   * - 3
     - Nothing
     - At once, with ``status_done`` but without ``status_busy``

``status_busy`` is high from the cycle after the command starts until it ends, and ``status_done`` is high for one cycle at the end, in which ``status_busy`` is already low. A clear is taken only after the solve command has ended. The reduction is over somewhat earlier, before the last subband's solve, but the lanes and the pin rules do not let RBs in while the solver runs, so taking the clear earlier would only hide its 256 cycles.

Port registers
--------------

Every input is registered at the pins, and every output comes from a register. The handshake outputs (``chan_ready``, ``beam_ready``, ``ctrl_ready``, ``coef_valid``, ``power_valid``, ``status_busy`` and ``status_done``) are ANDed with ``rst_n``, so they fall when the top asserts the core reset, without waiting for an edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Link
     - Registers
   * - ``chan_``
     - Pin register of valid and a 132-bit word, then a two-entry skid buffer. ``chan_ready`` is a register that rises only while the buffer has room for the beat in flight and the one after it.
   * - ``beam_``
     - Pin register of valid and the 384 weights, then a two-entry skid buffer. ``beam_ready`` also counts the beams that the running command still needs, so no beam beyond them is ever taken. Once high, it stays high until a beam is taken, which needs ``beam_valid`` from the pins to tell whether a beam is in flight.
   * - ``ctrl_``
     - Pin register of valid and the 8-bit command only. ``ctrl_ready`` rises when the partition can start the command at once (see Commands).
   * - ``power_``
     - Output registers, loaded from the lanes one beam a cycle. There is no ready.
   * - ``coef_``
     - Output register with a skid register behind it. The solver sees a registered ready (the skid register is empty). ``coef_ready`` from the pins decides whether the output register takes the next beat. It is the one input that meets logic before a register, because a source must know in the same cycle whether its beat was taken.
   * - ``status_``
     - Registers of ``u_control``.

``beam_index`` and ``beam_selected`` are not needed, because beams arrive in index order and the running command tells grid beams from selected ones. ``power_index`` counts the beams of the command. ``scan_in``, ``scan_en`` and ``test_mode`` are connected by the flow: it stitches the scan chains and ties the test enable of every clock gate it infers to ``test_mode``. ``scan_out`` is tied low in the RTL.

Size
----

The table gives unit syntheses at the slow corner, with the flow's three threshold flavours and its register rules, without clock gating, so that every enable still costs a multiplexer. Slacks are the synthesis estimate before any repair, against the 813.8 ps clock with its uncertainty and derate, and with 100 ps at the unit's ports. The eigensolver is not included.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Unit
     - ``LANES``
     - Cells
     - Registers
     - Worst slack (ps)
   * - ``mac_lane`` (each)
     - any
     - 12,410
     - 1,698
     - -44
   * - ``sample_buffer``
     - 3
     - 14,650
     - 4,693
     - +50
   * - ``sample_buffer``
     - 8
     - 15,810
     - 4,705
     - +26
   * - ``covariance_store``
     - 3
     - 2,460
     - 326
     - +13
   * - ``covariance_store``
     - 8
     - 2,990
     - 341
     - -24
   * - ``projection_control``
     - 3
     - 9,330
     - 2,135
     - -15
   * - ``projection_control``
     - 8
     - 9,660
     - 2,135
     - -14

With the pin registers (about 11,000 cells) the datapath comes to about 138,700 cells at 8 lanes and about 74,700 at 3 lanes; the eigensolver adds about 46,000. The whole partition synthesizes to 131,604 cells at 3 lanes (run R13). The lanes are the largest share of the datapath, and about half of a lane's cells are its registers.

Synthesis meets the clock in every unit by its own estimate of the layout, which counts the buffers that layout will add to nets of high fan-out. The slacks in the table are taken before these buffers, so a unit that is short of the clock there is short by the delay of such nets. You should compare them only between builds of the same unit. Placed timing is in the run records.
