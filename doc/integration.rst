Fils-CSI integration guide
==========================

Fils-CSI is placed in the modem as one hard block, ``fils_csi``, in ASAP7. It takes channel estimates at its north edge, sends CSI reports from its east edge, carries the front end's sample bus from its west edge to its east edge and makes its 1.2288 GHz core clock from a 38.4 MHz reference with an on-die PLL. The ports, packets, report format and reset behaviour are in the Fils-CSI interface document, and the reasons behind the figures below are in the Fils-CSI specification. The figures of the layout come from run R37.

.. image:: ../runs/images/R37-top.png
   :width: 560
   :alt: Routed top of run R37 with the four partitions in the quadrants, the centre strip and the bus strip between them, and the PLL at the south edge

Outline
-------

The die is 756.000 x 378.000 um, 2:1 with the long side east to west, and the core lies 2.16 um inside the die on all sides. Four copies of the hardened partition ``csi_partition``, 319.680 x 164.160 um each, fill the quadrants. Between them a centre strip 112.320 um wide (x = 321.840 to 434.160 um) runs from north to south, and a bus strip 45.360 um high (y = 166.320 to 211.680 um) runs from west to east. The top's logic, the beam grid, the report buffer and the PLL stand in the centre strip, and the sample bus crosses the die in the bus strip. The strips follow from the partition's outline, so a change of the partition moves the coordinates in this guide.

.. list-table:: Macros, lower-left corners in um
   :header-rows: 1
   :widths: 32 20 16 18 14

   * - Instance
     - Cell
     - Size (um)
     - Corner
     - Orientation
   * - ``u_partition0``
     - ``csi_partition``
     - 319.680 x 164.160
     - 2.160, 211.680
     - R0
   * - ``u_partition1``
     - ``csi_partition``
     - 319.680 x 164.160
     - 434.160, 211.680
     - MY
   * - ``u_partition2``
     - ``csi_partition``
     - 319.680 x 164.160
     - 2.160, 2.184
     - MX
   * - ``u_partition3``
     - ``csi_partition``
     - 319.680 x 164.160
     - 434.160, 2.184
     - R180
   * - ``u_beam_grid.u_bank0.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84
     - 324.000, 291.840
     - MY
   * - ``u_beam_grid.u_bank1.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84
     - 351.648, 291.840
     - R0
   * - ``u_beam_grid.u_bank2.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84
     - 370.656, 291.840
     - MY
   * - ``u_report_buffer.u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42
     - 415.152, 122.160
     - R0
   * - ``u_pll``
     - ``core_pll``
     - 40 x 40
     - 357.708, 10.176
     - R0

The PLL ring is the box from (349.708, 2.176) to (405.708, 58.212) um. It holds no cells and no signal wiring on M1 to M7 except the PLL pin wires, which come down on M5 through a corridor above the pin row (x = 365.336 to 390.400 um). The Fils-CSI PLL views document describes the PLL abstract.

Pins
----

The partitions take M1 to M6 under themselves, so the signal pins stand only where an edge meets a strip. Pins are at least two tracks apart, and the buses (``chest_data``, ``csi_data``, ``sample_in_data``, ``sample_out_data``, ``scan_in`` and ``scan_out``) are in bit order. The counts and places are those of the routed top of run R37.

.. list-table::
   :header-rows: 1
   :widths: 9 37 8 18 28

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place along the edge
   * - north
     - ``chest_data``, ``clk_out_north`` (M5), ``chest_valid``, ``chest_first``, ``chest_last``, ``chest_ready`` (M7)
     - 517
     - M5 513, M7 4
     - x = 322.092 to 418.956 um
   * - east
     - ``sample_out_data`` (M4), ``sample_out_valid``, ``csi_data``, ``csi_valid``, ``csi_last``, ``csi_ready``, ``clk_out_east`` (M6)
     - 581
     - M4 448, M6 133
     - y = 166.800 to 210.636 um
   * - west
     - ``sample_in_data`` (M4), ``sample_in_valid``, ``fe_clk``, ``fe_rst_n`` (M6)
     - 451
     - M4 448, M6 3
     - y = 167.724 to 210.636 um
   * - south, west of the PLL
     - ``pll_cfg_shift`` (M5), ``pll_cfg_data``, ``pll_cfg_load`` (M7)
     - 3
     - M5 1, M7 2
     - x = 349.840 to 349.968 um
   * - south, east of the PLL
     - ``scan_in[39:0]``, ``ref_clk``, ``ref_rst_n``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``, ``pll_lock`` (M5), ``scan_out[39:0]`` (M7)
     - 87
     - M5 47, M7 40
     - x = 406.032 to 411.024 um

