Fils-CSI design review
======================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it and worked concrete cases through it. A second review of the plan followed, and its cases are in the second table. Each row gives the failing case, its severity, what was changed, and the test or run that covers it. Bench runs are named as ``bench:run`` (the partition bench is ``csi_partition_tb`` and the top bench ``fils_csi_tb``, described in the verification plan). Whether each test or run has passed on the current design is in the README, with the run it comes from.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - One path on beam (0,0) at power 1.0 and one on (8,0) at 0.5: the neighbours of (0,0) outrank the second path, so a plain top four takes one main lobe four times, from different rotation groups.
     - high
     - The selector keeps the top four of each rotation group and selects the group with the largest sum, so the four beams are orthogonal.
     - ``fils_csi_tb:short_occasion``
   * - O2
     - ``v1`` and a vector from each of 8 steps is 72 entries for a 64-word basis memory; ``v9`` would overwrite ``v1``.
     - medium
     - Steps 1 to 7 write ``v2`` to ``v8``, and step 8 ends after ``alpha8``.
     - ``csi_partition_tb:layers``, the Lanczos unit bench
   * - O3
     - A read-modify-write for each antenna's outer product costs ``LANES`` bank accesses a cycle, more than eight single-port banks give at 9 lanes.
     - medium
     - Each lane sums the four antennas of both entries of a word and writes the word once, ``LANES / 4`` accesses a cycle. The bank schedule is enumerated for ``LANES`` 3 to 9.
     - ``csi_partition_tb:projection``, the bank schedule check
   * - O4
     - The closing product ``Re(conj(b_i) y_i)`` is a 17th product per row, so one MAC makes a group 2,176 cycles instead of 2,048.
     - low
     - Each lane has a small closing multiplier that runs beside the MAC.
     - ``csi_partition_tb:projection`` (``projection_cycles``) and the goal ``projection_lane_cycles``
   * - O5
     - A plain right shift floors +100 to 0 and -100 to -1, so ``R`` stops being Hermitian and ``alpha`` gets an imaginary part.
     - low
     - Rounding is half away from zero and saturation is symmetric, both odd functions, so ``R`` stays exactly Hermitian.
     - The model checks ``R`` for exact symmetry after every RB, in every case that the generator writes
   * - L1
     - A ``ref_rst_n`` or a new divider stops or disturbs ``core_clk`` while the synchronously reset core keeps ``chest_ready`` and ``csi_valid`` high.
     - high
     - Asynchronously asserted reset synchronizers, handshake outputs forced low without a clock, a glitch-free gate that opens after stable lock and closes on its own clock before any PLL pin changes, at a reference reset as at a settings load or a loss of lock (later finding F22), a settings load that restarts the PLL under the core reset, and no divider above 32.
     - ``fils_csi_tb:resets``, the clocking unit benches
   * - L2
     - A configuration packet that waits for the engine to be idle blocks the end-of-occasion packet behind it.
     - high
     - ``chest_ready`` never waits on a later packet. Grid loads wait only during projection and selection, and the map and rank go to shadow registers.
     - ``fils_csi_tb:ingress``
   * - L3
     - An empty subband gives ``beta1 = 0``, a singular inverse iteration and a Ritz vector built from unwritten basis vectors, and a division by zero in the quantizer.
     - high
     - The breakdown test comes before the reciprocal square root, a breakdown restarts from a vector orthogonal to the written ones (second review, S2), a layer without a usable eigenvalue is sent as a flagged zero layer, and the quantizer divides nothing.
     - ``csi_partition_tb:layers``, ``csi_partition_tb:resets``
   * - L4
     - A synchronized reset lags the pin by 2 or 3 cycles, so ports keep accepting transfers, and a sample in the first cycle after ``fe_rst_n`` is lost or kept by chance.
     - medium
     - ``fe_rst_n`` is a synchronous input timed with the bus. The core and ``ref_clk`` resets force the handshake outputs low at once.
     - ``fils_csi_tb:resets``, ``fils_csi_tb:short_occasion`` (``fe_rst_n``), ``csi_partition_tb:resets``
   * - L5
     - After a core reset at beat 4 of an RB, beat 5 is decoded as a header and can load the grid or the map with samples.
     - medium
     - ``chest_first`` frames packets, and after a reset or an error the ingress drops beats up to the next ``chest_first`` and counts the error. A report cut by a core reset ends without ``csi_last``.
     - ``fils_csi_tb:resets``, ``fils_csi_tb:ingress``
   * - B1
     - At 72 um the north half of the vertical strip can't hold the three grid banks, two pin-register columns and the 532 ``chan_`` wires.
     - high
     - Banks against the north edge, pin registers in the lower 43 um, and a wider cross (B2).
     - Routed top of run R25: global routing uses 12.9% of the tracks, 145 gcell edges exceed the adjusted capacity with free tracks left, the tightest spot beside the north-west partition is at 105% of what detailed routing can fill, and detailed routing ends with no violation
   * - B2
     - 580 east-edge pins on M4 and M6 fill 94% of a 36 um strip.
     - medium
     - A 44 um horizontal strip (800 places) and, from the 2:1 outline, an 88 um vertical strip.
     - The top's pin placement, held by the floorplan check, and its routing without violation in run R25
   * - B3
     - ``LANES`` matched to synthesized cells gives about 80,000 placed cells and more than 63% utilization.
     - medium
     - ``LANES`` is chosen by the placed count. The request to keep 8 lanes whenever the partition fits is not taken, because ``LANES`` is the requirements' sizing parameter. The Lanczos unit bench measures the step at 8 lanes.
     - Counts of runs R1, R2 and R25: 137,532 cells synthesized and 149,794 placed at 3 lanes, the outline at 62.9% held by the floorplan and layout checks
   * - B4
     - The plan put the PLL about 120 um from the bus strip.
     - low
     - About 70 um from the ring to the strip; the keep-out check reads the floorplan's real coordinates.
     - The floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - ``core_clk`` is made inside the top, and no port gives it to the neighbours whose data is timed against it. An estimator with its own 1.2288 GHz clock of arbitrary phase can land its data 770 ps into an 813.8 ps cycle.
     - high
     - ``clk_out_north`` and ``clk_out_east`` forward ``core_clk`` from after the lock gate, beside ``chest_`` and ``csi_``. Their phase against the port registers is bounded with the clock tree (C3).
     - Ports in the RTL; the top bench clocks ``chest_`` and ``csi_`` from them. The phase check waits for the clock tree and the flat timing run (not built yet).
   * - S2
     - ``A = diag(a,0,0,0,a,0,0,0)`` from ``v1 = (1,...,1)/sqrt(8)`` breaks down at step 2, and a recursion that ends there reports the second layer as zero although its eigenvalue is ``a``.
     - high
     - On a breakdown ``beta`` is set to zero and the recursion restarts from a unit vector orthogonalized against all written vectors, so all eight vectors are written and both directions of a repeated eigenvalue are found.
     - ``csi_partition_tb:layers``, the Lanczos unit bench
   * - S3
     - One eigenvalue 30 dB above the other seven: rounding error along ``u1`` grows by ``1/beta`` a step until ``v5`` holds it again, and layer 2 becomes a copy of layer 1.
     - high
     - Every new vector is orthogonalized against all written vectors, from register copies, within the step, and again whenever it lies below ``y`` (later finding F21).
     - ``csi_partition_tb:layers`` (orthogonality checked without the model), the Lanczos unit bench at 20, 30 and 40 dB
   * - S4
     - The top's drop analysis has loads for its own SRAMs and the PLL but none for the partitions, whose SRAMs alone draw 84 mW.
     - medium
     - Each partition is a load in the top's analysis: its 21 mW of SRAM power and its measured logic power, drawn at its M6 supply pins.
     - The top's static drop in its sign-off run
   * - S5
     - ``chest_last`` on data beat 5 of an RB: part of the RB has already crossed ``chan_``, and the partition either completes it with the next RB's beats or overflows its buffer.
     - medium
     - The final ``chan_`` beat carries ``chan_error`` after the length check, an early end sends a final beat with ``chan_error`` at once, and the partition accumulates only a complete RB without the error.
     - ``csi_partition_tb:rb_errors``, ``fils_csi_tb:ingress``

