Top with pins clear of the straps and copies of far clock gates
===============================================================

Run r22 builds the top again from its floorplan on the slice of run r18, with the synthesis of run r21, and three changes against run r21 (``runs/r21_top_retimed.rst``):

- a top pin within two tracks of a strap of its layer moves to the nearest clear track after the power grid is built (commit b333595);
- registers more than 60 um from their clock gate hang on a copy of the gate at their centre, and the trunk's non-default rule keeps the double spacing without the double width (commit d2754a4);
- the ECO repairs slew on the extracted wires, legalizes with a free site beside each new cell, and runs each detailed-route attempt in a session of its own, routing the nets at a pin that stopped the router anew in the next (commits 4977381 and a62b6c0).

Its scripts are those of commit a62b6c0.
The slice's power grid stage was run again with the new script and wrote the same database, byte for byte, so nothing of the slice was rebuilt.

Cause
-----

Run r21's partial sign-off found 27 shorts and spacing markers at edge pins that stand on or beside a supply strap of their own layer:

::

   Short/M6: VDD and dm_tdata[31] at 0.258 363.099 um
   Metal Spacing/M6: VDD and dm_tdata[207] at 0.258 400.878 um
   Metal Spacing/M5: VSS and apb_prdata[30] at 135.804 0.492 um
   Short/M7: VSS and hc_rsp_data[23] at 131.870 0.348 um

The M6 straps run to the die's edge, and the floorplan spreads the ``dm_`` pins evenly over M4 and M6 tracks without looking at them.
The same sign-off gave 48 rectangle-only markers on M2 to M5, all on the clock nets with the double-width rule, where the wide wire meets a narrower pin or via.

The skew across the hierarchy (108.6 ps at SS) had both ends behind one clock gate, ``u_distribute.g_slice[2].u_gate.u_icg``, whose 270 registers spanned the whole of it.
The tree builder hung two of them, 150 um from the other 268, on a leaf behind a 182 um net with 195 ps of slew at the leaf's input, and the balance, which aligns the groups' mean latencies, never saw the spread inside the group.
The same gate stood 328 um from 190 of its registers on run r21's placement, and the test of the new step on that placement found 41 such clusters.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - run r21
     - run r22
   * - pins moved clear of the straps
     - none
     - 75 (24 ``dm_`` on M6, 25 ``dec_``, 26 on the south edge), at most 3.1 um
   * - setup WNS placed (SS, ideal clocks)
     - -48.8 ps
     - -67.1 ps
   * - copies of clock gates, gates moved
     - none
     - 45, 2 (144 um and 302 um, to their registers)
   * - delay buffers of the balance, target (SS, estimate)
     - 466, 681.2 ps
     - 795, 695.0 ps
   * - top registers around the target after the balance (SS, estimate)
     - not reported
     - -20.2 to +56.8 ps
   * - top registers' clock arrival, late (SS, placement estimate)
     - 645.4 to 736.5 ps (91.1 ps)
     - 676.1 to 749.7 ps (73.6 ps)
   * - top registers' clock arrival, late (SS, global-route estimate)
     - 667.0 to 758.0 ps (91.0 ps)
     - 695.0 to 778.3 ps (83.3 ps)
   * - ``u_slice0/clk`` slew (SS, global-route estimate)
     - 91.8 ps
     - 148.1 ps
   * - setup WNS after the tree, before repair
     - -380.2 ps
     - -783.4 ps (enable of a copied gate)
   * - setup WNS after the tree and repair
     - -62.7 ps
     - -33.7 ps
   * - hold buffers at the tree
     - 2,464
     - 2,509
   * - setup WNS at global route, after repair
     - +4.0 ps
     - +5.3 ps
   * - hold WNS at global route (FF, estimate)
     - -12.5 ps
     - -3.3 ps

