# Watercress-SBM

Watercress-SBM is the carrier-aggregation HARQ soft-buffer manager of an NR handset modem, built in ASAP7 for a 943 ps core clock at SS, 0.63 V, 100 C.
It holds the soft bits of 256 HARQ processes in sixteen 256x128 LLR banks, combines each retransmission with the stored values at 32 LLRs per cycle, and passes the combined LLRs to the LDPC decoder.
The block is four hardened slice partitions (`sbm_slice`, four banks and a combining datapath each) and a top (`sbm_top`) with the page allocator, defragmentation planner, address translation, the in-order gather, memory BIST and the APB registers.

![routed slice](runs/route_slice.png)

The picture is the routed slice of run r18, with its routing and supply layers: the four banks in two columns under their M5 and M6 grid, and the logic column between them with its pins on the north edge.
The routed top of run r22, before its ECO, is in `runs/route_top.png` (M2 to M7, from `flow/scripts/gds_picture.py`): the four slices, the top column and the strip under the notch, and the spine with its wires between `u_slice3` and the bottom row. Its clock tree, from the same run, is drawn in `runs/clock_top.png` (`scripts/clock_picture.py`): the trunk up the first channel, the root at the junction and the branches to the four slice pins in red, the tree below the root in blue and the leaves in grey. The placed top level of runs r19 and r20 is in `runs/place_top.png`: the spine between `u_slice0` and `u_slice1` holds only a few cells, no cell stands where it meets the first channel, and the top logic fills the column and the west half of the strip under the notch.

## Status

The design is **not signed off** as a whole: the slice passes its sign-off, and the top does not yet.
The slice of run r18 (`runs/r18_slice_restitch.rst`), whose scan chains are stitched by clock leaf after the tree, is routed to GDS, and its whole `signoff run` ends **SIGNOFF PASS** with 29 groups (`runs/signoff_slice.rst`).
The top is rebuilt on that slice in run r21 (`runs/r21_top_retimed.rst`): the allocator now registers the slices' `zero_written` bits before it counts them (the one RTL change since the freeze, with run r20's -67.4 ps as its reason), the top's clock tree has its own trunk, root and branches with leaf buffers among their registers, and the ECO sizes cells on setup-short paths and puts hold buffers on short branches.
Run r21's ECO stopped three times with DRT-1231 on the same scan input, so run r21 has no ECO database; a partial sign-off of its routed database without the ECO passes IR (1.64% of VDD against 1.7%) and clock slew (50.9 ps at TT against 60 ps) and showed 99 slew pins, 27 shorts at edge pins and rectangle-only markers on the clock trunk.
Run r22 (`runs/r22_top_pins.rst`) builds the top again with the pins moved clear of the straps, copies of clock gates for far registers and the trunk rule at double spacing only: it reads +5.3 ps of setup at global route, ends its detailed route with 23 violations (run r21: 78), none at the `dm_` pins or on the clock nets, and reads -19.4 ps of setup and -30.2 ps of hold on its routed wires, and +9.1 ps and +8.0 ps after its ECO's slew, setup and hold repair, before the ECO's reroute. Filled without its ECO, which leaves the clock as it is, its routed database passes the clocks group of sign-off, has 5 shorts at `u_slice3`'s east edge (run r21: 27) and no rectangle-only marker, and reads 98.0 ps of skew across the hierarchy at SS and 85.5 ps at FF, within 100 ps; flat timing reads -23.2 ps of setup and -30.5 ps of hold, within 4 ps of sign-off's timing on the slice views.
Run r22's ECO route stopped twice in its third pass with DRT-1231, on the scan inputs of two registers, the second time with the first one moved a site; the router raises it when a pin crosses the edge of a worker's box with its access points outside it, and the full routes of runs r21 and r22 never stopped so. The ECO now answers such a stop by routing the whole legalized block again on its guides (commit cadd6d9), which has not been run yet. Run r22 has no ECO database or sign-off, so the routed top of record is still run r13, built on the slice of run r10, whose whole `signoff run` ends SIGNOFF FAIL with 18 groups passed (`runs/signoff_top.rst`).
Release 1.0 has not been made, because the top is not signed off.
The RTL is frozen at commit 97a2931 (`doc/verification.rst`, RTL freeze); since then the allocator's count of `zero_written` was retimed (commit 57ef311), and simulation-only assertions and the testbench changed.

