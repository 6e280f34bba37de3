R26: rebuild on a new machine, forwarded clocks, first whole sign-off of the partition
=====================================================================================

Commit ``6745b8c`` (RTL of the freeze, ``2e0e67e``), both levels from a clean build folder, 8 threads.

The flow rebuilt both levels to GDS from committed files. The partition came out as in R25: routed worst setup slack +4.7 ps, hold +12.9 ps, 162,581 cells, no router DRC violation. At the top, the forwarded clocks now get delay buffers after the tree until their hold slack reaches 15 ps: two each for ``clk_out_north`` and ``clk_out_east``. Routed hold went from -16.0 ps (R25) to +13.8 ps. Setup at the top is -8.2 ps (TNS -9.5 ps) on extracted wires after the routed repair, at the link registers and the partitions' beam inputs, against -1.7 ps in R25; the routed repair could not close it.

Whole sign-off of the partition
-------------------------------

``signoff run signoff/csi_partition.toml -j 6`` on the routed partition ended ``SIGNOFF FAIL``, with every failed check failing only because ``signoff/pending`` still listed it (``remove the row``). Those rows are gone. What stays open, excerpted from ``runs/reports/R26-csi_partition-signoff.txt``:

.. code-block:: text

   OPEN  rtl       read_slang: yosys exited with -9 (the kernel killed it at 33 GB);
                   read_verilog: rtl/partition/mac_lane.sv:89: syntax error
   OPEN  ir        drop/VDD 1.7237 % (at most 1), drop/VSS 1.6237 %, at u_lanczos.u_file.u_macro
   OPEN  clocks    slew/func/TT 76.177 ps (at most 60), 208 of 29981 clock pins over
   OPEN  mutants   25 of 30 caught (83.3 %, at least 85)
   OPEN  record    runs/signoff.csv has no row for csi_partition
   figures: setup_slack_ns=0.010347 hold_slack_ns=0.014902 power_mw=134.36 projection_lane_cycles=529960

Bench, coverage, gatesim, equiv, crossings, slack, corners, electrical, drc, lvs and the rest pass. The ``rtl`` check is a tool limit (memory and the second reader's parser) and stands as a ``tool:`` row; the flow's own equivalence check of the routed netlist passes.

Whole sign-off of the top
-------------------------

Run beside the partition's with ``-j 4``. It passed lock, size and design and then stopped, while the partition's ``rtl`` reader took 33 GB of the 47 GB and was killed. It was not repeated in this session, so every top check from structure on is not judged; ``signoff/pending`` says so row by row.

Own checks and flat timing
--------------------------

From ``runs/reports/R26-own-checks.txt``: equivalence of both routed netlists, floorplan check, layout check, partition clocks, scan shift and four-state reset pass. The top's clock check fails: the link registers are clocked 37 to 52 ps after the partitions' port registers on average, up to 70.3 ps at worst, against 30 ps. Flat timing fails (``runs/reports/R26-flat-timing.txt``): func SS -70.6 ps at ``csi_valid`` and ``chest_ready``, whose budget the flat script takes from a mean arrival that includes the partitions' registers, and -1.5 ps at ``u_link3``; func FF hold -1.0 ps at three ``u_chest_ingress.hold_data`` inputs. Shift mode meets at SS and FF.
