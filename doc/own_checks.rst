Layout checks
=============

The sign-off times each level alone, and at the top the four slices are represented by their Liberty view.
Four scripts in ``scripts`` measure the layout targets that it leaves out: clock skew within a slice and across the hierarchy, the SLVT share, utilization, and flat timing across the hierarchy.
They read the same final databases, netlists and parasitics as the sign-off, so they run after ``signoff run`` on both levels.
Each prints one line for each figure, beginning with ``ok`` or ``FAIL`` for a judged figure and ``info`` for a reported one, and exits non-zero when a target is missed.
A missing file, an unreadable database or a netlist that the parasitics do not cover also fails, with ``can't run`` and the reason.

.. list-table:: Targets
   :header-rows: 1

   * - script
     - figure
     - target
   * - ``clock_skew.tcl``
     - clock skew within ``sbm_slice``, SS and FF
     - 80 ps or less
   * - ``clock_skew.tcl``
     - clock skew across the hierarchy, SS and FF
     - 100 ps or less
   * - ``vt_share.tcl``
     - SLVT cells in ``sbm_slice``, in ``sbm_top`` and in the whole design
     - 25% or less
   * - ``utilization.tcl``
     - utilization of ``sbm_slice``
     - 53%, within 2 points
   * - ``utilization.tcl``
     - outline of ``sbm_top`` and its utilization
     - reported against the floorplan's 98,784 um\ :sup:`2` L
   * - ``flat_timing.tcl``
     - setup and hold WNS and TNS, modes ``func`` and ``shift``, SS, TT and FF
     - no negative slack

Inputs
------

The timing scripts read the sign-off's own output of each level, ``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/CORNER.spef``, and the SDC files that ``make handoff`` delivers: ``signoff/sbm_top.func.sdc`` and ``sbm_top.shift.sdc`` for the top, written by ``make sdc-top`` from the final layout, and the committed files in ``flow/constraints`` for the slice.
The database scripts read ``build/LEVEL/final.odb``.
The Liberty lists are make's ``SLOW_LIBS``, ``TYPICAL_LIBS``, ``FAST_LIBS``, their ``SLVT_`` counterparts and ``MACRO_LIBS``, which make exports to its recipes and which must be exported by hand outside make.
Other inputs are chosen by environment variables.

.. list-table:: Environment
   :header-rows: 1

   * - variable
     - default
     - used by
   * - ``SIGNOFF_ROOT``
     - ``build/signoff``
     - ``clock_skew.tcl``, ``flat_timing.tcl``
   * - ``CONSTRAINTS``
     - ``signoff`` for the top, ``flow/constraints`` for the slice
     - ``clock_skew.tcl``, ``flat_timing.tcl``
   * - ``CORNERS``
     - ``SS FF``
     - ``clock_skew.tcl``
   * - ``CORNERS``
     - ``SS TT FF``
     - ``flat_timing.tcl``
   * - ``MODES``
     - ``func shift``
     - ``flat_timing.tcl``
   * - ``REPORTS``
     - ``build/own_checks``
     - ``clock_skew.tcl``, ``flat_timing.tcl``
   * - ``SLICE_DB``, ``TOP_DB``
     - ``build/sbm_slice/final.odb``, ``build/sbm_top/final.odb``
     - ``vt_share.tcl``, ``utilization.tcl``

A database may also be given as a ``.def``, which ``read_level.tcl`` reads with the kit's LEFs and, for the top, the slice abstract ``sbm_slice/sbm_slice.lef`` beside the DEF's own folder.

Flat design
-----------

``flat_design.tcl`` loads a level in OpenSTA for both timing scripts.
The top is linked with the slice netlist under every copy (``u_slice0`` to ``u_slice3``), and each copy reads the slice's SPEF with ``read_spef -path``.
OpenSTA joins a slice's port nets to the top nets that drive them, so a path across the boundary sees the wire on both sides.
The top's SPEF must be read before the slices' SPEF, since reading it again later cuts the port nets off at the boundary.

Each level is timed with its SDC of the mode as the hand-off delivers it.
The top's ``clk`` and ``pclk`` budgets count from the clock pins of the two registers that its delivered SDC names (Integration, Port budgets), so its ports are timed flat against the same reference as in the sign-off of the top.
The slice's ``clk`` budgets count from ``at_mean_arrival``, which measures the registers that the session holds.
The parasitics are therefore read once before the SDC, and once more after it, because a ``set_load`` made after a SPEF is timed wrongly until the SPEF is read again.
Timing is updated between the two reads, since a second read with no timing between doubles the wire capacitance of the slice nets.
An SDC that names a pin that the netlist lacks stops the session, and the figure fails.
Clocks are propagated.
Every driver of a loaded net must then be fully annotated.
Drivers without loads, such as tied scan inputs and the dummy loads of the clock tree builder, are not counted.

