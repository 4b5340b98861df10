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

The design is not signed off. The tile was built again from a clean checkout, from synthesis
to GDS, on a new machine (tile-route-11, commits `edd1e06` and `f7a646c`,
`runs/xbar_tile_route.rst`). Its repairs at global route now aim 25% under the slew limit, and
its detailed route then had no pin over the limit on extraction, where tile-route-10's had 101.
A partial route in the ECO's first round stalled at 3,855 violations and was set aside; the
full route of that round ended clean, and the far-load round found nothing to repair. On that
database the full `signoff run` met every check (setup +7.0 ps inside and +7.4 ps at the
outputs at SS, hold +6.4 ps at FF, worst slew 0.307 ns against 0.32, IR drop 0.71% on VDD and
0.81% on VSS, drc, lvs, routing, equivalence, the bench, mutants and coverage passed) except
that the pending row for the tile's slew had nothing left under it. That row is removed, and the
same run on the same database then gave **SIGNOFF PASS xbar_tile** (27 checks passed,
`runs/xbar_tile_signoff.rst`). The tile is signed off; the scheduler and the top are not.

The scheduler is 1.8 times its size bar (116,236 logic cells against 66,000). Three attempts
are recorded in `runs/xbar_sched_synthesis.rst`: a restructuring at the same rules (140,649 to
127,147 cells, loop 1.019 to 0.927 ns at synthesis), VC arbitration at the input, and smaller
second iterations. None reaches the bar while keeping the second iteration that the
requirements ask for: with iteration 2 removed, a column still has 39,325 logic cells against
31,300, because window scheduling needs a crossbar between the 96 mirror entries and the 32
output VCs in each iteration. The only rule set under the bar at the estimate is a single
iteration at `ROW_DEPTH` 2, which the requirements rule out and which loses 8 points of
throughput. The size therefore stays a listed miss.
Its wires set its area (`runs/xbar_sched_place.rst`): its core is square at 14.7% (314.82 um,
against the specification's starting utilization of 50%), the smallest on which it routed. On
gcells twice as wide as its global route's, with twelve threads alone on the machine, its
detailed route ended clean after 7 passes in 1 h 45 min, at up to 44.3 GB (sched-route-5,
`runs/xbar_sched_route.rst`). Finish, extraction, GDS and its views at SS, TT and FF followed.
It misses its clock by 1.312 ns on the allocation loop. Its full `signoff run` was stopped by
the system's out-of-memory killer in its route check, because the top's sign-off had been
started beside it. Of the 25 checks that had ended, 21 passed, DRC, LVS and IR drop (0.24% on
VDD, 0.26% on VSS) among them, and size, slack, slew and capacitance, and the clock slew at two
spare flops missed. Those misses now stand in `signoff/pending`. The route check, goals and record of
the scheduler were not reached.

The top was built again on the scheduler's routed views (plane-route-5, commit `7b8601a`,
`runs/xbar_plane_route.rst`): its clock balance now converges (23 buffers, target 956.6 ps at
SS), its global route had no overflow, and its detailed route ended with no violation after
4 passes in 57 minutes. On extracted wires it misses setup by 0.453 ns at SS on the crossing
from tile 0 to the scheduler, which spans the die and needs a register stage or a nearer
scheduler, and hold by 32.9 ps at FF on tile 1's port inputs, where the tiles' clocks arrive
41 to 74 ps after the top's registers once the wires are extracted. Its full `signoff run` had
passed 19 checks (among them equivalence, structure, the bench, gate simulation, coverage,
mutants, parasitics and the SDC checks) and had slack, electrical and clocks open, when it
stopped after 64 minutes because the machine it ran on was replaced; drc, lvs, IR drop, the
route check, levels, goals and the record were not reached. The build folders of that machine,
with every level's routed database, are lost, and the machines after it were replaced too, each
with its build folders. Every level must be built again from the committed files before the top
can be signed off: so far the tile has been (tile-route-11, signed off), and the scheduler's rebuild
reproduced sched-route-3's placement, clock tree and global route before it was cut off
(sched-route-6). A rebuild of every level takes more than one session.

RTL freeze is declared for the tile, the configuration engine, the top and the wrappers, as
they stand at `b5742a7` (`doc/plan.rst`, "RTL freeze"); since that declaration a change to them
needs a reason from a report, a review finding or a failing test, written in its commit. The
scheduler's RTL is not frozen, because its size, its allocation loop, its detailed route (which
needs more memory than this machine has at this size) and the plane's throughput all call for a
change to it.

