Placement after the path fixes
==============================

Run r04 left the top 113 ps outside the placement target on three path groups.
The RTL was changed so that ``hc_rsp_ready`` drives only the handshake flops, ``dec_tready`` drives only a two-entry output buffer in front of ``dec_``, and the translation snoop compares the page-map write's target before the port select.
The slice's table entries now load a move's rows early, with the write-back row compare registered a cycle ahead.
Both levels were placed again (top with ``make place-top`` on commit ce92b15, reading the slice abstract of r04; slice with ``make place-slice abstract-slice`` on commit 79ceec4).

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - setup WNS before (r04)
     - setup WNS after
     - setup TNS after
   * - ``sbm_slice``
     - 52,029
     - -5.9 ps
     - 0.0 ps (met)
     - 0
   * - ``sbm_top``
     - 51,440
     - -159.8 ps
     - -127.8 ps
     - -5.3 ns (was -20.6 ns)

The remaining top paths are wire, not logic.
From ``build/sbm_top/place_timing.rpt``::

   Startpoint: hc_cmd_valid (input port clocked by clk)
   Endpoint: hc_rsp_data[21]$_DFFE_PP_
        470.0  470.0 v input external delay
     ... five buffers and one AND gate ...
                            1026.2   data arrival time
                            -127.8   slack (VIOLATED)

The command's tag and process are loaded into the allocator's registers in the top column, about 300 um from the south-edge pins, and those registers drive ``hc_rsp_data`` back to the same pins.
About 500 ps of the path is buffered wire.
The next step is a registered port stage for ``hc_cmd_`` and ``hc_rsp_`` beside the pins, so that no port path has to cross the block within its cycle.
