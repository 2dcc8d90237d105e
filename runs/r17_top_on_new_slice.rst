Top on the run r16 slice
========================

Run r17 rebuilds the top from its floorplan on the slice of run r16 (commit ca170cf, four threads), with three changes from run r13: the spine's rows end at the east edge of the first channel, so the junction where 1,427 of the 1,470 routing violations of run r13 lay holds no cells; every data port of the top gets a buffer at placement (312 inputs, 378 outputs, ``dm_tvalid`` among them); and global route repairs slew and capacitance with a 20% margin.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run r13
     - run r17
   * - setup WNS after placement (SS, ideal clocks)
     - -5.7 ps
     - -171.7 ps
   * - setup WNS after the tree and repair
     - -80.3 ps
     - -116.3 ps
   * - hold after the tree (FF)
     - +9.8 ps, 12,851 hold buffers
     - +9.7 ps, 11,879 hold buffers
   * - utilization after the tree
     - 59%
     - 59%

The worst paths now run from the end of a slice's scan chain to a top ``scan_out`` port, timed in func with the port's 470 ps budget:

::

   u_slice3/clk (sbm_slice)                   370.5
   u_slice3/scan_out[0] (sbm_slice)   27.2 fF  946.6   slew 158.0
   place9839/Y (BUFx16f_ASAP7_75t_L)          1074.3
   place5236/Y (BUFx12f_ASAP7_75t_L)          1290.9
   scan_out[9] (out)                          1324.2   slack -116.3

The chain of ``u_slice3`` leaves the slice at its north edge and ends at a south-edge pin, across nearly the whole height of the block, and the slice's new output buffer (BUFx2) drives the first 27 fF of that wire, with 158 ps of slew.
Ending each top chain on a top flip-flop near the south edge would shorten these paths to a register's reach, which the next run of the top's scan stitching should do.

Global route
------------

Before repair, global route read -87.6 ps of setup and -36.1 ps of hold.
The slew margin found 302 slew and 2 capacitance violations and put 259 buffers into 184 nets; setup repair then reached -32.3 ps, with ``scan_out[7]`` the only endpoint still short.
Hold repair then found 36.1 ps of hold missed (415.7 ps in all, worst at ``req_tag[14]`` SI) and printed no iteration after its first line in 86 minutes, at one and a half cores, so the stage was stopped and wrote no database.
In run r13 the whole stage took 39 minutes.
Why the hold repair does not converge here has not been examined; detailed routing, sign-off and the own checks have not been run on this top.
