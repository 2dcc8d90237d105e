Slice clock patch for the register skew
=======================================

Run r32 patches run r29's slice after its ECO with ``flow/scripts/eco_clock.tcl`` (commit 242b413, ``make eco-clock-slice``, route at six threads), then fills, streams and writes the views from the patched database (``make SLICE_FILL_SOURCE=eco_clock``), and signs it off.
It was built in a build folder of its own, from copies of run r29's stages.
The top of run r31 is built on run r29's slice, not on this one (Result, below).

Cause
-----

Run r29's own check read a register skew of 95.2 ps at SS against the 80 ps target.
The clk arrivals at its 7,798 registers (SS, sign-off's extracted wires, midway between the early and the late arrival, as ``scripts/clock_skew.tcl`` times them) lie between 255.6 and 350.8 ps, and only two registers lie more than 72 ps before the latest:

.. list-table::
   :header-rows: 1

   * - register
     - arrival at SS
     - clock path
   * - ``sum_llr[12]``
     - 255.6 ps
     - a BUFx12 of 9 sinks behind the combining sum's clock gate
   * - ``g_port[3].u_port.u_move_table.write_slot``
     - 265.4 ps
     - a BUFx12 of 9 sinks on the register tree
   * - next, ``g_port[2].u_port.u_llr_queue.entry[413]``
     - 279.0 ps
     -
   * - latest, ``g_port[0].u_port.u_sram.expect_bit``
     - 350.8 ps
     -

Without the first two, the spread is 71.8 ps.
Run r29's smaller leaf clusters (16 sinks within 30 um), which met the clock slew limit, did not spread the leaves as a whole; they left these two registers early.

Patch
-----

``eco_clock.tcl`` reads the slice's ECO database and its SPEF with the slow corner alone, gives each register more than 72 ps before the latest (80 ps less 8 ps for the new wires) a BUFx2 of its own in front of its clock pin, legalizes the new cells with the rest locked, and routes the touched nets again (the clock nets and the nets of the cells beside the new ones within 2 um):

::

   eco_clock: 7798 registers, 255.6 to 350.8 ps
   eco_clock: sum_llr[12]$_DFF_P_/CLK at 255.6 ps, 95.2 ps before the latest
   eco_clock: g_port[3].u_port.u_move_table.write_slot$_SDFFE_PP0P_/CLK at 265.4 ps, 85.4 ps before the latest
   eco_clock: 2 buffers, 64 nets routed again
   [INFO DRT-0199]   Number of violations = 408.
   [INFO DRT-0199]   Number of violations = 127.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The route took 33 minutes beside the top's ECO; its first pass runs over the whole block.

Sign-off and own checks
-----------------------

``signoff run signoff/sbm_slice.toml -j 5`` on the patched slice ended **SIGNOFF PASS** with 28 groups.
Against run r29's sign-off of the same commit's build:

.. list-table::
   :header-rows: 1

   * - figure
     - run r29
     - run r32
   * - register skew at SS (own check)
     - 95.2 ps, missed
     - **72.0 ps**, met (earliest ``entry[413]``, latest ``expect_bit``)
   * - register skew at FF (own check)
     - 70.3 ps
     - 61.9 ps
   * - setup at SS, hold at FF
     - +3.5 ps, +7.6 ps
     - +3.9 ps, +6.9 ps
   * - clock slew at TT
     - 40.9 ps
     - 40.9 ps
   * - port-register skew at SS
     - 39.0 ps
     - 39.0 ps
   * - IR drop, VDD and VSS
     - 0.583%, 0.603%
     - 0.583%, 0.604%
   * - routed utilization (own check)
     - 55.1%
     - 55.1%, missed

Result
------

The patch meets the register skew target with the slice's clock slew, port skew and sign-off unchanged.
Its views differ from run r29's (their table values move by up to 5.2 ps in the slow view, 4.4 ps in the typical and 3.8 ps in the fast one, and the area by two buffers), so the top, whose placement, tree and global route read the slice's views, would have to be built again on it.
The top of run r31 was already in its ECO on run r29's views, so the slice under it, and ``make``'s default (``SLICE_FILL_SOURCE=eco``), stay run r29's, whose register skew is 95.2 ps.
The next layout of both levels takes the patch by ``SLICE_FILL_SOURCE=eco_clock``.
The utilization is unchanged, 0.1 point over the band.
