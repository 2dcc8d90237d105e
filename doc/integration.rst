Integration
===========

Watercress-SBM is delivered as one hardened block, ``sbm_top``, which contains four copies of the hardened slice ``sbm_slice``.
The modem instantiates it four times, once beside each LDPC decoder cluster, and it has no parameters to set.
Ports, fields, registers and their behaviour are given in the Interface document, and the block's structure in the Specification.

Placement
---------

The outline is an L: a 405.648 x 416.070 um rectangle without its northeast quarter.
The notch, 203.040 x 208.170 um from (202.608, 207.900) in block coordinates, is not part of the block and is meant for the decoder cluster.
The block places no cells and no wires in it.
The block routes signals on M1 to M7 and its supply on M8 and M9, and every pin lies on the die edge.

.. list-table:: Pins (run r13)
   :header-rows: 1

   * - pins
     - edge
     - stretch (um)
     - layers
   * - ``dm_`` (276)
     - west
     - y 356.5 to 415.4
     - M4, M6
   * - ``dec_``, first 138
     - south edge of the notch
     - x 203.1 to 242.4
     - M3, M5, M7
   * - ``dec_``, other 138
     - west edge of the notch
     - y 208.4 to 257.7
     - M4, M6
   * - ``hc_cmd_``, ``hc_rsp_``, ``apb_``, clocks, resets, scan and test (241)
     - south
     - x 127.8 to 138.8
     - M3, M5, M7

Each slice instance is a 127.440 x 171.990 um rectangle, placed in R0 at (0, 0), (139.104, 0), (278.208, 0) and (0, 183.870).

Power
-----

The block takes VDD and VSS from the chip's bump array at 50 um pitch.
Its supply pins are its M9 straps, which run north and south, 1.6 um wide, with a VDD and VSS pair every 4.8 um.
The grid is built for bumps on a 50 um lattice from the block origin, VDD on the columns at x 0, 100, 200, 300 and 400 and VSS on those at x 50, 150, 250 and 350.
The 65 bumps whose centres lie on the L or on its west and south edges belong to the block, and the top's IR check feeds the grid at 234 VDD and 222 VSS points under them.
Every instance must therefore be placed with its origin on a VDD bump of the chip's array, and in R0, so that each bump column lands on M9 straps of its own supply.
Inside, M8 straps spread the bump current east and west, and M7 straps land on the M6 supply pins of the slices.
The slice grid holds its share of the drop at any offset of the slice to the M7 straps, so the slices need no alignment of their own.

.. list-table:: Power at virus power
   :header-rows: 1

   * - item
     - figure
     - run
   * - macros (17 ``fakeram_256x128`` at 5 mW, 1 ``fakeram7_256x32`` at 2 mW, limits figures)
     - 87 mW
     -
   * - whole block, virus workload at TT (estimate)
     - 268.0 mW, of which 54.1 mW in each slice
     - r13 top, r16 slice
   * - static IR drop at 1.25 times virus power, top and slice added place by place (estimate)
     - VDD 2.43% at the owner table, VSS 2.06% in ``u_slice0`` (limit 3%)
     - r13 top, r16 slice

The power and drop figures are estimates, because the SRAMs count with their typical-only Liberty power and the limits figures per macro.
The run record of the IR maps gives the figures of each level and rail.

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

``clk`` enters on the south edge and reaches every register of the top and of the four slices through the block's own tree, so the chip sees one clock pin with the insertion below.
``pclk`` reaches only the APB side of the bridge and its chain.

.. list-table:: Insertion of ``clk``, from the port to the register clock pins
   :header-rows: 1

   * - scope
     - SS
     - FF
     - run
   * - every register of the block
     - 633.6 to 801.2 ps
     - 412.4 to 519.5 ps
     - r13 top with the r10 slice, flat (``make own-checks``)
   * - inside a slice, from its clock pin at 5 ps of slew (estimate)
     - 241.9 to 338.4 ps
     - 144.1 to 208.8 ps
     - r16 slice views (``min_clock_tree_path`` and ``max_clock_tree_path``)

