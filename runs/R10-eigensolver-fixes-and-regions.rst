R10 and R11: the review's eigensolver fixes, a 2:1 die and register regions
===========================================================================

Commit ``e0b0905``. Since R8 and R9 the eigensolver has the review's fixes (a second Gram-Schmidt pass, stricter restarts, a lower breakdown floor) and a faster tridiagonal solve, the lanes' Booth digits are split by part, the die is exactly 2:1, and the top holds the sample stations and the link registers in regions.

.. list-table::
   :header-rows: 1

   * - Level
     - Run before
     - WNS before (ps)
     - Run
     - WNS (ps)
     - TNS (ps)
     - Placed cells
   * - partition
     - R8
     - -91.1
     - R10
     - -141.1
     - -21,994
     - 142,100
   * - top
     - R9
     - -33.4
     - R11
     - -59.5
     - -146
     - 38,860

The partition got worse: every failing endpoint is now in the eigensolver, mostly its scalar multipliers and the tridiagonal solve's float unit, which the fixes made busier. The lanes are at -12.2 ps, the store at -5.9 ps.

.. code-block:: text

   u_lanczos.u_first.high_product[34]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  747.73  888.87 -141.14 (VIOLATED)
   u_lanczos.u_tridiagonal.u_float.product_low[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  746.46  880.36 -133.90 (VIOLATED)

At the top, the stations now sit at the west edge, the centre and the east edge of the bus strip (centres 15.9, 0.7 and 14.7 um from their planned places) and each link group within 13 to 31 um of its partition's link pins; the floorplan check passes all 53 of its checks. The top's worst paths are the scan outputs from chain ends deep in the partitions (-59.5 ps) and a partition's ``scan_in`` (-19.5 ps). The partition's scan pins now get 500 ps of the cycle on either side (commit ``4a0d79d``), so that its chain ends lie near its pins.

The early sign-off passed on both placed levels of this commit (SIGNOFF PARTIAL, with sdc, constrained, exceptions and taps passing).
