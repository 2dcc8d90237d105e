Both levels again from an empty build folder, and the clock leaf repair
=====================================================================

Run r35 was to take run r34's final top to the clock slew limit at TT by the new clock leaf repair (``eco_clock_leaf.tcl``).
The build folder that held runs r33 and r34 was gone when the run started, so ``make -j3 build/sbm_slice/final.gds build/sbm_top/eco_clock_slew.odb`` started both levels again from synthesis in an empty build folder, with the scripts of commit cd664cb (the layout scripts of runs r33 and r34, unchanged since).
Stages ran at four threads, detailed routes at six for the slice and 14 for the top, as in run r33.
This record says what the run had reached when it was written; the top's layout had not finished.

Slice
-----

The slice did not repeat run r33's build.
It repeated runs r29 and r32 instead, figure for figure where their records give one, so from the global route on it is their layout and not run r33's.

.. list-table:: Slice stages, run r35, against runs r33 and r29/r32
   :header-rows: 1

   * - stage
     - run r35
     - run r33
     - runs r29 and r32
   * - synthesis
     - 39,855 cells
     - 39,855
     - 39,855
   * - tree
     - 2,062 hold buffers
     - 2,062
     - 2,062
   * - global route
     - 44 hold buffers
     - 53
     - 44
   * - detailed route (six threads)
     - 1 h 18 min, no violation
     - 34 min 37 s, no violation
     - 48 min
   * - ECO
     - 8 nets below 8 ps of hold, 9 cells added and 1 sized, 312 nets routed again, no violation and no ``DRT-1231``
     - 10 nets, 11 cells added and 1 sized, a whole-slice route after ``DRT-1231``
     -
   * - clock patch (``eco_clock.tcl``)
     - arrivals 255.6 to 350.8 ps at SS, 2 registers more than 72 ps before the latest, 2 buffers, 64 nets routed again
     - 255.2 to 350.4 ps, 18 registers, 18 buffers, 454 nets
     - run r32: 255.6 to 350.8 ps, the same 2 registers, 2 buffers, 64 nets

The scripts of these stages are the same in all three runs, so run r33's global route took another way from the same inputs; the cause was not found.
The detailed route took more than twice run r33's time on this machine.

Slice sign-off
~~~~~~~~~~~~~~

``signoff run signoff/sbm_slice.toml -j 4`` on this slice, in the working tree of commit 830e957 (its uncommitted changes were to the repair script and the README, which sign-off does not read), ended **SIGNOFF PASS** with 29 groups passed (frozen, antenna, rebuilt, levels and faults not applicable), beside the trial below and the top's first stages:

::

   figures: setup_slack_ns=0.003881 hold_slack_ns=0.006945 cell_area_um2=6312.8 wire_length_um=3.6997e+05 power_mw=54.868
   slew/func/TT         pass 40.902 ps (at most 60), g_port[0].u_port.req_llr[246]$_DFF_P_/CLK; 0 of 7798 pins over
   port_skew/func/SS/clk pass 0.039007 ns (at most 0.04715), bist_expect_q$_DFF_P_/CLK at 0.3499, mean 0.3109
   drop/VDD             pass 0.58343 % (at most 0.7); drop/VSS pass 0.60429 % (at most 0.7)
   mutants all          pass 27 of 30 caught; control 16 of 20

These are run r32's figures (setup +3.9 ps, hold +6.9 ps).
It was run without ``--record``, and the own checks were not run on it.

Clock leaf repair, tried on the slice
-------------------------------------

The repair is written for the top, and no top database existed, so it was tried on the slice's routed database (``route.odb``, extracted in a session of its own) in a scratch folder, with its first-round threshold lowered by ``CLOCK_LEAF_FIRST`` so that the slice's worst pins count; the slice's own flow does not run it.

First attempt: each net halved across the longer side of its loads' box, the driver keeping the half whose mean lay nearer to it, and each driver at its half's mean.
At 40 ps it split one net, ``clknet_leaf_15_req_clk`` (a BUFx8 with 16 register loads), and the routed and extracted result read 40.4 ps at the same pin, against 40.9 ps before, with no router marker.
The probe of that net showed why:

::

   before: driver at x = 42.1 um, output slew 30.3 ps; 13 loads between x = 20.9 and 45.3 um at 30.4 to 34.3 ps,
           req_llr[169] at 68.1 um 36.0 ps, req_llr[147] at 75.1 um 37.8 ps, req_llr[246] at 103.4 um 40.9 ps
   after:  the driver moved to x = 56.1 um with the half from 34.7 to 103.4 um, output slew 24.1 ps;
           req_llr[246] 40.4 ps, 47 um from its driver as before

