R34: word-wide multiplier rows for bench speed, directed tests for mutant survivors
===================================================================================

Commits ``9df46f9`` to ``9730af6`` on top of R33's ``a7bf7d6``. The work was first committed as a series that never reached the repository (its machine was shut down while it was handed in) and is committed again unchanged; the first rewrite's intermediate state, called *step 1* below, is not in the history, and ``2730859`` holds both steps of the RTL. The figures below come from two CI rehearsals (a clean clone, an empty ``HOME``, no environment but ``PATH``), which ran beside R33's sign-off run (its top's drc check, and then its flat timing): of step 1, the first rewrite (21 minutes 23 seconds, ``31 passed, 0 failed``), and of the code of ``2730859``, with the second (23 minutes 55 seconds, ``30 passed, 1 failed``). The failure is below and is now listed in ``signoff/pending``; nothing else rested on it. No whole sign-off run was made on this RTL.

Bench speed
-----------

- Cause: Verilator ran the partition bench at about 12,000 ``core_clk`` cycles a second and the top bench at about 3,000, so the top's runs took 364 to 467 s in the sign-off bench check against the verification plan's 40 s, and the partition's 41 to 60 s. A profile of the partition bench (Verilator's function profile, one run of ``projection``) put 52% of the time in ``mac_lane`` and 20% in ``scalar_multiplier``, almost all of it in the Booth rows, the carry-save trees and the prefix adders. They were written as loops over single bits of flat packed rows, with the sizes of each tree level worked out in functions at run time, which Verilator evaluates bit by bit in every cycle. The bench itself took about 1%.
- Fix, first step: the Booth rows and the carry-save trees are modules of their own with word-wide rows (``booth_rows``, ``carry_save_reduce``, one tree level an instance), and the prefix adders of the lane, the scalar multiplier and the covariance store's saturating add run a level at a time on whole words.
- Fix, second step: a profile of the top bench in the sign-off's own build then put the rest of the lane's time in its bit-by-bit Booth digits, its prefix adders and rows that straddle machine words. The Booth digits of the lane and the scalar multiplier are now found with word-wide operations, the rows between registers are 64 bits wide, and the prefix adds of the lane and the eigensolver's product tree are formed inside the processes of the registers that take them, under their enables, so that the simulator skips them while the registers hold. The registers keep their names, count (29,981) and widths.
- Proof: for each step, the partition synthesized from the new RTL with the flow's own settings proves equal to the RTL before it with the equivalence check (exit 0, 33 to 60 s a proof). A netlist synthesized from a copy with one wrong Booth row fails it. Both readers of the sign-off's rtl check take the new RTL. A new CI step (``tests/rtl_readers.sh``) elaborates the partition with both and parses the top. It failed on an intermediate version whose tree levels referred into each other's scopes, and on one with a local two-dimensional array in a process.

.. list-table::
   :header-rows: 1

   * - Sign-off bench check, simulation time of all runs
     - ``a7bf7d6`` (R33 whole runs)
     - step 1 (CI rehearsal)
     - ``2730859`` (CI rehearsal)
   * - Partition
     - 52 s
     - 4.8 s
     - 3.7 s
   * - Top
     - 382 s
     - 48.6 s
     - 28.2 s

The figures of step 1 include the new occasion of ``short_occasion`` below. Both benches now meet the verification plan's 40 s in the sign-off's own build, the top with 12 s to spare on a loaded machine, and the ``fils_csi_bench_seconds`` row goes.

Directed tests for mutant survivors
-----------------------------------

Each new case was shown to fail on a hand-made copy of the RTL with the mutant and to pass on the RTL, in Verilator and in the simulator. The generator checks with the model that each case still reaches the layers or report fields it is meant to reach, and fails otherwise.

