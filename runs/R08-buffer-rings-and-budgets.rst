R8 and R9: sample-buffer rings and the reset and scan budgets
=============================================================

Commit ``e2e3feb``. Since R7 the sample buffer feeds the lanes from rotating rings (20,275 to 14,647 cells at three lanes), the partition's scan enables get 250 ps of input delay instead of 370, the top bounds the asserted reset by two periods and its functional scan outputs take the whole cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Run before
     - WNS before (ps)
     - TNS before (ps)
     - Run
     - WNS (ps)
     - TNS (ps)
     - Placed cells
   * - partition
     - R7
     - -166.2
     - -52,778
     - R8
     - -91.1
     - -1,466
     - 138,000
   * - top
     - R5
     - -217.6
     - -17,489
     - R9
     - -33.4
     - -216
     - 36,839

R7's endpoints into scan enables (``u_store.write_at[0][0]/SE`` at -55 ps and 2,900 others) are gone. The partition's worst endpoints are now all in the eigensolver and the lanes:

.. code-block:: text

   u_lanczos.acc_re[2][25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  758.18  849.28  -91.10 (VIOLATED)
   u_lanczos.divide_triple[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  756.25  815.43  -59.18 (VIOLATED)

At the top, the reset assertion into the partitions' ``beam_valid`` (-106 ps in the previous top run) and the functional scan outputs (-214 ps) are met. What is left ends at a partition's ``scan_in`` (-33.4 ps) and at the ``chan_`` link registers (-24 ps); the top is within the 5% of the period that the trial netlist aims at (-41 ps), the partition is not.

The placement maps (``images/R08-partition.png``, ``images/R09-top.png``) colour the registers by unit. In the top, the three sample stations are placed by the placer along the horizontal strip, not at its west edge, centre and east edge as the floorplan plans; their paths meet timing, but the plan's placement of the stations is not enforced yet.

Not run: clock tree, routing and hold repair; the early sign-off of this commit.
