Clocks, resets and the PLL
--------------------------

The engine has three functional clocks, all asynchronous to each other. The core clock comes from the on-die PLL, the sample bus runs on the front end's forwarded clock, and the PLL control logic runs on the reference clock. A fourth clock, ``test_clk``, replaces the core clock while scan chains shift.

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 30

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - ``u_pll`` ``clk_out``, through the source mux and the lock gate in ``clock_reset``
     - 813.8 ps
     - All core logic, the partitions, the memories and the two forwarded clocks
   * - ``fe_clk``
     - Pin
     - 1017.2 ps
     - The three sample stations
   * - ``ref_clk``
     - Pin
     - 26041 ps
     - ``pll_control`` and the reference reset synchronizer
   * - ``test_clk``
     - Pin
     - 5 ns
     - Replaces ``core_clk`` in shift mode

Core clock path
~~~~~~~~~~~~~~~

``clock_reset`` builds ``core_clk`` in two steps. A clock mux selects ``test_clk`` when ``test_mode`` is high and the PLL output otherwise. An integrated clock gate, the lock gate, then passes the selected clock only while the PLL has been locked long enough. Its enable is ``lock_stable`` from ``pll_control``, held low during a reference reset and synchronized by two flip-flops on the selected clock ahead of the gate, so the gate's latch always sees a settled enable and the gated clock can't glitch. The gate opens on the third rising edge of the selected clock after ``lock_stable`` rises, and closes after two more rising edges once it falls. A reference reset closes the gate through the same synchronizer, as described under Reference reset below.

The forwarded clocks ``clk_out_north`` and ``clk_out_east`` are taken after the lock gate through one clock buffer each, so they stop whenever the core is held by the gate. Each must leave its port within 30 ps of the mean arrival at its interface's port registers (Fils-CSI interface, Forwarded clocks). The tree builder hangs the clock buffer on a leaf like a register, which left the clocks 44 to 131 ps late (run R27), so after the tree the flow moves the buffer's input up the tree to the level at which the clock leaves nearest 15 ps after that mean, and adds delay cells where they bring it nearer.

The kit has no multiplexer cell, so the source mux is an AND-OR cell with an inverter on its select. It can glitch when its select changes, so ``test_mode`` must be treated as static and changed only while both clocks are stopped or the core is in reset. Synthesis must keep every instantiated clock cell (``dont_touch``).

.. list-table:: Clock and reset cells inside ``clock_reset`` and ``pll_control``
   :header-rows: 1
   :widths: 42 22 36

   * - Instance
     - Cell
     - Function
   * - ``u_source_mux/u_cell``, ``u_source_mux/u_select_inverter``
     - ``AO22x2``, ``INVx2``
     - Source mux (A1 is ``pll_clk``, B1 is ``test_clk``)
   * - ``u_gate_sync/g_reset.u_first``, ``.u_second``
     - ``DFFASRHQNx1``
     - Gate enable synchronizer, cleared by ``ref_delay[5]``
   * - ``u_lock_gate/u_cell``
     - ``ICGx1``
     - Lock gate, GCLK is ``core_clk``
   * - ``u_north_buffer/u_cell``, ``u_east_buffer/u_cell``
     - ``BUFx4f``
     - Forwarded clocks
   * - ``u_ref_reset_sync/g_reset.u_first``, ``.u_second``
     - ``DFFASRHQNx1``
     - Reference reset synchronizer
   * - ``ref_delay[5:0]``
     - flip-flops
     - Reference reset delay on ``ref_clk``
   * - ``u_core_reset_sync/g_reset.u_first``, ``.u_second``
     - ``DFFASRHQNx1``
     - Core reset synchronizer
   * - ``core_rst_n_logic``
     - flip-flop
     - Retimed core reset
   * - ``pll_control`` ``u_lock_sync/g_plain.u_first``, ``.u_second``
     - ``DFFHQNx1``
     - Lock synchronizer on ``ref_clk``

