Verification
============

The block is verified by a self-checking top-level testbench, ``sbm_tb``, written from the Interface document.
It drives ``sbm_top`` through its ports only and compares every output beat, every grant response and every register read with an untimed reference model.
The slices are tested where they stand, inside the top.
The testbench builds with Verilator (``--binary --timing``) and runs once for each entry of its run list, each run ending in ``BENCH PASS`` or ``BENCH FAIL``.
``signoff run signoff/sbm_top.toml --only design,bench`` builds and runs it as the sign-off does.

Testbench
---------

The testbench is a clock generator, a set of port drivers, a scoreboard and the reference model.
``clk`` runs at the period given by ``+period_ns`` (943 ps in every run) and ``pclk`` at 10 ns with an unrelated phase, so the two clocks drift against each other.
Both resets are asserted at arbitrary times between clock edges, as an asynchronous reset would be.

The demapper driver presents beats from a queue and holds each beat until it is accepted.
The HARQ controller driver presents grants from a queue and keeps to the controller's rules of the Interface document (Grants): no beat of a process is presented from the presentation of its grant until the response is taken, and a grant waits until every beat of its process still in flight goes to a page that the grant leaves as it is.
A command also waits until every beat queued before it has been presented, so that beats and commands keep the order of the test.
A test can instead send a grant a set number of cycles after the last beat of its process, with that beat and those before it still in flight, as the Interface document allows.
The decoder and the response port take their transfers with a ready that is always high, toggling or random, as each run sets.
The APB master performs AMBA 3 transfers and is itself reset by ``presetn``, which abandons its access in progress.
The SRAM macros are simulated by behavioural models with the kit's module names and pins. A read takes one cycle, a write replaces the word, and the contents start random, so that no test can depend on SRAM contents after reset.
Each model takes a number when it is built, and the testbench package holds a read fault that the models apply: one bit of one row stuck at 0 or 1 in every macro whose number is selected.
The fault is off except while ``bist`` runs its fault passes.

Every transfer is checked at the clock edge where it happens.
An accepted beat is combined by the reference model at once, and the expected output beat is queued.
A grant is applied when its response is taken.
By then every beat of its process accepted before the grant has been combined with the pages it was sent for, and no later beat of the process has been presented, which is the order that the Interface document requires.

Reference model
^^^^^^^^^^^^^^^

The reference model keeps what the ports can see: the 4-bit LLRs stored for every word of every process, the page count of each process, the pages held by each carrier, ``NOPAGE_COUNT`` and the registers.
It applies the combining arithmetic of the Interface document, the zero-fill of added pages and of every page of a new block, the release of the highest page indices, ``NOPAGE`` and the two refusals.
A core reset and memory BIST end every allocation in the model.

``QUOTA`` depends only on page counts and is always predicted.
``NOSPACE`` depends on which rows are free, and page moves are invisible at the ports, so the model predicts it only in the following states.

.. list-table::
   :header-rows: 1

   * - state
     - when
     - ``NOSPACE`` prediction
   * - exact
     - from reset or BIST, as long as the planner has no row to move; grants take the lowest free rows of the region, lowest page index first
     - exact
   * - settled
     - after the planner has been seen idle (``STATUS`` bit 0 clear and ``MOVE_COUNT`` unchanged over several reads), with every region large enough for its carrier and holding no row that another carrier can own
     - never, since the region then has at least as many free rows as the quota allows
   * - unknown
     - otherwise
     - either ``OK`` or ``NOSPACE`` is accepted, and the model follows the response

Where a grant both exceeds the quota and lacks free rows, the model expects ``QUOTA``.