The slew at the far pin is set by its wire, and the halving left the far load with the driver.
The split now forms the two groups by place (2-means from the load farthest from the driver), and places each driver at the centre of its group's bounding box.
The same run's next round stopped on a ``return`` outside a procedure, which OpenROAD refuses in a script; the edit session now ends with ``exit`` where no pin is over its threshold.

Second attempt, with the groups by place, at 37 ps:

::

   eco_clock_leaf: func mode, worst register clock slew at TT 40.9 ps at g_port[0].u_port.req_llr[246]$_DFF_P_/CLK, 5 of 7798 pins over 37 ps
   eco_clock_leaf: clknet_leaf_15_req_clk (BUFx8_ASAP7_75t_L, 16 loads, 40.9 ps): 13 loads kept by clkbuf_leaf_15_req_clk, 3 to clock_leaf_eco1_0
   eco_clock_leaf: clknet_leaf_9_clk_regs (BUFx8_ASAP7_75t_L, 14 loads, 39.5 ps): 8 loads kept by clkbuf_leaf_9_clk_regs, 6 to clock_leaf_eco1_1
   eco_clock_leaf: 2 nets split, the wires of 6 nets taken out
   eco_clock_leaf: 0 routing violations after the route
   eco_clock_leaf: round 2, worst 36.06 ps at g_port[3].u_port.u_llr_queue.entry[468]$_DFFE_PP_/CLK, 0 of 7798 pins over 60 ps, 0 nets split
   eco_clock_leaf: func SS setup 22.6 ps, hold 2.5 ps
   eco_clock_leaf: shift SS setup 2505.0 ps, hold 23.4 ps
   eco_clock_leaf: func FF setup 297.9 ps, hold -1.2 ps
   eco_clock_leaf: shift FF setup 2730.8 ps, hold 9.1 ps
   eco_clock_leaf: 1 rounds of splits, result written

The local route of the six nets took about 75 minutes at six threads, with the machine shared, since the router's first pass covers the whole block.
The probe of the split nets on the routed and extracted wires, at TT:

.. list-table::
   :header-rows: 1

   * - net
     - before: loads, worst slew, arrivals
     - after: kept group
     - after: copy's group
   * - ``clknet_leaf_15_req_clk`` (driver input 17.7 ps)
     - 16 loads, 40.9 ps, 244.4 to 252.8 ps
     - 13 loads, 21.8 ps, 247.7 to 250.6 ps
     - ``req_llr[147]``, ``[169]``, ``[246]``: 16.4 ps, 249.7 to 250.1 ps
   * - ``clknet_leaf_9_clk_regs`` (driver input 94.8 ps)
     - 14 loads, 39.5 ps, 277.7 to 283.0 ps
     - 8 loads, 15.5 ps, 265.4 to 266.0 ps
     - 6 loads, 19.9 ps, 262.5 to 264.6 ps

Each of the five pins over 37 ps fell by 18.9 ps or more, to 19.5 ps at most.
On the first net the arrivals drew together; on the second, whose driver's input had 94.8 ps of slew, the lighter loads brought the 14 registers 12 to 20 ps earlier.
The hold miss at FF (-1.2 ps, ``g_port[2].u_port.u_llr_queue.entry[239]$_DFFE_PP_/SI``) is not the split's alone: the database before the split, which is the slice's route before its ECO repairs hold, read -1.9 ps at FF (``req_bank_q[0]$_DFF_P_/D``) in the same timing script.
How far the split moved the hold of paths through the registers of the second net was not measured endpoint by endpoint.
At the top, where run r34 held +2.3 ps of hold and +0.6 ps of setup, a shift of that size at a leaf would need the timing sessions' figures read before fill; the stage reports them but does not repair them.

The stage's own guard was run once on a bad input: on the trial's result with ``CLOCK_LEAF_FIRST=99`` (no split) and ``CLOCK_LEAF_MAX=30``, its check counted 574 of 7,798 pins over 30 ps in each mode and the stage stopped with an error, writing no database, as it must.
Its message then said "after 3 rounds" where no round had split; it now gives the count of pins and of rounds that split.

Top
---

On this slice the top's synthesis gave 53,053 cells (53,047 as sign-off counts them), as in runs r31 and r33.
Its tree balanced to 694.6 ps with 758 delay buffers (run r33: 690.8 ps and 733) and inserted 2,562 hold buffers (run r33: 2,835); hold at FF was +9.9 ps after the tree.
Its global route was running when this record was written, with the ECO, the patch, the hold swap and the closing stages still ahead; at this machine's pace (the slice's route took twice run r33's time) those stages take longer than the time that was left.

What this run leaves open
-------------------------

- The top's clock slew at TT (run r34: 60.8 ps at ``req_llr[102]``) is not mended: the repair has run on the slice only, and the top of this build had not reached its closing stages.
- This build's top is on the slice of runs r29 and r32, not on run r33's, so it is a new layout; run r34's figures do not carry over to it.