The six ``DFFASRHQNx1`` flip-flops are non-scan and stay out of the scan chains, because no scan flip-flop of the kit has an asynchronous clear. Each synchronizer alternates clear and preset between its stages, so the first stage's inverted output feeds the second stage directly with no gate between them.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Functional (``func``)
     - Shift (``shift``)
   * - ``test_mode``, ``scan_en``
     - 0, 0
     - 1, 1
   * - ``core_clk`` source
     - PLL ``clk_out``
     - ``test_clk``
   * - Lock gate
     - Follows ``lock_stable``
     - Forced open through its test enable
   * - PLL ``bypass`` pin
     - From the settings
     - Forced high
   * - Reset outputs of ``clock_reset``
     - From the synchronizers
     - The pins ``core_rst_n`` and ``ref_rst_n`` directly

In test mode both reset synchronizers are bypassed at their outputs. Scan capture then sees the reset pins alone, and a value shifted into ``lock_stable`` can't reset the core. The synchronizers' own clear inputs are left as in functional mode, because nothing reads their outputs in test mode.

Resets
~~~~~~

``core_rst_n`` and ``ref_rst_n`` are asserted asynchronously and released through synchronizers in ``clock_reset``. All other logic uses synchronous resets. ``fe_rst_n`` is a synchronous input timed like the sample bus, and it has no synchronizer.

.. list-table:: Reset outputs of ``clock_reset``
   :header-rows: 1
   :widths: 22 26 26 26

   * - Signal
     - Asserted
     - Released
     - Used by
   * - ``core_rst_n_sync``
     - At once, without a clock
     - On the 2nd ``core_clk`` edge after the clear ends
     - The forcing of ``chest_ready``, ``csi_valid`` and the partition link handshake outputs, the partitions' ``rst_n``, and ``core_rst_n_logic``
   * - ``core_rst_n_logic``
     - On the next ``core_clk`` edge
     - On the 3rd ``core_clk`` edge after the clear ends
     - The synchronous reset of all top-level core logic
   * - ``ref_rst_n_sync``
     - On the 4th ``ref_clk`` edge after ``ref_rst_n`` falls
     - On the 6th ``ref_clk`` edge after ``ref_rst_n`` rises
     - ``pll_control`` (synchronous use)

The core reset synchronizer is cleared while any of these holds: ``core_rst_n`` is low, the reference reset synchronizer is in reset, or ``lock_stable`` is low. A partition takes ``core_rst_n_sync`` on its ``rst_n`` port and uses it directly, as the synchronous reset of its logic and to force its handshake outputs low.

Note that ``core_rst_n_logic`` is a flip-flop on the gated clock. If the core is reset while the gate is closed, the logic takes the reset on the first edges after the gate opens, and the synchronizer keeps ``core_rst_n_sync`` low for two of them.

What each reset does alone:

- ``core_rst_n`` resets the core domain as described above. The clock keeps running. The PLL, its settings and the sample bus are not affected.
- ``ref_rst_n`` resets the core domain at once, closes the lock gate and restarts the PLL, as described under the reference reset below. The sample bus is not affected.
- ``fe_rst_n`` clears the sample bus, as described under the sample stations. The core and the PLL are not affected.
- A settings load that is taken resets the core domain at once and restarts the PLL, as described under the settings port.

Start-up
~~~~~~~~

The sequence below counts ``ref_clk`` edges and uses the PLL's simulation model, which locks 16 cycles after its reset falls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Event
   * - 1
     - ``ref_rst_n`` rises. ``ref_rst_n_sync`` rises on the 6th ``ref_clk`` edge.
   * - 2
     - The PLL reset pin stays high for 8 ``ref_clk`` cycles after ``ref_rst_n_sync`` rises, with the default settings on the other PLL pins.
   * - 3
     - The PLL locks. ``pll_lock`` rises two ``ref_clk`` edges later.
   * - 4
     - ``lock_stable`` rises on the 16th consecutive ``ref_clk`` edge at which ``pll_lock`` is high.
   * - 5
     - The lock gate opens on the 3rd edge of the PLL clock. ``core_rst_n_sync`` rises on the 2nd ``core_clk`` edge and ``core_rst_n_logic`` on the 3rd.

With the model, ``core_clk`` starts about 48 ``ref_clk`` cycles (1.25 us) after ``ref_rst_n`` rises. When lock falls, ``lock_stable`` falls on the 3rd ``ref_clk`` edge after it, which resets the core at once and closes the gate.

Reference reset
~~~~~~~~~~~~~~~

