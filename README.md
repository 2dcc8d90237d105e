# Watercress-SBM

Watercress-SBM is the carrier-aggregation HARQ soft-buffer manager of an NR handset modem, built in ASAP7 for a 943 ps core clock at SS, 0.63 V, 100 C.
It holds the soft bits of 256 HARQ processes in sixteen 256x128 LLR banks, combines each retransmission with the stored values at 32 LLRs per cycle, and passes the combined LLRs to the LDPC decoder.
The block is four hardened slice partitions (`sbm_slice`, four banks and a combining datapath each) and a top (`sbm_top`) with the page allocator, defragmentation planner, address translation, the in-order gather, memory BIST and the APB registers.

![routed slice](runs/route_slice.png)

The picture is the routed slice of run r18, with its routing and supply layers: the four banks in two columns under their M5 and M6 grid, and the logic column between them with its pins on the north edge.
The routed top of run r23, after its ECO, is in `runs/route_top.png` (M2 to M7 of its final GDS with the slices merged, from `flow/scripts/gds_picture.py`): the four slices, the top column and the strip under the notch, and the spine with its wires between `u_slice3` and the bottom row. Its clock tree, from the same database, is drawn in `runs/clock_top.png` (`scripts/clock_picture.py`): the trunk up the first channel, the root at the junction and the branches to the four slice pins in red, the tree below the root in blue and the leaves in grey. The placed top level of runs r19 and r20 is in `runs/place_top.png`.

## Status

The design is **not signed off** as a whole: the slice passes its sign-off, and the top does not yet.

- **Slice.** The routed slice of run r18 (`runs/r18_slice_restitch.rst`) ends **SIGNOFF PASS** with 29 groups, again at commit 8a17bff (`runs/signoff_slice.rst`), since the top's `levels` check wants a slice report newer than every RTL file.
- **Top, run r23** (`runs/r23_top_edges.rst`, scripts of commit 8a17bff, on the run r18 slice). Its detailed route ends with 2 violations (run r22: 23, run r13: 1,470), with M7 closed along the slices' edges and the south channel's pins spread clear of the straps. The ECO repairs slew, setup and hold on the extracted wires and routes the whole block again on its guides, which ends with 1 violation. `signoff run` of its final database with every group but drc, coverage and mutants ends SIGNOFF FAIL with 20 groups passed:
  - met: hold at every corner in both modes (+3.3 ps at FF), clock slew (54.7 ps at TT), port skew (21.8 ps), LVS with no short, gate-level simulation (22 of 22), equivalence, structure, crossings, power, bench;
  - missed: setup -43.4 ps at 15 endpoints (the ECO estimated +2.2 ps before its route), 20 slew pins (worst 508 ps), VDD drop 1.748% against 1.7% at the owner table, and one M2 spacing marker at `u_slice1`'s west edge.
  - The rule deck (drc) ran in a sign-off run of its own and had finished 140 of its 345 windows after 68 minutes at five jobs, too slow to end within this session, so run r23 has no DRC result.
  - The own checks on the same database: skew across the hierarchy 92.0 ps at SS and 86.0 ps at FF, within 100 ps; flat timing -43.4 ps of setup as in sign-off, and -10.2 ps of hold at FF on `dm_` input paths that sign-off reads as met (+3.4 ps across the slice boundary); SLVT 0.0%; slice utilization 56.1%, missed. The scan shift passes through all 11 top chains (41,247 flops with the slices), and no control output is unknown after reset.
- **ECO.** The top's ECO no longer stops with DRT-1231: it routes the whole legalized block on its guides (run r22's ECO, `runs/r22_top_pins.rst`, was the first to finish: hold met in sign-off, 12 router violations). Routing every net again moves the timing that the ECO estimated on the old wires (+2.2 ps to -43.4 ps in run r23), and the slew repair's BUFx2 are too weak for the wires that the route gives them, so the last setup misses are not closed yet.
- Release 1.0 has not been made, because the top is not signed off.
- The RTL is frozen at commit 97a2931 (`doc/verification.rst`, RTL freeze); since then the allocator's count of `zero_written` was retimed (commit 57ef311), and simulation-only assertions and the testbench changed.

