Top level
=========

The top level takes packets on ``chest_``, routes RBs to the four partitions, keeps the beam grid, runs the occasion sequence, selects the beams and assembles the reports. Its datapath units all run on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instance
     - Module
     - Contents
   * - ``u_chest_ingress``
     - ``chest_ingress``
     - Input register, framing, header checks, configuration, RB router, error count
   * - ``u_beam_grid``
     - ``beam_grid``
     - Three ``sram_256x128`` banks ``u_bank0`` to ``u_bank2``
   * - ``u_engine_control``
     - ``engine_control``
     - Occasion sequence and partition commands
   * - ``u_beam_broadcast``
     - ``beam_broadcast``
     - Grid reads, beam buffer, one ``beam_station`` per partition (``u_beam_station0`` to ``u_beam_station3``)
   * - ``u_beam_select``
     - ``beam_select``
     - Power sums, four strongest of each group, group selection
   * - ``u_report_quantize``
     - ``report_quantize``
     - Amplitude and phase codes of one layer at a time
   * - ``u_report_buffer``
     - ``report_buffer``
     - ``sram_256x64`` ``u_sram`` with seven report slots, ``csi_`` output register ``u_csi_out``
   * - ``u_link0`` to ``u_link3``
     - ``partition_link``
     - Top-side registers of the ``chan_``, ``ctrl_``, ``power_`` and ``coef_`` links

Every unit uses the retimed core reset (``core_rst_n_logic`` of ``clock_reset``) synchronously. The handshake outputs at the ports and at the partition pins (``chest_ready``, ``csi_valid``, ``chan_valid``, ``ctrl_valid``, ``beam_valid`` and ``coef_ready``) are each a register ANDed with the synchronized core reset (``core_rst_n_sync``), which falls as soon as ``core_rst_n`` is asserted, so they drop without a clock edge. The ready and valid registers are cleared by the logic reset and rise only after it ends, so no port takes a transfer while the logic behind it is in reset. The partitions get ``core_rst_n_sync`` on ``rst_n`` for the same reason.

Ingress
-------

A beat that you present on ``chest_`` is taken into a 512-bit hold register. ``chest_ready`` is a register that is high only while the hold register is empty, so the ingress takes at most one beat every second cycle. The state machine then works on the held beat. The hold register follows ``chest_data`` in every cycle in which ``chest_ready`` is high, so ``chest_valid`` only sets the held beat's valid bit and never reaches the enable of the 514 data registers.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Held beat
   * - drop
     - A beat without ``chest_first`` is dropped silently. A beat with ``chest_first`` is decoded as a header. This is the state after a reset and after every error.
   * - idle
     - A header is decoded. A beat without ``chest_first`` is an error.
   * - RB
     - A data beat of an RB is sent on as four ``chan_`` beats, or dropped when the RB is unused.
   * - grid
     - A data beat writes one beam to the grid.

A header is good when its kind is known, its length is the kind's length and ``chest_last`` marks the beat that the length gives. The lengths are 8 for an RB, 1 to 256 for a grid load and 0 for the subband map, the rank and the end of occasion. A grid load must also have a groups field of 4, 8 or 16 and a first beam plus length of at most 256, and a subband map a size code from 2 to 5. A bad header is one error, and nothing that it carries is used.

In a data phase the ingress checks every beat. The last data beat must carry ``chest_last`` and no earlier one may. A beat with ``chest_first`` ends the packet as an error and is then decoded as a header in the next cycle, so a packet that follows a cut one is not lost. A beat that shows an error is not used, but the beats before it have been used. A grid load cut short keeps the beams it has written.

Each error adds 1 to the 8-bit saturating count. The count goes to the engine when an end-of-occasion packet is taken and restarts from zero in that cycle, so a report carries the errors of every packet before its own end of occasion and after the previous one.

RB routing
~~~~~~~~~~

The RB's subband is found from its header with the active map. The offset from the start RB is registered in the cycle that takes the header, and the shift, range check and mask check follow in the next cycle. The first data beat can be held no earlier than the cycle after that, because ``chest_ready`` is low while the header is held, so the mapping adds no latency. The RB goes to partition ``subband div 4`` with ``chan_subband = subband mod 4``. Data beat ``b`` leaves as ``chan_`` beats ``4b`` to ``4b+3``, low quarter first, and ``chan_last`` is set on beat 31. Each ``chan_`` beat waits until that partition's link register is empty, so one beat leaves every second cycle at best and an RB takes about 70 cycles when the partition is ready.

An RB that ends in an error after its header was taken is closed with one extra ``chan_`` beat that has ``chan_last`` and ``chan_error`` set, whatever number of beats went before it. The partition empties its sample buffer and adds nothing. An unused RB sends nothing, and its framing errors still count.

Configuration
~~~~~~~~~~~~~

