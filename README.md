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
tile-route-13, built again from clean build folders as tile-route-14 and tile-route-15 with the
same result; tile-route-16 rebuilt it once more to its views with the same figures, without a
new sign-off run). The last finished layout of the scheduler is sched-route-8 (commit `b81604d`, RTL
`13cae7d`, which holds the port-enable drain): routed with no violation, it misses its clock by
1.739 ns on its allocation loop, and its database was lost with the machine that held it. Its
rebuilds on the flow with the ECO on extracted wires (sched-route-9 to sched-route-12) reached
their clock tree, but none has yet saved a global route: sched-route-12's was still in its slew
repair on routed wires when this commit was made. The last finished layout of the top is plane-route-5
(commit `7b8601a`), on the partitions before the drain. On the mended partitions the top's first
global route had stopped on a clock-tree wire across tile 3; the tree stage now takes such wires
round the partition, and the top's global route on views of the partitions' clock trees ends with
no overflow (plane-probe-2).

A packet that is queued inside the plane when its output is disabled is drained even if the
output is enabled again before it leaves (`doc/interface.rst`, "Port enable"; `doc/plan.rst`,
"Port disable"). Every ingress entry and every mirror entry carries a stale flag, kept up by a
scan of a quarter of the entries a cycle, which the configuration engine's spacing of bus writes
(at least four cycles, proved by `make cfg-spacing`) allows. The bench's `port_enable` run, and
`reenable_drain` alone, put stale heads in every entry of every local ingress port and behind an
owned output VC, at stepping A and under stepping B's grant gate. The other runs give 59% and
42% busy, 10 cycles, 8 for a head. The stale flags cost the tile 8,852 cells at synthesis
(60,122) and the scheduler 7,937 logic cells (124,173, `runs/xbar_sched_synthesis.rst`).

The tile (tile-route-12 and tile-route-13, commits `200240b` and `abe7498`,
`runs/xbar_tile_route.rst`, `runs/xbar_tile_signoff.rst`) was built from a clean build folder
from synthesis to GDS, and its ECO's far-load round puts clock buffers at slow sinks. Its full
`signoff run` ended in SIGNOFF PASS with 27 checks passed: setup +6.8 ps inside and +14.1 ps at
the outputs at SS, hold +6.3 ps at FF, clock slew 46.3 ps at TT, worst slew 0.2906 ns, IR drop
0.65% on VDD and 0.93% on VSS, drc, lvs, routing, equivalence, gate simulation, the bench,
coverage and mutants. `make scan-shift-tile` passed on its five chains (8,737 scan flops) and
`make targets-tile` passed every target on the same database. `runs/signoff.csv` was written by
that run. The tile was built again from a clean build folder on commit `ea40b75` (tile-route-14,
3 h 51 min with eight threads): every stage's figures, the sign-off verdict and `runs/signoff.csv`
came out the same, and the shift simulation and the targets passed again on it. A second
rebuild on commit `d73d5a8` (tile-route-15) gave the same figures and SIGNOFF PASS again.

