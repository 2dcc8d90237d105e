Slice rebuild for IR, port skew, port buffers and hold
=====================================================

Run r15 rebuilt the slice from the power grid to GDS with the scripts of commit f09139d (four threads, twelve in detailed routing), to remove four of the misses of run r10.
The floorplan, netlist and scan chains are those of run r10.

Causes and changes
------------------

IR drop.
The VDD drop of 0.717% sat at ``memory_clock_buffer_3``, which drew its current through 5 um of rail because the VDD M5 strap at x 108.43 was missing.
The memory grid's keep-out of 2.16 um at the west edge of the east banks (x 110.7) reached x 108.54, 12 nm inside that strap, and pdngen dropped it.
The keep-out is now 2.0 um at the banks' sides, and the strap is in the grid.

Port skew.
The port registers sat up to 71 ps after the mean arrival at SS, against 47 ps.
All 51 that were over hung on three leaves (``clknet_leaf_8`` to ``10_clk_regs``) below one branch buffer, which also drove the wires to the clock buffers of the two north banks, 44 fF in all:

::

   clkbuf_3_5_0_clk_regs/Y   fanout 7   cap 44.2 fF   slew 44.3 ps
   clkbuf_leaf_8_clk_regs/Y  fanout 20  cap 22.7 fF   delay 105.4 ps
   g_port[0].u_port.req_kind[0]$_DFF_P_/CLK   arrival 378.5 ps (mean 307.1 ps)

Each memory clock buffer is now fed through a buffer of its own (``memory_feed_buffer_N``, BUFx12) beside the branch driver, so the branch sees one input pin and the wire across the slice loads the new buffer.

Port buffers.
The flow had no ``buffer_ports``, and ``repair_design`` left nine inputs on logic.
Placement now buffers every data port (315 inputs, 283 outputs).

Hold.
The SRAM address pins lost 7 ps between global route (+4.7 ps) and sign-off (-2.5 ps), so hold is repaired to 10 ps at global route instead of 5.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run r10
     - run r15
   * - setup WNS, SS
     - +9.6 ps
     - +12.0 ps
   * - hold WNS, FF
     - -2.5 ps (10 endpoints)
     - +4.1 ps
   * - port skew, SS
     - 71.4 ps (51 of 594 over 47.2 ps)
     - 28.8 ps
   * - clock-pin slew, TT
     -
     - 57.0 ps (limit 60 ps)
   * - ports that meet logic
     - 9
     - 0
   * - IR drop, VDD, every M6 pin held
     - 0.717%
     - 0.462% (at ``hold7917``)
   * - IR drop, VDD, fed at the top's M7 straps (6 alignments run)
     - 0.736% to 0.828% (all 25 alignments)
     - 0.523% to 0.561%
   * - hold buffers (tree, global route)
     - 10,636, 232
     - 10,386, 226
   * - utilization after global route
     - 58%
     - 58%
   * - detailed route
     - 0 violations
     - 0 violations in 51 minutes

The memory clocks now arrive 65 to 105 ps after the register mean at SS (387 to 425 ps against 321 ps, placement parasitics after the tree), because of the added buffer stage.
Hold repair covers the SRAM inputs, and their setup and the read paths met after repair.

Sign-off
--------

``signoff run signoff/sbm_slice.toml -j 8 --record`` took 22 minutes and ended SIGNOFF FAIL with 23 groups passed.
Four of the failures were the pending rows of the fixed misses (IR drop, hold, port skew, port buffers), which sign-off asks to remove.
One miss was new:

::

   fail slew/func/SS: 2 pins over; worst place2992/A 0.3339 ns (at most 0.32), place2993/A 0.327 ns (at most 0.32)

Both pins are loads of net ``_27393_``, driven by an OA21x2 at (56.2, 133.1) to loads at (103.9, 127.4), (51.7, 56.7) and (103.1, 51.8), about 130 um of wire.
Global route's estimate had kept it within the limit.
Run r16 repairs slew and capacitance with a margin of 20% at global route and rebuilds from there.

The IR check at the 25 alignments to the M7 pitch was started on this slice and stopped after six positions (0.432 to 3.024 um), when run r16 replaced it.
The own checks (skew, utilization) were not run on this slice.

Run r16
-------

Run r16 started again from global route, with ``repair_design -slew_margin 20 -cap_margin 20`` (commit ab71c59).
The margin found 16 nets and put 31 buffers in them, and hold repair then added 227 buffers; setup stood at +5.2 ps and hold at +10.0 ps after repair, at 58% utilization.
The detailed route took 50 minutes and ended with no violation.

The whole sign-off passed (``runs/signoff_slice.rst``): setup +6.1 ps at SS, hold +5.1 ps at FF, worst data slew 0.313 ns against 0.32 ns, port skew 29.0 ps, VDD drop 0.462%.
The own checks gave a clock skew of 59.3 ps at SS and 48.3 ps at FF (target 80 ps), against 101.8 and 83.4 ps in run r10, because the late leaves were those behind the loaded branch.
The slice's utilization stays at 57.8%, with 10,613 hold buffers.

``make slice-ir-positions`` on the run r16 slice passed at all 25 alignments to the M7 pitch, VDD at 0.479% to 0.562% and VSS at 0.466% to 0.547% (floorplan document, IR drop at each slice position).
Its first pass read seven stale reports: the folders of those positions held reports copied from the run r10 slice, sign-off refused to write there, and the summary took the old reports.
The target now clears each folder before its run, and the seven positions were run again.
