R32: partition budgets held by the top's flow, partition supply pins in pieces
============================================================================

Commit ``2f1f529`` (RTL ``27f1785``, unchanged since R30). The partition's layout is R31's: its route stage ran again on 8 threads, because a script that both levels share changed, and gave the same DEF (``fd0b0406``). Its GDS differed only in the time stamps of the GDS records, so R31's GDS (``5a0b6122``), which its whole sign-off run had judged, was put back. The partition's abstract was written again from that database. The top was rebuilt from synthesis on 8 threads (3 minutes), then from routing for the repair change below, and its whole sign-off ran alone (``-j 4 --record``), with the partition's R31 verdict and recorded power. The own checks ran beside it, after its timing checks.

Partition budgets in the top's flow
-----------------------------------

- Cause: the top's flow timed its link paths through the partitions' timing views, whose port registers launch early in the cycle, so it saw 115 ps of slack on the path from ``u_partition3/power_valid`` to ``u_link3``'s result registers, which took 303.5 ps of the cycle against the partition's 250 ps output budget (R31, review F16). Nothing in the flow held a top path to the budget that the partition was closed to.
- Fix: once the tree is built, the top's flow constraints give each partition output arc the latest arrival that its budget leaves it (port register latency plus the period, less the setup uncertainty and the budget, divided by the late derate) and each input check the earliest required time of its budget, both at the slow scene (``flow/scripts/partition_budget_arcs.tcl``, 3,188 arcs a run; ``scan_en`` and ``test_mode`` keep their own arcs, since sign-off holds them). Hold keeps the views' arcs. The hand-off timing views, written one corner a session, don't read these arcs.
- On R31's routed layout the arcs showed the miss at -85.0 ps (the flow also counts its derates on the clock paths, which the budget table leaves out), and the next partition pin, ``rst_n`` of ``u_partition0``, at +40.9 ps. The tree step's repair started from -107.5 ps and ended at +3.1 ps.

A second fault came with the new repairs: the routed-layout hold repair put two weak delay cells (``HB1xp67``) ahead of inputs of ``u_beam_grid.u_bank1.u_macro``, one of which drove 16 fF at 0.38 ns of slew at SS against 0.32 ns, and the sign-off electrical check failed on both modes (review F17). The top's routed-layout repair now runs the slew and load repair once more after hold and setup (``ECO_REPAIR_AFTER_HOLD = 1``, top only). It buffered two nets, and the electrical check passes.

