R36: release 1.0, one make signoff with the release bars
========================================================

Commit ``0658df0``, whose code is that of ``7a92494`` (repair kept off the top's buffered input port nets). One ``make signoff SIGNOFF_RELEASE=1 NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of that commit, from 14:50 to 18:50 UTC on 2026-12-24. The clone's build folder held the stages of earlier runs, and the flow reran every stage whose inputs' content had changed: the partition from placement (``flow/scripts/place_finish.tcl`` is an input of both levels) and the top from placement. The partition's routed layout came out the same to the byte as in R35, so its release run judges the layout that R35's record and release run judged.

The make signoff run
--------------------

Excerpt: ``runs/reports/R36-make-signoff.txt``.

.. code-block:: text

   PASS  flow  759 s
   PASS  views  186 s
   PASS  equiv_csi_partition  44 s
   PASS  equiv_fils_csi  15 s
   PASS  signoff_csi_partition  4020 s
   PASS  signoff_fils_csi  6438 s
   PASS  floorplan_check  12 s
   PASS  layout_check  27 s
   PASS  scan_shift  41 s
   PASS  reset_xcheck  5 s
   PASS  clocks_csi_partition  19 s
   PASS  clocks_fils_csi  12 s
   PASS  flat_timing  2737 s
   PASS  partition_budgets  89 s
   signoff: 0 of 14 steps failed

Flow figures (the flow's own timing on wires extracted from the routed layout):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Cells
     - SLVT
     - Router DRC
   * - ``csi_partition``
     - +0.1 ps
     - +5.2 ps
     - 157,602
     - 7.6%
     - 0
   * - ``fils_csi``
     - +12.1 ps
     - +17.1 ps
     - 45,604
     - 5.4%
     - 0

The release runs
----------------

Both level runs ran with ``--release``, under which an open item fails and the recorded figures must hold within 2% (a slack within 2% of the period) of ``runs/signoff.csv``.

- ``SIGNOFF PASS csi_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (67 minutes; excerpt ``runs/reports/R36-csi_partition-release.txt``). Setup +26.6 ps, hold +5.6 ps, 135.47 mW, drop 0.76% on VDD and 0.73% on VSS, mutants 27 of 30 and 20 of 20, clock slew 29.7 ps at TT, port registers within 17.7 ps at SS, record 17 of 17. The bench took 3.9 s.
- ``SIGNOFF PASS fils_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` (1 hour 47 minutes; excerpt ``runs/reports/R36-fils_csi-release.txt``). Setup +21.9 ps (SS, ``u_report_buffer.read_slot[0]`` to the report SRAM's address), hold +16.7 ps (FF, ``core_rst_n_logic`` to a link register's scan input), electrical 13 of 13 with ``core_rst_n`` now buffered alone, 594.2 mW with each partition counted at the 135.5 mW of its own run, drop 1.32% on VDD, 1.44% on VSS and 0.03% on VDDPLL, mutants 28 of 30 and 17 of 20, drc on 609 of the die's 3,042 windows, levels passing on the partition's run above, record 19 of 19.

The mutants that survived are the ones that R35's release runs left, each with its reason in the Fils-CSI verification plan, section Mutants that no bench can catch.

The top's bench check notes that its runs took 44 s in all, over the 40 s past which the command's gate-level and mutant checks slow down. In the CI rehearsal of the same code, beside this run's flat timing, they took 38.8 s, and 28.2 s alone in R34's rehearsal. The check passed, and the note is listed as a weakness in the README.

Clocks
------

From the make signoff steps ``clocks_csi_partition`` and ``clocks_fils_csi`` (excerpt ``runs/reports/R36-clocks.txt``):

- The partition's port registers within 25.3 ps at SS and 13.7 ps at FF (as R35).
- The top's link registers within 9.7 ps of the partitions' port registers at SS and 20.7 ps at FF at worst, and the link registers of one partition within 14.0 ps of each other at SS.
- ``clk_out_north`` leaves 7.8 ps and ``clk_out_east`` 14.3 ps after the mean of their interfaces' port registers at SS, and 0.5 and 4.5 ps at FF.

Flat timing and budgets
-----------------------

Flat timing (``scripts/flat_timing.sh``, both netlists with each level's sign-off parasitics of this run, 46 minutes): func setup +21.9 ps at SS and hold +5.6 ps at FF, shift met at both corners (setup +3,490.7 ps, hold +6.1 ps at FF), no negative slack in any of the four runs. The forwarded clocks leave 8.1 and 14.8 ps after their interfaces' port registers at SS (``clk_out_north``, ``clk_out_east``), and 0.7 and 4.7 ps at FF. The worst hold path across a partition boundary is ``u_beam_broadcast.u_beam_station2.beam_data[375]`` into ``u_partition2`` at +46.0 ps (FF). Excerpt: ``runs/reports/R36-flat-timing.txt``.

The partition budget table (``scripts/partition_budgets.sh``, 89 s): 136 rows, none failing, worst slack +20.7 ps (``beam_index[5]`` of ``u_partition2``, func hold at FF). The path from ``power_valid`` to the link registers takes at most 138.7 ps (``u_partition0``) of the 250 ps that the partition was closed to. Excerpt: ``runs/reports/R36-partition-budgets.txt``.

The views step wrote and read back the views of both levels (``runs/reports/R36-views.txt``): the top's GDS merge read every cell with the four partitions' layouts, and the top's timing, read back with the partition's Liberty and parasitics, met at every corner (func setup +14.5 ps at slow, hold +16.1 ps at fast).

CI rehearsal
------------

A rehearsal of ``.ci/run`` on a clean clone of ``8143cbd`` (the code of ``0658df0``), with an empty ``HOME`` and no environment but ``PATH``, ran beside this run's flat timing from 18:08 to 18:35 UTC and ended ``31 passed, 0 failed``.

PLL checks
----------

On the final top, the layout check (``scripts/check_layout.py``, make signoff step ``layout_check``, 17 passed, 0 failed) found no cell within 8 um of the PLL, no wire or via on M1 to M7 over the PLL and its ring but ``VDDPLL`` and ``VSS`` (the PLL's 13 signal nets leave through the M5 corridor), ``VDDPLL`` a net of the PLL's own pins alone, its 30 shapes touching no other net, and no ``VDD`` shape over the PLL or its ring. The top's release run fed ``VDDPLL`` from its two bumps on M9 and read 0.03% of drop at ``u_pll``, against 2%.

Open after R36
--------------

No sign-off check is open. ``signoff/pending`` keeps one project item, ``fils_csi_bench_seconds``: the top bench's 44.0 s under the release run's load against the project's 40 s.
