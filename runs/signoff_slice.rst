Slice sign-off
==============

The routed slice of run r18 (scripts of commit 99159cf, ``build/sbm_slice/final.odb`` and ``final.gds``, ``runs/r18_slice_restitch.rst``) went through a whole ``signoff run signoff/sbm_slice.toml -j 3``, with no sign-off row of the slice left in ``signoff/pending``.
It took 49 minutes on a shared machine, and the verdict is SIGNOFF PASS.
A first whole run on the same database failed only ``record``, whose cell area and wire length were still those of run r16; ``runs/signoff.csv`` was then given the run r18 figures, and this second run compares them.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  crossings    2 of 2 items passed, 332 s
   PASS  macros       7 of 7 items passed, 576 s
   PASS  power        3 of 3 items passed, 1025 s
   PASS  electrical   13 of 13 items passed, 1072 s
   PASS  parasitics   3 of 3 items passed, 1074 s
   PASS  corners      11 of 11 items passed, 1076 s
   PASS  slack        36 of 36 items passed, 1077 s
   PASS  coverage     3 of 3 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1346 s
   PASS  rtl          6 of 6 items passed, 1348 s
   PASS  routing      6 of 6 items passed, 1858 s
   PASS  exceptions   3 of 3 items passed, 1912 s
   PASS  constrained  19 of 19 items passed, 1912 s
   PASS  clocks       10 of 10 items passed, 1913 s
   PASS  sdc          20 of 20 items passed, 1914 s
   PASS  bench        14 of 14 items passed, 1927 s
   PASS  gatesim      22 of 22 items passed, 2773 s
   PASS  drc          3 of 3 items passed, 3148 s
   PASS  mutants      2 of 2 items passed, 3355 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_llr_per_cycle=32 bench_cycles_per_move=2.78 bench_combine_latency=10 synth_cells=39855 die_area_um2=21918 core_area_um2=21781 cell_area_um2=6541.2 wire_length_um=3.7096e+05 power_mw=54.146 period_ns=0.943 setup_slack_ns=0.012229 hold_slack_ns=0.006687 timed_endpoints=32924 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS sbm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run r18
     - limit
   * - setup WNS, func, SS
     - +12.2 ps
     - 0
   * - hold WNS, FF
     - +6.7 ps
     - 0
   * - port-register skew, SS
     - 33.3 ps
     - 47.2 ps
   * - clock-pin slew, TT
     - 58.5 ps
     - 60 ps
   * - IR drop, VDD, every M6 pin held
     - 0.456%
     - 0.7%
   * - utilization (sign-off's figure)
     - 56.1%
     -
   * - power, virus workload
     - 54.1 mW
     -

The same database then went through ``signoff run signoff/sbm_slice.toml --release -j 3`` (about an hour), which also ends SIGNOFF PASS with 29 groups, so nothing of the slice is open at the release bars.

The DRC group ran the deck on 47 of the die's 234 windows, which sign-off draws itself (``--seed`` draws others), so the other windows were not checked in this run.
The mutants group caught 27 of 30 (16 of 20 in control logic); the seven survivors and their reasons are in the verification document (Coverage and mutants).

The scan shift simulation passed on ``build/sbm_slice/final.v`` (7,798 flops in two chains), and its copy with a cut chain failed as it must.
The slice's IR check fed only at the top's M7 straps passed at the three alignments of the present slices (0.504% to 0.552% of VDD); the other 22 alignments were not run on this slice.
The slice's utilization is 56.1% against 53% within 2 points (missed, see ``signoff/pending``).
The hierarchy skew and flat timing need the routed top built on this slice and are recorded with it.

Sign-off again at commit 8a17bff
--------------------------------

The top's ``levels`` check refuses a slice report older than any RTL file that the slice's design lists: run r22's top read "report.json says PASS, but changed since: rtl/sbm_allocator.sv", the allocator change of commit 57ef311.
The same routed slice of run r18, unchanged, therefore went through a whole ``signoff run signoff/sbm_slice.toml -j 4`` again, in a checkout of commit 8a17bff, beside run r23's ECO route.
It took 43 minutes and ends SIGNOFF PASS with 29 groups, with the same figures (setup +12.2 ps, hold +6.7 ps, 27 of 30 mutants, 22 of 22 gate-level runs):

::

   PASS  drc          3 of 3 items passed, 2398 s
   PASS  mutants      2 of 2 items passed, 2546 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sbm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off again at commit 6945b8f
--------------------------------

``gds.py`` of commit b06681c streams without timestamps and draws the wire ends that KLayout's DEF reader drops (none in the slice). ``make`` in a checkout of commit 6945b8f streamed the slice's GDS again (SHA-256 ``eec1021e6bd9``, the same file from two streams; KLayout's ``LayoutDiff`` reads the earlier file, which differs only in its dates, as the same layout), so the same routed slice of run r18 went through a whole ``signoff run signoff/sbm_slice.toml -j 4`` again on that file, beside run r25's route and CI.
It took 41 minutes and ends SIGNOFF PASS with 29 groups:

::

   PASS  lvs          7 of 7 items passed, 296 s
   PASS  slack        36 of 36 items passed, 768 s
   PASS  ir           2 of 2 items passed, 1719 s
   PASS  gatesim      22 of 22 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2266 s
   PASS  mutants      2 of 2 items passed, 2435 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sbm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=39855 cell_area_um2=6541.2 wire_length_um=3.7096e+05 power_mw=54.146 setup_slack_ns=0.012229

Sign-off again at commit 69c2b41
--------------------------------

The same file (SHA-256 ``eec1021e6bd9``) went through a whole ``signoff run signoff/sbm_slice.toml -j 4`` once more in a checkout of commit 69c2b41, whose slice scripts and constraints are those of commit 6945b8f, so that a top sign-off in that checkout would find a slice run newer than its RTL files (the top's run r26, whose sign-off was stopped).
It ran on five cores beside the top's ECO route and a slice route, and ends SIGNOFF PASS with 29 groups and the same figures:

::

   SIGNOFF PASS sbm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=39855 ... cell_area_um2=6541.2 wire_length_um=3.7096e+05 power_mw=54.146 period_ns=0.943 setup_slack_ns=0.012229 hold_slack_ns=0.006687

Earlier runs
------------

Run r10 ended SIGNOFF FAIL with 23 groups passed: hold -2.5 ps at FF on ten SRAM pins, port-register skew 71 ps, VDD drop 0.717% and nine input ports without a buffer.
Run r15 removed those four and missed the data slew limit at two pins (0.334 ns), which run r16 removed by a slew margin at global route (``runs/r15_slice_rebuild.rst``).
Run r16 passed with the chains stitched by placement (setup +6.1 ps, hold +5.1 ps, port skew 29.0 ps, VDD 0.462%, 57.8% routed).