The supply pins are on M9 and are described below.

Supplies and bumps
------------------

The block has three supplies. ``VDD`` and ``VSS`` feed the core from a bump array over the whole die, and ``VDDPLL`` feeds the PLL alone from two dedicated bumps. ``VDDPLL`` must not be joined to ``VDD``. ``VSS`` is shared with the PLL.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - Net
     - Voltage
     - Bump pins
     - Place
   * - ``VDD``
     - 0.7 V (0.63 V at SS, 0.77 V at FF)
     - 279
     - On the ``VDD`` straps of M9, 16 um of strap each, one every 43.2 um along a strap, staggered by half of that from strap to strap
   * - ``VSS``
     - 0 V
     - 265
     - 263 as for ``VDD``, on the ``VSS`` straps, and two over the PLL on its own ground straps, 4 x 16 um each, centred at (369.708, 31.776) and (389.708, 31.776) um
   * - ``VDDPLL``
     - 0.7 V
     - 2
     - Over the PLL, 4 x 16 um each, centred at (359.708, 26.976) and (379.708, 26.976) um

.. list-table:: Upper grid layers of the top
   :header-rows: 1
   :widths: 12 16 16 56

   * - Layer
     - Width
     - Pitch
     - Use
   * - M7
     - 0.544 um
     - 10.8 um
     - ``VDD`` and ``VSS`` straps over the whole die, joined to the partitions' M6 supply pins
   * - M8
     - 1.6 um
     - 21.6 um
     - ``VDD`` and ``VSS`` straps over the whole die
   * - M9
     - 1.6 um
     - 21.6 um
     - ``VDD`` and ``VSS`` straps over the whole die, with the bump pins
   * - M9, over the PLL
     - 4.0 um
     - 20.0 um
     - Two ``VDDPLL`` and two ``VSS`` straps joined to the PLL's M8 pins

Below M7 the top has rails on M1 and M2 and straps on M5 and M6 in the strips, and each partition has its own grid on M1, M2, M5 and M6. The ``VDD`` straps stop at the PLL ring on all layers. The two ``VSS`` straps over the PLL (x = 369.708 and 389.708 um) each carry a bump of their own, and are carried north across the ring on M9 and joined to the die's ``VSS`` grid on M8 at y = 58.160 um.

The requirements allow 3% of static drop on ``VDD`` and ``VSS``, shared as 2% at the top and 1% in a partition, and 2% on ``VDDPLL``. The drop analysis is static, with the bump pins as ideal sources. The partition's abstract gives each supply strap as pieces, one for each of the partition's own M5 straps of its net, so that an analysis that feeds each pin shape of a hardened block at its middle takes the partition's current along the straps, where its cells draw it. The pieces abut, so each strap is still one pin shape to a router. It takes the logic's switching activity from a bench run without cell delays, and it draws fixed loads at the macros, with the memories at one access per cycle. These are 2.5 mW for each ``fakeram_256x128``, 1.5 mW for the ``fakeram_256x64`` and 3 mW for the PLL at the top, and 1.0 mW for each ``fakeregfile_64x64`` in a partition.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Measured
   * - Static drop on ``VDD``, top
     - 2.0%
     - 1.19% at grid bank 2 (run R37)
   * - Static drop on ``VSS``, top
     - 2.0%
     - 1.25% at a cell near the north edge of the centre strip, (388.8, 375.3) um (run R37)
   * - Static drop on ``VDDPLL``
     - 2%
     - 0.03% (run R37)
   * - Static drop on ``VDD`` and ``VSS``, partition
     - 1.0%
     - 0.70% and 0.85% (run R37)
   * - Power of the block
     - no limit
     - 564.1 mW (run R37), each partition at 130.0 mW from its own sign-off run (R37)

Clocks
------