The scheduler's last finished layout (sched-route-7 and sched-route-8, commits `13cae7d`,
`5d0eed4` and `b81604d`, `runs/xbar_sched_route.rst`) was placed on a 325.08 um square core, given
its clock tree, routed globally with no overflow, detail-routed in 3 h 03 min at up to 47.3 GB with
twelve threads alone on the machine, and ECO-routed to no violation. Its extraction missed setup
by 1.739 ns at SS on the allocation loop (iteration 1's age register to iteration 2's output
valid), where a gate drives 77 fF of unbuffered wire, and hold by 30.4 ps at FF. Its full `signoff
run` (commit `b81604d`) passed lock, design, structure, equiv, bench, rtl, coverage, placement,
gatesim, mutants, crossings, lvs, drc, parasitics, corners, grid, exceptions, constrained, sdc and
power; size, slack (setup on the allocation loop, the outputs, and hold on scan inputs),
electrical (slew up to 1.332 ns and capacitance on column 1's long wires) and clocks (port skew
79.7 ps against 58.8, and one spare flop's clock slew at TT) failed and stand in `signoff/pending`.
The run was stopped after 88 minutes: IR drop, the route check, goals and the record were not
reached. That database was lost with the machine, so these rows cannot be read again from it.

The scheduler's flow now repairs its extracted wires (commits from `ea40b75` on): the ECO round
repairs slew, bounded setup and hold and routes again only the nets around its changes, then the
far-load round buffers far loads and slow clock sinks. Its global route is again that of
sched-route-7: slew repaired 10% under the limit on the routed wires, the timing repairs, a fresh
route and the same repair on its wires. The rebuilds gave sched-route-7's figures to their clock
tree (WNS -1.191 ns, 768 hold buffers), with every port register within 32.5 ps of the mean
clock arrival at SS. The other forms tried did not end in useful time: each repeater that a repair
on routed wires inserts routes the grid again, so that repair at 25% under the limit was stopped
after over two hours alone (sched-route-9) and after 22 and 40 minutes behind a repair on
estimated wires at 50% and 25% (sched-route-10); the repair on estimated wires at 50% before the first
route (sched-route-11) put 22,345 repeaters into the core, whose route then took 1 h 51 min, left
14 overflows and read WNS -5.775 ns, against -1.22 ns on the placement's estimate of the same
netlist. sched-route-12's first route ended with no overflow in 42 minutes, and its repair on
routed wires had run 65 minutes without ending when this commit was made (`runs/xbar_sched_route.rst`).
The scheduler's global route, detailed route (about three hours, the machine alone), ECO, views
and sign-off on the mended RTL are still to run.

The scheduler is 1.9 times its size bar (124,173 logic cells against 66,000). Three attempts are
recorded in `runs/xbar_sched_synthesis.rst`: a restructuring at the same rules (140,649 to
127,147 cells, loop 1.019 to 0.927 ns at synthesis), VC arbitration at the input, and smaller
second iterations. None reaches the bar while keeping the second iteration that the
requirements ask for: with iteration 2 removed, a column still has 39,325 logic cells against
31,300, because window scheduling needs a crossbar between the 96 mirror entries and the 32
output VCs in each iteration. The only rule set under the bar at the estimate is a single
iteration at `ROW_DEPTH` 2, which the requirements rule out and which loses 8 points of
throughput. The size therefore stays a listed miss. Its wires set its area
(`runs/xbar_sched_place.rst`): its core is square at 15%, the smallest on which it routed,
against the specification's starting utilization of 50%.

The top (plane-route-6, commit `b81604d`, `runs/xbar_plane_route.rst`) was placed again on the
tile's views of tile-route-13 and the scheduler's of sched-route-8, on plane-place-3's floorplan
(805.03 x 795.96 um, channels of 8.64 and 11.88 um). Placement left WNS -0.381 ns with ideal
clocks; the clock balance met its target of 1,049.0 ps at SS within 3 ps on every partition
(40 buffers, 11 rounds) and leaves the scheduler 34.6 ps late at FF; after the tree WNS is
-0.615 ns, on the scan input `scan_in[20]` into the scheduler and on the crossing from tile 0 to
the scheduler, which spans the die and needs a register stage or a nearer scheduler. The first
global route left 103 overflows (91 on M6), against none in plane-route-5, and its database
was not saved; plane-probe-1 found the same 103 in one row of tile 3's north pins. In
plane-probe-2, on the same floorplan with views of the tile's and the scheduler's clock trees, the
first global route stopped with GRT-0183 on a tree net that ran from north of tile 3 to south of
it: the top obstructs every layer over a partition, but the tree stage's waypoint check looked
only for horizontal crossings. With vertical crossings checked too (commit `0f0530a`), that load
goes through a waypoint at tile 3's corner, and the global route stage ends with no overflow and
the grant pins' row clear, at WNS -0.757 ns and hold -42.7 ps (two spare flops of the top's scan
chain) on routed estimates and the scheduler's tree views. A detailed route of it left 13,668
violations after its first pass (47 minutes) and was stopped in its second. The top's rows in `signoff/pending` are
still those of plane-route-4 and plane-route-5, made on the partitions before the stale flags: its
route on the scheduler's routed views, extraction, GDS and full sign-off are the next step.

RTL freeze is declared for the tile, the configuration engine, the top and the wrappers, as
they stand at `b5742a7` (`doc/plan.rst`, "RTL freeze"); since that declaration a change to them
needs a reason from a report, a review finding or a failing test, written in its commit. The
stale flags of the port-enable drain changed the tile's ingress after the freeze, for the failing
`reenable_drain` cases (commit `3d47ddd`). The scheduler's RTL is not frozen, because its size,
its allocation loop and the plane's throughput all call for a change to it.

The six cases of a second review of the plan (R13 to R18 in `doc/design_review.rst`) each have a
directed test. Four of them failed on the RTL and were fixed in commit `7e4f85f`: a row-buffer
slot is kept for a VC whose open packet has left the row buffer, a disabled input returns its
credits and completes its open packets, each output VC has its own grant pointer, and the first
credit pulse after reset waits for cycle 17 of the release.

