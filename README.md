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

The design is not signed off. It has been placed at every level, but the scheduler misses its
size and its clock by a wide margin, and the plane misses its throughput target. Nothing has been
routed except a first global route of the top, and no full `signoff run` has been made. The figures
below come from the runs named in `runs/index.rst`, on the commits that table gives; the bench
figures come from `signoff run --only lock,design,bench,mutants` on commit `123daee`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 850 MHz at SS, 5% OCV, 35 ps setup uncertainty | tile WNS -0.051 ns placed, clocks ideal | tile-place-2 | open: within the placement target of -0.059 ns, not routed |
| | scheduler WNS -1.178 ns placed | sched-place-2 | open: the allocation loop does not close |
| | top WNS -0.098 ns placed, -0.461 ns at global route | plane-place-2 | open |
| Every output busy 9 cycles in 10 under uniform load | 56.9% (mixed), 41.5% (one VC) | bench `test=workload`, model-2 | open: the micro-architecture falls short, see `runs/model_throughput.rst` |
| Latency at most 14 cycles without contention | 10 cycles (8 for a head) | bench `test=idle_latency` | met in RTL simulation |
| About 127,000 cells | tile 45,998, scheduler 104,317, top 16,426 (304,000 in all) | synth-1, sched-place-2, plane-place-2 | open: scheduler over its size bar of 66,000 |
| Starting utilization: tile 46%, scheduler 50% | tile 46% at floorplan, 48.7% placed; scheduler 53% placed | tile-place-2, sched-place-2 | met at floorplan |
| Channels between partitions at most 12 um | 8.64 um | plane-place-2 | met in the floorplan |
| Routing layers: partitions M1 to M6, top M1 to M7 | set in the flow; only the top is globally routed | plane-place-2 | open |
| SLVT at most 32% of cells | tile 29.7%, scheduler 30.0% | tile-place-2, sched-place-2 | met after placement |
| Static IR drop at most 2.5% (1.0% per partition, 1.5% top) | not run | | open |
| Spares at least 2%, no cell beyond 30 um | tile 2.46% and 25.7 um; scheduler 2.41% and 22.5 um; top 3.4% and 25.1 um | tile-place-2, sched-place-2, plane-place-2 | met after placement |
| Scan chains of about 1,500 flops in each partition | tile 4 x 2,010; scheduler 2 x 2,687; top chain not stitched | tile-place-2, sched-place-2 | open |
| Input 470 ps, output 530 and 590 ps | in the SDC; `signoff run --early` passes the constraints | CI | constraints met; slack not judged |

Closed so far: the interface and plan documents, the reference model and the Murphi model of the
allocator, the RTL of every unit at full size, the testbench (eleven runs, all passing on the RTL;
coverage passed on the first seven runs, 98.5% of lines and 96.8% of branches), the constraints of both modes at every level, and the flow through placement of
every level with a layout picture each. Mutants pass at the tile and top levels. Open, besides the table: mutants at the scheduler level
(20 of 30 caught, listed in `signoff/pending`), the clock trees, routing, GDS, hand-off views and the full
sign-off runs, the respin, and RTL freeze.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench and the simulation models of the RAM and clock gate |
| `model/` | Cycle-level reference model (C++) and the Murphi model of the allocator |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages per level |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations per level |
| `scripts/` | CI script and the floorplan check |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Inputs written for the project's own checks |

## Tools

The flow needs the machine's installed tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, the ASAP7 platform of ORFS, and the `signoff` command, which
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
