Registered hc_ port stage
=========================

Run r05 left the top 81 ps outside the placement target on paths from the south-edge ``hc_cmd_valid`` pin to the allocator's command registers and back to ``hc_rsp_data``.
A two-entry skid buffer on each side of the hc_ interface (``sbm_hc_port``) now holds ``hc_cmd_ready``, ``hc_rsp_valid`` and ``hc_rsp_data`` in flops that the placer keeps beside the pins.
The top was placed again with ``make place-top`` on commit b650aef, reading the slice abstract of run r05.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS before (r05)
     - setup WNS after
     - setup TNS after
   * - ``sbm_top``
     - -127.8 ps
     - -54.7 ps
     - -0.147 ns

From ``build/sbm_top/place_timing.rpt``, the worst path is now inside the translation stage and the next ones are an order of magnitude shorter::

   u_translate.held_match     -> translate_ready               -54.7 ps
   u_control.alloc_owner_wdata[9] -> u_control.page_valid[82]  -16.6 ps
   u_control.alloc_owner_wdata[9] -> u_control.page_valid[50]  -14.4 ps

The placement script ran only electrical repair up to this run.
A setup repair pass after detailed placement was added next (run r07).
