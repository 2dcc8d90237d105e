Memory BIST on the final netlists
=================================

Memory BIST was first simulated on the final netlist of the top of run r13 with four instances of the final slice netlist of run r16, started and read back over APB as software does it.
The top of run r13 was built on the slice of run r10, whose interface is the same as that of run r16, so the pair elaborates without change.
The testbench, models and script are those of commit 93eadf5 (``make bist-gatesim``, ``tb/bist/``), and the netlists were copies taken from the lead build before the run.

Run r24
-------

``make bist-gatesim BIST_JOBS=2`` ran on run r24's final netlists, the top after its ECO and threshold swap (``final.v``, SHA-256 ``0c51ec358c54``) with the slice of run r18 in all four instances (``f4a29d5eaa49``), at commit 672ac36, beside run r24's sign-off, in 253 s:

::

   bist_gatesim: built in 46 s
   bist_gatesim: 4 runs in 204 s, 2 at once
     clean: BIST_STATUS 00000002
     clean: BIST_FAIL 00000000
   bist_gatesim: clean as required (pass), 85 s
     bank: bist_gatesim: fault in bist_gatesim_tb.dut.u_slice2.g_port[1].u_port.u_sram.u_macro, row 37 bit 100 stuck at 1
   bist_gatesim: bank as required (pass), 88 s
     owner: bist_gatesim: fault in bist_gatesim_tb.dut.u_control.u_tables.u_owner_table.u_macro, row 200 bit 5 stuck at 0
   bist_gatesim: owner as required (pass), 109 s
     wrong_macro: bist_gatesim: fault in bist_gatesim_tb.dut.u_control.u_tables.u_page_map.u_macro, row 0 bit 127 stuck at 1
   bist_gatesim: wrong_macro as required (fail), 116 s
   BIST GATESIM PASS: the clean netlists pass, and the bank, owner-table and page-map faults are reported at their own bits

The netlist holds the ECO's 158 swapped cells; its wires are not simulated, so the loss of the router's patch shapes in run r24's database (``runs/r24_top_eco.rst``) does not touch this result.

Run r23
-------

``make bist-gatesim BIST_JOBS=2`` ran again on run r23's final netlists, the top after its ECO (``final.v``, SHA-256 ``585c351f577f``) with the slice of run r18 in all four instances (``f4a29d5eaa49``), at commit 8a17bff, beside run r23's sign-off:

::

   bist_gatesim: built in 55 s
   bist_gatesim: 4 runs in 209 s, 2 at once
     clean: BIST_STATUS 00000002
     clean: BIST_FAIL 00000000
   bist_gatesim: clean as required (pass), 100 s
     bank: bist_gatesim: fault in bist_gatesim_tb.dut.u_slice2.g_port[1].u_port.u_sram.u_macro, row 37 bit 100 stuck at 1
   bist_gatesim: bank as required (pass), 103 s
     owner: bist_gatesim: fault in bist_gatesim_tb.dut.u_control.u_tables.u_owner_table.u_macro, row 200 bit 5 stuck at 0
   bist_gatesim: owner as required (pass), 103 s
     wrong_macro: ERROR BIST_FAIL 00010000, expected 00020000 at 2850.000 ns
   bist_gatesim: wrong_macro as required (fail), 106 s
   BIST GATESIM PASS: the clean netlists pass, and the bank, owner-table and page-map faults are reported at their own bits

The sections below are the record of the first run, on the top of run r13.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - netlist SHA-256 (first 12 digits)
     - logic cells
     - flip-flops and clock gates
   * - ``sbm_top``
     - r13
     - ``29829320de88``
     - 68,110
     - 10,083
   * - ``sbm_slice``
     - r16
     - ``bfa9ed0e91c3``
     - 51,434 (205,736 in four instances)
     - 7,829

Taps, fillers and decaps are empty modules and are not counted.

Setup
-----

Icarus Verilog 13.0 simulates the netlists with four-state values and zero delay.
The cell models come from the SS Liberty through ``tests/scan/cell_models.sh``.
The SRAM models (``tb/bist/fakeram_*.v``) start with unknown contents, and an access with an unknown enable, write enable or address reads unknown data.
A fault is a model option selected by plusargs (``+fault_macro``, the instance path under ``sbm_top``, with ``+fault_row``, ``+fault_bit`` and ``+fault_value``), which holds one bit of one row at a fixed value on every read. The netlists are not edited.