Checks in every run
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - check
   * - ``dec_`` beats
     - data, ``dec_tuser`` and ``dec_tlast`` of each beat equal the model's, in the order the beats were accepted; no beat without an accepted input
   * - ``dec_`` and ``hc_rsp_`` handshake
     - a valid beat or response is held unchanged until it is taken
   * - grant responses
     - process, page count, status, tag, ``carrier_used`` and the zero fields, in command order
   * - latency
     - beats marked as uncontended are presented for the decoder exactly 10 cycles after their acceptance
   * - outputs between edges
     - core outputs change only at a rising ``clk`` edge and APB outputs only at a rising ``pclk`` edge
   * - core reset
     - ``dm_tready`` and ``hc_cmd_ready`` low, and ``dec_tvalid`` and ``hc_rsp_valid`` low, from the third rising edge after ``rst_n`` is sampled low until the second rising edge after it is sampled high; no transfer accepted in that time
   * - APB
     - every access completes within 400 ``pclk`` cycles, and a read with ``apb_pslverr`` returns 0
   * - end of run
     - nothing left in flight; ``NOPAGE_COUNT`` and ``USED[c]`` equal the model's
   * - watchdog
     - the run ends within 60 us of simulated time

Runs
----

Each run is selected with ``+test=NAME``, or with a list of names separated by commas, which run in turn with a core reset between them.
``early_beats`` and ``map_port`` run together in this way, because the sign-off allows twelve runs.
Review findings are named as in the Design review (R1 to R8, cases 1 to 6), and the protocol-model counterexamples as in the Models document (Counterexamples), in their order there (A to D).