The arrivals above are OpenROAD's late arrivals at the top's 9,999 registers of ``clk`` (``set_propagated_clock``, 5% derate), from a probe script on the stage databases; the own skew check takes the mean of early and late and adds the slices' registers.
The placed setup figure is worse than run r21's, but at placement the slices' insertion counts against the top's ideal clock, and after the tree and at global route run r22 is the better of the two.
The first clock tree of this run also sent the slew repair to buffer inputs; it put buffers in series on long leaf nets, a gate that had lost all its registers to copies kept no delay ahead of it (-822 ps at its enable), and the balance's target rose to 861.7 ps with 1,748 delay buffers.
That tree was discarded, the slew repair went back to register and gate pins, and a gate with no register left now moves to its largest cluster.

The branch to ``u_slice0`` ends 64 um from the slice's pin across the rowless spine, and without the double width its wire reads 148 ps of slew at global route against 92 ps in run r21.
Sign-off does not count the slices' clock pins, but the slice's insertion grows with that slew; the fix stays the slice's clock pin near its northeast corner.

Detailed route
--------------

Seven passes on ten threads, part of the time beside run r21's third ECO:

::

   [INFO DRT-0199]   Number of violations = 22758.     first pass (run r21: 23,970)
   [INFO DRT-0199]   Number of violations = 3324.
   [INFO DRT-0199]   Number of violations = 2110.
   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 23.       seventh and last pass (run r21: 78)

   Viol/Layer          M2     M4     M5     M6
   Metal Spacing        1      1      5      5
   Short                0      0      0     11

No violation is left at the west-edge ``dm_`` pins or on the clock nets.
Eleven spacing markers stand at six south-edge pins (``scan_in[2]``, ``test_mode``, ``apb_pwdata[1]``, ``apb_pwdata[4]``, ``hc_cmd_ready``, ``hc_rsp_data[23]``) that the strap check had moved up to 4.4 um, to the edge of ``u_slice0`` or under the corner of ``u_slice1``.
The channel between those slices holds about 240 pins in 11.7 um, on M3, M5 and M7 in turn, so the M5 and M7 pins sit about two tracks apart and the straps leave little room to move them.
The strap check now keeps a moved pin clear of the slices and within 5 um (commit bffc13b), and where a pin finds no clear track nearby it spreads every pin of that layer in the channel again over the clear tracks (commit 190edcb): on this floorplan 80 M7 pins over 152 tracks and 80 M5 pins over 217, after which no top pin lies within 40 nm of a strap of its layer. That version has not been through a route yet.
The eleven M6 shorts lie on the spine side of ``u_slice3``'s east edge (x = 127.2 to 127.44 um), where top nets on M6 touch the slice's M6 supply pins and obstruction; run r21 left markers of the same kind there.

