Floorplan, power grid and scan
------------------------------

The die is a cross of top-level logic between four copies of the partition. The partitions fill the quadrants, each with its signal pins on the edge that faces the die's north-south axis. A vertical strip between them carries the beam grid, the engine and the report path, and a horizontal strip carries the sample bus from west to east. The PLL sits on the south edge in the vertical strip. The partition's outline follows its synthesized area, and the die follows the partitions and the two strips, so both are computed again by each run of the layout flow.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core holds its standard cells and its nine memories at 63% utilization. The flow counts the area of the synthesized netlist with every flip-flop at the size of its scan twin, since all are swapped after the floorplan, adds the memories and divides by 0.63. The core is twice as wide as it is high, so that four partitions and the strips make a die of about 2:1. The height is then rounded up to 2.16 um, a multiple of the 0.27 um row and of the 0.048 um M4 track, and the width to 1.728 um, a multiple of the 0.054 um site and of the M5 and M7 tracks. A mirrored copy then keeps its pins and rows on the top's grid. A margin of 1.08 um (four rows) lies between the core and the die on every side.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Quantity
     - Planned, 72,000 cells
     - First full synthesis, 263,064 cells
     - Run R37, 117,317 cells
     - Rule
   * - Standard cells, scan size
     - 10,300 um2
     - 37,885 um2
     - 20,825 um2
     - 0.143 um2 a cell in the plan's column
   * - Memories
     - 11,470 um2
     - 11,470 um2
     - 11,470 um2
     - eight 16.72 x 84 um and one 8.36 x 28 um
   * - Core
     - 262.3 x 131.8 um
     - 395.3 x 198.7 um
     - 316.4 x 162.0 um
     - (cells + memories) / 0.63, width = 2 x height
   * - Die
     - 266.112 x 133.92 um
     - 397.44 x 200.88 um
     - 319.68 x 164.16 um
     - core + 2 x 1.08 um, rounded up to 1.728 x 2.16 um

The first full synthesis at eight lanes came out at 3.7 times the planned cell count. In run R37, at three lanes and with the clock gates that synthesis infers, the cells and memories take 32,295 um2, so the core needs 51,262 um2. Its height of 160.1 um and the margins round up to a die height of 164.16 um (76 x 2.16 um), and the core width of 51,262 / 162.0 = 316.4 um and the margins round up to a die width of 319.68 um (185 x 1.728 um). The rounded core of 317.52 x 162.0 um is 62.8% filled. The flow computes the outline from the netlist of each run, and ``outline:`` in the floorplan log gives the figures.

Partition macros
~~~~~~~~~~~~~~~~

In the partition's own frame (``R0``, as ``u_partition0`` stands), the pins are on the east edge and the die centre lies beyond the south-east corner. The eight covariance banks stand in one row against the north edge, starting at the west edge, as four pairs that face each other across a shared pin channel. The fakeram pins are on the macro's west edge, so the west bank of each pair is mirrored (``MY``) and the east bank is not (``R0``). The pair of ``u_bank0`` and ``u_bank1`` is nearest the lanes. The basis memory of the Lanczos unit stands against the north edge east of the row, mirrored, so that its pins face the lanes. The lanes, the Lanczos unit and the link registers then fill the rest of the core, between the banks and the pins, and the strip below the banks (46 um at the planned size).

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Macro
     - Orientation
     - Place
   * - ``u_bank6``, ``u_bank4``, ``u_bank2``, ``u_bank0``
     - ``MY``
     - west bank of pairs 3 to 0, from the west edge
   * - ``u_bank7``, ``u_bank5``, ``u_bank3``, ``u_bank1``
     - ``R0``
     - east bank of the same pairs
   * - basis memory
     - ``MY``
     - north edge, one pin channel east of the row

.. list-table:: Channels
   :header-rows: 1
   :widths: 34 16 50

   * - Channel
     - Width
     - Use
   * - Pin channel inside a pair
     - 10.8 um
     - 534 memory pins and their hold buffers, about five buffers for each input
   * - Between pairs, back to back
     - 2.16 um
     - plain, no rows
   * - Core margin
     - 1.08 um
     - plain
   * - Halo around each memory
     - 1 um
     - keeps rows off the macro edge

