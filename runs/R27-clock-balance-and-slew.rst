R27: partition grid and clock slew, partition clocks balanced at the top, the top's first whole sign-off
=========================================================================================================

Commit ``dc8ea99`` (RTL of the freeze, ``2e0e67e``), both levels from a clean build folder, 8 threads.

Partition
---------

The sign-off run on R26 put the worst static drop at the register file (1.72% on VDD against 1%). The file is 8.4 um wide, so the block's M5 straps at a 5.4 um pitch crossed it once or twice, and its 18 M4 supply pins reached the grid through a few dozen vias. A macro grid now lays M5 straps at a 1.08 um pitch over it. The same run found 76 ps of clock slew at the typical corner on 208 register clock pins of the Lanczos register file, against 60 ps, because the tree builder fills a leaf cluster up to 64 registers. The tree is now built with a slew limit of 75 ps at the slow corner (``CTS_SINK_SLEW``).

.. list-table::
   :header-rows: 1

   * - Partition, routed
     - R26
     - R27
   * - Setup slack (flow)
     - +4.7 ps
     - +23.5 ps
   * - Hold slack (flow)
     - +12.9 ps
     - +14.4 ps
   * - Cells, SLVT share
     - 162,581, 7.0%
     - 161,639, 7.5%
   * - Port register clock arrival, slow (mean, skew)
     - 278.8 ps, 22.1 ps
     - 292.6 ps, 16.2 ps
   * - Router DRC violations
     - 0
     - 0

The sign-off's clocks check on R27 (run with ``--only parasitics,clocks``) still finds 73.3 ps of clock slew at the typical corner on 184 pins, worst at ``u_store.word[5]``. The cause is the same as at the top (below): the eight SRAMs' clock pins hang on register leaves and slow them to 153 ps at the slow corner. The drop was not judged again.

Top clock tree
--------------

In R26 the top's link registers were clocked 37 to 52 ps after the partitions' port registers on average (70.3 ps at worst, against 30 ps), because the tree builder places a partition's registers by its view's clock tree paths, which span every register and memory of the partition. The partition's views now carry the mean clock arrival at its port registers for each corner, and after the tree the top delays each partition's clock pin by buffers until its link registers arrive with those port registers (two or three buffers each). A first trial with only the new partition views, before this step, routed the top at -60.0 ps of setup and -9.8 ps of hold, at ``u_link2.chan_data`` and at ``u_chest_ingress.hold_data``. With the step the top routed at -0.1 ps of setup and +9.1 ps of hold.

The top's first whole sign-off run (below) then found 99 ps of clock slew at the typical corner on 13 register clock pins beside the grid banks. Their clock pins had been hung on the nearest register leaf, 35 to 47 um away, which slowed that leaf to 214 ps at the slow corner. Each such memory now gets a twin of the leaf's buffer on the same parent net, placed at its pin. The worst register clock slew at the slow corner fell to 47.4 ps.

.. code-block:: text

   clock: slow link u_partition0 against the partition's port registers at 592.3 ps: -14.1 ps on average, 16.6 ps at worst
   clock: slow link u_partition1 against the partition's port registers at 591.7 ps: -13.4 ps on average, 17.4 ps at worst
   clock: slow link u_partition2 against the partition's port registers at 603.1 ps: -24.3 ps on average, 26.4 ps at worst
   clock: slow link u_partition3 against the partition's port registers at 600.0 ps: -18.3 ps on average, 23.4 ps at worst
   clock: fast link u_partition1 against the partition's port registers at 357.4 ps: -12.0 ps on average, 15.2 ps at worst

Port buffers and test_mode
--------------------------

The same run found three ports that meet logic without a buffer (``core_rst_n``, ``ref_rst_n``, ``pll_lock``), and 325 ps of slew at a reset mux input against 320 ps. Port buffering passes by a port whose net holds a kept synchronizer cell, so a placement hook now buffers every port that is left without one (21 ports, the scan ports that stitching connects later among them). The slew was on the inverted ``test_mode``, which the flow's constraints hold at 0, so repair never saw a transition on it. Repair at placement and in the routed ECO now runs with ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - Top, routed
     - R26
     - R27
   * - Setup slack (flow)
     - -8.2 ps
     - +6.0 ps
   * - Hold slack (flow)
     - +13.8 ps
     - +3.4 ps
   * - Cells, SLVT share
     - 48,940, 3.7%
     - 46,117, 3.8%
   * - Link registers against the partitions' port registers, worst
     - 70.3 ps
     - 26.4 ps
   * - Router DRC violations
     - 0
     - 0

The top's cell count fell by 2,800 because the grid banks, clocked with the registers, need fewer hold buffers (-55.7 ps of hold before repair after the tree, against -185.3 ps).

First whole sign-off of the top
-------------------------------

