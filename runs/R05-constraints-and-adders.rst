R5 to R7: test controls in the top's flow, and adders read back in synthesis
============================================================================

R5: top constraints
-------------------

R4 left the top at -380.3 ps. Its worst paths came from the test controls, which the flow's constraints left free:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_station1.out_data[413]$_DFF_P_ (rising edge-triggered flip-flop clocked by fe_clk)
                           98892.5   data arrival time
                            -331.8   slack (VIOLATED)

``scan_en`` was timed against ``core_clk`` only, so its paths into the ``fe_clk`` and ``ref_clk`` registers were timed over a 200 ps window of two unrelated clocks, and ``test_mode`` opened the reset bypass muxes of ``clock_reset``. The flow now reads ``constraints/fils_csi.flow.sdc``, which holds ``test_mode`` low and times ``scan_en`` against each domain's own clock, with the paths between domains cut. The sign-off modes are unchanged, because they hold both pins by case analysis.

R5 (commit ``6ca0f9c`` with the new flow constraints, on R3's partition views) placed the top at -217.6 ps, with a total of -17,489 ps against -629,404 ps. What is left ends at the partition pins (``rst_n``, ``scan_en``, ``coef_`` into the link registers) and at ``scan_out``, and follows the partition's own timing view.

R6 and R7: adders in synthesis
------------------------------

R6 placed the partition of commit ``a007b72``, with the lanes' products compressed as Wallace trees, at -247.8 ps. Its placed paths still ran through chains of full-adder cells: the synthesis tool builds the sums and products that the RTL writes as operators into one tree with one carry network, but gives adders and compressors written out by hand only the optimization of other logic. R7 is the same commit with synthesis told to read hand-written adders, products and chains back: -166.2 ps, with 524 fewer synthesized cells. This setting is now the default of the synthesis script. A third build with the synthesis effort set to high gave the same cell count and slack as R7.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ps)
   * - R6
     - 131,435
     - 147,848
     - -247.8
     - -57,954
   * - R7
     - 130,909
     - 147,521
     - -166.2
     - -52,778

In both runs the worst 40 endpoints lie in the eigensolver (``u_lanczos.u_second.low_product``, a scalar multiplier's low half). The partition synthesizes to 130,909 cells, above the sign-off machine's limit of about 110,000 cells for one level; the eigensolver alone is about 43,000.
