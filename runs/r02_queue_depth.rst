Queue depth against the move rate
=================================

``QUEUE_DEPTH`` is to be set, within 2 to 6, to bring the placed total nearest the planned 113,000 cells.
The first synthesis at depth 4 gave 52,758 slice cells and 49,746 top cells (run r01), about 261,000 in all, so the smallest depth would be chosen on size alone.
The workload run was repeated at each depth with ``DEPTHS="2 3 6" tb/run_depths.sh``, and at depth 4 by ``make bench``.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - ``llr_per_cycle``
     - ``cycles_per_move``
     - verdict
   * - 2
     - 32.00
     - 7.98
     - misses the move goal (at most 4)
   * - 3
     - 32.00
     - 4.05
     - misses the move goal
   * - 4
     - 32.00
     - 2.8
     - meets both
   * - 6
     - 32.00
     - 2.64
     - meets both

The cause is the maintenance credit loop.
A bank returns a credit about five cycles after the planner spends it (hub register, slice input register, queue, arbiter), and a depth of ``d`` leaves ``d - 1`` credits for moves and zero-fills.
One credit therefore allows about one move per five cycles, and two credits only just fail to reach one per four once combining takes its share of every port.
The requirements state that the depth changes only the latency under contention, which holds from depth 4 upwards, so the depth stays at 4, the smallest that meets every goal.
The cell total remains far above the estimate at any depth (see the README's size row).
