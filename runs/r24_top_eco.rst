Top ECO with relocated slew buffers, straps over the owner table and a threshold swap after the route
=====================================================================================================

Run r24 runs the top's ECO again on run r23's routed database (``runs/r23_top_edges.rst``): floorplan, power grid, placement, tree, global and detailed route are run r23's, built by the scripts of commit 69bfa0c, whose scripts for those stages are unchanged since.
The ECO, fill and GDS ran with the scripts of commit 672ac36, which change against run r23's ECO:

- a slew-repair buffer that stands more than 10 um from every row moves onto one of the two L-shaped paths from its driver to the middle of its loads, to the point on a row nearest half the path's length within its middle half; only a buffer for which neither path has such a point is taken out (run r23 took out every such buffer);
- the top repairs slew and capacitance to 20% below the limits, the slice to 10% as before;
- M7 straps at 5.4 um over the owner table, tied to M6 and M8, go in before the route;
- after the route, on its extracted wires, regular-threshold cells on paths short of setup at the slow corner take the low threshold, unless their output has less than 15 ps of hold at the fast corner.

Cause
-----

**Setup.** Run r23's ECO estimated +2.2 ps of setup on the old wires, then routed the whole block again, which read -43.4 ps on the new wires.
The ECO's repairs work on the extracted wires of the nets that they do not change, and on no wire at all for the nets that they make (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``), so the estimate cannot hold after a new route.
A low-threshold cell has the regular one's footprint, pins and metal; its LEF differs only in the implant layer:

::

   < 		LAYER RVTN ;
   ---
   > 		LAYER LVTN ;

So a swap after the route changes no wire, and the extracted parasitics stay valid.
Tried on run r23's ECO database and its SPEF before this run, one round of the swap changed 116 cells and took setup from -43.42 ps to +3.05 ps, with hold unchanged at +4.31 ps:

::

   worst slack max -43.42
   worst slack min 4.31
   eco: swap round 1, 36 endpoints below 3.0 ps, 116 cells to the low threshold
   worst slack max 3.05
   worst slack min 4.31

**Slew.** Run r23's 20 pins over the limit were nearly all inputs of the long-wire and placement buffers of earlier repairs, on nets 130 to 270 um across from the north strip down the top column, mostly on M6 and M7 (``net12455``: 73.2 um of M6 and 169.7 um of M7, 508 ps at ``wire12460/A`` behind a BUFx12f), and on seven of ``u_slice0``'s ``res_llr`` nets, 143 to 163 um across.
Run r23's ECO had taken out the 49 slew-repair buffers that stood more than 10 um from every row, since repair puts a net's buffers on its Steiner tree, which for such a net crosses ``u_slice3``; which of the 20 nets had lost a buffer that way was not traced.

**IR.** The owner table stands at the top column's east edge (194.24 to 202.60 um) with no VDD strap of M7 over it; the nearest, at 191.27 to 191.81 um, is 2.4 um west of it, and its VDD current ran east on M6 from there.
A VSS strap of M7 stands over the macro at 196.67 um.
On a copy of run r23's final database with the three M7 straps of ``pdngen`` over the macro (VDD at 197.67 um, VSS at 194.97 and 200.37 um), sign-off's ir group alone, run from a scratch checkout on that copy with run r23's sign-off folder for the slice's power, read:

.. list-table::
   :header-rows: 1

   * - database
     - VDD
     - VSS
   * - run r23 final
     - 1.7481%, 12.2 mV at the owner table
     - 1.65%, 11.5 mV at (201.7, 328.3) um, the row above the macro's north-east corner
   * - the same with the straps
     - 1.14%, 7.96 mV
     - 1.65%, 11.5 mV

The first try of the same run without the slice's sign-off folder counted no slice power (0.055 W against 0.272 W) and is not used.

