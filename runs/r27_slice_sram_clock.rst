Slice with the SRAM clocks taken higher up the register tree
=============================================================

Run r27 rebuilds the slice from its clock tree on the placement of run r16 (the same as run r18's), with the scripts of commit bcd3f61, to GDS and its views, and its sign-off.
Its only change against run r18 is where each SRAM takes its clock (``flow/scripts/cts.tcl``).
It is the third attempt at the slice's utilization, after stitching the scan chains by clock leaf (run r18) and freeing the HB delay cells for hold repair (judged at the tree, not taken).

Cause
-----

Run r18's routed slice stands at 56.1% against the plan's 53% within 2 points, with 5,585 hold cells.
Traced forward from each of the 5,539 hold buffers that the tree stage inserted, 4,529 (82%) feed the write-data inputs ``wd_in`` of the SRAMs, 806 feed register D pins, 201 only SI pins and 3 SE pins.
The cells that run r18's record counted as further up in functional cones (in front of AOI22, inverter, OAI21 and AO21 gates) are mostly these, in front of the write-data multiplexers.

Each SRAM had a clock buffer of its own next to its clock pin, fed from the branch that drives the leaf buffer of its nearest register.
The feed buffer, the memory buffer and the wire across the slice put the SRAM's edge after the registers that launch its write data (the slot words and the move table's words):

.. list-table:: Clock arrival at the tree stage, placement parasitics (ps)
   :header-rows: 1

   * - pins
     - FF
     - SS
   * - SRAM clock pins
     - 210 to 238
     - 365 to 401
   * - registers
     - 161 to 211
     - 288 to 353
   * - write-data launching registers
     - 164 to 177
     -

On the ``wd_in`` paths the capture edge came 49 to 86 ps after the launch at FF, and the SRAM model's hold time of 50 ps comes on top.
The worst path: launch 165.9 ps, capture 249.0 ps, data 68.9 ps, hold 50 ps, uncertainty 8 ps, slack -72.2 ps.
Of the 1,160 endpoints below the 10 ps margin, which lacked 37,030 ps in all, the 512 ``wd_in`` pins lacked 26,382 ps (71%), the ``req_llr`` input ports into registers 7,609 ps and the scan inputs about 2,200 ps.
Delaying the launching registers instead would have pushed the register skew past the 80 ps limit.

Fix
---

The memory's feed buffer now hangs two levels of the register tree above the leaf buffer of the nearest register, on ``clknet_0_clk_regs``.
The SRAMs stay on the ungated clock.
One level up and three levels up were also tried from the same placement:

.. list-table:: Tree stage from the run r16 placement
   :header-rows: 1

   * - feed of the SRAM clock
     - hold buffers
     - utilization at the tree
   * - the leaf's branch (run r18)
     - 5,539
     - 56.1%
   * - one level up
     - 4,154
     - 55.6%
   * - two levels up (taken)
     - 1,717
     - 54.8%
   * - three levels up
     - 1,281
     - 54.7%, with 202 cells resized for setup and ``wd_in`` setup down to 7.5 ps

Two levels up is taken, since three gains 0.1 points for much less setup room.

Results
-------

The stock tree stage was run again from the same placement first, and its buffers and reports equal run r18's.

.. list-table::
   :header-rows: 1

   * - figure
     - run r18
     - run r27
   * - hold buffers at the tree
     - 5,539
     - 1,717
   * - of them in front of ``wd_in``, D, SI, SE
     - 4,529, 806, 201, 3
     - 576, 814, 324, 3
   * - utilization at the tree (``utilization.tcl``)
     - 56.1%
     - 54.8%
   * - setup WNS at the tree, SS (estimate)
     - +10.18 ps
     - +9.85 ps
   * - hold WNS at the tree, FF (estimate)
     - +9.68 ps
     - +9.82 ps
   * - register skew at the tree, SS and FF (estimate)
     - 65.5 and 50.8 ps
     - 70.1 and 54.4 ps
   * - SRAM clock pins, SS and FF
     - 365 to 401 and 210 to 238 ps
     - 280 to 321 and 159 to 192 ps
   * - hold buffers at global route
     - 46
     - 105
   * - setup WNS at global route, SS (estimate)
     - +5.72 ps
     - +5.36 ps
   * - hold WNS at global route, FF (estimate)
     - +10.02 ps
     - +9.27 ps
   * - utilization at global route
     - 
     - 54.9% (11,952 of 21,781 um2)

::

   run r18:  [INFO RSZ-0032] Inserted 5539 hold buffers.
             Design area 12214 um^2 56% utilization.
   run r27:  [INFO RSZ-0032] Inserted 1717 hold buffers.
             Design area 11937 um^2 55% utilization.