The three functional clocks ``core_clk``, ``fe_clk`` and ``ref_clk`` are asynchronous to each other. ``core_clk`` is made inside the block, and the block forwards it to its two neighbours.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 14 36

   * - Clock
     - Pin
     - Frequency
     - Period
     - Use
   * - ``ref_clk``
     - south, M5, input
     - 38.4 MHz
     - 26,041 ps
     - PLL reference, PLL controller and settings port
   * - ``core_clk``
     - ``u_pll/clk_out``, inside
     - 1.2288 GHz
     - 813.8 ps
     - Core logic, partitions and memories
   * - ``clk_out_north``
     - north, M5, output
     - 1.2288 GHz
     - 813.8 ps
     - ``core_clk`` for the channel estimator, which clocks ``chest_`` with it
   * - ``clk_out_east``
     - east, M6, output
     - 1.2288 GHz
     - 813.8 ps
     - ``core_clk`` for the uplink control encoder, which clocks ``csi_`` with it
   * - ``fe_clk``
     - west, M6, input
     - 983.04 MHz
     - 1,017.2 ps
     - Sample bus, forwarded by the front end with the bus
   * - ``test_clk``
     - south, M5, input
     - 200 MHz
     - 5 ns
     - Replaces ``core_clk`` in test mode

Every port budget counts from the mean clock arrival at the port registers of its clock. The clock trees of run R37 put that mean at the following delays from the clock's source.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock, from its source to its port registers
     - SS
     - FF
   * - ``core_clk``, from ``u_pll/clk_out``
     - 484.3 ps
     - 286.4 ps
   * - ``fe_clk``, from its pin
     - 350.9 ps
     - 225.9 ps
   * - ``ref_clk``, from its pin
     - 113.7 ps
     - 62.5 ps

Forwarded clocks
~~~~~~~~~~~~~~~~

``clk_out_north`` and ``clk_out_east`` are taken after the lock gate through one clock buffer each, so they stop low whenever the gate closes (a reference reset, a taken settings load or a loss of lock). They start again once lock has been stable.

Each forwarded clock must leave its port within 30 ps of the mean clock arrival at its interface's port registers, at SS and at FF. For ``clk_out_north`` these are the ``chest_`` port registers, and for ``clk_out_east`` the ``csi_`` port registers. Your side can then time ``chest_`` and ``csi_`` against the forwarded clock with the budgets below, as if it were the block's clock at those registers. The tree builder hangs each forwarded clock's output buffer on a leaf like any register, so after the tree the flow moves that buffer's input up the tree to the level at which the clock leaves nearest 15 ps after that mean, and adds delay cells where they bring it nearer. The top's clock check (``make -f flow/flow.mk LEVEL=fils_csi clocks``) and the flat timing (``scripts/flat_timing.sh``) hold both clocks to the bound, and the top's constraints time each clock pin against the register of its interface nearest the mean, no earlier than 30 ps before it.

Port budgets
~~~~~~~~~~~~

The budgets give the part of the cycle that your side takes. An input maximum is the time from the clock edge to the data at the pin, and an output maximum is the time from the pin to your capturing edge, setup included. The minimum delays are 0, so data that you send may change from the clock edge on, and data that you receive changes no earlier than the edge. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - Input max
     - Output max
     - Mode
   * - ``chest_valid``, ``chest_first``, ``chest_last``, ``chest_data``, ``chest_ready``
     - ``core_clk``
     - 370 ps
     - 330 ps
     - func
   * - ``csi_ready``, ``csi_valid``, ``csi_last``, ``csi_data``
     - ``core_clk``
     - 300 ps
     - 330 ps
     - func
   * - ``sample_in_valid``, ``sample_in_data``, ``fe_rst_n``, ``sample_out_valid``, ``sample_out_data``
     - ``fe_clk``
     - 460 ps
     - 510 ps
     - func
   * - ``pll_cfg_data``, ``pll_cfg_shift``, ``pll_cfg_load``, ``pll_lock``
     - ``ref_clk``
     - 5,208.2 ps
     - 5,208.2 ps
     - func
   * - ``scan_in``, ``scan_out`` 0 to 37
     - ``core_clk``
     - 162.8 ps
     - 10 ps
     - func
   * - ``scan_in``, ``scan_out`` 38
     - ``fe_clk``
     - 203.5 ps
     - 203.5 ps
     - func
   * - ``scan_in``, ``scan_out`` 39
     - ``ref_clk``
     - 5,208.2 ps
     - 5,208.2 ps
     - func
   * - every port, on its own clock
     - all
     - 1,000 ps
     - 1,000 ps
     - shift

``core_rst_n`` and ``ref_rst_n`` have no budget, because they are asserted without a clock and released through synchronizers inside the block. The scan outputs carry no data outside shift, so in the functional mode your side gets only 10 ps of the cycle and the block the rest.

