Scan
====

Both levels have full scan with multiplexed-input scan flip-flops.
Every flip-flop of the block is an ``SDFH`` cell on a chain, and each chain runs on one clock from a ``scan_in`` port to the ``scan_out`` port of the same bit.
The slice carries its own two chains, so every copy of the hardened slice brings its chains to the top, where they pass straight between the top's ports and the slice's.

Chains
------

The lengths below are those of the current netlists.
The flow prints them when it stitches the chains, and they change with every new synthesis.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chain
     - clock
     - ports
     - flip-flops
   * - ``sbm_slice``
     - 0, 1
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - 3,899 each
   * - ``sbm_top``
     - 0, 1
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - 4,993 each
   * - ``sbm_top``
     - 2
     - ``pclk``
     - ``scan_in[2]`` to ``scan_out[2]``
     - 56
   * - ``u_sliceK`` in ``sbm_top``
     - 3 + 2K, 4 + 2K
     - ``clk``
     - slice ``scan_in[1:0]`` to ``scan_out[1:0]``
     - 3,899 each

The chains of one level and clock differ in length by one flip-flop at most.
``SDFH`` has only an inverting output (``QN``), so every stage inverts and a chain of odd length delivers the complement of what was shifted in.
No chain changes clock, so no lock-up latch is needed.

Modes
-----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 200 MHz, as in the shift-mode SDC.
Every clock gate takes ``scan_en | test_mode`` on its test enable (``SE`` of ``ICGx1_ASAP7_75t_R``), so all gated registers are clocked during shift.
In functional mode both inputs are 0 and the scan input of every flip-flop is ignored.

Insertion
---------

Synthesis maps every register to ``DFFHQNx1`` and keeps every ``SDF*`` cell out, so the netlist has no scan yet.
``flow/scripts/scan.tcl`` holds the two steps that add it.

``swap_scan_flops`` runs in ``floorplan.tcl`` right after the netlist is linked.
Each ``DFFHQNxN`` becomes ``SDFHxN`` of the same Vt, under the same name and with the same connections.
The instance is rebuilt rather than swapped, because ``swapMaster`` refuses a master with more pins.
The swap comes before the slice is sized, since ``SDFH`` is 1.35 um wide against 1.08 um and the slice's width is set from its cell area.
``SE`` and ``SI`` stay open until the chains are stitched.

``stitch_scan_chains`` runs in ``place.tcl`` after global placement and before electrical repair, so that the chain wires and the ``scan_en`` tree are buffered with the rest.
It works as follows:

1. The clock of each flip-flop is found by tracing its ``CLK`` net back through buffers and clock gates (``GCLK`` to ``CLK``) to the ``clk`` or ``pclk`` port. A flip-flop on any other clock stops the flow.
2. The flip-flops of one clock are ordered as a serpentine. They are cut into horizontal bands, taken west to east in even bands and east to west in odd ones. The band height is about the square root of twice the area per flip-flop, rounded to whole rows, which keeps the step between bands close to the step along a band.
3. The ordered list is cut into the clock's chains, of equal length within one flip-flop.
4. The last flip-flop of each chain is chosen, then every ``SE`` is tied to ``scan_en``, each ``SI`` to ``scan_in`` or to the previous ``QN``, and the last ``QN`` to ``scan_out``. The RTL ties ``scan_out`` low, so that tie and its buffers are removed first.

A chain never ends on the first stage of a synchronizer (``sbm_sync`` flip-flops named ``meta``, ``sbm_reset_sync`` flip-flops named ``stage[0]``).
That flip-flop may hold a metastable value, and ``scan_out`` would carry it out of the block with no second stage behind it.
Each chain ends instead on a flip-flop that the synchronous reset clears, so that ``scan_out`` is known once reset has acted.
Yosys names such a flip-flop ``$_SDFF_``, or ``$_SDFFE_`` where it also has an enable.
A valid bit is taken first, because other reset flip-flops can load unknown data in the first cycle after reset.
``$_SDFFE_`` flip-flops come last, since that name also marks a register whose clear waits for its enable.
The end is taken from as near the end of the serpentine as possible and swapped into place.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database of either level and checks the scan structure:

- every flip-flop is a scan flip-flop, and every ``SE`` is driven from ``scan_en`` through buffers alone,
- each chain is followed from its ``scan_in`` through ``SI`` pins and buffers to the ``scan_out`` of the same bit, on the planned clock alone,
- the slice has chains 0 and 1 on ``clk``, and the top has chains 0 and 1 on ``clk`` and chain 2 on ``pclk``,
- the chains of one clock differ in length by 1% at most, and every scan flip-flop is on a chain,
- no chain ends on a synchronizer's first stage,
- at the top, ``scan_in`` and ``scan_out`` bits 3 to 10 reach the planned slice's scan pins and nothing else.

``tests/cases/slice_scan_broken.def`` must fail it, with a plain flip-flop, an ``SE`` left open, a chain ending on ``u_sync.meta`` and a chain cut after its first flip-flop.

Shift simulation
----------------

``scripts/scan_shift.sh`` simulates a level's netlist in Verilator with ``scan_en`` and ``test_mode`` held at 1.
The cells come from the kit's SS Liberty through Yosys, except the clock gate, whose model is ``tests/scan/ICGx1_ASAP7_75t_R.v``.
At the top, each slice is a behavioural model with the slice's ports and one inverting shift register for each of its chains, of the length traced in the slice netlist (``tests/scan/slice_chain_model.py``).
The slice's own run covers the chains inside it, and the top's run covers the top's chains and the connections to the slices.
With the slice netlist in place of the model, the top's bench took over ten minutes to build.

.. code-block:: sh

   scripts/scan_shift.sh sbm_slice build/sbm_slice/final.v
   scripts/scan_shift.sh sbm_top build/sbm_top/final.v build/sbm_slice/final.v
   scripts/scan_shift.sh --cut sbm_slice build/sbm_slice/final.v

The bench (``tests/scan/scan_shift_tb.sv``) drives every chain at once with ``0011`` repeated for as many cycles as the level has scan flip-flops, then with a single one in zeros.
For each chain it finds the one delay at which ``scan_out`` equals the stream shifted in, inverted for an odd delay, over the whole run from the first cycle that the chain can deliver.
That delay is the chain's length.
The run passes when every chain matches and the lengths add up to the scan flip-flops of the level, with each slice's chains counted once per instance.
This shows that every flip-flop shifts both values, that the inversions match the chain's length, and that no flip-flop is left off a chain or passed twice.
The functional logic is not exercised.

With ``--cut``, the first scan flip-flop in a copy of the level's netlist has its ``SI`` tied low, and the script passes only if the shift then fails.
Each run builds the bench once, which takes about 2 minutes for the slice and 3 for the top.

Unknown values after reset
--------------------------

``scripts/four_state.sh`` simulates ``sbm_top`` in Icarus with four-state values, from the top and slice netlists, with SRAM models (``tests/scan/fakeram_*.v``) whose contents start unknown.
The RTL does not elaborate in Icarus, so the netlists are used.
Every input is driven, ``rst_n`` is held low for 8 ``clk`` cycles and ``presetn`` for 4 ``pclk`` cycles, and the bench (``tests/scan/four_state_tb.sv``) then checks for 64 ``clk`` cycles that ``dm_tready``, ``dec_tvalid``, ``dec_tlast``, ``hc_cmd_ready``, ``hc_rsp_valid``, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` are never X or Z.
A second run applies no reset and must fail.

.. code-block:: sh

   scripts/four_state.sh build/sbm_top/final.v build/sbm_slice/final.v
