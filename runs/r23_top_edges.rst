Top with M7 closed along the slice edges, and the ECO on the whole block
========================================================================

Run r23 builds the top again from its power grid on the slice of run r18, with the synthesis and floorplan of runs r21 and r22, and these changes against run r22 (``runs/r22_top_pins.rst``):

- where a channel's pins find no clear track beside the straps, every pin of that layer in the channel is spread again over the clear tracks (commits bffc13b and 190edcb);
- M7 is closed over a strip 1 um wide inside each slice edge that faces the spine or another block, and over the track on that edge (commit 69bfa0c);
- the ECO routes the whole legalized block again on its guides from its first attempt, in at most nine passes (commits 5fffa19 and f2fd9ae);
- the ECO takes out a slew-repair buffer that stands more than 10 um from every row (commits 4d930a1 and 8a17bff).

Its scripts are those of commit 8a17bff; the stages up to the detailed route ran with those of commit 69bfa0c, which differ only in the ECO's two scripts.
The slice's power-grid stage ran again with the new script and wrote the same database, so nothing of the slice was rebuilt.

Cause
-----

Run r22's detailed route ended with 23 violations.
Eleven were M6 shorts on the spine side of ``u_slice3``'s east edge (x = 127.16 to 127.44 um), where the router had dropped vias from M7 onto M6 on the last tracks inside the slice, against the slice's M6 supply straps, which run to its east and west edges:

::

   violation type: Short
       srcs: net:res_llr\[254\] net:VSS
       bbox = (127.3490, 201.0240) - (127.4400, 201.0560) on Layer M6
   violation type: Short
       srcs: net:net16946 net:VDD
       bbox = (127.1570, 347.3920) - (127.4400, 347.4240) on Layer M6
   violation type: Short
       srcs: inst:u_slice1 net:net10361
       bbox = (139.1040, 171.3920) - (139.1150, 171.4240) on Layer M6

The slice's obstruction covers M1 to M6 and nothing above, and the M7 tracks at 127.376 and 127.440 um lie inside and on its east edge.
The other 11 were spacing markers at six south-edge pins that the first version of the strap check had moved to the slices' edges.

Run r22's ECO, routed again as a whole block on its guides (commit cadd6d9, run by hand on its legalized database), did not stop with DRT-1231: it went from 23,638 violations to 31 in five passes, to 17 in the seventh and stayed there through the twelfth, and ended after 17 passes and 3 h 6 min on seven threads with 12.
Timed on its extracted wires it read -71.6 ps of setup and -0.6 ps of hold, and 27 pins over the slew limit, the worst at 612.7 ps:

::

   net17189   wire17195 (BUFx2, 74.8 358.3 um) -> wire12437/A (129.7 210.1 um)   265.8 um routed
   net17245   wire17251 (BUFx2, 72.5 358.6 um) -> wire17120/A (141.4 176.0 um)   291.5 um routed
   net17192   wire17198 (BUFx2, 57.6 359.1 um) -> wire12426/A (129.7 244.1 um)   244.9 um routed

