Two-word move buffer
====================

The slice synthesized to 52,029 cells against the planned 24,000 (run r05), and the open-move tables held the largest share of its flip-flops: each of the 8 entries of each bank carried a 128-bit word, 4,096 flip-flops a slice, each with its two-cell hold multiplexer.
Only an entry in ``READ`` or ``HELD`` needs its word.
No move read issues while an entry is in ``HELD``, so at most two entries of a bank carry a word, and they are written in the order they were opened.
The words now sit in a buffer of two, taken in turn at each open, and each entry records which one it holds.

The first try failed the bench in test=moves, test=races and the second random run, with wrong words at ``dec_``.
A zero-fill writes the held-data bus while nothing is held, and the old OR-of-entries select gave zero there, while the new select returned a stale buffer word.
The bus is now forced to zero while nothing is held.
A simulation assertion checks the bound of two in every run; it first fired before reset in test=reset_both from a random start state, so the move table's assertions now start at the first reset.

.. list-table:: Synthesis at ``QUEUE_DEPTH`` 4 (``make synth-slice synth-top``)
   :header-rows: 1

   * - figure
     - before (run r05)
     - after
   * - slice cells
     - 52,029
     - 39,376
   * - slice flip-flops
     - 10,830
     - 7,794
   * - slice clock gates
     - 55
     - 31
   * - slice cell area
     - 6,993 um2
     - 5,225 um2
   * - top cells
     - 51,431
     - 51,431
   * - block total (four slices and the top)
     - about 259,500
     - 208,935

The bench passes with the same figures as before: 32.00 LLRs a cycle, 2.78 cycles a move and a latency of 10 (``make bench``, commit ee0c716).
The total is still 1.85 times the planned 113,000.
What is left is the combining queues (4,096 flip-flops a slice, set by ``QUEUE_DEPTH`` and the 256-bit beat), the top's reorder window (4,096) and the hold multiplexers of every stored bit, none of which can go without cutting function.
This is the second attempt at the size; the first was ``QUEUE_DEPTH`` (run r02).
