Protocol models
===============

The ordering rules of the bank ports, the allocator and the defragmentation planner are checked with two Rumur (Murphi) models in ``model/``.
The command model follows grants, zero-fills, page moves and combining beats as messages between the top and the bank ports.
The bank-port model follows one bank port cycle by cycle, with its queues, open-move table and move buffer, against a top that may issue any legal sequence of beats, grants and moves.
Both models are run by ``make model`` (Rumur from the distribution package, verifiers compiled with ``cc -O2 -mcx16``), which fails on any error or on a run longer than five minutes.

Properties
----------

Both models hold a reference value for every stored word: the page it belongs to and a version number that each combining write raises by one.
A beat takes the expected version when it leaves translation, so the versions follow acceptance order.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A row belongs to at most one process page. Every SRAM write goes to a row that the writing page owns, so a released row is never written by a late request. The page map names only rows that the page owns. In the command model the owner table agrees with the reference owner for every valid row outside a grant or a move.
   * - data
     - Every combining read finds the page's data at the expected version, and every combining write lands where the page map says the page is, taking the open moves of the bank into account. The write of a move destination carries the last value stored to the page.
   * - order
     - Two beats to one word combine in acceptance order: the second reads the version that the first stored.
   * - deadlock
     - Command model: the host may stop its inputs at any point, after which a state from which no beat, grant or move can advance is a deadlock. Bank-port model: with no new input and the datapath slot free, every queued request and move finishes within 10 cycles, and a pending maintenance access is never passed over for more than 2 consecutive cycles.
   * - messages
     - A pulse or operation that the receiving state does not expect is an error: ``comb_done`` with nothing outstanding, ``move_written`` or ``zero_written`` with no such operation open, ``MAINT_CLOSE`` of an entry not in WRITTEN, ``MAINT_MOVE`` into a busy entry, and any queue overrun.

Command model
-------------

The command model (``model/command.m``) contains the page map, owner table, page-valid vector, translation register with its page-map read in flight, the drain counters, the allocator, the planner and one bank port per bank.
Each rule is one message or one atomic step of a unit.
A bank port serves its combining queue, write-back slot, port queue and open-move table in the order and with the move check of the Bank port section, with the move phases READ and HELD merged.
The host sends at most one beat in flight per process and keeps a process's beats off the input from a grant until its response.
Software may switch the carrier's region at any time between all rows and rows 1 and 2, which makes the planner move row 0.

.. list-table:: Command model sizes
   :header-rows: 1

   * - item
     - size
   * - processes (one carrier)
     - 2
   * - pages per process
     - 0 or 1
   * - rows
     - 3
   * - banks
     - 2
   * - open-move table entries
     - 1
   * - maintenance entries per bank
     - 1
   * - ingress beats
     - 2
   * - versions
     - 2 (counted modulo 2)

Bank-port model
---------------

The bank-port model (``model/bankport.m``) steps one bank port a clock edge at a time through stages 4 to 8.
It contains the distribution register and the combining credits, the slice input registers, the combining queue and its bypass, the port queue, the write-back slot, the read and sum registers, the open-move table and the SRAM output register that captures move data.
The arbiter, its priority and the move check follow the RTL of ``sbm_bank_port`` and ``sbm_move_table``, which keeps the priority order of the Bank port section, and no other stall or bypass is modelled.
Beyond that section, the port-queue head also waits while the write-back slot is full and in a cycle in which a combining read holds the port, even when the move check cancels that read.
Another bank of the slice may take the datapath slot in any cycle.
The top may translate a beat (combine, first transmission, or no page), allocate a row with its zero-fill, release a page after its drain, issue a move, switch the map after ``move_written`` and close a drained move, subject to the credits.
Pulses reach the top in the cycle they are raised, which is earlier than in the RTL, so the model does not rely on the pulse latency.

.. list-table:: Bank-port model sizes
   :header-rows: 1

   * - item
     - size
   * - pages
     - 2
   * - rows
     - 3
   * - ``QUEUE_DEPTH``
     - 2
   * - maintenance entries and credits (``MAINT_ENTRIES``)
     - 3
   * - open-move table entries
     - 2
   * - requests in flight
     - 2
   * - versions
     - 2

Results
-------

The command model's figures were measured by one run of ``make -C model`` with four verifier threads, and the bank-port model's by ``make -C model bankport THREADS=2``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - memory
     - result
   * - command
     - 35,697,612
     - 167,374,840
     - 175 s
     - 2.0 GB
     - no error, no deadlock
   * - bank port
     - 1,987,496
     - 18,638,445
     - 70 s
     - 0.12 GB
     - no error

Copies of the bank-port model with ``QUEUE_DEPTH`` at 3 and at 4 explore the same 1,987,496 states without error, because the combining queue never holds more than the two requests in flight.

Each of the following rules was taken out of a copy of the models, and each copy failed: the second snoop comparison of the translation register, the zero-fill of added pages, the wait of a grant for the process's open moves, the one-cycle wait of a write-back while its move is in READ, and the port cycle taken by a write-back that replaces held data.
The copies of the bank-port model fail as follows, and the two bound copies show that its bounds above are tight for its sizes.