Each of these BUFx2 came from the ECO's slew repair, which puts a net's buffers on its Steiner tree; the tree ran straight over ``u_slice3``, and the legalizer moved the buffers more than 100 um to the slice's north edge, from where each drove the whole way round the slice.
The worst setup path ran through another BUFx2 of the same repair, ``wire17244``, which drove 35 fF once routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - run r22
     - run r23
   * - pins moved clear of the straps, pins spread again in the south channel
     - 75, none
     - 65; 80 M7 pins over 152 clear tracks and 80 M5 pins over 217, none left beside a strap
   * - M7 strips along slice edges
     - none
     - 5 (every east and west slice edge that is not on the die's edge)
   * - setup WNS placed (SS, ideal clocks)
     - -67.1 ps
     - -118.1 ps, ``maint_src[3]`` to ``u_slice2``
   * - copies of clock gates, gates moved
     - 45, 2 (144 um and 302 um)
     - 42, 2 (173 um and 306 um)
   * - target of the balance, delay buffers (SS, estimate)
     - 695.0 ps, 795
     - 782.8 ps, 1,361
   * - setup after the tree's repair
     - -33.7 ps, TNS -50 ps
     - -68.2 ps, TNS -7.2 ns
   * - hold buffers at the tree
     - 2,509
     - 3,767
   * - global route, after repair (setup, hold at FF)
     - +5.3 ps, -3.3 ps
     - 0.0 ps (met), -24.4 ps
   * - detailed route, violations by pass
     - 22,758 / 3,324 / 2,110 / 112 / 25 / 23 / 23
     - 22,099 / 3,295 / 1,861 / 123 / 6 / 6 / 2
   * - time of the detailed route (ten threads)
     - about 2 h
     - 1 h 56 min, beside run r22's ECO route
   * - routed wires extracted, before the ECO (setup, hold at FF)
     - -19.4 ps, -30.2 ps
     - -39.7 ps, -24.4 ps

Power grid, placement and tree
------------------------------

The south channel between ``u_slice0`` and ``u_slice1`` now has its M5 and M7 pins spread evenly over the tracks clear of the straps, and no top pin stands within two tracks of a strap of its layer:

::

   pdn: 65 pins moved clear of the straps
   pdn: 80 M7 pins between 127.44 and 139.104 um spread over 152 clear tracks
   pdn: 80 M5 pins between 127.44 and 139.104 um spread over 217 clear tracks
   pdn: 0 pins left beside a strap
   pdn: M7 closed along 5 slice edges

The placement's worst path, ``maint_src[3]`` into ``u_slice2``, runs through four buffers across the top (-118.1 ps with ideal clocks against -67.1 ps in run r22 on ``maint_src[0]``).

The balance aligns every group of the top's registers to the latest group's latency.
In run r23 that was the page-map table's clock gate, ``u_control.u_tables.u_page_gate.u_icg``, whose clock pin read 782.8 ps before the balance (run r22's latest group: 695.0 ps).
Traced on the tree's database, its clock runs from the root at (150, 190) um out to a leaf buffer at (258, 207) um and back through two repeaters to the gate at (150, 326) um: the tree builder clustered it with the slice-2 gate at (335, 177) um under one leaf buffer between them.
Every other group was then delayed by up to 88 ps more than in run r22, which took 566 more delay buffers and 1,258 more hold buffers, and gave the paths between groups a longer clock path below their common point, where the derates of 5% apply:

::

   launch  u_control.u_planner.owner_base[1]   clock 772.2 ps (late)
   capture u_control.head_base[1]              clock 678.0 ps (early), reconvergence pessimism +29.1 ps
   slack -68.1 ps at the tree

The repair at global route closed setup (0.0 ps, no endpoint short), and the ECO took the rest of hold.
The gates' own tree, built by the tree builder over the gates' clock pins with the top's free registers, is the cause, and it is not changed in this run.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 22099.
   [INFO DRT-0199]   Number of violations = 3295.
   [INFO DRT-0199]   Number of violations = 1861.
   [INFO DRT-0199]   Number of violations = 123.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 2.

   violation type: Metal Spacing   net:net8679 inst:u_slice1     (139.0910, 168.5880) - (139.1040, 168.6060) on Layer M2
   violation type: Metal Spacing   obstruction net:net18885      (202.5470, 254.1600) - (202.6080, 254.1840) on Layer M4

No short is left at the slices' east edges or at the south pins (run r22: 11 shorts and 11 spacing markers there); the two markers left lie at ``u_slice1``'s west edge on M2 and at the notch's edge on M4.

ECO
---

::

   worst slack max -39.67
   worst slack min -24.43
   [INFO RSZ-0034] Found 132 slew violations.
   [INFO RSZ-0038] Inserted 85 buffers in 101 nets.
   eco: 49 repair buffers more than 10 um from the rows taken out: wire19032, wire19033, ...
   worst slack max -39.67
   [INFO RSZ-0051] Resized 53 instances: 11 up, 0 up match, 0 down, 42 VT
   worst slack max 5.19
   eco: round 1, 1489 nets with endpoints below 8.0 ps
   eco: round 4, 7 nets with endpoints below 8.0 ps
   worst slack max 2.19
   worst slack min 8.01
   eco: 1900 cells added, 79 sized
   eco: 1979 cells legalized, 17093 nets rerouted
   eco: 46638 nets routed again from their guides

