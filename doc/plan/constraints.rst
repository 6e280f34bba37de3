Constraints
-----------

Each level is timed in two modes, functional (``func``) and scan shift (``shift``). The constraints are in ps and fF, as the ASAP7 libraries are. Every budget counts from the mean clock arrival at the port registers, which the sign-off helper ``at_mean_arrival`` supplies once the clock tree is built. Before the tree it gives the bare clock.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - File
     - Read by
     - Contents
   * - ``constraints/fils_csi.sdc``
     - layout flow, ``func`` mode
     - clocks, drivers and loads, derates, port budgets, crossings
   * - ``constraints/fils_csi.func.sdc``
     - ``func`` mode, ahead of ``fils_csi.sdc``
     - test pins held low
   * - ``constraints/fils_csi.shift.sdc``
     - ``shift`` mode
     - the whole shift mode
   * - ``constraints/csi_partition.sdc``
     - layout flow, ``func`` mode
     - as for the top
   * - ``constraints/csi_partition.func.sdc``
     - ``func`` mode, ahead of ``csi_partition.sdc``
     - test pins held low
   * - ``constraints/csi_partition.shift.sdc``
     - ``shift`` mode
     - the whole shift mode

The partition's layout flow reads its functional file alone, with ``test_mode`` and ``scan_en`` free and both given 250 ps of the cycle for the top's tree, so that the shift paths get hold repair in the same runs. The top's layout flow reads ``constraints/fils_csi.flow.sdc``, which sources the functional file, holds ``test_mode`` low, because with it free the flow would time the reset bypass muxes that only the shift mode uses, and times ``scan_en`` from the clock edge against each domain's own clock, with the paths between domains cut. The sign-off modes hold both pins by case analysis and read neither addition. The modes are listed in ``signoff/fils_csi.toml`` and ``signoff/csi_partition.toml``.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 13 13 14 14

   * - Clock
     - Source in ``func`` (``shift``)
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - pin ``u_pll/clk_out`` (port ``test_clk``)
     - 813.8 ps
     - 5000 ps
     - 25 ps (30 ps)
     - 8 ps
   * - ``fe_clk``
     - port ``fe_clk``
     - 1017.2 ps
     - 5000 ps
     - 30 ps
     - 8 ps
   * - ``ref_clk``
     - port ``ref_clk``
     - 26041 ps
     - 5000 ps
     - 25 ps (30 ps)
     - 8 ps
   * - ``clk_out_north``, ``clk_out_east``
     - generated on their ports from ``core_clk``, divided by 1
     - 813.8 ps
     - 5000 ps
     -
     -
   * - partition ``core_clk``
     - port ``core_clk``
     - 813.8 ps
     - 5000 ps
     - 25 ps
     - 8 ps

``core_clk`` is created on the PLL's output pin rather than derived from ``ref_clk``, because the PLL view has no arc from ``ref_clk`` to ``clk_out``. The timer therefore treats the three clocks as unrelated, which they are, and carries no latency of the reference tree into the core tree. The clock mux in ``clock_reset`` is set by case analysis on ``test_mode``, so each mode sees one source. No data is timed against the forwarded clocks. The channel estimator and the uplink encoder budgets count from ``core_clk``'s mean arrival, as the locked limits state, and each forwarded clock is held to its interface instead. Its port is timed as a ``core_clk`` output against the port register of its interface (``chest_`` or ``csi_``) nearest that interface's mean arrival, found by ``constraints/clock_reference.tcl`` once the tree is built: no earlier than 30 ps before the register (``-min 30``) and within the period. The interface's bound of 30 ps either way, without derate, is measured by the top's clock report and by the flat timing.

Drivers, loads and variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input, clock ports included, is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF, at both levels. Cells and nets are derated by 5% early and late. The SRAM and register-file views (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_64x64``) are typical only, so their cell delays are derated by 10% each way. The PLL and the partition have views at every corner and take the 5% alone.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Pin
     - ``func``
     - ``shift``
     - Reason
   * - ``test_mode``
     - 0
     - 1
     - selects ``test_clk``, forces the PLL bypass and opens every clock gate through its test pin
   * - ``scan_en``
     - 0
     - 1
     - selects the scan inputs of every scan flop
   * - ``core_rst_n``, ``ref_rst_n``
     - free
     - 1
     - the tester holds both resets released while it shifts, and ``func`` times them

The partition has the same ``test_mode`` and ``scan_en`` settings.

Top budgets
~~~~~~~~~~~

