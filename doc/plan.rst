Fils-CSI specification
======================

Fils-CSI is the Type II CSI engine of the handset modem. It takes channel estimates for 32 CSI-RS ports and 4 receive antennas, accumulates a 32 x 32 covariance for each of 16 subbands, projects it onto an oversampled 2D DFT beam grid, selects the four strongest orthogonal beams, extracts the two leading eigenvectors of each subband's 8 x 8 reduced matrix and sends a quantized report to the uplink control encoder. It also carries the front end's sample bus from its west edge to its east edge. It is built in ASAP7 and runs at 1.2288 GHz, ten times the 122.88 Msps sample rate.

The ports, packets, report format and reset behaviour that you can see from outside are in the Fils-CSI interface document. This document is the specification behind them.

Levels and sizes
----------------

The engine is one top level and four copies of one hardened partition.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 18 40

   * - Level
     - Module
     - Instances
     - Planned cells
     - Memories
   * - top
     - ``fils_csi``
     - 1
     - 28,000
     - three ``fakeram_256x128`` (beam grid), one ``fakeram_256x64`` (report buffer), PLL black box ``core_pll``
   * - partition
     - ``csi_partition``
     - 4
     - 72,000 each
     - eight ``fakeram_256x128`` (covariance banks), one ``fakeregfile_64x64`` (Lanczos basis)

The total is about 316,000 cells and 40 SRAMs. The cell counts are estimates. The partition's size follows its one parameter, ``LANES``, the number of complex MAC lanes, which may be set from 3 to 9. Its value is chosen once from the first full synthesis: the value whose placed cell count comes nearest 72,000 is taken, and the counts are recorded in the run records. Nothing is added to or removed from the function to reach a count. The first full synthesis gave 252,126 cells at 8 lanes and 189,293 at 3 (runs R1 and R2), above the estimate at every accepted value, so ``LANES`` is 3. After the units were reduced the partition synthesizes to 131,604 cells at 3 lanes (run R13). With the shorter multiplier paths of the RTL freeze it synthesizes to 137,532 cells (run R25).

RTL freeze
----------

The RTL is frozen at commit ``2e0e67e``. A later change to it needs a reason from a sign-off report, a review finding or a failing test, and its run record names that reason. At the freeze the levels measure as follows (run R25).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Partition cells, synthesized
     - 137,532 at 3 lanes, 22,835 um2 at scan-flop size
   * - Partition memories
     - 11,470 um2 (eight ``fakeram_256x128`` and one ``fakeregfile_64x64``)
   * - Partition outline at 63% utilization
     - 330.048 x 168.480 um, core 327.888 x 166.320 um (62.9% filled)
   * - Top die
     - 773.280 x 386.640 um, exactly 2:1, long side east to west

With the word-wide multiplier rows (run R34) and the clock gates that synthesis infers (run R37), the partition synthesizes to 117,317 standard cells, 20,825 um2 at scan-flop size. Its outline at 63% utilization is 319.680 x 164.160 um (52,479 um2), with a core of 317.520 x 162.000 um (62.8% filled), and the top's die is 756.000 x 378.000 um, still 2:1 (run R37).

The top's outline follows from the partition's, two partitions and the vertical strip across and two partitions and the bus strip up, so a change of the partition's outline moves every figure of the top's floorplan.

Normal operation
----------------

An occasion runs as follows.

#. The channel estimator sends RB packets. The top's ingress maps each RB to its subband with the active subband map and sends it to partition ``subband div 4`` over that partition's ``chan_`` link. The partition holds the RB in its sample buffer, and its lanes add the RB's outer products into the covariance banks.
#. An end-of-occasion packet makes the shadow configuration active and starts the engine. The top reads the beam grid one beam at a time and broadcasts it to the four partitions, which load ``LANES`` beams into their lanes and stream their covariance blocks past them. Each partition returns each beam's power on both polarizations, summed over its four subbands.
#. The top's beam selector adds the four partitions' powers by beam, keeps the four strongest beams of each rotation group and selects the group with the largest sum. Its four beams are orthogonal.
#. The selection is broadcast. Each partition forms the 8 x 8 reduced matrix of each of its subbands, runs eight Lanczos steps on it, solves the tridiagonal matrix for the two leading eigenvectors, forms the Ritz vectors and sends the coefficients to the top.
#. The top quantizes amplitude and phase, assembles the report in the report buffer and sends it on ``csi_``. The partitions' covariance banks are cleared as soon as the solve is done, so that the next occasion's RBs can be taken while the report is sent.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Phase
     - Cycles at ``LANES``
     - At 8 lanes
   * - Accumulation of one RB
     - ``4096 / LANES`` and the pipeline
     - 512
   * - Projection of a 256-beam grid
     - ``ceil(256 / LANES) x (2048 + overhead)``, overhead at most 40
     - 65,536 and overhead
   * - Lanczos step
     - fixed, at most 40 at 8 lanes
     - at most 40

The projection pass is the requirement's throughput figure: about 524,288 lane-cycles for each partition, bounded at 550,000 by the sign-off goal ``projection_lane_cycles``. The partition bench measures it.

Sections
--------

.. include:: plan/formats.rst

.. include:: plan/partition.rst

.. include:: plan/eigensolver.rst

.. include:: plan/top.rst

.. include:: plan/clocking.rst

.. include:: plan/constraints.rst

.. include:: plan/floorplan.rst

Power
-----

The partitions use M1 to M6 for signals and their own grid, with power pins on M6. The top routes signals on M1 to M7, and M8 and M9 carry power from a bump array. The static drop allowed by the requirements, 3% on ``VDD`` and ``VSS``, is shared between the levels because their drops add: 2.0% at the top and 1.0% in a partition. ``VDDPLL`` (0.7 V) comes from two dedicated bumps over the PLL, is held to 2% and is never joined to ``VDD``, so the ``VDD`` straps stop short of the PLL. ``VSS`` is shared.

The drop analysis assumes one access per cycle on every memory: 2.5 mW for each 256x128, 1.5 mW for the 256x64, 1.0 mW for the 64x64 and 3 mW for the PLL. At the top, each partition is a load of its own: its 21 mW of memory power plus the logic power measured on its own workload, drawn at its M6 supply pins. The partition's own 1.0% analysis starts from those pins and can't show the top's share.
