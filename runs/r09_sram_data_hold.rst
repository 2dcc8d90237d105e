SRAM data pins after the clock tree
===================================

The first clock-tree trial ran on a placed slice without scan (commit ee0c716 with the new clock-tree stage, both corners loaded, clock wires estimated on M5).
Setup and hold were repaired in the same stage, and setup then failed only at the SRAM write-data pins.

::

   wns max -146.93
   tns max -36015.47
   worst slack min 14.93
   455 failing endpoints, every one a wd_in pin of a fakeram_256x128

The path ran from an open-move phase flop through the oldest-entry compare to the select of the 128-bit held word, 1,060 ps after the clock edge at the select's last buffer.
Hold repair at the fast corner then put up to eight buffers on the tail of each data input, because the SRAM wants about 50 ps of hold and the write-back word reaches the same pin through one gate.
Those buffers sit on the shared tail, so they delayed the long path as well.

The held words are written in the order they were opened, so the word to write is always the one after the last written.
A register that turns at every move write now selects it, and the compare of phases no longer reaches the data pins.
A simulation assertion compares the register with the phase compare while a word is held.
The bench passes unchanged (32.00 LLRs a cycle, 2.78 cycles a move, latency 10).

An earlier try of the same stage also showed that hanging an SRAM clock pin on the nearest register's leaf can put it behind a clock gate of the move buffer.
The clock-tree script now only takes leaves of registers that shared the SRAM's clock net before the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS after the tree, slice
     - -146.9 ps
     - see run r10
   * - failing setup endpoints
     - 455 (wd_in only)
     - see run r10