.. list-table::
   :header-rows: 1
   :widths: 14 52 20

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - The power virus. Eight processes of two carriers hold 15 pages each, ``CTRL.CG_OPEN`` is set, ``MOVE_INTERVAL`` is 2 and ``PLANNER_EN`` is set. The regions of both carriers swap between two areas every 150 cycles, so that about half of the rows are always outside their region. Beats arrive on every cycle, 16 consecutive words of one process and then the next, alternating between all-zero and all-one LLRs. Over a window of about 2,700 cycles between two reads of ``MOVE_COUNT`` the run measures the LLRs accepted per cycle and the cycles per completed move, and fails above 4 cycles per move or if no page moved.
     - R7, R8, m4
   * - ``latency``
     - Register reset values, read and write of every writable register, unlisted and read-only addresses. Isolated beats and back-to-back consecutive words, each of which must take exactly 10 cycles, then 600 beats of extreme, small and rounding-edge LLRs to two processes with words beyond their pages. ``NOPAGE_COUNT`` is read and cleared.
     - R8, combining arithmetic
   * - ``moves``
     - Six processes stream 16 words at a time with a new process every block while their regions swap at ``MOVE_INTERVAL`` 4, and ``dm_tready`` must stay high on every cycle of a 1,500-cycle window. A process then streams while its pages move and its grant changes through 10, 4, 12, 12 with ``new_block``, 0, 7, 15 and 3 pages, with beats to its kept pages in flight at each grant. At ``MOVE_INTERVAL`` 2, beats change process every one to three beats, half of them stride-16 words, while one carrier moves. Then a change of process on every beat keeps the page-map port busy with reads before each long run of the moving process, so that map writes of its moves follow its own reads; the rows left behind are granted to another carrier. Last, at ``MOVE_INTERVAL`` 6, a shrink of a five-page process races the region change that moves its pages, at eight delays, and its region must then take exactly its quota.
     - R1, R2, R8, case 2, case 3
   * - ``contention``
     - 832 beats presented on every cycle, each to one bank at a time and every bank in turn, with the decoder ready toggling and then random at 30%, and 900 stride-16 beats over eight processes with repeated words, all while the regions of both carriers swap at ``MOVE_INTERVAL`` 2. Then, at ``MOVE_INTERVAL`` 0 (which must act as 2), a one-page process moves between rows 0 and 1 136 times while one of its words is hit every few cycles, so that write-backs to the row meet its open move. The word moves to the next bank at every move, and every seventeenth move has no beats, which shifts the open-move table entry, so that every bank meets the move in every one of its 8 entries. Last, at ``MOVE_INTERVAL`` 2, a 15-page process moves between two regions 15 times while its beats go to local bank 0 of every slice, a round of four beats every seven cycles, two pages further on each round, and one page further on at the start of each pass. Seven cycles is the time a bank port takes for a beat and two move reads when the write-back meets one of those moves (Specification, Move check), so in the passes where the beats line up with the moves only their maintenance credits keep the planner from sending those four banks more moves than their three maintenance entries hold. ``MOVE_COUNT`` must rise by exactly 15 in each pass, and every word of the process is combined once more afterwards.
     - R2, R7, case 4, move check, maintenance credits
   * - ``grants``
     - A grown process receives a row that another process has just released, and a retransmission of the added page must combine with zero. A grant grows a process while beats to its kept pages are in flight. RV0 covering part of a block, then RV2 over the whole block, after a ``new_block`` grant on the same pages and on pages that another process used in between. The memory is filled, the regions change, a grant within quota but without a free row (``NOSPACE``, answered within 64 cycles) is followed by a shrink with the response port stalled at random, and then grants, a ``QUOTA`` refusal, a shrink of a carrier above its quota and a ``new_block`` grant of the same size. Four commands are then answered while ``hc_rsp_ready`` stays low for 80 cycles. Last, all 16 ``REGION`` registers are written in ascending and then in descending order and read back each time, and every carrier takes two pages and is refused a third, with ``USED[c]`` checked for all of them.
     - R5, R6, case 1
   * - ``races``
     - A: a shrink to 0 pages is accepted one to four cycles after a first transmission to the released page, with a beat without a page behind it, and the released row is granted to another process whose retransmission must combine with zero; the same with a move in place of the shrink. A grant that grows a process while one of its beats waits behind beats to one bank, at 48 offsets. B: one page outside its region with beats to one word queued, and exactly one move must follow. C: a page moved out of its region and back at five delays, with 0 or 2 moves and its data intact. D: a region change races a grant of a process of the same carrier at ten offsets, and both processes keep their data.
     - counterexamples A to D, case 2
   * - ``early_beats``
     - Process 3 holds four pages in which every stored LLR is 5. A retransmission of 1 in every lane is accepted one cycle before a ``new_block`` grant of the same four pages, and must leave with 81 in every lane, after which every word of the block must read zero. The same beat ahead of a shrink to one page must leave with its page (``dec_tuser[16]`` 0). Then 20 beats to one bank are followed by a beat of 80 in every lane to another bank, and the ``new_block`` grant is accepted 4, 10 and 16 cycles after that beat, which must combine with the old pages and leave the new block zero.
     - beats accepted before a grant
   * - ``map_port``
     - Beats on every cycle to consecutive words, the process going round 0 to 3 on every beat, so that translation reads the page map on every cycle. A ``new_block`` grant of five pages accepted at about cycle 100 must be answered within 400 cycles (56 without beats), and its pages must then read zero. Four processes of carrier 6 with 15 pages each then have their region moved at ``MOVE_INTERVAL`` 2, once with the process changing on every beat and once on every second beat, and the 60 moves must close within 2,400 cycles, ten times their time at one move every 4 cycles. Every word of the moved processes is combined afterwards.
     - page-map port shared with the planner and the allocator
   * - ``bist``
     - BIST started with beats and a grant waiting at the ports: no transfer is accepted while ``BIST_STATUS`` shows busy, the verdict is done without fail and ``BIST_FAIL`` is 0. Afterwards every ``USED[c]`` is 0, ``REGION`` and ``CTRL`` keep their values, old processes have no page, and the whole memory can be granted again. Five BIST passes follow with a read fault in a different set of macros each time (see below), each of which must end done with fail. After a clean BIST, which must clear the flags of the faulty passes, a region change with the planner on must move nothing, because no row is held.
     - case 6
   * - ``reset_core``
     - Random beats, grants and APB accesses with ``rst_n`` asserted six times at random points for 8.5 to 27.5 cycles, the transfers waiting at the ports being accepted when ready rises. A long core reset with three APB accesses that must end with ``apb_pslverr``. A core reset at 1 to 12 cycles after a ``new_block`` grant of 15 pages is accepted, after which the region must take exactly its quota. Last, every register is read back at its reset value after a core reset that follows writes, moves and beats without a page.
     - R3, R4, m1, m2, case 5
   * - ``reset_both``
     - Resets at their minimum length with random traffic running, from a random start state (``+verilator+rand+reset+2``). ``rst_n`` for 8 cycles starts in every ``clk`` cycle of an APB write and its crossing, at 10%, 50% and 98% of the cycle; ``presetn`` for 4 cycles starts at every half ``pclk`` cycle of an APB write; both start together in every second ``clk`` cycle. The written register must hold its old, reset or written value (never the written value after ``apb_pslverr``), and the first APB access after ``presetn`` rises must complete normally.
     - R4, case 5
   * - ``random`` (seed 1)
     - 4,000 random beats and grants over four carriers with fixed regions, with random gaps, random decoder ready (30% to 100%) and random response ready. ``USED[c]`` and ``NOPAGE_COUNT`` are checked every 1,000 beats.
     - R3, general
   * - ``random`` (seed 2)
     - As seed 1, with the planner on, a random ``MOVE_INTERVAL``, a random ``CG_OPEN`` and the regions of four carriers swapping every 400 cycles.
     - general