The six cases of a second review of the plan (R13 to R18 in `doc/design_review.rst`) each have a
directed test. Four of them failed on the RTL and were fixed in commit `7e4f85f`: a row-buffer
slot is kept for a VC whose open packet has left the row buffer, a disabled input returns its
credits and completes its open packets, each output VC has its own grant pointer, and the first
credit pulse after reset waits for cycle 17 of the release.

Known weaknesses of the testbench: mutants pass at every level but some survive. At the tile (27
of 30 caught on `ee2b2f7`), survivors 2, 24 and 29 act only on a row-buffer credit for slot 3,
which the scheduler never sends at `ROW_DEPTH` 3. At the plane (29 of 30 on `2a71a4b`), survivor
16 sits in the withdrawn-pick restore of the column, which acts only when the grant enable is
gated (stepping B) and is excluded from coverage for that reason. At the scheduler (28 of 30 on
`cc302a4`), survivors act on the reset of a grant register and on one arbiter bit. Coverage of
lines and branches is 100% at every level on `ee2b2f7`, with that restore excluded. The bench
takes about 34 s of simulation in all, near its 40 s budget.

The figures below come from the runs named in `runs/index.rst`, on the commits that table
gives; the bench figures come from `signoff run --only lock,design,bench` on commit `7e4f85f`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 850 MHz at SS, 5% OCV, 35 ps setup uncertainty | tile setup slack +7.0 ps (internal) and +7.4 ps (worst output) at sign-off, hold +6.4 ps at FF | tile-route-11 | met on the tile (SIGNOFF PASS) |
| | scheduler WNS -1.312 ns extracted on the allocation loop (first iteration's input valid to the second's output tail), hold -3.6 ps at FF, after a detailed route with no violation | sched-route-5 | open: the allocation loop does not close |
| | top WNS -0.453 ns extracted on the tile 0 to scheduler crossing, hold -32.9 ps at FF on tile 1's port inputs, on tile-route-7's and sched-route-5's routed views | plane-route-5 | open: the crossing spans the die; the clock balance must be repeated on extracted wires |
| Every output busy 9 cycles in 10 under uniform load | 59% (mixed), 42% (one VC) | bench `test=workload` on `7e4f85f`, model-2 | open: the micro-architecture falls short, see `runs/model_throughput.rst` |
| Latency at most 14 cycles without contention | 10 cycles (8 for a head) | bench `test=idle_latency` | met in RTL simulation |
| About 127,000 cells | tile 51,278 at synthesis on `7e4f85f`, scheduler 127,147 (116,236 logic cells) on `6e50163`; top 16,426 (349,000 in all) | synthesis, plane-place-2 | open: scheduler over its size bar of 66,000 |
| Starting utilization: tile 46%, scheduler 50% | tile 46% at floorplan, 53% routed; scheduler 14.7% at floorplan, 19.2% at global route | tile-route-7, sched-route-3 | met on the tile; open on the scheduler, whose detailed route ran out of memory at 23.5% and whose global route overflowed at 50% and at 27% |
| Channels between partitions at most 12 um | widest 11.88 um (tile 2 to the scheduler; 8.64 um between tiles) | plane-place-2 | met in the floorplan |
| Routing layers: partitions M1 to M6, top M1 to M7 | tile routed on M2 to M6 with no violation, sign-off drc and lvs passed; scheduler routed on M2 to M6 with no violation, sign-off drc and lvs passed; top detail-routed on M2 to M7 with no violation | tile-route-7, sched-route-5, plane-route-5 | met on the partitions; the top's sign-off drc was not reached |
| SLVT at most 32% of cells | tile 22.6% routed; scheduler 32.5% at global route by the own count (30.6% by the flow's own count, whose total also takes in the tap cells); top 28.1% at global route | tile-route-7, sched-route-3, plane-route-3 | met on the tile and the top; open on the scheduler |
| Static IR drop at most 2.5% (1.0% per partition, 1.5% top) | tile 0.71% (VDD) and 0.81% (VSS), worst at a RAM's pins, at sign-off; scheduler 0.24% (VDD) and 0.26% (VSS) at sign-off; top not reached | tile-route-11, sched-route-5 | met on the partitions; the top's not reached |
| Spares at least 2%, no cell beyond 30 um | tile 2.15% and 22.1 um routed; scheduler 2.15% and 24.3 um at global route; top 6.85% and 28.3 um at global route | tile-route-7, sched-route-3, plane-route-3 | met |
| Scan chains of about 1,500 flops in each partition | tile 5 chains of 1,635 and 1,636 flops, shift simulation passed on the routed netlist of tile-route-7; scheduler 2 chains of 2,731; top chain 22 of 651 flops; shift simulation passed through all 23 chains from the top's ports | tile-route-7, sched-route-3, plane-route-4 | open on the scheduler (two chains, near twice the length) |
| Input 470 ps, output 530 and 590 ps | in the SDC; `signoff run --early` passes the constraints | CI | constraints met; slack not judged |

Closed so far: the interface and plan documents, the reference model and the Murphi models of the
allocation pipeline and of the row-buffer slots, the RTL of every unit at full size, the
testbench (twelve runs, all passing at every level on `2a71a4b`, with mutants and full line and
branch coverage checked in CI), the constraints of both modes at every level, the flow of the
partitions through clock tree, routing and an ECO stage, and the project's own checks (scan
shift through every chain, the four-state reset simulation, the targets that sign-off does not
measure, flat timing, and the change-1 bench), each with a bad case that it refuses, and flow
scripts in which the partitions and the top share their common procedures. The
four-state reset simulation passes at every level on `6e50163`. The scan shift simulation passes
on the five chains of the routed tile of tile-route-7, and through all 23 chains of the plane from the
top's ports (plane-route-4). Open, besides the table: the scheduler's full sign-off (its route check, goals and record were not
reached); the top's clock balance on extracted wires, and its full sign-off on the final
partition views, which stopped when its machine was replaced; the rebuild of every level on a
new machine;
flat timing on final databases; the release run (`make signoff`), which needs every level's
detailed route in one go and more memory than this machine has beside other work; the respin;
and the scheduler's RTL, which is not frozen and which sets the size of the scheduler, of the
top and of the crossings. The figures of
tile-route-11 and its sign-off run come from commits `edd1e06` (to the detailed route) and
`f7a646c` (the ECO), with the tile's slew row removed from `signoff/pending`;
`runs/signoff.csv` was written by that run's `--record`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench and the simulation models of the RAM and clock gate |
| `model/` | Cycle-level reference model (C++) and the Murphi model of the allocator |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages per level |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations per level |
| `scripts/` | CI script, release script, the floorplan check and the own checks (scan shift, reset, targets, flat timing, bus write spacing) |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Inputs written for the project's own checks |

