Fils-CSI interface
==================

Fils-CSI takes channel estimates and in-band configuration on one 512-bit input, passes the front end's sample bus from west to east, and sends one CSI report per CSI-RS occasion to the uplink control encoder. This document gives every port and field that you can see from outside the top and at the partition boundary, and what happens where two requests meet. Number formats are in the plan (Number formats and arithmetic).

Every valid/ready port follows the usual rule: a beat transfers in a cycle in which valid and ready are both high, and a source that raises valid keeps it and its data until the transfer. Ready may depend on valid. All ports of one interface belong to one clock, given in the port tables.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``chest_valid``
     - in
     - 1
     - north
     - Beat valid, ``core_clk``
   * - ``chest_ready``
     - out
     - 1
     - north
     - Beat accepted, ``core_clk``; low while the core domain is in reset
   * - ``chest_data``
     - in
     - 512
     - north
     - Packet beat
   * - ``chest_first``, ``chest_last``
     - in
     - 1
     - north
     - First (header) and final beat of a packet
   * - ``clk_out_north``
     - out
     - 1
     - north
     - ``core_clk`` forwarded to the channel estimator
   * - ``csi_valid``
     - out
     - 1
     - east
     - Report beat valid, ``core_clk``; low while the core domain is in reset
   * - ``csi_ready``
     - in
     - 1
     - east
     - Report beat accepted
   * - ``csi_data``
     - out
     - 128
     - east
     - Report beat
   * - ``csi_last``
     - out
     - 1
     - east
     - Final beat of a report
   * - ``clk_out_east``
     - out
     - 1
     - east
     - ``core_clk`` forwarded to the uplink control encoder
   * - ``sample_in_valid``, ``sample_in_data``
     - in
     - 1, 448
     - west
     - Sample bus from the front end, ``fe_clk``
   * - ``sample_out_valid``, ``sample_out_data``
     - out
     - 1, 448
     - east
     - Sample bus to the demodulator, three ``fe_clk`` cycles later
   * - ``fe_clk``
     - in
     - 1
     - west
     - 983.04 MHz, forwarded with the sample bus
   * - ``fe_rst_n``
     - in
     - 1
     - west
     - Sample-bus reset, active low, sampled on ``fe_clk`` like the bus
   * - ``ref_clk``
     - in
     - 1
     - south
     - 38.4 MHz PLL reference
   * - ``ref_rst_n``
     - in
     - 1
     - south
     - Reset of the ``ref_clk`` domain and the PLL, active low, asynchronous assertion
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Reset of the core domain, active low, asynchronous assertion
   * - ``pll_cfg_data``, ``pll_cfg_shift``, ``pll_cfg_load``
     - in
     - 1
     - south
     - PLL settings port, ``ref_clk``
   * - ``pll_lock``
     - out
     - 1
     - south
     - PLL lock, synchronized to ``ref_clk``
   * - ``test_clk``
     - in
     - 1
     - south
     - Scan shift clock, 200 MHz
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - Test controls; both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - south
     - Scan chains: 0 to 31 the partitions' (partition ``p`` uses ``8p`` to ``8p+7``), 32 to 37 the top's ``core_clk`` chains, 38 the ``fe_clk`` chain, 39 the ``ref_clk`` chain

The supplies are ``VDD``, ``VSS`` and ``VDDPLL`` (0.7 V, PLL only).

Forwarded clocks
----------------

The channel estimator times ``chest_`` against ``clk_out_north``, and the uplink control encoder times ``csi_`` against ``clk_out_east``. Their budgets (370 ps into the block on ``chest_``, 330 ps out of it on ``csi_``, and the rest of the cycle on your side) count from the block's own clock at its port registers, so each forwarded clock stands for that clock at your side.

Each forwarded clock leaves its port within 30 ps of the mean ``core_clk`` arrival at its interface's port registers, early or late, at SS and at FF. The interface's port registers are the first registers behind its inputs and the last ones ahead of its outputs (``chest_`` for ``clk_out_north``, ``csi_`` for ``clk_out_east``). The arrivals are taken without derate, midway between early and late. A clock that left later would move your capture edge by the same time and take it from the budget of data that the block sends, and one that left earlier would take it from the data that you send.

Input packets
-------------

A packet is a header beat (``chest_first`` high) followed by the number of data beats that the header states. ``chest_last`` marks the final beat, which is the header itself for a packet without data. Header fields:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - kind
     - 3:0
     - 1 RB, 2 grid load, 3 subband map, 4 rank, 5 end of occasion; any other value is unknown
   * - length
     - 23:8
     - Data beats that follow the header
   * - RB index
     - 40:32
     - RB packets: the RB's index, 0 to 511
   * - first beam
     - 39:32
     - Grid loads: the beam index written by the first data beat
   * - groups
     - 44:40
     - Grid loads: the grid size in rotation groups of 16 beams, 4, 8 or 16
   * - start RB
     - 40:32
     - Subband map: the first RB of subband 0
   * - size code
     - 50:48
     - Subband map: each subband has ``2^code`` RBs, code 2 to 5
   * - enable mask
     - 79:64
     - Subband map: bit ``n`` enables subband ``n``
   * - rank
     - 32
     - Rank packets: 0 reports one layer, 1 reports two