BIST faults
^^^^^^^^^^^

The 17 wide macros are numbered 1 to 17 in the order in which they are built and the owner table is number 18.
In fault pass ``j`` (0 to 4) every macro whose number has bit ``j`` set has the fault, so over the five passes each ``BIST_FAIL`` bit collects the number of the macro that it reports.
Bits 0 to 16 must collect 1 to 17 once each, bit 17 must collect 18, and bits 31 to 18 must stay 0.
The fault row is 255 in the first pass, the last word that March C- reads before it waits for the flags, 0 in the second and random afterwards.
The stuck value alternates between passes, so that faults are found both by reads of 0 and by reads of 1.
The order in which the wide macros are built is not known to the testbench, so the check proves that each collar reports exactly one distinct bit, but not which bank a bit belongs to.

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - ``llr_per_cycle``
     - ``workload``
     - 32 times the beats accepted over the window, divided by the window's cycles
   * - ``cycles_per_move``
     - ``workload``
     - the window's cycles divided by the rise of ``MOVE_COUNT`` across it
   * - ``combine_latency``
     - ``latency``
     - the largest number of cycles from the edge that accepts an uncontended beat to the edge at which the decoder can take it

The window of ``workload`` runs between the completions of two ``MOVE_COUNT`` reads, so the count is sampled a few ``pclk`` cycles before each end, which moves the figure by well under 1%.
About half of the rows lie outside their region after every swap, so moves are owed throughout the window.

Queue depths
^^^^^^^^^^^^

``QUEUE_DEPTH`` is a package constant, so the testbench cannot change it.
``tb/run_depths.sh`` (``make depths``) builds the testbench with copies of the package at ``QUEUE_DEPTH`` 2 to 6, runs ``workload`` at each and fails on any failure of the testbench.
The five copies are compiled under one ``make`` with four jobs, which takes about 100 s.
``make ci`` runs it, and it is not part of the sign-off runs.

Coverage and mutants
--------------------

