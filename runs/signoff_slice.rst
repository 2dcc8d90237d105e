Slice sign-off
==============

The routed slice of run r10 (commit 4fe9c35, ``build/sbm_slice/final.odb`` and ``final.gds``) went through a whole ``signoff run signoff/sbm_slice.toml -j 4``.
It took 35 minutes.
The verdict is SIGNOFF FAIL: 23 groups passed, and ir, slack, clocks, electrical and record failed.
Every failed item stands in ``signoff/pending``.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  crossings    2 of 2 items passed, 83 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 90 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  lvs          7 of 7 items passed, 188 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       7 of 7 items passed, 340 s
   PASS  parasitics   3 of 3 items passed, 767 s
   FAIL  electrical   12 of 13 items passed, 767 s
           fail port_buffers: 9 ports meet logic with no buffer or pad between: req_kind[1], req_row[1], req_row[2], req_row[3], req_row[4] and 4 more
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        34 of 36 items passed, 768 s
           fail hold/func/FF: -0.002501 ns (at least 0), g_port[1].u_port.head_src[1]$_DFFE_PP_/QN to g_port[1].u_port.u_sram.u_macro/addr_in[1]; 10 of 16179 endpoints miss, by 0.006735 ns in all
           fail hold/shift/FF: -0.002501 ns (at least 0), g_port[1].u_port.head_src[1]$_DFFE_PP_/QN to g_port[1].u_port.u_sram.u_macro/addr_in[1]; 10 of 16179 endpoints miss, by 0.006735 ns in all
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/sbm_slice/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 768 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 816 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        14 of 14 items passed, 818 s
           note: tested through a level above, as sbm_tb.dut.u_slice0, sbm_tb.dut.u_slice1, sbm_tb.dut.u_slice2, sbm_tb.dut.u_slice3
   PASS  power        3 of 3 items passed, 871 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir           1 of 2 items passed, 1018 s
           fail drop/VDD: 0.717 % (at most 0.7), 5.02 mV at memory_clock_buffer_3 (108.108, 170.37)
           note: static, with ideal supplies: VDD over its 96 pin shapes on M6; VSS over its 96 pin shapes on M6
   PASS  rtl          6 of 6 items passed, 1047 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  coverage     3 of 3 items passed, 1103 s
   PASS  exceptions   3 of 3 items passed, 1177 s
   FAIL  clocks       7 of 10 items passed, 1178 s
           fail port_skew/func/SS/clk: 0.071436 ns (at most 0.04715), g_port[0].u_port.req_kind[0]$_DFF_P_/CLK at 0.3785, mean 0.3071; 51 of 594 port registers over
           fail port_skew/func/TT/clk: 0.067169 ns (at most 0.04715), g_port[0].u_port.req_kind[0]$_DFF_P_/CLK at 0.2907, mean 0.2236; 51 of 594 port registers over
           fail port_skew/func/FF/clk: 0.064106 ns (at most 0.04715), g_port[0].u_port.req_kind[0]$_DFF_P_/CLK at 0.241, mean 0.1769; 51 of 594 port registers over
   PASS  constrained  19 of 19 items passed, 1178 s
   PASS  sdc          20 of 20 items passed, 1178 s
   PASS  gatesim      22 of 22 items passed, 1725 s
   PASS  drc          3 of 3 items passed, 1922 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 47 of the die's 234 windows; --seed draws others
           note: 15856 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sbm_slice: run once with --record, and commit it
   figures: bench_llr_per_cycle=32 bench_cycles_per_move=2.78 bench_combine_latency=10 synth_cells=39855 die_area_um2=21918 core_area_um2=21781 cell_area_um2=6905.6 wire_length_um=3.5054e+05 power_mw=54.182 period_ns=0.9
   SIGNOFF FAIL sbm_slice (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   rc=1

The setup slack at SS is +9.6 ps in func, so the slice meets its period with the 40% boundary budget.
Hold misses by 2.5 ps at FF on ten SRAM pins. In the worst path the SRAM clock arrives 100 ps after the launching register's, because its memory clock buffer drives 25 fF and takes 102 ps at FF.
The port registers spread 71 ps around their mean, against 47 ps, because the tree builder puts the input and output registers on leaves of several depths.
The IR drop of VDD is 0.717% against the slice's 0.7% share, worst at a memory clock buffer next to the pin edge. The cause there has not been studied yet.
Nine input ports drive logic without a buffer.
``record`` failed only because no run had been recorded. A second whole run with ``--record`` wrote ``runs/signoff.csv`` (15 figures, equal to the first run's) and ended SIGNOFF FAIL only on the pending row for ``record``, which is now removed, so with the present pending list the slice's verdict is SIGNOFF OPEN.

The project's own checks on the same database (``make own-checks``, the slice parts) gave a clock skew of 101.8 ps at SS and 83.4 ps at FF (target 80 ps), an SLVT share of 0.0% of 51,221 cells, and a utilization of 57.8% against 53% within 2 points.
The scan shift simulation passed on ``build/sbm_slice/final.v`` (7,798 flops in two chains), and its copy with a cut chain failed as it must.
The hierarchy parts of the own checks, flat timing and the four-state check need the routed top and did not run on this database.