``ref_rst_n`` may fall at any time. The lock gate then closes on its own clock before any PLL pin changes, so the last pulse on ``core_clk`` and the forwarded clocks is whole. The sequence counts ``ref_clk`` edges from the fall of ``ref_rst_n``. If ``ref_rst_n`` falls just before an edge, the synchronizers can take it one edge later.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Event
   * - 1
     - ``ref_rst_n`` falls. The reference reset synchronizer is cleared at once, which clears the core reset synchronizer and drops the gate request. ``core_rst_n_sync`` falls without a clock, and ``core_rst_n_logic`` falls on the next ``core_clk`` edge.
   * - 2
     - The gate enable synchronizer takes the request on the selected clock. The gate passes its last pulse on the 2nd rising edge of that clock and then holds ``core_clk``, ``clk_out_north`` and ``clk_out_east`` low. In bypass that clock is ``ref_clk``, so this step ends on the 2nd ``ref_clk`` edge.
   * - 3
     - ``ref_rst_n_sync`` falls on the 4th ``ref_clk`` edge. Until the 5th edge the PLL pins keep their values and the PLL clock runs.
   * - 4
     - On the 5th edge ``pll_control`` returns the settings and the shift register to their defaults, drops ``lock_stable`` and raises the PLL reset pin, which stops the PLL clock.
   * - 5
     - On the 6th edge ``ref_delay[5]`` clears the gate enable synchronizer. If the core was running, the synchronizer already holds the gate closed from step 2. At power-up the clear closes the gate from an unknown state while no clock runs.
   * - 6
     - ``ref_rst_n`` rises. ``ref_rst_n_sync`` rises on the 6th ``ref_clk`` edge after it, and the PLL restarts, relocks and opens the gate as in steps 2 to 5 of the start-up.

The sequence runs to its end even if ``ref_rst_n`` is low for less than four cycles, because ``ref_rst_n_sync`` is the reference reset synchronizer's output delayed by four ``ref_clk`` cycles. The gate request stays low until every stage of ``ref_delay`` is high again, so the gate can't reopen before ``pll_control`` has dropped ``lock_stable``.

At power-up, if the selected clock runs before step 5, the gate enable synchronizer closes the gate on that clock as in step 2, and up to two whole pulses can pass first.

PLL settings port
~~~~~~~~~~~~~~~~~

The PLL settings are a 10-bit register in ``pll_control`` on ``ref_clk``. You write it through a shift register of the same width. On each ``ref_clk`` edge at which ``pll_cfg_shift`` is high, ``pll_cfg_data`` is shifted in, least significant bit first, so after ten shifts the first bit sent is bit 0. On each edge at which ``pll_cfg_load`` is high the shift register's word becomes the settings, unless its divider is zero or above 32. Such a load is refused, and the settings, the PLL and ``lock_stable`` stay as they were. Keep ``pll_cfg_load`` high for exactly one cycle, because every cycle in which it is high is a separate load. A bit shifted on the same edge as a load is not part of the loaded word.

.. list-table:: PLL settings
   :header-rows: 1
   :widths: 10 14 12 64

   * - Bits
     - Field
     - Default
     - Meaning
   * - 0
     - enable
     - 1
     - PLL enable pin
   * - 1
     - reset
     - 0
     - Holds the PLL reset pin high. The core then stays in reset unless bypass is set.
   * - 2
     - bypass
     - 0
     - The PLL passes ``ref_clk`` to its output. The lock wait is skipped, so the core runs at 38.4 MHz even with enable low.
   * - 9:3
     - divider
     - 32
     - Output frequency in multiples of ``ref_clk``, 1 to 32

The default word is ``0x101`` (1.2288 GHz). ``ref_rst_n`` returns both the settings and the shift register to it, so a load without any shift after a reference reset applies the defaults again.

A taken load restarts the PLL in three phases.

#. On the load edge ``lock_stable`` falls, so the core is reset at once and the lock gate closes after two more edges of the PLL clock.
#. The PLL pins keep their old values for 4 ``ref_clk`` cycles, so the gate is closed before the PLL output changes, even in bypass where the PLL clock is ``ref_clk``.
#. The pins then take the new settings, and the PLL reset pin is high for 8 cycles. After that ``lock_stable`` rises as in steps 3 to 5 of the start-up.

