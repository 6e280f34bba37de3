R16 to R24: both levels routed to GDS
=====================================

These runs took the flow from detailed placement to GDS at both levels: the clock tree, global and detailed routing, a timing repair on the routed wires, fillers, the final netlist and the merged GDS. The partition's RTL was that of R13 (commit ``97f873b``), the flow that of commits ``6a8407e`` to ``0177170``. Slacks are the flow's own at SS and FF together, on wires extracted from the routed layout, with 5% derates and the specified uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 10 10 8 12

   * - Run
     - Level
     - Change
     - Setup (ps)
     - Hold (ps)
     - DRC
     - Stage reached
   * - R16
     - partition
     - Clock tree, routing and GDS added
     - (+39.7)
     - (-23.4)
     - 0
     - GDS
   * - R17
     - partition
     - Stage checks and the routed repair read a SPEF
     - +11.7
     - +6.3
     - 0
     - GDS
   * - R18
     - top
     - First global route on the views of R17
     - -
     - -
     - -
     - global route stopped
   * - R19
     - partition
     - Pins on M4 alone
     - +1.2
     - +17.1
     - 0
     - GDS
   * - R20
     - top
     - Global route without its own repair, PLL pins on track
     - -
     - -
     - -
     - detailed route stopped
   * - R21
     - top
     - First routed top
     - -28.4
     - -65.7
     - 2
     - GDS
   * - R22
     - both
     - LVT clock buffers, bounded tree skew, inclusive regions
     - +9.2, -13.0
     - +17.1, -40.7
     - 0, 2
     - GDS
   * - R23
     - top
     - Regions released before the tree, ring edge between tracks
     - -
     - -
     - 1
     - routed repair stopped
   * - R24
     - top
     - Straps cut out of the ring and above the pin corridor
     - -27.1
     - -10.2
     - 0
     - GDS

R16. The tree builder put 28,690 sinks under 960 buffers in 7 levels (latency 247 to 259 ps, 11 ps of skew), and the repair against the built tree took the partition from -194.9 ps to +0.5 ps. The memories' clock pins were taken off the net before the tree and hung on the nearest leaf of the register tree afterwards, 4 to 18 um from its driver. The router then met timing and hold on paper, but the router's timer sees no routed wire after ``extract_parasitics`` alone (LPN-0014), so the figures in brackets are without wires. The stage checks and the routed repair now write the SPEF and read it back.

R17. On extracted wires the hold misses were at the memories' write data (-23 ps, eight banks on one net) and at scan inputs. The routed repair mended them. R18 then stopped at the top's global route with DRT-0073: 1,042 pins of the two flipped partition copies lay on no M4 or M6 track. A flip about x moves a pin at height y to H - y, and no outline height H keeps both layers' tracks, so the partition's pins moved to M4 alone (R19) and the top's macro placer now shifts each flipped copy by half a track.

R19 passed the sign-off timing group on its own (``--only timing``): setup +10.6 ps and hold +17 ps at every corner, with two slew misses at hold buffers (0.365 ns against 0.32 ns), which the routed repair now mends by ``repair_design``.

R20. The top's global-route repair added 4,709 buffers for sharper edges over the partitions, which no limit asks for, and the detailed placer could not legalize them in the regions (DPL-0036, 72 sites short). The top now skips that repair and is repaired on extracted wires after routing. The PLL's M5 pins then had no access point: they stood 0.012 um off the M5 tracks of an origin on the 0.432 um grid, and the M5 blockage covered them. The origin moved by 0.012 um and the blockage opens down to the pins.

R21 was the first routed top. Three faults stood out.

.. code-block:: text

   u_station1.out_data[296]/D   hold  -65.8 ps   fe_clk latency 442 ps at the reference, 521 ps at the register
   u_chest_ingress.hold_data[505]/D  hold  -56.2 ps   core_clk 527 against 613 ps
   Short  net3121 obstruction  (386.005, 58.175) on M4, (386.028, 58.171) on M3

The fe_clk tree had 550 ps of latency and the core tree spread its registers over 290 ps, so inputs with a minimum delay of 0 at the mean arrival missed hold by the 5% derates on a long tree. The tree builder now works under ``-max_skew 25`` and ``-no_tree_balance`` with LVT buffers (R22). That took fe_clk to 445 ps and hold to -40.7 ps, but the repair then stopped with RSZ-9913, no room for hold cells. Removing the regions in a trial let the repair close hold to -9.7 ps, so the flow now releases them after placement (R23), when they have done their work. Hold then closed at the tree stage (+5.7 ps).

The short was a via on the M4 track at the ring's north edge, whose M3 enclosure reached 5 nm into the blockage. With the edge moved between two M4 tracks (R23), the PLL's divider net met a VSS strap on M5 just above the ring, which stopped the extraction (RCX-0577). The grid step now cuts the M5 straps out of a 5 um band above the pin corridor, and cuts VDD out of the PLL and its ring, where an M8 strap had crossed its south side (R24). The top then routed with no DRC violation, and the layout check passes every PLL and VDDPLL check.

What is open after R24, at the top:

- Setup misses of up to -27 ps (-48 ps at the tree stage) at ``u_report_quantize.part``, whose launch register is clocked 90 ps after its capture register, and at the partitions' beam inputs, where the link registers are clocked about 130 ps after the partitions' port registers. The tree builder does not yet balance the link registers to the partitions' internal arrival, as the plan asks; the clock report (``make ... LEVEL=fils_csi clocks``) measures that residual.
- Hold of -10.2 ps at ``clk_out_east``, the forwarded clock, which is review row C3.
- A 35 um wide area without cells between ``u_partition2`` and the PLL ring, which the layout check reports as a channel.

Not run here: sign-off of the top, flat timing and the gate-level checks on these netlists. R25 repeats both levels on the RTL of commit ``2e0e67e``.
