# Watercress-SBM

Watercress-SBM is the carrier-aggregation HARQ soft-buffer manager of an NR handset modem, built in ASAP7 for a 943 ps core clock at SS, 0.63 V, 100 C.
It holds the soft bits of 256 HARQ processes in sixteen 256x128 LLR banks, combines each retransmission with the stored values at 32 LLRs per cycle, and passes the combined LLRs to the LDPC decoder.
The block is four hardened slice partitions (`sbm_slice`, four banks and a combining datapath each) and a top (`sbm_top`) with the page allocator, defragmentation planner, address translation, the in-order gather, memory BIST and the APB registers.

![routed slice](runs/route_slice.png)

The picture is the routed slice of run r18, with its routing and supply layers: the four banks in two columns under their M5 and M6 grid, and the logic column between them with its pins on the north edge.
The routed top of run r23, after its ECO, is in `runs/route_top.png` (M2 to M7 of its final GDS with the slices merged, from `flow/scripts/gds_picture.py`): the four slices, the top column and the strip under the notch, and the spine with its wires between `u_slice3` and the bottom row. Its clock tree, from the same database, is drawn in `runs/clock_top.png` (`scripts/clock_picture.py`): the trunk up the first channel, the root at the junction and the branches to the four slice pins in red, the tree below the root in blue and the leaves in grey. The placed top level of runs r19 and r20 is in `runs/place_top.png`.

## Status

The design is **not signed off** as a whole: the slice passes its sign-off, and the top does not yet.

