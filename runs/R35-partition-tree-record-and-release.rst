R35: the partition's tree of BUFx12f, the record of the new RTL, and the release runs
======================================================================================

Commit ``2327d1d`` for the layouts, rebuilt by ``make signoff`` in a clean clone with an empty build folder (``NUM_CORES=8 SIGNOFF_CORES=4``, from 06:52 to 07:49 UTC). Commit ``611e7f8`` adds the top bench's new directed case, which no layout step reads, and is the code of the record runs below. The release runs ran on ``543a603``, which adds the record.

Port registers of the partition
-------------------------------

- Cause: on R34's layout the partition's port registers spread 32.1 ps at SS against the 30 ps of the plan, while the tree builder's own estimate after the tree gave 16 ps. The clock paths of the earliest and the latest port register part at the third level of the tree. The late half runs through two BUFx10 buffers at 34.4 and 36.8 ps, against 26.7 and 30.1 ps for BUFx12f on the early half at like loads, and its slower edges cost each following stage a few picoseconds more. The registers that the port register balancing had moved after the tree went to leaves of that half which the estimate put within 3 ps of the mean and the routed layout 15 ps after it.
- Fix: the partition's tree is built of BUFx12f alone (``CTS_BUF_LIST``). The balancing after the tree then moved 46 registers and left 13.0 ps in the estimate.
- The leaves are BUFx12f as well. The partition's power in its sign-off power check is 135.5 mW, against 135.0 mW on R33.

.. list-table::
   :header-rows: 1

   * - Partition, routed
     - R34 (``2730859``)
     - R35 (``2327d1d``)
   * - Port registers, SS
     - 32.1 ps (fails)
     - 25.3 ps
   * - Port registers, FF
     - 21.5 ps
     - 13.7 ps
   * - All registers, SS
     - not read
     - 31.1 ps
   * - Mean insertion delay of the port registers, SS
     - 288.0 ps
     - 274.0 ps
   * - Flow setup, hold
     - +0.5, +7.7 ps
     - +0.1, +5.2 ps
   * - Cells, SLVT
     - 156,824, 6.2%
     - 157,602, 7.6%

The top was rebuilt on the new partition views. Its flow gives setup +2.5 ps and hold +18.0 ps (R34: +7.4 and +6.8 ps) with 45,526 cells and 5.4% SLVT, and no router DRC violation at either level.

The make signoff run
--------------------

Its own checks and the flat timing pass on these layouts, but both level runs stopped at once, because the command takes ``--record`` and ``--release`` only in runs of their own (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). ``scripts/signoff.sh`` now says so and stops when both are asked. The budget table failed with them, since it reads the top's sign-off parasitics. Excerpt: ``runs/reports/R35-make-signoff.txt``.

.. code-block:: text

   PASS  flow  827 s
   PASS  views  187 s
   PASS  equiv_csi_partition  38 s
   PASS  equiv_fils_csi  13 s
   FAIL  signoff_csi_partition  1 s
   FAIL  signoff_fils_csi  0 s
   PASS  floorplan_check  10 s
   PASS  layout_check  24 s
   PASS  scan_shift  30 s
   PASS  reset_xcheck  6 s
   PASS  clocks_csi_partition  12 s
   PASS  clocks_fils_csi  9 s
   PASS  flat_timing  2287 s
   FAIL  partition_budgets  1 s

Flat timing (both netlists with their routed parasitics): func setup +17.9 ps at SS and hold +5.3 ps at FF, shift met at both corners. The forwarded clocks leave 8.0 and 14.7 ps after their interfaces' port registers at SS (``clk_out_north``, ``clk_out_east``), and 0.6 and 4.7 ps at FF. Excerpt: ``runs/reports/R35-flat-timing.txt``.

The record
----------

The partition's checks that give the recorded figures were run with ``--record`` (``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals,sdc,clocks``, 11 passed, 53 minutes), and so were the top's, power left out (see below). The partition's outline follows its synthesized area at 63% utilization, so it narrowed by one step of the grid to 328.320 x 168.480 um (55,315 um2).

.. list-table::
   :header-rows: 1

   * - Recorded figure
     - R31/R32 record
     - R35 record
   * - Partition setup, hold
     - +19.5, +7.1 ps
     - +26.6, +5.6 ps
   * - Partition power
     - 134.95 mW
     - 135.47 mW
   * - Partition synthesized cells, cell area
     - 136,767, 24,710 um2
     - 133,838, 24,562 um2
   * - Partition die area, wire length
     - 55,606 um2, 1.148 m
     - 55,315 um2, 1.118 m
   * - Top setup, hold
     - +15.7, +17.4 ps
     - +23.0, +16.9 ps
   * - Top cell area, wire length
     - 6,453 um2, 1.000 m
     - 6,246 um2, 1.004 m

The top's power was left out of its record run, because the command counts each partition with the power of the partition's own whole run, and none had been made on the new layout yet. Run alone, the top's power check gave 51.8 mW with the partitions taken from their Liberty views only. The record keeps the top's 592.6 mW of R32, which the release run compares within 2%.

The release runs
----------------

The partition: ``SIGNOFF PASS csi_partition: 29 passed`` with ``--release`` (08:09 to 09:41 UTC, excerpt ``runs/reports/R35-csi_partition-release.txt``): drop 0.76% on VDD and 0.73% on VSS, mutants 27 of 30 and 20 of 20, record 17 of 17.

The top: the release run (09:42 to 12:27 UTC) failed its electrical check on one item, ``port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n``. Setup repair had hung an AND gate on ``core_rst_n`` beside its port buffer. Every other check passed (mutants 28 of 30 and 17 of 20). Commit ``7a92494`` keeps repair off the buffered input port nets of the top (``KEEP_PORT_NETS``). The partition's layout comes out the same to the byte, and the rebuilt top passes electrical and slack (setup +21.9 ps, hold +16.7 ps, ``--only electrical,slack``). The top's release run must be made again on that layout, and the budget table with it.