Of the 85 slew buffers, 49 stood more than 10 um from every row, over a slice or in the spine, and were taken out again, so their nets keep the slew that they had.
The slew repair therefore gained nothing on setup (-39.67 ps before and after); the sizing then took setup to +5.2 ps and the hold buffers left +2.2 ps, with hold at +8.0 ps at FF, before the route.

::

   [INFO DRT-0199]   Number of violations = 22809.   pass 1
   [INFO DRT-0199]   Number of violations = 3096.
   [INFO DRT-0199]   Number of violations = 1941.
   [INFO DRT-0199]   Number of violations = 134.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.       pass 9, about 1 h 50 min on ten threads
   worst slack max -43.42
   worst slack min 4.31
   eco: 1 routing violations remain after the patch

The whole-block route finished in nine passes with one violation.
Timed on its extracted wires, setup fell from the +2.2 ps that the ECO had estimated on the old wires to -43.4 ps, while hold stayed met (+4.3 ps against +8.0 ps).

Sign-off
--------

Fill and GDS followed by ``make`` (``finish.tcl``, ``gds.py``), and ``signoff run signoff/sbm_top.toml -j 8`` ran on the final database at commit 8a17bff with every group but drc, coverage and mutants (drc ran in a run of its own; coverage and mutants are RTL groups that CI runs at the same commit), after the slice's sign-off had been run again (``runs/signoff_slice.rst``):