Review of the changed plan
--------------------------

The fixes of S2 and S3 change the eigensolver of the plan: the breakdown no longer ends the recursion, and the step includes a full reorthogonalization. The banks are also cleared after the solve instead of after the reduction, because the solver holds the lanes. The changed plan was reviewed by a reviewer who had no part in it and got only the requirements and the plan. The reviewer worked the cases with an independent model written from the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - ``A = 2^37 v v^T`` with ``v = (8,1,8,2,0,0,0,0)``: after four breakdowns the restart with ``e_3``, which lies in the span, leaves a 16-bit residual that passes the restart test, and layer 0 becomes a phantom at sine 0.87. About 70% of single-polarization rank-1 channels fail.
     - high
     - A restart vector is taken only when its residual keeps at least 22 bits.
     - Lanczos unit bench case ``v = (8,1,8,2,0,0,0,0)``; ``csi_partition_tb:layers``
   * - C2
     - Two equal eigenvalues, ``2^39 (b1 b1^T + b2 b2^T)``: at step 2 the residual is pure Gram-Schmidt noise 16 bits below ``y`` and passes the breakdown test, the basis collapses and layer 0 is a phantom. 2 to 6% of equal-eigenvalue channels fail.
     - high
     - A second Gram-Schmidt pass whenever the residual lies below ``y`` (later finding F21), and for every taken restart vector.
     - ``csi_partition_tb:layers``; the unit bench's equal-eigenvalue cases
   * - C3
     - The forwarded clocks can reach the east pins 150 ps after the ``csi_`` registers' clock, a hold failure at the encoder that a budget against the mean ``core_clk`` arrival can't see.
     - medium
     - The forwarded clock ports become sinks of the core tree balanced to the port registers, with their skew checked.
     - The top's clock report and the flat timing hold each forwarded clock to 30 ps of its interface's port registers (F7): R27 fails (+85.0 and +131.6 ps at SS), R29 passes (+20.9 and +17.0 ps at SS in the clock report, +22.7 and +17.1 ps in the flat timing), and the flat timing of R29 meets hold in both modes
   * - C4
     - The lane section says a solver product is never summed, while the eigensolver keeps its update and Ritz sums in the lane.
     - medium
     - The eigensolver section states where the sums are held.
     - Document
   * - C5
     - A grid-load header behind a held RB header, or with seven reports queued, waits far longer than the interface promised.
     - medium
     - The interface states when a grid load waits, and that every packet waits behind a held header.
     - Document
   * - C6
     - A 40 dB second layer with a coupling below the absolute breakdown floor is dropped, sine 0.08.
     - low
     - The absolute floor is lowered by 4 bits.
     - The accuracy table at 40 dB
   * - C7
     - A zero ``beta`` reaches the reciprocal square root, whose seed is undefined at zero.
     - low
     - A zero ``beta^2`` gives a zero ``beta`` without the square root.
     - Lanczos unit bench, equal-eigenvalue case
   * - C8
     - The normalization can produce -32768 and the unit-norm weights +32768, which the number formats exclude.
     - low
     - Saturate both to 16 bits.
     - Lanczos unit bench
   * - C9
     - The interface did not say that the forwarded clocks stop during a reference reset, a settings load or a loss of lock.
     - low
     - Stated, with the duration.
     - Document; ``fils_csi_tb:resets``
   * - C10
     - The interface said an RB header waits until the banks are cleared, while the top releases it when the clear is taken.
     - low
     - The interface states the release as it is built.
     - Document

