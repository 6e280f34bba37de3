R13 and R14: scan chains that end at their pins, and placement noise
====================================================================

Commit ``97f873b``. Since R10 and R11 the partition's scan pins have 500 ps of the cycle on either side, each scan chain ends at the register nearest its scan output, and the eigensolver's reset and branch paths were shortened.

.. list-table::
   :header-rows: 1

   * - Level
     - Run before
     - WNS before (ps)
     - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - partition
     - R10
     - -141.1
     - R13
     - -174.4
     - -27,144
     - 586 (546 in the eigensolver)
   * - top
     - R11
     - -59.5
     - R14
     - -195.1
     - -15,187
     - 489

The scan paths left the worst endpoints at both levels. The eigensolver's sequencer went from -136 ps to -16 ps and its divider's quotient paths met, but its two scalar multipliers still miss by 110 to 145 ps in each of their two stages, and the step schedule leaves no cycle for a third. The store's saturating add, which a shared read-modify-write path now carries to all eight banks, was at -5.9 ps in one run and at -174 ps here, with no change to its logic:

.. code-block:: text

   u_store.write_word[0][62]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  712.92  887.29 -174.36 (VIOLATED)
   u_lanczos.u_first.low_product[33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  746.34  891.64 -145.30 (VIOLATED)

The top got worse without a change to its RTL: the subband mapping in the ingress (``u_chest_ingress.mapped``, -178 ps, a subtraction built as a ripple chain followed by the range tests, all in one cycle), the ``csi_`` outputs, whose registers sit in the south half about 380 um from the east pins (-196 ps), and the link registers of partitions 2 and 3 (-89 ps). A rerun of the top with the previous scan stitching gave the same paths (-196.4 ps), so they follow the partition's new views and the placer, not the stitching. These paths meet timing only by chance of placement, and need pipelining in the RTL and the ``csi_`` registers held at the east edge.

What is open: the eigensolver's multipliers, the store's wire-dominated add, and the three top paths above. The trial netlist's aim of placed slack within 5% of the period (-41 ps) is not met at either level.
