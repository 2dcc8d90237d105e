Static IR maps
==============

The maps show the static drop of each rail of both levels under the power virus, the bench run ``test=workload`` that the sign-off simulates on each final netlist at TT.
The first maps came from the routed slice of run r16 (``final.odb`` 7935aa472f07) and the routed top of run r13 (``final.odb`` 1f4f82999b9c), which was built on the slice of run r10; those of run r23 below replace them.

Run r24
-------

The top's maps were drawn again from run r24, whose ECO puts M7 straps over the owner table (``runs/r24_top_eco.rst``): sign-off's IR check alone ran on the top (``signoff run build/ir_maps/top/ir.toml --only ir -j 2``, as ``make ir-maps-runs`` runs it) in the checkout of commit 3a0b681, the four slice runs of run r23 were copied into the same folder (the slice of run r18 is unchanged), and ``make ir-maps-draw IR_SLICE_RUN="run r18" IR_TOP_RUN="run r24"`` drew all six pictures, which are committed.
The top's run ended with an error only because ``signoff/pending`` at that commit still held the VDD row that nothing fails under; the drop itself passes.
Run r24's layout lost the router's patch shapes of its signal wires (``runs/r24_top_eco.rst``); its supply grid and cells, which this check reads, are whole.
The printed table, top and sums:

::

   VDD: drop at virus power, at 1.25 times, and share of 3% at 1.25 times
     top (pass, limit 1.7%)                 8.02 mV  1.146%  1.432%  47.7%  clkbuf_3_5_0_u_distribute.g_slice[0].u_gate.u_icg_far_0 (132.300, 165.510)
     u_slice2, top and slice               11.28 mV  1.612%  2.014%  67.1%  memory_clock_buffer_1 in u_slice2
     worst slice and worst top, summed     11.88 mV  1.697%  2.122%  70.7%  budget view
   VSS: drop at virus power, at 1.25 times, and share of 3% at 1.25 times
     top (pass, limit 1.7%)                11.39 mV  1.628%  2.034%  67.8%  place9604 (201.744, 328.320)
     u_slice0, top and slice               11.53 mV  1.647%  2.059%  68.6%  hold8042 in u_slice0
     worst slice and worst top, summed     15.08 mV  2.154%  2.692%  89.7%  budget view
   slice run r18 (final.odb aa56f23611bb), 54.1 mW; top run r24 (final.odb 923c7a5c869b), 272.0 mW, in which each slice counts 54.15, 54.15, 54.15, 54.15 mW

The owner table no longer holds the worst VDD node (12.24 mV in run r23, 4.1 mV now); the worst is the clock buffer at (132.3, 165.5) um that was the worst standard cell in run r23 (7.97 mV then, 8.02 mV now).
The worst slice and the worst top summed take 70.7% of the 3% on VDD (run r23: 95.8%) and 89.7% on VSS (run r23: 90.5%) at 1.25 times virus power.
The slice rows are run r23's, unchanged.

Run r23
-------

The maps were drawn again by ``make ir-maps IR_MAPS_JOBS=3 IR_SLICE_RUN="run r18" IR_TOP_RUN="run r23"`` at commit 8a17bff, from the routed slice of run r18 and the top of run r23 after its ECO, three runs at a time beside run r23's rule deck (about 37 minutes in all); the committed pictures are now these.
The target ends with an error because the top's VDD drop misses its 1.7% (1.748%), which the maps still show.
Its printed table:

::

   VDD: drop at virus power, at 1.25 times, and share of 3% at 1.25 times
     slice over its own pins                3.19 mV  0.456%  0.569%  19.0%  memory_clock_buffer_1 (19.332, 170.370)
     slice u_slice0, u_slice3 (x 0)         3.86 mV  0.552%  0.690%  23.0%  memory_clock_buffer_1 (19.332, 170.370)
     slice u_slice1 (x 139.104)             3.77 mV  0.539%  0.674%  22.5%  memory_clock_buffer_1 (19.332, 170.370)
     slice u_slice2 (x 278.208)             3.53 mV  0.504%  0.630%  21.0%  memory_clock_buffer_1 (19.332, 170.370)
     top (fail, limit 1.7%)                12.24 mV  1.748%  2.185%  72.8%  u_control.u_tables.u_owner_table.u_macro (198.418, 304.128)
       worst standard cell                  7.97 mV  1.139%  1.424%  47.5%  clkbuf_3_5_0_u_distribute.g_slice[0].u_gate.u_icg_far_0 (132.300, 165.510)
     top at the node of u_slice0            6.38 mV  0.911%  1.139%  38.0%  the slice's supply node in the top
     u_slice0, top and slice               10.24 mV  1.463%  1.829%  61.0%  memory_clock_buffer_1 in u_slice0
     top at the node of u_slice1            4.66 mV  0.666%  0.833%  27.8%  the slice's supply node in the top
     u_slice1, top and slice                8.44 mV  1.206%  1.507%  50.2%  memory_clock_buffer_1 in u_slice1
     top at the node of u_slice2            7.75 mV  1.108%  1.385%  46.2%  the slice's supply node in the top
     u_slice2, top and slice               11.28 mV  1.612%  2.014%  67.1%  memory_clock_buffer_1 in u_slice2
     top at the node of u_slice3            6.53 mV  0.932%  1.165%  38.8%  the slice's supply node in the top
     u_slice3, top and slice               10.39 mV  1.484%  1.855%  61.8%  memory_clock_buffer_1 in u_slice3
     worst slice and worst top, summed     16.10 mV  2.300%  2.875%  95.8%  budget view
   VSS: drop at virus power, at 1.25 times, and share of 3% at 1.25 times
     slice over its own pins                3.14 mV  0.449%  0.561%  18.7%  hold8042 (19.413, 170.100)
     slice u_slice0, u_slice3 (x 0)         3.62 mV  0.518%  0.647%  21.6%  hold8042 (19.413, 170.100)
     slice u_slice1 (x 139.104)             3.68 mV  0.526%  0.658%  21.9%  hold8042 (19.413, 170.100)
     slice u_slice2 (x 278.208)             3.63 mV  0.518%  0.648%  21.6%  hold8042 (19.413, 170.100)
     top (pass, limit 1.7%)                11.52 mV  1.646%  2.057%  68.6%  place9604 (201.744, 328.320)
     top at the node of u_slice0            7.90 mV  1.129%  1.411%  47.0%  the slice's supply node in the top
     u_slice0, top and slice               11.53 mV  1.647%  2.059%  68.6%  hold8042 in u_slice0
     top at the node of u_slice1            7.07 mV  1.010%  1.263%  42.1%  the slice's supply node in the top
     u_slice1, top and slice               10.76 mV  1.537%  1.921%  64.0%  hold8042 in u_slice1
     top at the node of u_slice2            7.65 mV  1.093%  1.366%  45.5%  the slice's supply node in the top
     u_slice2, top and slice               11.28 mV  1.611%  2.014%  67.1%  hold8042 in u_slice2
     top at the node of u_slice3            7.61 mV  1.087%  1.358%  45.3%  the slice's supply node in the top
     u_slice3, top and slice               11.23 mV  1.605%  2.006%  66.9%  hold8042 in u_slice3
     worst slice and worst top, summed     15.20 mV  2.172%  2.715%  90.5%  budget view
   slice run r18 (final.odb aa56f23611bb), 54.1 mW; top run r23 (final.odb 6a6989bfc9aa), 272.0 mW, in which each slice counts 54.15, 54.15, 54.15, 54.15 mW

The worst VDD node of the top is still the owner table's supply node, an estimate that rests on the macro power of the limits and the macro's typical-only view; the worst standard cell is a clock buffer at the junction of the spine and the first channel (1.139%).
The worst slice and the worst top summed take 95.8% of the 3% budget on VDD and 90.5% on VSS at 1.25 times virus power (run r13: 104.3% on VDD).
The sections below are the record of the first maps, of runs r16 and r13.

How they are made
-----------------

``make ir-maps`` (``flow/irmaps.mk``) runs sign-off's IR check alone (``signoff run ... --only ir -j 2``) five times, two at a time, each into its own folder under ``build/ir_maps``:

- the slice with its own configuration, fed over its 96 M6 pin shapes;
- the slice at x 0 (``u_slice0`` and ``u_slice3``), 139.104 (``u_slice1``) and 278.208 (``u_slice2``), fed only where the top's M7 straps cross its M6 pins, with the points of ``scripts/slice_feed_points.py`` as in ``make slice-ir-positions``;
- the top with its configuration, fed at its 234 VDD and 222 VSS bump points.