The clock gate ``ICGx1_ASAP7_75t_R`` has a falling arc whose condition depends on ``ENA`` and ``SE``.
In ``shift``, where ``SE`` is held at 1, OpenSTA drops that arc and the gated registers lose their clock, among them those of the ``dm_`` and ``dec_`` data ports.
The scripts therefore time with copies of the sequential libraries in ``REPORTS/liberty`` from which that condition is removed.

Every mode, corner and scope is timed in an sta session of its own, on one thread, and the script prints the figure lines from their logs in ``REPORTS``.
At about 260,000 cells a flat session takes up to 4.2 GB.
The four sessions of ``clock_skew.tcl`` run together and end in about four minutes, and the six of ``flat_timing.tcl`` run four at a time.

Clock skew
----------

The latency of a register is the arrival of the rising edge of ``clk`` at its clock pin in mode ``func``, taken midway between the early and the late arrival, so that the 5% derates cancel.
Skew is the latest latency minus the earliest.
Only edge-triggered standard cells on ``clk`` are counted, so SRAM clock pins and clock gates are left out.
A register that receives no clock fails the figure.

Within a slice, the slice is timed alone from its own clock port.
Across the hierarchy, the flat top counts the top's registers and those of all four slice copies together.
``REPORTS/clock_skew_SCOPE_CORNER.rpt`` gives the latency range of each copy and of the top's own registers, with the earliest and latest register.

SLVT share
----------

The threshold voltage of a cell is read from its name (``_ASAP7_75t_SL``, ``_L`` or ``_R``).
Fill, decap and tap cells are not counted, nor are macros.
The whole design counts the slice's cells once for each copy placed in the top.
A cell name without a threshold voltage fails the check.

Utilization
-----------

Utilization is the area of standard cells, taps and macros over the core area, without fill, decap and antenna cells.
For ``sbm_slice`` it must lie within 2 points of the 53% of the floorplan.
For ``sbm_top`` the area of the L is taken from the die polygon and reported against the floorplan's L of 98,784 um\ :sup:`2`, in which the slices take 71,552 um\ :sup:`2` (72.4%).
Two utilization figures are reported for the top, one with the slices over the whole L and one for the top's own cells, taps and SRAMs over the L less the slices.

Flat timing
-----------

Each mode is timed with the top's SDC of that mode, at SS with the slow libraries, at TT with the typical ones and at FF with the fast ones.
The figures are the setup and hold WNS and TNS, with the worst path through any pin of a slice copy.
A mode with no timed path fails, as does one in which no path crosses the slice boundary.
``REPORTS/flat_timing_MODE_CORNER.rpt`` holds the 20 worst setup and hold paths, the 20 worst across the boundary with the clock paths expanded, and the slew and capacitance violators.

Running
-------

From the repository root, after the sign-off runs of both levels:

.. code-block:: sh

   sta -no_init -no_splash -exit scripts/clock_skew.tcl
   sta -no_init -no_splash -exit scripts/flat_timing.tcl
   openroad -exit -no_init -no_splash -threads 4 scripts/vt_share.tcl
   openroad -exit -no_init -no_splash -threads 4 scripts/utilization.tcl

``tests/own_checks_cases.sh`` runs every script on an input in ``tests/cases`` that must fail it.

.. list-table:: Failing inputs
   :header-rows: 1

   * - case
     - input
     - expected failure
   * - ``skew_chain``
     - a slice whose second register is clocked through 12 buffers
     - clock skew within the slice
   * - ``missing_top``
     - the same, with no top netlist
     - clock skew across the hierarchy cannot run
   * - ``boundary_chain``
     - a top with four small slices and 60 buffers ahead of ``u_slice0``, its port budgets against a named register
     - setup in ``func`` at SS
   * - ``reference_missing``
     - the same top, with an SDC whose reference register is not in the netlist
     - flat timing in ``func`` at SS cannot run
   * - ``slvt_share``
     - ``slice_sparse_slvt.def``, three SLVT inverters of four
     - SLVT share of the slice
   * - ``slice_utilization``
     - the same DEF, four inverters in a 12 um\ :sup:`2` core
     - utilization of the slice