Both resets are held for twice their minimum length.
The testbench reads ``ID`` and ``BIST_STATUS`` (0 after reset), writes 1 to ``BIST_CTRL``, polls ``BIST_STATUS`` until done is set and then reads ``BIST_FAIL``.
A run passes when ``BIST_STATUS`` showed busy and ends at done, with fail set only if a fault is expected, when done came no sooner than the 2,560 cycles of March C-, and when ``BIST_FAIL`` is exactly the expected value.
The script also requires every run to show 18 macro models, and every passing run to have taken each macro through exactly 1,280 reads and 1,280 writes, with no unknown access after ``rst_n`` is released.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - ``BIST_STATUS``
     - ``BIST_FAIL``
     - required
     - result
   * - clean
     - none
     - 0x2 (done)
     - 0x00000
     - 0
     - pass
   * - bank
     - ``u_slice2``, ``g_port[1]``, row 37, bit 100 stuck at 1
     - 0x6 (done, fail)
     - 0x00040
     - bit 6 (local bank 1 of slice 2)
     - pass
   * - owner
     - owner table, row 200, bit 5 stuck at 0
     - 0x6 (done, fail)
     - 0x20000
     - bit 17
     - pass
   * - wrong_macro
     - page map, row 0, bit 127 stuck at 1, with bit 17 expected
     - 0x6 (done, fail)
     - 0x10000
     - the testbench must fail
     - fails, as required

In each run all 18 macros made 1,280 reads and 1,280 writes.
Their only unknown accesses (4 in the top's macros, 5 in each bank) come in the first 4.3 ns, while the reset is still asserted, and ``rst_n`` is released at 15.1 ns.
``BIST_STATUS`` read done 2,606 ``clk`` cycles after the write to ``BIST_CTRL`` completed, which covers the request crossing, the drain, the clear, March C-, the 8 flush cycles and the polling interval.

::

   bist_gatesim: sbm_top from /var/cache/sbm-helper2/netlists/sbm_top_r13.v
   bist_gatesim: sbm_slice from /var/cache/sbm-helper2/netlists/sbm_slice_r16.v
   bist_gatesim: built in 80 s
   bist_gatesim: 4 runs in 271 s, 3 at once
     clean: BIST_STATUS 00000002
     clean: BIST_FAIL 00000000
     clean: BIST GATESIM PASS
     bank: bist_gatesim: fault in bist_gatesim_tb.dut.u_slice2.g_port[1].u_port.u_sram.u_macro, row 37 bit 100 stuck at 1
     bank: BIST_STATUS 00000006
     bank: BIST_FAIL 00000040
     bank: BIST GATESIM PASS
     owner: bist_gatesim: fault in bist_gatesim_tb.dut.u_control.u_tables.u_owner_table.u_macro, row 200 bit 5 stuck at 0
     owner: BIST_STATUS 00000006
     owner: BIST_FAIL 00020000
     owner: BIST GATESIM PASS
     wrong_macro: BIST_FAIL 00010000
     wrong_macro: ERROR BIST_FAIL 00010000, expected 00020000 at 2850.000 ns
     wrong_macro: BIST GATESIM FAIL (1 errors)
   bist_gatesim: wrong_macro as required (fail), 139 s
   BIST GATESIM PASS: the clean netlists pass, and the bank, owner-table and page-map faults are reported at their own bits

One macro's line from the log of the clean run:

::

   bist_gatesim: bist_gatesim_tb.dut.u_slice0.g_port[0].u_port.u_sram.u_macro made 1280 reads, 1280 writes and 5 unknown accesses, the last at 4.248 ns

Run time
--------

Each run simulates 2,850 ns, about 3,020 ``clk`` cycles.
Times are wall-clock on the shared machine, with the place-and-route runs of other work beside them.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - cell models and ``iverilog`` build
     - 71 to 80 s
     - 4.2 GB
   * - one run alone
     - 124 s
     - 1.8 GB
   * - one run, three at once
     - 131 to 139 s
     - 1.8 GB each
   * - ``make bist-gatesim`` (build and four runs)
     - 5 min 24 s to 5 min 52 s
     - about 5.4 GB (three runs at once)

Peak memory was read with ``/usr/bin/time`` on the build and on one run, before the access counters were added to the models. Each process runs on one thread.

Checks seen to fail
-------------------

Besides ``wrong_macro``, which runs every time, three bad inputs were tried by hand.
A copy of the script whose bank run put the fault in ``u_slice1``, ``g_port[2]`` while still requiring bit 6 failed, with ``BIST_FAIL 00000200`` (bit 9, local bank 2 of slice 1) and ``BIST_FAIL does not read 00000040``.
A missing netlist gives ``BIST GATESIM FAIL: no netlist``.
The script's access count, run alone on copies of the clean log, gave 17 of 18 macros when one read count was lowered by one, and again when one unknown access was moved after the release of ``rst_n``.

Not checked
-----------

* Timing. The simulation has zero delay and no SDF, so the setup and hold misses of the top of run r13 do not show here. Timing is left to the sign-off.
* ``BIST_FAIL`` bits 6, 9, 16 and 17 were each seen to report the macro that the Interface document assigns to them. The other 14 bank bits were not faulted one at a time.
* Faults other than one stuck bit on read, such as coupling or address decoder faults. The models have none.
* BIST started with beats and grants in flight, and the refusal of transfers while it runs. The RTL testbench covers both (``bist``), but not on the netlists.
* Verilator was not tried, because Icarus built the whole netlist in under 90 s.
* The top of run r13 belongs to the slice of run r10. A top rebuilt on the slice of run r16 needs this run again.