Reset and PLL start-up
----------------------

``ref_rst_n`` resets the reference domain and the PLL, ``core_rst_n`` resets the core, and ``fe_rst_n`` clears the sample bus. The first two are asserted asynchronously and released through synchronizers. ``fe_rst_n`` is a synchronous input, sampled on ``fe_clk`` like the bus, so ``fe_clk`` must run while you assert it. The Fils-CSI interface document describes what each reset does alone.

You start the block as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action and result
   * - 1
     - Power ``VDD`` and ``VDDPLL``, hold ``ref_rst_n`` and ``core_rst_n`` low, hold ``test_mode`` and ``scan_en`` low, and run ``ref_clk``.
   * - 2
     - Release ``ref_rst_n``. The block holds the PLL's reset for 8 ``ref_clk`` cycles after the synchronized release and then starts the PLL with the default settings.
   * - 3
     - Wait for ``pll_lock``, which rises two ``ref_clk`` edges after the PLL locks.
   * - 4
     - After 16 more ``ref_clk`` cycles of stable lock the lock gate opens, and ``core_clk``, ``clk_out_north`` and ``clk_out_east`` start.
   * - 5
     - Release ``core_rst_n`` at any time. The core leaves reset on the 2nd and 3rd ``core_clk`` edges after both the release and stable lock.

The time from the release of ``ref_rst_n`` to the core clock depends on the PLL's lock time. With the PLL's simulation model it is about 48 ``ref_clk`` cycles (1.25 us), and the Fils-CSI PLL views document derives it for another lock time.

You change the PLL settings through a 10-bit word on ``ref_clk``. Shift it in on ``pll_cfg_data`` with ``pll_cfg_shift`` high, least significant bit first, and then raise ``pll_cfg_load`` for one cycle. The block refuses a divider of 0 or above 32 and keeps its settings. A taken load resets the core at once, stops the forwarded clocks and restarts the PLL, and the clocks return as in steps 3 and 4.

.. list-table:: PLL settings, default ``0x101``
   :header-rows: 1
   :widths: 12 16 12 60

   * - Bits
     - Field
     - Default
     - Meaning
   * - 0
     - enable
     - 1
     - PLL enable
   * - 1
     - reset
     - 0
     - Holds the PLL in reset, and the core with it unless bypass is set
   * - 2
     - bypass
     - 0
     - Passes ``ref_clk`` to ``core_clk``, so the core runs at 38.4 MHz
   * - 9:3
     - divider
     - 32
     - Output frequency in multiples of ``ref_clk``, 1 to 32

Test mode and scan
------------------

``test_mode`` and ``scan_en`` select the modes below. ``test_mode`` must be static. You may change it only while both inputs of the clock source mux (the PLL output and ``test_clk``) are stopped, or while the core is in reset, because the mux can glitch when its select changes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Functional
     - Shift
   * - ``test_mode``, ``scan_en``
     - 0, 0
     - 1, 1
   * - ``core_clk`` source
     - PLL
     - ``test_clk``
   * - Lock gate
     - Opens after stable lock
     - Forced open
   * - PLL bypass
     - From the settings
     - Forced on
   * - ``core_rst_n``, ``ref_rst_n``
     - Free
     - Held high by the tester

In shift the tester drives ``test_clk``, ``fe_clk`` and ``ref_clk`` at 5 ns, and chains 38 and 39 shift on ``fe_clk`` and ``ref_clk``. The block has 40 chains, each from ``scan_in[n]`` to ``scan_out[n]``. The lengths below are those of run R37.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Chains
     - Registers
     - Shift clock
     - Length (flops)
   * - 0 to 31
     - Chain ``k`` of ``u_partition`` ``p`` is chain ``8p + k``
     - ``test_clk``
     - 3,747 or 3,748
   * - 32 to 36
     - The top's ``core_clk`` registers
     - ``test_clk``
     - 1,040
   * - 37
     - The top's ``core_clk`` registers
     - ``test_clk``
     - 1,041
   * - 38
     - The ``fe_clk`` registers of the sample stations
     - ``fe_clk``
     - 1,348
   * - 39
     - The ``ref_clk`` registers of the PLL controller
     - ``ref_clk``
     - 48

