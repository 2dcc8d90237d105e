Top floorplan, clock gates and route
====================================

Run r12 took the top from synthesis to detailed route with the frozen RTL (commit 97a2931), against the routed slice's views (run r10).

Why run r11 overflowed
----------------------

A global route of the placed top with M8 in the router's range at zero capacity overflowed 20,952 times, against 68,299 with M7 as the top layer, on the same database.
The router takes a layer as blocked over a block when the block's obstruction lies under it and the layer range ends above it, so M7 had no capacity over any slice.
A test with one slice and ten nets across it showed the same: with M2 to M7 the nets went round the slice on M5, with M2 to M8 (M8 at zero capacity) they crossed it on M7.
Every vertical wire over a slice was therefore counted as overflow, which was most of run r11's figure.
The top now routes globally with M8 in range and no capacity on it, and detailed routing stops at M7.
Placement in routability mode uses the same setting.

The rest of the overflow lay in the spine and at the hub by the notch corner, where the buses of all four slices, the gather funnel and the ``dec_`` pins meet.
The spine has lost its rows west of the junction, so no cell pins or followpin rails take its M2 and M3 tracks.
The top's layer adjustments are lower than the slice's (M2 0.3, M3 0.2, M4 to M7 0.1), because most of its wires run in channels with no cells.
At placement this gave 4,834 overflows after five iterations, against 18,163 with the slice's adjustments.

Clock gates
-----------

After the tree of an earlier top (commit 7a1c394 RTL), the ingress gate enables missed setup by 91 ps: the enable came from ``dm_tvalid``, and the gate's clock arrived about 210 ps before its registers'.
The ingress gates now open whenever their register may load (specification, Clock gating).
Every gate in front of more than 32 registers is split by location before the tree (253 clones).

The clones did not bring the gates closer to their registers' latency, and with them the tree's skew rose: hold repair after the tree put in 14,349 buffers, against 7,920 in run r11, and strings of them on shared start points cost setup.

::

   wns max -166.10
   tns max -88110.52
   worst slack min -39.33
   Design area 98861 um^2 63% utilization.

The worst paths run from ``u_translate.s2_process`` to the planner's ``written`` registers through ten hold buffers (about 300 ps).

Global route
------------

The flow's global route of this database, with 30 congestion iterations and overflow allowed, ran for more than two hours on one thread and was stopped.
Its log showed why: each time the router dropped a clock net's non-default rule to relieve congestion, it began its overflow iterations again, and the gate clones had added about 250 such root nets.
With the tree's non-default rules taken off before routing and five iterations, the same database routed globally in about ten minutes:

::

   8,188 overflows in 5,708 congestion cells (two-dimensional report)
   worst slack max -224.34
   worst slack min -68.80

The slacks are from global-route parasitics before repair.
Setup repair on that route reached -170.3 ps, with 2,528 endpoints still failing, the worst at the translation gate's enable.
Hold repair had not finished 20 minutes later, so the global-route database was not written, and detailed route, GDS and the top's sign-off run were not reached in run r12.

What failed, and what comes next:

* The clones did not help. The next top run should drop them and bring the gates' enables under the registers' latency by other means.
* Hold buffers after the tree sit on start points that also feed setup-critical logic (ten in a row on the worst path). Less skew in the tree is needed before the top can close.
* The hub still overflows. The buses of the four slices meet at the notch corner, and the channels keep their 12 um.

The placed top is in ``place_top.png``: the spine between ``u_slice0`` and ``u_slice3`` is empty, and the top logic fills the column, the north strip and the strip under the notch.