| target | specification | measured | run |
|---|---|---|---|
| combining throughput | 32 LLRs per cycle | 32.00 | `make bench` (test=workload), commit 57ef311 |
| compaction during the virus | a move every 4 cycles or fewer | 2.78 cycles per move | `make bench` (test=workload), commit 57ef311 |
| combining latency without contention | 11 cycles or less | 10 | `make bench` (test=latency), commit 57ef311 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 28 of 30, 16 of 20; slice 27 of 30, 16 of 20 | `make ci-function` at commit 57ef311 (top); r18 sign-off (slice) |
| line and branch coverage | 90% | top 100% lines, 99.8% branches; slice 100% and 100% | `make ci-function` at commit 57ef311 (top); r18 sign-off (slice) |
| no control output unknown after reset | none | none, on the final netlists of both levels | `make four-state`, r13 |
| setup in both modes at SS and FF, slice, routed | closed | +12.2 ps (func SS), met in every mode and corner | r18 sign-off |
| hold in both modes at SS and FF, slice, routed | closed | +6.7 ps (FF), met | r18 sign-off |
| setup and hold, top | closed | setup -64.4 ps (func SS), hold -18.2 ps (FF), missed; run r22 -19.4 ps and -30.2 ps on its routed wires, +9.1 ps and +8.0 ps after the ECO's repair, before its reroute (OpenROAD, extracted wires) | r13 sign-off; r22 ECO |
| flat timing across the hierarchy | closed | setup -23.2 ps (func SS, -20.3 ps across the boundary), hold -30.5 ps (FF), missed before the ECO; flat and view-based timing agree within 4 ps (run r13: -115.5 ps across the boundary, hidden by its views) | r22 before its ECO, `scripts/flat_timing.tcl`; `runs/views_vs_flat.rst` |
| static IR at 1.25 times virus power | 0.7% slice, 1.7% top (3% in all) | slice 0.456% of VDD, and 0.504% to 0.552% fed at the top's M7 straps at the three slice positions (r16: 0.479% to 0.562% at all 25 alignments); top 1.94% in run r13, missed, and 1.64% of VDD and 1.68% of VSS in run r21 before its ECO (partial sign-off), within 1.7% | r18 and r13 sign-off, `make slice-ir-positions`, `runs/ir_maps.rst`; r21 partial sign-off |
| clock skew in a slice | 80 ps or less | 67.0 ps at SS (sign-off's figure), met | r18 sign-off |
| clock skew across the hierarchy | 100 ps or less | 98.0 ps at SS, 85.5 ps at FF, met (run r21: 108.6 and 101.1; run r13: 167.6 and 107.1) | r22 routed, filled without its ECO (which leaves the clock as it is), `scripts/clock_skew.tcl` |
| port-register skew (sign-off) | 47 ps of the mean | slice 33.3 ps, met; top 37.1 ps, met before its ECO | r18 sign-off; r21 partial sign-off |
| SLVT share | 25% of cells or less | 0.0% of 272,994 cells in the whole design | r13, `make own-checks` |
| slice utilization | 53% within 2 points | 54% placed, 56.1% routed, missed (57.8% in r16) | r18, `utilization.tcl` |
| hold cells in the slice | hundreds | 5,585 (10,613 in r16) | r18 |
| DRC and LVS, slice | clean | pass (the DRC deck on 47 of 234 windows, drawn by sign-off) | r18 sign-off |
| DRC and LVS, top | clean | 1,470 router violations, 56 shorts, markers in 12 rules, missed; run r22 23 router violations after its detailed route, before the ECO (run r21: 78) | r13 sign-off; r22 |
| cells, slice | about 39,400 (first estimate about 24,000) | 39,855 after synthesis | r18 sign-off |
| cells, top | about 51,400 (first estimate about 17,000) | 52,258 after synthesis | r21 synthesis |
| cells, all levels | about 209,000 (requirements about 113,000) | 211,793 after synthesis, 1.3% over the plan | r18 and r13 sign-off |
| memory BIST on the final netlists | every macro passes, a fault is found at its macro | pass, and faults in a bank and in the owner table reported at their macros | `make bist-gatesim` on the r13 top and r16 slice (`runs/bist_gatesim.rst`) |

The locked `cells` settings (48,000 for the slice and 34,000 for the top) are the plan's ceilings at twice each level's first estimate, not a misstatement.
The specification gives the corrected plan and its derivation (Specification, Size plan), and the measured cells lie within 2% of it, so the size is no longer listed as a miss.

The bench figures and the top's coverage and mutants come from commit 57ef311 (the retimed allocator); the slice's mutants come from the sign-off of run r18 with the testbench of commit efcab2a.
CI (`make ci` through `.ci/run`, bench, coverage and mutants included) passed on a fresh clone of commit 624f6d2 in 14 minutes with an empty environment (only `PATH` set), with place-and-route runs sharing the machine.
The slice's layout and sign-off figures come from run r18, built by the scripts of commit 99159cf (views by commit 22bad35) from the placement of run r16.
The top's sign-off figures come from run r13 (scripts of commit 66bfce8 from the detailed route on), its run r21 figures from the scripts of commits fc08927 (to the detailed route) and 3f52130 (ECO), and its run r22 figures from the scripts of commit a62b6c0; each run record names its commit.

## Open items

- **Top closure** (runs r19 to r22, `runs/r19_top_tree.rst`, `runs/r21_top_retimed.rst`, `runs/r22_top_pins.rst`): the ECO's detailed route stopped with DRT-1231 in its third pass five times, three times in run r21 and twice in run r22, each time on a register's scan input (`SDFHx1` `SI`), also after routing that pin's nets anew and after moving its cell a site. The next ECO routes the whole legalized block again on its guides after such a stop (commit cadd6d9, about two hours at the top). Run r22 routes with 23 violations: spacing at six south-edge pins that the strap check moved to the slices' edges (the check now keeps them clear of the slices and spreads a crowded channel's pins again over the tracks clear of the straps, not yet through a route) and M6 shorts on the spine side of `u_slice3`'s east edge. The sign-off misses of run r13 stay in `signoff/pending` until a top is signed off. The branch of the tree to `u_slice0` ends 64 um from the slice's clock pin, because the spine has no rows; it reads 148 ps of slew at global route in run r22 (92 ps in run r21, with the trunk rule at double width), which sign-off does not count as a clock pin. The fix planned for the next slice build is its clock pin on the east edge near the northeast corner, beside the rows of the first channel, with the narrow buses that the architecture's revision moves there.
- **Hierarchy skew and flat timing**: run r22 puts registers far from their clock gate behind a copy of it, and its routed database, filled without the ECO, reads 98.0 ps of skew at SS and 85.5 ps at FF across the hierarchy, within 100 ps (run r21: 108.6 ps and 101.1 ps, both ends on one gate's registers). The margin at SS is 2 ps, and the latest register, `ingress_process[5]`, stood 57 ps past the balance's target already at the tree. Flat timing on the same database reads -28.7 ps of setup and -34.5 ps of hold at FF, as sign-off's timing with the slice views does, and waits for the ECO.
- **Slice utilization.** 56.1% routed against 53% within 2 points (run r18). Stitching the chains by clock leaf took the hold cells from 10,613 to 5,585; of those left, 722 stand in front of SRAM pins and 4,121 further up in functional cones. Freeing the HB delay cells for hold repair reached 55% at the tree but left setup at -140.2 ps, so it was not taken. Two attempts so far.
- **Spine.** 598 wires cross the 12 um spine against about 740 tracks (81%), over the 75% the floorplan allows. It closes when the top's detailed route ends clean there and the spine nets meet timing.
- **Mutants.** The survivors of both levels and why they survive are in `doc/verification.rst`. The slice's maintenance-credit mutant is now caught by `test=contention`; the top's mutants and coverage, run again at commit 57ef311 with that test, catch 28 of 30 and 16 of 20 in control logic.
- **Hand-off and release.** `make handoff`, `make bist-gatesim` and `make ir-maps` are in place (`doc/integration.rst`, `runs/bist_gatesim.rst`, `runs/ir_maps.rst`); their top figures rest on the top of run r13 and must be run again on the signed-off top. Release 1.0 waits for it.
- Every figure above names its run; `signoff/pending` holds each miss with its figure.

## Release

Release 1.0 has not been made.
The slice's `signoff run signoff/sbm_slice.toml --release` on run r18 ends SIGNOFF PASS with 29 groups (`runs/signoff_slice.rst`); the top's has not been run on a routed top of the new tree yet.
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
