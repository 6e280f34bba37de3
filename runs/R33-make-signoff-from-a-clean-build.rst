R33: one make signoff from a clean build folder
================================================

Commit ``a7bf7d6`` (RTL ``27f1785``, the code of R32). The build folder was empty, so ``make signoff`` (``SIGNOFF_RECORD=1 NUM_CORES=8 SIGNOFF_CORES=4``) rebuilt both levels from synthesis to GDS, wrote and read back the hand-off views, proved both routed netlists equal to the RTL, ran the whole sign-off of the partition and then of the top, one at a time, and then the own checks, the flat timing and the budget table. It ran from 00:36 to 05:40 UTC. Excerpt of its summary: ``runs/reports/R33-make-signoff.txt``.

All 14 steps passed (``signoff: 0 of 14 steps failed``), about 5 hours in all, so both levels are signed off by one ``make signoff`` with the own checks passing.

.. code-block:: text

   PASS  flow  631 s
   PASS  views  171 s
   PASS  signoff_csi_partition  4792 s
   PASS  signoff_fils_csi  10242 s
   PASS  flat_timing  2151 s
   PASS  partition_budgets  95 s
   signoff: 0 of 14 steps failed

Rebuild
-------

The flow took 631 s for both levels on 8 threads and gave the layouts of R31 and R32 again. The partition's routed DEF has the same hash as R31's (``fd0b0406``), and the top's flow figures are R32's to the cell.

.. list-table::
   :header-rows: 1

   * - Routed, flow timing
     - Partition (R31)
     - Partition (R33)
     - Top (R32)
     - Top (R33)
   * - Setup, hold
     - +12.4, +2.6 ps
     - +12.4, +2.6 ps
     - +9.1, +16.5 ps
     - +9.1, +16.5 ps
   * - Cells, SLVT
     - 159,914, 7.2%
     - 159,914, 7.2%
     - 46,025, 3.9%
     - 46,025, 3.9%
   * - Router DRC violations
     - 0
     - 0
     - 0
     - 0

``make views`` wrote and read back both levels' views in 171 s (``runs/reports/R33-views.txt``), and both routed netlists proved equal to the RTL (41 s and 15 s).

Partition sign-off
------------------

The whole run (``-j 4 --record``, 1 h 20 min, with bench work of other runs beside it) ends ``SIGNOFF PASS csi_partition: 28 passed``. Every recorded figure equals R31's, so ``--record`` left ``runs/signoff.csv`` unchanged: setup +19.5 ps, hold +7.1 ps, 134.95 mW, 136,767 synthesized cells, static drop within 1%. Excerpt: ``runs/reports/R33-csi_partition-signoff.txt``.

The mutants check caught 26 of 30 and 20 of 20 in control logic, with R31's four survivors. The bench check's runs took 52 s together, against the project's 40 s (R31: 41 s). ``signoff/pending`` did not list the partition's bench time, which has missed 40 s in every whole run since R30 (60 s, 50 s in the release run, 41 s, 52 s). That is a listed miss of this commit, which the RTL change after this run removes (R34).

Top sign-off
------------

The whole run (``-j 4 --record``, 2 h 51 min, most of it the drc check on 609 of the die's 3,042 windows) ends ``SIGNOFF PASS fils_csi: 29 passed``, with the partition's verdict of this run. Its 17 recorded figures equal R32's, so ``runs/signoff.csv`` is unchanged. Excerpt: ``runs/reports/R33-fils_csi-signoff.txt``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 5307 s
   PASS  drc          3 of 3 items passed, 10236 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS fils_csi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.7 ps, hold +17.4 ps (FF), 592.6 mW for the die, static drop 1.20% on ``VDD``, 1.29% on ``VSS`` and 0.03% on ``VDDPLL``. The mutants check caught 26 of 30 and 16 of 20 in control logic, with R32's eight survivors. The bench check's runs took 382 s against the project's 40 s (``fils_csi_bench_seconds``).

Own checks, flat timing and budgets
-----------------------------------

The floorplan check, the layout check (with the ``VDDPLL`` separation and the PLL keep-out), the scan shift through all 40 chains and the reset check pass. The own clock reports of both levels pass with R31's and R32's figures: partition port registers within 21.4 ps (SS) and 21.0 ps (FF), link registers within 14.9 ps (SS) and 11.1 ps (FF) of the partitions' port registers, ``clk_out_north`` and ``clk_out_east`` +12.8 and +16.9 ps (SS), +3.6 and +6.3 ps (FF) from their interfaces (``runs/reports/R33-clocks.txt``).

Flat timing, with each level's sign-off parasitics of this run, meets in both modes (``runs/reports/R33-flat-timing.txt``):

.. code-block:: text

   Mode   Corner     Setup   Setup TNS  Fails      Hold    Hold TNS  Fails
   func   SS          15.7         0.0      0      34.1         0.0      0
   func   FF         231.6         0.0      0       7.4         0.0      0
   shift  SS        3450.8         0.0      0      33.3         0.0      0
   shift  FF        3671.1         0.0      0       8.0         0.0      0

The budget table has 136 rows and none failing, worst +27.7 ps (``chan_data[66]`` of ``u_partition0``, hold at FF). ``power_valid`` of ``u_partition3`` takes 191.5 ps against 250 ps (``runs/reports/R33-partition-budgets.txt``).

CI
--

A rehearsal on a clean clone of ``a7bf7d6`` with an empty ``HOME`` started beside the flow step. It was stopped after 29 steps, all passed, when the partition's sign-off run began, because its mutants checks would have run beside it. The landing's own rehearsal is recorded in R34.

Not run
-------

``signoff run --release`` was run on neither level, because the ``make signoff`` run took the session. The RTL changed after this run (R34), so the next ``make signoff`` and the release runs are made on that code, and the release commit is not yet named.