The top's registers sat at 700 to 800 ps at SS in run r13.
From run r20 the top's tree runs from the ``clk`` port up the spine to a root buffer beside the junction, with a branch of its own to each slice and delay buffers that bring the top's clock-gate groups, its register leaves and the slices' registers within about 40 ps of one another: 617 to 658 ps at SS after the tree in run r20, and 655 to 692 ps in run r21, where leaf buffers also stand among their registers (estimated parasitics).
The block's figures of the table above will change with the routed top of that run.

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

Both resets are asynchronous at the block's pins.
Each reaches only two-stage synchronizers, and the constraints bound its path from the pin to them by one ``clk`` period (943 ps) in every mode, with no hold check.
The ready outputs rise after ``rst_n`` rises at the edge that the Interface document gives (Resets).

At power-up both resets are asserted with both clocks running, and they may be released in either order.
``REGION[c]`` must then be written again before grants start, and ``CTRL`` and ``MOVE_INTERVAL`` where their reset values are not wanted.

A core reset ends every allocation, so the HARQ controller must grant every process again before it sends its beats.
A beat for a process without pages is not lost. It leaves on ``dec_`` unchanged, with ``dec_tuser[16]`` set, and is counted in ``NOPAGE_COUNT``.
A beat or command accepted just before the ready fell may be dropped without a response, so the controller treats everything in flight at a core reset as lost.

Port budgets
------------

Every port budget is a share of the clock period outside the block, counted from the clock edge as it arrives at the block's registers.
The reference for each clock is the clock pin of the top's register whose arrival lies nearest the mean arrival over the top's own registers at SS, TT and FF, the mean against which the sign-off, which times the slices by their views, judges the budgets.
The delivered SDC names both registers: ``make sdc-top`` finds them in the final layout with ``at_mean_arrival`` (``flow/scripts/reference.tcl``) and writes ``signoff/sbm_top.func.sdc`` and ``sbm_top.shift.sdc``, which the sign-off and the hand-off read.
In run r34 they are ``u_control.u_planner.entry_valid[3]`` for ``clk`` (640.9 ps against a mean of 640.5 ps at SS, 400.4 ps against 400.6 ps at FF) and ``apb_prdata[16]`` for ``pclk``.
A flat session that placed the budgets with ``at_mean_arrival`` would count the slices' registers as well and move the ``clk`` reference (run r23: from 499.8 to 410.1 ps at FF), so the delivered files carry the names instead.
The layout stages read the committed ``flow/constraints/sbm_top.func.sdc``, which names ``bist_clear_valid`` as the ``clk`` reference, and the closing ECO and its swaps count from ``at_mean_arrival``.
A chip that launches or captures at its own clock edge must therefore add the block's insertion (see Clocks) to its own budget.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with 4 fF in the sign-off.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``dm_tdata``, ``dm_tuser``, ``dm_tlast``, ``dm_tvalid`` in, ``dm_tready`` out
     - ``clk``
     - 380 ps, 0
     - 380 ps, 0
   * - ``dec_tdata``, ``dec_tuser``, ``dec_tlast``, ``dec_tvalid`` out, ``dec_tready`` in
     - ``clk``
     - 425 ps, 0
     - 425 ps, 0
   * - ``hc_cmd_data``, ``hc_cmd_valid``, ``hc_rsp_ready`` in, ``hc_cmd_ready``, ``hc_rsp_data``, ``hc_rsp_valid`` out
     - ``clk``
     - 470 ps, 0
     - 470 ps, 0
   * - ``apb_`` ports
     - ``pclk``
     - 4 ns, 0
     - 4 ns, 0
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 0, 1 and 3 to 10
     - ``clk``
     - 470 ps, 0
     - 470 ps, 0
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``pclk``
     - 470 ps, 0
     - 470 ps, 0
   * - ``rst_n``, ``presetn``
     - ``clk``, ``pclk``
     - 943 ps from the pin to the synchronizer, no hold
     -

In ``func`` the setup paths from ``scan_in[3]`` to ``scan_in[10]`` are false, because those pins reach only the scan inputs of slice flip-flops and ``scan_en`` is 0.
In scan shift (``shift``) both clocks run at 5 ns and every port has 2 ns of input and output delay, max, and 0, min, against its clock (``pclk`` for ``apb_``, ``scan_in[2]`` and ``scan_out[2]``, ``clk`` for the rest).
The budgets are set in ``flow/constraints/sbm_top.func.sdc`` and ``sbm_top.shift.sdc``, and the sign-off holds them in ``[[timing.port]]`` of ``signoff/sbm_top.limits.toml`` (``dm_``, ``dec_``, ``hc_`` and ``apb_`` in ``func``) and ``signoff/sbm_top.toml`` (test ports in ``func``, every port in ``shift``).

