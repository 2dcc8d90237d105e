Design review
=============

The plan was reviewed before design work began, and a second review later worked further cases through the plan and the requirements.
Each entry gives the failing case found in the plan, its severity, the fix now in the Specification and the Interface, and the test or run that covers it.
Bench runs are named ``test=NAME``, and ``make model`` runs the command-protocol and bank-port models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The translation copy of the page-map word was reloaded only on a change of process. A process streaming 240 words while its pages move every 4 cycles has most words translated to old rows, later released to another carrier. A grant that grows the streaming process is missed, and the copy is random after reset.
     - serious
     - Every page-map write to the held process also writes the translation register in that cycle. Reset clears its valid bit. A word at or beyond 16 times the page count has no page.
     - ``test=moves`` (moves and resizes of the streaming process), ``make model``
   * - R2
     - Each bank tracked one move, but a source row stays live for 10 to 16 cycles while moves start every 2 to 4. A late write-back to one move's source is compared with the next move and lost at the old row. Switching the map early lets a read of the destination overtake the move write.
     - serious
     - An open-move table per bank (8 entries), compared in the arbiter cycle. The planner waits while it is full. Accesses to the source after the bank's move read go to the destination, and reads wait for the move write. The map switches after all 16 move writes, and the source is released after old-map requests drain.
     - ``make model`` (bank-port model), ``test=moves`` (stride-16 words during moves at ``MOVE_INTERVAL`` 2)
   * - R3
     - The page map and owner table were never initialized. A first grant after power-up reads a random count and releases rows of other processes. A core reset between the owner write and the page-map write of a grant leaves a row owned by nobody and never free.
     - serious
     - Validity is held in page-valid and process-valid registers, cleared by a core reset, which ends every allocation.
     - ``test=reset_core`` (random SRAM start, reset in mid-grant), ``test=random``
   * - R4
     - ``rst_n`` falling between two edges left a registered ready high at the next edge, so a grant or beat was accepted at the edge that reset its logic and never answered.
     - serious
     - Ready registers are cleared by ``rst_ports`` one cycle before the logic resets (this replaces the plan's gating after the register, see case 5).
     - ``test=reset_core``, ``test=reset_both`` (reset at every cycle offset of a transfer)
   * - R5
     - After a region change a carrier can be within quota with no free row in its region. A grant then waited for ever and blocked the shrink queued behind it.
     - serious
     - A grant that the free rows of the region cannot meet is refused at once with ``NOSPACE``. The quota test applies to grants that raise the carrier's total.
     - ``test=grants`` (full memory, region change, grant then shrink)
   * - R6
     - A first transmission does not carry every word, so a later retransmission combined with the previous block's values, or with another process's on reused pages.
     - serious
     - A grant with ``new_block`` zero-fills every page of the process before its response, and beats of the process are held meanwhile (extended to every added page by case 1).
     - ``test=grants`` (RV0 then RV2 over a reused process)
   * - R7
     - At ``MOVE_INTERVAL`` 2 moves need every bank port fully. A full flag seen through registered boundaries arrives at least four cycles late, so moves or beats reach a full queue and are lost or stalled.
     - serious
     - Moves and zero-fills use at most ``MAINT_ENTRIES`` (3) entries of each bank port, counted by per-bank credits at the planner and sized from the credit's round trip, so compaction keeps its rate at every ``QUEUE_DEPTH``.
     - ``test=workload`` built at ``QUEUE_DEPTH`` 2 to 6 (``make depths``), ``test=contention``
   * - R8
     - The page-map read on a change of process had no stage of its own, so each change cost a cycle: 30.1 LLRs per cycle at 16 beats per process, 28.4 with planner updates on the port.
     - serious
     - A page-map read stage ahead of translation with first claim on the port, except for two cycles after it has refused the planner or the allocator. Latency 10 cycles against the limit of 11.
     - ``test=workload`` (change of process every 16 beats, ``FIGURE llr_per_cycle``), ``test=latency`` (``FIGURE combine_latency``)
   * - R9
     - The spine at x 104 had to carry ``dm_`` east, the slice bus west and the results of ``u_slice0`` and a mirrored ``u_slice3`` east, about 1,070 wires against about 750 tracks in 12 um.
     - serious
     - ``u_slice3`` unmirrored and facing a 36 um north strip that also takes ``dm_``, and a 24 um strip under the notch. Recounted from the slice's full port list, the spine still takes 79% of its tracks, above the 75% limit, and stays open (Specification, Routing and channel tracks).
     - track table in the Specification (Floorplan), global-route overflow of ``sbm_top``
   * - m1
     - Gates that open only on a write strobe give their registers no edge during reset, so a register such as ``MOVE_INTERVAL`` comes up random.
     - minor
     - Every clock gate is open while its domain's reset is asserted.
     - ``test=reset_core`` (register reset values read after a core reset)
   * - m2
     - During a core reset alone the APB bridge waited for an acknowledge that never came, so ``apb_pready`` stayed low.
     - minor
     - ``rst_n`` is synchronized into ``pclk`` and the bridge answers with PSLVERR, and the core side answers a request that it holds in reset with an error.
     - ``test=reset_core`` (APB access during the core reset)
   * - m3
     - The mirrored ``u_slice3`` met the bump array at an offset the plan did not list, with the rails swapped.
     - minor
     - All slices R0, and the slice grid must hold at every offset within one period of the bump pattern.
     - ``make slice-ir-positions``, the slice's IR check fed at the top's M7 straps at all 25 alignments to the M7 pitch (run r16 slice: passes at all 25, VDD 0.479% to 0.562% against 0.7%; the run r10 slice failed at all 25)
   * - m4
     - Three owner-table accesses per move saturated that port at one move every three cycles, below the rate the virus needs.
     - minor
     - Validity in registers, two accesses per move on each table, and the planner waits on the table ports.
     - ``test=workload`` (``FIGURE cycles_per_move``)
   * - m5
     - Giving the slice tree the whole 80 ps leaves 20 ps for the top's part of the 100 ps, and the short branch to ``u_slice1`` runs 6 to 12 ps early at FF.
     - minor
     - Skew budget of 60 ps inside a slice and 40 ps for the top.
     - sign-off skew of each level, flat timing across the hierarchy

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A grant that grows a live process without ``new_block`` gave it a row just freed by another process. The row kept the other process's LLRs, and the next retransmission combined with them.
     - serious
     - Every page that a grant adds is zero-filled before the response and before any beat can reach it. ``new_block`` still fills every page.
     - ``test=grants`` (growth onto a reused row, then a retransmission of the added page)
   * - 2
     - A map write that lost the page-map port to a stage-2 read of the same process went in one cycle later. The translation register then loaded the old read data, and the process kept using the source row after it was released.
     - serious
     - A page-map write is also compared with the process whose read is in stage 2, and on a match the written word replaces the read data.
     - ``test=moves`` (a change of process meeting a move's map write)
   * - 3
     - A shrink during an open move of the same process freed the source row and cut the count. The move then wrote the destination at an index beyond the count, so that row was lost until reset, and the freed source could be zero-filled into the redirected destination.
     - serious
     - The allocator waits until no move of the process is open before changing its pages, and the planner starts no move for a process with a grant in progress.
     - ``test=moves`` (shrink with a move of the process open), ``make model``
   * - 4
     - Nothing limited the combining reads sent to one bank. Beats every cycle to words 0, 16, 32 and on overflowed the bank's queue, beats were lost and the in-order gather waited for ever.
     - serious
     - Per-bank combining credits (``QUEUE_DEPTH``) at distribution, backed by combining-queue entries that no other traffic takes and returned by ``comb_done``. A beat waits at distribution for its credit.
     - ``test=contention`` (stride-16 words every cycle with moves running)
   * - 5
     - With an asynchronous reset assertion, ``dm_tready`` could fall inside the setup window of a running neighbour, which then took the beat as accepted and refused at once or went metastable. Static timing did not see the edge.
     - serious
     - Both edges of each reset are synchronized. Ready registers are cleared on a clock edge one cycle before the logic resets, and the minimum reset length includes those cycles. The ready outputs are now ordinary timed register outputs.
     - ``test=reset_core``, ``test=reset_both``, port timing of ``dm_``, ``dec_`` and ``hc_``
   * - 6
     - BIST left every SRAM word at zero but kept the valid bits. Processes then read a count of 0 while their old rows stayed used, and the planner could write a moved row into process 0's map.
     - serious
     - The start of BIST clears page-valid, process-valid and the translation register's valid bit. BIST ends every allocation.
     - ``test=bist`` (allocate, run BIST, check that every process holds 0 pages and grants start afresh)

Review of the first full pass
-----------------------------

The first full pass took both levels to GDS and the slice to a passing sign-off (runs r08 to r17).
Its layout was then reviewed against the targets, and each finding below names the change made and the run that shows its effect.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - L1
     - The top's tree was the tree builder's own, from the south-edge ``clk`` port with default clustering. The top's registers sat at 700 to 800 ps of latency at SS and 100 ps apart, and the skew across the hierarchy was 167.6 ps against 100 ps.
     - serious
     - ``flow/scripts/clock_top.tcl``: a trunk from ``clk`` up the spine with a non-default rule, a root buffer in the top column beside the junction, a branch of its own to each slice pin, the tree builder's tree for the top's own sinks, and delay buffers ahead of each clock gate, the register tree and each branch end, so that every group meets the latest one. Registers more than 60 um from their clock gate hang on a copy of it at their centre (run r22).
     - runs r19 to r21 (``runs/r19_top_tree.rst``, ``runs/r21_top_retimed.rst``); run r21 also places leaf buffers among their registers and buffers far clock pins. on run r21's routed database the hierarchy skew was 108.6 ps at SS and 101.1 ps at FF (``scripts/clock_skew.tcl``); run r22, with copies of far clock gates, reads 98.0 ps and 85.5 ps on its routed database filled without its ECO (``runs/r22_top_pins.rst``); run r23 reads 92.0 ps and 86.0 ps after its ECO, which routes the clock nets again (run r22 after its ECO: 107.1 ps at SS) (``runs/r23_top_edges.rst``)
   * - L2
     - Chains stitched by placement before the tree put neighbours on different leaves. Hold repair added 10,613 buffers to the slice and about 12,000 to the top, and the top's hold repair at global route did not finish.
     - serious
     - ``flow/scripts/restitch.tcl`` stitches every chain again after the tree, leaf by leaf, ends it on the register cleared by reset nearest its ``scan_out`` pin, and puts a lock-up latch where a slice's chain passes into the top.
     - run r18 (slice, 5,585 hold cells), runs r20 and r21 (top, 1,376 and 2,464 hold buffers at the tree against 11,879 in run r17), ``make scan-shift`` on run r20's global-route netlist. Most of the slice's remaining hold cells stood in front of the SRAMs' write data, whose clock came late; run r27 takes the SRAM clocks two levels up the register tree, with 1,717 hold buffers at the tree and 54.9% routed, and its sign-off misses only the clock slew limit at TT at three pins (63.9 ps against 60 ps) (``runs/r27_slice_sram_clock.rst``)
   * - L3
     - Flat timing read -115.5 ps into ``u_slice2`` where the top timed on the slice's views saw nothing. The views lacked the slice's derates on setup and hold, took every port at zero slew and gave only the late clock-to-output.
     - serious
     - ``flow/scripts/abstract.tcl`` measures every arc in the slice's own session, with derates on the checks, over port slew and load, and with early and late clock-to-output.
     - ``runs/views_vs_flat.rst`` (the worst boundary paths within 3 ps of flat timing), run r19. The ECO's own extraction also lost wires: nets named like their buffers read as buffer pins in the SPEF, so the trunk and the slice branches had no wire there until ``net_names.tcl`` (run r21); the flat check then read -10.2 ps of hold at FF on input paths that sign-off met, because the slices' registers joined the mean clock arrival that the port budgets count from. With the top's constraints as sign-off resolved them (commit 32c90f8), run r24 reads setup +3.8 ps and hold +1.0 ps flat, +3.8 ps and +0.9 ps in sign-off (``runs/r24_top_eco.rst``). The top's SDC files now name a register at the top's mean arrival as the ``clk`` reference, and the flat check reads them as delivered, at SS, TT and FF; it has not run on a routed top since
   * - L4
     - The top's VDD drop was 1.94% at the owner table against 1.7%, with the grid around it at about 0.5%. The owner table had two M5 straps a rail.
     - serious
     - The top's two memories get M5 straps every 1.08 um instead of 5.4 um.
     - run r21's routed database before its ECO, partial sign-off (ir): 1.64% of VDD and 1.68% of VSS against 1.7% (``runs/r21_top_retimed.rst``); after their ECOs, runs r22 and r23 read 1.741% and 1.748% of VDD at the owner table, which had no VDD strap of M7 over it; run r24's ECO puts M7 straps over the macro, and sign-off reads 1.15% of VDD and 1.63% of VSS, as does run r25's whole sign-off (``runs/r24_top_eco.rst``)
   * - L5
     - 345 pins were over the 320 ps slew limit at SS, up to 686 ps on ``req_row[17]``.
     - serious
     - Every data port is buffered at placement, and global route repairs slew and capacitance with a 20% margin.
     - run r21's routed database before its ECO, partial sign-off (electrical): 99 pins over, worst 647 ps at a long-wire buffer's input, against 345 in run r13; run r23 after its ECO's slew repair: 20 pins, worst 508 ps, on nets round the slices and along the spine, where repair has no row for a buffer (``runs/r23_top_edges.rst``); run r24, whose ECO moves such buffers onto a row of an L-shaped path: 13 pins, worst 828 ps behind a repair buffer whose new input net repair had reckoned with no wire (``runs/r24_top_eco.rst``), the same in run r25's sign-off; the placement estimate ahead of the SPEF did not clear them (run r26, ``runs/r26_top_eco.rst``), and a repair on the routed wires put most of its buffers off the rows and was stopped in its route (run r28, ``runs/r28_top_slew_patch.rst``); open
   * - L6
     - The detailed route left 1,470 violations, nearly all where the spine meets the first channel, which also gave the top's shorts and DRC markers.
     - serious
     - The spine's rows end at the east edge of the first channel, so no cell stands in the junction.
     - runs r20 to r23 ended their detailed routes with 106, 78, 23 and 2 violations, against 1,470 in run r13, none at the junction; run r23's sign-off after its ECO: LVS with no short, one M2 spacing marker at ``u_slice1``'s west edge (``runs/r23_top_edges.rst``); run r23's rule deck passed on its 345 windows; run r24's ECO route again ended with 2 violations, at ``u_slice1``'s west edge on M2 and at the notch's edge on M4, and run r25's whole sign-off reads only those two in its routing check and passes the rule deck; keep-out bands along those edges moved them into 16 violations at ``u_slice0``'s northeast corner (run r26, ``runs/r26_top_eco.rst``); open
   * - L7
     - The ECO stage stopped with DRT-1231 on the slice and did not feed the fill.
     - minor
     - The top's fill stage reads the ECO's database. The ECO repairs slew on the extracted wires, takes out repair buffers that stand more than 10 um from every row, sizes cells on setup-short paths, puts a hold buffer on the short branch where an endpoint has no setup room, and routes in a session of its own: the slice the touched nets and their neighbours', once more over the whole block if the router stops with DRT-1231, the top the whole block on its guides from the start.
     - runs r21 and r22 (``runs/r21_top_retimed.rst``, ``runs/r22_top_pins.rst``): five incremental ECO routes stopped with DRT-1231 in their third pass on registers' scan inputs; the top's ECO now routes the whole legalized block on its guides, which finished in runs r22 and r23 (12 and 1 violations) and fed fill, GDS and sign-off (``runs/r23_top_edges.rst``). That route moves the timing that the ECO estimated (+2.2 ps estimated, -43.4 ps signed off in run r23); since run r24 the ECO swaps thresholds on the extracted wires after the route, which closed setup (+3.8 ps) with no new wire. Run r24's routing session extracted its own database and wrote it again after the swap, which dropped the router's patch shapes (37,303 markers in the routing check); commit 6945b8f extracts in a session of its own, and run r25's routing check reads the router's own two markers. A local route of a patch on the routed top went over the whole block at about 45 minutes a pass (run r28). Open
   * - L8
     - The requirements' size of 113,000 cells was far below the synthesized design, and the locked ``cells`` settings were read as a misstatement.
     - minor
     - The specification now holds the corrected plan (39,400 slice, 51,400 top, 209,000 block) with its derivation, and the ``cells`` settings are the plan's ceilings at twice each level's first estimate.
     - ``signoff run`` (size), Specification, Size plan
   * - L9
     - A maintenance credit of local bank 0 held at 1 survived the slice's mutants and was not proved equivalent.
     - minor
     - ``test=contention`` ends with passes of moves while local bank 0 of every slice runs at seven cycles a beat, so only the credits keep its queue from overrunning.
     - slice sign-off (mutants, 27 of 30 caught)
