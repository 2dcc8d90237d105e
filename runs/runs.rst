Runs
====

Figures are at SS with ideal clocks unless a record says otherwise.
Figures after the clock tree use propagated clocks, both corners and estimated parasitics, with hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - r01
     - slice, top
     - synthesis
     -
     -
     -
     -
     -
     - 6,993 / 6,272 um2 (cells only)
     - r01_first_synthesis.rst
   * - r02
     - top (RTL)
     - bench at depths 2, 3, 4, 6
     -
     -
     -
     -
     -
     -
     - r02_queue_depth.rst
   * - r03
     - slice
     - placement (earlier RTL)
     - -292 ps
     - -202.7 ns
     - not measured
     - not run
     - not run
     -
     - r03_trial_placement.rst
   * - r03
     - top
     - placement (earlier RTL)
     - -219 ps
     - -34.1 ns
     - not measured
     - global route stopped after 45 min
     - not run
     -
     - r03_trial_placement.rst
   * - r04
     - slice
     - placement
     - -5.9 ps
     - -0.048 ns
     - not measured
     - not run
     - not run
     - 12,655 um2 with macros
     - r04_placement.rst
   * - r04
     - top
     - placement
     - -159.8 ps
     - -20.6 ns
     - not measured
     - not run
     - not run
     - 104,762 um2 with slices and macros
     - r04_placement.rst
   * - r05
     - slice
     - placement
     - 0.0 ps
     - 0
     - not measured
     - not run
     - not run
     - 12,719 um2 with macros
     - r05_path_fixes.rst
   * - r05
     - top
     - placement
     - -127.8 ps
     - -5.3 ns
     - not measured
     - not run
     - not run
     - 104,899 um2 with slices and macros
     - r05_path_fixes.rst
   * - r06
     - top
     - placement
     - -54.7 ps
     - -0.147 ns
     - not measured
     - not run
     - not run
     - 105,243 um2 with slices and macros
     - r06_port_stage.rst
   * - r07
     - top
     - placement
     - +5.2 ps
     - 0
     - not measured
     - not run
     - not run
     - 105,244 um2 with slices and macros
     - r07_setup_repair.rst
   * - r08
     - slice, top
     - synthesis
     -
     -
     -
     -
     -
     - 5,225 / 6,528 um2 (cells only)
     - r08_move_buffer.rst
   * - r09
     - slice (no scan)
     - clock tree
     - -146.9 ps
     - -36.0 ns
     - +14.9 ps
     - not run
     - not run
     - 11,325 um2 cells
     - r09_sram_data_hold.rst
   * - r10
     - slice
     - placement
     - 0.0 ps
     - 0
     - not measured
     - not run
     - not run
     - 11,649 um2 cells (53%)
     - r10_slice_clock_tree.rst
   * - r10
     - slice
     - clock tree
     - 0.0 ps
     - 0
     - +9.2 ps
     - not run
     - not run
     - 12,569 um2 cells (58%)
     - r10_slice_clock_tree.rst
   * - r10
     - slice
     - global route
     - 0.0 ps
     - 0
     - +4.7 ps
     - none
     - not run
     - 12,588 um2 cells (58%)
     - r10_slice_clock_tree.rst
   * - r10
     - slice
     - detailed route, fill, GDS
     - see sign-off
     -
     -
     -
     - 0 router markers
     - 12,588 um2 cells (58%)
     - r10_slice_clock_tree.rst
   * - r11
     - top
     - placement
     - -4.4 ps
     - -4 ps
     - not measured
     - not run
     - not run
     - 97,266 um2 with slices and macros (61%)
     - r11_top_global_route.rst
   * - r11
     - top
     - clock tree
     - -206.8 ps
     - -32.7 ns
     - -81.5 ps
     - not run
     - not run
     - 98,435 um2 with slices and macros (62%)
     - r11_top_global_route.rst
   * - r11
     - top
     - global route, failed
     -
     -
     -
     - 68,299 (45,985 at lower adjustments)
     - not run
     -
     - r11_top_global_route.rst
   * - r10
     - slice
     - sign-off
     - +9.6 ps
     - 0
     - -2.5 ps (FF, 10 endpoints)
     -
     - drc passed, 0 router markers
     - 6,906 um2 cells, 21,918 um2 die
     - signoff_slice.rst
   * - r12
     - top
     - placement
     - -23.9 ps
     - -23.9 ps
     - not measured
     - 4,834 after five iterations (18,163 at the slice's adjustments)
     - not run
     - 97,324 um2 with slices and macros (62%)
     - r12_top_route.rst
   * - r12
     - top
     - clock tree
     - -166.1 ps
     - -88.1 ns
     - -39.3 ps after 14,349 hold buffers
     -
     - not run
     - 98,861 um2 with slices and macros (63%)
     - r12_top_route.rst
   * - r12
     - top
     - global route, before repair
     - -224.3 ps
     -
     - -68.8 ps
     - 8,188 after five iterations
     - not run
     -
     - r12_top_route.rst
   * - r13
     - top
     - placement
     - -5.7 ps
     - -5.7 ps
     - not measured
     - 1,400 after ten iterations, 42 after fifty, none with no reserve on M4 to M7
     - not run
     - 97,291 um2 with slices and macros (58%)
     - r13_top_route.rst
   * - r13
     - top
     - clock tree
     - -80.3 ps
     - -2.06 ns
     - +9.8 ps after 12,851 hold buffers
     -
     - not run
     - 98,397 um2 with slices and macros (59%)
     - r13_top_route.rst
   * - r13
     - top
     - global route, after repair
     - -18.0 ps
     - -0.62 ns
     - +4.9 ps
     - none
     - not run
     - 98,476 um2 with slices and macros (59%)
     - r13_top_route.rst
   * - r14
     - slice
     - ECO on the routed database, stopped in detailed route (DRT-1231)
     - +9.6 ps (estimate before routing)
     -
     - +6.0 ps at FF (estimate before routing)
     -
     - 321 after the second pass
     - 251 cells added
     - r14_slice_eco.rst
   * - r13
     - top
     - detailed route (six passes), GDS, sign-off
     - -64.4 ps (sign-off, func SS)
     - -3.0 ns
     - -18.2 ps (FF, 444 endpoints)
     -
     - 1,470 router violations, 56 shorts
     - 8,861 um2 cells, 168,780 um2 die
     - r13_top_route.rst, signoff_top.rst
   * - r15
     - slice
     - placement
     - 0.0 ps (worst +7.0 ps)
     - 0
     - not measured
     - not run
     - not run
     - 11,665 um2 cells (54%)
     - r15_slice_rebuild.rst
   * - r15
     - slice
     - clock tree
     - 0.0 ps (worst +10.2 ps)
     - 0
     - +9.8 ps after 10,386 hold buffers
     - not run
     - not run
     - 12,567 um2 cells (58%)
     - r15_slice_rebuild.rst
   * - r15
     - slice
     - global route
     - 0.0 ps (worst +5.2 ps)
     - 0
     - +10.0 ps
     - none
     - not run
     - 12,585 um2 cells (58%)
     - r15_slice_rebuild.rst
   * - r15
     - slice
     - detailed route, GDS, sign-off
     - +12.0 ps (sign-off, func SS)
     - 0
     - +4.1 ps (FF)
     -
     - drc passed, 0 router markers
     - 6,903 um2 cells, 21,918 um2 die
     - r15_slice_rebuild.rst
   * - r16
     - slice
     - global route (from the r15 tree)
     - 0.0 ps (worst +5.2 ps)
     - 0
     - +10.0 ps
     - none
     - not run
     - 12,590 um2 cells (58%)
     - r15_slice_rebuild.rst
   * - r16
     - slice
     - detailed route, GDS, sign-off (SIGNOFF PASS)
     - +6.1 ps (sign-off, func SS)
     - 0
     - +5.1 ps (FF)
     -
     - drc passed on 47 of 234 windows, 0 router markers
     - 6,908 um2 cells, 21,918 um2 die
     - r15_slice_rebuild.rst, signoff_slice.rst
   * - r18
     - slice
     - clock tree to GDS, sign-off (chains by clock leaf)
     - +12.2 ps (sign-off, func SS)
     - 0
     - +6.7 ps (sign-off, FF), 5,585 hold cells
     - none
     - 0 router markers
     - 6,541 um2 cells, 56.1% routed
     - r18_slice_restitch.rst, signoff_slice.rst
   * - r17
     - top
     - placement (on the run r16 slice)
     - -171.7 ps
     - -0.35 ns
     - not measured
     - not run
     - not run
     - 97,274 um2 with slices and macros (58%)
     - r17_top_on_new_slice.rst
   * - r17
     - top
     - clock tree
     - -116.3 ps
     - -2.46 ns
     - +9.7 ps after 11,879 hold buffers
     - not run
     - not run
     - 98,306 um2 with slices and macros (59%)
     - r17_top_on_new_slice.rst
   * - r17
     - top
     - global route, stopped in hold repair
     - -32.3 ps after setup repair (-87.6 ps before)
     -
     - -36.1 ps before hold repair
     - none reported
     - not run
     -
     - r17_top_on_new_slice.rst
   * - r19
     - top
     - clock tree (on the run r18 slice and its measured views), stopped in global route
     - -130.3 ps after the tree (-81.5 ps placed, ideal clocks)
     - -22.3 ns
     - +9.5 ps after 2,715 hold buffers
     - not run
     - not run
     - 97,676 um2 with slices and macros (58%)
     - r19_top_tree.rst
   * - r20
     - top
     - clock tree (each leaf of the register tree balanced)
     - -78.8 ps
     - -3.17 ns
     - +10.0 ps after 1,376 hold buffers
     - not run
     - not run
     - 97,563 um2 with slices and macros (58%)
     - r19_top_tree.rst
   * - r20
     - top
     - global route (hold left to the ECO); detailed route of seven passes, 106 violations; stopped before the ECO for run r21
     - -67.4 ps
     - -0.12 ns
     - -23.4 ps before the ECO
     - none reported
     - 106 router violations
     -
     - r19_top_tree.rst
   * - r21
     - top
     - synthesis with the retimed allocator, placement
     - -48.8 ps
     - -0.58 ns
     -
     -
     -
     - 97,319 um2 with slices and macros (58%)
     - r21_top_retimed.rst
   * - r21
     - top
     - clock tree (leaf buffers among their registers, slew buffers)
     - -62.7 ps
     - -4.65 ns
     - +9.9 ps after 2,464 hold buffers
     -
     -
     - 97,740 um2 with slices and macros (58%)
     - r21_top_retimed.rst
   * - r21
     - top
     - global route (hold left to the ECO)
     - +4.0 ps
     - 0
     - -12.5 ps before the ECO
     - none reported
     -
     -
     - r21_top_retimed.rst
   * - r21
     - top
     - detailed route of seven passes (routed wires extracted, before the ECO)
     - -28.7 ps
     - -0.12 ns
     - -30.7 ps
     -
     - 78 router violations
     -
     - r21_top_retimed.rst
   * - r21
     - top
     - partial sign-off (ir, clocks, electrical, slack, routing) of the routed database filled without the ECO; IR 1.64%, clock slew 50.9 ps, 99 slew pins, hierarchy skew 108.6 ps
     - -28.7 ps (sign-off)
     - -0.11 ns
     - -36.0 ps at FF (sign-off)
     -
     - 27 shorts, spacing and rectangle-only markers
     -
     - r21_top_retimed.rst
   * - r21
     - top
     - ECO: 31 cells sized, 1,307 hold buffers; its detailed route stopped with DRT-1231 in the third pass (7,036 and 637 violations after the first two)
     - +6.7 ps before the reroute
     -
     - +8.0 ps before the reroute
     -
     - not reached
     -
     - r21_top_retimed.rst
   * - r21
     - top
     - ECO again with a wider reroute reach (25,273 nets); stopped with DRT-1231 on the same pin in the third pass (24,405 and 1,960 violations after the first two)
     - +6.7 ps before the reroute
     -
     - +8.0 ps before the reroute
     -
     - not reached
     -
     - r21_top_retimed.rst
   * - r21
     - top
     - ECO a third time, with slew repair (107 buffers), padded legalization and route attempts of their own (28,428 nets); stopped with DRT-1231 on the same pin in the third pass (27,539 and 2,000 violations), and its second attempt stopped by hand
     - +6.7 ps before the reroute
     -
     - +8.0 ps before the reroute
     -
     - not reached
     -
     - r21_top_retimed.rst
   * - r22
     - top
     - placement (pins clear of the straps)
     - -67.1 ps
     - -0.36 ns
     -
     -
     -
     - 97,318 um2 with slices and macros (58%)
     - r22_top_pins.rst
   * - r22
     - top
     - clock tree (45 copies of clock gates for far registers, trunk at double spacing)
     - -33.7 ps
     - -0.05 ns
     - +9.5 ps after 2,509 hold buffers
     -
     -
     - 97,805 um2 with slices and macros (58%)
     - r22_top_pins.rst
   * - r22
     - top
     - global route (hold left to the ECO)
     - +5.3 ps
     - 0
     - -3.3 ps before the ECO
     - none reported
     -
     -
     - r22_top_pins.rst
   * - r22
     - top
     - detailed route of seven passes (routed wires extracted, before the ECO)
     - -19.4 ps
     -
     - -30.2 ps
     -
     - 23 router violations
     -
     - r22_top_pins.rst
   * - r22
     - top
     - ECO: 98 slew buffers, 9 cells sized, hold buffers in five rounds (2,042 cells added, 14,622 nets rerouted); its route stopped with DRT-1231 in the third pass twice (1,471 and 1,551 violations after the second), the second time with the first stop's register moved one site
     - +9.1 ps before the reroute
     -
     - +8.0 ps before the reroute
     -
     - not reached
     -
     - r22_top_pins.rst
   * - r22
     - top
     - partial sign-off (clocks, electrical, slack, routing) of the routed database filled without the ECO; clocks pass, 79 slew pins, hierarchy skew 98.0 ps at SS and 85.5 ps at FF
     - -19.4 ps (sign-off)
     - -0.04 ns
     - -30.2 ps at FF (sign-off)
     -
     -
     -
     - r22_top_pins.rst
   * - r22
     - top
     - ECO's legalized database routed as a whole block on its guides (17 passes, 3 h 6 min, seven threads), fill, GDS, sign-off without drc and the RTL groups; hold met, setup and slew missed on BUFx2 of the ECO's slew repair (one driving 35 fF on the worst path, three legalized 100 um away), hierarchy skew 107.1 ps at SS after the clock nets were routed again
     - -71.6 ps (sign-off)
     - -0.12 ns
     - +0.5 ps at FF (sign-off)
     -
     - 12 router violations
     -
     - r22_top_pins.rst
   * - r23
     - top
     - power grid to detailed route with M7 closed along the slice edges and the south channel's pins spread over the clear tracks; target of the balance 782.8 ps (page-map gate)
     - 0.0 ps at global route
     -
     - -24.4 ps at global route
     -
     - 2 router violations
     - 97,989 um2 at global route
     - r23_top_edges.rst
   * - r23
     - top
     - ECO (132 slew violations, 85 buffers of which 49 taken out for standing more than 10 um from every row, 53 cells sized, hold buffers in four rounds; 1,900 cells added), whole-block route on the guides in nine passes (1 h 49 min)
     - +2.2 ps before the route, -43.4 ps after
     - -0.16 ns
     - +8.0 ps before the route, +4.3 ps after
     -
     - 1 router violation
     -
     - r23_top_edges.rst
   * - r23
     - top
     - sign-off at commit 8a17bff without drc, coverage and mutants: 20 groups pass, SIGNOFF FAIL on setup, slew, IR (1.748%) and one M2 marker; hierarchy skew 92.0 ps at SS, scan shift, four-state and BIST pass; the rule deck did not finish
     - -43.4 ps (sign-off)
     - -0.16 ns
     - +3.3 ps at FF (sign-off)
     -
     - 1 M2 spacing marker
     - 8,514.5 um2 (sign-off)
     - r23_top_edges.rst
   * - r23
     - top
     - rule deck alone on the final GDS, run to its end in a later session (85 minutes at eight jobs): every marker in rules that stock blocks break too, so the deck passes on its 345 windows
     -
     -
     -
     -
     - deck passed (345 of 1,722 windows)
     -
     - r23_top_edges.rst
   * - r24
     - top
     - ECO again on run r23's route: M7 straps over the owner table, slew repair to a 20% margin (292 violations, 225 buffers, 66 of 108 off-row buffers moved onto a row of an L-shaped path, 42 taken out), whole-block route in nine passes (2 h 28 min), then 158 cells swapped to the low threshold on the extracted wires
     - +2.2 ps before the route, -105.3 ps after, +3.8 ps after the swap
     - 0.0 ns
     - +8.0 ps before the route, +0.9 ps after
     -
     - 2 router violations
     -
     - r24_top_eco.rst
   * - r24
     - top
     - sign-off at commit 3a0b681 without drc, coverage and mutants: 20 groups pass, setup and hold met; SIGNOFF FAIL on slew (13 pins), routing (37,303 markers: the database lost the router's patch shapes), LVS (nine M2 wire ends that the DEF reader drops; passes with the GDS of commit b06681c) and levels (the slice's GDS streamed again); IR 1.15% of VDD in a run with the slice's power; flat timing, skew, scan shift, four-state and BIST pass; rule deck stopped after 118 windows
     - +3.8 ps (sign-off)
     - 0.0 ns
     - +0.9 ps at FF (sign-off)
     -
     - 37,303 markers in the routing check
     - 8,526.5 um2 (sign-off)
     - r24_top_eco.rst
   * - r25
     - top
     - run r24's legalized ECO database routed again with the extraction in a session of its own (the same nine passes and 158 swaps), then fill, GDS and the whole sign-off: SIGNOFF OPEN with 27 groups passed, open only on slew (13 pins) and routing (the router's 2 markers); drc passed on 345 windows, IR 1.15% of VDD and 1.63% of VSS, LVS 7 of 7, levels passed
     - +3.8 ps (sign-off)
     - 0.0 ns
     - +0.9 ps at FF (sign-off)
     -
     - 2 router markers, the same 2 in the routing check
     -
     - r24_top_eco.rst
   * - r26
     - top
     - ECO again on run r23's route with the placement estimate ahead of the SPEF and keep-out bands along the hard vertical edges (234 buffers, 65 of 109 off-row buffers moved, 44 taken out), whole-block route in nine passes (2 h 27 min), 188 cells swapped; failed
     - -14.9 ps before the route, -1,210.6 ps after, -1,125.2 ps after the swap
     - -2.4 ns
     - +8.0 ps before the route, -1.6 ps after
     -
     - 16 router violations (shorts at ``u_slice0``'s northeast corner)
     -
     - r26_top_eco.rst
   * - r27
     - slice
     - clock tree to GDS on run r16's placement with the SRAM clocks two levels up the register tree (1,717 hold buffers at the tree), sign-off: SIGNOFF FAIL on clock slew at TT only (63.9 ps at 3 pins against 60 ps), 27 groups pass
     - +15.2 ps (sign-off, func SS)
     - 0
     - +5.6 ps (sign-off, FF)
     - 
     - 0 router markers
     - 6,269 um2 cells, 54.9% routed
     - r27_slice_sram_clock.rst
   * - r28
     - top
     - slew patch on run r25's ECO database (33 slew violations on the extracted wires, 28 buffers of which 24 off the rows taken out, 2 cells resized, 140 nets routed again); route stopped in its second pass
     - +3.8 ps before the patch
     -
     - +0.9 ps before the patch
     -
     - 1,242 after the first pass, 377 at 80% of the second
     -
     - r28_top_slew_patch.rst
   * - r29
     - slice
     - synthesis to GDS with leaf clusters of 16 sinks within 30 um (2,062 hold buffers at the tree, 44 at global route), route at six threads in 48 minutes, sign-off: SIGNOFF FAIL on slack only, 26 groups pass; after the ECO (9 cells added, 1 sized, 312 nets routed again) SIGNOFF PASS, 27 groups; clock slew at TT 40.9 ps; own checks: register skew 95.2 ps at SS (missed), utilization 55.1% (missed)
     - -0.03 ps before the ECO, +3.5 ps after (sign-off, func SS)
     - 0 after the ECO
     - -1.9 ps before the ECO, +7.6 ps after (sign-off, FF)
     -
     - 0 router markers
     - 6,312 um2 cells, 55.1% routed
     - r29_slice_leaf_clusters.rst
   * - r30
     - top
     - synthesis to global route on the mended RTL and the run r29 slice's views: balance target 710.5 ps with 856 delay buffers, 2,256 hold buffers at the tree; stopped at global route
     - -53.9 ps after the tree, met at global route
     -
     - -5.5 ps at global route (FF)
     -
     - no congestion report
     -
     - r30_top_mended_rtl.rst
   * - r31
     - top
     - placement to GDS on the mended RTL and run r29's slice after its ECO: ECO from the global route, whole-block route (31 min 51 s, 3 router markers), patch with slew repair, chains and 114 hold buffers and a second whole-block route (2 router markers, 28 slew pins), threshold swaps; sign-off stopped before it finished, database lost
     - +4.60 ps (the hold swap's session)
     -
     - +3.37 ps (the hold swap's session)
     -
     - 2 router markers
     -
     - r31_top_eco_global_route.rst
   * - r32
     - slice
     - clock patch on run r29's ECO database: a clock buffer each for the two registers more than 72 ps before the latest (2 cells added, 64 nets routed again), fill, GDS and views from it; sign-off SIGNOFF PASS, 28 groups; own checks: register skew 72.0 ps at SS (met), utilization 55.1% (missed); views differ from run r29's, so not under the top
     - +3.9 ps (sign-off, func SS)
     - 0
     - +6.9 ps (sign-off, FF)
     -
     - 0 router markers
     - 6,313 um2 cells, 55.1% routed
     - r32_slice_clock_patch.rst
   * - r33
     - slice, top
     - both levels from synthesis in an empty build folder at commit 58d0297: slice with ECO (whole-slice ECO route after DRT-1231) and clock patch (18 clock buffers), SIGNOFF PASS with 29 groups, register skew 72.3 ps (met), utilization 55.1% (missed); top with ECO, patch (slew margin 25%, 26 chain buffers, 219 hold buffers) and threshold swaps, SIGNOFF FAIL with 25 groups: slack, budgets 7.2 ps off the mean from the named reference, one router marker; 8 slew pins open
     - slice +8.5 ps, top -8.0 ps (sign-off, func SS)
     - top -9.0 ps
     - slice +1.8 ps, top -1.0 ps (sign-off, FF)
     -
     - slice 0; top 1 router marker
     - slice 6,315 um2, 55.1% routed; top 8,422 um2
     - r33_both_levels.rst
   * - r34
     - top
     - closing stages on run r33's top from its hold swap, with the budgets from the mean clock arrival: 118 chain buffers and guard strips along the notch, whole-block route (3 markers), 111 cells one threshold step down (to SLVT among them), 12 slew buffers and a local route of 26 nets (0 markers), one clock leaf buffer to SLVT; SIGNOFF OPEN with 28 groups, open on one clock pin's slew at TT (60.8 ps)
     - +0.6 ps (sign-off, func SS)
     - 0
     - +2.3 ps (sign-off, FF)
     - 0
     - 0 router markers
     - 8,441 um2
     - r34_top_close.rst
   * - r35
     - slice, top
     - both levels again from an empty build folder (commit cd664cb's layout scripts): the slice repeated runs r29 and r32 (44 hold buffers at global route, 2 clock patch buffers), SIGNOFF PASS with 29 groups; the clock leaf repair tried on that slice's route (two nets split, the five pins over 37 ps from up to 40.9 ps to 19.5 ps or less, 0 router markers); the top reached its global route (tree at 694.6 ps, 2,562 hold buffers) when this row was written
     - slice +3.9 ps (sign-off, func SS)
     - 0
     - slice +6.9 ps (sign-off, FF)
     -
     - slice 0 router markers
     - slice 6,313 um2
     - r35_clock_leaf.rst
