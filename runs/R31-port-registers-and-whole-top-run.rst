R31: partition port registers balanced, both levels' whole sign-off runs
========================================================================

Commit ``a4aef05`` (RTL ``27f1785``, unchanged since R30). The partition was rebuilt from its clock tree stage and the top from its floorplan on 8 threads, each stage restarted where its inputs' content had changed. The whole sign-off of both levels ran in one ``make signoff`` (``SIGNOFF_RECORD=1``, ``-j 4``), the partition first and nothing heavy beside it; the own checks of the routed levels ran beside the top's run, after its timing checks.

The ``make signoff`` run (14:06 to 18:42 UTC) ended with 3 of its 15 steps failing: the top's sign-off (``SIGNOFF OPEN``, ``ir``), the budget table and the own drop check, each below and each listed in ``signoff/pending``. Excerpt: ``runs/reports/R31-make-signoff.txt``. Its flat timing, budget and drop steps repeated the figures that the same checks, run by hand beside the top's sign-off run, had given, and the figures below are from both.

Views
-----

``make views`` stopped on R30 at the top's slow Liberty: the top's constraints source ``constraints/clock_reference.tcl`` beside them, which the views' copies lacked (review F15). ``flow/views.mk`` now copies every Tcl file of ``constraints/`` into its work folder and into the hand-off. Both levels' views then wrote and read back on the R30 databases (``runs/reports/R30-views.txt``), and again on R31 in the ``make signoff`` run (2 min 7 s).

Partition port registers
------------------------

- Cause: on R30 the partition's 1,864 port registers spread over 33.2 ps at SS against the plan's 30 ps. A probe of the routed database put 1,863 of them within 19.7 ps; the one outlier, ``u_store.gen_path[0].sum_valid`` (a port register through ``rst_n``), sat on a leaf that the tree had left late, 15 ps above the port registers' mean already at the tree stage and 27.5 ps above it routed. The tree builder's skew bound holds the whole tree (41 ps at SS over all registers), not the port registers apart (review F14).
- Fix: after the tree, each port register more than 8 ps from the port registers' mean moves to a leaf within 30 um whose registers arrive within 4 ps of that mean and which drives fewer than 48 pins (``cts_finish.tcl``, ``PORT_REGISTER_*`` in the partition's configuration). 26 registers moved, and the spread at the tree's estimate fell from 17.6 to 10.7 ps.
- Before and after: the own clock report reads 21.4 ps at SS, 21.2 ps at TT and 21.0 ps at FF (R30: 33.2, -, 27.2 ps), and passes. The ``clocks_csi_partition`` row goes.

.. list-table::
   :header-rows: 1

   * - Partition, routed
     - R30
     - R31
   * - Setup, hold (flow)
     - +1.0, +3.9 ps
     - +12.4, +2.6 ps
   * - Setup, hold (sign-off)
     - +8.6, +4.7 ps
     - +19.5, +7.1 ps
   * - Cells, SLVT
     - 159,542, 6.5%
     - 159,914, 7.2%
   * - Port registers' spread (SS, FF)
     - 33.2, 27.2 ps
     - 21.4, 21.0 ps

Partition sign-off
------------------

The whole run (``-j 4 --record``, 1 h 4 min 30 s) ends ``SIGNOFF PASS csi_partition: 28 passed``. Excerpt: ``runs/reports/R31-csi_partition-signoff.txt``. Setup +19.5 ps, hold +7.1 ps (FF), 134.95 mW, static drop 0.75% on VDD and 0.72% on VSS (limit 1%), 136,767 synthesized cells. The rtl check passes with 1,136 of 91,325 compare points resting on 20,000 random cycles. The mutants check caught 26 of 30 (86.7%) and 20 of 20 in control logic, with the same four survivors as R30 (``two_layers`` inverted, ``u_second.carry_low`` stuck at 0, the register file's write clock inverted, ``stream_count`` stuck at 1); no bench was changed for them.

Top
---

.. list-table::
   :header-rows: 1

   * - Top, routed
     - R30
     - R31
   * - Setup, hold (flow, die inputs 45 ps tighter)
     - 0.0, +16.8 ps
     - +11.0, +16.1 ps
   * - Cells, SLVT
     - 45,724, 3.6%
     - 45,988, 3.8%
   * - Link registers against the partitions' port registers, worst (SS, FF)
     - 9.0, 9.1 ps
     - 14.7, 10.7 ps
   * - Link register spread, worst (SS)
     - 17.5 ps
     - 13.3 ps (``u_partition0``)
   * - Forwarded clocks against their interfaces (SS; FF)
     - +15.0, +20.7; +5.2, +7.6 ps
     - +12.5, +16.6; +3.4, +6.0 ps

The own clock reports of both levels pass (``runs/reports/R31-clocks.txt``), as do the floorplan and layout checks, the scan shift and the reset check.

Top mutants
-----------

Both sign-off readers now take the partition in minutes (R30), so the top's mutants check ran. Alone (``--only mutants -j 6``) it took 12 minutes: the benches caught 26 of 30 mutants over all modules (bar 26) and 16 of 20 in control logic (bar 14), and the check passes. The ``fils_csi:mutants`` and ``mutants_fils_csi`` rows go, and CI runs the check after the partition's. The command did not try the survivors for differences that no output uses, since the design is too large for that analysis. Each survivor, as read from the RTL:

- ``u_engine_control.state``, the value after ``state <= STATE_PROJECT`` with bit 1 stuck at 1: that branch is taken only in ``STATE_IDLE`` (2), and both values it chooses between, 2 and ``STATE_PROJECT`` (3), have bit 1 set, so no input sequence changes an output.
- ``u_report_buffer.u_sram`` address bit 7 inverted at the macro's pin: every write and read is moved alike, so the stored report is read back unchanged (the command's "set aside" class for a RAM, which it did not reach on this design).
- ``u_partition1.u_lanczos.ring_im[198]`` stuck at 0 and the carry of the second ``scalar_multiplier`` (bit 7 of ``first ^ second``): data bits of the eigensolver whose effect reaches a rounded coefficient rarely with random channels; the partition bench's ``rounding`` run catches such code bits in the first multiplier only.
- ``u_projection.done`` with the ``project_start`` match stuck at 0: only a projection of zero groups reaches that branch's ``done``, which the top never issues.
- ``u_tridiagonal.u_float`` with its reset lost: the float unit's registers start from zero in Verilator and no run resets the partition in the middle of a solve.
- ``coef_spare_valid`` stuck at 1 in the spare word's load: the spare word is overwritten only when the coefficient output is stalled while the solver offers two words, which the top's runs do not do.
- ``u_projection.selected_count`` bit 0 stuck at 0 at ``solve_start``: the count is already even whenever a solve starts in the top's runs.

