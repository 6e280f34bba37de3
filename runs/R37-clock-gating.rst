R37: clock gating, the eigensolver's second pass and the lock gate's closing, in one layout
===========================================================================================

Both levels were laid out anew: the partition on the code of ``5300b42``, the top on that of ``ac828e6``. A clean clone of ``ac828e6`` (the second CI rehearsal below) rebuilt both routed layouts byte for byte. Three changes went in together: the eigensolver gives every ``w''`` below ``y`` a second Gram-Schmidt pass (design review F21), a reference reset closes the lock gate on the selected clock before the PLL pins change (F22), and the design is clock-gated (F23). The sign-off runs used the configuration of ``dbe9af3`` and later, which changes no input of the flow.

The steps ran one by one on 2026-12-25, not as one ``make signoff``: the flow (``NUM_CORES=8``), ``signoff run --record`` of the partition (``-j 6``, 04:26 to 05:39 UTC) and of the top (``-j 8``, from 05:46 UTC), the equivalence of both routed netlists, the views, the floorplan, layout, clock, clock gating, scan-shift and reset checks, the flat timing and the budget table.

Clock gating
------------

Synthesis now gates every set of 8 registers or more that share an enable with an ``ICGx2``. In the partition that gave 1,397 gates for 16,230 bits (232 bits in smaller sets keep their multiplexers). In the top, synthesis first left 128 bits with a late or untimed enable and, by the netlist check, 16 banks ungated: the links' power results (on ``power_valid``, which crosses the reset exception inside the partition's arcs), beam_select's best entry and list entries (behind 51- and 53-bit compares), and pll_control's shift register, settings and PLL pins (behind the ``ref_rst_n`` exception). The RTL now gates these 759 bits itself, behind 12 ``clock_gate`` wrappers, and synthesis leaves those registers alone (``SYNTH_CLOCK_GATE_EXCEPT``); a first try with ``-not_behind_gates`` gated nothing in the top, because every core register there is behind the lock gate.

Synthesis ties an inferred gate's test enable low. The floorplan hook now connects every such pin to ``test_mode``.

Two trials on the partition showed what the clock tree balancing had to learn. The first hung memory clock pins on leaves behind inferred gates and moved port registers to leaves of other gates, both changes of function. The second, with memories kept off gated leaves, hung the top's three grid banks on ``fe_clk`` leaves, 91 to 138 um away, because every ``core_clk`` leaf of the top lies behind the lock gate: placement slack went to -484 ps. ``cts_finish.tcl`` now hangs a memory only on a leaf that reaches the memory's own clock net through buffers alone, and moves a port register only to a leaf behind its own gate.

.. list-table:: Clock gating on the routed netlists (``scripts/clock_gating.py``)
   :header-rows: 1

   * - Level
     - Gates
     - Registers behind a bank's gate
     - Registers built with an enable, behind a gate
     - Largest free bank
     - Enable not found
   * - ``csi_partition``
     - 1,397
     - 16,230 of 29,981
     - 16,230 of 16,458 (98.6%)
     - 7
     - 45 registers
   * - ``fils_csi``
     - 449 (436 inferred, 12 of the RTL, the lock gate)
     - 5,826 of 7,643
     - 5,826 of 5,961 (97.7%)
     - 5
     - 4 registers

The same check on the partition synthesized without gating fails with 121 banks of 8 registers or more.

Hold at the partition's output ports
------------------------------------

The first route of the gated partition ended at setup -21.9 ps. Its routed repair had put a delay cell ahead of an output port buffer for a 0.2 ps hold miss on a handshake that ``rst_n`` forces low, and the same gate carries the port's setup path from ``rst_n``. The repair now gives such a port slower threshold voltages on its port buffer and last gate, one step at a time while setup stays positive, when the port's setup slack is under 30 ps (``ECO_HOLD_SETUP_ROOM``). On R37 that moved five cells and took ``beam_ready`` from -1.0 ps to +0.6 ps of hold:

.. code-block:: text

   eco: worst setup slack 6.4 ps, hold -0.8 ps before repair
   eco: 0 delay cells ahead of output port buffers for hold, 5 cells at a slower threshold voltage
   eco: round 1 ends at setup slack 8.5 ps, hold 0.6 ps

Flow figures
------------

.. list-table:: The flow's own timing on wires extracted from the routed layout
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Cells (synthesized, routed)
     - SLVT
     - Router DRC
     - Outline (um)
   * - ``csi_partition``
     - +8.5 ps
     - +0.6 ps
     - 117,317, 146,370 (R36: 133,838, 157,602)
     - 8.9%
     - 0
     - 319.680 x 164.160 (R36: 328.320 x 168.480)
   * - ``fils_csi``
     - +26.2 ps
     - +4.1 ps
     - 22,984, 38,968 (R36: 28,952, 45,604)
     - 6.7%
     - 0
     - 756.000 x 378.000 (R36: 773.280 x 386.640)

The partition's outline is sized from its cell area at 63% utilization, so the cells that gating saved shrank it, and the top's outline with it.

Equivalence
-----------

The routed partition proves equal to its RTL in 56 s (1,508 compare points), with the synthesis hints that the gates need and ``test_mode`` held at 0. The top, with the same job, ended without an answer on the synthesized and on the routed netlist: the checker left the latches of the 436 inferred gates as storage with no partner, and found no relation for 2,422 registers. The same RTL synthesized without inferred gates proved in 18 s. The gates sit behind the lock gate, on a clock that no input of the top carries. The job now cuts both designs and their hints at the lock gate's output (``EQUIV_CLOCK_CUT``): the gate's output drives a new port, which is compared, and its net a new clock input. The routed top then proves equal in 16 s (3,350 compare points). A cut that names no instance fails the step.