A load during a restart starts the sequence again. The PLL pins ``enable``, ``reset``, ``bypass`` and ``divider`` come straight from ``ref_clk`` registers and are timed to the PLL's 120 ps setup and 40 ps hold. The ``bypass`` pin is also forced high by ``test_mode``, which is static. ``pll_lock`` is the PLL's ``lock`` synchronized to ``ref_clk`` and shows the PLL's own lock, not ``lock_stable``.

PLL simulation model
~~~~~~~~~~~~~~~~~~~~

``views/core_pll.sv`` models the black box for both simulators. It measures the ``ref_clk`` period and generates ``divider`` output periods from each rising edge of ``ref_clk``, so ``clk_out`` stays phase aligned with the reference and rounding never accumulates. The output runs while ``enable`` is high, ``reset`` is low and ``divider`` is stable and nonzero. ``lock`` rises 16 ``ref_clk`` cycles (parameter ``LOCK_CYCLES``) after that, and falls at once on reset, disable or a divider change. With ``bypass`` high, ``clk_out`` is ``ref_clk`` itself.

Sample stations
~~~~~~~~~~~~~~~

The sample bus crosses the die in three ``sample_station`` instances, ``u_station1`` at the west edge, ``u_station2`` at the centre and ``u_station3`` at the east edge. Each holds the 448-bit data in plain flip-flops without reset or clock gate, and a valid bit with a synchronous clear.

.. list-table:: ``sample_station`` ports
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fe_clk``
     - in
     - 1
     - Bus clock
   * - ``fe_rst_n``
     - in
     - 1
     - Bus reset to be registered
   * - ``fe_rst_n_q``
     - out
     - 1
     - ``fe_rst_n`` registered on ``fe_clk``
   * - ``clear_n``
     - in
     - 1
     - Clears the valid bit on the next edge when low
   * - ``in_valid``, ``in_data``
     - in
     - 1, 448
     - Sample from the previous station or the pins
   * - ``out_valid``, ``out_data``
     - out
     - 1, 448
     - Sample to the next station or the pins

The top connects the stations as follows. ``u_station1`` takes the pin ``fe_rst_n``, and its ``fe_rst_n_q`` drives ``clear_n`` of all three stations. ``u_station2`` and ``u_station3`` have ``fe_rst_n`` tied high and ``fe_rst_n_q`` open. The data and valid of each station feed the next, and ``u_station3`` drives ``sample_out_valid`` and ``sample_out_data``.

This gives the following timing, counted in ``fe_clk`` edges.

- A sample that the front end presents on edge ``n`` is taken by station 1 on edge ``n+1`` and appears at the output pins after edge ``n+3``.
- When ``fe_rst_n`` is sampled low on edge ``n``, the valid bits of all three stations are cleared on edge ``n+1``. Every sample still inside the stations is dropped, and so is a sample taken by station 1 on edge ``n+1``.
- When ``fe_rst_n`` is first sampled high on edge ``m``, the sample presented in the following cycle is taken on edge ``m+1`` and carried.

The registered reset must reach the east station within one ``fe_clk`` cycle, about 560 um from the west edge, so the router has to buffer that net as a timed path.

Memory wrappers
~~~~~~~~~~~~~~~

Every memory is instantiated through a wrapper whose macro instance is ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Wrapper
     - Macro
     - Ports
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``regfile_64x64``
     - ``fakeregfile_64x64``
     - ``clk``, ``re``, ``raddr[5:0]``, ``rdata[63:0]``, ``we``, ``waddr[5:0]``, ``wdata[63:0]``

A write replaces the whole word. Read data is registered on the clock edge and holds its value while ``ce`` (``re`` for the register file) is low. A read of the word being written returns the old word. The register file's read and write clocks are both ``clk``, and its bit mask is tied high.

The behavioural models in ``tb/models`` follow these rules. Use them in every simulation in place of the kit's models, which OR the written data into the word.

Clock trees
~~~~~~~~~~~

The layout flow builds every tree with the router's tree builder, from LVT buffers (``BUFx4f`` to ``BUFx12f``), with skew bounded to 25 ps and no tree delayed to match another. Before the tree is built, the memories' clock pins are taken off the clock net. Afterwards each is hung on the nearest leaf of the register tree that hangs from its own clock with no inferred gate between, so that a memory is clocked with the registers around it rather than on a macro tree of its own. The constraints are then read again with the tree built, so that every port budget counts from the mean arrival at the port registers, and setup and hold are repaired against the propagated clocks.

