Fils-CSI PLL views
==================

The core PLL ``core_pll`` (instance ``u_pll``) multiplies the 38.4 MHz ``ref_clk`` by its divider setting and drives ``core_clk``, 1.2288 GHz at the default divider of 32. It is a black box in the design. The project stands in for it with four views in ``views/``: the abstract ``core_pll.lef``, the timing views ``core_pll_ss.lib``, ``core_pll_tt.lib`` and ``core_pll_ff.lib``, and the behavioural model ``core_pll.sv``.

Each figure in these views either follows from a requirement that the Fils-CSI specification states for the PLL, or is an estimate made by the project. The tables below mark each one. When the views of the real PLL are delivered, you should compare the estimates first, because the floorplan, the constraints and the drop analysis are built on them.

Requirements
------------

The views rest on the requirements below, which the Fils-CSI specification gives in the sections named.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Item
     - Requirement
     - Section
   * - Size
     - 40 x 40 um, with the signal pins on the north edge
     - Constraints (PLL view)
   * - Control inputs
     - ``enable``, ``reset``, ``bypass`` and ``divider[6:0]`` need 120 ps of setup and 40 ps of hold to ``ref_clk``
     - Clocks, resets and the PLL (PLL settings port)
   * - ``lock``
     - Asynchronous
     - Constraints (PLL view)
   * - Keep-out
     - An 8 um ring free of cells, and no signal routing on M1 to M7 over the macro or its ring
     - Floorplan, power grid and scan (PLL)
   * - Supplies
     - ``VDDPLL`` at 0.7 V from two dedicated bumps, never joined to ``VDD``, and ``VSS`` shared with the core
     - Power
   * - Load
     - 3 mW, with a static drop limit of 2% on ``VDDPLL``
     - Power

Abstract
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Figure
     - Value in the LEF
     - Basis
   * - Size
     - ``SIZE 40.000 BY 40.000``, ``CLASS BLOCK``
     - Requirement
   * - Orientations
     - ``SYMMETRY X Y`` (R0, MY, MX and R180)
     - Project. The floorplan places the PLL in R0 only, so that its pins face north.
   * - Signal pin side
     - North edge, each pin from y = 39.616 um to the edge
     - Requirement
   * - Signal pin layer and shape
     - M5, 0.024 x 0.384 um
     - Project. M5 is a vertical layer that the top routes signals on, so the wires come in from the north. The width is the kit's M5 width, and the length is an estimate.
   * - Signal pin positions
     - Centres at x = 8.64 um and then every 1.92 um, west to east: ``ref_clk``, ``enable``, ``reset``, ``bypass``, ``divider[0]`` to ``divider[6]``, ``lock``, ``clk_out``
     - Estimate. Both figures are whole multiples of the 0.048 um M5 pitch, so the pins land on the top's M5 tracks when the macro's origin is placed 0.012 um east of the 0.432 um grid.
   * - Supply pins
     - ``VDDPLL`` and ``VSS``, four M8 stripes each, 1.6 um wide from x = 0.4 to 39.6 um, ``VDDPLL`` centred at y = 2.4, 12.0, 21.6 and 31.2 um and ``VSS`` at 7.2, 16.8, 26.4 and 36.0 um
     - The two nets follow from the requirement. The layer and the stripes are estimates, placed above the blocked layers so that the top's M9 straps can reach them.
   * - Obstructions
     - M1 to M7 over the whole macro
     - Requirement
   * - Keep-out ring
     - Not in the abstract
     - Requirement. The top's floorplan adds a placement blockage and routing blockages on M1 to M7 that cover the macro and an 8 um ring around it.

The M5 obstruction covers the pins as well. The floorplan therefore leaves M5 open in a corridor above the pin row, 1 um wider than the row on each side, through which the pin wires come down from the north.

Timing views
------------