The subband map and the rank are written into shadow registers when their packets are taken. When an end-of-occasion packet is taken, the occasion is handed to the engine with the active rank and the grid size, and then the shadow registers are copied into the active ones. The RBs of an occasion are therefore routed with one map, and an occasion is reported with the rank that was active while its RBs were taken. A rank or map packet affects the next occasion. The grid size is set by a good grid-load header and is used by the next end of occasion.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Register
     - Reset value
     - Written
   * - shadow and active start RB
     - 0
     - Subband map packet, end of occasion
   * - shadow and active size code
     - 4
     - Subband map packet, end of occasion
   * - shadow and active enable mask
     - ``0xffff``
     - Subband map packet, end of occasion
   * - shadow and active rank
     - 1
     - Rank packet, end of occasion
   * - grid size
     - 16 groups
     - Grid-load header
   * - error count
     - 0
     - Every error, cleared by the end of occasion

Waits
~~~~~

A held header waits, with ``chest_ready`` low, in three cases. An RB header waits while the engine holds RBs, from the end of occasion until all four partitions have taken the clear command. A grid-load header waits from the end of occasion until the four selected beams have left the beam broadcast. An end-of-occasion header waits until the engine is idle and all four ``chan_`` link registers are empty, so that the last RB of the occasion has reached its partition before the project command.

Occasion sequence
-----------------

``engine_control`` sends one command at a time to all four partitions. It loads the command into the four ``ctrl_`` link registers together, when all four are empty, and each link register holds its command until its partition takes it.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Action
     - Leaves when
   * - clear
     - Loads CLEAR
     - The link registers are empty
   * - clear wait
     - Holds RBs
     - All four partitions took CLEAR
   * - idle
     - Takes an end of occasion with its rank, grid size and error count
     - An end of occasion is taken
   * - project
     - Loads PROJECT with the grid size and starts the broadcast of ``16 x groups`` beams
     - The command is loaded
   * - select
     - Waits for ``beam_select``
     - The selection is done
   * - solve
     - Waits for a free report slot, then loads SOLVE with the rank, starts the broadcast of the selection and opens the report slot with its header
     - The command is loaded
   * - report
     - Waits for the report
     - The report slot is closed

After the solve state the engine goes through clear and clear wait again. The partition takes the CLEAR command when its solve is over, because the eigensolver uses the lanes, and RBs of the next occasion flow from then on while the report still runs. The engine returns to idle only when the report is complete, so a new end of occasion waits for it. After a reset the engine starts in the clear state, so the banks are cleared before the first RB.

The header of a report holds the error count and rank taken with the end of occasion, the group and beams from ``beam_select``, and the occasion number. Occasions are numbered from 0 after a reset and the number wraps at 16 bits.

Beam broadcast
--------------

The broadcast reads one beam from the grid (three banks at one address), holds it in a 384-bit buffer in the centre, and copies it into the four beam stations at once. Each station is a register at its partition's pins that drives ``beam_valid``, ``beam_index``, ``beam_data`` and ``beam_selected`` and keeps the beam until its partition takes it. A projection sends beams 0 to ``16 x groups - 1`` with ``beam_selected`` low. A solve sends the four selected beams in rank order with ``beam_selected`` high.

Each station registers whether its partition was ready while nothing was offered (``open``), and keeps a beam until its own partition takes it. The stations fire only when all four are open and none holds a beam. The partitions therefore take the first beam of a command in the same cycle, even when they took the command at different times. From then on the four partitions are in the same state and see the same beams, so they take every later beam in the same cycle as well. This keeps them in lockstep. An assertion in ``beam_broadcast`` checks that the four stations empty in the same cycle, and ``beam_select`` asserts that the four ``power_`` results of a beam arrive in the same cycle with the same index.

A beam leaves every third cycle at best, one cycle to transfer and two to see the partitions ready again, so a group of 8 beams is loaded in 24 cycles. The partition's own skid buffer keeps ``beam_ready`` high for the cycle after a transfer, which the stations never use.

The grid banks have one port, shared by grid loads and broadcast reads. The ingress never writes while a broadcast runs, because grid-load headers wait until the selection has been read.

Beam selection
--------------

``beam_select`` takes the four link registers' ``power_`` results, one beam a cycle at most, and follows the rule in Number formats and arithmetic (Beam selection).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - ``pol0 + pol1`` for each partition, 49 bits
   * - 2
     - Sums of partitions 0 and 1 and of 2 and 3, 50 bits
   * - 3
     - Total of the beam, 51 bits
   * - 4
     - Insertion into the group's list of four, in descending order
   * - 5
     - At the end of a group, sums of the first and second pairs of the list
   * - 6
     - Group score, 53 bits
   * - 7
     - Comparison with the best score so far

A new total goes above a list entry only when it is strictly larger, and a group score replaces the best only when it is strictly larger, so ties go to the lower beam and the lower group. The first beam of a group starts a new list. The totals and scores are one bit wider than the plan's widths, so that any values on the ports add exactly. The selection is ready 7 cycles after the last beam's results reach the link registers.

