Top on the mended RTL, to global route
======================================

Run r30 builds the top from synthesis to global route on the RTL with the three mends of commits 37bbd13 to ee569a5, with the scripts of commit 93bee25 (``make groute-sbm_top``, four threads), on the views and abstract of the run r29 slice before its ECO.
It was stopped at global route, as a judgement of the mended RTL and of the top's SRAM clock feed, since a detailed route and the ECO (about five hours) did not fit in the time left.
Against run r23, whose stages run r25 carries, it differs in the RTL, in the slice under it and in the SRAM clock feed, which is again the one of run r25 (``cts.tcl`` keeps the walk up the register tree to the slice).

Results
-------

.. list-table:: Top, runs r23 and r30 (run r23 from its record)
   :header-rows: 1

   * - stage
     - run r23
     - run r30
   * - cells after synthesis
     - 52,258
     - 53,053
   * - target of the balance, delay buffers (SS, estimate)
     - 782.8 ps, 1,361
     - 710.5 ps, 856
   * - setup after the tree's repair
     - -68.2 ps, TNS -7.2 ns
     - -53.9 ps, TNS -4.7 ns
   * - hold buffers at the tree
     - 3,767
     - 2,256
   * - global route, after repair (setup, hold at FF)
     - 0.0 ps (met), -24.4 ps
     - met (worst reported path +4.7 ps), -5.5 ps

The worst setup path after the tree runs from the planner's ``switch_at[0]`` into the page map's write data, with the page map's clock at 659.9 ps against 719.4 ps at the launching register (SS, placement parasitics), the same feed as in run r25.
The global route wrote no congestion report.
The worst hold paths at global route are inside the drain (``u_drain.outstanding[0][23]`` to ``u_drain.g_slot[0].left[0][23]``, -5.5 ps).

The ``clk`` port budgets count from ``u_ingress.skid_beat[250]``.
At the tree stage (SS, placement parasitics, own session) that register's clock arrived at 717.0 ps, against a mean of 707.2 ps over the top's 10,060 registers, a count that includes the ``pclk`` registers.
Whether it lies within sign-off's 1% of the mean on the routed top is not known.

Not done
--------

No detailed route, ECO, fill, GDS or sign-off of this top, so none of its figures is a sign-off figure.
The path from ``hc_cmd_`` acceptance into translation's count of the beats ahead of a grant met timing at global route; it has not been timed on routed wires.