Beats during a grant
--------------------

The HARQ controller keeps beats of process ``p`` off ``dm_`` from the cycle in which a grant for ``p`` is accepted until its response is seen.
Beats of other processes may continue.
A beat of ``p`` accepted before the grant, even in the cycle before, is combined with the pages that it was sent for.
A beat of ``p`` sent inside that window is combined with either the old or the new pages of ``p`` and never reaches a row that ``p`` does not hold, but which pages it uses is not defined.

Scan
----

The block has full scan with chains per clock domain and per level, on ``scan_in[10:0]`` and ``scan_out[10:0]``.
Every flip-flop is an ``SDFH`` cell, which has only an inverting output, so every stage inverts and a chain of odd length delivers the complement of what was shifted in.

.. list-table:: Scan chains (top of run r21, slice of run r18)
   :header-rows: 1

   * - bits
     - level
     - clock
     - flip-flops
     - inverts
   * - 0
     - top
     - ``clk``
     - 4,995
     - yes
   * - 1
     - top
     - ``clk``
     - 4,996
     - no
   * - 2
     - top
     - ``pclk``
     - 56
     - no
   * - ``3+2K``, ``4+2K``
     - ``u_sliceK`` (K from 0 to 3), then one top register
     - ``clk``
     - 3,899 in the slice and 1 in the top, 3,900 each
     - no

The chains are stitched again after the clock tree, one leaf of the tree at a time, and each ends on the register cleared by reset that stands nearest its ``scan_out`` pin, 157 to 248 um away in run r21, because the top's registers near the south edge have no reset.
Each slice's chain leaves the slice at its ``scan_out`` pin and passes a lock-up latch (``scan_lockup_N``, transparent while ``clk`` is low) before its last register in the top, so that register takes the slice's bit half a cycle after the slice launches it.
The lengths change with every new stitching, so the tester program must take them from the netlist that is delivered; they add up to the 41,247 flip-flops of the block in run r21.
In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 200 MHz.
In functional mode both are tied to 0.
``test_mode`` holds every clock gate open.

Hand-off views
--------------

``make handoff`` (rules in ``flow/handoff.mk``) copies the final views of both levels into ``build/handoff``, reads them back with ``scripts/check_handoff.py`` and writes ``MANIFEST`` with the SHA-256 of every file.
The check reads the merged GDS with KLayout and prints its cell and layer counts, and it fails on a missing or empty file, a slice view without ``min_clock_tree_path`` or ``max_clock_tree_path`` at any corner, slice pins that differ between the LEF, the Liberty and the netlist, supply pins off M6 or signal pins above it, a GDS whose top cell is not ``sbm_top`` or that holds other than four placed slices.
``make handoff-cases`` runs it on ``tests/cases/handoff_bad``, which must fail it.

.. list-table:: Hand-off folder
   :header-rows: 1

   * - file
     - contents
     - rests on
   * - ``sbm_top/sbm_top.gds``
     - routed top with the four slices merged (169 cells and 45 layers with shapes for the top of run r23, after its ECO, with the slice of run r18; 161 and 45 for run r13 with the slice of run r16)
     - the top's DEF, the kit's cell GDS and the slice's GDS; the SRAM cells are empty, since the kit has no layout for them
   * - ``sbm_top/sbm_top.v``
     - final top netlist with scan, the slices as instances of ``sbm_slice``
     - the routed top
   * - ``sbm_top/sbm_top.spef``
     - parasitics of the top without the slices
     - extraction of the routed top with the kit's RC rules
   * - ``sbm_top/sbm_top.func.sdc``, ``sbm_top.shift.sdc``
     - the constraints of each mode as signed off
     - ``signoff/sbm_top.func.sdc`` and ``sbm_top.shift.sdc``, written by ``make sdc-top`` from the committed files in ``flow/constraints`` and the final layout
   * - ``sbm_slice/sbm_slice.lef``
     - abstract of the routed slice: 599 signal pins on M3 and M5 on its north edge, VDD and VSS on M6, M1 to M6 obstructed
     - ``write_abstract_lef`` on the routed slice
   * - ``sbm_slice/sbm_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF with the clock insertion, setup and hold against data and clock slew, and clock-to-output against clock slew and load
     - the routed slice with its extracted parasitics, one corner a session (see below)
   * - ``sbm_slice/sbm_slice.v``
     - final slice netlist with scan
     - the routed slice
   * - ``sbm_slice/sbm_slice.spef``
     - parasitics of the slice, to be read under each instance (``read_spef -path u_sliceK``)
     - extraction of the routed slice with the kit's RC rules
   * - ``sbm_slice/sbm_slice.func.sdc``, ``sbm_slice.shift.sdc``
     - the slice's own constraints as signed off
     - the committed files in ``flow/constraints``
   * - ``check.log``, ``MANIFEST``
     - the read-back and the checksums
     -

