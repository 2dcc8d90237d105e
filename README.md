# Watercress-SBM

Watercress-SBM is the carrier-aggregation HARQ soft-buffer manager of an NR handset modem, built in ASAP7 for a 943 ps core clock at SS, 0.63 V, 100 C.
It holds the soft bits of 256 HARQ processes in sixteen 256x128 LLR banks, combines each retransmission with the stored values at 32 LLRs per cycle, and passes the combined LLRs to the LDPC decoder.
The block is four hardened slice partitions (`sbm_slice`, four banks and a combining datapath each) and a top (`sbm_top`) with the page allocator, defragmentation planner, address translation, the in-order gather, memory BIST and the APB registers.

![routed slice](runs/route_slice.png)

The picture is the routed slice of run r18, with its routing and supply layers: the four banks in two columns under their M5 and M6 grid, and the logic column between them with its pins on the north edge.
The routed top of run r34 is in `runs/route_top.png` (M2 to M7 of its final GDS with the slices merged, from `flow/scripts/gds_picture.py`): the four slices, the top column and the strip under the notch, and the spine with its wires between `u_slice3` and the bottom row. The clock tree of run r23's top is drawn in `runs/clock_top.png` (`scripts/clock_picture.py`): the trunk up the first channel, the root at the junction and the branches to the four slice pins in red, the tree below the root in blue and the leaves in grey. The placed top level of runs r19 and r20 is in `runs/place_top.png`.

## Status

The design is **not signed off**. The last finished layouts are run r33's slice (`runs/r33_both_levels.rst`), built by the scripts of commit 58d0297 from an empty build folder, and run r34's top (`runs/r34_top_close.rst`), which takes run r33's top from its hold swap through the closing stages built by the scripts of commit 23b790a and was signed off in a checkout of commit 8578fef; the figures below are theirs.
The top's chain now ends in a clock leaf repair after the clock slew swap (`eco_clock_leaf.tcl`, in `make close-top`), which has run on the slice as a trial only (`runs/r35_clock_leaf.rst`). Run r34's build folder did not survive, and the rebuild from an empty folder (run r35) did not repeat run r33's slice: it gave the slice of runs r29 and r32 again, and its top had not reached the closing stages when this was written. `make` from this commit therefore builds a new layout, on which none of the top's figures below was measured.

