Placement of both levels
========================

The committed RTL was taken through synthesis, floorplan, power grid and placement with ``make place-slice abstract-slice place-top`` (4 threads).
Timing is at SS with the LVT and RVT libraries, ideal clocks, 5% derate, 10% on the SRAMs and 28 ps of setup uncertainty, before scan insertion.
The top reads the slice from the abstract and timing model written from the placed slice, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - utilization
     - setup WNS
     - setup TNS
   * - ``sbm_slice``
     - 139.97 x 171.99 um
     - 53%
     - -5.9 ps
     - -48 ps
   * - ``sbm_top``
     - L, 443.23 x 392.04 um, notch from (221.62, 196.02)
     - 61% of the area left to standard cells
     - -159.8 ps
     - -20.6 ns

From ``build/sbm_slice/place_timing.rpt``::

   Startpoint: g_port[0].u_port.req_row[6]$_DFF_P_
   Endpoint: g_port[2].u_port.u_comb_queue.entry[17]$_DFFE_PP_
                             898.9   data required time
                            -904.8   data arrival time
                              -5.9   slack (VIOLATED)

The slice now meets the placement target of -47 ps.
Its worst path is the combining-queue push of one bank, which depends on the row compare of another bank through the shared datapath slot.

From ``build/sbm_top/place_timing.rpt``, the three failing groups at the top are:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``hc_rsp_ready`` (470 ps outside)
     - ``u_control.lock``
     - -159.8 ps
   * - ``ingress_process[1]``
     - ``u_translate.tr_word[*]``
     - -140 to -128 ps
   * - ``dec_tready`` (425 ps outside)
     - ``u_gather.busy[2][1]``
     - -137.0 ps

Two of them start at ports whose budgets leave about 450 ps inside the block, and the pins on the south edge and at the notch lie 150 to 250 um from the logic in the top column.
The third runs from the ingress register in the north strip to the translation register in the top column, through the held-process compare and the 128-bit word select.
The top missed the placement target in this run (see runs r05 to r07 for the fixes).
The slice's placed outline grew from the plan's 104 um to 140 um wide, and the L outline with it.