The interface budgets are the locked limits. You can find the ports that the limits leave open at the end of the table. Each of those ports has 20% of its clock's period on the far side, in every mode. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - Ports
     - Clock
     - Input max
     - Output max
     - Mode
   * - ``chest_valid``, ``chest_first``, ``chest_last``, ``chest_data``, ``chest_ready``
     - ``core_clk``
     - 370 ps
     - 330 ps
     - ``func``
   * - ``csi_ready``, ``csi_valid``, ``csi_last``, ``csi_data``
     - ``core_clk``
     - 300 ps
     - 330 ps
     - ``func``
   * - ``sample_in_*``, ``fe_rst_n``, ``sample_out_*``
     - ``fe_clk``
     - 460 ps
     - 510 ps
     - ``func``
   * - ``pll_cfg_data``, ``pll_cfg_shift``, ``pll_cfg_load``, ``pll_lock``
     - ``ref_clk``
     - 5208.2 ps
     - 5208.2 ps
     - ``func``
   * - ``scan_in``, ``scan_out`` 0 to 37
     - ``core_clk``
     - 162.8 ps
     - 10 ps, because the pins carry no data outside shift and a partition's chain end must reach the south edge
     - ``func``
   * - ``scan_in``, ``scan_out`` 38
     - ``fe_clk``
     - 203.5 ps
     - 203.5 ps
     - ``func``
   * - ``scan_in``, ``scan_out`` 39
     - ``ref_clk``
     - 5208.2 ps
     - 5208.2 ps
     - ``func``
   * - every port, on its own clock
     - all three
     - 1000 ps
     - 1000 ps
     - ``shift``

``core_rst_n`` and ``ref_rst_n`` have no budget. They are bounded as asynchronous inputs (see Exceptions).

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and the top end of each link is a register placed at the partition's pins. A link is therefore one register-to-register path across the boundary, and the budget gives the top's share of it. The top's registers at the pins are balanced to the partition's mean clock arrival, so a residual skew of up to 30 ps is allowed, which is the spread that sign-off accepts at port registers in ASAP7.

The figures below are for ``SDFHx1_ASAP7_75t_R`` in RVT at SS (0.63 V, 100 C), with 30 ps of clock slew and 4 fF of load, as measured with the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - SS
     - FF
   * - Clock to output
     - 101 ps
     - 46 ps
   * - Setup
     - 60 ps
     - 27 ps
   * - Hold
     - -12 ps
     - -3 ps

A link wire is at most 20 um, because each group's registers stand in a bank beside the group's own pins. The largest group, ``beam_``, has 395 pins. At two M4 tracks a pin they span about 45 um of the edge, and the bank of 395 flops is about 9 um deep. At 32 ohm/um and 0.17 fF/um such a wire adds about 1 ps, and its 3.5 fF is part of the 4 fF above. The budgets allow 10 ps for it.

The first budgets followed from these figures, with the 5% derate on the clock-to-output: an input maximum of 106 + 10 + 30 = 146 ps, rounded up to 150 ps, and an output maximum of 10 + 60 + 30 = 100 ps. The routed top does not meet them (design review, later finding F9). The station registers stand in banks beside the partition pins, but each link also passes the top's forcing gate, which holds the handshakes low in reset and test, and the partition's port buffer, and the beam broadcast fans one station out to the four partitions' pins over up to 300 um. The partition budget table of run R29 showed the top reaching the partition pins up to 417 ps after the mean clock arrival at the partition's port registers (``beam_data`` of ``u_partition3``) and taking up to 251 ps before it on the outputs (``coef_data``). The budgets are therefore taken from the routed top:

- The input maximum is 450 ps: the worst input arrival of 417 ps with 33 ps to spare.
- The output maximum is 300 ps: the worst output requirement of 251 ps with 49 ps to spare.
- The input minimum is the fast clock-to-output less the skew, 44 - 30 = 14 ps, rounded down to 10 ps.
- The output minimum is the hold and the skew with the sign turned, -(0 + 30) = -30 ps. The data must then leave the partition at least 30 ps after the mean edge.

The partition keeps 813.8 - 25 - 450 = 338.8 ps from an input pin to its register, setup included, and 813.8 - 25 - 300 = 488.8 ps from a register to an output pin. Every link input goes straight to a port register and every link output leaves one, with only the forced-low handshake gate in the outputs, so these are ample. The larger budgets ask more of the partition, not less, and the top is timed through the partition's own views, so its own closure does not change.