.. list-table::
   :header-rows: 1

   * - copy of the bank-port model
     - error
   * - a write-back to ``s`` in READ replaces the move word at once
     - ``move lost a write``
   * - a write-back to ``s`` in READ is written to ``s``
     - ``write-back off the page map``
   * - the held move write issues in the cycle of a replacement
     - ``move lost a write``
   * - maintenance bound of 1 cycle
     - ``maintenance starved``
   * - drain bound of 9 cycles
     - ``pending work does not drain``
   * - one maintenance entry and two credits
     - ``port queue overrun``

Counterexamples
---------------

The models found four sequences that the rules of the Bank port and Allocation sections allow and that lose data or corrupt a page map.
Each is answered by a rule that the design now keeps.

.. list-table::
   :header-rows: 1

   * - model
     - sequence
     - rule
   * - bank port
     - P's combining request reads row s and reserves the write-back slot. A grant shrinking P snapshots one outstanding request in the bank. A request without a page then issues (it needs no write-back slot) and pulses ``comb_done`` first, so the snapshot reaches zero and s is released while P's write-back is still pending. The same holds for the drain before a move closes.
     - A ``KIND_NOPAGE`` request also waits until the write-back slot is free, so ``comb_done`` of a bank stays in issue order.
   * - bank port
     - A move of row s is open. Row s is still valid and outside the region, so the planner's scan finds it again and issues a second move of s. The write-backs of the bank follow the first entry only.
     - The planner takes no row as a move source while it is the source of an open move.
   * - bank port
     - A move 1 to 0 is switched, and a beat translated with the old map is still queued for row 1. The region then changes and the planner moves row 0 to row 2. The queued write-back to row 1 is sent to row 0 after the bank has read row 0 for the second move, and the value is lost.
     - The planner takes no row as a move source while it is the destination of an open move. The move check therefore never needs to follow a chain of moves.
   * - command
     - A grant gives P the free row 0 and sets its page-valid bit. Before the owner-table write, software changes the region so that row 0 is outside it. The planner reads the stale owner entry of row 0 and moves the row on behalf of another process, whose page map it then rewrites.
     - The planner issues no move while a grant is in progress.

The testbench run ``test=races`` replays the four sequences at the ports.
The first two are caught there when their rule is removed from a copy of the RTL; the fourth was not tried that way.
The third is not reachable from the ports with the present planner, because two region writes land about 65 cycles apart and a move closes in about 30, so its rule rests on the model alone.

Decisions
---------

The models fix the following points, which the RTL keeps:

* The write-back slot counts as busy from the arbiter cycle of a ``KIND_COMBINE`` or ``KIND_FIRST`` request until its write-back is issued or absorbed. A free slot therefore means an unreserved slot, and the single slot cannot be overrun at stage 8.
* A ``KIND_FIRST`` or ``KIND_NOPAGE`` request makes no SRAM access, so the port may serve maintenance in its cycle.
* A combining write-back to s while the move is in READ waits one cycle, and the port serves no other access in that cycle. The move data are captured from the SRAM output in the cycle after the read, and a replacement made earlier would be overwritten. A write-back to s in HELD also waits while another entry is in READ, because the move buffer loads the SRAM output in that cycle.
* A combining write-back to s while the move is in HELD replaces the held data and takes the port cycle. The entry's write of d sends its registered data, so a write of d in the same cycle would drop the replacement.
* No combining read is issued while a table entry is in HELD, so the held move write goes first and a read of s in HELD is held back as the Bank port section states. A combining read also waits while an entry in READ has its row as source or destination, and a read that the move check sends to d waits while any entry is in READ.
* The drain snapshot taken after the planner's map write counts the requests issued in its own cycle, because they were translated with the old page-map word.
* Row s is released in the cycle in which ``MAINT_CLOSE`` is sent. The close travels the maintenance bus ahead of any later zero-fill of s and frees the table entry at the slice input register, so no access to s is redirected after the release.

What the models leave out
-------------------------

The command model has one page per process, one carrier and one open move at a time, so the allocator's handling of several added pages and the queueing of moves behind each other are covered only by the bank-port model and the testbench.
It merges the move phases READ and HELD and does not model latency.
The bank-port model has one bank and two open moves, and with three rows the two entries are not both open at once.
For the same reason its port queue never holds more than a zero-fill and a move, so the third maintenance entry and its credit are not used, and a copy with four credits passes.
Two move reads in consecutive cycles are not reached either.
Both are reached with three pages and five rows, but that run does not finish in five minutes.
After 465 s and 10.5 million states with two verifier threads it stopped on the drain bound.
Two moves and two combining requests queued together take more than 10 cycles, and the bound holds only at the sizes above.
Neither model covers BIST, resets, quota and NOSPACE figures beyond the refusal itself, the gather and its reorder window, or a host that sends beats of a process during its grant.