The kit's extraction rules have one RC corner, so each level has one SPEF, used at SS, TT and FF.
The top's delivered SDC files name the ``clk`` and ``pclk`` references (see Port budgets), and the slice's place its ``clk`` budgets with ``at_mean_arrival``.
Every SDC file sources ``/opt/signoff/sdc.tcl``, which defines ``at_mean_arrival`` and guards OpenSTA against a crash when a delay with a reference pin is set again, so a tool that reads them needs that file or must replace the ``at_mean_arrival`` lines with a reference pin.
OpenSTA passes no rising edge through a clock gate whose ``SE`` is held at 1 until the condition of its falling arc is removed from the Liberty view, as the sign-off and the flat check do (Layout checks, Flat design), and without that the ports whose registers sit behind a gate are not timed in ``shift``: ``dm_tdata``, ``dm_tuser`` and ``dm_tlast`` behind ``u_ingress``'s ``u_main_gate`` and ``u_skid_gate``, and ``dec_tdata``, ``dec_tuser`` and ``dec_tlast`` behind ``u_gather``'s ``u_skid_gate`` and ``u_dec_gate``; ports with ungated registers, such as ``hc_cmd_``, ``dm_tready`` and ``dec_tvalid``, are timed.
The block's own LEF abstract and Liberty view (``sbm_top`` as a macro) are not built yet.
The IR maps of each level and rail are made by ``make ir-maps`` and the BIST simulation on the final netlists by ``make bist-gatesim``, each with its run record, and neither is copied into the hand-off folder.
The slice views rest on the kit's typical-only SRAM views with a 10% derate, so the arcs of ports that reach an SRAM pin are estimates, and so are the power and IR figures of both levels.

Views and flat timing
---------------------

The views are written by ``flow/scripts/abstract.tcl``.
``write_timing_model`` ignores the SDC's derates and takes every port at zero slew, so the stage keeps only its pins and area and measures each arc itself: setup and hold with the slice's 5% derates (10% on the SRAMs) over data and clock slew, and clock to output without derates, for the top to derate, over clock slew and load, at the early and the late extreme.
The two extremes are separate arcs told apart by a Liberty mode (``delay``, ``early`` and ``late``), which no tool needs to select.
Because the setup and hold arcs carry the slice's derates, the views are meant for a top that times with the same 5% derates.

Against flat timing of the same netlists (the top of run r13 with four copies of the run r16 slice, in sta, with the top's functional SDC), the worst paths through slice pins agree as follows.
Figures timed with the views rest on an abstract and are estimates, and flat timing is the reference.
On the 18 worst slice pins the views of this stage read within -2.1 to +2.9 ps of flat timing at SS and FF.

.. list-table:: Views against flat timing (``runs/views_vs_flat.rst``)
   :header-rows: 1

   * - check
     - worst path through a slice pin, flat
     - views written as in run r16 (estimate)
     - views of this stage (estimate)
   * - setup, SS
     - -114.9 ps, ``u_slice3/scan_out[0]`` to ``scan_out[9]``
     - -103.6 ps
     - -115.0 ps
   * - setup, SS, into a slice
     - -108.3 ps, ``maint_dst[7]`` into ``u_slice2``
     - -6.6 ps
     - -106.7 ps
   * - hold, FF
     - -1.6 ps, ``u_slice2/res_llr[173]`` into the gather
     - -1.8 ps
     - -2.0 ps

The top's own sign-off times the slices by their views, so once the views are rebuilt by the present stage its slack at the slice pins is that of the last column.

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
