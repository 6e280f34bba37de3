R28: forwarded clocks held to their interfaces, a clock buffer for each partition SRAM
======================================================================================

Commit ``cd3ab80`` (RTL of the freeze, ``2e0e67e``), both levels on 8 threads from the R27 build folder.

Forwarded clocks
----------------

The top's clock report now measures each forwarded clock against the mean clock arrival at its interface's port registers, the bound that the interface now states (30 ps either way, at SS and FF). On the R27 layout it fails:

.. code-block:: text

   clock: slow clk_out_north leaves +85.0 ps from the mean of its 517 chest_* port registers, within 30 ps
   clock: slow clk_out_east leaves +131.6 ps from the mean of its 131 csi_* port registers, within 30 ps
   clock: fast clk_out_north leaves +43.9 ps from the mean of its 517 chest_* port registers, within 30 ps
   clock: fast clk_out_east leaves +64.3 ps from the mean of its 131 csi_* port registers, within 30 ps

The flat timing's own measurement in OpenSTA on R27 agrees (+86.0 and +131.0 ps at SS). The tree builder hangs each clock's output buffer on a leaf like a register, so the clock already leaves after the registers, and R27 then added one and three delay cells to meet a hold budget against the mean of all the top's registers. In a session with both corners loaded, the timer also gave the generated clocks a latency that mixed the corners. The tree step now moves the output buffer's input up the tree, towards the lock gate, and keeps the level at which the clock leaves nearest 15 ps after its interface's mean at the slow corner, adding delay cells where they bring it nearer. Both clocks were tapped one level above their leaves, with no delay cell. The constraints time each clock pin against the register of its interface nearest the mean (``-min 30``), and the clock report measures the bound without derate at each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Phase against the interface's port registers
     - R27
     - R28
   * - ``clk_out_north``, SS / FF
     - +85.0 / +43.9 ps
     - +21.6 / +10.6 ps
   * - ``clk_out_east``, SS / FF
     - +131.6 / +64.3 ps
     - +12.8 / +4.0 ps

Partition
---------

Each SRAM clock pin, and both of the register file's, now has a buffer of its own, a twin of the nearest leaf's on the same parent net, 3 to 16 um away. The partition's views are written from a copy of its constraints without ``set_driving_cell``: ``set_drive 0`` had not taken the driving cell off, and the timing model counted it into every arc.

Sign-off checks run alone on the R28 partition (``--only parasitics,clocks,slack,electrical,power,ir``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row csi_partition:ir: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row csi_partition:clocks: remove the row
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   figures: power_mw=134.72 period_ns=0.8138 setup_slack_ns=0.018677 hold_slack_ns=0.016269

The drop is 0.73% on VDD and on VSS (limit 1%; 1.72% on R26), and the clock slew meets its limit, so both pending rows go. ``scan_out[0]`` is driven by the last flop of chain 0, whose output also feeds logic, with no port buffer: the placement hook that buffers such ports at the top now runs at the partition too (R29).

.. list-table::
   :header-rows: 1

   * - Routed (flow)
     - R27
     - R28
   * - Partition setup, hold
     - +23.5, +14.4 ps
     - +12.9, +15.7 ps
   * - Partition cells, SLVT share
     - 161,639, 7.5%
     - 164,882, 8.7%
   * - Top setup, hold
     - +6.0, +3.4 ps
     - +13.2, +7.4 ps
   * - Top cells
     - 46,117
     - about 45,900
   * - Router DRC violations
     - 0, 0
     - 0, 0

The top's sign-off checks ``parasitics, clocks, slack, electrical, sdc, constrained, exceptions`` all pass on R28 with the new constraints (setup +23.9 ps, hold +3.9 ps).

Link clocks
-----------

With the partitions' clock pins delayed until the link registers were within 8 ps of their port registers at the tree step, routing moved them 15 to 31 ps further (u_partition0 from -14.5 ps at the tree step to 52.6 ps at worst, routed), and the clock report failed at two partitions. The tree step now stops at 28 ps, short of the window's middle. With that, the routed link registers are 22.1 to 29.8 ps from the partitions' port registers at SS and 14.6 to 20.4 ps at FF.

Flat timing and the router's timer
----------------------------------

Flat timing of R27 had missed hold by 0.6 ps inside each partition. Timed alone, with the fast library and the sign-off parasitics, the same path gives the full adders' sum arcs 6.2, -1.6 and -8.3 ps in the router's timer and 21.9, 20.2 and 10.6 ps in OpenSTA, whose slack is +56.7 ps. Flat timing's functional mode now runs in OpenSTA. OpenSTA in turn passes no clock through the lock gate while ``scan_en`` holds it open, so the shift mode stays on the router's timer, whose shift results on R28 meet. OpenSTA takes about 20 minutes a run where the router took half a minute.

Partition budgets
-----------------

``make budgets`` now tables each partition port group against the routed top. On R28 51 of 136 rows fail, all at SS setup in the functional mode or in shift: the top's link paths take up to 330 ps against the 150 ps input budget (worst -211.5 ps at ``beam_data[247]`` of ``u_partition3``), the outputs up to 280 ps against 100, and the scan ports miss the shift budget of 1,200 ps by up to 178 ps. ``status_busy`` and ``status_done`` drive nothing at the top, so their rows have no timed pin. Hold meets everywhere at FF. Flat timing meets these paths because the partition's own port paths have slack. The item stays open (design review F9).
