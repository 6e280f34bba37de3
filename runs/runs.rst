Fils-CSI runs
=============

Every run of the layout flow that decided something is listed here, failed ones too. R12 records the benches' run time and the partition's mutants, which have no layout figures. Slacks are by the flow's own timing at the stage reached, with 5% derates and the specified uncertainty: at SS with ideal clocks and wires estimated from placement up to placement, and from the clock tree on at SS and FF together with propagated clocks, on wires extracted from the routed layout after routing. Each run from R16 on also has a DRC count from the router. Hold, overflow and DRC counts are given from the stages that produce them. Each record names its commit; ``+`` marks a change on top of that commit that the record states.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 12 12 14 8 8 8 16

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - R1
     - 6ca0f9c
     - partition, 8 lanes
     - synthesis
     - -1,052 (estimate)
     - -7,337,991
     - -
     - -
     - -
     - 252,126 cells, 45,404 um2
   * - R2
     - 6ca0f9c +
     - partition, 3 lanes
     - synthesis
     - -1,108 (estimate)
     - -6,739,963
     - -
     - -
     - -
     - 189,293 cells, 37,160 um2
   * - R3
     - 6ca0f9c +
     - partition, 3 lanes
     - placement
     - -785.6
     - -3,887,663
     - -6.9
     - -
     - -
     - 220,018 cells, die 354.2 x 181.4 um
   * - R4
     - 6ca0f9c +
     - top
     - placement
     - -380.3
     - -629,404
     - -318.4
     - -
     - -
     - 37,229 cells, die 800.9 x 412.6 um
   * - R5
     - 6ca0f9c +
     - top
     - placement
     - -217.6
     - -17,489
     - -8.0
     - -
     - -
     - 36,643 cells
   * - R6
     - a007b72
     - partition, 3 lanes
     - placement
     - -247.8
     - -57,954
     - -
     - -
     - -
     - 147,848 cells (131,435 synthesized)
   * - R7
     - a007b72 +
     - partition, 3 lanes
     - placement
     - -166.2
     - -52,778
     - -
     - -
     - -
     - 147,521 cells (130,909 synthesized)
   * - R8
     - e2e3feb
     - partition, 3 lanes
     - placement
     - -91.1
     - -1,466
     - +9.9
     - -
     - -
     - 138,000 cells (126,412 at floorplan)
   * - R9
     - e2e3feb
     - top
     - placement
     - -33.4
     - -216
     - -8.0
     - -
     - -
     - 36,839 cells
   * - R10
     - e0b0905
     - partition, 3 lanes
     - placement
     - -141.1
     - -21,994
     - +11.1
     - -
     - -
     - 142,100 cells (129,180 at floorplan)
   * - R11
     - e0b0905
     - top
     - placement
     - -59.5
     - -146
     - -
     - -
     - -
     - 38,860 cells, die 756 x 378 um (2:1)
   * - R13
     - 97f873b
     - partition, 3 lanes
     - placement
     - -174.4
     - -27,144
     - -
     - -
     - -
     - 144,080 cells (131,604 at floorplan)
   * - R14
     - 97f873b
     - top
     - placement
     - -195.1
     - -15,187
     - -
     - -
     - -
     - 38,777 cells, die 756 x 378 um
   * - R15
     - 5da6278
     - top
     - placement
     - +4.5
     - 0
     - -8.0
     - -
     - -
     - 38,749 cells, die 756 x 378 um
   * - R16
     - 6a8407e
     - partition, 3 lanes
     - GDS
     - (+39.7, no wires)
     - 0
     - (-23.4)
     - 0
     - 0
     - 152,730 cells
   * - R17
     - 6a8407e
     - partition, 3 lanes
     - GDS
     - +11.7
     - 0
     - +6.3
     - 0
     - 0
     - 152,732 cells
   * - R18
     - 6a8407e
     - top
     - global route, stopped (pins off track)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R19
     - 6a8407e
     - partition, 3 lanes
     - GDS
     - +1.2 (+10.6 sign-off)
     - 0
     - +17.1
     - 0
     - 0
     - 152,824 cells, die 324.9 x 166.3 um
   * - R20
     - 6a8407e
     - top
     - detailed route, stopped (PLL pins)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R21
     - 6a8407e
     - top
     - GDS
     - -28.4
     - -717.9
     - -65.7
     - 0
     - 2
     - 47,427 cells
   * - R22
     - d279e83
     - partition and top
     - GDS
     - +9.2, -13.0
     - 0, -81.4
     - +17.1, -40.7
     - 0
     - 0, 2
     - 153,202 and 47,816 cells
   * - R23
     - f871824
     - top
     - routed repair, stopped (short)
     - -
     - -
     - -
     - -
     - 1
     - -
   * - R24
     - 0177170
     - top
     - GDS
     - -27.1
     - -428.0
     - -10.2
     - 0
     - 0
     - 48,794 cells
   * - R25
     - 0177170 (RTL 2e0e67e)
     - partition and top
     - GDS
     - +4.7, -1.7
     - 0, -2.2
     - +12.9, -16.0
     - 0
     - 0, 0
     - 162,581 and 48,886 cells, dies 330.0 x 168.5 and 773.3 x 386.6 um
   * - R26
     - 6745b8c (RTL 2e0e67e)
     - partition and top
     - GDS
     - +4.7, -8.2
     - 0, -9.5
     - +12.9, +13.8
     - 0
     - 0, 0
     - 162,581 and 48,940 cells, dies 330.0 x 168.5 and 773.3 x 386.6 um
   * - R27
     - dc8ea99 (RTL 2e0e67e)
     - partition and top
     - GDS
     - +23.5, +6.0
     - 0, 0
     - +14.4, +3.4
     - 0
     - 0, 0
     - 161,639 and 46,117 cells, dies 330.0 x 168.5 and 773.3 x 386.6 um
   * - R28
     - cd3ab80 (RTL 2e0e67e)
     - partition and top
     - GDS
     - +12.9, +13.2
     - 0, 0
     - +15.7, +7.4
     - 0
     - 0, 0
     - 164,882 and about 45,900 cells
   * - R29
     - a4af6e7 (RTL 2e0e67e)
     - partition and top
     - GDS
     - +25.9, +13.5
     - 0, 0
     - +2.5, +17.9
     - 0
     - 0, 0
     - 158,993 and 46,983 cells, dies 330.0 x 168.5 and 773.3 x 386.6 um
   * - R30
     - 7112265 (RTL 27f1785)
     - partition and top
     - GDS
     - +1.0, 0.0
     - 0, 0
     - +3.9, +16.8
     - 0
     - 0, 0
     - 159,542 and 45,724 cells, dies 330.0 x 168.5 and 773.3 x 386.6 um
   * - R30b
     - 48c1055
     - top
     - GDS
     - 0.0
     - 0
     - +16.8
     - 0
     - 0
     - 45,724 cells; R30's netlist, with two ground bumps over the PLL
   * - R31
     - a4aef05 (RTL 27f1785)
     - partition and top
     - GDS
     - +12.4, +11.0
     - 0, 0
     - +2.6, +16.1
     - 0
     - 0, 0
     - 159,914 and 45,988 cells; the partition's port registers balanced after its tree, the top rebuilt on its views
   * - R32
     - 2f1f529 (RTL 27f1785)
     - top
     - GDS
     - +9.1
     - 0
     - +16.5
     - 0
     - 0
     - 46,025 cells; the partition budgets held by the flow after the tree, slew repaired after the routed hold repair, the partition's supply pins in pieces
   * - R33
     - a7bf7d6 (RTL 27f1785)
     - partition and top
     - GDS
     - +12.4, +9.1
     - 0, 0
     - +2.6, +16.5
     - 0
     - 0, 0
     - 159,914 and 46,025 cells; one make signoff from an empty build folder, the layouts of R31 and R32 rebuilt to the same figures, both levels signed off
   * - R34
     - step 1 of 2730859 (not in the history)
     - partition and top
     - GDS
     - +8.7, +1.0
     - 0, 0
     - +5.2, +3.3
     - 0
     - 0, 0
     - 153,763 and 46,053 cells; the multipliers with word-wide rows (CI rehearsal), no sign-off run
   * - R35
     - 2327d1d (RTL 2730859)
     - partition and top
     - GDS
     - +0.1, +2.5
     - 0, 0
     - +5.2, +18.0
     - 0
     - 0, 0
     - 157,602 and 45,526 cells; the partition's tree of BUFx12f alone, the record of the new RTL, the partition's release run passing and the top's failing at one port
   * - R36
     - 0658df0 (RTL 2730859)
     - partition and top
     - GDS
     - +0.1, +12.1
     - 0, 0
     - +5.2, +17.1
     - 0
     - 0, 0
     - 157,602 and 45,604 cells; release 1.0: one make signoff with the release bars, both levels SIGNOFF PASS, flat timing and budgets met
   * - R37
     - ac828e6 (partition 5300b42)
     - partition and top
     - GDS
     - +8.5, +26.2
     - 0, 0
     - +0.6, +4.1
     - 0
     - 0, 0
     - 146,370 and 38,968 cells; clock gating, the eigensolver's second pass for every w'' below y, the lock gate closing on its own clock; both levels SIGNOFF PASS with --record, flat timing and budgets met, no release run