``rst_n`` comes from the core reset synchronizer in ``clock_reset``, through the test-mode bypass mux and a tree to all four partitions. The synchronizer's ``DFFASRHQNx1_ASAP7_75t_R`` takes 108 ps and the mux 83 ps at SS, which is 200 ps with the derate. The tree from the south half to the pins near the die centre is up to 150 um with its buffers, and is given 120 ps. With the skew this is 350 ps, which leaves the partition 438.8 ps to its first reset register.

The scan links have no register at the top. Chains 0 to 31 run from the south edge to the partition pins, up to 300 um with its repeaters. In ``func`` the top gives its scan outputs the whole cycle and its scan inputs 162.8 ps, and placement showed that the partition's chain ends must lie near its pins for the rest to fit, so the partition's scan budget is 500 ps on either side. In ``shift`` it was the top's port budget and 200 ps of wire, 1000 + 200 = 1200 ps, but the routed top took up to 1,328.5 ps (``scan_out[7]`` of ``u_partition0``, run R29), so it is 1600 ps, of a 5000 ps shift cycle. In ``shift`` the link groups keep their ``func`` budgets, because the same register stations launch and capture them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 11 11 11 11

   * - Group
     - Top end
     - Pins
     - Wire
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``chan_``
     - ``partition_link``
     - 134
     - 20 um
     - 450 ps
     - 10 ps
     - 300 ps
     - -30 ps
   * - ``beam_``
     - ``beam_broadcast`` station
     - 395
     - 20 um
     - 450 ps
     - 10 ps
     - 300 ps
     - -30 ps
   * - ``power_``
     - ``partition_link``
     - 105
     - 20 um
     -
     -
     - 300 ps
     - -30 ps
   * - ``coef_``
     - ``partition_link``
     - 143
     - 20 um
     - 450 ps
     - 10 ps
     - 300 ps
     - -30 ps
   * - ``ctrl_``
     - ``partition_link``
     - 10
     - 5 um
     - 450 ps
     - 10 ps
     - 300 ps
     - -30 ps
   * - ``status_``
     - ``partition_link``
     - 2
     - 5 um
     -
     -
     - 300 ps
     - -30 ps
   * - ``rst_n``
     - core reset synchronizer
     - 1
     - 150 um
     - 350 ps
     - 10 ps
     -
     -
   * - ``scan_in``, ``scan_out`` (``func``)
     - top ports
     - 16
     - 300 um
     - 500 ps
     - 0 ps
     - 500 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` (``shift``)
     - top ports
     - 16
     - 300 um
     - 1600 ps
     - 0 ps
     - 1600 ps
     - 0 ps

The partition's sign-off configuration holds the same figures as its port limits, and ``make budgets`` compares them with the routed top at SS and FF.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Level, mode
     - Exception
     - Reason
   * - top, all
     - ``create_clock`` on ``u_pll/clk_out``
     - the PLL output is the clock source, and it has no arc from ``ref_clk``
   * - both, all
     - case analysis on ``test_mode``, ``scan_en``, and in ``shift`` on both reset pins
     - see Modes
   * - top, ``func``
     - ``set_max_delay -ignore_clock_latency 1627.6`` and ``set_false_path -hold`` from ``core_rst_n`` and ``ref_rst_n``
     - both pins clear their synchronizers without a clock, and the synchronizers retime the release; the cleared synchronizer forces the handshakes low through gates whose registers are all in reset, so nothing samples the assertion and two periods bound it
   * - top, ``func``
     - the same pair from ``ref_clk`` to ``core_clk``, bound 813.8 ps
     - ``lock_stable``, the synchronized reference reset and its delay stages enter the clock gate synchronizer, the last delay stage clears it, and ``lock_stable`` and the synchronized reference reset clear the core reset synchronizer
   * - top, ``shift``
     - the same pair from ``ref_clk`` to ``core_clk``, bound 5000 ps
     - ``lock_stable`` still enters the synchronizers while shifting

Each bound between clocks is one period of the faster clock of the mode, so a synchronizer's first stage sees its input within one of its own cycles. There is no crossing between ``fe_clk`` and the other clocks, because ``fe_rst_n`` is timed with the bus. No exception is set inside the partition other than the case analysis.

The sign-off crossing check takes the schemes from ``signoff/fils_csi.toml``. The reset pins are ``reset`` schemes into their synchronizers. The core reset synchronizer's output forces the link handshakes and ``chest_ready`` low without a clock, and ``pll_control`` uses the synchronized reference reset as a synchronous reset. Both are listed as ``other``, because sign-off can't verify an asynchronous assertion that goes on into logic. The entries name the instances ``u_clock_reset`` and ``u_pll_control`` of the top.

PLL view
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Size
     - 40 x 40 um, ``CLASS BLOCK``, orientations R0, MY, MX and R180
   * - Signal pins
     - M5, 0.024 x 0.384 um, on the north edge at x = 8.64 um plus 1.92 um steps, from west to east: ``ref_clk``, ``enable``, ``reset``, ``bypass``, ``divider[0]`` to ``divider[6]``, ``lock``, ``clk_out``
   * - Supply pins
     - M8 stripes 1.6 um wide from x = 0.4 to 39.6 um, ``VDDPLL`` centred at y = 2.4, 12.0, 21.6 and 31.2 um, ``VSS`` at 7.2, 16.8, 26.4 and 36.0 um
   * - Obstructions
     - M1 to M7 over the whole macro, with the 8 um ring left to the floorplan
   * - Corners
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), with ``VDDPLL`` at the core supply's corner voltage
   * - Inputs
     - ``enable``, ``reset``, ``bypass``, ``divider``: 0.6 fF, 120 ps setup and 40 ps hold to the rise of ``ref_clk`` at every corner
   * - ``ref_clk``
     - clock input, 1.2 fF
   * - ``clk_out``
     - output with no arc and 15 fF at most, the source of ``core_clk``
   * - ``lock``
     - output, 15 fF at most, no arc from ``ref_clk``, and combinational arcs from ``enable`` and ``reset`` of 200 ps (SS), 150 ps (TT) and 110 ps (FF)
   * - Area
     - 1600 um2

``lock`` rises asynchronously, and the synchronizer in ``pll_control`` takes it. It falls at once when ``enable`` falls or ``reset`` rises, as in the behavioural model, and the arcs for this fall also make ``lock`` a start point. Without them the timer starts no path at ``lock``, and the synchronizer's first stage is an unconstrained endpoint that no exception can mend. Because the slew at ``clk_out`` is not modelled, the first clock buffer must stand at the pin, and the 15 fF limit holds it there.

What is not checked
~~~~~~~~~~~~~~~~~~~

- The timer does not follow clear and preset arcs, so the asynchronous forcing of the handshake outputs is not timed. Its structure is listed for the crossing check only.
- ``scan_en``'s own transition is timed in neither mode, because both modes hold it.
- The late side of the forwarded clocks' 30 ps bound is measured by the clock report and the flat timing, not by the timer: a setup check against it would also carry the 25 ps of setup uncertainty, which the interface's bound does not include.
- The partition budgets rest on the register banks standing beside their pins. The top's flat timing, with both levels' parasitics, is the check that the split holds.

Flat timing
~~~~~~~~~~~

The flat timing run times the top with the four copies of ``csi_partition`` as their routed netlists instead of their Liberty views, so the links and the reset tree are timed end to end across each boundary. Each level is annotated with its own extracted parasitics, the partition's with ``read_spef -path`` once for every copy. Both modes are run at SS and at FF, one router session for each, with only that corner's libraries loaded. You run it after both levels are routed:

.. code-block:: sh

   scripts/flat_timing.sh

The driver takes the router command from ``tools/tools.mk`` and runs ``flow/scripts/flat_timing.tcl`` on four threads. Each run writes its reports into ``MODE_CORNER`` below the output folder, and the driver writes ``summary.txt`` there with the slack table and the worst path across a partition boundary in each direction. The driver prints which parasitics it takes for each level and corner.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Input
     - Default
     - Variable
   * - Partition netlist
     - ``BUILD_DIR/csi_partition/final/csi_partition.v``
     - ``PARTITION_NETLIST``
   * - Top netlist
     - ``BUILD_DIR/fils_csi/final/fils_csi.v``
     - ``TOP_NETLIST``
   * - Partition parasitics
     - sign-off's ``SIGNOFF_DIR/csi_partition/parasitics/SS.spef`` (``FF.spef``), or else the flow's ``6_final.spef`` of the level
     - ``PARTITION_SPEF_SS``, ``PARTITION_SPEF_FF``
   * - Top parasitics
     - as for the partition, for ``fils_csi``
     - ``TOP_SPEF_SS``, ``TOP_SPEF_FF``
   * - Constraints
     - ``constraints``
     - ``CONSTRAINTS_DIR``
   * - Libraries
     - the platform's slow or fast NLDM lists for LVT, RVT and SLVT, the three memory views and ``views/core_pll_ss.lib`` (``_ff``)
     -
   * - Output folder
     - ``BUILD_DIR/flat_timing``
     - ``FLAT_TIMING_DIR``

``BUILD_DIR`` is ``build`` and ``SIGNOFF_DIR`` is ``BUILD_DIR/signoff`` unless you set them. The layout flow deletes a level's ``6_final.spef`` when it reruns an earlier stage, so the check stops on a missing input until that level is routed again. ``MODES`` and ``CORNERS`` select a subset of the runs, and ``NUM_CORES`` sets the threads.

The ``func`` mode reads ``fils_csi.func.sdc`` and then ``fils_csi.sdc``, and the ``shift`` mode reads ``fils_csi.shift.sdc``, both against the built tree with every clock propagated. The top's files derate ``fakeram_256x128`` and ``fakeram_256x64`` by library cell, which also covers the partition's SRAMs, but not its ``fakeregfile_64x64``. The script therefore derates every memory cell in the design by 10% each way after the mode's constraints, as ``csi_partition.sdc`` does. Note that the port budgets now count from the mean clock arrival over all registers of the clock, the partitions' included. The partition registers sit earlier on the tree, so the top's own port paths are judged against an earlier reference than in the top's layout runs, which makes their hold checks harder.

A path through a partition input pin is counted as into the partitions, and a path through an output pin as out of them. A path from one partition to another is counted both ways.

A run fails, and the driver exits 1, on any of the following:

- a missing netlist, parasitics file, library or constraints file, checked before the first run
- a number of ``csi_partition`` instances other than four
- a loaded driver without parasitics, listed in ``annotation.txt`` of the run
- a figure that the driver can't read from ``result.txt``
- a negative worst setup or hold slack

Drivers that are unconnected or whose net has no load are in no SPEF and are not counted. There were 2741 of them in the run below, all unused carry outputs (``CON``) of full adders.

Measured figures
^^^^^^^^^^^^^^^^

The figures below are from the routed top (netlist SHA-256 ``b5aa2612``) and partition (``a45fbe5e``) of the layout flow, each with the flow's ``6_final.spef``, because sign-off had not yet extracted these layouts. Slack is in ps, and each failing endpoint is counted once.

.. list-table::
   :header-rows: 1
   :widths: 12 10 13 13 10 13 13 10

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing
     - Hold WNS
     - Hold TNS
     - Failing
   * - ``func``
     - SS
     - -71.0
     - -1458.8
     - 157
     - 12.3
     - 0
     - 0
   * - ``func``
     - FF
     - 172.8
     - 0
     - 0
     - -8.1
     - -646.3
     - 318
   * - ``shift``
     - SS
     - 3385.5
     - 0
     - 0
     - 14.7
     - 0
     - 0
   * - ``shift``
     - FF
     - 3655.7
     - 0
     - 0
     - -6.7
     - -276.9
     - 187

The worst slack of the paths that cross a partition boundary is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 14 14

   * - Mode
     - Corner
     - Into, setup
     - Out, setup
     - Into, hold
     - Out, hold
   * - ``func``
     - SS
     - -27.5
     - -1.0
     - 157.8
     - 116.4
   * - ``func``
     - FF
     - 336.6
     - 336.7
     - 75.1
     - 49.7
   * - ``shift``
     - SS
     - 3499.2
     - 3385.5
     - 160.2
     - 116.4
   * - ``shift``
     - FF
     - 3712.1
     - 3655.7
     - 76.6
     - 49.7

In ``func`` at SS, 117 of the 157 failing setup endpoints are reached from the core reset synchronizer in ``clock_reset``. They are 113 registers in the partitions, two ``partition_link`` registers and the outputs ``chest_ready`` (-71.0 ps, the worst) and ``csi_valid``. Of the 113, 110 are reached through ``beam_valid``, which the synchronizer forces low through the top's gate, and 3 are ``chan_word_q[101]``. On the worst of them, at the enables of ``beam_data_q`` in ``u_partition0`` (-27.5 ps), the synchronizer's clock arrives 122 ps after that of the capturing register, and the top's side reaches the pin 331 ps after the capturing edge, where the partition budget allows 150 ps. The worst path out of a partition (-1.0 ps) also starts at the synchronizer. It enters ``u_partition0`` at ``rst_n``, leaves it at ``power_valid`` and ends in ``u_link0``. The other setup failures are inside the top, 37 in ``u_report_quantize`` and 3 from ``u_chest_ingress`` into the beam grid SRAMs.

Every hold failure at FF is on a path from the ``chest_`` inputs into the port registers of ``u_chest_ingress``. No hold failure crosses a boundary, and the worst hold slack across one is 49.7 ps, from ``coef_word_q`` in a partition into ``partition_link``.

Each run took 19 to 24 s and up to 3.0 GB. The TT corner and crosstalk are not covered, because the couplings of both SPEF files are timed as grounded capacitance.