``signoff run signoff/fils_csi.toml -j 4`` ran on the top of commit ``37036eb`` (partition balancing, before the memory buffers and the port buffers). Its lines are in ``runs/reports/R27-fils_csi-signoff-stopped.txt``. Every check but ``drc`` gave a verdict. Slack, equivalence, rtl, lvs, power, ir, coverage, bench, gatesim, routing and the rest passed, and failed only on ``signoff/pending`` rows that were still listed. It found the clock slew, port buffers and slew above, 417 unlisted crossings from ``core_rst_n`` into the link and beam station registers, and a mutants check whose RTL reader had not finished after 15 minutes. The crossings come from the partitions' views, which carry arcs from ``rst_n`` to the output handshakes, so the asynchronously asserted reset reaches those registers within a cycle. They are now listed with that reason. The run was stopped in ``drc`` at 247 of 609 windows after 100 minutes, because the design had changed under it.

Mutants of the partition
------------------------

The mutants check again caught 25 of 30 (83.3%, at least 85%). The five survivors were worked through against the RTL and the model. Three cannot change an output: ``two_layers`` inverted while ``advance`` is low flips back before the only cycles that read it (at 3 lanes an issue takes three cycles), ``stream_count`` stuck at 1 adds reads at counts 41 to 43 that nothing uses, and the register file's inverted write clock moves a write by half a cycle, which no read meets in a zero-delay simulation. The two ``scalar_multiplier`` code-bit mutants move one product by 2^14 or 2^8, which changes a rounded coefficient about once in 2^15 and 2^18 inner products, and a search of 52,000 model channels found no case in which that change reaches an output. The bench was left unchanged. Note that the first survivor would be visible at 4 to 7 lanes, which the bench cannot select.

Whole sign-off of the top
-------------------------

``signoff run signoff/fils_csi.toml -j 4 --record`` on the top of ``dc8ea99`` took 150 minutes and ended ``SIGNOFF FAIL``. Every one of its 24 failed checks failed only on a ``signoff/pending`` row that the run read at its start and that is now gone (``remove the row``), drc included. ``mutants`` ended in an error and ``levels`` stays open, because the partition is not signed off. The run wrote the top's figures to ``runs/signoff.csv``. Its lines are in ``runs/reports/R27-fils_csi-signoff.txt``. The worst slacks, from its timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold FF
   * - func
     - +12.3 ps
     - +8.4 ps
     - +2.0 ps
   * - shift
     - +3,428.9 ps
     - +6.5 ps
     - +1.8 ps

The static drop is 1.19% on VDD and 1.88% on VSS against 2%, and 0.03% on VDDPLL. Power is 52.1 mW, with the partitions counted by their Liberty views only. The bench runs took 467 s. The mutants check stopped again in its RTL reader after 15 minutes. Its ``drc`` check was also run on its own (``--only drc -j 8``, 65 minutes), to have it sooner, and passed there too: the deck ran on 609 of the die's 3,042 windows, and its 361,814 markers lie in 16 rules that stock blocks break too, which the check does not judge.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3895 s
           fail pending/*: nothing fails under the pending row fils_csi:drc: remove the row
           note: the deck ran on 609 of the die's 3042 windows; --seed draws others
           note: 361814 markers lie in 16 rules that stock blocks break too, and are not judged

Flat timing and own checks
--------------------------

Flat timing (``runs/reports/R27-flat-timing.txt``) now meets setup in both modes (+12.2 ps func SS, against -70.6 ps in R26) and hold in the shift mode. Func hold misses by 6.2 ps at ``clk_out_north`` and 1.2 ps at ``clk_out_east`` at FF, 4.0 ps at ``clk_out_north`` at SS, and 0.6 ps at ``u_lane[0].u_mac.s2_real[48]`` inside each partition at FF. The forwarded clocks were delayed to 15 ps of hold against the top's own registers, and the flat script's reference mean also holds the partitions' registers. The own checks pass on a clean clone (``runs/reports/R27-own-checks.txt``).

Not run or not judged
---------------------

- The partition's whole sign-off was not repeated on R27, because the machine could not hold it beside the top's run. Its drop, mutants, rtl check and record stand as judged on R26, The rtl check (a ``tool:`` row) was tried again alone, with nothing else on the machine: its first reader was killed by the kernel at 47.7 GB, and its second still stops at ``mac_lane`` line 89.
- CI was rehearsed on a clean clone of ``dc4d574`` in 25 minutes 49 seconds: 28 steps passed and ``benches_simulator`` failed, because the clone's environment named no ``FLOW_HOME`` and the bench file lists took their cell models from it. The runner now defaults it. A second rehearsal, on a clean clone of ``3ba6bd0``, took 19 minutes 41 seconds and ended ``29 passed, 0 failed``.