Later findings
--------------

Work after the first sign-off runs raised the cases below. Each has the run or check that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The sign-off RTL check reads the partition's RTL into simple gates before it compares. Its reader was killed at 47.7 GB on the partition alone (run R27), and the eigensolver alone was still in its process passes after 8.5 minutes, while every other unit read in 1 to 6 s. A second reader stopped at a ``return`` inside a function (``mac_lane``).
     - high
     - The eigensolver's processes that loop over tables, evaluate constant functions per element and select dynamically are written so that they elaborate cheaply, with the same function, proved equal to the old RTL by the equivalence tool; every file parses in both readers.
     - The partition's rtl check, run alone on R30: 21 min, 4.8 GB, and passing in the whole sign-off run
   * - F2
     - The eight SRAMs' clock pins hang on register leaves and slow them to 153 ps of slew at SS; sign-off reads 73.3 ps at TT on 184 clock pins against 60 ps (run R27).
     - medium
     - Each SRAM clock pin gets a buffer of its own beside the leaf's, on the same parent net.
     - The partition's clocks check (passes on run R28)
   * - F3
     - Static drop 1.72% on VDD at the eigensolver's register file against 1% for the partition (run R26).
     - medium
     - M5 straps over the register file at a fifth of the block's pitch (run R27).
     - The partition's ir check: 0.73% on VDD and VSS (run R28)
   * - F4
     - Two code-bit mutants of ``scalar_multiplier`` move one product by 2^14 or 2^8. Random channels reach a rounded coefficient with it about once in 2^15 to 2^18 inner products, so the bench did not catch them.
     - medium
     - A directed run built from the model, whose products take the affected codes above the rounding point.
     - ``csi_partition_tb:rounding``; the partition's mutants check
   * - F5
     - The top's drop run took each partition's power from its Liberty view alone (52.1 mW for the whole die, run R27), while the partition's own run gives 134.7 mW for each.
     - medium
     - The partition's whole sign-off run is recorded, so that the top's drop run takes its power.
     - The top's ir check on R29 with the recorded power: 5.71% on VDD and 6.33% on VSS against 2%, open
   * - F6
     - Flat timing missed hold by 0.6 ps inside each partition at ``u_lane[0].u_mac.s2_real[48]`` (run R27), a path that sign-off passes. The router's timer, with the fast library alone, gives the full adders' sum arcs negative delays where OpenSTA gives 10 to 22 ps.
     - low
     - The functional mode of the flat timing runs in OpenSTA, the timer of the sign-off runs, and the shift mode stays on the router's timer, because OpenSTA passes no clock through the lock gate while ``scan_en`` holds it open.
     - Flat timing
   * - F7
     - The phase of ``clk_out_north`` and ``clk_out_east`` against their interfaces' data was bounded by nothing: on run R27 they left 85 and 132 ps (SS) after the mean clock at their interfaces' port registers, and every check passed.
     - high
     - The interface bounds each forwarded clock to 30 ps of the mean arrival at its interface's port registers. The flow taps each clock's output buffer from the tree level that meets it, the constraints time the pin against the interface's register, and the top's clock report and the flat timing measure the bound at SS and FF.
     - The top's clock report, which fails on run R27 (+85.0 and +131.6 ps at SS) and passes on R28 (+21.6 and +12.8 ps at SS, +10.6 and +4.0 ps at FF); flat timing
   * - F8
     - The partition's timing views were written from constraints that set a driving cell on every input, which the timing model counts into every arc, clock port included; ``set_drive 0`` did not take it off.
     - medium
     - The views read a copy of the constraints without ``set_driving_cell``.
     - The hand-off views' read-back; the top's sign-off and flat timing
   * - F9
     - The partition was closed to input delays of 150 ps and output delays of 100 ps, but the top's link paths, through the forcing gates and buffers to the partition pins, take up to 330 ps at SS (partition budget table, run R28).
     - high
     - The partition is closed again to budgets taken from the routed top (R29: inputs up to 417 ps, outputs up to 251 ps, scan in shift up to 1,328.5 ps): inputs 450 ps, data outputs 300 ps, the seven reset-forced handshake outputs 250 ps, so that ``rst_n`` (350 ps) still reaches them within the cycle, and scan in ``shift`` 1,600 ps. The partition keeps the rest of the cycle, which asks more of it, not less (plan, Constraints).
     - ``make budgets`` on run R30: 136 rows, none failing, worst +20.3 ps
   * - F10
     - The rtl check finds that 40 registers of the tridiagonal solver's program fetch (``current``, ``pc``) have next states that differ from the RTL's from some start states (run R30). Synthesis reworks that fetch, and the check compares register by register.
     - low
     - The flow's equivalence check proves the routed netlist equal to the RTL from reset at all 252 outputs and 1,256 macro inputs, and the registers are listed as retimed in the partition's configuration, where their fan-out rests on the check's random runs.
     - The flow's equivalence check; the partition's rtl check on R30
   * - F11
     - Seven partition handshake outputs pass the gate that holds them low in reset, so ``rst_n`` reaches them in the same cycle. With 350 ps on ``rst_n`` and 300 ps on the outputs the partition missed setup by 10.5 ps at ``beam_ready``, and its hold repair could not mend the short feedthrough at FF (-0.9 ps at ``coef_valid``).
     - medium
     - The handshake outputs are closed at 250 ps, and the routed-layout repair puts a delay cell ahead of the port buffer of each output that misses hold, before the general hold repair, with a second round for what rerouting moves.
     - The partition's slack check on R30 (+8.6 ps, hold +4.7 ps)
   * - F12
     - The own clock report stopped at the first corner that failed, so the partition's fast-corner report was missing and the top's report at FF failed for want of it rather than on its figures.
     - low
     - The report runs every corner, one session each, and fails at the end.
     - ``make clocks`` on R30
   * - F13
     - The sign-off drop check at the top puts each partition's whole current (192.5 mA) into one node at the middle of each of its 31 supply straps, and reads 5.74% on VDD and 6.36% on VSS against 2% (run R30), while the partition's cells draw that current along the straps.
     - medium
     - The partition's abstract gives each supply strap as pieces, each reaching halfway to the next of the partition's own M5 straps of its net, where the partition's current rises to the pin. The outline of every pin is unchanged, and no piece ends under one of the top's M7 straps of its net (1.86 um from the nearest strap edge on R32). Before that, an own check ran the same solver on a copy of the abstract with the straps cut, and showed that the PLL's ground reached the die's only across its ring (1.89%, R30), which a ground bump on each of the PLL's straps mended (R30b).
     - The top's ir check on R32: 1.20% on VDD, 1.29% on VSS, 0.03% on VDDPLL; 5.75% and 6.37% with whole straps (R31)
   * - F14
     - The tree builder's skew bound holds the whole tree, not the port registers apart: on R30 one port register of the covariance store (``gen_path[0].sum_valid``, behind ``rst_n``) sat on a leaf 15 ps above the port registers' mean after the tree and ended 27.5 ps above it, routed, so the port registers spread over 33.2 ps at SS against the plan's 30 ps.
     - medium
     - After the tree, each port register more than 8 ps from the port registers' mean moves to a leaf within 30 um whose registers arrive within 4 ps of it (26 moved, spread 17.6 to 10.7 ps at the tree's estimate).
     - The partition's own clock report: 33.2 ps at SS on R30 (fails), 21.4 ps at SS and 21.0 ps at FF on R31
   * - F15
     - ``make views`` stopped at the top's slow Liberty, because the top's constraints source ``constraints/clock_reference.tcl`` beside them and the views' copies of the constraints lacked it.
     - low
     - The views copy every Tcl file of ``constraints/`` beside the constraints, in the work folder and in the hand-off.
     - ``make views`` on R30 (read-back in ``runs/reports/R30-views.txt``) and in the whole sign-off run R31
   * - F16
     - The top's flow times its link paths through the partition's own arcs, not against the partition's budgets: on R31 the path from ``u_partition3/power_valid`` to about 100 result-register enables of ``u_link3`` takes 303.5 ps of the cycle at SS against the 250 ps that the partition was closed to, on two buffers of 49 and 48 loads, while the top's own timing shows 115 ps of slack and flat timing meets.
     - medium
     - After the tree, the top's flow gives each partition output arc the latest arrival that its budget allows and each input check the earliest required time of its budget, counted from the partition's port registers (3,188 arcs). Repair then sees the miss, at -85 ps on R31's layout. The test controls keep their own arcs, since they change only while the clocks stand.
     - ``make budgets`` on R31 (fails, -53.5 ps) and R32 (136 rows, none failing)
   * - F17
     - The routed-layout hold repair put weak delay cells ahead of a memory's inputs, and one drove 16 fF at 0.38 ns of slew at SS against 0.32 ns (R32's first layout, sign-off electrical check), since nothing repaired slew after it.
     - low
     - The top's routed-layout repair runs the slew and load repair again after hold and setup (``ECO_REPAIR_AFTER_HOLD``), which resized or buffered the two cells.
     - The top's electrical check on R32: fails on the first layout, passes after the change
   * - F18
     - After the multipliers were rewritten with word-wide rows, the new netlist got a new clock tree, and the partition's port registers spread 32.1 ps at SS against 30 ps on the routed layout (R34), while the tree builder's estimate after the tree showed 16 ps. One half of the tree ran through BUFx10 buffers at 34 to 37 ps a stage, against 25 to 31 ps for BUFx12f at like loads, and the registers moved by the port register balancing went to leaves that the estimate put at the mean and the routed layout put 15 ps after it.
     - medium
     - The partition's tree is built of BUFx12f alone. The routed spread is 25.3 ps at SS and 13.7 ps at FF, with the register tree's whole skew at 31.1 ps.
     - The partition's clock report (``make -f flow/flow.mk LEVEL=csi_partition clocks``) in CI and in the whole sign-off run R35
   * - F19
     - The top's mutant check on the rewritten RTL left two survivors that no test had been written for: bit 0 of the ``~double`` row of Booth digit 11 lost in the second part of ``u_partition0.u_lanczos.u_first``, which the top bench's channels never reached with a product near a rounding point, and bit 4 of ``propagate_spread`` stuck at 1 in a prefix adder of ``u_partition1.u_lane[0].u_mac`` (R34, CI).
     - low
     - ``short_occasion`` sends one more RB to partition 0, drawn with the model so that the fault lowers one coefficient of the first solve and moves the strongest coefficient of both layers. The second mutant changes no sum, since the stuck bit reaches only group propagates down to bit 0 that no carry reads, so the verification plan lists it among the mutants that no bench can catch.
     - ``fils_csi_tb:short_occasion`` fails on a copy of the RTL with the first mutant, in Verilator and in the simulator; the top's mutant check in CI and in the release run R35
   * - F20
     - Setup repair on the routed top hung an AND gate on ``core_rst_n`` beside the port's own buffer, so that the port met logic with no buffer between, and the top's release run on R35 failed its electrical check at that port.
     - low
     - The top's flow sets the nets of its buffered input ports dont_touch once the ports are buffered (``KEEP_PORT_NETS``), so that repair leaves the port buffer as the port's only load. The partition's layout is unchanged to the byte.
     - The top's electrical check in the release runs R35 (fails at ``core_rst_n``) and R36 (13 of 13)
   * - F21
     - The second Gram-Schmidt pass of C2 was given only to a residual that had lost more than 8 bits against ``y``, while one pass leaves it off the written vectors by about ``2^-15 |y| / |w''|``. On a channel with uncoupled polarizations the written vectors ended with pairwise cosines up to 1.00, the recursion did not break down when the first polarization's block was used up, and layer 1 was the eigenvector of the third eigenvalue. Polarizations coupled at -40 dB gave a layer 0 of norm 0.243 (exponent -3), and a channel of rank 6 a layer 1 at sine 0.916 to its eigenvector. This is a later finding on S3 and C2.
     - high
     - Every residual that lies below ``y`` gets the second pass, in the RTL and the model. A step takes at most seven more slots, within the 32 of the slot table, and each slot stays at 40 cycles at 8 lanes.
     - The three matrices in the Lanczos unit bench, with direction, norm and exponent checked against ``eigh`` in the bench, and channels of the same kinds in ``csi_partition_tb:layers``. All fail on the earlier RTL. ``tests/accuracy_eigensolver.py`` with uncoupled, -40 dB and -60 dB polarizations and spread eigenvalues (failed 18, 4, 4 and 4 of 300 matrices before the change)
   * - F22
     - A reference reset cleared the lock gate's enable synchronizer asynchronously, so the enable could fall within the gate cell's setup window before a rising edge of the PLL clock and cut a pulse on ``core_clk`` and on both forwarded clocks.
     - high
     - A reference reset drops the gate request, and the synchronizer closes the gate on the selected clock, as at a loss of lock. The PLL pins are reset four ``ref_clk`` cycles later, through a delay chain on the synchronized reference reset, and the synchronizer is cleared only one cycle after that, when no clock runs.
     - The clock unit bench's reference resets at six phases of the PLL clock, which check that the gate enable changes only at a rising edge of the selected clock and that every pulse on ``core_clk`` and the forwarded clocks is whole (fails on the earlier RTL); ``fils_csi_tb:resets``
   * - F23
     - The requirements ask for clock gating throughout, but the design had no clock gate apart from the lock gate, every enabled register held through a multiplexer, and the partition's ``test_mode`` input was read by nothing, which its sign-off configuration waived.
     - medium
     - Synthesis gates every register bank whose enable 8 bits or more share, and the flow ties every inferred gate's test enable to ``test_mode`` after the floorplan. The RTL gates the top's banks whose enables synthesis would leave with a multiplexer (12 gates for 759 bits: the links' power results, beam_select's best entry and list entries, and pll_control's shift register, settings and PLL pins). After the tree, memories hang only on leaves that no inferred gate drives, and port registers move only between leaves of their own gate.
     - ``scripts/clock_gating.py`` on both routed netlists, with its cases in ``tests/cases/clock_gating``; the structure check of both levels without the ``test_mode`` waiver
   * - F24
     - With inferred clock gates behind the lock gate, the equivalence check of the top ended without an answer on the synthesized and the routed netlist: it left the latches of the 436 gates as storage with no partner, on a clock that no input of the top carries. The partition, whose gates hang on its ``core_clk`` port, proved.
     - low
     - The top's equivalence job cuts both designs and their hints at the lock gate's output (``EQUIV_CLOCK_CUT``). The output drives a new port, compared like the others, and its net a new clock input. The job also takes the keys that the synthesis hints ask for.
     - The top's equivalence step in CI and in R37: 3,350 compare points proved in 16 s; a cut that names no instance fails the step
