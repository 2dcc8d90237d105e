Trial placement
===============

Both levels were placed from netlists of an earlier RTL (synthesized before the slice queues were reworked), with the committed floorplan, grid and placement scripts, ideal clocks and no scan.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - setup WNS
     - setup TNS
   * - ``sbm_slice``
     - 33,840
     - -292 ps
     - -202.7 ns
   * - ``sbm_top``
     - 51,818
     - -219 ps
     - -34.1 ns

In the slice every failing path started at a combining queue's read pointer.
It ran through the multiplexer that picks the queue head's row, the move check against the open-move table, the bank's issue request and the round robin over the four banks, and ended at another bank's SRAM address: about 1,180 ps of logic against 898 ps available.
The move check must stay in the arbiter cycle, so the fix was to take the queue head from flops: the queue became a shift queue whose entry 0 is always the head, and the row compare starts at a register.

At the top the worst paths ran from ``hc_rsp_ready`` and ``hc_cmd_valid`` through about 15 levels of logic into the allocator's state, about 130 ps of it wire from the south-edge pins.

A global route of this top was stopped after 45 minutes without a result, so the spine channel has not been judged by the router.