The earlier edge costs the SRAMs' address and control inputs their setup room.
Before setup repair they stood at -36.6 to -90.7 ps at SS, against +4.1 to +49.9 ps in run r18, and repair brings them to its 10 ps margin (worst ``ce_in`` of ``g_port[1]`` at +9.85 ps at the tree, against 45 ps in run r18).
Most of the remaining hold buffers serve the ``req_llr`` input paths, whose minimum input delay of 0 counts from the mean clock arrival, so the tree cannot help them.

Not checked at the tree
-----------------------

The tree stage times the functional mode only, at SS for setup and FF for hold.
Shift mode, setup at FF and the clock slew limit were not looked at before the route.

The first detailed route was killed by the kernel for lack of memory after about an hour, beside the top's ECO route and a top sign-off.
``make`` ran it again from the saved global route, alone on ten threads but for documentation, and went on to fill, GDS and the views:

::

   [INFO DRT-0199]   Number of violations = 12627.   pass 1
   [INFO DRT-0199]   Number of violations = 1312.
   [INFO DRT-0199]   Number of violations = 683.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.       pass 6
   [INFO DRT-0267] cpu time = 08:28:08, elapsed time = 00:56:28, memory = 15223.55 (MB), peak = 18772.45 (MB)
   ok utilization, sbm_slice: 54.9% (plan 53% within 2 points, 11952 of 21781 um2)

Sign-off
--------

``signoff run signoff/sbm_slice.toml -j 12 --record`` in a checkout of commit bcd3f61 ends SIGNOFF FAIL with 27 groups passed and one failed:

::

   FAIL  clocks       8 of 10 items passed, 575 s
           fail slew/func/TT: 63.898 ps (at most 60), g_port[0].u_port.req_kind[0]$_DFF_P_/CLK; 3 of 7798 pins over
           fail slew/shift/TT: 63.898 ps (at most 60), g_port[0].u_port.req_kind[0]$_DFF_P_/CLK; 3 of 7798 pins over
   PASS  slack        36 of 36 items passed, 174 s
   PASS  electrical   13 of 13 items passed, 169 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  drc          3 of 3 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 896 s
   SIGNOFF FAIL sbm_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6268.9 wire_length_um=3.6875e+05 power_mw=54.165 period_ns=0.943 setup_slack_ns=0.015163 hold_slack_ns=0.00562 ...

.. list-table::
   :header-rows: 1

   * - figure
     - run r18
     - run r27
   * - utilization, routed (``utilization.tcl``)
     - 56.1%
     - 54.9%, met
   * - cell area
     - 6,541.2 um2
     - 6,268.9 um2
   * - setup, func SS (sign-off)
     - +12.2 ps
     - +15.2 ps
   * - hold, FF (sign-off)
     - +6.7 ps
     - +5.6 ps
   * - port-register skew, SS (sign-off)
     - 33.3 ps
     - 42.5 ps (at most 47.15 ps)
   * - clock slew at TT (sign-off)
     - 58.5 ps
     - 63.9 ps at three register clock pins, over the 60 ps limit
   * - IR drop, VDD and VSS
     - 0.462% (VDD)
     - 0.461% and 0.447%
   * - clock insertion in the slow view
     - 240.1 to 342.2 ps
     - 232.1 to 325.6 ps
   * - detailed-route passes to no violation
     - 5
     - 6

The utilization target is met, but the clock slew limit is not: the worst pin, the clock pin of ``g_port[0].u_port.req_kind[0]``, is also the latest port register (352.8 ps at SS against a mean of 310.3 ps).
Timed at TT on the extracted wires in a session of its own, that pin's clock comes through ``clkbuf_leaf_8_clk_regs``, a BUFx8 with 20 sinks and 25.3 fF, with 35.3 ps of slew at its output and 59.9 ps at the pin after 15.3 ps of wire, while every branch above it, ``clknet_0_clk_regs`` with the memories' feed buffers included, stays under 20 ps:

::

     6   11.6   14.9   19.0 1070.1 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     4   14.0   17.4   26.1 1096.2 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     5   26.0   19.9   24.8 1121.1 ^ clkbuf_3_5_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    20   25.3   35.3   55.9 1176.9 ^ clkbuf_leaf_8_clk_regs/Y (BUFx8_ASAP7_75t_L)
                59.9   15.3 1192.2 ^ g_port[0].u_port.req_kind[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

So the miss lies in a leaf net's wire, not in the branch that the memories' feeds load; the other two pins over the limit were not traced.
The port-register skew and the clock insertion feed the top's budgets, so the top has to be built again on this slice once its clocks pass.
The shift mode and setup at FF were judged only by sign-off, which passes them.
