First synthesis
===============

Both levels were synthesized with ``make synth-slice`` and ``make synth-top`` (Yosys, LVT and RVT at SS, ABC target 600 ps).
The figures below are from ``build/LEVEL/synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - ASAP7 cells
     - flops
     - clock gates
     - LVT share
   * - ``sbm_slice``
     - first slice RTL
     - 32,470
     - 11,054
     - 56
     - 45.8%
   * - ``sbm_slice``
     - hold multiplexers on gated registers
     - 53,229
     - 11,054
     - 56
     - 30.8%
   * - ``sbm_slice``
     - queue heads from flops (committed)
     - 52,758
     - 10,826
     - 55
     - 31.1%
   * - ``sbm_top``
     - committed
     - 49,746
     - 9,576
     - 38
     - 28.0%

The first slice RTL let ``CTRL.CG_OPEN`` load every gated register on every cycle, so forcing the gates open for the power virus would have lost stored state.
Each gated storage register then got a hold multiplexer, which in ASAP7 (no enable flop) is two cells a bit, and the slice grew by about 21,000 cells.
The top's largest unit is the reorder window of the gather, 4,432 flops for 16 slots of 256 bits.

The planned figures are 24,000 cells a slice and 17,000 at the top, about 113,000 in all.
At ``QUEUE_DEPTH`` 4 the levels give about 261,000.
Run r02 shows why the depth cannot come down, so this miss stays open.
