# Watercress-SBM

Watercress-SBM is the carrier-aggregation HARQ soft-buffer manager of an NR handset modem, built in ASAP7 for a 943 ps core clock at SS, 0.63 V, 100 C.
It holds the soft bits of 256 HARQ processes in sixteen 256x128 LLR banks, combines each retransmission with the stored values at 32 LLRs per cycle, and passes the combined LLRs to the LDPC decoder.
The block is four hardened slice partitions (`sbm_slice`, four banks and a combining datapath each) and a top (`sbm_top`) with the page allocator, defragmentation planner, address translation, the in-order gather, memory BIST and the APB registers.

![routed slice](runs/route_slice.png)

The picture is the routed slice of run r10, with its routing and supply layers: the four banks in two columns under their M5 and M6 grid, and the logic column between them with its pins on the north edge.
The placed top level is in `runs/place_top.png` (run r07).

## Status

The design is **not signed off**.
Both levels are synthesized, placed with scan chains, and given clock trees at full size.
The slice is routed to GDS (run r10) and has had a whole `signoff run` (its verdict is in `runs/signoff_slice.rst`).
The top's global route did not converge (run r11): most of its overflow lies over `u_slice0` and `u_slice3`, next to the spine channel, so the top has no detailed route, GDS or sign-off run yet, and its floorplan has to change first.
Flat timing across the hierarchy and the whole-design own checks therefore have not run.
RTL freeze has not been declared: the four-state check found a reset fault that needs an RTL change (see Open items).

| target | specification | measured | run |
|---|---|---|---|
| combining throughput | 32 LLRs per cycle | 32.00 | `make bench` (test=workload), commit ac093c8 |
| compaction during the virus | a move every 4 cycles or fewer | 2.78 cycles per move | `make bench` (test=workload), commit ac093c8 |
| combining latency without contention | 11 cycles or less | 10 | `make bench` (test=latency), commit ac093c8 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 15 of 20 | `make ci-function`, commit ac093c8 |
| line and branch coverage | 90% | 100% lines, 99.7% branches | `make ci-function`, commit ac093c8 |
| setup at SS, slice, placed with scan | within 47 ps of 943 ps | 0.0 ps, met | r10 |
| setup at SS, top, placed with scan | within 47 ps of 943 ps | -4.4 ps, met | r11 |
| setup in both modes at SS and FF, slice, routed | closed | +9.6 ps (func SS), met in every mode and corner | r10 sign-off |
| hold in both modes at SS and FF, slice, routed | closed | -2.5 ps at FF on 10 SRAM pins, missed | r10 sign-off |
| setup and hold, top | closed | not measured: the top is not routed (-206.8 ps setup, -81.5 ps hold after its tree) | r11 |
| static IR at 1.25 times virus power | 0.7% slice, 1.7% top (3% in all) | slice 0.717% of VDD, missed; top not measured | r10 sign-off |
| clock skew in a slice | 80 ps or less | 101.8 ps at SS, 83.4 ps at FF, missed | r10, `make own-checks` |
| clock skew across the hierarchy | 100 ps or less | not measured: the top is not routed | |
| port-register skew (sign-off) | 47 ps of the mean | 71 ps, missed | r10 sign-off |
| SLVT share | 25% of cells or less | 0.0% in the slice; top not measured on a final database | r10, `make own-checks` |
| slice utilization | 53% | 53% placed, 57.8% routed (hold buffers) | r10 |
| DRC and LVS, slice | clean | pass | r10 sign-off |
| cells, slice | about 24,000 | 39,376 after synthesis (51,221 placed after the tree and hold repair) | r08, r10 |
| cells, top | about 17,000 | 51,431 after synthesis | r08 |
| cells, all levels | about 113,000 | 208,935 after synthesis | r08 |

The bench, mutant and coverage figures come from commit ac093c8, whose RTL is unchanged since.
The slice's layout and sign-off figures come from the database built by the scripts of commit 4fe9c35 (run r10), and the top's from commit 7a1c394 (run r11); each run record names its commit.

## Open items

