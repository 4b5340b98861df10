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

The design is not signed off. The tile is signed off on the RTL as it now stands (SIGNOFF PASS,
tile-route-13); the scheduler and the top were last laid out in full before the change below.

A packet that is queued inside the plane when its output is disabled is now drained even if the
output is enabled again before it leaves (`doc/interface.rst`, "Port enable"; `doc/plan.rst`,
"Port disable"). Before, a packet that waited in an ingress queue, in the row buffer or behind an
owned output VC across a disable and a re-enable was delivered. Every ingress entry and every
mirror entry now carries a stale flag, kept up by a scan of a quarter of the entries a cycle,
which the configuration engine's spacing of bus writes (at least four cycles, proved by
`make cfg-spacing`) allows. The bench's `port_enable` run, and `reenable_drain` alone, put stale
heads in every entry of every local ingress port and behind an owned output VC; they failed on
the RTL before the change, at stepping A and under stepping B's grant gate, and pass now. The
other runs give the same figures as before (59% and 42% busy, 10 cycles, 8 for a head). The
change costs the tile 8,852 cells at synthesis (60,122) and grows its core from 131.22 to
138.78 um at 46%, and it costs the scheduler 7,937 logic cells (124,173, `runs/xbar_sched_synthesis.rst`).

The tile was built again on the changed RTL from a clean build folder, from synthesis to GDS
(tile-route-12, commit `200240b`, `runs/xbar_tile_route.rst`), and its ECO's last round was run
again with clock buffers at slow sinks (tile-route-13, commit `abe7498`): the first layout had
missed the clock slew limit at TT (65.8 ps against 60) on three flops of one row-buffer leaf. The
full `signoff run` of tile-route-13 ended in SIGNOFF PASS with 27 checks passed (setup +6.8 ps
inside and +14.1 ps at the outputs at SS, hold +6.3 ps at FF, clock slew 46.3 ps at TT, worst
slew 0.2906 ns, IR drop 0.65% on VDD and 0.93% on VSS, drc, lvs, routing, equivalence, gate
simulation, the bench, coverage and mutants; `runs/xbar_tile_signoff.rst`). `make scan-shift-tile`
passed on its five chains (8,737 scan flops) and `make targets-tile` passed every target on the
same database. `runs/signoff.csv` was written by that run.

The scheduler's RTL with the stale flags was synthesized, placed, given its clock tree and
routed globally with no overflow (sched-route-7, commit `13cae7d`, `runs/xbar_sched_route.rst`):
WNS -1.202 ns after placement, -1.191 ns after the clock tree's repair and -1.586 ns after the
global route, on the allocation loop as before. Its detailed route, which needs about two and
a half hours alone on the machine, was started and stopped in its first pass for lack of time.
Its sign-off rows in `signoff/pending` are therefore still those of sched-route-5, made on the RTL before the change.
The top was placed again on the new tile's views and on views of the scheduler's global route
(plane-place-3, `runs/xbar_plane_place.rst`): the outline grew to 805.03 x 795.96 um with the
channels unchanged, and placement left -0.449 ns on the same crossings as before. Its clock
tree, route and sign-off were not run on these views, so its rows in `signoff/pending` are those
of plane-route-4 and plane-route-5, on the old partitions.