The last five are test gaps in the top bench; the bars pass without them, and no bench was changed in this run.

Top sign-off
------------

The whole run (``-j 4 --record``, 2 h 41 min, most of it the drc check on 609 of the die's 3,042 windows), with the partition's R31 verdict and recorded power, ends ``SIGNOFF OPEN fils_csi (not signed off): 28 passed; open: ir``. Excerpt: ``runs/reports/R31-fils_csi-signoff.txt``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 9643 s
   PASS  levels       1 of 1 items passed
   OPEN  ir           1 of 3 items passed
   SIGNOFF OPEN fils_csi (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +17.5 ps, hold +17.8 ps (FF), 592.6 mW for the die. Every check passes but ``ir``, which is open on its ``tool:`` row: 5.75% on VDD and 6.37% on VSS at the partitions' centres, the one-node-a-pin model of review F13. The bench check's runs took 391 s (R30: 330 s, with fewer checks beside it), against the project's 40 s.

Flat timing
-----------

Each level's sign-off parasitics of R31, the functional mode in OpenSTA. Excerpt: ``runs/reports/R31-flat-timing.txt``.

.. code-block:: text

   Mode   Corner     Setup   Setup TNS  Fails      Hold    Hold TNS  Fails
   func   SS          17.5         0.0      0      39.3         0.0      0
   func   FF         230.4         0.0      0       7.4         0.0      0
   shift  SS        3405.5         0.0      0      39.2         0.0      0
   shift  FF        3644.6         0.0      0       8.0         0.0      0

The forwarded clocks lie +13.1 and +17.4 ps (SS) and +3.7 and +6.4 ps (FF) from their interfaces. The functional runs took 18 and 19 minutes each here, beside the top's sign-off run, and 16 minutes at SS in the ``make signoff`` run after it, with nothing beside it.

Budgets
-------

``make budgets`` on R31: 136 rows, one failing. The top's path from ``u_partition3/power_valid`` to ``u_link3``'s result registers takes 303.5 ps of the cycle at SS against the partition's 250 ps output budget (R30: 225.8 ps). ``power_valid`` enables about 100 registers through two buffers of 49 and 48 loads (104 ps of slew). The top's flow times the path through the partition's own arcs, where it had 115 ps of slack, so it did not repair it; flat timing meets. The top's flow does not hold its link paths to the partition's budgets, and a layout that meets them on one run can miss them on the next. Listed as ``partition_budgets``; the next step is to constrain the top's flow at the partition pins to the budgets. Excerpt: ``runs/reports/R31-partition-budgets.txt``.

Top drop (own check)
--------------------

With the power of R31's top sign-off run and each partition at 134.95 mW: 1.20% on VDD and 1.29% on VSS on the top's grid, both at the clock buffers and macro of grid bank 2 at the north edge. The bound at the partitions, the grid's worst anywhere plus the partition's own drop, is 1.96% on VDD (met) and 2.01% on VSS, which misses by 0.01% (R30b: 1.99%, with the partition's own 0.71%). At the partition nodes that the solver reports the sum is 1.14%. Listed as ``top_drop``. Excerpt: ``runs/reports/R31-fils_csi-drop.txt``.

CI
--

A rehearsal on a clean clone of ``a4aef05``, with an empty ``HOME`` and no environment but ``PATH``, ran beside the end of the top's sign-off run (its drc check): 21 minutes 9 seconds, ``30 passed, 0 failed``, no step resting on ``signoff/pending``. The partition's mutants took 402 s there and the top's 866 s, one after the other.