The six reset and lock-gate synchronizer flops have no scan twin with an asynchronous clear and stay out of the chains. The kit's scan flops have only an inverting output, so a chain inverts when its stages and inverters together are odd in number. ``tests/scan_shift.sh`` prints the length and inversion of each chain of the netlist that you give it. Only shift is timed. No mode of the constraints times capture with ``test_mode`` high and ``scan_en`` low.

Partition budgets
-----------------

Each partition's ports are registered inside it, and the top end of each link is a register placed at the partition's pins, so a link is one register-to-register path across the boundary. ``make budgets`` writes the budget of each partition port into the partition budget table, ``build/budgets/partition_budgets.txt``. The windows of the partition's sign-off configuration are the following, counted from the mean clock arrival at the partition's port registers, with a ``BUFx4_ASAP7_75t_R`` at each input and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 15 22 23

   * - Ports
     - Mode
     - Input window
     - Output window
   * - ``chan_``, ``beam_``, ``power_``, ``coef_``, ``ctrl_``, ``status_``
     - both
     - 10 to 450 ps
     - -30 to 300 ps
   * - ``rst_n``
     - both
     - 10 to 350 ps
     -
   * - ``scan_in``, ``scan_out``
     - func
     - 0 to 500 ps
     - 0 to 500 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 0 to 1,600 ps
     - 0 to 1,600 ps

In run R37 the partition's port registers are clocked 288.4 ps (SS) and 178.5 ps (FF) after its ``core_clk`` pin on average, within 29.3 ps of each other at SS and 23.0 ps at FF. The top delays each partition's clock pin until its link registers arrive with those port registers, within 30 ps. The worst link register is 24.0 ps from them at SS and 26.6 ps at FF. Against the routed top of run R37, with its sign-off parasitics, every budget above holds, with 21.6 ps to spare at worst (``chan_data[118]`` of ``u_partition0``, hold at FF). The top's layout flow holds its link paths to these budgets: once the clock tree is built, it times each partition output as leaving at the latest time that its budget allows and each input against the earliest required time of its budget. If you reroute the top, keep that in your flow, because the partition's timing views alone let a top path take more of the cycle than the partition was closed to.

Views
-----

``make views`` writes the views of each level into ``build/LEVEL/handoff/``, where ``LEVEL`` is ``fils_csi`` or ``csi_partition``.

The files are ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``, ``LEVEL.v`` and ``LEVEL_physical.v``, ``LEVEL_slow.spef``, ``LEVEL_typical.spef`` and ``LEVEL_fast.spef``, and ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, which read the committed constraint files copied beside them. The partition's Liberty and LEF are the views that the top was built and signed off with. ASAP7 has one set of extraction rules, so the three SPEF files differ only by rounding. The target reads every view back (the top's timing with the partition's Liberty at each corner, each SPEF, the netlists, and every cell of the merged GDS) and fails on a missing or empty view. The constraints source the sign-off command's ``sdc.tcl`` for the mean clock arrival, so you need that file to read them as they are.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - View
     - Corners or modes
     - Contents
   * - GDS
     - one
     - The routed layout, merged with the partitions' layout at the top and with the abstracts of the memories and the PLL
   * - LEF
     - one
     - Abstract of the level
   * - Liberty
     - SS, TT, FF
     - Timing at 0.63 V and 100 C, 0.7 V and 25 C, and 0.77 V and 0 C
   * - Netlist
     - one each
     - With the physical cells (taps, fill and decaps) and without them
   * - SPEF
     - each corner
     - Extracted parasitics
   * - SDC
     - func, shift
     - The constraints of each mode

Estimates
---------

The kit's memory views (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_64x64``) are abstracts without layout, with a typical timing corner only. The following figures rest on them and are estimates.

- The timing of paths into or out of a memory, at both levels and at all corners. These cells are derated by 10% each way to stand in for the missing corners, and any slack that such a path sets is an estimate.
- The power of the block (564.1 mW in run R37) and the static drop on ``VDD`` and ``VSS``, because the memories draw only the fixed loads above and what their typical views state.
- The design rule and layout-versus-schematic checks, which stop at the abstracts of the memories and of the PLL.
- The outline, because it is sized with the memories' abstracts.

The estimates among the PLL figures are marked in the Fils-CSI PLL views document. In run R37 both levels passed ``signoff run --record``, and the views were written and read back with ``make views``, beside the flat timing and the budget table. R37 is not a release: the release bars have not been run on it. The last release is 1.0 (run R36, commit ``0658df0``), on the design before clock gating.
