Top clock tree and global route
===============================

Run r11 took the top from placement through the clock tree to global route (commit 7a1c394), with the slice's timing views written from the slice after its own global route (``ABSTRACT_SOURCE=groute``), because the routed slice was not ready.
Two earlier tries of the top's tree used views from the placed slice and are void: that slice's clock net was still unbuffered there, so its view gave an insertion delay of 815 ps and a 9.7 pF ``scan_en`` pin, and the tree put the top's registers 2.7 ns after the clock pin.

Placement met the period (WNS -4.4 ps, 61% of the L's core with the slices).
After the tree the top's registers sit about 900 ps after the ``clk`` pin, balanced against the slices' own insertion delay of about 450 ps at SS, and 7,920 hold buffers went in.

::

   wns max -206.84
   tns max -32739.04
   worst slack min -81.45

The worst setup paths are the test inputs ``scan_in[3]`` to ``scan_in[10]`` into the slices' scan pins (-207 to -111 ps).
The slice views carry shift arcs, because they are written without the case analysis on ``scan_en``, while the functional SDC of the top gives these ports the 470 ps budget of a functional input.
Then come clock-gate enables in the ingress (-131 ps) and the ports ``dm_tvalid`` and ``hc_cmd_valid`` (-98 and -78 ps).

Global route did not converge.
The flow's run with 50 congestion iterations was stopped after 35 minutes without a result.
The same database routed with five iterations and congestion allowed, once with the flow's layer adjustments and once with lower ones, gave:

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 to M7
     - overflow M2
     - overflow M3
     - overflow M4 to M7
     - total
   * - 0.45 / 0.35 / 0.2 (flow)
     - 15,915
     - 44,462
     - 7,922
     - 68,299
   * - 0.25 / 0.15 / 0.05
     - 5,953
     - 35,655
     - 4,377
     - 45,985

Nine in ten of the reported congestion cells lie over ``u_slice0`` and ``u_slice3``, where the slice abstract blocks M1 to M6 and the cells have no capacity, while M7 carries 3% of the demand.
The rest lie in the spine channel between ``u_slice0`` and ``u_slice3`` and at the foot of the top column.
The spine was planned at 71% of its tracks and counted at 81% from the netlist (floorplan document); with the router's own derating it has less room than the wires that cross it, so the router spills the excess over the slices.
The floorplan of the top has to change before it can be routed: the slices' pin edge, or where ``u_slice3`` stands, decides how many wires cross the spine.
The top was not taken further in this run, so it has no detailed route, GDS or sign-off run.