Bits that no field uses are ignored.

The kinds:

- **RB** (length 8). Data beat ``b`` carries antenna ``b div 2`` and ports ``16 (b mod 2)`` to ``16 (b mod 2) + 15``; port ``j`` of the beat is at bits ``32j+31:32j``, I in the low half.
- **Grid load** (length 1 to 256). Data beat ``i`` writes beam ``first + i`` from its bits 383:0 (the beam format is in the plan). The packet also sets the grid size. A load with ``first + length > 256`` or a groups value other than 4, 8 or 16 is an error and writes nothing.
- **Subband map** (length 0). RB ``r`` belongs to subband ``n = (r - start) >> code`` when ``r >= start``, ``n < 16`` and bit ``n`` of the mask is set. Any other RB is unused and is dropped without an error. A size code outside 2 to 5 is an error and changes nothing.
- **Rank** (length 0).
- **End of occasion** (length 0). Starts the projection, selection, solve and report of the RBs taken since the previous end of occasion.

After reset the subband map is start 0, code 4 (16 RBs a subband) and mask ``0xffff``, the rank bit is 1 (two layers), the grid size is 16 groups, and the grid contents are undefined until loaded.

Errors. The following are errors: a header whose kind is unknown; a ``chest_last`` on a beat other than the one the length gives; a ``chest_first`` on a beat other than the one after a ``chest_last``; a beat without ``chest_first`` where a header is due; and the field errors above. After an error, and after a core reset, the ingress drops beats up to the next beat with ``chest_first``, which it takes as a header. Each error adds 1 to an 8-bit saturating count, which the next report carries and then clears. An RB that ends in an error adds nothing to the covariance, and the next good RB is accumulated normally.

Output report
-------------

A report has 17 beats. Beat 0 is the header, and beat ``1 + n`` carries subband ``n``. ``csi_last`` is high on beat 16.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - errors
     - 7:0
     - Input errors since the previous report, saturating at 255
   * - group
     - 11:8
     - Selected rotation group
   * - rank
     - 12
     - 0 one layer, 1 two layers
   * - (zero)
     - 15:13
     -
   * - beams
     - 47:16
     - Selected beams ``s0`` to ``s3``, 8 bits each, ``s0`` in 23:16
   * - occasion
     - 63:48
     - Occasion count since reset, wrapping
   * - (zero)
     - 127:64
     -

.. list-table:: Subband beat, one 64-bit layer field in bits 63:0 (layer 0) and 127:64 (layer 1)
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - strongest
     - 2:0
     - Index of the strongest coefficient
   * - zero
     - 3
     - The layer has no usable eigenvalue
   * - amplitude
     - 27:4
     - Code of coefficient ``k`` in bits ``4+3k+2:4+3k``
   * - phase
     - 51:28
     - Code of coefficient ``k`` in bits ``28+3k+2:28+3k``
   * - (zero)
     - 63:52
     -

With the rank bit 0 the layer-1 field is all zero. Coefficients 0 to 3 are the beams ``s0`` to ``s3`` on polarization 0 (ports 0 to 15), and 4 to 7 the same beams on polarization 1.

Where requests meet
-------------------

- **Grid load against projection.** A grid-load header waits (``chest_ready`` low) from the end of occasion until the four selected beams have been broadcast, and is taken as soon as they have. The selection broadcast itself waits for a free report slot, so with seven reports queued a grid load waits on ``csi_ready``. A grid load that arrives before an end of occasion is used by that occasion's projection.
- **Configuration against the shadow registers.** Subband-map and rank packets write shadow registers when they are taken. The shadow values become active when an end-of-occasion packet is taken, so the RBs of an occasion are all routed with one map. Of two packets of one kind in one occasion, the later wins.
- **RBs against the engine.** RBs are taken while the engine is idle or sending a report. From the end of occasion until all four partitions have taken the clear command after the solve, an RB header waits. Its data beats can then still wait, with ``chest_ready`` low, while the clear runs (256 cycles).
- **Packets behind a held header.** The ingress holds one header at a time, so every later packet waits behind a header that waits.
- **Covariance read-modify-write.** The bank schedule never gives one bank two accesses in one cycle, and a word's write always ends before any later read of it. The order of RBs in one subband has no effect on the result, apart from where the saturation acts.
- **End of occasion against a report in progress.** An end-of-occasion header waits while the previous occasion is still being processed, which ends by itself unless ``csi_ready`` stays low.
- **Output backpressure.** The report buffer holds up to seven reports. While it can't take the next one, the solve stalls and the next end of occasion waits. RBs of the next occasion are still taken once the banks are cleared, until the next end of occasion. No report is ever dropped or cut, except by a core reset.

