Slew patch on the routed top
============================

Run r28 tries a slew patch on run r25's ECO database (``eco.odb``, after the whole-block route and the threshold swap), with the scripts ``eco_slew.tcl`` and ``eco_slew_route.tcl`` of the commit that adds this record (``make eco-slew-top``).
It was stopped in its route, and its database is not used.

Cause
-----

Run r25's sign-off reads 13 pins over the 320 ps slew limit at SS.
On run r25's ECO database with its extracted wires, the nets behind them are:

.. list-table::
   :header-rows: 1

   * - pin
     - slew at SS
     - driver
     - net's span
   * - ``wire19056/A``
     - 828 ps
     - ``place11627`` BUFx2, regular threshold
     - 0.2 x 67.5 um
   * - ``req_llr[185]`` D, ``wire19076/A``, ``wire19077/Y``
     - 825, 472, 416 ps
     - ``wire19077`` BUFx2, low threshold
     - 33.0 x 44.8 um
   * - ``wire19019/A``
     - 518 ps
     - ``place8459`` BUFx3
     - 0.4 x 92.3 um
   * - ``place11638/A``
     - 430 ps
     - ``wire19053`` BUFx2, low threshold
     - 10.8 x 64.5 um
   * - ``place10369/A``
     - 372 ps
     - ``wire19035`` BUFx2, low threshold
     - 121.7 x 2.8 um
   * - ``place11086/A``, ``place11081/A``, ``place11048/A``
     - 350, 349, 337 ps
     - ``u_slice0`` (``res_llr[35]``, ``[3]``, ``[6]``)
     - 111 to 116 um by 31 to 40 um
   * - ``wire12460/A``, ``req_llr[20]`` D
     - 337 ps
     - ``wire19125`` BUFx2
     - 0.4 x 134.7 um

Most are BUFx2 buffers of the ECO's slew repair on nets that the whole-block route made longer than repair had reckoned before it.

Patch
-----

The patch reads the ECO's SPEF (the threshold swap changed no wire), repairs slew and capacitance to 10% below the limits on the extracted wires, takes out again every new buffer that stands more than 10 um from a row, legalizes the new and resized cells with the rest locked, and takes out the wires of the nets touched within 2 um and of the two nets of the router's last markers (``net11027``, ``net18885``), which are then routed again with every other wire in place:

::

   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 28 buffers in 33 nets.
   eco: 24 repair buffers off the rows taken out: wire21110, wire21111, ...
   wire19019/A                           320.00  517.90 -197.90 (VIOLATED)
   place11638/A                          320.00  429.81 -109.81 (VIOLATED)
   eco: 4 cells added, 2 sized
   eco: 6 cells legalized, 140 nets rerouted

Repair put 24 of its 28 buffers on the Steiner trees of nets that cross the slices or the spine, away from every row, and they were taken out again.
On the estimate, two pins then stayed over the limit, both on nets that had lost their buffer that way.

The first attempt at the route ran on ten threads and was killed by the kernel for lack of memory ten minutes in, beside run r25's sign-off and run r27's slice route.
The second, on six threads, ran its first pass over the whole block although only 140 nets had lost their wires, and left 1,242 violations after 44 minutes; its second pass stood at 377 violations at 80% after 38 minutes more, when it was stopped to free the machine:

::

   [INFO DRT-0199]   Number of violations = 1242.
   [INFO DRT-0267] cpu time = 04:13:31, elapsed time = 00:44:14, memory = 16121.04 (MB), peak = 18152.20 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 80% with 377 violations.
       elapsed time = 00:38:13, memory = 17378.60 (MB).

Result
------

The local route of the top costs about as much a pass as the whole-block route does (2 h 27 min for nine passes in run r26), so the patch cannot be finished within one more pass or two.
Buffering the long nets on the routed database needs buffer sites on the rows beside the slices and the spine, such as the L-shaped placement of ``eco.tcl``, rather than the Steiner points.
Neither the extraction after the patch nor sign-off ran, and no later stage reads its database.