| target | specification | measured | run |
|---|---|---|---|
| combining throughput | 32 LLRs per cycle | 32.00 | `make bench` (test=workload), commit 57ef311 |
| compaction during the virus | a move every 4 cycles or fewer | 2.78 cycles per move | `make bench` (test=workload), commit 57ef311 |
| combining latency without contention | 11 cycles or less | 10 | `make bench` (test=latency), commit 57ef311 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 28 of 30, 16 of 20; slice 27 of 30, 16 of 20 | `make ci-function` at commit 57ef311 (top); r18 sign-off (slice) |
| line and branch coverage | 90% | top 100% lines, 99.8% branches; slice 100% and 100% | `make ci-function` at commit 57ef311 (top); r18 sign-off (slice) |
| no control output unknown after reset | none | none, on the final netlists of both levels; without reset the check fails, as it must | `make four-state`, r23 |
| setup in both modes at SS and FF, slice, routed | closed | +12.2 ps (func SS), met in every mode and corner | r18 sign-off, again at commit 8a17bff |
| hold in both modes at SS and FF, slice, routed | closed | +6.7 ps (FF), met | r18 sign-off, again at commit 8a17bff |
| setup and hold, top | closed | setup -43.4 ps (func SS) at 15 of 21,615 endpoints, missed; hold +3.3 ps (FF), met in every mode and corner (run r22: -71.6 ps and +0.5 ps; run r13: -64.4 ps and -18.2 ps) | r23 sign-off |
| flat timing across the hierarchy | closed | setup -43.4 ps (func SS) as in sign-off, +13.1 ps across the boundary; hold -10.2 ps (FF) on `dm_` input paths, whose budget the flat session sets at a lower mean arrival than sign-off (sign-off: hold met), +3.4 ps across the boundary; missed | r23, `scripts/flat_timing.tcl` |
| static IR at 1.25 times virus power | 0.7% slice, 1.7% top (3% in all) | slice 0.456% of VDD, and 0.504% to 0.552% fed at the top's M7 straps at the three slice positions (r16: 0.479% to 0.562% at all 25 alignments); top 1.748% of VDD at the owner table, missed, VSS within 1.7% (run r22: 1.741%; run r21 before its ECO: 1.64%; run r13: 1.94%) | r18 sign-off, `make slice-ir-positions`, `runs/ir_maps.rst`; r23 sign-off |
| clock skew in a slice | 80 ps or less | 67.0 ps at SS (sign-off's figure), met | r18 sign-off |
| clock skew across the hierarchy | 100 ps or less | 92.0 ps at SS, 86.0 ps at FF, met (run r22 after its ECO: 107.1 ps and 89.5 ps; run r13: 167.6 and 107.1) | r23, `scripts/clock_skew.tcl` |
| port-register skew (sign-off) | 47 ps of the mean | slice 33.3 ps, met; top 21.8 ps, met (run r22: 52.5 ps) | r18 and r23 sign-off |
| clock slew at every clock pin, TT | 60 ps | slice 58.5 ps, top 54.7 ps, met | r18 and r23 sign-off |
| data slew at SS | 320 ps | slice met; top 20 pins over, worst 508 ps at a long-wire buffer's input, missed (run r13: 345 pins) | r18 and r23 sign-off |
| SLVT share | 25% of cells or less | 0.0% of 247,745 cells in the whole design (LVT 24.0%, RVT 76.0%) | r23, `make own-checks` |
| slice utilization | 53% within 2 points | 54% placed, 56.1% routed, missed (57.8% in r16) | r18, `utilization.tcl` |
| hold cells in the slice | hundreds | 5,585 (10,613 in r16) | r18 |
| DRC and LVS, slice | clean | pass (the DRC deck on 47 of 234 windows, drawn by sign-off) | r18 sign-off |
| DRC and LVS, top | clean | LVS with no short; 1 router violation after the ECO's route, and one M2 spacing marker in the routing check; the rule deck not finished (140 of 345 windows) (run r13: 1,470 router violations, 56 shorts, markers in 12 rules) | r23 sign-off |
| cells, slice | about 39,400 (first estimate about 24,000) | 39,855 after synthesis | r18 sign-off |
| cells, top | about 51,400 (first estimate about 17,000) | 52,258 after synthesis | r21 synthesis |
| cells, all levels | about 209,000 (requirements about 113,000) | 211,793 after synthesis, 1.3% over the plan | r18 and r13 sign-off |
| memory BIST on the final netlists | every macro passes, a fault is found at its macro | pass, and faults in a bank and in the owner table reported at their macros | `make bist-gatesim` on the r23 top and r18 slice (`runs/bist_gatesim.rst`) |

The locked `cells` settings (48,000 for the slice and 34,000 for the top) are the plan's ceilings at twice each level's first estimate, not a misstatement.
The specification gives the corrected plan and its derivation (Specification, Size plan), and the measured cells lie within 2% of it, so the size is no longer listed as a miss.

The bench figures and the top's coverage and mutants come from commit 57ef311 (the retimed allocator); the slice's mutants come from the sign-off of run r18 with the testbench of commit efcab2a.
CI (`make ci` through `.ci/run`, bench, coverage and mutants included) passed on a fresh clone of commit d08b95f in 13.4 minutes with an empty environment (only `PATH` and an empty `HOME` set), with run r23's rule deck sharing the machine.
The slice's layout and sign-off figures come from run r18, built by the scripts of commit 99159cf (views by commit 22bad35) from the placement of run r16.
The top's sign-off figures come from run r23, built by the scripts of commit 69bfa0c to its detailed route and of commit 8a17bff for its ECO, fill and GDS, and signed off at commit 8a17bff; run r22's from the scripts of commit a62b6c0, with its ECO routed by those of commit 5fffa19; run r13's from commit 66bfce8. Each run record names its commit.

## Open items

- **Top setup** (-43.4 ps at 15 endpoints, run r23). The ECO estimates its repairs on the routed wires, then routes the whole block again, which moves the timing (+2.2 ps estimated, -43.4 ps signed off). The worst paths end in BUFx2 of the ECO's slew repair that drive 30 to 35 fF once routed, and run between clock groups whose clocks pass up to seven delay buffers of the balance below their common point, where the 5% derates apply. The next steps are stronger buffers for the ECO's slew repair, a second timing pass on the ECO's routed database that swaps thresholds only (which needs no new route), and a balance target nearer the slices' latency.
- **Top clock tree.** The balance delays every group to the latest one. In run r23 that was the page-map table's clock gate at 782.8 ps (run r22: 695.0 ps), because the tree builder hung it and the slice-2 gate, 200 um apart, on one leaf buffer between them; the delays then cost 1,361 delay buffers and 3,767 hold buffers at the tree. The gates' own tree needs clustering by place.
- **Top slew** (20 pins, worst 508 ps, run r23). They are long-wire buffers' inputs on nets round the slices and along the spine, where no row stands: repair puts its buffers on Steiner trees over the slices, and the ECO now takes out any that stands more than 10 um from every row (49 of 85 in run r23) rather than let the legalizer move it 100 um, so those nets keep their slew.
- **Top IR** (1.748% of VDD against 1.7% at the owner table, run r23; 1.64% in run r21). The owner table's M5 straps are already five times as dense as the slice's; the node needs more of the grid above it.
- **Top routing and DRC.** One M2 spacing marker at `u_slice1`'s west edge (run r23). The rule deck's run on run r23 did not finish (140 of 345 windows in 68 minutes at five jobs); at the top it is most of a sign-off run, so it needs a session's first hours.
- **Spine.** 598 wires cross the 12 um spine against about 740 tracks (81%), over the 75% the floorplan allows; the route now ends clean there, and the item closes when the spine nets meet timing.
- **Slice utilization.** 56.1% routed against 53% within 2 points (run r18), after two attempts; of the 5,585 hold cells, 722 stand in front of SRAM pins and 4,121 further up in functional cones.
- **Slice clock pin.** The branch to `u_slice0` ends 64 um from the slice's clock pin, because the spine has no rows (101.6 ps of slew at that pin in run r23's ECO, which sign-off does not count as a clock pin). The planned fix for the next slice build is the clock pin on the east edge near the northeast corner, with the narrow buses that the architecture's revision moves there.
- **Hand-off and release.** `make handoff`, `make bist-gatesim` and `make ir-maps` ran on run r23 with the run r18 slice (`doc/integration.rst`, `runs/bist_gatesim.rst`, `runs/ir_maps.rst`: the worst slice and the worst top summed take 95.8% of the 3% on VDD and 90.5% on VSS at 1.25 times virus power). Release 1.0 waits for a signed-off top.
- Every figure above names its run; `signoff/pending` holds each miss with its figure.

