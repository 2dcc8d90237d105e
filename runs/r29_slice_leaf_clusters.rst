Slice with smaller clock leaf clusters
======================================

Run r29 builds the slice from synthesis to GDS and its views with the scripts of commit 9e68f24, the route at six threads (``make ROUTE_THREADS=6``), and signs it off in a checkout of commit 93bee25.
Its only change against run r27 is the leaf clustering of the register tree in ``flow/scripts/cts.tcl``.
Synthesis, floorplan and placement repeat run r27's, and the synthesized netlist is the same file (sha256 ``cdcb2627``) before and after the RTL changes of commits 37bbd13 to ee569a5, since at ``QUEUE_DEPTH`` 4 those leave the slice's logic as it was.

Cause
-----

Run r27's sign-off missed the clock slew limit at TT at three register clock pins (63.9 ps against 60 ps).
The worst pin's leaf buffer (BUFx8, 20 sinks, 25.3 fF) gave 35.3 ps at its output, and the rest came in the leaf wire.
The tree was built with clusters of up to 20 sinks within 40 um.

Fix
---

Clusters of up to 16 sinks within 30 um.
From the same placement, the slew at TT on the global routes (own estimate, typical Liberty):

.. list-table:: Tree and global route from the same placement
   :header-rows: 1

   * - leaf clusters
     - worst register clock pin, TT
     - hold buffers at the tree
     - hold buffers at global route
     - design area at global route
   * - 20 within 40 um (run r27)
     - 61.1 ps (``g_port[0].u_port.req_kind[0]``)
     - 1,717
     - 105
     - 11,952 um2
   * - 16 within 30 um (run r29)
     - 46.8 ps (``g_port[0].u_port.req_llr[246]``)
     - 2,062
     - 44
     - 11,994 um2

The detailed route took 48 minutes at six threads and ended with no violations.

Sign-off
--------

``signoff run signoff/sbm_slice.toml -j 8 --record`` ended SIGNOFF FAIL with 26 groups passed and one failed, ``slack``:

.. code-block:: text

   fail setup/func/SS: -3.4e-05 ns (at least 0), req_bank_q[1]$_DFF_P_/QN to g_port[3].u_port.u_llr_queue.g_entry[3].u_gate.u_icg/ENA; 1 of 16179 endpoints miss
   fail hold/func/FF: -0.001851 ns (at least 0), req_bank[0] to req_bank_q[0]$_DFF_P_/D; 3 of 16179 endpoints miss, by 0.004834 ns in all
   clocks slew/func/TT pass 40.903 ps (at most 60), g_port[0].u_port.req_llr[246]$_DFF_P_/CLK; 0 of 7798 pins over
   clocks port_skew/func/SS/clk pass 0.039072 ns (at most 0.04715), bist_expect_q$_DFF_P_/CLK at 0.3498, mean 0.3107
   ir drop/VDD pass 0.58386 % (at most 0.7), 4.09 mV at memory_feed_buffer_2 (61.884, 86.67)
   ir drop/VSS pass 0.60343 % (at most 0.7), 4.22 mV at clkbuf_1_0__f_g_port[1].u_port.u_llr_queue.g_entry[0].entry_clk (61.722, 86.94)

The own checks that a slice alone allows, run on its final database:

.. code-block:: text

   FAIL clock skew, sbm_slice, SS: 95.2 ps over 7798 registers (limit 80 ps), earliest sum_llr[12]$_DFF_P_/CLK, latest g_port[0].u_port.u_sram.expect_bit$_DFF_P_/CLK
   ok clock skew, sbm_slice, FF: 70.3 ps over 7798 registers (limit 80 ps)
   FAIL utilization, sbm_slice: 55.1% (plan 53% within 2 points, 11994 of 21781 um2)

.. list-table:: Routed slice, runs r27 and r29
   :header-rows: 1

   * - figure
     - run r27
     - run r29
   * - clock slew at TT (sign-off)
     - 63.9 ps, missed
     - 40.9 ps, met
   * - port-register skew at SS (sign-off)
     - 42.5 ps
     - 39.1 ps
   * - register skew at SS (own check)
     - not measured
     - 95.2 ps, missed
   * - setup at SS, hold at FF (sign-off)
     - +15.2 ps, +5.6 ps
     - -0.03 ps, -1.9 ps
   * - IR drop, VDD and VSS
     - 0.461%, 0.447%
     - 0.584%, 0.603%
   * - routed utilization
     - 54.9%
     - 55.1%, missed by 0.1 point

Result
------

The smaller clusters meet the clock slew limit with 19 ps to spare and lower the port-register skew, but the register skew at SS rose to 95.2 ps, over the 80 ps target, between the combining sum registers (earliest) and the BIST compare register beside ``g_port[0]``'s SRAM (latest).
The 284 more hold buffers (345 more at the tree, 61 fewer at global route) took the utilization 0.1 point over the plan's band.
The setup and hold misses are a few picoseconds at four endpoints, the kind that the ECO stage patches; the slice's fill stage now reads the ECO database (commit after 93bee25, the ECO below).
Run r30 used its views, from before the ECO, for a top taken only to global route.
The tree needs leaves that meet the slew limit without spreading the arrivals, for example the old clusters with a slew target on the leaf wires, and this has not been tried.

ECO and sign-off again
----------------------

The ECO stage (``make eco-sbm_slice final-sbm_slice abstract-slice ROUTE_THREADS=6``, scripts of commit 8f5d231, which make the slice's fill stage read the ECO database) found 8 nets with endpoints below its 8 ps margin, added 9 cells and sized 1, and routed 312 nets again to no violations.
``signoff run signoff/sbm_slice.toml -j 10 --record`` in a checkout of 8f5d231 then ended **SIGNOFF PASS** with 27 groups:

.. code-block:: text

   slack setup/func/SS pass 0.003473 ns (at least 0), req_bank_q[1]$_DFF_P_/QN to g_port[3].u_port.u_llr_queue.g_entry[0].u_gate.u_icg/ENA
   slack hold/func/FF pass 0.007574 ns (at least 0), bist_expect to bist_expect_q$_DFF_P_/D
   clocks slew/func/TT pass 40.899 ps (at most 60), g_port[0].u_port.req_llr[246]$_DFF_P_/CLK; 0 of 7798 pins over
   clocks port_skew/func/SS/clk pass 0.038971 ns (at most 0.04715)
   ir drop/VDD pass 0.58314 % (at most 0.7)
   ir drop/VSS pass 0.60271 % (at most 0.7)
   mutants all pass 90 % (at least 85), 27 of 30 caught

The own checks on the patched slice read the same as before it: register skew 95.2 ps at SS (missed) and 70.3 ps at FF, utilization 55.1% (11,995 of 21,781 um2, missed by 0.1 point).