## Tools

The flow needs the machine's installed tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, SymbiYosys (`sby`) with Yices, Verilator, Icarus Verilog, KLayout, OpenSTA, the ASAP7 platform of ORFS,
and the `signoff` command, which
is the project's sign-off. `make model` also needs Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs on every landing (2,793 s on 15 cores for the last landing) |
| `make model-perf` | Reference model figures at `ROW_DEPTH` 2, 3 and 4 |
| `make model` | Murphi models of the allocation pipeline and the row-buffer slots (outside CI, about 6 minutes) |
| `make place-tile`, `make place-sched` | Partition flow through detailed placement |
| `make place-plane` | Top-level flow through placement (`make views-tile` first) |
| `make route-plane` | First global route of the top |
| `make final-tile`, `make final-sched` | Partition flow on to the routed, filled and extracted database, its ECO stage, and the GDS |
| `make views-tile`, `make views-sched` | Hand-off views of a routed partition: abstract, and Liberty at SS, TT and FF |
| `make scan-shift-tile`, `make scan-shift-sched` | Scan shift simulation through every chain of a partition's final netlist |
| `make scan-shift-plane` | The same through all 23 chains from the top's ports, on the top's and the partitions' final netlists |
| `make reset-x` | Four-state reset simulation in Icarus |
| `make targets-tile`, `targets-sched`, `targets-plane` | Targets that sign-off does not measure |
| `make flat-timing` | Flat timing of the plane in both modes at SS and FF; a session fails when its worst setup or hold slack is negative or when nothing is timed |
| `make grant-gate` | The plane's bench with the grant enable held low in the cycle of each `PORT_ENABLE` write and the next (change 1 of the respin, on the RTL; outside CI, about 10 minutes) |
| `make cfg-spacing` | Proof that the configuration engine writes the register bus at most once in four cycles, which the ingress scan for stale heads needs, and a search that must refute five |
| `make targets-bad`, `flat-timing-bad`, `scan-shift-bad`, `reset-x-bad`, `grant-gate-bad` | The own checks on their bad cases, each of which must be refused (`flat-timing-bad`: a missing run, an empty SDC, a setup miss and a hold miss) |
| `make model-bad` | The slot rules that the Murphi models must find deadlocking |
| `make signoff` | Every level to GDS, `signoff run` in full, and the own checks (outside CI); a level passes only on SIGNOFF PASS, so an OPEN level fails the run |