Resets
------

- **Core reset alone** (``core_rst_n``). Clears every register of the core domain and all four partitions' state, forces ``chest_ready`` and ``csi_valid`` and the handshake outputs of every partition link low at once without a clock, and returns the configuration to its reset values. A report in progress ends without ``csi_last``. The engine has the covariance banks cleared after the reset ends, and RB headers wait until all four partitions have taken the clear command. The grid contents are kept, and every grid-load beat taken before the reset is written. The sample bus and the PLL are not affected.
- **Sample-bus reset alone** (``fe_rst_n``). Clears the valid bit of all three stations in the cycle after it is sampled low. A sample presented in the first cycle after ``fe_rst_n`` is sampled high is carried. The core and the PLL are not affected.
- **Reference reset alone** (``ref_rst_n``). You can assert it at any time, without a clock. The core domain is reset at once, as by ``core_rst_n``. The gate on ``core_clk`` closes on the 2nd or 3rd rising edge of the PLL clock after ``ref_rst_n`` falls, while the PLL keeps its settings and its clock. On the 5th ``ref_clk`` edge after the fall the PLL settings return to their defaults and the PLL is held in reset. After ``ref_rst_n`` rises the PLL restarts and relocks. Once lock has been stable the gate opens and the core leaves reset. The sample bus is not affected.

A reference reset, a taken PLL settings load and a loss of lock close the gate on ``core_clk`` on a rising edge of the PLL clock, so ``clk_out_north`` and ``clk_out_east`` end with a whole pulse and stop low until lock has been stable again. After a reference reset they start again about 48 ``ref_clk`` cycles (1.25 us) after ``ref_rst_n`` rises, with the PLL's simulation model.

No port accepts a transfer while the logic behind it is in reset. After the core reset synchronizer's clear ends, ``core_rst_n_logic`` rises on the 3rd ``core_clk`` edge and ``chest_ready`` on the 4th, so the first ``chest_`` beat is taken on the 5th edge at the earliest. A partition's ``rst_n`` rises on the 2nd edge and its ``chan_ready`` on the 3rd, so a partition takes its first beat on the 4th edge at the earliest.

Partition ports
---------------

Every partition port is registered inside the partition, and the top side of each link is a register placed at the partition's pins. Ports are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronized core reset
   * - ``chan_valid``, ``chan_ready``
     - in, out
     - 1
     - RB beat handshake
   * - ``chan_data``
     - in
     - 128
     - Four samples: chan beat ``4b+q`` is quarter ``q`` of RB data beat ``b``
   * - ``chan_subband``
     - in
     - 2
     - Local subband, on every beat
   * - ``chan_last``, ``chan_error``
     - in
     - 1
     - Final beat; with ``chan_error`` the RB is discarded
   * - ``beam_valid``, ``beam_ready``
     - in, out
     - 1
     - Beam handshake
   * - ``beam_index``, ``beam_data``
     - in
     - 8, 384
     - Beam index and weights
   * - ``beam_selected``
     - in
     - 1
     - The beam belongs to the selection
   * - ``power_valid``, ``power_index``
     - out
     - 1, 8
     - Power result of one beam; always accepted
   * - ``power_pol0``, ``power_pol1``
     - out
     - 48 each
     - Beam power on each polarization, summed over the four local subbands
   * - ``coef_valid``, ``coef_ready``
     - out, in
     - 1
     - Coefficient handshake
   * - ``coef_data``
     - out
     - 128
     - Four coefficients of a layer, 0 to 3 and then 4 to 7. Coefficient ``t`` of the beat is at bits ``32t+31:32t``, I in the low half.
   * - ``coef_exponent``, ``coef_subband``, ``coef_layer``, ``coef_last``, ``coef_zero``
     - out
     - 8, 2, 1, 1, 1
     - Layer scale, local subband, layer, second beat of the layer, zero layer. All but ``coef_last`` are the same on both beats of a layer.
   * - ``ctrl_valid``, ``ctrl_ready``
     - in, out
     - 1
     - Command handshake
   * - ``ctrl_command``, ``ctrl_groups``, ``ctrl_rank``
     - in
     - 2, 5, 1
     - 0 clear, 1 project, 2 solve; grid size for project; ``ctrl_rank`` 1 asks a solve for two layers, 0 for one
   * - ``status_busy``, ``status_done``
     - out
     - 1
     - A command runs; the command ended (one cycle)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - Scan

A command is taken only between RBs, and ``chan_ready`` is low while a command runs. During a project command the partition takes ``16 x groups`` beams in index order and sends one ``power_`` result for each. During a solve it takes the four selected beams and sends, for each local subband in order, layer 0 and, with ``ctrl_rank`` 1, layer 1, two beats each.
