R15: the top meets its clocks at placement
==========================================

Commit ``5da6278``, on the partition views of R13 (the partition's RTL is unchanged since). Since R14 the ingress maps an RB's subband a cycle after the header, the report buffer reads its SRAM into a register of its own and drives the ``csi_`` pins from a separate output stage, the link registers and the quantizer's sums lost their late enables, and the report buffer's read and output registers are held in regions beside the memory's pins and at the ``csi_`` pins.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - R14
     - -195.1
     - -15,187
     - ``csi_valid``
   * - ``6ecc69b``, without the report regions
     - -91.4
     - -2,483
     - ``u_report_buffer.beat_data[9]``, the SRAM read placed at the east edge
   * - R15
     - +4.5
     - 0
     - none fails

The paths of R14 met after the RTL change: ``u_chest_ingress.mapped`` from -177.1 to +60.5 ps, ``csi_valid`` from -195.1 to +57.2 ps, ``u_link2.chan_data`` from -88.6 to +61.8 ps, ``u_report_quantize.part`` from -69.5 to +25.8 ps. The new read register then missed by 91 ps, because the placer drew it to the east edge with the output stage; the regions turned that wire into a hop between two registers. The floorplan check passes all 53 checks. All five runs of the top bench pass in Verilator on this RTL.

Not run: the clock tree, hold, routing. The worst hold slack at placement, -8.0 ps with ideal clocks, is the hold uncertainty on paths without logic, for the clock tree and hold repair to settle.