- **Slice.** The routed slice of run r18 (`runs/r18_slice_restitch.rst`) ends **SIGNOFF PASS** with 29 groups, again at commit 8a17bff and, on its GDS streamed without timestamps, at commit 6945b8f (`runs/signoff_slice.rst`), since the top's `levels` check wants a slice run on the same GDS and newer than every RTL file.
- **Top, run r24** (`runs/r24_top_eco.rst`, on the run r18 slice): run r23's stages to its detailed route (scripts of commit 69bfa0c) and a new ECO (scripts of commit 672ac36), signed off at commit 3a0b681. The ECO puts M7 straps over the owner table, moves slew-repair buffers that stand off the rows onto a row of an L-shaped path, routes the whole block again, and then swaps regular-threshold cells on paths short of setup to the low threshold on the extracted wires (158 cells), which changes no wire. `signoff run` with every group but drc, coverage and mutants ends SIGNOFF FAIL with 20 groups passed:
  - met: **setup +3.8 ps** at SS and **hold +0.9 ps** at FF in every mode and corner (run r23: -43.4 ps and +3.3 ps); clocks, gate-level simulation (22 of 22), equivalence, structure, crossings, power, bench; and, in a run of its own with the slice's power, **IR 1.15% of VDD and 1.63% of VSS** against 1.7% (run r23: 1.748% of VDD at the owner table);
  - missed: 13 slew pins (worst 828 ps at a buffer of the ECO's slew repair; run r23: 20 pins, 508 ps), and the **routing check**, which read 37,303 spacing markers: the ECO extracted the routed database in its routing session, which drops the router's patch shapes, and then wrote it again after the swap. Run r24's layout is therefore not one to hand off. Commit 6945b8f extracts in a session of its own, and run r25 routed the ECO's legalized database again with it: the same route and swap, and in its sign-off slack passes (36 of 36) and LVS passes (7 of 7); its routing check had not ended within the session (`runs/r24_top_eco.rst`, Run r25).
  - LVS missed nine M2 wire ends, up to 6 nm each, that KLayout's DEF reader drops when it joins a short last segment; `gds.py` of commit b06681c draws them, and the GDS streamed again with it passes sign-off's lvs (7 of 7). The same commit streams without timestamps, since the slice's GDS, streamed again by `make` in the new checkout, differed from the judged one in its dates only and voided the top's `levels` check until the judged file was put back.
  - The own checks on run r24: **flat timing passes** in both modes at SS and FF (setup +3.8 ps, hold +1.0 ps, as in sign-off), since the flat session now takes the top's constraints as sign-off resolved them (commit 32c90f8); skew across the hierarchy 93.3 ps at SS and 87.1 ps at FF; SLVT 0.0%; slice utilization 56.1%, missed. Scan shift (41,247 flops on 11 chains), four-state and `make bist-gatesim` pass on its final netlists.
- **Top, run r23** (`runs/r23_top_edges.rst`): its sign-off at commit 8a17bff ended SIGNOFF FAIL on setup (-43.4 ps), slew (20 pins), VDD drop (1.748%) and one M2 marker; its rule deck, run to its end in a later session, **passed on its 345 windows** (every one of 304,455 markers lies in rules that stock blocks break too).
- **ECO.** The top's ECO routes the whole legalized block on its guides, which moves the timing far from its estimate on the old wires (+2.2 ps to -105.3 ps in run r24), because repair reckons the nets that it makes with no wire (`EST-0027`). The threshold swap after the route closes setup without a new route; the slew repair still needs its new nets estimated.
- Release 1.0 has not been made, because the top is not signed off.
- The RTL is frozen at commit 97a2931 (`doc/verification.rst`, RTL freeze); since then the allocator's count of `zero_written` was retimed (commit 57ef311), and simulation-only assertions and the testbench changed.

| target | specification | measured | run |
|---|---|---|---|
| combining throughput | 32 LLRs per cycle | 32.00 | `make bench` (test=workload), commit 57ef311 |
| compaction during the virus | a move every 4 cycles or fewer | 2.78 cycles per move | `make bench` (test=workload), commit 57ef311 |
| combining latency without contention | 11 cycles or less | 10 | `make bench` (test=latency), commit 57ef311 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 28 of 30, 16 of 20; slice 27 of 30, 16 of 20 | `make ci-function` at commit 57ef311 (top); r18 sign-off (slice) |
| line and branch coverage | 90% | top 100% lines, 99.8% branches; slice 100% and 100% | `make ci-function` at commit 57ef311 (top); r18 sign-off (slice) |
| no control output unknown after reset | none | none, on the final netlists of both levels; without reset the check fails, as it must | `make four-state`, r24 |
| setup in both modes at SS and FF, slice, routed | closed | +12.2 ps (func SS), met in every mode and corner | r18 sign-off, again at commit 8a17bff |
| hold in both modes at SS and FF, slice, routed | closed | +6.7 ps (FF), met | r18 sign-off, again at commit 8a17bff |
| setup and hold, top | closed | setup +3.8 ps (func SS) and hold +0.9 ps (FF), met in every mode and corner, after the ECO's threshold swap on the routed wires (run r23: -43.4 ps and +3.3 ps; run r13: -64.4 ps and -18.2 ps); run r24's layout lost the router's patch shapes, so these figures wait for run r25's route | r24 sign-off |
| flat timing across the hierarchy | closed | setup +3.8 ps (func SS), +15.9 ps across the boundary; hold +1.0 ps (FF), also across the boundary; met in both modes, as sign-off reads them, with the top's constraints as sign-off resolved them (run r23 with the same script: -43.4 ps and +3.3 ps, as its sign-off) | r24, `scripts/flat_timing.tcl` |
| static IR at 1.25 times virus power | 0.7% slice, 1.7% top (3% in all) | slice 0.456% of VDD, and 0.504% to 0.552% fed at the top's M7 straps at the three slice positions (r16: 0.479% to 0.562% at all 25 alignments); top 1.15% of VDD and 1.63% of VSS, met, with M7 straps over the owner table (run r23: 1.748% of VDD at the owner table; run r13: 1.94%) | r18 sign-off, `make slice-ir-positions`, `runs/ir_maps.rst`; r24 sign-off (ir, levels and power in a run of their own) |
| clock skew in a slice | 80 ps or less | 67.0 ps at SS (sign-off's figure), met | r18 sign-off |
| clock skew across the hierarchy | 100 ps or less | 93.3 ps at SS, 87.1 ps at FF, met (run r23: 92.0 ps and 86.0 ps; run r13: 167.6 and 107.1) | r24, `scripts/clock_skew.tcl` |
| port-register skew (sign-off) | 47 ps of the mean | slice 33.3 ps, met; top 21.7 ps, met (run r22: 52.5 ps) | r18 and r24 sign-off |
| clock slew at every clock pin, TT | 60 ps | slice 58.5 ps, top 55.1 ps, met | r18 and r24 sign-off |
| data slew at SS | 320 ps | slice met; top 13 pins over, worst 828 ps at the input of a buffer of the ECO's slew repair, missed (run r23: 20 pins, 508 ps; run r13: 345 pins) | r18 and r24 sign-off |
| SLVT share | 25% of cells or less | 0.0% of 247,892 cells in the whole design (LVT 24.1%, RVT 75.9%) | r24, `make own-checks` |
| slice utilization | 53% within 2 points | 54% placed, 56.1% routed, missed (57.8% in r16) | r18, `utilization.tcl` |
| hold cells in the slice | hundreds | 5,585 (10,613 in r16) | r18 |
| DRC and LVS, slice | clean | pass (the DRC deck on 47 of 234 windows, drawn by sign-off) | r18 sign-off |
| DRC and LVS, top | clean | rule deck passed on run r23's GDS (345 windows, all markers in rules that stock blocks break too); run r24: LVS passes on its GDS streamed again with `gds.py` of commit b06681c, and its routing check read thousands of spacing markers after the ECO's database lost the router's patch shapes (fixed by commit 6945b8f, run r25 pending); the router itself ended with 2 violations | r23 and r24 sign-off |
| cells, slice | about 39,400 (first estimate about 24,000) | 39,855 after synthesis | r18 sign-off |
| cells, top | about 51,400 (first estimate about 17,000) | 52,258 after synthesis | r21 synthesis |
| cells, all levels | about 209,000 (requirements about 113,000) | 211,793 after synthesis, 1.3% over the plan | r18 and r13 sign-off |
| memory BIST on the final netlists | every macro passes, a fault is found at its macro | pass, and faults in a bank and in the owner table reported at their macros | `make bist-gatesim` on the r24 top and r18 slice (`runs/bist_gatesim.rst`) |

The locked `cells` settings (48,000 for the slice and 34,000 for the top) are the plan's ceilings at twice each level's first estimate, not a misstatement.
The specification gives the corrected plan and its derivation (Specification, Size plan), and the measured cells lie within 2% of it, so the size is no longer listed as a miss.

The bench figures and the top's coverage and mutants come from commit 57ef311 (the retimed allocator); the slice's mutants come from the sign-off of run r18 with the testbench of commit efcab2a.
CI (`make ci` through `.ci/run`, bench, coverage and mutants included) passed on a fresh clone of commit 2f9cbfc in 14.7 minutes with an empty environment (only `PATH` and an empty `HOME` set), with run r25's route sharing the machine (and on commits f39e0ca and 3a0b681 in 15.6 and 13.2 minutes).
The slice's layout and sign-off figures come from run r18, built by the scripts of commit 99159cf (views by commit 22bad35) from the placement of run r16.
The top's sign-off figures come from run r24, built by the scripts of commit 69bfa0c to its detailed route (run r23's stages) and of commit 672ac36 for its ECO, fill and GDS, and signed off at commit 3a0b681; run r23's from the scripts of commit 69bfa0c and 8a17bff, signed off at 8a17bff; run r13's from commit 66bfce8. Each run record names its commit.
The scripts at this commit differ from run r24's in `gds.py` (commit b06681c, the GDS with which run r24's LVS passes), `eco_route.tcl` (commit 6945b8f, which keeps the router's patch shapes) and `eco.tcl` (the placement's estimate ahead of the SPEF, not yet run in a whole ECO), so `make` from this commit runs the top's ECO again.

