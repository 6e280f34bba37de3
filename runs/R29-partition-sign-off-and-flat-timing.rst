R29: port buffers at the partition, its whole sign-off run, flat timing in OpenSTA
==================================================================================

Commit ``a4af6e7`` (RTL of the freeze, ``2e0e67e``), both levels on 8 threads, the partition from its placement on.

Partition
---------

The R28 checks had found ``scan_out[0]`` without a port buffer: chain 0 ended on a flop whose output also feeds logic, and the ports that scan stitching makes come after the flow's port buffering. The placement hook that buffers such ports at the top now runs at the partition as well, and it buffered all 16 scan ports. The partition's whole sign-off run (``-j 4 --record``, 85 minutes, each process limited to 34 GB so that the RTL reader could not exhaust the machine) passes every check but two:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  rtl          0 of 1 items passed
           error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out);
           read_verilog: yosys exited with 1: rtl/partition/mac_lane.sv:89: ERROR: syntax error, unexpected TOK_ID
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN csi_partition (not signed off): 26 passed; open: mutants, rtl

Setup +31.8 ps, hold +5.2 ps, power 134.1 mW, static drop 0.96% on VDD and 0.95% on VSS (limit 1%). The mutants ran on the bench before its ``rounding`` run, which a run of the mutants check alone puts at 26 of 30. The partition's figures are now in ``runs/signoff.csv``, from which the top's drop run takes each partition's power.

Top
---

.. list-table::
   :header-rows: 1

   * - Routed
     - R28
     - R29
   * - Setup, hold (flow)
     - +13.2, +7.4 ps
     - +13.5, +17.9 ps
   * - Setup, hold (sign-off timing checks)
     - +23.9, +3.9 ps
     - +8.2, +16.7 ps
   * - Link registers against the partitions' port registers, worst (SS, FF)
     - 29.8, 20.4 ps
     - 25.8 ps at SS
   * - Forwarded clocks against their interfaces (SS)
     - +21.6, +12.8 ps
     - +20.9, +17.0 ps
   * - Cells
     - about 45,900
     - 46,983

The top's clock report fails on one group: the link registers of ``u_partition0`` spread over 37.8 ps among themselves at SS (29.3 ps on R28), against 30 ps. The top's sign-off checks ``parasitics, slack, clocks, electrical`` pass. The layout check fails on one channel: the top's placement left the strip between ``u_partition2`` and the PLL without cells over 34.14 um (8 um of it the PLL's keep-out), against 12 um for a plain channel; R27 had cells there.

Flat timing
-----------

With the functional mode in OpenSTA and both levels' sign-off parasitics:

.. code-block:: text

   Mode   Corner     Setup   Setup TNS  Fails      Hold    Hold TNS  Fails      s    GB  Verdict
   func   SS          -9.2      -128.5     39      40.2         0.0      0 1103.10  12.1  negative setup slack
   func   FF         214.9         0.0      0       5.2         0.0      0 1193.39  12.0  met
   shift  SS        3446.8         0.0      0      40.2         0.0      0  32.74   3.1  met
   shift  FF        3668.9         0.0      0       5.1         0.0      0  30.57   3.0  met

   func SS clk_out_north 22.7    func SS clk_out_east 17.1
   func FF clk_out_north 12.2    func FF clk_out_east 6.5

The hold misses of R27 are gone. The 39 setup misses are ``chest_`` inputs into ``u_chest_ingress.hold_data``: their 370 ps budget counts from the register nearest the mean clock arrival, and in the flat design that mean includes the four partitions' registers. The reference register then arrives at 643.2 ps (late), against about 608 ps at the top alone, which meets by 8.2 ps. The top's input budgets and the partitions' clock arrival are not yet brought together.

Partition budgets
-----------------

``make budgets`` on R29: 48 of 136 rows miss, worst -267.0 ps at ``beam_data[224]`` of ``u_partition3`` (functional mode, SS setup). Hold meets at FF. The misses are the top's link paths, which run through the forcing gates and port buffers, and the scan ports in shift.

Top drop with the partitions' recorded power
--------------------------------------------

The top's ``power`` and ``ir`` checks, run alone after the partition's record, take each partition at the 134.1 mW of its own run:

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each csi_partition counts with the 134.1 mW of its own run
   FAIL  ir
           fail drop/VDD: 5.7096 % (at most 2), 40 mV at u_partition0 (167.184, 298.977)
           fail drop/VSS: 6.3329 % (at most 2), 44.3 mV at u_partition1 (606.096, 298.593)
   figures: power_mw=588.78

On R27 the same check read 1.19% and 1.88%, with the partitions' power from their Liberty views alone (52.1 mW for the die). The hot spots lie inside the partitions, so the current drawn at the partitions' M6 supply pins through the top's straps is the first suspect. VDDPLL drops 0.03%.

What was not run
----------------

The top's whole sign-off and the flat timing on a layout built from a rewritten eigensolver were not run; the rewrite was not finished in this run.
