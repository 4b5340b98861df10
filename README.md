# kayonza-xbar

One 32-port crossbar switching plane in ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V, 100 C). Each port
moves one 46-bit flit per cycle each way under credit flow control on two VCs. The plane is a tiled
row-column crossbar: four identical tile partitions in a 2x2 array, each with eight ports, their
32x46 RAMs, row buffers and a 16x16 subswitch; a scheduler partition that allocates each column
with two overlapped request-grant-accept iterations; and a top level on an L-shaped outline with
the configuration engine, the reset synchronizer and the crossings.

![Top level after placement](runs/xbar_plane_place.png)

The specification is in `doc/` (reStructuredText): `doc/interface.rst` for everything seen at
the pins and registers, `doc/plan.rst` for the micro-architecture, clocking and DFT,
`doc/floorplan.rst` for the floorplan and its sizes, `doc/budgets.rst` for the timing budgets,
`doc/allocation_model.rst` for the Murphi model and `doc/design_review.rst` for the review
findings.

## Status

The design is not signed off. The tile meets its clock through its clock tree and global
routing, but its detailed routing has not finished, so no level has a GDS or a full `signoff
run` yet. The scheduler has been taken through its clock tree on the RTL before its last
restructuring and placed again after it; the top has not been rebuilt on the routed partitions.
The scheduler misses its size bar and its clock, and the plane misses its throughput target.
RTL freeze has not been declared. The figures below come from the runs named in
`runs/index.rst`, on the commits that table gives; the bench and mutant figures come from
`signoff run --only lock,design,bench,mutants` on commit `09fdcd3`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 850 MHz at SS, 5% OCV, 35 ps setup uncertainty | tile WNS 0.000 ns at global route, no overflow, hold met at FF (after the late-credit rework); -0.100 ns at global route before it | tile-place-3, tile-route-2 | open: met at global route, detailed routing not finished |
| | scheduler WNS -1.193 ns after its clock tree (RTL before `0aa050a`); -1.408 ns placed on the restructured RTL, without setup repair | sched-cts-1, sched-place-3 | open: the allocation loop does not close after placement |
| | top WNS -0.098 ns placed, -0.461 ns at global route, on placed views | plane-place-2 | open: not rebuilt on the routed tile |
| Every output busy 9 cycles in 10 under uniform load | 56.9% (mixed), 41.5% (one VC) | bench `test=workload`, model-2 | open: the micro-architecture falls short, see `runs/model_throughput.rst` |
| Latency at most 14 cycles without contention | 10 cycles (8 for a head) | bench `test=idle_latency` | met in RTL simulation |
| About 127,000 cells | tile 50,302, scheduler 109,571, top 16,426 (327,000 in all) | tile-place-3, sched-place-3, plane-place-2 | open: scheduler over its size bar of 66,000 |
| Starting utilization: tile 46%, scheduler 50% | tile 46% at floorplan, 52% after the tree; scheduler 50% at floorplan, 54% placed | tile-place-3, sched-place-3 | met at floorplan |
| Channels between partitions at most 12 um | 8.64 um | plane-place-2 | met in the floorplan |
| Routing layers: partitions M1 to M6, top M1 to M7 | tile globally routed on M2 to M6 | tile-place-3 | open: no level is routed to the end |
| SLVT at most 32% of cells | tile 20.6% at global route; scheduler 32.9% placed | tile-place-3, sched-place-3 | open on the scheduler |
| Static IR drop at most 2.5% (1.0% per partition, 1.5% top) | not run: no level is routed to the end | | open |
| Spares at least 2%, no cell beyond 30 um | tile 2.21% and 21.8 um after the tree; scheduler 2.41% and 22.5 um placed; top 3.4% and 35.5 um by x plus y | tile-place-3, sched-place-2, plane-place-2 | open at the top |
| Scan chains of about 1,500 flops in each partition | tile 5 chains of 1,608 and 1,609 flops; scheduler 2 x 2,687; top chain not stitched | tile-place-3, sched-place-2 | open on the scheduler and the top |
| Input 470 ps, output 530 and 590 ps | in the SDC; `signoff run --early` passes the constraints | CI | constraints met; slack not judged |

Closed so far: the interface and plan documents, the reference model and the Murphi model of the
allocator, the RTL of every unit at full size, the testbench (twelve runs, all passing on the
RTL at every level), the constraints of both modes at every level, the flow of the partitions
through clock tree and global routing, with the later stages written, and the project's own checks (scan shift through
every chain, the four-state reset simulation, the targets that sign-off does not measure and
flat timing), each with a bad case that it refuses. Mutants pass at every level (scheduler 28
of 30). The four-state reset simulation fails on the current RTL: Icarus 13 cannot compile two
loops that index arrays of nets by a loop variable (`rtl/xbar_sched_column.sv` line 342 and
`rtl/xbar_tile_ingress.sv` lines 313 to 316), both from the last two restructurings; it passed
on the tile before them. The scan shift simulation passes on the five chains of tile-place-3.
Open, besides the table: detailed routing,
GDS and full sign-off at every level, the scheduler's setup repair and routing, the top's
floorplan on the real scheduler size with its clock tree, routing and scan chain, the respin,
and RTL freeze.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench and the simulation models of the RAM and clock gate |
| `model/` | Cycle-level reference model (C++) and the Murphi model of the allocator |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages per level |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations per level |
| `scripts/` | CI script, release script, the floorplan check and the own checks (scan shift, reset, targets, flat timing) |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Inputs written for the project's own checks |

## Tools

The flow needs the machine's installed tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA, the ASAP7 platform of ORFS,
and the `signoff` command, which
is the project's sign-off. `make model` also needs Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs on every landing (about 45 minutes on 15 cores) |
| `make model-perf` | Reference model figures at `ROW_DEPTH` 2, 3 and 4 |
| `make model` | Murphi model of the allocation pipeline (outside CI, about 3 minutes) |
| `make place-tile`, `make place-sched` | Partition flow through detailed placement |
| `make place-plane` | Top-level flow through placement (`make views-tile` first) |
| `make route-plane` | First global route of the top |
| `make final-tile`, `make final-sched` | Partition flow on to the routed, filled and extracted database and its GDS |
| `make views-tile`, `make views-sched` | Hand-off views of a routed partition: abstract, and Liberty at SS, TT and FF |
| `make scan-shift-tile`, `make scan-shift-sched` | Scan shift simulation through every chain of a partition's final netlist |
| `make reset-x` | Four-state reset simulation in Icarus |
| `make targets-tile`, `targets-sched`, `targets-plane` | Targets that sign-off does not measure |
| `make flat-timing` | Flat timing of the plane in both modes at SS and FF |
| `make targets-bad`, `scan-shift-bad`, `reset-x-bad` | The own checks on their bad cases, each of which must be refused |
| `make signoff` | Every level to GDS, `signoff run` in full, and the own checks (outside CI) |