Plain channels stay within the 12 um that the plan allows. The banks stand flush with the core's north edge, so no short row is left above them without a tap.

Partition pins
~~~~~~~~~~~~~~

All 809 signal pins are on the east edge, on M4, at least two tracks apart. That is 1 / (2 x 0.048) = 10.4 pins per um of edge, so 809 pins need 77.7 um. At 85% of the slots the cluster is 91.4 um long, and it starts at the south-east corner, next to the die centre.

M6 carries no pins because the top places two copies flipped about the x axis (MX and R180). A flip moves a pin at height y to H - y, and the M4 tracks (0.012 um offset, 0.048 um pitch) and the M6 tracks (0.016 um offset, 0.064 um pitch) can't both be met by one outline height H. With M4 alone the macro placer shifts each flipped copy by up to half a track to put its pins on the top's tracks. Each interface (``chan_``, ``beam_``, ``power_``, ``coef_``, ``ctrl_``, ``status_`` and the scan pins) is kept together, and the router orders the pins within it for short wires.

Top die
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Rule
   * - Die height
     - 2 x (partition height + 2.16 um) + horizontal strip
   * - Die width
     - 2 x die height
   * - Vertical strip
     - die width - 2 x (partition width + 2.16 um), rounded up to a multiple of 1.728 um. The flow stops if it is under 88 um.
   * - Horizontal strip
     - 44 um, rounded up to 45.36 um (21 x 2.16 um), and half of what the rounding of the vertical strip adds to the width
   * - Outer margin
     - 2.16 um

At the planned partition size the die is 635.0 x 317.5 um. With the first full synthesis it is 902.9 x 451.4 um. With the partition of run R37 (319.68 x 164.16 um) the die is 756.000 x 378.000 um, with a vertical strip of 112.32 um (65 x 1.728 um) and a horizontal strip of 45.36 um.

.. list-table:: Partitions
   :header-rows: 1
   :widths: 22 18 60

   * - Instance
     - Orientation
     - Quadrant
   * - ``u_partition0``
     - ``R0``
     - north-west, pins on its east edge, cluster at its south end
   * - ``u_partition1``
     - ``MY``
     - north-east, pins on its west edge
   * - ``u_partition2``
     - ``MX``
     - south-west, pins on its east edge, cluster at its north end
   * - ``u_partition3``
     - ``R180``
     - south-east, pins on its west edge