## Release

Release 1.0 has not been made.
The slice's `signoff run signoff/sbm_slice.toml --release` on run r18 ends SIGNOFF PASS with 29 groups (`runs/signoff_slice.rst`); the top's has not been run, since its plain sign-off of run r23 still misses setup, slew, IR and routing.
It needs one `make signoff` from a clean checkout at one commit that ends SIGNOFF PASS at both levels with every own script passing, followed by `make handoff` and `make bist-gatesim`, and `signoff run signoff/NAME.toml --release` at both levels; the top is not signed off yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `sbm_pkg.sv` |
| `tb/` | top-level testbench, reference model, SRAM models with fault injection, `run_depths.sh` |
| `model/` | Rumur models of the command protocol and the bank port |
| `doc/` | specification, interface, integration notes, design review, verification plan, floorplan, scan, own checks |
| `flow/` | constraints by mode, Yosys synthesis, OpenROAD floorplan, power grid, placement, scan, clock tree, routing, fill and abstract scripts, GDS merge, settings |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points of the top, the pending list |
| `scripts/`, `tests/` | floorplan and scan-target check, own layout checks, scan shift and four-state simulations, the clock-tree picture, and the inputs each must reject |
| `runs/` | run table, run records, layout pictures, report excerpts |

## Building

The tools are those of the machine: `signoff` (the project's sign-off command), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
The Rumur models need Debian's `rumur` package (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it; about 13 minutes here): lock, design, bench, coverage and mutants at the top, lock, design and bench for the slice, the slice flow through placement, the early checks of both levels, the floorplan check, the own checks and the hand-off check with their bad inputs |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | both Rumur models (outside CI, about four minutes) |
| `make place-slice`, `make place-top` | synthesis, floorplan with scan flops, power grid, placement and chain stitching |
| `make cts-LEVEL`, `make groute-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | clock tree, global route, detailed route, and fill with GDS, for `LEVEL` `sbm_slice` or `sbm_top` |
| `make eco-LEVEL` | the ECO on the routed database (slew repair on the extracted wires, cells sized on setup-short paths, hold at FF with buffers on the short branch where an endpoint has no room, input port buffers), legalized into `eco_place.odb` and routed in a session of its own (`eco_route.tcl`) into `eco.odb`, once more from the guides over the whole block if the router stops with DRT-1231; the top's fill stage reads it |
| `make abstract-slice` | the slice LEF and its timing views at slow, fast and typical, each in a session of its own, from the routed slice |
| `make slice-ir-positions` | the slice's IR check fed only where the top's M7 straps cross its M6 pins, at all 25 alignments of the slice to the M7 pitch, five at a time (about 15 minutes a position, 65 in all), with a summary from `scripts/slice_ir_summary.py` |
| `make handoff` | the hand-off files (slice LEF and views, netlists, SPEF, SDCs, merged top GDS) in `build/handoff`, checked by `scripts/check_handoff.py` |
| `make bist-gatesim` | March C- through the registers on the final netlists of the top and the four slices, with a fault in a bank and in the owner table (outside CI, about six minutes) |
| `make ir-maps` | per-rail IR maps of both levels on the virus workload, at virus power and 1.25 times (`scripts/ir_maps.py`) |
| `make signoff` | both levels to GDS, `signoff run` of the slice and then the top, the own checks, the scan shift simulation and the four-state check (hours) |
| `DEPTHS="2 3 6" tb/run_depths.sh` | the workload at other queue depths |

`build/` is created on first use and holds every generated file; a stage reruns only when the content of its inputs changes.
`make B=DIR ...` builds under another folder.
