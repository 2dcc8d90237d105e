Slice sign-off
==============

The routed slice of run r16 (scripts of commit ab71c59, ``build/sbm_slice/final.odb`` and ``final.gds``) went through a whole ``signoff run signoff/sbm_slice.toml -j 7 --record``, with no sign-off row of the slice left in ``signoff/pending``.
It took 23 minutes, and the verdict is SIGNOFF PASS.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 232 s
   PASS  corners      11 of 11 items passed, 233 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 264 s
   PASS  macros       7 of 7 items passed, 324 s
   PASS  crossings    2 of 2 items passed, 346 s
   PASS  exceptions   3 of 3 items passed, 612 s
   PASS  clocks       10 of 10 items passed, 612 s
   PASS  constrained  19 of 19 items passed, 612 s
   PASS  sdc          20 of 20 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 614 s
   PASS  power        3 of 3 items passed, 765 s
   PASS  routing      6 of 6 items passed, 892 s
   PASS  bench        14 of 14 items passed, 918 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  rtl          6 of 6 items passed, 988 s
   PASS  gatesim      22 of 22 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1385 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_llr_per_cycle=32 bench_cycles_per_move=2.78 bench_combine_latency=10 synth_cells=39855 die_area_um2=21918 core_area_um2=21781 cell_area_um2=6907.6 wire_length_um=3.5157e+05 power_mw=54.129 period_ns=0.943 setup_slack_ns=0.006108 hold_slack_ns=0.005115 timed_endpoints=32924 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS sbm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run r16
     - limit
   * - setup WNS, func, SS
     - +6.1 ps
     - 0
   * - hold WNS, FF
     - +5.1 ps
     - 0
   * - port-register skew, SS
     - 29.0 ps (``g_port[0].u_port.req_kind[0]`` at 336.2 ps, mean 307.2 ps)
     - 47.2 ps
   * - clock-pin slew, TT
     - 56.6 ps
     - 60 ps
   * - data slew, SS
     - 0.313 ns (``g_port[0].u_port.req_row[5]`` D pin)
     - 0.32 ns
   * - IR drop, VDD and VSS, every M6 pin held
     - 0.462% (at ``hold7917``), 0.449%
     - 0.7%
   * - power, virus workload
     - 54.1 mW
     -

The DRC group ran the deck on 47 of the die's 234 windows, which sign-off draws itself (``--seed`` draws others), so the other windows were not checked in this run.
The eight mutants that survive are listed with their reasons in the verification document (Coverage and mutants).
``--record`` wrote the 15 figures to ``runs/signoff.csv``.

The slice's own checks on the same database gave a clock skew of 59.3 ps at SS and 48.3 ps at FF over 7,798 registers (target 80 ps), an SLVT share of 0.0% of 51,434 cells, and a utilization of 57.8% against 53% within 2 points (missed, see ``signoff/pending``).
They were run one scope at a time (``clock_skew.tcl`` with ``SKEW_SCOPE=sbm_slice``, ``utilization.tcl``, ``vt_share.tcl``), because the routed top still holds the slice of run r10, so the hierarchy skew and flat timing were not run on this slice.
The scan shift simulation passed on ``build/sbm_slice/final.v`` (7,798 flops in two chains), and its copy with a cut chain failed as it must.

Earlier runs
------------

Run r10 ended SIGNOFF FAIL with 23 groups passed: hold -2.5 ps at FF on ten SRAM pins, port-register skew 71 ps, VDD drop 0.717% and nine input ports without a buffer.
Run r15 removed those four and missed the data slew limit at two pins (0.334 ns), which run r16 removed by a slew margin at global route (``runs/r15_slice_rebuild.rst``).