**Flat timing.** The own flat check read -10.2 ps of hold at FF on ``dm_`` input paths that sign-off had met. The SDC's port delays count from the register nearest the mean clock arrival (``at_mean_arrival``), and flat, the 31,192 registers of the four slices joined that mean, which moved the reference from 499.8 to 410.1 ps at FF.
``scripts/flat_design.tcl`` now reads the top's constraints as sign-off resolved them, each port delay against its named register (sign-off's ``effective.sdc`` of each mode and corner, commit 32c90f8).
Its first version read the parasitics twice with no timing between, which doubled a slice net's wire capacitance (20.42 fF against 10.21 fF on ``u_slice1/_24705_``) and gave -357.4 ps of setup inside ``u_slice1``; the top's parasitics are now read once, after the constraints.
On run r23's final database the flat check then reads:

::

   FAIL setup, func, SS: WNS -43.4 ps, TNS -156.4 ps, worst across the slice boundary 13.1 ps from u_slice0/comb_done[0]$_SDFF_PP0_/QN to translate_ready$_SDFF_PP0_/D
   ok hold, func, FF: WNS 3.3 ps, TNS 0.0 ps, worst across the slice boundary 3.4 ps from u_slice1/res_llr[39]$_DFF_P_/QN to u_gather.g_slice[1].g_slot[0].llr_q[39]$_DFFE_PN_/D

which are sign-off's figures for that database (setup -43.4 ps, hold +3.3 ps).

ECO
---

``make build/sbm_top/eco.odb`` in a checkout of commit 672ac36, whose build folder held copies of run r23's stages up to the detailed route (their digests matched, so only the ECO ran):

::

   worst slack max -39.67
   worst slack min -24.43
   [INFO PDN-0001] Inserting grid: owner_table - u_control.u_tables.u_owner_table.u_macro
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO RSZ-0034] Found 292 slew violations.
   [INFO RSZ-0038] Inserted 225 buffers in 248 nets.
   eco: 108 repair buffers more than 10 um from the rows, 66 moved onto a row of an L-shaped path
   eco: 42 taken out: wire19194, wire19196, ...
   [INFO RSZ-0051] Resized 52 instances: 11 up, 0 up match, 0 down, 41 VT
   worst slack max 5.19
   eco: round 1, 1489 nets with endpoints below 8.0 ps
   eco: round 4, 7 nets with endpoints below 8.0 ps
   worst slack max 2.19
   worst slack min 8.01
   eco: 2047 cells added, 99 sized
   eco: 2146 cells legalized, 19083 nets rerouted
   eco: 44795 nets routed again from their guides

The 20% margin found 292 slew violations where run r23's 10% had found 132.
Of the 108 buffers that stood more than 10 um from every row, 66 moved onto a row of an L-shaped path, most of them into the north strip (y 354 to 359 um) and the top column (x about 130 um), and 42 had no row in the middle half of either path and were taken out.

The whole-block route ran nine passes in 2 h 28 min on ten threads, beside other runs:

::

   [INFO DRT-0199]   Number of violations = 24067.   pass 1
   [INFO DRT-0199]   Number of violations = 3024.
   [INFO DRT-0199]   Number of violations = 1950.
   [INFO DRT-0199]   Number of violations = 157.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.       pass 9

   violation type: Metal Spacing   inst:u_slice1 net:net11027   (139.0910, 171.1710) - (139.1040, 171.1890) on Layer M2
   violation type: Metal Spacing   obstruction net:net18885     (202.5470, 253.6800) - (202.6080, 253.7040) on Layer M4

The two markers are of the same kinds and places as the two that run r23's detailed route left: a top M2 wire ending 13 nm inside ``u_slice1``'s west edge, and an M4 wire at the notch's edge.

On the new wires, before and after the threshold swap:

::

   worst slack max -105.29
   worst slack min 0.92
   eco: swap round 1, 36 endpoints below 3.0 ps, 158 cells to the low threshold
   eco: 158 cells to the low threshold on the routed wires
   worst slack max 3.80
   worst slack min 0.92

