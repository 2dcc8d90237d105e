# Watercress-SBM

Watercress-SBM is the carrier-aggregation HARQ soft-buffer manager of an NR handset modem, built in ASAP7 for a 943 ps core clock at SS, 0.63 V, 100 C.
It holds the soft bits of 256 HARQ processes in sixteen 256x128 LLR banks, combines each retransmission with the stored values at 32 LLRs per cycle, and passes the combined LLRs to the LDPC decoder.
The block is four hardened slice partitions (`sbm_slice`, four banks and a combining datapath each) and a top (`sbm_top`) with the page allocator, defragmentation planner, address translation, the in-order gather, memory BIST and the APB registers.

![placed top level](runs/place_top.png)

The picture is the placed top level of run r07: the L outline with the decoder cluster's notch to the northeast, the four slice abstracts, and the top's logic in the top column, the north strip and the strip under the notch.

## Status

The design is **not signed off**.
Both levels have been placed and meet the placement target with ideal clocks (slice run r05, top run r07).
No level has a clock tree, routing, GDS or a whole `signoff run` yet.
Scan insertion, clock trees, routing, the hand-off views and the full sign-off are the next work.

| target | specification | measured | run |
|---|---|---|---|
| combining throughput | 32 LLRs per cycle | 32.00 | `make bench` (test=workload) |
| compaction during the virus | a move every 4 cycles or fewer | 2.78 cycles per move | `make bench` (test=workload) |
| combining latency without contention | 11 cycles or less | 10 | `make bench` (test=latency) |
| slice setup at SS, placed | within 47 ps of 943 ps | 0.0 ps, met (ideal clocks, no scan) | r05 |
| top setup at SS, placed | within 47 ps of 943 ps | +5.2 ps, met (ideal clocks, no scan, slice by its placed abstract) | r07 |
| setup and hold in both modes at SS, hold at FF | closed | not measured: no clock tree or routing yet | |
| static IR at 1.25 times virus power | 3% or less per rail | not measured | |
| clock skew | 80 ps in a slice, 100 ps across | not measured: no clock tree yet | |
| SLVT share | 25% of cells or less | 0% (synthesis uses LVT and RVT) | r01 |
| slice utilization | 53% | 53% | r04 |
| cells, slice | about 24,000 | 52,029 after synthesis | r05 |
| cells, top | about 17,000 | 51,431 after synthesis | r06 |
| cells, all levels | about 113,000 | about 259,500 after synthesis | r06 |

The `make bench` figures come from commit b650aef, and each run record names the commit it placed (r05 slice 79ceec4, r07 top 2243d03).

## Open items

- **Size.** Both levels are about twice their estimates at `QUEUE_DEPTH` 4.
  Most of the slice is storage: 10,800 flops, each with a hold multiplexer, because ASAP7 has no enable flop and `CG_OPEN` must be able to open every clock gate without losing state.
  The combining queues (256 new LLRs an entry) and the open-move table's data (128 bits for each of 8 entries a bank) are the largest parts, and at the top the 16-slot reorder window.
  Smaller depths do not meet the move-rate goal (run r02), so the depth stays at 4.
  No attempt yet has changed the micro-architecture to reduce storage; this target stays open.
- **The locked `cells` figures** (48,000 for the slice and 34,000 for the top) are twice the requirements' estimates of 24,000 and 17,000.
  The size check therefore allows three times the estimate; it is recorded here as a misstatement of the requirements and is not relied on.
- **Spine channel.** With every slice pin on the top edge, the 12 um spine channel carries 598 wires against about 740 tracks (81%), over the 75% that the specification allows.
  It has not been judged by a global route yet (see doc/floorplan.rst).
- **Slice outline.** The slice grew from the plan's 104 x 172 um to 140 x 172 um at 53% utilization, and the top's L outline with it.
- **Mutants.** On the present RTL the testbench catches 25 of 30 drawn mutants (83.3%, at least 85% needed); the survivors are named in `signoff/pending` and each needs a better test.
- **Scan.** The scan ports exist at both levels, but no scan flops are inserted or chains stitched yet.
- Every check that `signoff` makes beyond lock, design, bench, mutants and the early checks has not been run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `sbm_pkg.sv` |
| `tb/` | top-level testbench, reference model, SRAM models, `run_depths.sh` |
| `model/` | Rumur models of the command protocol and the bank port |
| `doc/` | specification, interface, integration notes, design review, verification plan, floorplan |
| `flow/` | constraints by mode, Yosys synthesis, OpenROAD floorplan, power grid, placement and abstract scripts, settings |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | floorplan and scan-target check and the inputs it must reject |
| `runs/` | run table, run records, layout pictures |

## Building

The tools are those of the machine: `signoff` (the project's sign-off command), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout's Python module, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
The Rumur models need Debian's `rumur` package (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (about 30 minutes here; `.ci/run` calls it): lock, design, bench and mutants at the top, lock, design and bench for the slice, the slice flow through placement, the early checks of both levels, and the floorplan check with its bad inputs |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | both Rumur models (outside CI, about four minutes) |
| `make place-slice`, `make abstract-slice`, `make place-top` | synthesis, floorplan, power grid and placement of each level |
| `DEPTHS="2 3 6" tb/run_depths.sh` | the workload at other queue depths |

`build/` is created on first use and holds every generated file; a stage reruns only when the content of its inputs changes.
