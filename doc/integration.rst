Integration
===========

Watercress-SBM is delivered as one hardened block, ``sbm_top``, which contains four copies of the hardened slice ``sbm_slice``.
The modem instantiates it four times, once beside each LDPC decoder cluster, and it has no parameters to set.
Ports, fields, registers and their behaviour are given in the Interface document, and the block's structure in the Specification.

Placement
---------

The outline is an L, a 336 x 392 um rectangle without its northeast quarter.
The notch (168 x 196 um at (168, 196) in block coordinates) is not part of the block and is meant for the decoder cluster.
The block places no cells and no wires in it.

.. list-table:: Pin sides
   :header-rows: 1

   * - interface
     - place
   * - ``dec_`` (to the decoder cluster)
     - both inner edges of the notch, near its corner (168, 196)
   * - ``dm_`` (from the demapper)
     - west edge, y 356 to 392
   * - ``hc_cmd_``, ``hc_rsp_``, ``apb_``, clocks, resets, scan and test
     - south edge, x 104 to 116

Power
-----

The block takes VDD and VSS from a bump array at 50 um pitch over its whole outline, with the supply alternating from one bump column to the next.
Its supply pins are its M9 straps.
Every instance must be placed so that each M9 strap lies under bumps of its own supply.
The slice grid holds at any offset to the bumps, so this is the only alignment that the chip must keep.

.. list-table:: Power at virus power
   :header-rows: 1

   * - item
     - figure
   * - macros (17 ``fakeram_256x128`` at 5 mW, 1 ``fakeram7_256x32`` at 2 mW)
     - 87 mW
   * - whole block
     - to be measured
   * - static IR drop, top and slice together
     - to be measured (limit 3% at 1.25 times virus power)

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
     - notes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 5 ns
     - core clock, enters on the south edge
   * - ``pclk``
     - 10 ns (100 MHz) or slower
     - 5 ns
     - APB clock, asynchronous to ``clk``

The two clocks need no phase relation.
Both must run while their resets are asserted, because the resets are sampled by them.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain.
Either can be asserted alone, and each is synchronized inside the block on both edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ends every allocation, drops every beat and command in flight, and sets the core registers to their reset values
   * - ``presetn``
     - 4 ``pclk`` cycles
     - resets the APB bridge only

At power-up both resets are asserted with both clocks running, and they may be released in either order.
``REGION[c]`` must then be written again before grants start, and ``CTRL`` and ``MOVE_INTERVAL`` where their reset values are not wanted.

A core reset ends every allocation, so the HARQ controller must grant every process again before it sends its beats.
A beat for a process without pages is not lost. It leaves on ``dec_`` unchanged, with ``dec_tuser[16]`` set, and is counted in ``NOPAGE_COUNT``.
A beat or command accepted just before the ready fell may be dropped without a response, so the controller treats everything in flight at a core reset as lost.

Beats during a grant
--------------------

The HARQ controller keeps beats of process ``p`` off ``dm_`` from the cycle in which a grant for ``p`` is accepted until its response is seen.
Beats of other processes may continue.
A beat of ``p`` sent inside that window is combined with either the old or the new pages of ``p`` and never reaches a row that ``p`` does not hold, but which pages it uses is not defined.

Scan
----

The block has full scan with chains per clock domain and per level, on ``scan_in[10:0]`` and ``scan_out[10:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
   * - 2:0
     - top, two on ``clk`` and one on ``pclk``
   * - ``4+2K:3+2K``
     - slice ``K`` (0 to 3), both on ``clk``

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 200 MHz.
In functional mode both are tied to 0.
``test_mode`` holds every clock gate open.
Chain lengths come from scan insertion.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - variants
   * - GDS
     - ``sbm_top``, routed, with the slices
     -
   * - LEF abstract
     - ``sbm_top`` and ``sbm_slice``
     -
   * - Liberty timing model
     - ``sbm_top`` and ``sbm_slice``
     - SS, TT and FF, each written in a session of its own
   * - Verilog netlist
     - ``sbm_top`` and ``sbm_slice``, final, with scan
     -
   * - SPEF
     - ``sbm_top`` and ``sbm_slice``
     - SS with maximum RC, FF with minimum RC, TT
   * - SDC
     - ``sbm_top``
     - ``func`` and ``shift``
   * - IR maps
     - each level, each rail
     - virus workload
   * - BIST simulation
     - final netlist of ``sbm_top``
     -

The SRAM views of the kit are typical-only, so timing through the macros carries a 10% derate and the power and IR figures are estimates.

Memory BIST
-----------

BIST tests all 18 macros in one run of March C-, about 2,600 ``clk`` cycles.

#. Stop sending beats and grants. The block waits for those in flight in any case.
#. Write 1 to ``BIST_CTRL`` bit 0.
#. Poll ``BIST_STATUS`` until bit 1 (done) is set.
#. Read the verdict in ``BIST_STATUS`` bit 2. ``BIST_FAIL`` names the failed macros: bit ``b`` (0 to 15) is LLR bank ``b``, which is local bank ``b[3:2]`` of ``u_slice`` ``b[1:0]``, bit 16 the page map and bit 17 the owner table.
#. Grant every process again before sending beats.

BIST ends every allocation, as a core reset does, and the stored LLRs are lost.
``REGION[c]``, ``CTRL`` and ``MOVE_INTERVAL`` keep their values.