In the partition, ``core_clk`` enters at its pin on the east edge and drives 29,981 registers and the clock pins of nine memories (ten pins) through seven levels. The top's tree reaches each partition's ``core_clk`` pin early by the partition's own insertion delay, which the partition's timing view gives, so that the top's link registers at the partition pins are clocked with the partition's port registers. ``fe_clk`` runs from its west pin along the bus strip and is balanced over all three sample stations. ``ref_clk`` drives the PLL controller's registers beside the PLL.

.. list-table:: Clock insertion delay at SS after routing (run R37)
   :header-rows: 1
   :widths: 22 18 14 14 14 18

   * - Level and clock
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew at port registers (ps)
   * - partition ``core_clk``
     - 29,981 registers
     - 256.6
     - 292.4
     - 343.4
     - 29.3
   * - top ``core_clk``
     - 6,245 registers
     - 439.2
     - 486.8
     - 541.6
     - 16.5
   * - top ``fe_clk``
     - 1,348 registers
     - 323.3
     - 351.5
     - 379.7
     - 6.7
   * - top ``ref_clk``
     - 50 registers
     - 102.1
     - 113.7
     - 124.4
     - 1.6

The figures come from ``flow/scripts/clock_report.tcl``, which ``make -f flow/flow.mk LEVEL=... clocks`` runs on the routed level one corner a session. It gives the mean of the early and late arrival, so derates are not counted as skew. It also holds each group of the top's link registers within 30 ps of the partition's port registers, from the partition pin's arrival plus the mean inside the partition. In R37 the link registers are 9.3 to 19.5 ps early on average at SS, and 24.0 ps from the partition's port registers at worst, so that check passes. The top's core tree reaches each partition pin through the source mux, the lock gate and four buffers, and the registers behind the lock gate through 15 to 18 cells.

Clock gates
~~~~~~~~~~~

Every register bank of 8 bits or more that loads under an enable is clock-gated. Synthesis infers the gates, one ``ICGx2`` for each set of 8 registers or more that share an enable, and leaves smaller sets with their hold multiplexers. Where an enable comes too late for a gate or crosses a timing exception, synthesis keeps the multiplexer, so the RTL gates those banks itself through the ``clock_gate`` wrapper. The inferred gates come out of synthesis with their test enables tied low. After the floorplan the flow connects each of them to ``test_mode``, so every gate is open in the shift mode. The lock gate and the gates of the RTL take ``test_mode`` from the RTL.

.. list-table:: Clock gates (run R37)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level
     - Inferred gates
     - Gates of the RTL
     - Registers behind a bank's gate
     - Registers
   * - partition
     - 1,397
     - 0
     - 16,230
     - 29,981
   * - top
     - 436
     - 13, the lock gate among them
     - 5,826
     - 7,643

The tree builder balances the branches behind each gate against the rest of the tree, so a gate's clock pin arrives before its registers' pins by the gate's own delay and the buffers behind it, and a gate's enable has that much less of the cycle than a register's data input. After the tree, a memory's clock pin hangs only on a leaf of its own clock that no inferred gate drives, and a port register moves only to another leaf behind its own gate, so that the balancing steps never change which enable a register sees.

``scripts/clock_gating.py`` checks each routed netlist. It finds the clock gate above every register, checks that every gate's test enable comes from ``test_mode`` through buffers alone, and finds, for each register that synthesis built with an enable and that no gate drives, the function of its data cone's inputs under which it keeps its value. Registers that keep their value under the same function form one bank, and the check fails on a bank of 8 registers or more free of gates.

Simulation
~~~~~~~~~~

The RTL instantiates kit cells, so simulations read the platform's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` where they lie. Verilator evaluates the table model of ``DFFASRHQNx1`` in the wrong scheduling region, and the second stage of a synchronizer then takes the first stage's new value, so a reset releases one edge early. Verilator runs must read a plain model of that cell ahead of the kit file, and ``tests/unit_clocking.sh`` shows how.

``tests/unit_clocking.sh`` runs the unit benches ``pll_control_tb`` and ``clock_reset_tb`` in the simulator and in Verilator and ends with a count of passed and failed runs. The simulator is started through the hook ``tools/hooks/simulate``, which takes a source list, a top and a seed. ``clock_reset_tb`` also checks the three sample stations against a reference model of the timing above.