## Open items

- **Top routing** (run r24). Its database lost the router's patch shapes (see Status), and run r25 routes the ECO's legalized database again with the fixed script. Two router violations of the same kinds recur in runs r23 and r24: a top M2 wire end 13 nm inside `u_slice1`'s west edge and an M4 wire at the notch's edge. A keep-out on M2 along the slices' edges, as M7 has, is the next fix; it needs the top's route again.
- **Top slew** (13 pins, worst 828 ps, run r24). The ECO's slew repair reckons the nets that it makes with no wire (`EST-0027`), so a buffer within 10 um of a row can still drive a net that the route makes far longer. Estimating the parasitics from placement ahead of the SPEF keeps the routed nets' figures and gives the new nets Steiner estimates (tried on run r24's routed database: 234 buffers instead of 225); it is in `eco.tcl` since the commit after run r24's records, and no whole ECO has run with it yet.
- **Top DRC.** The rule deck passed on run r23's GDS; run r24's was stopped after 118 of 345 windows, since its layout had lost the router's patch shapes. It takes about 85 minutes at eight jobs.
- **Top clock tree.** The balance delays every group to the latest one. In run r23 (and so in run r24) that was the page-map table's clock gate at 782.8 ps (run r22: 695.0 ps), because the tree builder hung it and the slice-2 gate, 200 um apart, on one leaf buffer between them; the delays then cost 1,361 delay buffers and 3,767 hold buffers at the tree. The gates' own tree needs clustering by place.
- **Spine.** 598 wires cross the 12 um spine against about 740 tracks (81%), over the 75% the floorplan allows; the route now ends clean there, and the item closes when the spine nets meet timing.
- **Slice utilization.** 56.1% routed against 53% within 2 points (run r18), after two attempts; of the 5,585 hold cells, 722 stand in front of SRAM pins and 4,121 further up in functional cones.
- **Slice clock pin.** The branch to `u_slice0` ends 64 um from the slice's clock pin, because the spine has no rows (101.6 ps of slew at that pin in run r23's ECO, which sign-off does not count as a clock pin). The planned fix for the next slice build is the clock pin on the east edge near the northeast corner, with the narrow buses that the architecture's revision moves there.
- **Hand-off and release.** `make handoff` last ran on run r23 with the run r18 slice (`doc/integration.rst`); the views were not built from run r24, whose layout is not one to hand off. The IR maps are drawn from run r24's top and run r18's slice (`runs/ir_maps.rst`: the worst slice and the worst top summed take 70.7% of the 3% on VDD and 89.7% on VSS at 1.25 times virus power; run r23: 95.8% and 90.5%), and `make bist-gatesim` passes on run r24's netlists (`runs/bist_gatesim.rst`). Release 1.0 waits for a signed-off top.
- Every figure above names its run; `signoff/pending` holds each miss with its figure.

## Release

Release 1.0 has not been made.
The slice's `signoff run signoff/sbm_slice.toml --release` on run r18 ends SIGNOFF PASS with 29 groups (`runs/signoff_slice.rst`); the top's has not been run, since its plain sign-off of run r24 still misses slew and routing, and its layout lost the router's patch shapes.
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
