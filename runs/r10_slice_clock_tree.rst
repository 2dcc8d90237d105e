Slice clock tree and global route
=================================

Run r10 took the slice with scan from placement through the clock tree and global route (commit dd6120d, four threads, both corners loaded).
Two earlier tries of the same stage stopped, and their causes are part of this record.

The first try read a setup slack of -25 ns after the tree.
The chains had been stitched after global placement, but the SDC held ``scan_en`` at 0, so placement left its net to 7,798 SE pins unbuffered.
The flow now leaves ``scan_en`` and ``test_mode`` free once the chains are stitched, and does not time their setup, because they are constant in functional operation and have 2 ns in shift.
Placement then met the period (WNS 0.0 ps, worst endpoint +7.0 ps, 53% utilization).

The second try stopped in hold repair with ``RSZ-0060`` (buffer limit) after 8,560 hold buffers.
A probe on the tree alone counted the hold misses at the fast corner by pin:

::

   hold violators by pin: wd_in 512 D 308 SI 1321 SE 44 addr_in 1 we_in 1

Every SRAM data pin missed hold by about 88 ps, because the SRAM clock pin hung at the end of a leaf 40 um away, with 132 ps of slew, 100 ps after the registers that write it.
Each SRAM now has a clock buffer of its own beside its pin, fed from the parent of that leaf.
The scan inputs (1,321) miss hold where neighbours in a chain sit on leaves 20 to 80 ps apart, and the input-register D pins (308) where their leaf is later than the mean arrival that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - setup WNS (SS)
     - 0.0 ps
     - 0.0 ps (-30.1 ps before repair)
   * - hold WNS (FF)
     - +9.2 ps
     - +4.7 ps
   * - hold buffers added
     - 10,636
     - 232
   * - cell area
     - 12,569 um2 (58%)
     - 12,588 um2 (58%)
   * - global-route overflow
     -
     - none (no congestion report written)

Hold buffers are a fifth of the slice's cells now, and they take the utilization from 53% to 58%.
Stitching the chains by clock leaf rather than by location alone, and clocking the input registers nearer the mean, would remove most of them; neither is done yet.
The register-to-register skew from the tree is about 87 ps at SS (310 to 397 ps of latency), over the 80 ps target, and clock gates sit 250 ps ahead of their registers, so every gate enable has that much less time.