::

   PASS  lock, size, design, placement, structure, crossings, grid, bench, equiv, parasitics, corners,
         power, macros, gatesim (22 of 22), rtl, clocks (16 of 16), constrained, exceptions, sdc, goals
   OPEN  electrical   slew/func/SS: 20 pins over; worst wire12460/A 0.5083 ns (at most 0.32), req_llr[20]$_DFF_P_/D 0.508 ns
   FAIL  slack        setup/func/SS: -0.043423 ns, translate_word[5]$_DFFE_PP_/QN to req_kind[4]$_DFF_P_/D; 15 of 21615 endpoints miss, by 0.1564 ns in all
                      pending/hold/*: nothing fails under the pending row sbm_top:slack:hold/*: remove the row
   FAIL  ir           drop/VDD: 1.7481 % (at most 1.7), 12.2 mV at u_control.u_tables.u_owner_table.u_macro (198.418, 304.128)
   FAIL  lvs          pending/shorts: nothing fails under the pending row sbm_top:lvs:shorts: remove the row
   OPEN  routing      rules/Metal_Spacing/M2: 1: inst:u_slice1 and net8679 at 139.098 168.435 um
   FAIL  levels       pending/sbm_slice: nothing fails under the pending row sbm_top:levels:sbm_slice: remove the row
   SIGNOFF FAIL sbm_top (not signed off): 20 passed; failed: ir, lvs, slack, levels; open: routing, electrical

   figures: setup_slack_ns=-0.043423 hold_slack_ns=0.003298 clock_slew_ps=54.674 port_skew_ns=0.0218 ir_drop_pct=1.748
            cell_area_um2=8514.5 power_mw=271.97 wire_length_um=7.4835e+05

The rows for hold, LVS shorts and the slice's level are removed from ``signoff/pending``, since nothing fails under them; the setup, slew and routing rows carry run r23's figures, and the VDD drop has a row of its own.

The worst setup path, from sign-off's report:

::

   launch clock  ... clkbuf_leaf_6_clock_own, seven clock_delay BUFx4, u_translate.u_s3_gate.u_icg   0.7653 ns at translate_word[5]/CLK (late)
   data          ... place7806, place7805, place7804 (BUFx6f, BUFx5, BUFx5), wire19018 (BUFx2_ASAP7_75t_L, 30.8 fF, 205 ps slew)   1.5962 ns at req_kind[4]/D
   capture clock ... clkbuf_leaf_7_clock_own, max_length13336, clock_slew13349, u_distribute.g_slice[2].u_gate.u_icg   1.5922 ns at req_kind[4]/CLK (early)
                 clock reconvergence pessimism +0.0351 ns
   slack -0.0434 ns

``wire19018`` is a buffer of the ECO's slew repair that stayed within 10 um of a row, and it drives 30.8 fF once routed; the launch clock comes through seven delay buffers of the balance, so the derates act on a long stretch of clock below the common point.
Run r22's worst path (``u_slice0/comb_done[3]`` to ``translate_ready``, -71.6 ps) also ran through a BUFx2 of that repair, ``wire17244``, at 35 fF.

Own checks
----------

``make own-checks`` in the same checkout, on the final databases and sign-off's netlists and parasitics:

::

   ok clock skew, hierarchy, SS: 92.0 ps over 41191 registers (limit 100 ps), earliest u_slice2/g_port[3].u_port.u_llr_queue.entry[886]$_DFFE_PP_/CLK, latest u_slice0/g_port[0].u_port.req_kind[0]$_DFF_P_/CLK
   ok clock skew, hierarchy, FF: 86.0 ps over 41191 registers (limit 100 ps)
   FAIL setup, func, SS: WNS -43.4 ps, TNS -156.4 ps, worst across the slice boundary 13.1 ps from u_slice0/comb_done[0]$_SDFF_PP0_/QN to translate_ready$_SDFF_PP0_/D
   FAIL hold, func, FF: WNS -10.2 ps, TNS -1336.1 ps, worst across the slice boundary 3.4 ps from u_slice1/res_llr[39]$_DFF_P_/QN to u_gather.g_slice[1].g_slot[0].llr_q[39]$_DFFE_PN_/D
   ok SLVT share, whole design (4 x sbm_slice and sbm_top): 0.0% of 247745 cells (limit 25%, SLVT 0.0%, LVT 24.0%, RVT 76.0%)
   FAIL utilization, sbm_slice: 56.1% (plan 53% within 2 points, 12224 of 21781 um2)

The skew across the hierarchy is within 100 ps at both corners after the ECO's route (run r22 after its ECO: 107.1 ps at SS).
Flat setup equals sign-off's.
Flat hold misses on ``dm_`` input paths, for example ``dm_tdata[250]`` to ``u_ingress.skid_beat[250]``: the flat session puts the input budget at a mean clock arrival of 410.1 ps at FF, and the register's clock arrives at 500.0 ps, while sign-off, timing the top on the slice views, reads hold met on every path and a port skew of 21.8 ps. Why the two means differ has not been found; the item stays in ``signoff/pending`` (flat_timing).

``scripts/scan_shift.sh`` and ``scripts/four_state.sh`` on the final netlists of the top and the slice:

::

   SCAN SHIFT PASS sbm_top: every chain shifts, 41247 flops in all
   0 unknown control outputs in 64 cycles after reset
   four_state: without reset the outputs are unknown and the run fails, as it must
   FOUR STATE PASS

The rule deck ran as ``signoff run signoff/sbm_top.toml -j 5 --only drc`` beside the other groups. After 68 minutes it had finished 140 of its 345 windows, too slowly to end within the session, so run r23 has no DRC result.

Rule deck, in a later session
-----------------------------

``signoff run signoff/sbm_top.toml -j 8 --only drc --out build/signoff-drc-top`` ran again on run r23's GDS (the checkout of commit 8a17bff), beside run r24's ECO, and ended after 5,104 s:

::

   FAIL  drc          3 of 4 items passed, 5104 s
           fail pending/*: nothing fails under the pending row sbm_top:drc:*: remove the row
           note: the deck ran on 345 of the die's 1722 windows; --seed draws others
           note: 304455 markers lie in 18 rules that stock blocks break too, and are not judged

Every marker lies in a rule that stock blocks break too: the via arrays of the supply grid (``V2.M3.AUX.2`` to ``V7.M8.AUX.2``, 273,633 markers), the cells' own abutment (``LIG.S.4-5``, ``M1.S.2``, ``V1.S.4`` and others) and the M4 to M9 spacing rules that the technology LEF does not give the router.
No marker lies in another rule on the 345 windows drawn, so the deck passes there; the item that fails is the pending row for run r13's markers.