The figures below come from ``signoff run signoff/sbm_top.toml -j 4 --only lock,design,bench,coverage,mutants`` on the RTL of commit ``ee0c716``, with the configuration of that commit and a testbench that was not yet committed when the figures were taken and did not yet have the last part of ``contention``.
Every group passed its bars.
The run also reported the open-item row for mutants as no longer needed, which is the only failure.
The 11 runs took 7.6 s of simulation together.

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - bar
   * - lines
     - 1,155 of 1,155 (100%)
     - 90%
   * - branches
     - 574 of 576 (99.7%)
     - 90%
   * - mutants over all modules
     - 28 of 30 caught (one more proved equivalent and replaced)
     - 26
   * - mutants in control logic
     - 15 of 20 caught
     - 14

No coverage exclusion is used.
The two branches not reached are the clamp of ``MOVE_INTERVAL`` in ``sbm_planner``, whose input is already clamped to 2 or more by the register file, and the arm of ``sbm_translate`` that takes the process-valid bit from a page-map write meeting the read of the same process in stage 2 (see the timing of case 2 under What is not covered).

Every mutant that survives is listed here with the reason.
The slice has a sign-off of its own (``signoff run signoff/sbm_slice.toml --only lock,design,bench,mutants``), which draws its mutants from the slice RTL and runs this testbench with the mutant in all four slices.
In the sign-off of run r16 it caught 26 of 30 over all modules and 16 of 20 in control logic, with one more in each draw proved equivalent and replaced.
With the testbench of commit efcab2a the same draws give 27 of 30 and 16 of 20 (``signoff run signoff/sbm_slice.toml --only mutants -j 2``, 10 minutes).
Its seven survivors are the rows marked slice sign-off, and the row marked caught is the mutant that the last part of ``contention`` was written for.
Local bank ``n`` below is ``g_port[n]`` of every slice.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - mutant
     - why no run fails
   * - bit 2 of entry 4's destination stuck at 0 in the queue-head compare of one bank (``sbm_move_table``)
     - The compare stops a read of a move's destination while the move is in ``READ`` or ``HELD``. No process holds the destination until the planner writes the page map, and it does so only after every bank has written the destination, so no read meets that case. The stuck bit can instead make a queued read of another row wait a cycle or two, which changes no data, and contended latency has no required value.
   * - ``scan_en`` inverted in the test enable of one gather clock gate (``sbm_top``)
     - Equivalent in function. The gate is open in functional mode, and every register behind it loads only under its own condition, exactly as with ``CG_OPEN`` set. With ``scan_en`` high the gate only returns to its functional enable.
   * - the result-register gate enable of one slice stuck at 1 (``sbm_slice``), and ``cg_open`` stuck at 1 in the sum-register gate enable (``sbm_combine``)
     - Equivalent in function, for the same reason: a gate that is always open changes no value that is used, which the runs with ``CG_OPEN`` set show.
   * - bit 7 of the planner's scan pointer inverted (``sbm_planner``)
     - The scan still visits every valid row, in another order. Each move takes the lowest free row of the region when it issues, so the rows held at the end are the same and only the order of the moves differs, which the ports do not show.
   * - bank 15's destination-write count updated in every cycle (``sbm_planner``)
     - The planner then switches the page map without waiting for bank 15. A beat could only read the stale destination if bank 15 were still to read the source when the beat arrived, after the map read and write and stages 3 to 6. A temporary probe (not part of the testbench) saw bank 15 at most 6 cycles behind the other banks over about 1,700 moves of ``contention``, and no run holds it back for longer.
   * - the owner-write term stuck at 0 in the planner's stale-candidate test (``sbm_planner``), caught
     - Caught by the last part of ``races``. The term marks a candidate stale when the owner entry of its row is written in the cycle in which the entry is captured, which happens only when the planner's own switch writes the owner of a destination in the cycle after the scan read it. That part leaves rows 0 and 1 with the owner entries of a released process and moves two pages of carrier 12 into them twice, so that the scan reads row 0 in that cycle in the first pass and row 1 in the second. With the term stuck at 0 the planner takes the row again for the released process, and the read-back of the moved block fails (``dec_`` beats that do not match the model). With this part the top's mutant run (``signoff run signoff/sbm_top.toml -j 3 --only lock,design,bench,coverage,mutants``) catches 28 of 30 and 17 of 20, and the survivors are the other rows of the top above.
   * - ``sram_ce`` of local bank 3 stuck at 1 (``sbm_bank_port``), and ``ce`` stuck at 1 in the macro enable of local bank 1 (``sbm_sram_256x128``), slice sign-off
     - Only power changes. The macro then also reads in idle cycles, while writes still follow ``we``. Read data is used only in the cycle after a combining read (stage 7) or a move read (capture in ``READ``), and the mutant reads the same row in those cycles. At other times the new data can reach only the sum and result registers while ``res_valid`` is low, and the gather ignores a result that is not marked valid.
   * - bit 0 of the registered request tag stuck at 0 (``sbm_slice``), slice sign-off
     - The two low bits of a tag are the number of the slice that carries it, and the gather takes the output slot from bits 3 and 2 alone. The wrong bit on ``res_tag`` of slices 1 and 3 therefore reaches no port of the block, and in slices 0 and 2 the bit is 0 anyway.
   * - the value outside reset of ``maint_credit`` bit 0 stuck at 1, so local bank 0 returns a maintenance credit in every cycle (``sbm_slice``), slice sign-off, caught
     - Caught by ``contention`` with the testbench of commit efcab2a, in the slice's mutant run above. The planner's counts for banks 0 to 3 wrap and stop holding maintenance back, so a move is lost when one of those banks falls more than its three maintenance entries behind the other twelve. Combining alone cannot hold a bank back that far, because its port still serves maintenance in two of every four cycles. The last part of ``contention`` holds the port to seven cycles a beat, with each write-back meeting one of the two moves just read, and the run fails with beats that do not match the model and 14 moves where 15 were due. Before that part was added the mutant survived every run, and a temporary probe had seen at most three entries in those queues.
   * - the registered copy of ``cg_open`` stuck at 1 (``sbm_slice``), slice sign-off
     - Equivalent in function. Every clock gate of the slice is then open, as with ``CTRL.CG_OPEN`` set. Each register behind a gate either loads under its own condition or holds data that is used only while marked valid (specification, Clock gating), so only ``res_tag`` and ``res_llr`` change, and only while ``res_valid`` is low. The ``workload`` run shows the slices with every gate open.
   * - the term of a read sent to ``d`` stuck at 0 in the move check's read wait of local bank 1 (``sbm_move_table``), slice sign-off
     - Only the latency under contention changes. The term holds a read of ``s`` that the check sends to ``d`` while any move of the bank is in ``READ`` or ``HELD``, which matters only if ``d`` is the source or destination of that other move. The planner takes no row as a move source while it is the source or destination of an open move, and a destination is always a free row (Models, Counterexamples). The read of ``d`` therefore finds the word of the finished move, as it would after the wait.
   * - the open-entry test stuck at 0 in the row preload of local bank 3's move table (``sbm_move_table``), slice sign-off
     - Equivalent under the planner's ordering. The mutant loads an entry's rows whenever the port-queue head is a move with that index, even while the entry is open. The planner fills and retires its table in order and reuses an index only after that entry's ``MAINT_CLOSE``, which frees the slice's entry before any later move on the bus arrives, so a queued move never names an open entry. The move table's assertion against a move into an open entry holds in every run.
   * - ``issue_kind == KIND_COMBINE`` inverted in ``read_blocked`` of local bank 1 (``sbm_bank_port``), slice sign-off
     - Only the latency under contention changes. Combining reads then ignore the move check, and first transmissions and requests without a page wait on it instead, although they make no read. A combining request is not raised while an entry is in ``HELD``, so the check can hold it only in a cycle in which a move is in ``READ``. A read of that move's ``s`` then returns the word that the move has just read, and its write-back is replaced or sent to ``d`` as in the design (specification, Move check). Requests reach a move's ``d`` only after the map switch, when every bank has written it, so no read meets ``d`` of a move in ``READ``, and a read sent to ``d`` meets no other open move, as in the row above.