The check writes the voltage at every instance's supply node (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``).
``scripts/ir_maps.py`` reads these files with each run's report, IR script, log and exported DEF, takes the worst node in each 1.08 um tile, draws the pictures with KLayout's Python module and prints the table below.
It fails, and draws nothing, when a report, a voltage file or a log is missing or holds a line it cannot read, when a map's worst node is not the report's worst, when a slice run is of another database, or when a slice placement given to it is not where the top's DEF puts that instance.
The maps here were made with the target's two halves (``make ir-maps-runs``, then ``make ir-maps-draw``) in a checkout of these files with copies of both databases under ``build/``. The runs took 14 to 18 minutes each and 50 minutes in all.

The sign-off configuration has no setting that scales power (its ``[power]`` table takes the mode, corner, workload, window, feed points, rail voltages and per-macro power), so no configuration was added.
A static solve is linear in the cell currents, so every figure at 1.25 times virus power is the virus figure multiplied by 1.25, and the 3% budget at 1.25 times is 2.4% at virus power.

.. list-table::
   :header-rows: 1

   * - picture
     - contents
   * - ``ir_slice_VDD.png``, ``ir_slice_VSS.png``
     - the slice at virus power, over its own pins and at its three distinct placements, with the feed points dotted and the colour scale ending at the slice's 0.7%
   * - ``ir_top_VDD.png``, ``ir_top_VSS.png``
     - the top at virus power, each slice drawn as the single node that the top's solver gives it, with the colour scale ending at the top's 1.7%
   * - ``ir_block_VDD_125.png``, ``ir_block_VSS_125.png``
     - both levels at 1.25 times virus power, each slice's own map at its placement added to the top's drop at that slice's node, with the colour scale ending at 3%

Power and estimates
-------------------

The slice draws 54.1 mW and the top 268.0 mW, in which each slice counts with the 54.13 mW of the run r16 slice's own sign-off (the check finds a hardened block's power by its GDS).
Every SRAM draws the 5 mW (256x128) or 2 mW (256x32) of the limits on top of what its typical-only Liberty view states, so every figure below is an estimate.
The top's solver gives each macro one supply node that carries its whole current, so the figures at an SRAM's node and at a slice's node rest most on these powers and are marked as estimates.

Worst drop per rail
-------------------

The share is of the 3% budget at 1.25 times virus power.
The slice's part of the budget is 0.7% at virus power (29.2% of the budget) and the top's is 1.7% (70.8%).

.. list-table::
   :header-rows: 1

   * - rail
     - figure
     - at virus power
     - at 1.25 times
     - share of 3%
     - location
     - run
   * - VDD
     - slice over its own pins (its sign-off)
     - 0.462% (3.23 mV)
     - 0.578%
     - 19.3%
     - ``hold7917`` (19.413, 170.370)
     - r16
   * - VDD
     - slice at x 0 (``u_slice0``, ``u_slice3``)
     - 0.561% (3.93 mV)
     - 0.701%
     - 23.4%
     - ``hold7917`` (19.413, 170.370)
     - r16
   * - VDD
     - slice at x 139.104 (``u_slice1``)
     - 0.548% (3.83 mV)
     - 0.685%
     - 22.8%
     - ``hold7917`` (19.413, 170.370)
     - r16
   * - VDD
     - slice at x 278.208 (``u_slice2``)
     - 0.512% (3.58 mV)
     - 0.639%
     - 21.3%
     - ``hold7917`` (19.413, 170.370)
     - r16
   * - VDD
     - top, at an SRAM's node (estimate)
     - 1.941% (13.59 mV)
     - 2.427%
     - 80.9%
     - owner table ``u_control.u_tables.u_owner_table.u_macro`` (198.418, 304.128)
     - r13
   * - VDD
     - top, worst standard cell
     - 1.180% (8.26 mV)
     - 1.475%
     - 49.2%
     - ``place10852`` (133.596, 176.850), at the junction of the spine and the first channel
     - r13
   * - VDD
     - top at the node of ``u_slice2`` (estimate), the worst of the four
     - 1.107% (7.75 mV)
     - 1.384%
     - 46.1%
     - ``u_slice2``
     - r13
   * - VDD
     - ``u_slice2``, top and slice added
     - 1.619% (11.33 mV)
     - 2.023%
     - 67.4%
     - ``hold7917`` in ``u_slice2``
     - r13 and r16
   * - VDD
     - worst slice and worst top, summed
     - 2.502%
     - 3.128%
     - 104.3%
     - at no single place
     - r13 and r16
   * - VSS
     - slice over its own pins (its sign-off)
     - 0.449% (3.15 mV)
     - 0.562%
     - 18.7%
     - ``memory_clock_buffer_1`` (19.332, 170.100)
     - r16
   * - VSS
     - slice at x 0 (``u_slice0``, ``u_slice3``)
     - 0.519% (3.64 mV)
     - 0.649%
     - 21.6%
     - ``memory_clock_buffer_1`` (19.332, 170.100)
     - r16
   * - VSS
     - slice at x 139.104 (``u_slice1``)
     - 0.529% (3.70 mV)
     - 0.661%
     - 22.0%
     - ``memory_clock_buffer_1`` (19.332, 170.100)
     - r16
   * - VSS
     - slice at x 278.208 (``u_slice2``)
     - 0.522% (3.65 mV)
     - 0.652%
     - 21.7%
     - ``memory_clock_buffer_1`` (19.332, 170.100)
     - r16
   * - VSS
     - top, at an SRAM's node (estimate)
     - 1.516% (10.61 mV)
     - 1.895%
     - 63.2%
     - owner table (198.418, 303.744)
     - r13
   * - VSS
     - top, worst standard cell
     - 1.109% (7.76 mV)
     - 1.386%
     - 46.2%
     - ``memory_clock_buffer_1`` (183.276, 414.180), at the page map's northwest corner
     - r13
   * - VSS
     - top at the node of ``u_slice0`` (estimate), the worst of the four
     - 1.127% (7.89 mV)
     - 1.408%
     - 46.9%
     - ``u_slice0``
     - r13
   * - VSS
     - ``u_slice0``, top and slice added
     - 1.646% (11.52 mV)
     - 2.058%
     - 68.6%
     - ``memory_clock_buffer_1`` in ``u_slice0``
     - r13 and r16
   * - VSS
     - worst slice and worst top, summed
     - 2.045%
     - 2.556%
     - 85.2%
     - at no single place
     - r13 and r16

