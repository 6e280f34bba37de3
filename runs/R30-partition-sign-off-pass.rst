R30: the partition signs off, budgets from the routed top
=========================================================

Commits ``7e8407a`` to ``7112265`` (RTL ``27f1785``), both levels rebuilt from synthesis on 8 threads (the top on 6), on a new machine with an empty ``build/``.

RTL for the sign-off readers
----------------------------

The partition's rtl check had never finished: its first RTL reader was killed at 47.7 GB on R27 and timed out at 15 minutes on R29, and its second reader stopped at ``mac_lane`` line 89. Read unit by unit, the eigensolver was the one that the first reader could not take (still in its process passes after 8.5 minutes alone); every other unit read in 1 to 6 s.

- Cause: loops over tables in ``always_comb`` and ``always_ff``, constant functions evaluated per element and wide dynamic selects, which the reader expands into one process per element before it simplifies them.
- Fix: the seven partition files that had them are written with generate loops, flat bit selects and functions that return by assignment. Each changed unit's old netlist is proved equal to its new RTL by the equivalence tool (exit 0). The unit benches (partition 8, eigensolver 5) and both level benches pass in both simulators. The top's concurrent assertions, all same-cycle implications, became clocked immediate assertions, and one ``inside`` set and two size casts were written out, so that the second reader parses every file of both levels.
- Before and after: the first reader read the whole partition in 39 s at 0.87 GB. The rtl check alone on the partition (nothing else running for its first 25 minutes) took 21 min 17 s at a peak of 4.8 GB. Its first run found 40 registers of the tridiagonal solver's program fetch (``current``, ``pc``) whose next states differ from the RTL's from some start states. The flow's equivalence check proves the routed netlist equal to the RTL at all 252 outputs and 1,256 macro inputs, so these registers are listed as retimed in the partition's configuration.

``LANES`` stays at 3: the rewrite was enough, so the second attempt that issue's plan held in reserve was not needed.

Budgets
-------

The budget table on R29 had shown the top's link paths reaching the partition pins up to 417 ps after the partition's port registers' clock, against the 150 ps input budget, and taking up to 251 ps of the cycle after the outputs, against 100 ps. The partition is now closed to budgets taken from the routed top: inputs 450 ps, data outputs 300 ps, scan in shift 1,600 ps (plan, Constraints; review F9). A first build with 300 ps on every output missed setup by 10.5 ps on ``beam_ready``: the seven handshake outputs pass the gate that forces them low in reset, so ``rst_n`` at 350 ps and the output budget share one cycle. These are closed at 250 ps.

The routed-layout repair then missed hold by 0.9 ps at ``coef_valid`` and ``beam_ready`` (FF): the rst_n feedthrough is short, and the repair spent 58 buffers and 60 resizes without moving it, and the rerouting after it cost 12 ps of setup elsewhere. The repair now puts a ``BUFx2_ASAP7_75t_R`` ahead of the port buffer of each output that misses hold first, and runs a second round when the first leaves a miss: setup +1.0 ps and hold +3.9 ps in the flow.

With these budgets the partition budget table passes: 136 rows, none failing, the worst +20.3 ps at ``power_valid`` of ``u_partition1`` (func SS setup). The ``status_`` outputs, which the top leaves open (plan, Top), are reported unused rather than failed. Excerpt: ``runs/reports/R30-partition-budgets.txt``.

Partition sign-off
------------------

The whole partition run (``-j 4 --record``, 1 h 15 min 39 s, 15.4 GB at its largest process, each process limited to 34 GB) ends ``SIGNOFF PASS csi_partition: 28 passed``. Excerpt: ``runs/reports/R30-csi_partition-signoff.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed, 4519 s
           note: not a full proof: 1421 of 91322 compare points rest on 20000 random cycles
   SIGNOFF PASS csi_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +8.6 ps, hold +4.7 ps, 134.7 mW, static drop 0.76% on VDD and 0.71% on VSS (limit 1%), 136,770 synthesized cells (the command's count; the flow's synthesis gives 137,722), 159,542 routed. The rtl check is not a full proof: 1,421 of its 91,322 compare points, in the eigensolver's arithmetic, rest on 20,000 random cycles. The mutants check caught 26 of 30. Its four survivors are those that the R27 record worked through (``two_layers`` inverted while ``advance`` is low, ``stream_count`` stuck at 1, the register file's write clock inverted), and ``carry_low`` of the second ``scalar_multiplier`` stuck at 0, a code bit like the two that the ``rounding`` run now catches in the first multiplier. No bench change was made for them in this run.

The own clock report finds the partition's 1,864 port registers spread over 33.2 ps at SS (27.2 ps at FF) against the plan's 30 ps, where R29 met it; the sign-off clocks check, against its own bound, passes. Listed as ``clocks_csi_partition``.

Top
---

The top was rebuilt on the new partition views. Its flow closes the ``core_clk`` die inputs 45 ps later than their budgets (flow constraints only), because flat timing counts the die's budgets from a mean arrival that the partitions' registers put 35 ps later than the top's own (R29).

.. list-table::
   :header-rows: 1

   * - Routed
     - R29
     - R30
   * - Setup, hold (flow)
     - +13.5, +17.9 ps
     - 0.0, +16.8 ps (the die inputs 45 ps tighter)
   * - Setup, hold (sign-off timing checks)
     - +8.2, +16.7 ps
     - +18.0, +16.4 ps
   * - Link registers against the partitions' port registers, worst (SS, FF)
     - 25.8 ps at SS
     - 9.0, 9.1 ps
   * - Link register spread, worst (SS)
     - 37.8 ps (``u_partition0``)
     - 17.5 ps (``u_partition0``)
   * - Forwarded clocks against their interfaces (SS, FF)
     - +20.9, +17.0 ps at SS
     - +15.0, +20.7 ps at SS; +5.2, +7.6 ps at FF
   * - Cells
     - 46,983
     - 45,724

