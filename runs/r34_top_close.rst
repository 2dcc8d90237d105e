Top closing ECO with budgets at the mean, and threshold swaps down to SLVT
==========================================================================

Run r34 closes the top of run r33 by an ECO on its routed database, on run r33's slice.
Synthesis to the hold swap (``eco_hold.odb``) are run r33's stages, which the scripts of commit 58d0297 built and which ``make`` still finds up to date.
The stages after it are new: the closing ECO (``eco_close.tcl``, ``eco_close_route.tcl``), the threshold swaps on its wires (``eco_swap.tcl``), a local repair of the last slew pins and router markers (``eco_repair.tcl``, ``eco_repair_route.tcl``) and a clock slew swap at TT (``eco_clock_slew.tcl``), then fill, GDS and the delivered SDC (``make sdc-top``, ``reference.tcl``).
Detailed routes ran at 14 threads, the other stages at four.

Cause
-----

Run r33's sign-off missed setup by 8.0 ps (``u_slice0/comb_done[1]`` to ``translate_ready``, all low-threshold cells), hold by 1.0 ps on two ``hc_cmd_data`` inputs, the port budgets by 7.2 ps, and left 8 slew pins and one router marker on M2 at the notch's west edge.

**Budgets.** The committed SDC names ``bist_clear_valid`` as the ``clk`` reference, which lay at the mean over the top's registers in run r31 and 7.2 ps before it in run r33.
A named register does not follow the mean from one layout to the next.
The closing stages now count the budgets from ``at_mean_arrival`` (a copy of the committed SDC with the reference block replaced, ``budget_reference.tcl``), and ``make sdc-top`` writes the delivered SDC files with the registers that ``at_mean_arrival`` chooses in the final layout with SS, TT and FF loaded.
On run r33's final database this moved the input budgets 7.2 ps later: the two ``hc_cmd_data`` hold misses became +2.25 ps, and the input setup paths lost 7.2 ps (``hc_rsp_ready`` to ``u_hc_port.rsp_skid_valid``, -8.9 ps).

**Setup.** The failing path holds no regular-threshold cell, so the swaps may now take the super-low threshold (``SLVT_*_LIBS``, at most 25% of cells by the requirements).
A swap keeps footprint and metal, so no wire changes.

**Slew and the marker.** Each earlier whole-block route moved the long nets between the slices and the top column, so the closing ECO chains the nets near the limit before its route, and 0.1 um guard strips along the notch's inner edges (M2, M3, M5 and M7 on the west edge, M2, M4 and M6 on the south edge) keep the router clear of the notch; the route script takes them out again.

Closing ECO
-----------

The first attempt chained every net with a pin over 240 ps at SS, buffers 50 um apart, with a slice output in the channel getting one buffer at its first row: 346 nets and 510 buffers, most of them where the channels meet the top column.
Its global route was still in its overflow rounds after 40 minutes and was stopped.
The same global route with the guard strips alone and no buffers, run on the side, ended with no overflow in under two minutes, so the buffers were the cause.

The second attempt chains nets over 290 ps, 65 um apart, with a channel net's first buffer on the row nearest its driver where that row is more than 40 um away, and stops on overflow after 20 rounds:

.. list-table:: Closing stages, run r34 (setup at SS, hold at FF, against the mean reference)
   :header-rows: 1

   * - stage
     - result
   * - closing ECO (``eco_close.tcl``)
     - 149 nets with a pin over 290 ps, 118 chain buffers; the wires of 62,018 nets taken out and the block routed globally again, no overflow
   * - closing route (14 threads)
     - 49 min 21 s, 3 violations after the last pass: two shorts of ``req_bank[0]`` at ``u_slice0``'s northeast corner and one spacing marker of ``net10683`` at ``u_slice1``'s west edge; none at the notch. On its wires setup -95.6 ps, hold -0.5 ps, 3 pins over the slew limit
   * - swaps (``eco_swap.tcl``)
     - 111 cells one threshold down for setup (regular to low and low to super-low), 2 drivers of slew nets, one scan flop one threshold up for hold; setup +1.1 ps, hold +2.2 ps, 2 pins over the slew limit (``patch_slew_118140/A`` 366.8 ps, ``req_row[21]$_DFF_P_/D`` 322.3 ps)
   * - repair (``eco_repair.tcl``)
     - 12 buffers on the 12 nets with a cell input over 300 ps, and the two marker nets; the wires of 26 nets taken out and routed locally in 50 min 27 s, 0 violations, no ``DRT-1231``
   * - clock slew swap (``eco_clock_slew.tcl``)
     - ``clock_slew13270`` (leaf of ``req_llr[102]``) to ``BUFx8_ASAP7_75t_SL``: 62.8 ps to 60.8 ps at TT, against 60 ps

The swap session read -807 ps of setup after its last swap, while a fresh session on its database read +1.08 ps at SS and +2.23 ps of hold at FF, so the figure was taken as an incremental-timing fault of that session.
A first clock slew swap also took ``clock_branch_u_slice0_1`` to the super-low threshold, since a slice's clock pin is among the register clock pins; that database was discarded, and the stage now leaves the slices' clock pins out.
Fill now takes every threshold flavour that the database holds (``DPL-0050``, no fillers for SLVTN, stopped the first fill).

Sign-off before the repair
--------------------------

``signoff run signoff/sbm_top.toml -j 11 --record`` on the swaps' database, with the delivered SDC of that layout (``u_control.close_index[2]`` and ``apb_prdata[16]``):