The slice holds its 0.7% at every placement on both rails, and feeding it only at the M7 crossings adds 0.05 to 0.10 points to the figure over its own pins.
Its worst point on both rails is at the north edge beside ``memory_clock_buffer_1``, at the west end of the logic column.

The top misses its 1.7% on VDD only at the owner table's node, which carries the 256x32 macro's whole current with its 2 mW estimate.
Its worst standard cell is at 1.180% on VDD and 1.109% on VSS.
The top's drop at the four slice nodes is 0.66% to 1.11% on VDD and 1.01% to 1.13% on VSS.

Added place by place, the two levels stay within 3% at 1.25 times on both rails: VDD reaches 2.43% at the owner table and 2.02% in ``u_slice2``, and VSS 1.90% at the owner table and 2.06% in ``u_slice0``.
The budget as split between the levels is not met on VDD, because the top's worst (80.9% of the budget against its 70.8%) and the slice's worst (23.4%) add to 104.3%, although they lie at different places.

What the maps leave out
-----------------------

- The top's solver gives each slice one node for its whole current, and each slice run holds every crossing at an ideal supply, so the spread of the top's grid voltage over a slice's crossings is in neither map. The added figures stand for it with the drop at that slice's node.
- The top of run r13 sits on the slice of run r10 and its views, while its slices count with the power of the run r16 slice (54.13 mW against 54.18 mW in the top's own sign-off, which read 1.9416% against 1.9414% here).
- Only the three placements of the top were run; ``make slice-ir-positions`` covers all 25 alignments to the M7 pitch.
- Current density, dynamic drop and corners other than TT were not examined.

The script was run on three bad inputs, and each time it stopped with exit status 1 and drew nothing:

::

   FAIL ir maps: .../slice-x139.104/signoff/report.json: no report
   FAIL ir maps: .../top/signoff/ir/VDD.voltage.csv:1000: unread line 'FILLER_1530_2304,VDD,M1,125.1180,413.9100,0.69x1'
   FAIL ir maps: .../top/signoff/report.json: unread line '1.5163 percent (at most 1.7), 10.6 mV at u_control.u_tables.u_owner_table.u_macro (198.418, 303.744)'
   FAIL ir maps: u_slice3 stands at x 0.000 in the top, not at 139.104

The first came from a slice run that had not finished, the next two from copies with one line changed, and the last from a wrong placement argument.
The pictures were drawn with ``IR_SLICE_RUN="run r16" IR_TOP_RUN="run r13, on the run r10 slice"``, and the same command draws them again for the rebuilt top.