What is not covered
-------------------

* Scan shift: ``scan_en`` and ``test_mode`` are held at 0. The chains exist only in the netlists after placement, and their shift is simulated there (``make scan-shift``, see the Scan document).
* Which bank each of ``BIST_FAIL`` bits 0 to 16 reports. The fault passes show that each collar reports its own distinct bit, but not that bit ``4 * local + slice`` belongs to that bank.
* The saturation of ``NOPAGE_COUNT`` at 65,535 and the wrap of ``MOVE_COUNT``, which need more beats or moves than a run allows.
* Beats that break the controller's rule by arriving while a grant of their process is in progress.
* Beats in flight that a grant would change, apart from those of ``early_beats`` and the shrink under first transmissions of ``races``.
* ``NOSPACE`` while pages are being moved, which is accepted in either outcome.
* Overlapping regions and word offsets of 240 and above.
* Rules internal to the bank port, such as the order of ``comb_done`` and the bound on passing over a maintenance access. They are held by the bank-port model, and the testbench sees only their effect on the data.
* The exact timing of case 2 and of counterexample C. A move writes the page map only in the cycle after its own read of it, and a grant writes it while the beats of its process are held, so no sequence at the ports puts a map write right after a translation read of the same process. Two region writes land about 65 ``clk`` cycles apart, and a move closes in about 30, so a region change cannot be made to meet an open move's destination.
* Latency under contention, which is only required to be bounded.
* Removing the combining-credit check at distribution, or the planner's own test for a process with a grant in progress, from a copy of the RTL was not caught by any run. The write-back slot already limits each bank to one beat every three cycles, and the allocator's wait for open moves covers the second, so neither removal changed an output in these runs.
* Removing the combining read's wait on an open move was not caught either, because reading the source row returns the same data as the held copy.
* Unknown start states. The testbench is two-state, so a flip-flop that no reset has reached yet starts at 0 or 1 and never at X.
  The four-state check (``make four-state``, Icarus on the gate netlists) showed that with both resets at their minimum length the core left reset about 10 ns after power-up, while the APB bridge's request flip-flop was cleared only after the two ``pclk`` cycles of its synchronizer (about 25 ns).
  The register file could then act on a request that no APB master made, and ``dm_tready``, ``hc_cmd_ready`` and ``scan_out[1]`` read X.
  The register file now writes nothing while ``presetn``, synchronized into ``clk``, is asserted (specification, Resets), and the same check passes on the synthesized top with the routed slices.