Timed on the routed wires (the ECO's extraction, both corners), the top reads -19.4 ps of setup at SS and -30.2 ps of hold at FF (run r21: -28.7 ps and -30.7 ps).

ECO
---

::

   worst slack max -19.40
   worst slack min -30.15
   [INFO RSZ-0034] Found 161 slew violations.
   [INFO RSZ-0038] Inserted 98 buffers in 129 nets.
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   worst slack max 9.14
   eco: round 1, 1337 nets with endpoints below 8.0 ps
   eco: round 5, 1 nets with endpoints below 8.0 ps
   worst slack min 8.00
   eco: 2042 cells added, 41 sized
   eco: 2083 cells legalized, 14622 nets rerouted
   [INFO DRT-0199]   Number of violations = 20781.     first pass, 31 minutes
   [INFO DRT-0199]   Number of violations = 1471.      second pass, 42 minutes
   [ERROR DRT-1231] Pin u_gather.g_slice\[1\].g_slot\[3\].llr_q\[209\]$_DFFE_PN_/SI does not have access point
   eco: attempt 1 stopped on u_gather.g_slice\[1\].g_slot\[3\].llr_q\[209\]$_DFFE_PN_/SI

The router stopped in its third pass on the scan input of another gather register, at x = 188.082 um like run r21's (``llr_q[229]`` of slot 1, ten rows lower).
The router's source raises DRT-1231 when a pin lies across the edge of a worker's box and none of its access points falls inside the box (``FlexDR_init.cpp``), so the stop depends on where the register stands against the third pass's boxes, not on its wires.
Rerouting the nets at that pin, which the script's second attempt does, leaves the geometry as it was, so that attempt was stopped after a few minutes.
The second attempt was then run by hand on the legalized database with the register moved one site east (188.136 um), which the ECO now does itself at the first stop (commit abbd129).

::

   attempt 2, llr_q[209] of slot 3 moved one site
   [INFO DRT-0199]   Number of violations = 20717.     first pass, 41 minutes
   [INFO DRT-0199]   Number of violations = 1551.      second pass, 40 minutes
   [ERROR DRT-1231] Pin req_llr\[935\]$_DFF_P_/SI does not have access point

The second attempt stopped in its third pass as well, on the scan input of another register, so these stops follow the third pass's worker boxes over the ECO's partly routed block rather than one cell.
The full detailed routes of runs r21 and r22 never stopped this way.
The ECO now answers a stop by taking out every signal and clock wire of the legalized database and routing the whole block again on the global route's guides (commit cadd6d9), which has not been run yet; at seven passes that is about two hours on ten threads.
Run r22 therefore has no ECO database, fill, GDS or sign-off, and its figures are those of its global route, its detailed route and the ECO's repair before the reroute.

The routed top before its ECO, filled and streamed from ``route.odb`` in a scratch copy, is in ``route_top.png`` (``flow/scripts/gds_picture.py``, M2 to M7).
Its clock tree, from ``route.odb``, is in ``clock_top.png`` (``scripts/clock_picture.py``).

Partial sign-off of the routed database before the ECO
------------------------------------------------------

As for run r21, the routed database was filled and streamed without its ECO in a scratch copy (``route.odb`` in place of ``eco.odb``, not committed), and ``signoff run signoff/sbm_top.toml --only clocks,electrical,slack,routing`` was run on it.
This is a diagnosis, not a sign-off: the database has none of the ECO's repairs.

::

   PASS  clocks       16 of 16 items passed
   OPEN  electrical   7 of 13 items passed
         slew/func/SS: 79 pins over; worst wire17117/A 0.6263 ns (at most 0.32)      (run r21: 99)
   FAIL  slack        30 of 36 items passed
         output_setup/func/SS: -0.008874 ns, hc_cmd_ready$_SDFF_PP0_/QN to scan_out[4]; 1 of 378 endpoints miss
         setup/func/SS: -0.019403 ns, u_slice0/comb_done[3] to translate_ready$_SDFF_PP0_/D; 4 of 21618 endpoints miss
         hold/func/FF: -0.030155 ns, u_slice2/res_llr[160] to u_gather.g_slice[2].g_slot[1].llr_q[160]$_DFFE_PN_/D; 673 of 21620 endpoints miss

   OPEN  routing      4 of 10 items passed
         shorts: 5 shorts: VSS to res_llr[254] on V6 at 127.376 201.040 um, VSS to net16950 on V6 at 127.376 271.312 um, ... (run r21: 27)
         Metal_Spacing on M2, M4, M5 and M6 at the south pins by the slices' edges (apb_pwdata[1] and inst:u_slice1 at 139.116 0.492 um, ...)

The routing check finds no rectangle-only marker on the clock nets and nothing at the ``dm_`` pins; its five shorts are the V6 vias of the M6 shorts at ``u_slice3``'s east edge.

``scripts/clock_skew.tcl`` and ``scripts/flat_timing.tcl`` on the same database, with the slice's sign-off files of run r18:

::

   ok clock skew, sbm_slice, SS: 67.0 ps over 7798 registers (limit 80 ps)
   ok clock skew, hierarchy, SS: 98.0 ps over 41191 registers (limit 100 ps), earliest u_slice2/g_port[3].u_port.u_llr_queue.entry[886]$_DFFE_PP_/CLK, latest ingress_process[5]$_DFFE_PP_/CLK
   ok clock skew, sbm_slice, FF: 55.3 ps over 7798 registers (limit 80 ps)
   ok clock skew, hierarchy, FF: 85.5 ps over 41191 registers (limit 100 ps), earliest u_slice1/g_port[3].u_port.u_llr_queue.entry[886]$_DFFE_PP_/CLK, latest req_llr[25]$_DFF_P_/CLK

   FAIL setup, func, SS: WNS -23.2 ps, TNS -70.9 ps, worst across the slice boundary -20.3 ps from u_slice0/comb_done[3]$_SDFF_PP0_/QN to translate_ready$_SDFF_PP0_/D
   FAIL hold, func, FF: WNS -30.5 ps, TNS -5882.3 ps, worst across the slice boundary -30.5 ps from u_slice2/res_llr[160]$_DFF_P_/QN to u_gather.g_slice[2].g_slot[1].llr_q[160]$_DFFE_PN_/D

The skew across the hierarchy is within 100 ps at both corners (run r21: 108.6 ps and 101.1 ps), and the ECO changes no clock net, so the figure stands for the patched database as well.
The margin at SS is 2 ps; the latest register, ``ingress_process[5]``, already stood 56.8 ps past the balance's target at the tree.
Flat timing agrees with sign-off's timing on the slice views within 4 ps (setup -23.2 ps flat against -19.4 ps, hold -30.5 ps against -30.2 ps).
The setup miss is at the slice boundary, and the output budget on ``scan_out[4]`` is new against run r21; both are for the ECO's sizing, which read +9.1 ps on all endpoints before its reroute.

The ECO routed on the whole block
---------------------------------

After the stops above, the legalized database of the ECO's first attempt (the ECO's own output, without the register moved by hand) was routed again as a whole block on its guides, with ``eco_route.tcl`` of commit 5fffa19 and seven threads, while run r23 used the other eight cores.
Every signal and clock wire was taken out first:

::

   eco: 47459 nets routed again from their guides after an earlier attempt
   [INFO DRT-0199]   Number of violations = 23638.   pass 1, 44 minutes
   [INFO DRT-0199]   Number of violations = 3112.    pass 2, 54 minutes
   [INFO DRT-0199]   Number of violations = 2118.
   [INFO DRT-0199]   Number of violations = 121.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 17.      passes 7 to 12 at 17
   ...
   [INFO DRT-0199]   Number of violations = 12.      pass 17, 3 h 6 min in all
   worst slack max -71.61
   worst slack min -0.64
   eco: 12 routing violations remain after the patch

The route did not stop with DRT-1231, so the ECO now routes the whole block from its first attempt at the top (commit 5fffa19), and stops after nine passes, since passes 7 to 17 took the count only from 17 to 12 (commit f2fd9ae).
The twelve left are the M6 shorts at ``u_slice3``'s and ``u_slice0``'s east edges and three M2 and M3 markers at the spine's ends.

The worst slew pins and the setup miss both come from the ECO's own slew repair, which buffers with BUFx2 on the wire that it estimates before the route.
The worst setup path, ``u_slice0/comb_done[3]`` to ``translate_ready``, runs through ``wire17244``, one of those BUFx2, which drives 35 fF with 236 ps of slew at its output once routed (96 ps in the cell and 153 ps in the next).
Three other BUFx2 had been put on Steiner trees straight over ``u_slice3``; the legalizer moved each more than 100 um to the slice's north edge, from where it drove the whole way round the slice:

::

   net17189   wire17195 (BUFx2 at 74.8, 358.3 um) to wire12437/A (129.7, 210.1 um)   265.8 um routed, 612.7 ps slew at SS
   net17245   wire17251 (BUFx2 at 72.5, 358.6 um) to wire17120/A (141.4, 176.0 um)   291.5 um routed, 539.2 ps
   net17192   wire17198 (BUFx2 at 57.6, 359.1 um) to wire12426/A (129.7, 244.1 um)   244.9 um routed, 497.5 ps

