R12: bench run time and the partition's mutants
===============================================

Commit ``9d1a651``, on this machine with other work running (load average 3 to 6).

At three lanes a projection takes 2.7 times as long as at eight, and the runs written for eight lanes took 154 s (partition, eleven runs) and 902 s (top, ten runs) in Verilator. A profile with perf put under 1% in the benches' own code and 39 to 46% in the lanes and the eigensolver, whose bit-level loops Verilator evaluates in every cycle, busy or idle. The runs were folded into five a bench, sharing occasions, with every review finding kept on a run (verification plan).

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Simulated cycles
     - Verilator (s)
     - Sign-off bench check
   * - partition, before
     - 11
     - 2.02 M
     - 154
     -
   * - partition, after
     - 5
     - 368 k
     - 32.2
     - PASS, 8 of 8 items, 81 s with the build
   * - top, before
     - 10
     - 2.40 M
     - 902
     -
   * - top, after
     - 5
     - 869 k
     - 344.5
     - PASS, 10 of 10 items, 355 s with the build

The top bench stays above its 40 s target: its shortest occasion is about 74,000 cycles at three lanes (a 4-group projection of 22 lane groups, four reductions and a two-layer solve of one subband), and Verilator runs the top at 2,400 to 3,000 cycles a second. The simulator runs the same runs 10 to 14 times faster.

The sign-off's mutant check on the partition passed (2 of 2 items, 932 s): the benches caught enough of the 30 mutants over all modules and of the 20 in control logic. Five mutants survived, and each wants a better test:

.. code-block:: text

   survivor 6 (all): rtl/partition/covariance_store.sv:81: u_store.gen_path[0].update[106] stuck at 0
   survivor 11 (all): rtl/common/regfile_64x64.sv:14: clk inverted at pin wclk of u_lanczos.u_file.u_macro
   survivor 18 (all): rtl/partition/lanczos.sv:1073: 'stream_count <= 6'd40' stuck at 1
   survivor 24 (all): rtl/partition/mac_lane.sv:116: u_lane[2].u_mac.row_imag[23] inverted in 'digit_code[1] && lower_bit'
   survivor 105 (control): rtl/partition/lanczos.sv:753: the case match for '3'd3' stuck at 0

A mutant of the top takes a run of about six minutes, so the top's mutants are not run in CI; they stand in ``signoff/pending``. The lane bench also passed a hand-made mutant that moves both saturation limits of a row by one bit, so the saturation boundaries of the lanes are not covered by any bench.

The draw of mutants follows the text of the RTL. After the eigensolver change of commit ``4e537b3`` a run on a clean clone of commit ``c7cd774`` caught 25 of the 30 over all modules (83%, the bar is 85%) in 989 s, with the survivors above and one more, ``u_lanczos.two_layers`` inverted in the register's hold path (``rtl/partition/lanczos.sv:1137``). The bar on control logic still passed. The miss stands in ``signoff/pending``.