RTL freeze
----------

The RTL is frozen at commit 97a2931.
The last two changes before the freeze came from the runs: the register file writes nothing while ``presetn`` is asserted (four-state check), and the ingress clock gates open on ``ready`` rather than on an accepted beat (top clock tree, run r12).
Bench, coverage and mutants passed on the frozen RTL.
A later RTL change needs a reason from a report, a review finding or a failing test.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - effect on the netlists
   * - the assertions of ``sbm_shift_queue`` and ``sbm_move_table`` start once ``rst`` has been high for four cycles
     - the top's gate-level simulations failed from random start states, at time 0 with ``queue overrun`` in a slice's combining queue, and at 2 ns in a move table after a one-cycle pulse of the synchronized reset (sign-off of run r13, ``gatesim``)
     - none, the assertions are simulation-only; the top's ``bench`` and ``gatesim`` then passed (22 of 22 runs)
   * - the allocator registers the 16 ``zero_written`` bits as they arrive and counts them in the next cycle, instead of counting them and registering the count; ``zero_seen`` takes the count in the same cycle as before
     - the top's global route of run r20 left setup at -67.4 ps on three endpoints, ``zero_pulses_q[2]`` to ``[4]``, from ``u_slice2/zero_written[3]``: 573 ps from the slice's clock pin to its port, 122 ps of wire buffers across the die and 440 ps of adder tree ahead of the register
     - the top only: 52,258 cells after synthesis (52,373 before); the slice's netlist is unchanged byte for byte. ``bench`` (15 of 15) and ``coverage`` passed on the changed RTL; run r21 is built on it
   * - at a grant's acceptance, translation counts the beats of its process already in the ingress, stage 2 and stage 3 and passes them with the old map, and the drain snapshot waits until they have left stage 3
     - a beat accepted one to a few cycles before a grant for its process was held and translated with the grant's new pages (``test=early_beats`` failed)
     - the top only
   * - translation starts no page-map read for two cycles after it has refused the planner or the allocator the port
     - with a change of process on every beat, a grant got no response and no move closed (``test=map_port`` failed)
     - the top only: 53,053 cells after synthesis with the change above (52,258 before)
   * - the maintenance queue of each bank port and the planner's credits for it are sized by ``MAINT_ENTRIES`` (3) instead of ``QUEUE_DEPTH`` - 1
     - at ``QUEUE_DEPTH`` 2 and 3 compaction took 8.00 and 4.04 cycles per move (``test=workload`` built by ``make depths`` failed)
     - none at ``QUEUE_DEPTH`` 4, where both sizes are 3; the slice's synthesized netlist is unchanged byte for byte. ``bench`` (16 of 16) and ``make depths`` passed on the changed RTL