The ECO now takes out each repair buffer that stands more than 10 um from every row before it legalizes (commits 4d930a1 and 8a17bff); the rows are cut round the slices and the memories, and the spine has none.

Fill and GDS were made from this database with ``finish.tcl`` and ``gds.py`` as ``make`` runs them, and ``signoff run signoff/sbm_top.toml`` ran on it with every group but drc and the groups that the RTL decides (lock, design, bench, coverage, mutants, gatesim, rtl, sdc, constrained, exceptions), in a folder of its own:

::

   PASS  size, placement, structure, crossings, grid, equiv, parasitics, corners, power, macros
   OPEN  electrical   slew/func/SS: 27 pins over; worst wire12437/A 0.6127 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.071606 ns, u_slice0/comb_done[3] to translate_ready$_SDFF_PP0_/D; 3 of 21618 endpoints miss
                      pending/hold/*: nothing fails under the pending row sbm_top:slack:hold/*: remove the row
   OPEN  lvs          shorts: 4 shorts: VDD to net17071 to net9323, _36208_ to net11669, ctl_maint_src[2] to res_llr[895], req_llr[99] to res_llr[186]
   FAIL  ir           drop/VDD: 1.7407 % (at most 1.7), 12.2 mV at u_control.u_tables.u_owner_table.u_macro (198.418, 304.128)
   FAIL  clocks       port_skew/func/SS/clk: 0.05249 ns (at most 0.04715), ingress_process[5]$_DFFE_PP_/CLK at 0.6928, mean 0.6403; 9 of 964 port registers over
   OPEN  routing      shorts: 5 shorts: _36208_ to net11669 on M2 at 202.725 207.171 um, ctl_maint_src[2] to res_llr[895] on M3 at 127.593 355.860 um, ...
   OPEN  levels       sbm_slice: build/signoff/sbm_slice/report.json says PASS, but changed since: rtl/sbm_allocator.sv

Hold is met at every corner in both modes (+0.5 ps at FF, +17.5 ps at SS), so the ECO's 2,042 cells held once routed.
Clock slew is 47.9 ps at TT against 60 ps.
The drop at the owner table's supply node is 1.74% of VDD against 1.7% (run r21 before its ECO: 1.64%).
``levels`` asks for the slice's sign-off to be run again, because the allocator's file changed after run r18's sign-off, though the slice does not contain it.

The own checks on the same database, with the sign-off's netlist and parasitics:

::

   FAIL clock skew, hierarchy, SS: 107.1 ps over 41191 registers (limit 100 ps), earliest u_slice2/g_port[3].u_port.u_llr_queue.entry[886]$_DFFE_PP_/CLK, latest ingress_process[5]$_DFFE_PP_/CLK
   ok clock skew, hierarchy, FF: 89.5 ps over 41191 registers (limit 100 ps)
   FAIL setup, func, SS: WNS -72.5 ps, worst across the slice boundary -72.5 ps from u_slice0/comb_done[3]$_SDFF_PP0_/QN to translate_ready$_SDFF_PP0_/D
   FAIL hold, func, FF: WNS -12.9 ps, TNS -2093.4 ps, worst across the slice boundary 4.6 ps
        worst dm_tdata[191] (input, clock at 362.5 ps) to u_ingress.skid_beat[191]$_DFF_P_/D (clock at 442.2 ps)

Routing the clock nets again in the ECO took the skew across the hierarchy from 98.0 ps to 107.1 ps at SS; the latest register is again ``ingress_process[5]``.
Flat hold misses at the ``dm_`` input registers, whose clocks arrive 80 ps after the mean of the port registers that sets the input budget; sign-off's timing on the slice views reads those paths with +0.5 ps, and its port-skew check fails on the same registers.
