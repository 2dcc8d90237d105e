Slice ECO on the routed database
================================

Run r14 tried ``flow/scripts/eco.tcl`` (``make eco-sbm_slice``) on a copy of the routed slice of run r10, outside ``build/``.
The stage reads ``route.odb``, buffers the input ports that meet logic, repairs hold at FF to 8 ps, legalizes only the new cells, reroutes the touched nets and writes ``eco.odb``.
It does not feed the fill stage yet.

Why the first attempt rerouted the whole slice
----------------------------------------------

An earlier form of the script extracted parasitics in the ECO session itself.
``extract_parasitics`` rewrites every wire of the database it runs on and drops the detailed router's patch shapes: a DEF of ``route.odb`` holds 80,568 patch rectangles, and after extraction in the same session 604, with the via count unchanged (536,530).
The router then saw damage over the whole block:

::

   extraction in the ECO session       Completing 30% with 633369 violations.
   extraction in a session of its own  Completing 30% with 249 violations.

The stage now extracts ``route.odb`` in a separate OpenROAD session.
The fill stage is not affected, because it writes its database and DEF before it extracts.

With the guides of every net kept, track assignment laid out the whole block again (232,838 wires), and with only the touched nets' guides it laid out 1,190 wires.
Both were tried (below), and the stage keeps the guides of every net.
The incremental global route is opened before the first buffer goes in, since the router records edits only while it is open.

Patch
-----

The session's timing, with its own extraction at both corners, matches the slice's sign-off figures before the patch (+9.58 ps setup at SS, -2.50 ps hold at FF).

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after, estimated before routing
   * - input ports that meet logic
     - 9
     - 0 (``req_kind[1]``, ``req_row[1]`` to ``req_row[6]``, ``req_valid``, ``test_mode`` buffered)
   * - hold at FF
     - -2.50 ps
     - +5.95 ps
   * - setup at SS
     - +9.58 ps
     - +9.58 ps
   * - cells added
     -
     - 251 (9 port buffers, 242 hold buffers in two rounds)

The hold buffers are ``BUFx2_ASAP7_75t_R``, since the HB delay cells are barred with every ``*xp*`` cell.
``g_port[1].u_port.u_sram.u_macro/addr_in[3]`` kept 6.0 ps of hold, because its setup had only 12.9 ps of room after two buffers.
The figures after the patch have no wire parasitics on the new nets.

Detailed route
--------------

Three routed attempts stopped in the router's third pass, the second with these lines:

::

   [INFO DRT-0199]   Number of violations = 2431.
   [INFO DRT-0199]   Number of violations = 321.
   [ERROR DRT-1231] Pin g_port\[1\].u_port.u_llr_queue.entry\[373\]$_DFFE_PP_/SE does not have access point

The first attempt rerouted the 485 touched nets (647 and 252 violations after its first two passes) and the second also the nets of every cell in the rows beside a new cell (1,383 nets).
The pin's net was touched by neither, and no new cell lies within 5 um of its flop.
The third attempt kept the guides of every net and stopped the same way on another scan-enable pin, after 1,906 and 330 violations:

::

   [ERROR DRT-1231] Pin g_port\[2\].u_port.u_move_table.words\[19\]$_DFFE_PP_/SE does not have access point

Every pin that the router gave up on was the SE pin of a scan flop whose net was not touched, and the cause has not been found.
Pin access took 8 to 11 minutes and each of the first two passes about half an hour on four threads, so a clean ECO route of the slice would take over an hour at this rate.

What was not done: no ``eco.odb`` was written, so the hold, setup and port figures after routing, the router's final count and the slice's sign-off on a patched database are missing.
Next steps are to reroute the net of a pin that DRT-1231 names and run the detailed route again, and to find why an untouched pin loses its access.
