Setup repair after placement
============================

Run r06 left one top path at -54.7 ps and a few in the allocator's page-valid update at -17 ps or better.
The placement script now runs ``repair_timing -setup`` after the first detailed placement and legalizes again.
The top was placed with ``make place-top`` on commit 2243d03, reading the slice abstract of run r05.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS before (r06)
     - setup WNS after
     - setup TNS after
   * - ``sbm_top``
     - -54.7 ps
     - +5.2 ps (met)
     - 0

The repair resized four instances (two up in size, two to another threshold voltage), and global placement was run again because its inputs changed.
From ``build/sbm_top/place_timing.rpt``::

   Startpoint: u_translate.held_match$_DFF_P_     5.2   slack (MET)
   Startpoint: ingress_process[0]$_DFFE_PP_        9.5   slack (MET)

Both levels now meet the placement target of -47 ps with ideal clocks and before scan insertion.
The slice was not placed again with the new script; its r05 result already met the target, and CI places it with the new script on every landing.