- **Slice, run r33**: synthesis to GDS with its ECO and its clock patch (18 registers more than 72 ps before the latest given a clock buffer each). Its sign-off, run again at commit 9cfcbe1 with the testbench of that commit, ends **SIGNOFF PASS** with 28 groups: setup +8.5 ps at SS, hold +1.8 ps at FF, clock slew at TT 40.7 ps, port-register skew 40.2 ps, IR 0.591% of VDD and 0.613% of VSS, mutants 27 of 30. The own checks read a register skew of **72.3 ps at SS** (61.2 ps at FF), met, and a routed utilization of **55.1%**, 0.1 point over the plan's band, missed.
- **Top, run r34**: on run r33's slice and run r33's top up to its hold swap, the closing stages (`make close-top`): chains on 149 long nets, guard strips along the notch and a whole-block route, threshold swaps on its wires (111 cells one step down, to the super-low threshold among them), a buffer on each of 12 nets still over 300 ps with a local route of those nets and of the route's three marker nets, and one clock leaf buffer to the super-low threshold. The port budgets now count from the registers that lie at the mean clock arrival in this layout, which the delivered SDC names (`make sdc-top`). Its sign-off, in a checkout of commit 8578fef with that commit's pending list, ends **SIGNOFF OPEN** with 28 groups passed: setup **+0.6 ps** at SS and hold **+2.3 ps** at FF, the port budgets, slew, routing, LVS, IR (1.18% of VDD, 1.45% of VSS), equivalence, gate-level simulation, mutants (28 of 30, 17 of 20) and levels pass, and so does the rule deck with no marker outside the stock blocks' rules; open is the clock slew at TT, **60.8 ps** at one register clock pin (`req_llr[102]`) against 60 ps, after its leaf buffer took the super-low threshold.
- **Run r35** (`runs/r35_clock_leaf.rst`): both levels again from an empty build folder. The slice came out as the slice of runs r29 and r32 (44 hold buffers at global route against run r33's 53, the same two registers in the clock patch), and its sign-off ends **SIGNOFF PASS** with 29 groups (setup +3.9 ps, hold +6.9 ps, clock slew at TT 40.9 ps, IR 0.583% and 0.604%, mutants 27 of 30 and 16 of 20). The clock leaf repair, tried on that slice's route with its threshold lowered to 37 ps, split two nets and brought the five pins over 37 ps (37.8 to 40.9 ps) down to 19.5 ps or less, and every pin of the two nets to 21.8 ps or less, with no router marker; on one of the nets the registers' clock came 12 to 20 ps earlier. The top was at its global route when this was written.
- **RTL mends** (commits 37bbd13, 26329b2, 159b3c7 and ee569a5), each with a testbench run that fails on the RTL before it (`doc/verification.rst`, Changes after the freeze):
  - a beat accepted just before a grant for its process combines with the pages it was sent for, and the new block reads zero after the response (`test=early_beats`);
  - translation starts no page-map read for two cycles after it has refused the planner or the allocator the port, so grants are answered and moves close while every beat changes process (`test=map_port`: the grant answered in 66 cycles, 60 moves within about 330 cycles);
  - each bank port's maintenance entries and the planner's credits for them are `MAINT_ENTRIES` (3) at every `QUEUE_DEPTH`, so compaction takes 2.78 cycles per move at every depth from 2 to 6 (`test=workload` through `make depths`, in `make ci`).
- The top's SRAMs take their clock from the net that drives their nearest register's leaf buffer, and the walk two levels up the register tree is the slice's alone (`cts.tcl`). The layout stages read the committed `flow/constraints/sbm_top.func.sdc`, whose `clk` reference is `bist_clear_valid`; the closing stages count the budgets from `at_mean_arrival`, and the delivered SDC (`signoff/sbm_top.func.sdc`, `sbm_top.shift.sdc`) names `u_control.u_planner.entry_valid[3]` for `clk` (0.4 ps after the mean at SS) and `apb_prdata[16]` for `pclk`.
- **Top, run r33** (`runs/r33_both_levels.rst`): SIGNOFF FAIL with setup -8.0 ps, hold -1.0 ps, the port budgets 7.2 ps off the mean, one router marker at the notch and 8 slew pins. **Top, run r25** (`runs/r24_top_eco.rst`, Run r25; the run r18 slice and the RTL before the mends): SIGNOFF OPEN on 13 slew pins and two router markers. Runs r26 to r32 are in `runs/runs.rst`.
- Release 1.0 has not been made, because the top is not signed off.
- The RTL was frozen at commit 97a2931 (`doc/verification.rst`, RTL freeze); since then the allocator's count of `zero_written` was retimed (commit 57ef311), the three mends above went in, and simulation-only assertions and the testbench changed.

| target | specification | measured | run |
|---|---|---|---|
| combining throughput | 32 LLRs per cycle | 32.00 | `make bench` (test=workload), commit 20228ec |
| compaction during the virus | a move every 4 cycles or fewer | 2.78 cycles per move, at every `QUEUE_DEPTH` from 2 to 6 | `make bench` and `make depths` (test=workload), commit 20228ec |
| combining latency without contention | 11 cycles or less | 10 | `make bench` (test=latency), commit 20228ec |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 28 of 30, 17 of 20; slice 27 of 30, 16 of 20 | r34 top sign-off, slice sign-off at commit 9cfcbe1 (`make ci` on a fresh clone of commit 8578fef passed) |
| line and branch coverage | 90% | top 100% lines, 99.8% branches; slice 100% and 100% | r34 top sign-off, slice sign-off at commit 9cfcbe1 |
| no control output unknown after reset | none | none, on the final netlists of both levels; without reset the check fails, as it must | `make four-state`, r34 |
| setup in both modes at SS and FF, slice, routed | closed | +8.5 ps (func SS), met in every mode and corner | r33 sign-off |
| hold in both modes at SS and FF, slice, routed | closed | +1.8 ps (FF), met | r33 sign-off |
| setup and hold, top | closed | setup +0.6 ps (func SS) and hold +2.3 ps (FF), met in every mode and corner (run r33: -8.0 ps and -1.0 ps) | r34 sign-off |
| flat timing across the hierarchy | closed | on the SDC as delivered: setup +0.4 ps (func SS, `u_slice0/comb_done[1]` to `translate_ready`), hold +2.3 ps (FF, both modes), met in every mode and corner | r34, `scripts/flat_timing.tcl` |
| static IR at 1.25 times virus power | 0.7% slice, 1.7% top (3% in all) | slice 0.591% of VDD and 0.613% of VSS (run r33), and in run r18 0.504% to 0.552% fed at the top's M7 straps at the three slice positions (r16: 0.479% to 0.562% at all 25 alignments); top 1.18% of VDD and 1.45% of VSS, met (run r33: 1.17% and 1.36%) | r33 slice and r34 top sign-off, `make slice-ir-positions` on r18, `runs/ir_maps.rst` |
| clock skew in a slice | 80 ps or less | 72.3 ps at SS and 61.2 ps at FF, met, after the clock patch (run r29 without it: 95.2 ps at SS) | r33, `scripts/clock_skew.tcl` |
| clock skew across the hierarchy | 100 ps or less | 91.8 ps at SS, 78.7 ps at FF, met (run r33: 94.5 ps and 81.3 ps) | r34, `scripts/clock_skew.tcl` |
| port-register skew (sign-off) | 47 ps of the mean | slice 40.2 ps, top 38.4 ps (FF), met | slice r33, top r34 sign-off |
| clock slew at every clock pin, TT | 60 ps | slice 40.7 ps, met; top 60.8 ps at `req_llr[102]`'s clock pin (1 of 10,068 pins), missed (run r33: 56.6 ps) | r34 sign-off |
| data slew at SS | 320 ps | slice met; top met, worst 318.2 ps (run r33: 8 pins over, worst 448.9 ps) | r34 sign-off |
| SLVT share | 25% of cells or less | 0.0% of 232,966 cells in the whole design, 0.1% of the top's (LVT 26.2%, RVT 73.8%) | r34, `make own-checks` |
| slice utilization | 53% within 2 points | 55.1% routed, missed by 0.1 point (runs r29 and r32 the same; run r27 54.9%, met, in a slice whose sign-off misses the clock slew limit; run r18 56.1%) | r33, `utilization.tcl` |
| hold cells in the slice | hundreds | 2,062 hold buffers at the tree and 53 at global route (run r27: 1,717 and 105; run r18 5,585 hold cells) | r33 |
| DRC and LVS, slice | clean | pass | r33 sign-off |
| DRC and LVS, top | clean | rule deck passed (258 rules, every marker in rules that stock blocks break too), LVS 7 of 7, the routing check clean (run r33: one router marker at the notch) | r34 sign-off |
| cells, slice | about 39,400 (first estimate about 24,000) | 39,855 after synthesis | r33 sign-off |
| cells, top | about 51,400 (first estimate about 17,000) | 53,047 after synthesis as sign-off counts them (53,053 in synthesis's own count) | r34 sign-off |
| cells, all levels | about 209,000 (requirements about 113,000) | 212,473 after synthesis, 1.7% over the plan | r33 synthesis of both levels |
| memory BIST on the final netlists | every macro passes, a fault is found at its macro | pass, and faults in a bank, the owner table and the page map reported at their own bits; a fault reported at another macro fails, as it must | `make bist-gatesim` on r34's top and r33's slice |

The locked `cells` settings (48,000 for the slice and 34,000 for the top) are the plan's ceilings at twice each level's first estimate, not a misstatement.
The specification gives the corrected plan and its derivation (Specification, Size plan), and the measured cells lie within 2% of it, so the size is no longer listed as a miss.

The bench figures, coverage and mutants come from run r34's sign-off of the top and the slice's sign-off at commit 9cfcbe1, both on the mended RTL.
CI (`make ci` through `.ci/run`, bench, coverage, mutants and `make depths` included) passed on a fresh clone of commit 2c23421 in 16.8 minutes, with an empty environment (only `PATH` and an empty `HOME` set), beside the layout runs of run r35; the commits after it change run records, this README and the clock leaf repair's error message, none of which CI runs.
The slice's layout figures come from run r33, built by the scripts of commit 58d0297 in an empty build folder (`runs/r33_both_levels.rst`), and the top's from run r34, whose stages up to the hold swap are run r33's and whose closing stages, fill, GDS and delivered SDC were built by the scripts of commit 23b790a and signed off in a checkout of commit 8578fef (`runs/r34_top_close.rst`); `runs/signoff.csv` holds the figures of both sign-offs (`--record`).
Run r25's figures come from run r23's stages built by the scripts of commit 69bfa0c, run r24's ECO by those of commit 672ac36, and its route again, fill and GDS by those of commit 6945b8f, signed off in a checkout of 6945b8f. Each run record names its commit.

## Open items

- **`QUEUE_DEPTH`.** Depths 2 and 3 now meet the compaction rate, which was the reason for depth 4 (Specification, Size plan). Depth 2 would bring the cells nearer the requirements' estimate (about 8,640 fewer combining-queue flip-flops), but both floorplans are sized at depth 4, so the choice is left to the next layout of both levels.
- **Bank-port model.** The bank-port model now has the RTL's three maintenance entries and credits and its arbiter order, and ends without error at `QUEUE_DEPTH` 2 to 4 (1,987,496 states). At its sizes the port queue never holds more than two operations, so the third entry is not exercised; with three pages and five rows it is, and that run stops on the model's 10-cycle drain bound (`doc/models.rst`, What the models leave out).
- **Test reach.** `test=early_beats` covers process 3 with four pages; the grant times "with traffic" in the Specification (Grant timing) were measured over five traffic patterns and are not a proof; with a change of process on every beat while moves run, translation gives up cycles to the port (211 beats in 331 cycles).
- **Top clock slew** (run r34 sign-off). One register clock pin, `req_llr[102]`, reads 60.8 ps at TT against 60 ps, after the closing route routed the clock nets again (62.8 ps before its leaf buffer took the super-low threshold). The clock leaf repair (`eco_clock_leaf.tcl`) splits each clock net with a register clock pin over 58 ps, routes the changed nets locally and measures every register clock pin again on the routed wires; it reports setup and hold at SS and FF after its route and repairs neither, and on the slice's trial one split brought 14 registers' clock 12 to 20 ps earlier, which at the top's margins (run r34: +0.6 ps setup, +2.3 ps hold) can open a timing item. It has not run on a top yet, since run r34's database is gone and run r35's top had not reached its closing stages. This is the one open item of the top's sign-off (`signoff/pending`, whose two rows stay until a sign-off passes them).
- **Top setup margin** (run r34 sign-off). Setup closes by 0.6 ps at SS on `u_slice0/comb_done[1]` to `translate_ready`, all of whose top cells now have the super-low threshold; the next layout needs this net shorter (the slice pin nearer the top column) rather than another swap.
- **Mutant survivors.** The top's mutant run leaves five survivors (0, 27, 93, 98 and 99 of its draw). `doc/verification.rst` (Coverage and mutants) gives each reason: four change no value that the specification fixes at the ports, and the fifth, bank 15's destination-write count, rests on a measured bound of how far one bank lags, not on a proof.
- **Spine** (run r25, not measured again). 598 wires cross the 12 um spine against about 740 tracks (81%), over the 75% the floorplan allows. The route now ends clean there and setup and hold are met, but three `u_slice0` result nets that leave through it keep up to 350 ps of slew.
- **Top clock tree.** The balance delays every group to the latest one. In run r23 (and so in runs r24 and r25) that was the page-map table's clock gate at 782.8 ps (run r22: 695.0 ps), because the tree builder hung it and the slice-2 gate, 200 um apart, on one leaf buffer between them; the delays then cost 1,361 delay buffers and 3,767 hold buffers at the tree. The gates' own tree needs clustering by place.
- **Slice clock pin.** The branch to `u_slice0` ends 64 um from the slice's clock pin, because the spine has no rows (101.6 ps of slew at that pin in run r23's ECO, which sign-off does not count as a clock pin). The planned fix for the next slice build is the clock pin on the east edge near the northeast corner, with the narrow buses that the architecture's revision moves there.
- **Hand-off and release.** On run r34, `make handoff` passed its read-back check and `make bist-gatesim` passed with its faulted runs failing as they must; `make ir-maps` was not run (its maps are from runs r18 and r23, `runs/ir_maps.rst`). Release 1.0 waits for a signed-off top.
- Every figure above names its run; `signoff/pending` holds each miss with its figure, one row per sign-off item. Sign-off's slew items are per mode and corner and name no pin, so a slew row covers its item's pins, which its reason lists; a new pin over the limit in that mode and corner still falls under it and shows only in the item's text.

## Release

Release 1.0 has not been made.
The slice's `signoff run signoff/sbm_slice.toml --release` on run r18 ended SIGNOFF PASS with 29 groups (`runs/signoff_slice.rst`); it was not run on run r33's slice, and the top's has not been run, since the top's sign-off of run r34 is open on its clock slew.
It needs one `make signoff` from a clean checkout at one commit that ends SIGNOFF PASS at both levels with every own script passing, followed by `make handoff` and `make bist-gatesim`, and `signoff run signoff/NAME.toml --release` at both levels.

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
| `make ci` | the test command (`.ci/run` calls it; about 13 minutes here): lock, design, bench, coverage and mutants at the top, lock, design and bench for the slice, the workload at every queue depth, the slice flow through placement, the early checks of both levels, the floorplan check, the own checks and the hand-off check with their bad inputs |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | both Rumur models (outside CI, about four minutes) |
| `make place-slice`, `make place-top` | synthesis, floorplan with scan flops, power grid, placement and chain stitching |
| `make cts-LEVEL`, `make groute-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | clock tree, global route, detailed route, and fill with GDS, for `LEVEL` `sbm_slice` or `sbm_top`; the top's fill stage follows its ECO on the global route, its patch, its hold swap and its closing stages (`make close-top`), and its `route` stage is no longer in that chain |
| `make eco-LEVEL` | the ECO: on the slice's routed database, and on the top's global route, routed globally again in the ECO's session (slew repair, off-row repair buffers moved onto a row or taken out, cells sized on setup-short paths, hold at FF with buffers on the short branch where an endpoint has no room, input port buffers); legalized into `eco_place.odb` and routed in a session of its own (`eco_route.tcl`) into `eco.odb`, at the top over the whole block from its guides, then threshold swaps on the extracted wires for setup and for the drivers of nets over the slew limit |
| `make build/sbm_top/eco_hold.odb` | threshold swaps on the patch's extracted wires (`eco_hold.tcl`): regular-threshold cells on setup-short paths and drivers of nets over the slew limit take the low threshold where their output keeps 15 ps of hold, then low-threshold cells on hold-short paths take the regular threshold where their output keeps 25 ps of setup; the closing stages read it |
| `make close-top` | the top's closing stages on the hold swap's database, with the port budgets counted from `at_mean_arrival`: chains on nets with a pin over 290 ps at SS, 0.1 um guard strips along the notch's edges and a whole-block route (`eco_close.tcl`, `eco_close_route.tcl`); threshold swaps on its wires, one step down (regular to low, low to super-low) on setup-short paths and slew drivers and one step up on hold-short paths (`eco_swap.tcl`); a buffer on each net still over 300 ps and a local route of those nets and of the route's marker nets (`eco_repair.tcl`, `eco_repair_route.tcl`); clock buffers that drive a register clock pin over 58 ps at TT one step down (`eco_clock_slew.tcl`); then each clock net with a register clock pin still over 58 ps at TT split in two, a copy of its driver on the same input nets taking the half of its loads farther from it, both drivers at the centres of their halves, with a local route of the nets that change, and every register clock pin measured again at TT in both modes on the extracted wires, in up to three rounds, the stage stopping with an error if a pin stays over 60 ps or the route leaves a marker (`eco_clock_leaf.tcl`, `eco_clock_leaf_edit.tcl`, `eco_clock_leaf_route.tcl`, with setup and hold at SS and FF from `eco_clock_leaf_timing.tcl`); the top's fill stage reads the last |
| `make sdc-top` | the delivered SDC files of the top, `signoff/sbm_top.func.sdc` and `sbm_top.shift.sdc`: the committed SDC files with the `clk` and `pclk` references named as the registers that `at_mean_arrival` chooses in the final layout at SS, TT and FF (`reference.tcl`); sign-off, hand-off and flat timing read them, and `make signoff` runs it |
| `make eco-clock-slice` | the slice's clock patch on its ECO database (`eco_clock.tcl`): a clock buffer for each register more than 72 ps before the latest; the slice's fill stage reads it (`SLICE_FILL_SOURCE=eco` skips it) |
| `make eco-slew-top` | the top's patch on its ECO database, on the extracted wires: slew repair with a 25% margin (new buffers that stand off the rows taken out again), chains of buffers along a row-covered L-shaped path on long nets still over the slew limit, and hold buffers at endpoints below 5 ps at either corner; then the whole block routed globally and in detail again (`eco_slew.tcl`, `eco_slew_route.tcl`); the hold swap reads it |
| `make abstract-slice` | the slice LEF and its timing views at slow, fast and typical, each in a session of its own, from the routed slice |
| `make slice-ir-positions` | the slice's IR check fed only where the top's M7 straps cross its M6 pins, at all 25 alignments of the slice to the M7 pitch, five at a time (about 15 minutes a position, 65 in all), with a summary from `scripts/slice_ir_summary.py` |
| `make handoff` | the hand-off files (slice LEF and views, netlists, SPEF, SDCs, merged top GDS) in `build/handoff`, checked by `scripts/check_handoff.py` |
| `make bist-gatesim` | March C- through the registers on the final netlists of the top and the four slices, with a fault in a bank and in the owner table (outside CI, about six minutes) |
| `make ir-maps` | per-rail IR maps of both levels on the virus workload, at virus power and 1.25 times (`scripts/ir_maps.py`) |
| `make signoff` | both levels to GDS, `signoff run` of the slice and then the top, the own checks, the scan shift simulation and the four-state check (hours) |
| `make depths` | the workload at `QUEUE_DEPTH` 2 to 6 (`tb/run_depths.sh`, `DEPTHS="2 3"` for fewer), failing on any `BENCH FAIL` |

`build/` is created on first use and holds every generated file; a stage reruns only when the content of its inputs changes.
`make B=DIR ...` builds under another folder.