The three views differ only in their conditions and in the arcs of ``lock``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Figure
     - SS
     - TT
     - FF
     - Basis
   * - Conditions
     - 0.63 V, 100 C
     - 0.7 V, 25 C
     - 0.77 V, 0 C
     - The kit's standard-cell corners. 0.7 V is the ``VDDPLL`` requirement. That ``VDDPLL`` moves with ``VDD`` at SS and FF is an estimate.
   * - Setup of ``enable``, ``reset``, ``bypass`` and ``divider`` to the rise of ``ref_clk``
     - 120 ps
     - 120 ps
     - 120 ps
     - Requirement, for rising and falling data
   * - Hold of the same pins
     - 40 ps
     - 40 ps
     - 40 ps
     - Requirement, for rising and falling data
   * - Delay from ``enable`` (positive unate) and ``reset`` (negative unate) to ``lock``
     - 200 ps
     - 150 ps
     - 110 ps
     - Estimate
   * - Transition at ``lock``
     - 40 ps
     - 30 ps
     - 25 ps
     - Estimate

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Value at every corner
     - Basis
   * - Arc from ``ref_clk`` to ``lock``
     - None
     - Requirement, because ``lock`` is asynchronous
   * - Arcs to ``clk_out``
     - None
     - Project. The constraints create ``core_clk`` on this pin.
   * - Supply pins
     - ``VDDPLL`` primary power, ``VSS`` primary ground
     - Requirement
   * - Area
     - 1600 um2
     - Requirement, from the size
   * - Capacitance of ``ref_clk``
     - 1.2 fF
     - Estimate
   * - Capacitance of the other inputs
     - 0.6 fF
     - Estimate
   * - Maximum transition at the inputs
     - 320 ps
     - Estimate, taken from the kit's default for its cells
   * - Maximum load on ``lock`` and ``clk_out``
     - 15 fF
     - Estimate
   * - Power
     - None in the views
     - The 3 mW load of the requirement is given to the drop analysis in the top's sign-off configuration (``power.macro_mw``).

``lock`` rises asynchronously, and the two-stage synchronizer in ``pll_control`` takes it. It falls at once when ``enable`` falls or ``reset`` rises. The arcs from ``enable`` and ``reset`` model that fall, and they also make ``lock`` a start point, so that the synchronizer's first stage is a constrained endpoint. The arcs carry a rise as well, which gives no lock time.

The views give ``clk_out`` no latency, jitter, duty cycle or slew. The timer takes ``core_clk`` as ideal at the pin, so the first clock buffer must stand at the pin, and the 15 fF limit keeps it there. You must check the real PLL's jitter and duty cycle against the clock uncertainty of ``core_clk`` (25 ps for setup and 8 ps for hold) once its data are known.

Behavioural model
-----------------

The model serves both simulators and has the ports of the abstract without the supplies.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Behaviour
     - Model
     - Basis
   * - Output frequency
     - ``divider`` times the measured ``ref_clk`` frequency, restarted on each rise of ``ref_clk`` so that it stays phase aligned and rounding does not accumulate
     - Specification (PLL settings port), where the divider gives the output in multiples of ``ref_clk``
   * - Bypass
     - ``clk_out`` is ``ref_clk``
     - Specification (PLL settings port)
   * - Running
     - While ``enable`` is high, ``reset`` is low and ``divider`` is nonzero and unchanged since the last rise of ``ref_clk``
     - Project
   * - Lock time
     - 16 ``ref_clk`` cycles after the PLL starts running (parameter ``LOCK_CYCLES``)
     - Estimate
   * - Loss of lock
     - ``lock`` falls at once on reset, disable or a divider change
     - Project, matched by the arcs of the timing views
   * - Output waveform
     - 50% duty cycle, no jitter, no slew
     - Estimate

In the model ``lock`` rises on an edge of ``ref_clk``. The real ``lock`` is asynchronous, and the synchronizer takes either.

The start-up time depends on the lock time. From the rise of ``ref_rst_n`` the core clock starts after 32 ``ref_clk`` cycles plus the PLL's lock time, that is 6 cycles for the reference reset synchronizer and its delay stages, 8 cycles of PLL reset, 2 cycles for the lock synchronizer and 16 cycles of stable lock. With the model's 16 cycles that is about 48 cycles (1.25 us), the figure that the Fils-CSI interface document quotes. The sequence itself is given in the specification (Clocks, resets and the PLL, Start-up).

Supply
------

``VDDPLL`` has a grid of its own over the PLL and two dedicated bumps, and the ``VDD`` straps stop at the 8 um ring. The Fils-CSI integration guide gives the bump positions. The drop analysis draws the 3 mW load at the PLL. In run R27 the top's sign-off run found a static drop of 0.03% on ``VDDPLL``, against the 2% limit.