Quantizer
---------

``report_quantize`` takes one layer at a time from the four ``coef_`` link registers, the lowest-numbered partition first, and takes both beats of a layer from the same partition. It has one complex multiplier that forms ``a x conj(b)`` for two 16-bit complex values, and runs each layer in 32 steps.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Steps
     - Operation
   * - 0 to 7
     - ``c[k] x conj(c[k])`` gives ``p[k]``, and the largest is kept with ties to the lower index
   * - 8 to 10
     - Wait for the last power to leave the pipeline
   * - 11 to 26
     - For each ``k`` in turn, ``p[k]`` again for the amplitude code, then ``c[k] x conj(c[k*])`` for the phase code
   * - 27 to 30
     - Wait for the last phase code
   * - 31
     - Send the 64-bit field to the report buffer

The pipeline has five stages: operand selection, eight 16 x 8 partial products, the real and imaginary sums (34 bits), then the power comparison, the amplitude code or the absolute values of the phase product, and last the two comparisons against 106/256 and the phase code. The amplitude code compares ``p[k]`` shifted left by 1 to 8 bits with the largest power in eight comparators. ``p`` is held in 32 bits, one more than the plan gives, so that a coefficient of -32768 gives an exact power. A layer whose zero flag is set, or whose largest power is 0, is sent as a zero field. A layer takes about 36 cycles including its two ``coef_`` beats.

Report buffer
-------------

The ``sram_256x64`` holds seven report slots of 34 words. Slot ``n`` starts at word ``34n``, and word ``2b + h`` of a slot is half ``h`` of report beat ``b`` (``h`` = 0 for bits 63:0).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Word in the slot
     - Contents
     - Written
   * - 0
     - Header
     - When the engine opens the slot
   * - 1
     - Never written
     - Sent as zero
   * - ``2 + 2n``
     - Subband ``n``, layer 0
     - By the quantizer
   * - ``3 + 2n``
     - Subband ``n``, layer 1
     - By the quantizer for two layers, else never written and sent as zero

The slot closes when the header and 16 fields (32 for two layers) have been written. The single port is shared in a fixed order. A field from the quantizer always takes it, because the quantizer has no ready. The header waits for a cycle without a field, and reads for the output wait for a cycle without either.

Closed slots are sent in order. For each beat the buffer reads the low word and, for a subband beat of a two-layer report, the high word, into a 128-bit beat register. The rank of the report is taken from the header word as it is read. When the output register ``u_csi_out`` is empty, the beat moves into it. ``u_csi_out`` drives ``csi_valid``, ``csi_data`` and ``csi_last`` (high on beat 16) straight from its registers and waits for ``csi_ready``. The floorplan holds it at the east edge, beside the ``csi_`` pins, because the memory and the rest of the buffer stand about 380 um away and the output budget leaves too little of the cycle for that wire. Because the next beat is read only after the current one has moved into ``u_csi_out``, the beats of a one-layer report leave four cycles apart when ``csi_ready`` is held high (64 cycles from the first beat to the last), and those of a two-layer report six cycles apart (96 cycles). A slot is free again once its last beat has moved into ``u_csi_out``. The engine opens a slot only while fewer than seven slots are filled or being filled.

Link registers
--------------

Each ``partition_link`` sits at its partition's pins and holds the top-side end of four links. The beam station of the same partition sits beside it.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Link
     - Direction
     - Top-side registers
   * - ``chan_``
     - to the partition
     - Valid, data, subband, last and error. Loaded by the ingress when empty, emptied when the partition is ready. The data fields follow the ingress in every empty cycle and hold from the cycle of the load, so ``rb_load`` only sets the valid bit.
   * - ``ctrl_``
     - to the partition
     - Valid, command, groups and rank. Loaded by the engine when empty, emptied when the partition is ready.
   * - ``power_``
     - from the partition
     - Valid, index and both powers, captured every cycle.
   * - ``coef_``
     - from the partition
     - Ready, and one beat of valid, data, subband, layer, last and zero. Ready is a register that is high only while the beat register is empty, so one beat is taken every second cycle at most. The data fields follow the pins in every cycle in which ready is high, so the late ``coef_valid`` only sets the valid bit.
   * - ``beam_``
     - to the partition
     - In ``u_beam_broadcast`` (``u_beam_station0`` to ``u_beam_station3``). Valid, index, data and selected, and the registered ready.

The partitions' ``coef_exponent``, ``status_busy`` and ``status_done`` are not used by the top. The engine follows the partitions through the ``ctrl_`` handshake alone.

Resets
------

A core reset clears every register of the units above except the data registers, which hold no state that is used before it is written. The grid banks and the report buffer keep their contents, but the report buffer's slot counts restart from zero, so reports that were waiting are lost. The engine clears the covariance banks before any RB is taken.