The route again moved setup far from the estimate (+2.2 ps to -105.3 ps), and one round of 158 swaps took it to +3.8 ps without moving hold.
The slew report after the route reads 13 pins over 320 ps at SS, the worst ``wire19056/A`` at 827.7 ps and ``req_llr[185]`` at 825.0 ps: ``wire19056`` is a buffer of this ECO's slew repair that stood within 10 um of a row, so it did not move, and the net that feeds it was routed far longer than repair had reckoned.
Repair reckons the nets that it makes with no wire at all (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``); tried on run r24's routed database, ``estimate_parasitics -placement`` ahead of the SPEF kept the routed nets' figures (-39.67 ps before repair either way) and gave the new nets Steiner estimates, with which repair put in 234 buffers in 243 nets instead of 225 in 248.
Commit a272dc2 puts that estimate into ``eco.tcl``; no whole ECO has run with it yet.

Sign-off
--------

Fill and GDS followed by ``make`` (``finish.tcl``, ``gds.py``), and ``signoff run signoff/sbm_top.toml -j 7`` ran on the final database at commit 3a0b681, whose scripts for every stage are those of commit 672ac36, with every group but drc, coverage and mutants (drc ran in a run of its own):

::

   PASS  lock, size, design, placement, bench, structure, crossings, grid, equiv, parasitics, corners,
         macros, gatesim (22 of 22), power, rtl, clocks (16 of 16), constrained, exceptions, sdc, goals
   OPEN  electrical   slew/func/SS: 13 pins over; worst wire19056/A 0.8277 ns (at most 0.32), req_llr[185]$_DFF_P_/D 0.825 ns
   FAIL  slack        pending/setup/func/SS: nothing fails under the pending row sbm_top:slack:setup/func/SS: remove the row
   FAIL  lvs          gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 152.754 174.303 um, ...
   FAIL  ir           pending/drop/VDD: nothing fails under the pending row sbm_top:ir:drop/VDD: remove the row
   OPEN  routing      rules/Corner_Spacing/M3: 3928 in .../routing/violations.txt, and 16 more rules
   FAIL  levels       sbm_slice: no run of its own has judged this GDS
   FAIL  record       cell_area_um2, hold_slack_ns, power_mw, setup_slack_ns, wire_length_um
   SIGNOFF FAIL sbm_top (not signed off): 20 passed; failed: ir, lvs, slack, levels, record; open: routing, electrical

   figures: setup_slack_ns=0.003801 hold_slack_ns=0.000919 cell_area_um2=8526.5 wire_length_um=7.5439e+05 power_mw=55.442

Read item by item:

- **Setup and hold are met** at every corner in both modes: +3.8 ps of setup at SS and +0.9 ps of hold at FF (run r23: -43.4 ps and +3.3 ps). The setup row of ``signoff/pending`` has nothing under it.
- **Routing.** The routing check read thousands of corner-spacing and end-of-line markers on M2 to M6 across the top column and the north strip, where the router had ended with two. ``eco_route.tcl`` of commit 672ac36 extracted the routed database in the routing session, which rewrites every wire and drops the router's patch shapes, and then wrote the database again after the swap. The patch shapes are lost from run r24's database, so its layout is not one to hand off. Commit 6945b8f extracts in a session of its own, as ``eco.tcl`` always did, and run r25 routes run r24's legalized ECO database again with it.
- **LVS.** Nine pieces of M2 wire, up to 6 nm each, were in the database and not in the GDS. KLayout's DEF reader joins a routed path's short last segment, ``( 152760 * ) ( 152757 * 0 )`` in ``_02362_``, and ends the path at the last point with the extension given there, while the database draws the segment before it half a width past its end point; the reader warns of each (``Joining path (or parts of it) because of short-edged begin or end segments``, nine times in run r24's ``gds.log``, none in run r23's). ``gds.py`` of commit b06681c adds each such end as a box (305 at the top, most inside the path already, none in the slice). The GDS streamed again with it passes sign-off's lvs (``signoff run ... --only lvs`` in a scratch checkout of the same files with that GDS): ``PASS  lvs  7 of 7 items passed, 1001 s``.
- **Levels.** ``make`` streamed the slice's GDS again in the new checkout, since ``gds.py`` was newer than it, and the new file differed from the one that the slice's sign-off had judged in its dates alone (KLayout's ``LayoutDiff`` reads the two layouts as identical). With no slice run for that file, the top counted no slice power: ``power_mw`` 55.4 against 272.0 in run r23, so this run's ir figure is not the top's. ``gds.py`` of commit b06681c streams without timestamps, so the same database gives the same file; the judged file was put back in the build folder for the runs below.
- **Slew.** 13 pins over 320 ps at SS (run r23: 20), the worst at ``wire19056/A`` (827.7 ps), a buffer of this ECO's slew repair (see the ECO above).

With the judged slice GDS put back, ``signoff run signoff/sbm_top.toml --only levels,power,ir -j 4 --out build/signoff-levels-top`` in the same checkout:

::

   PASS  power        4 of 4 items passed, 341 s
           note: each sbm_slice counts with the 54.15 mW of its own run
   FAIL  ir           2 of 3 items passed, 946 s
           fail pending/drop/VDD: nothing fails under the pending row sbm_top:ir:drop/VDD: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=272.03

   Worstcase IR drop: 8.02e-03 V   Percentage drop: 1.15 %   (VDD)
   Worstcase IR drop: 1.14e-02 V   Percentage drop: 1.63 %   (VSS)

The VDD drop is 1.15% at a clock buffer of ``u_distribute`` at (132.3, 165.5) um, and the owner table's node reads 4.1 mV (0.59%) against 12.2 mV in run r23; the VSS drop is 1.63% in the row above the owner table's north-east corner at (201.7, 328.3) um, as in run r23 (1.65%). The VDD row is removed from ``signoff/pending``.

Own checks
----------

``make own-checks`` in the same checkout, with the flat check of commit 32c90f8:

::

   ok clock skew, hierarchy, SS: 93.3 ps over 41191 registers (limit 100 ps)
   ok clock skew, hierarchy, FF: 87.1 ps over 41191 registers (limit 100 ps)
   ok setup, func, SS: WNS 3.8 ps, TNS 0.0 ps, worst across the slice boundary 15.9 ps from u_slice0/comb_done[0]$_SDFF_PP0_/QN to translate_ready$_SDFF_PP0_/D
   ok hold, func, FF: WNS 1.0 ps, TNS 0.0 ps, worst across the slice boundary 1.0 ps from u_slice2/res_llr[81]$_DFF_P_/QN to u_gather.g_slice[2].g_slot[3].llr_q[81]$_DFFE_PN_/D
   ok setup, shift, SS: WNS 200.2 ps    ok hold, shift, FF: WNS 1.0 ps
   ok SLVT share, whole design (4 x sbm_slice and sbm_top): 0.0% of 247892 cells (limit 25%, SLVT 0.0%, LVT 24.1%, RVT 75.9%)
   FAIL utilization, sbm_slice: 56.1% (plan 53% within 2 points, 12224 of 21781 um2)

Flat timing agrees with sign-off on both setup (+3.8 ps) and hold (+1.0 ps against +0.9 ps), and the ``flat_timing`` row is removed from ``signoff/pending``.
``scripts/scan_shift.sh`` (``SCAN SHIFT PASS sbm_top: every chain shifts, 41247 flops in all``) and ``scripts/four_state.sh`` (``FOUR STATE PASS``, and the run without reset fails as it must) pass on the final netlists, and so does ``make bist-gatesim`` (``runs/bist_gatesim.rst``).

The rule deck (``--only drc --out build/signoff-drc-top -j 7``) was stopped after 118 of its 345 windows once the routing check had shown that the layout lacked the router's patch shapes, so run r24 has no deck result.
``make handoff`` was not run on run r24, whose layout is not one to hand off; the top's IR maps were drawn from it, since its grid and cells are whole (``runs/ir_maps.rst``).

Run r25
-------

Run r25 routed run r24's legalized ECO database (``eco_place.odb``) again with ``eco_route.tcl`` of commit 6945b8f, which extracts in a session of its own, in a checkout of that commit whose build folder held copies of run r24's stages up to the legalization (the ECO's digest was brought up to date first, so ``make`` takes the routed database as the ECO's); fill and GDS followed by ``make`` with ``gds.py`` of commit b06681c.
The route repeated run r24's pass by pass, and so did the swap:

::

   Number of violations: 24067 / 3024 / 1950 / 157 / 90 / 39 / 39 / 2 / 2
   worst slack min 0.92
   eco: swap round 1, 36 endpoints below 3.0 ps, 158 cells to the low threshold
   worst slack max 3.80
   worst slack min 0.92
   eco: 2 routing violations remain after the patch

``signoff run signoff/sbm_top.toml -j 12 --only lock,levels,lvs,routing,parasitics,corners,slack,electrical,clocks`` then ran on its final database, in the same checkout with ``signoff/pending`` of commit 59aa32b. When this record was written, late in the session, it had reached:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 501 s
   OPEN  electrical   7 of 13 items passed, 539 s
           fail slew/func/SS: 13 pins over; worst wire19056/A 0.8277 ns (at most 0.32), req_llr[185]$_DFF_P_/D 0.825 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 541 s
   PASS  corners      11 of 11 items passed, 542 s
   PASS  lvs          7 of 7 items passed, 914 s
   PASS  clocks       16 of 16 items passed, 1681 s

Setup and hold pass with no pending row, the slew pins are run r24's, and LVS passes on the GDS of ``gds.py`` of commit b06681c.
The routing and levels groups had not ended when that session closed.

In the next session the whole sign-off ran on run r25 (``signoff run signoff/sbm_top.toml -j 6 --record``), in the same checkout, with the slice's sign-off of that commit under its build folder and the pending list without its drc row:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  design       14 of 14 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 391 s
   PASS  bench        15 of 15 items passed, 517 s
   PASS  parasitics   3 of 3 items passed, 543 s
   OPEN  electrical   7 of 13 items passed, 544 s
   PASS  slack        36 of 36 items passed, 549 s
   PASS  corners      11 of 11 items passed, 550 s
   PASS  power        4 of 4 items passed, 1104 s
   PASS  crossings    9 of 9 items passed, 1123 s
   PASS  macros       15 of 15 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1872 s
   PASS  lvs          7 of 7 items passed, 1893 s
   PASS  constrained  19 of 19 items passed, 1968 s
   PASS  clocks       16 of 16 items passed, 1968 s
   PASS  exceptions   3 of 3 items passed, 1968 s
   PASS  sdc          21 of 21 items passed, 1969 s
   PASS  gatesim      22 of 22 items passed, 2481 s
   OPEN  routing      5 of 7 items passed, 2641 s
   PASS  rtl          6 of 6 items passed, 2918 s
   PASS  mutants      2 of 2 items passed, 4574 s
   PASS  drc          3 of 3 items passed, 7415 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sbm_top (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The rule deck passed on its 345 windows (307,070 markers in 18 rules that stock blocks break too), and ``levels`` passed on the slice's GDS that its sign-off judged.
The routing check is back to the router's own two markers:

::

   fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_slice1 and net11027 at 139.098 171.180 um
   fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: net18885 and obstruction: ...

IR reads 8.02 mV on VDD and 11.4 mV on VSS (1.15% and 1.63% of 0.7 V), as in run r24.
Run r25's netlist is the same file as run r24's (``final.v`` 0c51ec358c54), so the own checks, the scan shift and four-state simulations and ``make bist-gatesim`` of run r24 stand for it; they were not run again.
``make handoff`` ran on run r25 with the run r18 slice in the same checkout and its check passed: the slice LEF with 599 signal pins and its supply pins on M6 alone, the three views with clock insertion and 315 inputs with setup and hold and 283 outputs, both netlists, both SPEF files, the four SDC files, and the merged GDS with four copies of ``sbm_slice`` (172 cells, 45 layers with shapes).