Each cluster of partition pins thus ends at the corner next to the die centre. The three beam-grid banks stand against the north edge at the west side of the vertical strip, the first two facing across a 10.8 um pin channel (``MY``, ``R0``) and the third mirrored, so that its pins face ``chest_ingress`` in the 22 um beside them. Below the banks the strip is left to logic, and the link registers of the two northern partitions stand at its foot, next to their pins (see Register regions). The report buffer stands at the east side of the vertical strip just below the bus strip (``R0``, pins toward the strip's middle), above the PLL.

Register regions
~~~~~~~~~~~~~~~~

Once the macros are placed, the flow puts the sample stations and the top ends of the partition links into inclusive placement regions, so that the placer can't draw them along the strips. Each region is found from the placed partitions, their pin shapes and the instance names, and it is twice the cell area of its registers (50% fill). The regions are inclusive rather than exclusive because the hold buffers at the station inputs must stand inside them, and a buffer that the repair adds belongs to no region.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Region
     - Registers
     - Place
   * - ``u_station1``
     - ``u_station1``
     - across the bus strip, 8.64 um from the west edge of the core
   * - ``u_station2``
     - ``u_station2``
     - across the bus strip, centred on the die
   * - ``u_station3``
     - ``u_station3``
     - across the bus strip, 8.64 um from the east edge of the core
   * - ``link0`` to ``link3``
     - ``u_link`` ``p`` and ``u_beam_broadcast.u_beam_station`` ``p``
     - against the ``chan_``, ``ctrl_``, ``power_``, ``coef_`` and ``beam_`` pins of ``u_partition`` ``p``, within 43.2 um of the bus strip
   * - ``report_read``
     - ``u_report_buffer.beat_data``
     - beside the report buffer's pin side, past any link region there
   * - ``report_out``
     - ``u_report_buffer.u_csi_out``
     - across the bus strip, just west of station 3, at the ``csi_`` pins

A station region spans the bus strip less the partitions' 2 um halo and a 2.16 um channel on each side. A link region starts a halo and a channel away from its partition's edge and spans the link pins' height, but no more than 43.2 um from the bus strip, which is where the pin registers were planned. Where a memory or its halo and channel lies in the band, that part of the band is moved past it. The report buffer stands in front of ``u_partition3``'s pins, so that partition's registers stand west of it, about 34 um from their pins.

Clock and repair buffers are not added to any region, and they are placed outside. The channels along the partitions and beside the memories are left for them. The 8.64 um at the die edge hold the port buffers of the bus and of the ``csi_`` ports. With 4.32 um there, ``csi_valid`` missed its budget by 31 ps at placement. Regions hold cells only, so wires and the clock tree cross them freely.

Top pins
~~~~~~~~

The partitions take M1 to M6 under themselves, so top pins sit only where an edge meets a strip.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 14 30

   * - Ports
     - Edge
     - Pins
     - Layers
     - Slots at two tracks
   * - ``chest_``, ``clk_out_north``
     - north
     - 517
     - M5, M7
     - 1,603 in 88 um
   * - ``csi_``, ``sample_out_``, ``clk_out_east``
     - east
     - 581
     - M4, M6
     - 825 in 45.36 um
   * - ``sample_in_``, ``fe_clk``, ``fe_rst_n``
     - west
     - 451
     - M4, M6
     - 825 in 45.36 um
   * - all others
     - south
     - 90
     - M5, M7
     - 16 um each side of the PLL ring

The east edge is the tightest. Its 581 pins need 581 / 18.2 = 31.9 um of the strip, 70% of the slots. The south pins keep off the stretch of edge under the PLL and its ring. The bus ports are kept in bit order.

PLL
~~~

The PLL (40 x 40 um) stands in the middle of the vertical strip, unmirrored, so that its pins face north, with its 8 um ring starting at the core's south edge. Its origin is 0.012 um east of the 0.432 um grid, which puts its M5 pins on the M5 tracks. A placement blockage keeps the ring free of cells, and the rows under it are cut. Routing blockages on M1 to M7 cover the PLL and the ring. Because the PLL's pins are on M5 at its north edge, the M5 blockage leaves a corridor above the pins, as wide as the pin row and 1 um more on each side and reaching down to the pins, through which their wires come in from the north. At the planned size the PLL ring ends about 70 um below the bus strip, and the report buffer stands in that space.

Power grid
~~~~~~~~~~

.. list-table:: Partition grid
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - straps, joined to the memories' M4 pins
   * - M6
     - 0.288 um
     - 5.4 um
     - straps and the partition's supply pins

.. list-table:: Top grid
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails in the strips
   * - M5, M6
     - 0.12, 0.288 um
     - 5.4 um
     - straps in the strips, cut at the partitions
   * - M7
     - 0.544 um
     - 10.8 um
     - straps over the whole die, joined to the partitions' M6 pins
   * - M8
     - 1.6 um
     - 21.6 um
     - straps over the whole die
   * - M9
     - 1.6 um
     - 21.6 um
     - straps over the whole die, with the supply pins

The vias from M6 to M7 are cut at a 0.078 um pitch and those from M8 to M9 at 0.114 um, because the kit's default via arrays break the deck's cut spacing there. The M9 supply pins stand for the bump array. Each is 16 um of strap, one every 43.2 um along each strap, and the rows of neighbouring straps are staggered by half of that.

``VDDPLL`` has a grid of its own over the PLL, two ``VDDPLL`` and two ``VSS`` straps on M9, 4 um wide at a 20 um pitch, joined to the PLL's M8 pins. Each ``VDDPLL`` strap carries one 16 um pin, the PLL's two dedicated bumps. The top's straps stop at the PLL's 8 um ring on M7, M8 and M9, so no ``VDD`` strap reaches it. Because the ground is shared, each ``VSS`` strap over the PLL is carried north across the ring on M9 to the first ``VSS`` strap on M8, and joined there by a via. Each also carries a 16 um ground bump over the PLL: with the joins alone the PLL's 3 mW raised its ground by 1.89% in the top's drop (run R30), and with the bumps the worst point of the top's ground grid is 1.28% (run R30b).

Scan
~~~~

After the floorplan, every flip-flop is replaced by its scan twin of the same drive (``DFFHQNx1`` to ``SDFHx1``, ``DFFLQN`` to ``SDFL``), and each scan enable is tied to ``scan_en``. ``SDFH`` has only an inverting output, so the chains invert from stage to stage. No ASAP7 scan flop has an asynchronous reset, so the reset and lock-gate synchronizers (``DFFASRHQNx1``) stay out of the chains. Synthesis doesn't use ``DFFHQx4``, which has no scan twin.

After global placement, each flop's domain is found by tracing its clock pin back through buffers, gates, clock gates and the clock mux to ``u_pll/clk_out``, ``fe_clk`` or ``ref_clk``. The flops of each domain are ordered in a snake through 10 um bands of the die and cut into chains of equal length. A chain never ends on the first stage of a synchronizer, that is a flop whose data comes from another domain or from the PLL's ``lock`` pin, so such a flop is moved back from the end. Detailed placement follows.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Chains
     - Domain
   * - partition
     - 0 to 7
     - ``core_clk``
   * - top
     - 0 to 31
     - the partitions' chains, ``8p`` to ``8p + 7`` in ``u_partition`` ``p``
   * - top
     - 32 to 37
     - ``core_clk``
   * - top
     - 38
     - ``fe_clk``
   * - top
     - 39
     - ``ref_clk``

Building and checking the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You build both levels with ``make -f flow/flow.mk -j2``. The partition runs first, from synthesis to its views, while the top is synthesized, and the top is then floorplanned and placed against the partition's views. The tools behind each step are listed in the README in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``synth``
     - ``build/LEVEL/synth/LEVEL.v`` for both levels
   * - ``csi_partition``
     - the partition through placement, and ``build/csi_partition/views/`` with its abstract LEF and its slow, typical and fast timing views
   * - ``floorplan``
     - ``build/LEVEL/floorplan/LEVEL.odb`` and ``.def``, the top's after the partition's views
   * - ``place``, ``all``
     - ``build/LEVEL/place/LEVEL.odb`` and ``.def`` for both levels
   * - ``check``
     - the floorplan and scan check on both placed DEFs

``NUM_CORES`` (8 by default) sets the threads of every tool. Each stage keeps a hash of its inputs (files, settings and tool versions) and runs again only when the hash changes, so you can edit a placement hook and restart from placement. Logs are in ``build/LEVEL/logs``.

Every stage fails on a clock pin without a clock, a loop, a constraint that names nothing, a macro that is loose, turned or outside the die, and a supply pin or net that is not connected. From placement on, it also fails on an unconstrained endpoint, an unplaced cell, an illegal placement and more than 28% SLVT cells.

``scripts/check_floorplan.py`` then holds the placed DEFs and the flow's settings to this section.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Utilization
     - ``CORE_UTILIZATION`` is 63. The floorplan's cells, taps and memories fill 63% of the partition's core, within 1 point for the rounding of the outline, and after placement at most 70%, which leaves room for the clock tree and hold repair
   * - Pins
     - partition pins on the east edge, within 60% of it from the corner next to the die centre, on M6 or below; top ports on their edges and in the strips, on M7 or below
   * - Macros
     - only ``R0``, ``MY``, ``MX`` and ``R180``, fixed and inside the die; each partition in its quadrant and orientation; the PLL unmirrored at the south edge
   * - PLL
     - no cell in the ring, the ring's placement blockage and the routing blockages on M1 to M7 present
   * - Scan
     - the chains of the table above, each complete from ``scan_in`` to ``scan_out``, one domain each, none ending on a synchronizer's first stage, every scan flop on a chain
   * - Stations
     - the centre of each station's registers within 20 um of its place, at the middle of the bus strip and at its west edge, the die centre or its east edge
   * - Link registers
     - the centre of each partition's link and beam-station registers within 36 um of its link pins, which leaves room for the report buffer (16.72 um), its clearance and the region in front of ``u_partition3``
   * - Routing layers
     - ``MAX_ROUTING_LAYER`` is M6 in the partition and M7 at the top

It prints each check and ends with a line of counts, and it exits with 1 on any miss. ``tests/cases/floorplan`` holds a wrong partition DEF and setting, and a small top DEF with one misplaced station and link group on a stand-in partition abstract (``--partition-lef``). The check must fail on both.