The scheduler is 1.9 times its size bar (124,173 logic cells against 66,000, 116,236 before
the stale flags). Three attempts are recorded in `runs/xbar_sched_synthesis.rst`: a restructuring at the same rules (140,649 to
127,147 cells, loop 1.019 to 0.927 ns at synthesis), VC arbitration at the input, and smaller
second iterations. None reaches the bar while keeping the second iteration that the
requirements ask for: with iteration 2 removed, a column still has 39,325 logic cells against
31,300, because window scheduling needs a crossbar between the 96 mirror entries and the 32
output VCs in each iteration. The only rule set under the bar at the estimate is a single
iteration at `ROW_DEPTH` 2, which the requirements rule out and which loses 8 points of
throughput. The size therefore stays a listed miss.
Its last full layout was made before the change. Its wires set its area (`runs/xbar_sched_place.rst`): its core is square at 14.7% (314.82 um,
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

The top was last built, before the change, on the scheduler's routed views (plane-route-5, commit `7b8601a`,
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
can be signed off: so far the tile has been (tile-route-13), and the scheduler through its
global route (sched-route-7). A rebuild of every level takes more than one session.

RTL freeze is declared for the tile, the configuration engine, the top and the wrappers, as
they stand at `b5742a7` (`doc/plan.rst`, "RTL freeze"); since that declaration a change to them
needs a reason from a report, a review finding or a failing test, written in its commit. The
stale flags of the port-enable drain changed the tile's ingress after the freeze, for the failing
`reenable_drain` cases (commit `3d47ddd`). The
scheduler's RTL is not frozen, because its size, its allocation loop, its detailed route (which
needs more memory than this machine has at this size) and the plane's throughput all call for a
change to it.

The six cases of a second review of the plan (R13 to R18 in `doc/design_review.rst`) each have a
directed test. Four of them failed on the RTL and were fixed in commit `7e4f85f`: a row-buffer
slot is kept for a VC whose open packet has left the row buffer, a disabled input returns its
credits and completes its open packets, each output VC has its own grant pointer, and the first
credit pulse after reset waits for cycle 17 of the release.

Known weaknesses of the testbench: mutants pass at every level but some survive. At the tile (27
of 30 caught by the sign-off of tile-route-13), survivors 2 and 26 act only on a row-buffer
credit for slot 3, which the scheduler never sends at `ROW_DEPTH` 3, and survivor 22 keeps the
ingress's purge flag set after a purged tail, which no well-formed traffic can show, because a
head's purge reads only its own stale flag. At the plane (29 of 30 on `2a71a4b`), survivor 16
sits in the withdrawn-pick restore of the column, which acts only when the grant enable is gated
(stepping B) and is excluded from coverage for that reason. At the scheduler (28 of 30 on
`90c8bcb`), survivors act on the reset of a grant register and on one arbiter bit. Coverage of
lines and branches is 100% at the tile and the scheduler on `90c8bcb`, with that restore
excluded. The bench takes about 44 s of simulation in all, over the 40 s that sign-off notes as
slowing its gate-level and mutant checks.

