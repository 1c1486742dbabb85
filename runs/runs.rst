Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% derates, 10% on the SRAM's typical-only view, 33 ps setup and
8 ps hold uncertainty. Up to P4 and T2 the clocks are ideal and the
parasitics are placement estimates; from P5 the tree is built and the
figures are the flow's own after extraction. Hold is the worst hold slack.
Overflow and DRC are not given before global routing. Area is the
standard-cell area (taps included, SRAMs excluded) unless the row says
otherwise. P1 to P4 were synthesized by an ABC run that lost inverters (see
run P5), so their netlists were not equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - partition
     - placement
     - -22.3
     - -319.5
     - +11.9
     - not routed
     - not routed
     - 1,779
     - :doc:`partition_placement`
   * - P2
     - partition
     - placement, bank fences kept through legalization
     - -58.3
     - -1,655
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`partition_placement`
   * - P3
     - partition
     - placement, new FP stage 3, fences in global placement only
     - +8.7
     - 0
     - +12.3
     - not routed
     - not routed
     - 4,160 with SRAMs (55%)
     - :doc:`partition_placement`
   * - P4
     - partition
     - placement at 277 rows
     - -21.6
     - -59.5
     - +11.9
     - not routed
     - not routed
     - 4,166 with SRAMs (53.0%)
     - :doc:`partition_placement`
   * - T1
     - top
     - placement, stand-in partition abstract
     - -132.2
     - -5,889
     - +14.8
     - not routed
     - not routed
     - not read
     - :doc:`top_placement`
   * - T2
     - top
     - placement, new issue cycle, stand-in partition abstract
     - +123.1
     - 0
     - +13.7
     - not routed
     - not routed
     - 69,354 with partitions (81% of the spine and band rows)
     - :doc:`top_placement`
   * - P5
     - partition
     - routed, sign-off run
     - +19.3 (sign-off: -45.5)
     - 0
     - +9.5 (sign-off: -95.4)
     - 0
     - 0
     - 2,034
     - :doc:`partition_route`
   * - P6
     - partition
     - routed, sign-off run, merged Liberty for ABC
     - +30.8
     - 0
     - +15.7
     - 0
     - 0
     - 2,140
     - :doc:`partition_route`
   * - P7
     - partition
     - routed at 281 rows, SIGNOFF PASS in func and shift
     - +22.0 (sign-off: +22.0)
     - 0
     - +14.3 (sign-off: +1.8)
     - 0
     - 0
     - 2,143
     - :doc:`partition_route`
   * - T3
     - top
     - global route at a 40 um spine, partition views of P7
     - +103.5 (placement)
     - 0
     - not read
     - 53,092
     - not routed
     - not read
     - :doc:`top_route`
   * - T4
     - top
     - clock tree, 64 um spine
     - +44.5
     - 0
     - +10.0 (func); -344.1 (shift)
     - 0
     - not routed
     - 70,950 with partitions (74% of the die)
     - :doc:`top_route`
   * - T5
     - top
     - chains ordered by tree; global route and repair; detailed route
     - +18.2 (global route)
     - 0
     - +4.5 (func); -344.1 (shift, not repaired)
     - 0
     - 684 router violations at iteration 17 of 64 (151 at iteration 15), not converged
     - not read
     - :doc:`top_route`
   * - T6
     - top
     - probes on the T5 database: six detailed-route iterations with reports, global route with M7 closed over the spine's band rows, shift delay chains; then two placements (diverged; overflow 387 with cells in the east channel)
     - +84.1 (placement, -max_phi_coef 1.03)
     - 0
     - +5.0 (shift, chains on T5's clock tree)
     - 387 (placement with channel cells)
     - 379 at iteration 6 (197 M6 shorts against the band, 64 M5 pin spacing)
     - not read
     - :doc:`top_route`
   * - T7
     - top
     - clean checkout: pins clear of straps, no rows in the channels, M7 closed over the band rows, shift delay chains; global route and repair; detailed route
     - +22.4 (global route)
     - 0
     - +5.8 (func); +4.7 (shift, after chains)
     - 0
     - 12 router violations when the router ended (iteration 21); fill then stopped (DPL-0050) and the database was lost
     - 5,016 (globally routed top)
     - :doc:`top_route`
   * - T8
     - top
     - T7's databases to global route; detailed route with 40 iterations at most; route repair (south-edge VSS vias, 72 nets rerouted); final, GDS and both top sign-off runs
     - -35.0 (sign-off, func SS)
     - -273.8
     - -24.5 (shift FF, one endpoint); func met
     - 0
     - 0 router violations (iteration 39), 0 after route repair; sign-off DRC: 3,770 M4.W.3, 2 M5.S.1
     - 5,016
     - :doc:`top_route`
   * - T9
     - top
     - probes: a timing ECO on T8's routed top (stopped in the router, DRT-1231); on T7's placement through global route, partition clock buffers with global route margins, and the margins alone
     - +41.1 (global route, both changes); +21.4 (margins alone)
     - 0
     - +5.5 (global route, both changes); +3.2 (margins alone)
     - 0
     - ECO: 1,198 router violations after iteration 1, then DRT-1231
     - 5,080 (globally routed, both changes)
     - :doc:`top_route`
   * - T10
     - both
     - clean checkout 755a428, ``make signoff``: partition to GDS and both sign-off runs (SIGNOFF PASS); top through global route into detailed route, stopped at iteration 17. The top was laid out against the partition's stand-in views (found in T11), so its top figures do not describe the design
     - partition +22.0 (sign-off); top +37.6 (global route)
     - 0
     - partition +1.8 (sign-off); top -32.6 (global route estimate at the detail step's start)
     - 0 (top)
     - partition clean; top 1,633 router violations after 17 of at most 40 iterations when stopped
     - partition 2,143
     - :doc:`top_route`
   * - T11
     - top
     - clean checkout 9815012, ``make signoff``, stopped in the top's routing once its shift step showed the stand-in's pin timing; then probes of the fixed flow (shift-mode false paths on the functional ports, partition clock pin buffers; the second also with the scan clock nets repaired) on T8's placement through global route
     - -4.8 (probe, global route); +5.5 (second probe, with the scan clock repair)
     - -28.3 (probe); 0 (second probe)
     - +6.7 (probe, func); shift chains 574 buffers on 173 endpoints (T8: 1,966 on 1,065); second probe +6.8, 470 on 170
     - 0 (probe)
     - not routed
     - not read
     - :doc:`top_route`
   * - T12
     - both
     - clean checkout 372b0fe, ``make signoff``: both levels to GDS, all four sign-off runs and the own scripts (partition SIGNOFF PASS; top FAIL on slack, slew, DRC, gatesim and crossings, the last two faults of the bench and a crossing entry, mended after); then the timing ECO stage by hand on the routed top and both top sign-off runs again
     - partition +22.0 (sign-off); top -28.9 (sign-off, func SS), +12.1 after the ECO (sign-off)
     - top -161.9; 0 after the ECO
     - partition +1.8; top -4.4 (FF, 5 chain links), +1.8 after the ECO (sign-off); shift chains 572 buffers on 172 endpoints
     - 0
     - 0 router violations (iteration 31, 58 min); ECO reroute 0; sign-off DRC: 3,770 M4.W.3 (tool), 2 M5.S.1
     - partition 2,143; top 4,923 (hold buffers 5.44% of it after the ECO)
     - :doc:`top_route`
   * - T13
     - both
     - clean checkout e4717a9, ``make signoff``: partition to GDS and both sign-off runs (SIGNOFF PASS); top routed, then the timing ECO stopped on DRT-1231, whose pin it could not read, so every top sign-off item failed on the missing final database; the ECO, fixed (659804a), then ran by make on the routed top through final and GDS, not signed off
     - partition +22.0 (sign-off); top +7.7 (final stage, after the ECO)
     - 0
     - partition +1.8; top +15.4 (final stage, SS); shift chains 458 buffers on 157 endpoints
     - 0
     - partition clean; top 0 router violations (iteration 22, 73 min on shared cores); ECO reroute 0 after one restart on DRT-1231
     - partition 2,143
     - :doc:`top_route`
   * - T14
     - top
     - the top again from the floorplan at 89d6e83 (clk pin on an M5 track) on T13's partition; ECO, both top sign-off runs and the own scripts at 659804a
     - +9.2 (sign-off, func SS)
     - 0
     - func +5.9 (FF); shift -28.6 (FF, 6 endpoints, sign-off); flat timing met in both modes; shift chains 475 buffers on 174 endpoints
     - 0
     - router 1 short after 40 iterations (111 min on shared cores), 0 after route repair; ECO reroute 0; sign-off DRC: 3,770 M4.W.3 (tool), no M5.S.1
     - 4,931 (hold buffers 5.26%)
     - :doc:`top_route`
   * - T15
     - both
     - clean checkout 5b090a1, ``make signoff`` with the closure fixes (two sessions of the timing ECO, the global step's slew repair at 40% and twice, the scan_en tree, M7 doubled over the partitions, each top configuration charged with its own mode's partition run): partition SIGNOFF PASS in both configurations and with ``--release``; top fails on func hold at FF and slew, DRC open on M4.W.3 only
     - partition +21.3; top +10.8 (sign-off, func SS)
     - 0
     - partition +2.1; top func -1.8 (FF, 1 endpoint), shift +6.8 (FF)
     - 0
     - partition clean; top router 1 after 40 iterations, 0 after route repair, 0 after the ECO; sign-off DRC: 3,770 M4.W.3 (tool)
     - partition 2,143; top 4,777
     - :doc:`top_closure`
   * - T16
     - both
     - clean checkout 8001688, ``make signoff`` with the timing ECO's func session locking unchanged cells and splitting nets over the slew limit, and flat timing on the top's reference registers: partition identical to T15, SIGNOFF PASS in both configurations and with ``--release``; top slew and func hold closed, top fails on func setup at SS, DRC open on M4.W.3 only; the top's placement differed from T15's (fence members in a run-dependent order)
     - partition +21.3; top -3.0 (sign-off, func SS, 3 endpoints)
     - partition 0; top -8.2
     - partition +2.1; top func +5.0 (FF), shift +5.0 (FF)
     - 0
     - partition clean; top router 0, route repair 0, 0 after the ECO; sign-off DRC: 3,770 M4.W.3 (tool)
     - partition 2,143; top 4,804 (hold buffers 3.30%)
     - :doc:`top_closure`
   * - T17
     - both
     - clean checkout ab4beb4, ``make signoff`` with the global step's setup repaired to 30 ps, hold repairs held to 80 ps of setup, delay chains to 25 ps of hold at the partitions' inputs, and the fence members in a fixed order: partition identical to T16, SIGNOFF PASS in both configurations and with ``--release``; top func setup and flat timing closed, top fails only on the stale pending setup row and on DRC M4.W.3
     - partition +21.3; top +42.6 (sign-off, func SS)
     - 0
     - partition +2.1; top func +6.9 (FF), shift +6.9 (FF)
     - 0
     - partition clean; top router 0, route repair 0, 0 after the ECO; sign-off DRC: 3,770 M4.W.3 (tool)
     - partition 2,143; top 4,841 (hold buffers 3.93%)
     - :doc:`top_closure`
   * - T18
     - both
     - clean checkout 2b42d11, ``make signoff`` with the slew limit on the partitions' pins, a tie cell for each constant pin and the ring reset mask at the last partition's input: partition SIGNOFF PASS in both configurations; the top stopped in the global step, where openroad aborted on an assertion in ``sta::Properties::getProperty`` while the delay chains at the partitions' inputs read their endpoints' setup slack
     - partition +22.0 (a layout other than T17's, see :doc:`repeatable_build`); top +41.5 at the clock stage (estimate)
     - 0
     - partition +1.8; top +10.0 after the clock stage's 2,027 hold buffers (estimate)
     - 
     - 
     - 
     - :doc:`top_closure`
   * - T19
     - both
     - clean checkout 929c3e6, ``make signoff`` with T18's fixes and the delay chains' endpoint query fixed: partition identical to T17, SIGNOFF PASS in both configurations and with ``--release``; top SIGNOFF OPEN in both configurations on DRC M4.W.3 (the ``tool:`` row) alone, every own script passing, flat timing's slew, capacitance and fanout included, and the hand-off's checks
     - partition +21.3; top +27.3 (sign-off, func SS)
     - 0
     - partition +2.1; top func +5.4 (FF), shift +5.4 (FF)
     - 0
     - partition clean; top router 0, route repair 0, 0 after the ECO; sign-off DRC: 3,770 M4.W.3 (tool)
     - partition 2,143; top 4,920 (hold buffers 5.71%)
     - :doc:`top_closure`
   * - T20
     - partition
     - two clean builds of dd96c7f (``make final-part THREADS=8``) under ``taskset -c 0-3`` and ``-c 4-7``, with the flow's own mirroring pass in place of ``optimize_mirroring``, the Liberty arcs in a fixed order and the GDS without time stamps: DEF, netlist, LEF, Liberty at SS, TT and FF, GDS and power netlist equal byte for byte, and the DEF and netlist equal to T18's
     - 
     - 
     - 
     - 
     - 
     - partition 2,143
     - :doc:`repeatable_build`
   * - T21
     - top
     - clock stage, shift step and global step on T19's and T18's partition views (layouts A and B), four trials: port registers balanced as a group, chains 8 and 9 stitched again by arrival, the tree without sink clustering, the chains along the tree; the last kept
     - A +22.4, B +18.6 before the global step's repair (estimate)
     - 0
     - 
     - 
     - 
     - top hold buffers after the global step A 1.95%, B 3.45% (5.71% in T19); layout A taken on to sign-off timing: setup -25.6 ps at SS, clock slew 161.5 ps at TT (262 pins), 6 slew pins, the two chains cut from their ports; hold buffers 2.78%; with 20 um clusters (c1f) to the global step A 4.17%, B 3.56%
     - :doc:`repeatable_build`
   * - T22
     - both
     - clean checkout d45102a, ``make signoff`` (``TOP_THREADS=8``): partition equal byte for byte to T20's and SIGNOFF PASS in both configurations; top equal to T21's r3 on layout B through the global step; stopped in the top's detailed routing (32nd iteration, 4 violations) when the build machine's disk filled
     - partition +22.0; top +28.2 after the global step (estimate)
     - 0
     - partition +1.8; top +1.8 after the global step (estimate)
     - 0
     - 
     - partition 2,143
     - :doc:`repeatable_build`
   * - T23
     - both
     - clean checkout d45102a, ``make signoff`` (``TOP_THREADS=12``): partition equal byte for byte to T20's, SIGNOFF PASS in both configurations and with ``--release``; top SIGNOFF FAIL in both configurations on clock slew at TT (130.9 ps, the unclustered tree) and on chains 8 and 9 cut from their ports (constrained, routing, lvs, structure, gatesim, shift power and IR), both fixed in 3944c2c; port skew 16.7 ps, hold buffers 3.49%
     - partition +22.0; top +8.6 (sign-off, func SS)
     - 0
     - partition +1.8; top func +5.8 (FF), shift +6.0 (FF)
     - 0
     - partition clean; top router 0; sign-off DRC: 3,822 M4.W.3 (tool), 2 opens (the cut chains)
     - partition 2,143; top 4,923 (hold buffers 3.49%)
     - :doc:`repeatable_build`
   * - T24
     - both
     - clean checkout 6e2d09b, ``make signoff`` (``TOP_THREADS=8``): partition equal byte for byte to T23's and SIGNOFF PASS; top equal to the c1f trial on layout B through the global step (hold buffers 3.56%); stopped in the top's first detailed routing iteration to free the machine for T26
     - top +7.3 before the global step's repair (estimate)
     - 0
     - top -4.2 before the global step's repair (estimate)
     - 
     - 
     - partition 2,143
     - :doc:`repeatable_build`
   * - T25
     - top
     - synthesis to the global step on layouts A and B at 4 threads, three trials: the request stage's new load enable (c179ca0), then the late tree branches driven from nearer ancestors and the issue registers in the port balance (775f77f)
     - A +37.9, B +58.0 after the global step's repair (estimate; +39.3 and +61.7 without the tree fix)
     - 0
     - A +1.6, B +0.1 (estimate)
     - 0
     - 
     - hold buffers after the global step A 3.03%, B 3.70% (5.64% and 4.97% with the new RTL alone)
     - :doc:`repeatable_build`
   * - T26
     - both
     - clean checkout 775f77f, ``make signoff`` (``TOP_THREADS=10``): partition equal byte for byte to T23's and SIGNOFF PASS in both configurations; top SIGNOFF FAIL in both configurations on clock slew at TT (74.0 ps, 29 pins on the port balance's leaves) and on seven pending rows from T23 whose items now pass; port skew 23.9 ps, hold buffers 3.71%, func setup +40.5 ps
     - partition +22.0; top +40.5 (sign-off, func SS)
     - 0
     - partition +1.8; top func +5.2 (FF), shift +6.0 (FF)
     - 0
     - partition clean; top router 0; sign-off DRC: 3,770 M4.W.3 (tool)
     - partition 2,143; top 4,741 (hold buffers 3.71%)
     - :doc:`repeatable_build`
   * - T27
     - top
     - tree step on T25's placements of both layouts, four trials on the clock pins' slew: the moved port registers on a copy of their leaf's buffer, clock buffers over 45 ps at SS made x24 before and after the balance (41841ee); a run of 775f77f on layout A stopped in its detailed routing
     - 
     - 
     - 
     - 
     - 
     - worst clock pin at the tree (SS, estimate) A 76.0 to 46.9 ps, B 59.5 to 48.4 ps
     - :doc:`repeatable_build`
   * - T28
     - both
     - clean checkout 41841ee, ``make signoff`` (``TOP_THREADS=10``): partition equal byte for byte to T26's, SIGNOFF PASS in both configurations and with ``--release``; top stopped in the timing ECO (tune.tcl, a load instance found by its unescaped name, fixed in ae87d3c); taken on from the timing ECO with the fix: both top configurations SIGNOFF OPEN on the M4.W.3 row alone (not one uninterrupted run; scan shift, four-state, flat timing and hand-off not run on it)
     - partition +22.0; top +33.4 (sign-off, func SS)
     - 0
     - partition +1.8; top +5.4 (FF, both modes)
     - 0
     - partition clean; top router 0; sign-off DRC: 3,770 M4.W.3 (tool)
     - partition 2,143; top 4,859 (hold buffers 4.98%)
     - :doc:`repeatable_build`
   * - T29
     - top
     - 41841ee on T19's partition views (layout A) at 4 threads, to the global step; stopped in detailed routing
     - +30.1 after the global step's repair (estimate)
     - 0
     - +2.2 (estimate)
     - 0
     - 
     - hold buffers after the global step 6.49% (4,274)
     - :doc:`repeatable_build`
   * - T30
     - both
     - clean checkout 7303bf5, ``make signoff`` (``TOP_THREADS=10``), uninterrupted, 2 h 13 min: partition equal byte for byte to T28's, SIGNOFF PASS in both configurations and with ``--release``; top SIGNOFF OPEN in both configurations on the M4.W.3 row alone, and with ``--release`` SIGNOFF FAIL on that item alone (29 passed); every own script, the hand-off and its bad cases pass; release 1.4
     - partition +22.0; top +6.4 (sign-off, func SS)
     - 0
     - partition +1.8; top +6.7 (FF, both modes)
     - 0
     - partition clean; top router 0; sign-off DRC: 3,770 M4.W.3 (tool)
     - partition 2,143; top 4,745 (hold buffers 2.72%)
     - :doc:`repeatable_build`
   * - T31
     - top
     - trials from T28's placement (layout B) and T29's tree (layout A) at 4 threads to the global step: three port balance variants (balance and x24 pass in turn, a 10 ps tolerance, no x24 pass), then the HB delay cells for the clock step's hold repair and the delay chains (7303bf5)
     - delay cells: B +35.8, A +26.8 after the global step's repair (estimate)
     - 0
     - delay cells: B +2.0, A +4.0 (estimate)
     - 0
     - 
     - hold buffers after the global step: balance variants 5.00%, 3.91%, 4.03% (B); delay cells B 2.71%, A 3.62%
     - :doc:`repeatable_build`
   * - T32
     - top
     - 7303bf5 on T19's partition views (layout A) at 4 threads from T29's placement: tree to global step equal to T31's trial; detailed routing stopped at its 19th iteration with 130 to 133 violations since the 15th (the first attempt was stopped by the out-of-memory killer)
     - +26.8 after the global step's repair (estimate)
     - 0
     - +4.0 (estimate)
     - 0
     - router 133 at iteration 18, stopped
     - hold buffers after the global step 3.62%
     - :doc:`repeatable_build`
   * - T33
     - top
     - T30's route-repaired database, timing ECO with a 25 ps setup margin and a 20 ps setup margin on its hold repair, to GDS; ``signoff run --only timing``
     - +23.8 (sign-off, func SS)
     - 0
     - +6.7 (FF, both modes)
     - 
     - router 0
     - 4,745 (hold buffers 2.72%, SLVT 22 cells)
     - :doc:`repeatable_build`
   * - T35
     - both
     - clean checkout 8d8063c, ``make signoff`` (``TOP_THREADS=10``), uninterrupted, 2 h 40 min beside the layout A runs: partition equal byte for byte to T30's, SIGNOFF PASS in both configurations and with ``--release``; top equal to T30's up to the timing ECO and to T33's after it, SIGNOFF OPEN in both configurations on the M4.W.3 row alone, and with ``--release`` SIGNOFF FAIL on that item alone (29 passed); every own script, the hand-off and its bad cases pass; release 1.5
     - partition +22.0; top +23.8 (sign-off, func SS)
     - 0
     - partition +1.8; top +6.7 (FF, both modes)
     - 0
     - partition clean; top router 0; sign-off DRC: 3,770 M4.W.3 (tool)
     - partition 2,143; top 4,745 (hold buffers 2.72%, SLVT 22 cells)
     - :doc:`repeatable_build`
   * - T36
     - both
     - layout A made again from 8d8063c with the stock ``optimize_mirroring`` (T19's wire length, 90,238 um routed), and the top of 8d8063c on it at 4 threads (a second run at 10 threads gave the same placement and route guide and was stopped): detailed routing clean at its 37th of 40 iterations, where T32 had been stopped at its 19th; route repair found nothing; ``signoff run --only timing`` FAIL on ``clocks`` (``scan_clk_g0`` port skew 277.7 ps > 250 ps), ``clk`` port skew 35.4, 39.2, 41.0 ps, worst slew 0.304 ns, hold buffers 3.72%; the rest of sign-off not run
     - +20.1 (sign-off timing, func SS)
     - 0
     - +5.4 (shift, FF)
     - 0
     - router 0 (34,004 at the first iteration, 138 at the thirteenth, 1 from the thirty-second)
     - top 4,781 (hold buffers 3.72%, SLVT 60 cells)
     - :doc:`repeatable_build`
   * - T37
     - top
     - placement trials on both layouts at 5 threads against the crossbar muxes' pin density: one free site beside each AO222x2, routability-driven global placement, and a global placement density of 0.5; the first two left the mux area as dense, the third spread it; stopped in detailed routing once T36 was down to two violations
     - density 0.5: A +27.2, B +47.8 after the global step's repair (estimate)
     - 0
     - density 0.5: A +5.3, B -4.8 (estimate, before the timing ECO)
     - 0
     - stopped after the first iteration (A 29,598, B 30,002)
     - 
     - :doc:`repeatable_build`
   * - T39
     - both
     - clean checkout 5a87824 (the reset fixes, bumps on one alternating 50 um array, M8/M9 at a 5 um pair pitch) with the bump feed points of f854a87, ``make signoff``: partition SIGNOFF FAIL in both configurations on shift hold alone (-10.8 ps at FF on a chain link, -5.3 ps at SS on ``req_data[12]``), which led to the partition's hold ECO; top stopped in detailed routing to start again on the repaired partition
     - partition +22.0 (sign-off); top +20.0 after the global step's repair (estimate)
     - 0
     - partition -10.8 (sign-off, shift FF); top +3.8 (estimate)
     - 0
     - partition clean; top stopped at the third iteration (29,303 at the first, 10,400 at the second)
     - partition 2,149
     - :doc:`reset_fix_layout`
   * - T40
     - both
     - clean checkout 600ece6 (the partition's hold ECO added), restarted from T39's partition routing and top floorplan, whose inputs were unchanged; ``make signoff``: partition SIGNOFF PASS in both configurations; top SIGNOFF OPEN in both configurations on the M4.W.3 row alone (3,822 markers, tool), IR 1.19% at 21 VDD and 21 VSS bumps; the models fail the hand-off check's new optimism bound (partition up to +23.4 ps, top up to +42.3 ps)
     - partition +22.0; top +26.5 (sign-off, func SS)
     - 0
     - partition +5.0; top +7.5 (sign-off, func FF)
     - 0
     - partition clean; top router 0 at the tenth iteration; sign-off DRC: 3,822 M4.W.3 (tool)
     - partition 2,150; top 4,740
     - :doc:`reset_fix_layout`
   * - T41
     - both
     - checkout 23c3e63 (hand-off model pairs, top stages reading the partition's early models), restarted from T40's partition stages and top synthesis: partition SIGNOFF PASS in both configurations with T40's figures; top stopped at the global step's hold repair (setup -59.8 ps and hold -76.0 ps before it, after the shift step's 630 chain buffers), which led to 2f90ea4
     - partition +22.0 (sign-off); top -59.8 (estimate, global step before repair)
     - 0
     - partition +5.0 (sign-off); top -76.0 (estimate)
     - 0
     - partition clean; top not routed
     - partition 2,150
     - :doc:`reset_fix_layout`
   * - T42
     - top
     - the sign-off steps of ``make signoff`` at 2f90ea4 on T40's top and T41's partition (T40's layouts, the partition's models of 23c3e63's writer): top SIGNOFF OPEN in both configurations on the M4.W.3 row alone (3,822 markers, tool), hold at the partitions' inputs +18.9 ps at FF (T40 +28.3 ps with the old models); every own script passed; the hand-off's model pairs pass their check at both levels and all three corners (at most +0.6 ps, partition ``ring_clk`` output setup)
     - top +26.5 (sign-off, func SS)
     - 0
     - top +7.5 (sign-off, func FF)
     - 0
     - top router 0 (T40's routing); sign-off DRC: 3,822 M4.W.3 (tool)
     - top 4,740
     - :doc:`reset_fix_layout`
   * - T43
     - both
     - clean checkout 8650461, ``make signoff`` (``TOP_THREADS=10``), uninterrupted: partition equal byte for byte to T40's and T41's, SIGNOFF PASS in both configurations and with ``--release``; top placed and clocked on the new model pairs (port registers 57.2 ps apart before the balance), 617 shift chain cells; top SIGNOFF FAIL in both configurations on shift setup at SS (-56.7 ps, 3 endpoints) beside the M4.W.3 row (3,822 markers, tool), and with ``--release`` SIGNOFF FAIL on slack and drc (28 passed); every own script, the hand-off (models at most 0.6 ps optimistic) and its bad cases pass; 4 h 56 min beside run T44 and the release runs
     - partition +22.0; top +33.8 func, -56.7 shift (sign-off, SS)
     - top -72.5 (shift SS)
     - partition +5.0; top +6.5 (sign-off, func FF)
     - 0
     - partition clean; top router 0 at the fourteenth pass; sign-off DRC: 3,822 M4.W.3 (tool)
     - partition 2,150; top 4,847 (hold buffers 4.44%, SLVT 84 cells)
     - :doc:`clean_signoff_t43`
   * - T44
     - top
     - checkout 8650461 with c40b5e7's route script, restarted from T43's clock stage: the shift step chains 98 endpoints with 148 cells (T43 393 with 617), none skipped for setup, and the global step's partition input chains fall from 455 to 7 cells; stopped at the first detailed routing iteration to free the cores for T43's release runs
     - +24.2 (estimate, before detailed routing)
     - 0
     - -3.6 (estimate)
     - 0
     - stopped at the first iteration (31,213)
     - 
     - :doc:`clean_signoff_t43`
   * - T45
     - both
     - clean checkout b7d5cb1, ``make signoff`` (``TOP_THREADS=10``), alone: partition equal byte for byte to T43's, SIGNOFF PASS in both configurations and with ``--release`` (29 passed); top route stage equal to T44's, detailed routing clean; the timing ECO's setup repair stopped on GRT-0703 after removing a buffer, so the top had no final database and the run was stopped after 2 h 20 min
     - partition +22.0 (sign-off); top -3.2 (ECO, before repair)
     - top -3.2
     - partition +5.0; top -11.8 (ECO, before repair)
     - 0
     - partition clean; top router 0 at the twelfth pass
     - partition 2,150
     - :doc:`clean_signoff_t45`
   * - T46
     - top
     - T45's build from the route repair stage with 4e4b690's timing ECO (buffer removal skipped): top SIGNOFF FAIL in both configurations on the ``clk`` port register skew (65.4, 61.2 and 60.0 ps at SS, TT and FF against 55.6) and on the stale shift setup rows (shift setup now +140.9 ps), beside the M4.W.3 row (3,822 markers, tool); no ``--release`` run
     - top +27.1 (sign-off, func SS)
     - 0
     - top +5.5 (sign-off, FF)
     - 0
     - top router 0; sign-off DRC: 3,822 M4.W.3 (tool)
     - top 4,773 (hold buffers 2.97%, SLVT 16 cells)
     - :doc:`clean_signoff_t45`
