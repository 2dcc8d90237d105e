Top ECO with the placement estimate and keep-out bands along the hard edges
===========================================================================

Run r26 runs the top's ECO again on run r23's routed database, with the run r18 slice.
Floorplan, power grid, placement, tree, global and detailed route are run r23's (scripts of commit 69bfa0c, unchanged since for those stages).
The ECO, fill and GDS ran with the scripts of commit 69c2b41, which change against run r25's ECO in two places:

- the ECO estimates parasitics from placement ahead of reading the routed SPEF, so the nets that repair makes get Steiner estimates instead of no wire (commit a272dc2);
- for the whole-block route only, bands 0.1 um wide keep the vertical layers off the hard vertical edges: M2 and M3 beside the slices' west and east edges, M3 and M5 inside the notch's west edge (commit 69c2b41).

Cause
-----

**Routing.** Runs r23, r24 and r25 each ended the route with the same two markers:

::

   violation type: Metal Spacing   inst:u_slice1 net:net11027   (139.0910, 171.1710) - (139.1040, 171.1890) on Layer M2
   violation type: Metal Spacing   obstruction net:net18885     (202.5470, 253.6800) - (202.6080, 253.7040) on Layer M4

In run r25's DEF, ``net11027`` runs on M3 up the track at x 139.077 um, 27 nm west of ``u_slice1`` (x 139.104 um), and its via to M2 at (139.077, 171.180) sticks out 14 nm, 13 nm short of the slice's M2 obstruction.
``net18885`` runs on M5 up the track at x 202.524 um, 84 nm inside the notch's west edge (x 202.608 um), and its via to M4 at y 253.692 um ends within spacing of the die's edge, next to the decoder's M4 pins there.
Neither wire moved in the router's last passes.
The slices have no signal pin on their west and east edges, and the decoder's pins on the notch's west edge are on M4 and M6, so bands on the vertical layers there take no pin access away; no standard cell of run r25's legalized ECO database stands within 0.3 um of a band.

**Slew.** Run r24's worst slew pin, ``wire19056/A`` at 828 ps, is the input of a buffer of the ECO's slew repair, whose net repair had reckoned with no wire (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``).
In run r25 it still stood within 10 um of a row after repair, so it did not move, and its net was routed far longer than the wire-load model had it.
Tried on run r24's routed database, the placement estimate ahead of the SPEF kept the routed nets' figures and gave the new nets Steiner estimates.

ECO
---

::

   worst slack max -39.67
   worst slack min -24.43
   [INFO RSZ-0034] Found 292 slew violations.
   [INFO RSZ-0038] Inserted 234 buffers in 243 nets.
   eco: 109 repair buffers more than 10 um from the rows, 65 moved onto a row of an L-shaped path
   eco: 44 taken out: wire19202, wire19204, ...
   worst slack max 5.19
   eco: round 1, 1489 nets with endpoints below 8.0 ps
   eco: round 4, 2 nets with endpoints below 8.0 ps
   worst slack max -14.86
   worst slack min 8.01
   eco: 2021 cells added, 83 sized
   eco: 2104 cells legalized, 19122 nets rerouted
   eco: 44730 nets routed again from their guides
   eco: keep-out band on M2,M3 from (127.440, 0.000) to (127.540, 171.990)
   eco: keep-out band on M2,M3 from (139.004, 0.000) to (139.104, 171.990)
   eco: keep-out band on M2,M3 from (266.544, 0.000) to (266.644, 171.990)
   eco: keep-out band on M2,M3 from (278.108, 0.000) to (278.208, 171.990)
   eco: keep-out band on M2,M3 from (127.440, 183.870) to (127.540, 355.860)
   eco: keep-out band on M3,M5 from (202.508, 207.900) to (202.608, 416.070)

With the estimate, repair found the same 292 slew violations as run r24 and put in 234 buffers instead of 225.
The hold repair left the estimate of setup at -14.86 ps, against +2.19 ps in run r24.

The whole-block route ran nine passes in 2 h 27 min on ten threads, beside a slice route and a slice sign-off:

::

   [INFO DRT-0199]   Number of violations = 23934.   pass 1
   [INFO DRT-0199]   Number of violations = 3443.
   [INFO DRT-0199]   Number of violations = 2213.
   [INFO DRT-0199]   Number of violations = 219.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 16.      pass 9
   worst slack max -1210.57
   worst slack min -1.64
   eco: swap round 1, 39 endpoints below 3.0 ps, 183 cells to the low threshold
   eco: 188 cells to the low threshold on the routed wires
   worst slack max -1125.21
   worst slack min -1.64
   eco: 16 routing violations remain after the patch

Result
------

The run failed, and its database is not used.
The two old markers are gone, but the route left 16 violations, nearly all at ``u_slice0``'s northeast corner, where the band beside the slice's east edge ends next to the slice's request and result pins on its north edge:

::

   Short          req_llr[187] res_llr[119]       (127.5480, 172.3150) - (127.5660, 172.3190) on M3
   Short          req_llr[216] req_llr[230]       (127.5840, 171.8950) - (127.6020, 172.0490) on M3
   Short          req_llr[172] req_llr[246]       (129.0720, 171.7810) - (129.0960, 171.9470) on M5
   Short          req_tag[3] res_llr[111]         (127.5360, 171.8290) - (127.5600, 172.1150) on M5
   Short          req_llr[31] u_slice0, VDD       (125.9410, 163.5200) - (127.4400, 163.5520) on M6
   Metal Spacing  u_slice1 net9103                (139.0430, 168.9600) - (139.1040, 168.9840) on M4

At ``u_slice1``'s west edge the band moved the marker from M2 to M4.
Three pins near the same corner read 2.3 to 3.1 ns of slew at SS (``u_gather.g_slice[0].g_slot[2].u_gate.u_icg_far_15/ENA`` 3,082 ps, ``req_llr[202]`` 2,819 ps, ``req_llr[187]`` 2,335 ps), and setup read -1,125 ps after the swap.
The ECO's report does not name the worst setup path, and it was not traced further.
The slew pins of run r24 remain (``wire19056/A`` 912 ps, ``wire19058/A`` 1,072 ps), so the placement estimate alone did not clear them, though the new route around the corner also changed their nets.
Hold read -1.64 ps at FF.

The bands were taken out again (commit d6c7b02), and the placement estimate stays.
A sign-off run on this database was stopped after two minutes, when lock, size, placement, design and structure had passed, since the ECO's own figures already fail it. The rule deck and the own checks were not run on it.
Run r25 stays the top's best routed database.