::

   slack: every item passes (setup +0.001082 ns at SS, hold +0.002227 ns at FF); the run r33 pending rows read "remove the row"
   sdc: input_delay and output_delay pass in both modes
   fail slew/func/SS: 2 pins over; worst patch_slew_118140/A 0.3668 ns, req_row[21]$_DFF_P_/D 0.3223 ns (TT and FF met)
   fail clocks slew/func/TT: 62.832 ps (at most 60), req_llr[102]$_DFF_P_/CLK; 1 of 10068 pins over
   error routing rules: openroad exited with -9 (killed for memory, beside the repair's route)
   fail lvs, drc gds/cells: 232 cells differ between the GDS and the database (the super-low cells)
   fail levels: sbm_slice: no run of its own has judged this GDS
   pass ir, power, mutants, gatesim, equiv, coverage, bench, crossings, macros, parasitics

The GDS merge read no LEF of the super-low cells, so those cells stood misplaced in the GDS, and the rule deck's markers lay at them; ``GDS_LEFS`` now holds ``SLVT_LEF``.
The slice's sign-off ran beside this one and had not ended when the levels check read it.

The own checks on that database met every figure: flat setup +0.8 ps at SS (``u_slice0/comb_done[1]`` to ``translate_ready``) and hold +2.2 ps at FF in both modes on the delivered SDC, hierarchy skew 91.6 ps at SS and 79.0 ps at FF, SLVT 0.1% of the top's cells.

Slice
-----

The slice is run r33's.
Its fill stage ran again each time ``finish.tcl`` changed and wrote the same database (SHA-256 ``906314140d9f``), so its abstract and views stayed as they were.
``signoff run signoff/sbm_slice.toml -j 4 --record`` with the testbench of commit 9cfcbe1 ended **SIGNOFF PASS** with 28 groups: setup +8.5 ps, hold +1.8 ps, clock slew at TT 40.7 ps, port skew 40.2 ps, IR 0.591% and 0.613%, mutants 27 of 30 and 16 of 20.

Final sign-off
--------------

``signoff run signoff/sbm_top.toml -j 12 --record`` on the final database, in a checkout of commit 8578fef with that commit's pending list, took 37 minutes (the rule deck last) and ended **SIGNOFF OPEN** with 28 groups passed, open on the clock slew at TT only:

::

   setup/func/SS        pass 0.000639 ns, u_slice0/comb_done[1] to translate_ready$_SDFF_PP0_/D
   hold/func/FF         pass 0.002301 ns, u_control.plan_owner_wdata[1]$_DFF_P_/QN to u_control.u_tables.u_owner_table.u_macro/wd_in[1]
   input_delay/func     pass, holds at 3 corners (the budgets from u_control.u_planner.entry_valid[3], 640.9 ps against a mean of 640.5 ps at SS)
   slew/func/SS         pass 0 pins over; worst _63281_/Y 0.3182 ns (at most 0.32)
   slew/func/TT (clock) open 60.829 ps (at most 60), req_llr[102]$_DFF_P_/CLK; 1 of 10068 pins over
   port_skew/func/FF    pass 0.038365 ns (at most 0.04715)
   routing              pass 6 of 6 (router_violations 0)
   drc                  pass 3 of 3, 258 rules; lvs pass 7 of 7
   drop/VDD             pass 1.1757 %; drop/VSS pass 1.4536 % (at most 1.7)
   mutants all          pass 28 of 30 caught; control 17 of 20
   levels sbm_slice     pass, build/signoff/sbm_slice/report.json says PASS
   figures: cell_area_um2=8440.8 wire_length_um=7.5067e+05 power_mw=274.45 placed_cells=60510

``runs/signoff.csv`` holds these figures and the slice's (``--record``).
An earlier start of this sign-off read the SS slew rows of the pending list as no longer needed and was stopped; the rows were removed (commit 8578fef) and the run above started again.
A run on a database from the discarded clock slew swap was stopped as well.

Own checks and simulations
--------------------------

``make own-checks`` on the final database, the top's flat timing on the delivered SDC:

::

   ok clock skew, hierarchy, SS: 91.8 ps over 41196 registers (limit 100 ps)
   ok clock skew, hierarchy, FF: 78.7 ps over 41196 registers (limit 100 ps)
   ok setup, func, SS: WNS 0.4 ps, TNS 0.0 ps, worst across the slice boundary 0.4 ps from u_slice0/comb_done[1]$_SDFF_PP0_/QN to translate_ready$_SDFF_PP0_/D
   ok hold, func, FF: WNS 2.3 ps, TNS 0.0 ps
   ok hold, shift, FF: WNS 2.3 ps, TNS 0.0 ps
   ok setup and hold in every other mode and corner
   ok SLVT share, sbm_top: 0.1% of 60510 cells (SLVT 0.1%, LVT 26.9%, RVT 72.9%)
   FAIL utilization, sbm_slice: 55.1% (plan 53% within 2 points, 11998 of 21781 um2)

``make scan-shift`` passed (41,252 flops at the top, and the slice's cut chain fails as it must), ``make four-state`` passed with its run without reset failing as it must, ``make bist-gatesim`` passed (the bank, owner-table and page-map faults reported at their own bits, and the fault reported at another macro failing as required), and ``make handoff`` passed its read-back check.
``make ir-maps`` was not run.

.. list-table:: Top, run r33 and run r34 (sign-off)
   :header-rows: 1

   * - figure
     - run r33
     - run r34
   * - setup, func SS
     - -8.0 ps
     - +0.6 ps
   * - hold, FF
     - -1.0 ps
     - +2.3 ps
   * - port budgets against the mean
     - 7.2 ps off
     - pass
   * - data slew over 320 ps at SS
     - 8 pins, worst 448.9 ps
     - none, worst 318.2 ps
   * - clock slew at TT
     - 56.6 ps
     - 60.8 ps (open)
   * - router markers
     - 1
     - 0
   * - IR, VDD and VSS
     - 1.17% and 1.36%
     - 1.18% and 1.45%
   * - cell area
     - 8,421.9 um2
     - 8,440.8 um2