- **Top routing.** The top's global route overflowed 68,299 times (run r11), nine in ten over `u_slice0` and `u_slice3`, fed by the spine channel between them, which carries 81% of its tracks against the 75% the floorplan allows.
  The top's floorplan (the slices' pin edge or the place of `u_slice3`) must change before the top can be routed, signed off and timed flat with its slices.
- **Slice sign-off misses** (run r10, `runs/signoff_slice.rst`): hold -2.5 ps at FF on ten SRAM pins, port-register skew 71 ps against 47 ps, IR drop 0.717% against 0.7%, and nine unbuffered input ports. Its figures are recorded in `runs/signoff.csv`, and with the pending list its verdict is SIGNOFF OPEN.
  The hold misses are meant for an ECO on the routed database, which is not written yet.
- **Clock skew.** 101.8 ps inside the slice at SS against 80 ps, because the tree builder balances the gated branches against the free ones only coarsely; the clock gates also sit about 250 ps ahead of their registers.
- **Hold buffers.** 10,868 in the slice, mostly on scan inputs between leaves up to 87 ps apart, which takes the routed slice to 57.8%. Chains stitched by clock leaf would need far fewer.
- **Reset fault.** With both resets at their minimum length the core leaves reset before the APB bridge's request flop is cleared, so the register file can act on a request that no master made (four-state check, `make four-state`). The RTL fix is not made yet, so RTL freeze is not declared.
- **Size.** 208,935 cells after synthesis against about 113,000. Two attempts so far: `QUEUE_DEPTH` (run r02; 2 and 3 miss the move-rate goal) and the two-word move buffer (run r08, from 259,500). The rest is the combining queues, the reorder window and a two-cell hold multiplexer on every stored bit, since ASAP7 has no enable flop or multiplexer cell and `CG_OPEN` must keep state.
- **The locked `cells` figures** (48,000 for the slice and 34,000 for the top) are twice the requirements' estimates of 24,000 and 17,000.
  The size check therefore allows three times the estimate; it is recorded here as a misstatement of the requirements and is not relied on.
- **Test ports at the top.** `scan_in[3]` to `scan_in[10]` fail functional setup into the slices by up to 207 ps after the tree, because the slice views carry shift arcs while the functional SDC gives these ports a functional budget.
- **Mutants.** 28 of 30 drawn and 15 of 20 in control logic are caught at the top (bars 26 and 14); the survivors and why they survive are in `doc/verification.rst`.
- Every figure above names its run; `signoff/pending` holds each miss with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `sbm_pkg.sv` |
| `tb/` | top-level testbench, reference model, SRAM models with fault injection, `run_depths.sh` |
| `model/` | Rumur models of the command protocol and the bank port |
| `doc/` | specification, interface, integration notes, design review, verification plan, floorplan, scan, own checks |
| `flow/` | constraints by mode, Yosys synthesis, OpenROAD floorplan, power grid, placement, scan, clock tree, routing, fill and abstract scripts, GDS merge, settings |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points of the top, the pending list |
| `scripts/`, `tests/` | floorplan and scan-target check, own layout checks, scan shift and four-state simulations, and the inputs each must reject |
| `runs/` | run table, run records, layout pictures, report excerpts |

## Building

The tools are those of the machine: `signoff` (the project's sign-off command), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
The Rumur models need Debian's `rumur` package (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it; about 13 minutes here): lock, design, bench, coverage and mutants at the top, lock, design and bench for the slice, the slice flow through placement, the early checks of both levels, the floorplan check and the own checks with their bad inputs |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | both Rumur models (outside CI, about four minutes) |
| `make place-slice`, `make place-top` | synthesis, floorplan with scan flops, power grid, placement and chain stitching |
| `make cts-LEVEL`, `make groute-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | clock tree, global route, detailed route, and fill with GDS, for `LEVEL` `sbm_slice` or `sbm_top` |
| `make abstract-slice` | the slice LEF and its timing views at slow, fast and typical, each in a session of its own, from the routed slice |
| `make signoff` | both levels to GDS, `signoff run` of the slice and then the top, the own checks, the scan shift simulation and the four-state check (hours) |
| `DEPTHS="2 3 6" tb/run_depths.sh` | the workload at other queue depths |

`build/` is created on first use and holds every generated file; a stage reruns only when the content of its inputs changes.
`make B=DIR ...` builds under another folder.