.. list-table::
   :header-rows: 1

   * - Top, routed
     - R31
     - R32
   * - Setup, hold (flow)
     - +11.0, +16.1 ps
     - +9.1, +16.5 ps (the flow's setup now includes the budget arcs)
   * - Cells, SLVT
     - 45,988, 3.8%
     - 46,025, 3.9%
   * - ``power_valid`` of ``u_partition3`` (func SS, budget 250 ps)
     - 303.5 ps (-53.5 ps)
     - 191.5 ps (+58.5 ps)
   * - Budget table
     - 136 rows, 1 failing
     - 136 rows, none failing, worst +27.7 ps (``chan_data[66]`` of ``u_partition0``, func FF hold)
   * - Link registers against the partitions' port registers, worst (SS, FF)
     - 14.7, 10.7 ps
     - 14.9, 11.1 ps
   * - Forwarded clocks against their interfaces (SS; FF)
     - +12.5, +16.6; +3.4, +6.0 ps
     - +12.8, +16.9; +3.6, +6.3 ps

Excerpts: ``runs/reports/R32-partition-budgets.txt`` and ``runs/reports/R32-clocks.txt``.

Partition supply pins in pieces
-------------------------------

- Cause: the sign-off drop check at the top feeds each pin shape of a hardened block at its middle. The partition's abstract gave each of its 31 ``VDD`` and 31 ``VSS`` M6 straps as one shape across its width, so each partition's 192.5 mA entered the top's grid at 31 nodes in one column, and the check read 5.75% on ``VDD`` and 6.37% on ``VSS`` against 2% (R31, review F13), while the partition's cells draw that current along the straps.
- Fix: the partition's view step writes each supply strap as pieces, each reaching halfway to the next of the partition's own M5 straps of its net, where the partition's own current rises to the pin (``flow/scripts/partition_views.tcl``). That gives 1,891 pieces on each net, 3.0 to 6.3 um long. Every pin keeps its outline, and no piece ends under one of the top's M7 straps of its net (1.86 um from the nearest strap edge), so each of the top's via arrays to a partition lands on one piece. The timing views are unchanged, byte for byte.
- The top was rebuilt on the new abstract. Its grid has the same straps and vias, and the floorplan and layout checks pass.

.. list-table::
   :header-rows: 1

   * - Top's sign-off ir check
     - R31 (whole straps)
     - R32 (pieces)
   * - ``VDD``
     - 5.75%
     - 1.20% at ``u_beam_grid.u_bank2.u_macro``
   * - ``VSS``
     - 6.37%
     - 1.29% at ``u_beam_grid.u_bank2.u_macro_clk_clock_buffer``
   * - ``VDDPLL``
     - 0.03%
     - 0.03%

The check now agrees with the own check that stood in for it (1.20% and 1.29% on R31's grid), and the ``fils_csi:ir`` row goes. The own check, ``make drop``, goes too, since it repeated the sign-off check. Its bound at the partitions added the partition's own drop to the top's worst and held the sum to the top's 2%, and missed by 0.01% on ``VSS`` (R31). The specification shares the 3% between the levels as 2% for the top's grid and 1% inside a partition, and each level's sign-off check holds its share: 1.29% at the top and 0.72% inside the partition on ``VSS``, 2.01% together against 3%. The ``top_drop`` row goes with the check.

Top sign-off
------------

The whole run (``-j 4 --record``, 2 h 54 min, nearly all of it the drc check, which the other checks ran beside) ends ``SIGNOFF PASS fils_csi: 29 passed``. Excerpt: ``runs/reports/R32-fils_csi-signoff.txt``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 10411 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS fils_csi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.7 ps, hold +17.4 ps (FF), 592.6 mW for the die. The mutants check caught 26 of 30 and 16 of 20 in control logic, with the same eight survivors as R31, and no bench was changed for them. The bench check's runs took 364 s, against the project's 40 s, which stays open (``fils_csi_bench_seconds``).

Own checks, flat timing and views
---------------------------------

Beside the sign-off run, after its timing checks: the floorplan check (53 passed), the layout check (17 passed, with the ``VDDPLL`` separation and the PLL keep-out), the top's own clock report, the scan shift through all 40 chains and the reset check pass. ``make views`` wrote and read back the hand-off views of both levels (``runs/reports/R32-views.txt``). Flat timing, with the partition's sign-off parasitics of R31 and the top's of R32, meets in both modes (``runs/reports/R32-flat-timing.txt``):

.. code-block:: text

   Mode   Corner     Setup   Setup TNS  Fails      Hold    Hold TNS  Fails
   func   SS          15.7         0.0      0      34.1         0.0      0
   func   FF         231.6         0.0      0       7.4         0.0      0
   shift  SS        3450.8         0.0      0      33.3         0.0      0
   shift  FF        3671.1         0.0      0       8.0         0.0      0

CI
--

A rehearsal on a clean clone of ``4f42949`` (R32's code; the commit after ``2f1f529`` changes only ``tools/README.rst``), with an empty ``HOME`` and no environment but ``PATH``, ran beside the top's drc check: 27 minutes 45 seconds, ``30 passed, 0 failed``, no step resting on ``signoff/pending``.

Not run
-------

No ``make signoff`` ran on this commit, so the partition's sign-off figures are those of R31 on the same layout, and the top's release run was not made. The survivors of both levels' mutants checks have no new tests.