The figures below come from the runs named in `runs/index.rst`, on the commits that table
gives; the bench figures come from `signoff run --only lock,design,bench` on commit `7e4f85f`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 850 MHz at SS, 5% OCV, 35 ps setup uncertainty | tile setup slack +6.8 ps (internal) and +14.1 ps (worst output) at sign-off, hold +6.3 ps at FF, clock slew 46.3 ps at TT, SIGNOFF PASS | tile-route-13 | met on the tile |
| | scheduler WNS -1.312 ns extracted on the allocation loop (first iteration's input valid to the second's output tail), hold -3.6 ps at FF, after a detailed route with no violation; -1.586 ns at global route on the RTL with the stale flags | sched-route-5, sched-route-7 | open: the allocation loop does not close |
| | top WNS -0.453 ns extracted on the tile 0 to scheduler crossing, hold -32.9 ps at FF on tile 1's port inputs, on tile-route-7's and sched-route-5's routed views | plane-route-5 | open: the crossing spans the die; the clock balance must be repeated on extracted wires |
| Every output busy 9 cycles in 10 under uniform load | 59% (mixed), 42% (one VC) | bench `test=workload` on `7e4f85f`, model-2 | open: the micro-architecture falls short, see `runs/model_throughput.rst` |
| Latency at most 14 cycles without contention | 10 cycles (8 for a head) | bench `test=idle_latency` | met in RTL simulation |
| About 127,000 cells | tile 60,122 at synthesis on `200240b`, scheduler 136,427 (124,173 logic cells) on `13cae7d`; top 16,426 (349,000 in all, with the partitions before the stale flags) | synthesis, sched-synth-7, plane-place-2 | open: scheduler over its size bar of 66,000 |
| Starting utilization: tile 46%, scheduler 50% | tile 46% at floorplan, 52% at global route; scheduler 15% at floorplan, 20% at global route | tile-route-12, sched-route-7 | met on the tile; open on the scheduler, whose detailed route ran out of memory at 23.5% and whose global route overflowed at 50% and at 27% |
| Channels between partitions at most 12 um | widest 11.88 um (tile 2 to the scheduler; 8.64 um between tiles), on the larger tile and scheduler too | plane-place-2, plane-place-3 | met in the floorplan |
| Routing layers: partitions M1 to M6, top M1 to M7 | tile routed on M2 to M6 with no violation, sign-off drc and lvs passed; scheduler routed on M2 to M6 with no violation, sign-off drc and lvs passed; top detail-routed on M2 to M7 with no violation | tile-route-13, sched-route-5, plane-route-5 | met on the partitions; the top's sign-off drc was not reached |
| SLVT at most 32% of cells | tile 22.0% routed; scheduler 32.5% at global route by the own count (30.6% by the flow's own count, whose total also takes in the tap cells; 30.8% by the flow's count in sched-route-7); top 28.1% at global route | tile-route-13, sched-route-3, plane-route-3 | met on the tile and the top; open on the scheduler |
| Static IR drop at most 2.5% (1.0% per partition, 1.5% top) | tile 0.65% (VDD) and 0.93% (VSS), worst at a RAM's pins, at sign-off; scheduler 0.24% (VDD) and 0.26% (VSS) at sign-off; top not reached | tile-route-13, sched-route-5 | met on the partitions; the top's not reached |
| Spares at least 2%, no cell beyond 30 um | tile 2.31% and 23.3 um routed; scheduler 2.15% and 24.3 um at global route; top 6.85% and 28.3 um at global route | tile-route-13, sched-route-3, plane-route-3 | met |
| Scan chains of about 1,500 flops in each partition | tile 5 chains of 1,747 and 1,748 flops, shift simulation passed on the routed netlist of tile-route-13; scheduler 2 chains of 2,731; top chain 22 of 651 flops; shift simulation passed through all 23 chains from the top's ports | tile-route-13, sched-route-3, plane-route-4 | open on the scheduler (two chains, near twice the length) |
| Input 470 ps, output 530 and 590 ps | in the SDC; `signoff run --early` passes the constraints | CI | constraints met; slack not judged |

Closed so far: the interface and plan documents, the reference model and the Murphi models of the
allocation pipeline and of the row-buffer slots, the RTL of every unit at full size, the
testbench (twelve runs in sign-off, all passing at the tile and the scheduler on `90c8bcb`, with
mutants and full line and branch coverage), the constraints of both modes at every level, the
flow of the partitions through clock tree, routing and an ECO stage, and the project's own
checks (scan shift through every chain, the four-state reset simulation, the targets that
sign-off does not measure, flat timing, the change-1 bench and the bus write spacing), each with
a bad case that it refuses, and flow scripts in which the partitions and the top share their
common procedures. The four-state reset simulation passes at every level on `3d47ddd`. The scan
shift simulation passes on the five chains of the routed tile of tile-route-13, and through all
23 chains of the plane from the top's ports (plane-route-4, before the change).

Open, besides the table: the scheduler's detailed route on the changed RTL and its full
sign-off; the top's rebuild on the new partitions, with its floorplan for the larger tile and
scheduler, its clock balance on extracted wires and its full sign-off; flat timing on final
databases; the release run (`make signoff`), which needs every level's detailed route in one go
and more memory than this machine has beside other work; the respin; and the scheduler's RTL,
which is not frozen and which sets the size of the scheduler, of the top and of the crossings.
The figures of tile-route-13 and its sign-off come from commit `abe7498` (the tile's RTL and
bench as in tile-route-12, the flow with the clock buffers), with the tile's clock-slew rows taken
out of `signoff/pending`; `runs/signoff.csv` was written by that run's `--record`. The
scheduler's and the top's figures come from the runs and commits named in `runs/index.rst`.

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
