R1 to R4: first full synthesis and placement
============================================

Commit ``6ca0f9c``, with ``LANES`` set to 3 in ``csi_partition`` for R2 to R4 (the only change). Synthesis at the SS corner with LVT, RVT and SLVT cells, every register kept.

Sizing
------

.. list-table::
   :header-rows: 1

   * - Run
     - ``LANES``
     - Cells
     - Registers
     - Cell area (um2)
   * - R1
     - 8
     - 252,126
     - 36,681
     - 45,404
   * - R2
     - 3
     - 189,293
     - 30,759
     - 37,160

A lane costs about 12,500 cells, so the count at every accepted value of ``LANES`` lies far above the planned 72,000. ``LANES`` is therefore set to 3, the smallest value the requirements accept, and the partition is brought under the sign-off machine's limit of about 110,000 cells by reducing the units themselves. The placement map of R3 shows why: the eigensolver's registers (yellow) cover about half of the core, with the lanes (blue, purple, orange) in the south-west and the sample buffer (magenta) beside the pins.

Timing
------

R3 placed the partition at 3 lanes with a worst setup slack of -785.6 ps. The worst paths lie in the eigensolver and in the lanes, whose final adders after the carry-save rows were built as chains of full adders:

.. code-block:: text

   Startpoint: u_lane[1].u_mac.row_real[17]$_DFFE_PP_
   Endpoint: u_lane[1].u_mac.c1_term[44]$_DFF_P_
       3    3.5  111.6   67.2  983.3 ^ _284655_/CON (FAx1_ASAP7_75t_L)
                            1533.3   data arrival time
                            -785.6   slack (VIOLATED)

R4 placed the top on R3's views with -380.3 ps. Its worst paths ran from ``core_rst_n`` and ``test_mode`` through the reset bypass muxes of ``clock_reset``, which only the shift mode uses: the flow's constraints left ``test_mode`` free. They now hold it low. The remaining top paths end at the partitions' pins, whose timing view carries the partition's own misses (``rst_n`` needs 680 ps inside the partition).

What followed: an area and timing pass on the eigensolver (about 90,000 cells at R1) and the partition datapath, and ``test_mode`` held low in the top's flow constraints.

Not checked in these runs: hold (the clock tree is not built), routing, and the early sign-off.
