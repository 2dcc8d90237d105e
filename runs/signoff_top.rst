Top sign-off
============

The routed top of run r13 (``build/sbm_top/final.odb`` and ``final.gds``, scripts of commit 66bfce8, with the slice of run r10) went through a whole ``signoff run signoff/sbm_top.toml -j 12 --record``.
It took 71 minutes, and the rule deck, on 345 of the die's 1,722 windows, finished last.
The verdict is SIGNOFF FAIL: 18 groups passed, and gatesim, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical and levels failed.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
           note: cells inside sbm_slice are not counted
   PASS  design       14 of 14 items passed, 96 s
   PASS  placement    4 of 4 items passed, 115 s
   PASS  bench        15 of 15 items passed, 127 s
   FAIL  structure    4 of 6 items passed, 151 s
           fail constant_output: 9 constant outputs not listed under [[allow]] what = "constant_output": apb_prdata[18], apb_prdata[19], apb_prdata[20], apb_prdata[21], apb_prdata[23] and 4 more
           fail unread_input: 52 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[17], apb_pwdata[18], apb_pwdata[19] and 47 more
   PASS  grid         7 of 7 items passed, 196 s
   FAIL  crossings    7 of 9 items passed, 201 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[10] (asynchronous) to u_slice3.scan_in[1] (clk). Mend the design, or list them (drafts in /var/cache/sbm-build/signoff/sbm_top/crossings/unlisted.toml)
           fail other/rst_n: rst_n, presetn, apb_req$*, apb_ack$*, apb_req_addr* and 4 more: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from name
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 250 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 6 more
   PASS  coverage     3 of 3 items passed, 280 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 421 s
   FAIL  electrical   6 of 13 items passed, 422 s
           fail slew/func/SS: 345 pins over; worst req_row[17]$_DFF_P_/D 0.6863 ns (at most 0.32), place11722/A 0.6558 ns (at most 0.32)
           fail slew/func/TT: 40 pins over; worst req_row[17]$_DFF_P_/D 0.6459 ns (at most 0.32), place11722/A 0.6392 ns (at most 0.32)
           fail slew/func/FF: 27 pins over; worst place11722/A 0.6309 ns (at most 0.32), req_row[17]$_DFF_P_/D 0.6243 ns (at most 0.32)
           fail slew/shift/SS: 345 pins over; worst req_row[17]$_DFF_P_/D 0.6863 ns (at most 0.32), place11722/A 0.6558 ns (at most 0.32)
           fail slew/shift/TT: 40 pins over; worst req_row[17]$_DFF_P_/D 0.6459 ns (at most 0.32), place11722/A 0.6392 ns (at most 0.32)
           fail slew/shift/FF: 27 pins over; worst place11722/A 0.6309 ns (at most 0.32), req_row[17]$_DFF_P_/D 0.6243 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dm_tvalid
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        29 of 36 items passed, 426 s
           fail setup/func/SS: -0.064383 ns (at least 0), translate_word[4]$_DFFE_PP_/QN to req_row[16]$_DFF_P_/D; 226 of 21543 endpoints miss, by 3.014 ns in all
           fail hold/func/SS: -0.01683 ns (at least 0), u_control.u_finder.first_limit[0]$_DFF_P_/QN to translate_word[0]$_DFFE_PP_/SI; 7 of 21545 endpoints miss, by 0.03791 ns in all
           fail hold/func/TT: -0.019124 ns (at least 0), u_control.u_finder.first_limit[0]$_DFF_P_/QN to translate_word[0]$_DFFE_PP_/SI; 48 of 21545 endpoints miss, by 0.1152 ns in all
           fail hold/func/FF: -0.018219 ns (at least 0), u_control.u_finder.first_limit[0]$_DFF_P_/QN to translate_word[0]$_DFFE_PP_/SI; 444 of 21545 endpoints miss, by 3.457 ns in all
           fail hold/shift/SS: -0.01683 ns (at least 0), u_control.u_finder.first_limit[0]$_DFF_P_/QN to translate_word[0]$_DFFE_PP_/SI; 7 of 21545 endpoints miss, by 0.03791 ns in all
           fail hold/shift/TT: -0.019124 ns (at least 0), u_control.u_finder.first_limit[0]$_DFF_P_/QN to translate_word[0]$_DFFE_PP_/SI; 48 of 21545 endpoints miss, by 0.1152 ns in all
           fail hold/shift/FF: -0.018219 ns (at least 0), u_control.u_finder.first_limit[0]$_DFF_P_/QN to translate_word[0]$_DFFE_PP_/SI; 444 of 21545 endpoints miss, by 3.457 ns in all
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: sbm_slice
           note: the worst paths are in /var/cache/sbm-build/signoff/sbm_top/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 426 s
           note: one set of RC rules serves the slow and the fast corner
   FAIL  gatesim      0 of 22 items passed, 492 s
   PASS  power        4 of 4 items passed, 994 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each sbm_slice counts with the 54.18 mW of its own run
           note: the power of fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 1271 s
           note: survivor 0 (all): rtl/sbm_move_table.sv:92: u_slice0.g_port[3].u_port.u_move_table.dst[34] stuck at 0 in 'dst[i] == lookup_row[k]', in the logic of u_slice0.g_port[3].u_port.u_move_table.g_lookup[0].dst_hit (Yosys's $eq, pin A
           note: survivor 27 (all): rtl/sbm_top.sv:203: u_control.scan_en inverted in 'scan_en | test_mode', in the logic of u_gather.g_slice[0].g_slot[0].u_gate.test_enable
           note: survivor 93 (control): rtl/sbm_slice.sv:262: u_slice3.u_result_gate.enable stuck at 1
           note: survivor 94 (control): rtl/sbm_planner.sv:180: u_control.u_planner.scan_next[7] inverted (Yosys's $dff, pin Q, bit 7 of 8)
           note: survivor 98 (control): rtl/sbm_combine.sv:80: u_slice0.g_port[0].u_port.u_llr_queue.cg_open stuck at 1 in 'read_valid | cg_open', in the logic of u_slice0.u_combine.u_sum_gate.enable
           note: survivor 99 (control): rtl/sbm_planner.sv:434: the value after 'written[b] <= '0;' stuck at 1, in the logic of u_control.u_planner.written
           note: survivor 105 (control): rtl/sbm_planner.sv:256: 'written_seen & (written_row == owner_row)' stuck at 0 in '(written_seen & (written_row == owner_row)) | (freed_seen & (freed_row == owner_row))', in the logic of u_control.u_pla
   FAIL  ir           1 of 2 items passed, 1417 s
           fail drop/VDD: 1.9416 % (at most 1.7), 13.6 mV at u_control.u_tables.u_owner_table.u_macro (198.418, 304.128)
           note: static, with ideal supplies: VDD at the 234 points of power.sources; VSS at the 222 points of power.sources
   PASS  exceptions   3 of 3 items passed, 1468 s
   PASS  constrained  19 of 19 items passed, 1469 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   FAIL  clocks       14 of 16 items passed, 1469 s
           fail slew/func/TT: 122.89 ps (at most 60), req_valid[2]$_SDFF_PP0_/CLK; 1 of 10044 pins over
           fail slew/shift/TT: 122.89 ps (at most 60), req_valid[2]$_SDFF_PP0_/CLK; 1 of 10044 pins over
   PASS  sdc          21 of 21 items passed, 1471 s
   FAIL  lvs          6 of 7 items passed, 1708 s
           fail shorts: 56 shorts: VDD to VSS to _02231_ to _02236_, dec_tdata[80] to net11331, net27791 to res_llr[56], net11888 to res_llr[67], req_llr[207] to res_llr[134] and 51 more
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: sbm_slice
   FAIL  routing      4 of 38 items passed, 2078 s
           fail rules/Cut_Short/V2: 14 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: _02282_ and net14569 at 131.193 173.385 um, _02434_ and net13809 at 131.229 175.995 um, clknet_leaf_5_u_distribute.g_slice[0].slice_clk and 
           fail rules/Cut_Short/V3: 6 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: net11882 and net27843 at 130.365 172.572 um, net14220 and net21874 at 133.677 177.564 um, net27764 and net27773 at 131.913 174.156 um and 3 m
           fail rules/Cut_Short/V4: 2 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: dec_tdata[80] and net11331 at 202.476 207.852 um, net13160 and net27756 at 134.700 176.652 um
           fail rules/Cut_Short/V5: 1 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: net13869 and net27744 at 132.588 175.824 um
           fail rules/Cut_Short/V6: 2 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: net10887 and req_llr[243] at 131.344 175.184 um, net10959 and net14114 at 133.200 180.048 um
           fail rules/Lef58CutSpacingTable/V3: 56 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: VSS and net11725 at 130.488 174.942 um, _02454_ and res_llr[159] at 130.923 171.684 um, _02465_ and net27862 at 130.923 173.772 u
           fail rules/Lef58CutSpacingTable/V4: 32 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: dec_tdata[5] and obstruction: and obstruction: and obstruction: and obstruction: and obstruction: and obstruction: and obstructio
           fail rules/Lef58CutSpacingTable/V5: 4 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: _02475_ and net27830 at 131.028 172.752 um, net11753 and net27853 at 133.908 178.064 um, net12076 and res_llr[34] at 133.980 176.9
           fail rules/Lef58CutSpacingTable/V6: 9 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: net10896 and net11115 at 133.296 177.040 um, net12076 and net27853 at 134.032 176.880 um, net14114 and net27752 at 133.072 180.784
           fail rules/Lef58EolKeepOut/M2: 93 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: _02251_ and _02434_ at 131.823 176.760 um, _02251_ and _02434_ at 131.823 176.769 um, _02251_ and _02434_ at 131.823 176.778 um and 90
           fail rules/Lef58EolKeepOut/M3: 171 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: _02231_ and net13547 at 133.128 178.029 um, _02231_ and net13547 at 133.137 178.029 um, _02231_ and net13547 at 133.146 178.029 um an
           fail rules/Lef58EolKeepOut/M4: 242 in /var/cache/sbm-build/signoff/sbm_top/routing/violations.txt: VSS and net11725 at 130.490 174.942 um, _02290_ and net10851 at 133.620 176.832 um, _02290_ and net10851 at 133.620 176.844 um and 23
   PASS  rtl          6 of 6 items passed, 2091 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 6 more
   FAIL  drc          3 of 15 items passed, 4281 s
           fail rule/M4.AUX.3: 8 of 'M4 may not bend' at (130.58, 173.06) in sbm_top, (130.68, 173.06) in sbm_top, (130.58, 174.70) in sbm_top and 5 more; stock blocks have none
           fail rule/M4.S.1: 10 of 'Min. vertical spacing between M4 : 24nm' at (130.44, 171.74) in sbm_top, (130.44, 171.73) in sbm_top, (130.63, 172.56) in sbm_top and 7 more; stock blocks have none
           fail rule/M4.S.2: 72 of 'Min. horizontal spacing between M4 : 40nm' at (131.84, 177.04) in sbm_top, (131.86, 177.04) in sbm_top, (131.06, 176.94) in sbm_top and 69 more; stock blocks have none
           fail rule/M5.S.2: 24 of 'Min. vertical spacing between M5 : 40nm' at (132.59, 175.28) in sbm_top, (132.59, 175.28) in sbm_top, (133.50, 176.58) in sbm_top and 21 more; stock blocks have none
           fail rule/M6.AUX.3: 3 of 'M6 may not bend' at (0.40, 357.98) in sbm_top, (0.52, 362.71) in sbm_top, (0.56, 363.09) in sbm_top; stock blocks have none
           fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (0.23, 373.82) in sbm_top, (0.23, 373.80) in sbm_top; stock blocks have none
           fail rule/M6.S.2: 10 of 'Min. horizontal spacing between M6 : 40nm' at (134.00, 176.85) in sbm_top, (134.00, 176.85) in sbm_top, (134.00, 176.21) in sbm_top and 7 more; stock blocks have none
           fail rule/M7.AUX.3: 10 of 'M7 may not bend' at (131.87, 0.14) in sbm_top, (131.97, 0.14) in sbm_top, (132.00, 0.14) in sbm_top and 7 more; stock blocks have none
           fail rule/M7.S.2: 6 of 'Min. vertical spacing between M7 : 40nm' at (134.03, 176.88) in sbm_top, (134.03, 176.88) in sbm_top, (133.07, 180.79) in sbm_top and 3 more; stock blocks have none
           fail rule/V4.S.1-2-3: 17 of 'Min. spacing between V4 : 33nm' at (133.52, 177.04) in sbm_top, (133.48, 177.37) in sbm_top, (133.40, 176.68) in sbm_top and 14 more; stock blocks have none
           fail rule/V5.S.1-2-3: 4 of 'Min. spacing between V5 : 33nm' at (130.26, 171.73) in sbm_top, (131.03, 172.75) in sbm_top, (133.98, 176.94) in sbm_top and 1 more; stock blocks have none
           fail rule/V6.S.1-2-3: 9 of 'Min. spacing between V6 : 45nm' at (130.03, 172.30) in sbm_top, (130.06, 172.27) in sbm_top, (134.00, 176.85) in sbm_top and 6 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect 
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 345 of the die's 1722 windows; --seed draws others
           note: 298844 markers lie in 18 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail sbm_slice: build/signoff/sbm_slice/report.json says FAIL, but changed since: rtl/sbm_shift_queue.sv, rtl/sbm_move_table.sv, rtl/sbm_ingress.sv, rtl/sbm_regs.sv, rtl/sbm_top.sv
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_llr_per_cycle=32 bench_cycles_per_move=2.78 bench_combine_latency=10 synth_cells=52373 die_area_um2=1.6878e+05 core_area_um2=1.6789e+05 cell_area_um2=8861 wire_length_um=7.3186e+05 power_mw=268.53 period_ns=0.943 setup_slack_
   SIGNOFF FAIL sbm_top (not signed off): 18 passed; failed: gatesim, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The gate-level runs failed (22 of 22) because two slice assertions judged random start states before a reset had acted; they now wait for four cycles of reset, and ``--only bench,gatesim`` then passed all 22 runs.
The crossings failed on the scan inputs into the slices, which had no entry, and on a shift-mode entry that matched nothing; with an entry for the scan inputs and without the shift entry, ``--only crossings`` passed 9 of 9.
``levels`` failed because the slice's own sign-off (run r10) predates the RTL changes after it, and the slice has not been signed off.
The rest stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - group
     - miss
     - cause
   * - slack
     - setup -64.4 ps at SS (226 endpoints), hold -18.2 ps at FF (444 endpoints)
     - the top's registers at 700 to 800 ps of latency and the routing left unfinished
   * - routing, lvs, drc
     - 1,470 router violations, 56 shorts, spacing and bend markers
     - nearly all at the junction of the spine and the first channel (x 130 to 134, y 171 to 181)
   * - ir
     - 1.94% of VDD against the top's 1.7%, at the owner table
     - not studied yet
   * - electrical
     - 345 pins over the slew limit at SS, ``dm_tvalid`` without a buffer
     - not studied yet
   * - clocks
     - clock slew 122.9 ps against 60 ps at TT on one pin
     - not studied yet
   * - structure
     - 9 constant outputs and 52 unread inputs not listed
     - listed since under ``[[allow]]`` with the interface specification's reasons (reserved read-data bits, byte-address bits 1:0, write-data bits above 16, ignored ``hc_cmd_data`` bits); ``signoff run signoff/sbm_top.toml --only structure`` on the same netlist then passed 7 of 7 items

``--record`` wrote the top's 16 figures to ``runs/signoff.csv``.

Own checks
----------

``make own-checks`` on the same databases and on the parasitics of both sign-off runs (14 minutes):

::

   FAIL clock skew, sbm_slice, SS: 101.8 ps over 7798 registers (limit 80 ps), earliest g_port[3].u_port.u_llr_queue.entry[892]$_DFFE_PP_/CLK, latest g_port[0].u_port.req_kind[0]$_DFF_P_/CLK
   FAIL clock skew, hierarchy, SS: 167.6 ps over 41180 registers (limit 100 ps), earliest u_slice1/g_port[3].u_port.u_llr_queue.entry[892]$_DFFE_PP_/CLK, latest u_control.u_drain.g_slot[0].left[1][9]$_DFFE_PP_/CLK
   FAIL clock skew, sbm_slice, FF: 83.4 ps over 7798 registers (limit 80 ps), earliest g_port[3].u_port.u_llr_queue.entry[914]$_DFFE_PP_/CLK, latest g_port[0].u_port.req_kind[0]$_DFF_P_/CLK
   FAIL clock skew, hierarchy, FF: 107.1 ps over 41180 registers (limit 100 ps), earliest u_slice1/g_port[3].u_port.u_llr_queue.entry[914]$_DFFE_PP_/CLK, latest u_gather.order[1][16]$_DFFE_PP_/CLK
   FAIL setup, func, SS: WNS -115.5 ps, TNS -1067.3 ps, worst across the slice boundary -115.5 ps from maint_dst[7]$_DFF_P_/QN to u_slice2/g_port[0].u_port.maint_dst[7]$_DFF_P_/D
   FAIL hold, func, SS: WNS -15.2 ps, TNS -36.5 ps, worst across the slice boundary -3.3 ps from u_slice2/res_llr[173]$_DFF_P_/QN to u_gather.g_slice[2].g_slot[0].llr_q[173]$_DFFE_PN_/D
   ok setup, func, FF: WNS 95.0 ps, TNS 0.0 ps, worst across the slice boundary 95.0 ps from u_slice3/req_valid_q$_SDFF_PP0_/QN to scan_out[9]
   FAIL hold, func, FF: WNS -16.4 ps, TNS -4619.1 ps, worst across the slice boundary -10.0 ps from u_slice2/res_llr[173]$_DFF_P_/QN to u_gather.g_slice[2].g_slot[0].llr_q[173]$_DFFE_PN_/D
   ok setup, shift, SS: WNS 215.9 ps, TNS 0.0 ps, worst across the slice boundary 2367.4 ps from scan_in[8] to u_slice2/g_port[1].u_port.u_llr_queue.entry[401]$_DFFE_PP_/SI
   FAIL hold, shift, SS: WNS -15.2 ps, TNS -36.5 ps, worst across the slice boundary -3.3 ps from u_slice2/res_llr[173]$_DFF_P_/QN to u_gather.g_slice[2].g_slot[0].llr_q[173]$_DFFE_PN_/D
   ok setup, shift, FF: WNS 562.7 ps, TNS 0.0 ps, worst across the slice boundary 2531.8 ps from scan_in[7] to u_slice2/g_port[0].u_port.u_move_table.dst[54]$_DFFE_PP_/SI
   FAIL hold, shift, FF: WNS -16.4 ps, TNS -4619.1 ps, worst across the slice boundary -10.0 ps from u_slice2/res_llr[173]$_DFF_P_/QN to u_gather.g_slice[2].g_slot[0].llr_q[173]$_DFFE_PN_/D
   ok SLVT share, sbm_slice: 0.0% of 51221 cells (limit 25%, SLVT 0.0%, LVT 21.5%, RVT 78.5%)
   ok SLVT share, sbm_top: 0.0% of 68110 cells (limit 25%, SLVT 0.0%, LVT 20.6%, RVT 79.4%)
   ok SLVT share, whole design (4 x sbm_slice and sbm_top): 0.0% of 272994 cells (limit 25%, SLVT 0.0%, LVT 21.2%, RVT 78.8%)
   FAIL utilization, sbm_slice: 57.8% (plan 53% within 2 points, 12588 of 21781 um2)
   info outline, sbm_top: 126511 um2 (plan 98784 um2)
   info utilization, sbm_top, L outline: 77.8% (cells, taps, SRAMs and slices, plan 72.4% for the slices alone)
   info utilization, sbm_top, outside the slices: 27.8% (10802 um2 of cells, taps and SRAMs in 38838 um2)

Flat timing misses setup by 115.5 ps at SS on a maintenance path into ``u_slice2``, which the top alone, timed by the slice's views, does not show; why the two differ there has not been studied yet.
Hold misses by up to 16.4 ps, and across the slice boundary by 10.0 ps on a result bit into the gather.
Skew over every register of the hierarchy is 167.6 ps at SS, from a register in ``u_slice1`` to one in the top's drain tracker.

``make scan-shift`` passed on the final netlists: the slice's 7,798 flops on 2 chains, the cut copy failing as it must, and the top's 41,236 flops on 11 chains with the slices as chains of the traced lengths.
``make four-state`` passed: no control output of the final top is unknown 64 cycles after reset, and the run without reset fails as it must.