BIST on the final netlists
--------------------------

``make bist-gatesim`` runs memory BIST on the final netlist of ``sbm_top`` with the final slice netlist in all four slice instances, so the controller, the command bus and all 18 collars are the routed gates.
Icarus simulates the netlists with four-state values and zero delay, with cell models from the SS Liberty (``tests/scan/cell_models.sh``) and the SRAM models of ``tb/bist/``, whose contents start unknown.
The testbench (``tb/bist/bist_gatesim_tb.sv``) holds the traffic ports idle and uses BIST as software does: it reads ``ID``, writes 1 to ``BIST_CTRL``, polls ``BIST_STATUS`` until done and reads ``BIST_FAIL``.
A fault is an option of the SRAM model, set by plusargs: ``+fault_macro`` names one macro instance by its path under ``sbm_top`` (for example ``u_slice2.g_port[1].u_port.u_sram.u_macro``), and one bit of one row then reads a fixed value.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - required
   * - clean
     - none
     - ``BIST_STATUS`` done without fail, ``BIST_FAIL`` 0
   * - bank
     - local bank 1 of ``u_slice2``, row 37, bit 100 stuck at 1
     - done with fail, ``BIST_FAIL`` bit 6 alone
   * - owner
     - owner table, row 200, bit 5 stuck at 0
     - done with fail, ``BIST_FAIL`` bit 17 alone
   * - wrong_macro
     - page map, row 0, bit 127 stuck at 1
     - ``BIST_FAIL`` bit 16 alone, and the testbench, told to expect bit 17, must fail

In every run ``BIST_STATUS`` must show busy before done, and done must come no sooner than the 2,560 cycles of March C-.
Each passing run must also take every macro through exactly 1,280 reads and 1,280 writes, with no access of unknown enable, write enable or address after ``rst_n`` is released.
The target fails if any run misses its requirement or does not finish.
``BIST_TOP_NETLIST`` and ``BIST_SLICE_NETLIST`` select other netlists.

On the top of run r13 with the slice of run r16 every run met its requirement, in about 6 minutes with three runs at once (run record "Memory BIST on the final netlists").
The runs show that March C- reaches every macro through the gates and that a fault is reported at the bit that the Interface document gives for its macro, for one bank, the page map and the owner table.
The other 15 bank bits are not faulted one at a time.
The simulation has no delays, so it says nothing about timing, and BIST with traffic in flight is run only on the RTL (``bist``).