Sign-off
--------

- ``SIGNOFF PASS csi_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` with ``--record`` (73 minutes, drop 0.70% on VDD and 0.85% on VSS; excerpt ``runs/reports/R37-csi_partition-signoff.txt``). Setup +18.0 ps (SS), hold +1.4 ps (FF), 130.0 mW (135.5 mW in R36, without gates), clock power 25.8 mW, mutants 27 of 30 and 20 of 20 with the three survivors of R36, port registers within 16.5 ps, the bench 5.7 s.
- ``SIGNOFF PASS fils_csi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`` with ``--record`` on the second layout (06:39 to 07:48 UTC; excerpt ``runs/reports/R37-fils_csi-signoff.txt``). Setup +31.4 ps (SS), hold +12.1 ps (FF), 564.1 mW with each partition at the 130.0 mW of its own run (594.2 mW in R36), clock power 4.5 mW at the top, drop 1.19% on VDD (at grid bank 2), 1.25% on VSS and 0.03% on VDDPLL, mutants 28 of 30 and 17 of 20 with the five survivors of R36, drc on 578 of the die's 2,888 windows, levels passing on the partition's run. The bench's five runs took 24.1 s in all, beside the flat timing and the second CI rehearsal, against 44.0 s in R36's release run, so the project's 40 s is met in this run.

The top's first sign-off run failed its crossings check: ``ref_delay[5]`` clears the gate synchronizer's stages and had no entry, and the entry of ``ref_rst_n`` into the synchronizer matched nothing that an earlier entry had not taken. The entries were mended (``dbe9af3``) and the top's run was started again. Crossings then passed 13 of 13.

The top's second layout
-----------------------

The first top layout of R37 (flow +26.6 ps setup, +2.6 ps hold) passed its own checks and every sign-off check that its run reached, but flat timing missed hold by 0.1 ps in the shift mode at SS:

.. code-block:: text

   Startpoint: scan_in[33] (input port clocked by core_clk)
   Endpoint: u_link3.chan_data[108]$_DFFE_PP_
                         0.0  489.4 v input external delay
                             585.4   data arrival time
                             585.4   data required time
                              -0.1   slack (VIOLATED)

The register is the first of its chain and sits behind an inferred gate, so its clock arrives 86 ps after the mean. Flat timing counts the input from the mean over all registers, partitions included, 1.5 ps before the top's own mean, from which the top's sign-off had passed the same path at +1.3 ps. The flow's constraints now repair the core_clk scan inputs' hold against an arrival 10 ps early (``ac828e6``). The top was laid out again from the same netlist and floorplan (+26.2 ps, +4.1 ps, 0 DRC), its sign-off run was started again on it, and every figure of this record from here on is of that layout.

Clocks, flat timing and budgets
-------------------------------

From ``make -f flow/flow.mk LEVEL=... clocks`` (excerpt ``runs/reports/R37-clocks.txt``):

- The partition's port registers within 29.3 ps at SS and 23.0 ps at FF, against 30 ps (25.3 and 13.7 ps in R36).
- The top's link registers within 24.0 ps of the partitions' port registers at SS and 26.6 ps at FF at worst.
- ``clk_out_north`` leaves 16.3 ps and ``clk_out_east`` 3.1 ps after the mean of their interfaces' port registers at SS. At FF ``clk_out_north`` leaves 9.4 ps after that mean and ``clk_out_east`` 0.7 ps before it.

Flat timing (``scripts/flat_timing.sh``, both netlists with each level's sign-off parasitics of R37, 37 minutes at four threads beside the top's sign-off run): func setup +22.3 ps at SS and hold +1.4 ps at FF, shift setup +3,416.3 ps at SS and hold +2.0 ps at FF, no negative slack in any of the four runs. The forwarded clocks leave 17.4 and 4.2 ps after their interfaces' port registers at SS (``clk_out_north``, ``clk_out_east``), and 10.3 and 0.0 ps at FF. The worst hold path across a partition boundary is ``u_link0.chan_data[118]`` into ``u_partition0`` at +51.8 ps (FF). Excerpt: ``runs/reports/R37-flat-timing.txt``.

The partition budget table (``scripts/partition_budgets.sh``): 136 rows, none failing, worst slack +21.6 ps (``chan_data[118]`` of ``u_partition0``, func hold at FF). The path from ``power_valid`` to the link registers and their gate takes at most 185.6 ps (``u_partition0``) of the 250 ps that the partition was closed to, against 138.7 ps in R36: the enable now also reaches the result registers' clock gate, whose clock arrives before theirs. Excerpt: ``runs/reports/R37-partition-budgets.txt``.

CI rehearsal
------------

A rehearsal of ``.ci/run`` on a clean clone of ``5300b42``, with an empty ``HOME`` and no environment but ``PATH``, ran from 04:50 to 05:40 UTC beside the partition's sign-off run and ended ``33 passed, 1 failed``: the top's equivalence ended without an answer after 601 s, before the cut above. A second rehearsal on a clean clone of ``ac828e6``, with ``NUM_CORES=4`` beside the top's sign-off run and the flat timing, ran from 06:45 to 07:08 UTC and ended ``34 passed, 0 failed``, with the top's equivalence proved.

Not run
-------

The release bars (``signoff run --release``) were not run on R37, and no single ``make signoff`` ran. The top bench's time under load is given by the sign-off run's bench check above.