The top's sign-off checks ``parasitics, slack, clocks, electrical, sdc, constrained, exceptions`` pass (``--only``, figures from that run). The top's own clock report passes at SS and FF, and so does the layout check: the widest cell-free channel is 8.02 um. The R29 channel of 34 um beside the PLL is gone with this placement, but no setting was changed for it, so a later placement could leave it again.

The top bench's runs take 330 s together in the sign-off bench check (R27: 467 s), against 40 s.

Flat timing
-----------

With the functional mode in OpenSTA and each level's sign-off parasitics (the partition's from its whole run, the top's from its timing checks). Excerpt: ``runs/reports/R30-flat-timing.txt``.

.. code-block:: text

   Mode   Corner     Setup   Setup TNS  Fails      Hold    Hold TNS  Fails
   func   SS          13.3         0.0      0      40.7         0.0      0
   func   FF         227.1         0.0      0       4.7         0.0      0
   shift  SS        3398.2         0.0      0      40.7         0.0      0
   shift  FF        3651.4         0.0      0       5.3         0.0      0

R29 missed func SS setup by 9.2 ps on 39 ``chest_`` input registers. The flow's 45 ps margin on the ``core_clk`` die inputs closes them (+13.3 ps at worst over the whole design). The forwarded clocks lie +15.5 and +21.6 ps (SS) and +5.5 and +8.0 ps (FF) from their interfaces.

Top drop
--------

The top's sign-off ``power`` and ``ir`` checks, with each partition at the 134.7 mW of its recorded run (591.3 mW for the die), read 5.74% on VDD and 6.36% on VSS against 2%, at the middle of ``u_partition0`` and ``u_partition1``. Excerpt: ``runs/reports/R30-fils_csi-power-ir.txt``.

- Cause: the check's current file shows that its solver puts each partition's whole current into one node at the middle of each of its supply pin shapes. All 192.5 mA of ``u_partition0`` enter at 31 nodes at x = 167.184 um, 3.6 to 10.3 mA each, and from there one M7 strap and the M8 and M9 straps near it carry them to the bumps. The partition's pins are full-width M6 straps, and its cells draw the current along the whole of them, which the top's M7 straps meet every 10.8 um.
- This is a limit of the command's model for a hardened block, not of the grid, so ``fils_csi:ir`` is listed as a ``tool:`` row, and an own check stands in.
- Own check (``scripts/top_drop.sh``, ``make drop``): the same solver in OpenROAD, on the routed top, with the same instance powers (the top's cells from the check's power run, the memories and the PLL with the limits' added loads, the partitions at their recorded power), the kit's resistances, and a run-time copy of the partition's abstract whose M6 supply straps are cut into 5.4 um pieces. Results: 1.20% on VDD (at a grid bank) and 1.89% on VSS (at the PLL) on the top's grid. With the straps left whole it gives 5.73% and 6.36%, the command's figures, and fails.
- The solver reports one node of each partition's pins, not its worst, so the own check bounds the partitions by the worst drop anywhere on the top's grid plus the partition's own drop: 1.96% on VDD (met) and 2.60% on VSS (missed). Listed as ``top_drop``. The VSS worst is at the PLL, whose 3 mW ground joins the die's only through the straps above its ring; more ground joins there, or a ground bump on the PLL's own straps, are the next changes.

R30b: ground bumps on the PLL's straps
--------------------------------------

Commit ``48c1055``. The own check's worst ground point was the PLL (1.89%), whose two ``VSS`` straps on M9 reached the die's ground only across the ring, through the joins to the first M8 ground strap north of it. Each of them now carries a 16 um bump over the PLL, as each ``VDDPLL`` strap does. The top was rebuilt from its floorplan on 8 threads (R30's top ran on 6): its netlist is identical to R30's, and its DEF differs only in the two new ``VSS`` pins, so R30's timing, flat timing, budget, clock and layout figures hold for it. The layout and floorplan checks pass again.

.. code-block:: text

   VDD  top's cells and macros: 1.20% at u_beam_grid.u_bank2.u_macro (389.4, 342.4 um), at most 2%: met
   VDD  partitions: at most 1.20% on the top's grid + the partition's own 0.76% = 1.96%, at most 2%: met
   VSS  top's cells and macros: 1.28% at _40948_ (399.1, 383.9 um), at most 2%: met
   VSS  partitions: at most 1.28% on the top's grid + the partition's own 0.71% = 1.99%, at most 2%: met

The own check passes, with 0.01% to spare on ``VSS`` at its bound, which adds the partition's worst drop to the grid's worst anywhere. The sign-off ir check on R30b (VSS now over its 289 bump pins) still reads 5.74% on VDD and 6.36% on VSS, at the partitions' centres, as its model of the partitions' load predicts.

Not run
-------

The top's whole sign-off was not run on R30 (its last whole run is R27), nor its mutants check. ``make views`` on R30 wrote and read back the partition's views, then stopped at the top's slow Liberty: the top's flow constraints source ``constraints/clock_reference.tcl`` beside them, and the views' work copy of the constraints lacks it. Listed as ``views``.

Release run
-----------

``signoff run signoff/csi_partition.toml -j 4 --release`` on R30 (1 h 14 min, 18.9 GB at its largest process) ends ``SIGNOFF PASS csi_partition: 29 passed``, with the record check comparing all 17 recorded figures. Excerpt: ``runs/reports/R30-csi_partition-release.txt``.