.. list-table::
   :header-rows: 1

   * - Survivor (R31 to R33)
     - Test
     - On the mutant
   * - ``u_lanczos.u_second.carry_low`` stuck at 0
     - ``rounding``: a second rank-2 solve of one subband whose imaginary inner products carry into bit 15 of the tree's pair
     - ``BENCH FAIL rounding: cycle 99878: coef beat 4 ...``
   * - Bit 7 of the half sum stuck at 0 in the second multiplier's prefix adder
     - ``rounding``: a third solve whose first step puts the product 4 above a rounding point, with the pair carrying from below bit 7 into bit 26
     - ``BENCH FAIL rounding: cycle 125227: coef beat 0 ...``
   * - ``coef_spare_valid`` stuck at 1 in the spare word's load
     - ``short_occasion``: a second occasion in which partition 0's layers wait in its spare word behind partition 3's
     - ``BENCH FAIL short_occasion: core cycle 148722: report 1 beat 2 ...``
   * - ``u_partition1.u_lanczos.ring_im[198]`` stuck at 0
     - ``short_occasion``: two paths in subband 0 of partition 1 whose report fields change when bit 6 of the imaginary entries is lost
     - ``BENCH FAIL short_occasion: core cycle 148740: report 1 beat 5 ...``

The other survivors behave exactly as the RTL at 3 lanes or need an input that the ports can't give. The verification plan lists each with its reason (section Mutants that no bench can catch). The spare-word case depends on the solvers' timing, which the model doesn't have, so a change of the solver's schedule can undo it; the verification plan says so.

.. list-table::
   :header-rows: 1

   * - Mutants check
     - R33 (whole runs)
     - ``2730859`` (CI rehearsal)
   * - Partition, all and control logic
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Top, all and control logic
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20

The mutants are drawn from the RTL's text, so the new RTL gives a new draw. The partition's three survivors are all among those that no bench can catch. Two new survivors at the top have not been analysed and are listed as test gaps: in ``u_partition0.u_lanczos.u_first``, bit 0 of ``~double`` of digit 11 of the second part set to 0, which the top bench's channels don't reach (``scalar_multiplier``), and bit 4 of ``propagate_spread`` stuck at 1 in a prefix adder of ``u_partition1.u_lane[0].u_mac`` (``mac_lane``).

Layout on the new RTL
---------------------

.. list-table::
   :header-rows: 1

   * - Routed, flow timing
     - R33
     - step 1
     - ``2730859``
   * - Partition setup, hold
     - +12.4, +2.6 ps
     - +8.7, +5.2 ps
     - +0.5, +7.7 ps
   * - Partition cells, SLVT
     - 159,914, 7.2%
     - 153,763, 7.5%
     - 156,824, 6.2%
   * - Top setup, hold
     - +9.1, +16.5 ps
     - +1.0, +3.3 ps
     - +7.4, +6.8 ps
   * - Top cells, SLVT
     - 46,025, 3.9%
     - 46,053, 10.6%
     - 46,464, 4.6%
   * - Router DRC violations
     - 0, 0
     - 0, 0
     - 0, 0

Synthesis gives the partition 133,613 cells after the first step and 133,847 after the second (136,776 before). Both routed netlists prove equal to the RTL, and the early sign-off, floorplan, layout and clock checks, the scan shift and the reset check pass. The routed margins are thinner than R33's (partition setup +0.5 ps in the flow, against +12.4 ps), so the next whole sign-off run may find a timing miss that the flow does not show.

Partition clock report
----------------------

On the layout of ``2730859`` the partition's own clock report fails: its ``core_clk`` port registers spread 32.0 ps at SS against 30 ps (21.5 ps at FF). On step 1 they spread 24.6 ps, and on R33's layout 21.4 ps. The new netlist changed the tree, and the balancing of the port registers after the tree does not bring the widest group back within the bound. It is listed as ``clocks_csi_partition``; its cause in the tree has not been read yet.

Not run
-------

No whole sign-off run, flat timing, budget table or views were made on this RTL, so the README's sign-off figures stay those of R33. The next ``make signoff`` judges this code. The new top survivors were not analysed, and the bench times were measured on a machine loaded by other runs.