Known weaknesses of the testbench: mutants pass at every level but some survive. At the tile (27
of 30 caught by the sign-off of tile-route-13), survivors 2 and 26 act only on a row-buffer
credit for slot 3, which the scheduler never sends at `ROW_DEPTH` 3, and survivor 22 keeps the
ingress's purge flag set after a purged tail, which no well-formed traffic can show, because a
head's purge reads only its own stale flag. At the scheduler (the sign-off of sched-route-8),
survivor 11 keeps a grant register of column 1 out of reset, and survivor 19 holds one bit of a
round-robin arbiter's state at 0. At the plane (29 of 30 on `2a71a4b`), survivor 16 sits in the
withdrawn-pick restore of the column, which acts only when the grant enable is gated (stepping B)
and is excluded from coverage for that reason. Coverage of lines and branches passes at the tile
and the scheduler with that restore excluded. The arbitration runs compare departures with a
column model for single-flit packets only. The idle-latency run also sends 64 lone packets of
three flits flit by flit, each body flit one to four cycles after the flit before it left, and
every flit must leave 8 cycles after it arrives (interface specification, "Timing and latency"),
which only iteration 2 achieves for a body flit. With the iteration-2 readiness of an owned output
VC in `xbar_sched_column` changed from `drain | credit_second` to `drain & credit_second`, that run
failed on its first packet (flit 1 out after 9 cycles) and the eleven other runs passed, each run
once at seed 1 on a build of the bench with that change; on the RTL all pass. The other half of
that readiness is not caught: with it changed to `credit_second` alone, so that iteration 2 leaves
a body flit of a drained output VC that is short of credits to iteration 1 of the next cycle, all
twelve runs passed in the same way. That drop comes one cycle later, and no run caught the later
return of its row-buffer slot and credit. The bench takes about 44 s of simulation in all,
over the 40 s that sign-off notes as slowing its gate-level and mutant checks.

The figures below come from the runs named in `runs/index.rst`, on the commits that table
gives; the bench figures come from `signoff run --only lock,design,bench` on commit `7e4f85f`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 850 MHz at SS, 5% OCV, 35 ps setup uncertainty | tile setup slack +6.8 ps (internal) and +14.1 ps (worst output) at sign-off, hold +6.3 ps at FF, clock slew 46.3 ps at TT, SIGNOFF PASS | tile-route-13, tile-route-14, tile-route-15 | met on the tile |
| | scheduler setup -1.739 ns at SS at sign-off on the allocation loop (iteration 1's age register to iteration 2's output valid), hold -30.4 ps at FF, slew up to 1.332 ns on unbuffered column wires, after a detailed route and ECO route with no violation; that database was lost with its machine | sched-route-8 | open: the allocation loop does not close; the ECO on extracted wires is in the flow but has not run (sched-route-12) |
| | top WNS -0.615 ns after the clock tree on estimated wires (`scan_in[20]` into the scheduler, then tile 0 to the scheduler) on the routed views of tile-route-13 and sched-route-8; -0.453 ns extracted and hold -32.9 ps at FF on the partitions before the stale flags | plane-route-6, plane-route-5 | open: the crossing spans the die; the top's detailed route and extraction on the routed new views were not run; its global route on the partitions' tree views has no overflow (plane-probe-2) |
| Every output busy 9 cycles in 10 under uniform load | 59% (mixed), 42% (one VC) | bench `test=workload` on `7e4f85f`, model-2 | open: the micro-architecture falls short, see `runs/model_throughput.rst` |
| Latency at most 14 cycles without contention | 10 cycles (8 for a head) | bench `test=idle_latency` | met in RTL simulation |
| About 127,000 cells | tile 60,122 at synthesis on `200240b`, scheduler 136,427 (124,173 logic cells) on `13cae7d`; top 16,426 (349,000 in all, with the partitions before the stale flags) | synthesis, sched-synth-7, plane-place-2 | open: scheduler over its size bar of 66,000 |
| Starting utilization: tile 46%, scheduler 50% | tile 46% at floorplan, 52% at global route; scheduler 15% at floorplan, 20% at global route | tile-route-12, sched-route-7 | met on the tile; open on the scheduler, whose detailed route ran out of memory at 23.5% and whose global route overflowed at 50% and at 27% |
| Channels between partitions at most 12 um | widest 11.88 um (tile 2 to the scheduler; 8.64 um between tiles), on the larger tile and scheduler too | plane-place-2, plane-place-3 | met in the floorplan |
| Routing layers: partitions M1 to M6, top M1 to M7 | tile routed on M2 to M6 with no violation, sign-off drc and lvs passed; scheduler routed on M2 to M6 with no violation after the ECO route, sign-off drc and lvs passed; top detail-routed on M2 to M7 with no violation on the partitions before the stale flags; its global route on the new partitions' tree views has no overflow | tile-route-13, sched-route-8, plane-route-5, plane-probe-2 | met on the partitions; open on the top |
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

Open, besides the table: the scheduler's global and detailed route on the flow with the ECO on
extracted wires (sched-route-12), its ECO rounds, views and full sign-off, whose figures must be
no worse than those before the port-enable drain (sched-route-5); the top's route on the
scheduler's routed views (its global route on the tree views has no overflow, plane-probe-2), with
its extraction, clock balance on extracted wires, the hold miss between spare flops of its scan
chain and full sign-off; flat timing on final
databases; the release run (`make signoff`), which needs every level's detailed route in one go
and more memory than this machine has beside other work; the respin; and the scheduler's RTL,
which is not frozen and which sets the size of the scheduler, of the top and of the crossings.
The figures of tile-route-13 and its sign-off come from commit `abe7498` (the tile's RTL and
bench as in tile-route-12, the flow with the clock buffers), with the tile's clock-slew rows taken
out of `signoff/pending`; `runs/signoff.csv` was written by that run's `--record`, and written
again unchanged by tile-route-14's on commit `ea40b75`. The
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
