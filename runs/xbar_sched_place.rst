Scheduler placement
===================

``make place-sched`` ran the scheduler through the same stages as the tile. Its RTL was being
reworked meanwhile, so there are two runs: the first on the working tree before ``a30038e``
(127,387 cells, 5,069 flops, 13,645 um2, a core of 167.94 um), and the second on the working
tree after ``9f429e4``, which took the credit and owner updates off the accept path (104,317
cells, 5,325 flops, 11,789 um2, a core of 156.60 um). Both cores are twice the plan's 75.60 a
side, so these databases show the flow working on the scheduler rather than a layout that the
plane can use.

.. figure:: xbar_sched_place.png

   Placed scheduler: column 0's allocator in blue, column 1's in teal, spare clusters in purple,
   other cells in grey. North is up, the tiles' buses enter on the north and west edges.

Cause and fix
-------------

The first attempt placed the scheduler timing driven, as the tile is. Each timing-driven pass
of global placement repairs every net virtually, and with 130,000 nets and two threads one
pass had not ended after half an hour. Setup repair after placement then had not finished its
first pass after fifteen minutes, even on the worst path alone. The scheduler is now placed for
wire length and routability only, and after placement it gets electrical repair but no setup
repair (``flow/xbar_sched/settings.tcl``), until its RTL is smaller and shorter.

In the first run the worst path ran from an output VC owner through the second iteration's
grant arbiters to the drain flags, about 45 gate levels::

    Startpoint: g_alloc[0].u_column/owned[11]$_SDFF_PN0_
    Endpoint: g_alloc[0].u_column/drain[26]$_SDFF_PN0_
       65.2   65.2 ^ g_alloc[0].u_column/owned[11]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      ...
     1398.6 v g_alloc[0].u_column/u_second/g_grant[5].u_grant/_269_/Y (OR2x2_ASAP7_75t_R)
      ...
     2884.0   data arrival time
    -1766.4   slack (VIOLATED)

In the second run it starts at iteration 1's registered output and ends in iteration 2's drop
flags, through iteration 2's grant arbiters::

    Startpoint: g_alloc[0].u_column/first_out_valid[4]$_SDFF_PN0_
    Endpoint: g_alloc[0].u_column/second_out_drop[5]$_DFF_P_
      ...
      g_alloc[0].u_column/u_second/g_grant[4].u_grant/_247_/Y (AO21x2_ASAP7_75t_SL)
      ...
     2282.6   data arrival time
    -1178.2   slack (VIOLATED)

Figures after detailed placement, before setup repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - WNS (ns)
     - -1.766
     - -1.178
   * - TNS (ns)
     - -2,364
     - -1,335
   * - Cell area (um2)
     - 14,847
     - 13,003
   * - Utilization
     - 52.6%
     - 53%
   * - SLVT share
     - 28.6%
     - 29.2%
   * - Scan chains
     - 2 x 2,559
     - 2 x 2,687

The SLVT step of the placement stage brought the second run from 33.7% down to 29.2%. On both
runs ``scripts/check_floorplan.tcl`` passed (second run: 49 spare clusters with 2.41% of the
cell area, furthest cell 22.5 um away, SLVT 30.0% of 109,805 cells by its own count), and
``make early-sched`` ended in SIGNOFF PARTIAL with lock, placement, exceptions, constrained and
sdc passed in both modes.

Not run: setup repair, clock tree, hold, routing and extraction.

Clock tree on the second placement
----------------------------------

The second placement went through ``flow/cts.tcl`` (sched-cts-1) with the same stage as the
tile: the ``scan_en`` tree (125 buffers in 12 nets after its 5,375-pin net was split), the tree
from LVT buffers, the port budgets against the built tree, and hold repair at FF (311 endpoints,
429 buffers). Setup is not repaired on the scheduler. The tree spreads its arrivals from 160 ps
(fast corner, earliest) to 337 ps (slow corner, latest), which ``report_clock_skew`` counts as
177 ps, and the worst setup path is the allocation loop as before::

    tns max -1419690.25
    wns max -1193.39

A first global route of that database, with the stock layer adjustment of 0.25, was still
ripping up after 35 of its 50 extra rounds (about 100 minutes) and was stopped. A second, at the
tile's adjustments, was stopped too, because the scheduler's RTL was replaced (below) and its
routing would no longer describe the design. Neither gave an overflow figure.

Third restructuring pass
------------------------

The allocation loop of the RTL above is 1.188 ns at SS without wires. The third pass moved
every output VC's readiness for the next cycle (credits still pending, owner and drain state, a
disabled output, the rule-2 block) into registers at the end of the cycle, gave the grant
arbiters their pointers as a thermometer mask decoded once per output for both iterations,
moved the block of a withdrawn pick from the requests to the grants, and merged both iterations
into the column module (``xbar_sched_iteration`` is gone). The bench and its figures are the same
cycle for cycle, and a scheduler-only bench gave the same output hash in 24 runs at
``ROW_DEPTH`` 2, 3 and 4, with ``alloc_grant_en`` forced low at random.

.. list-table::
   :header-rows: 1

   * - Synthesis (SS, no wires)
     - Before
     - After
   * - Cells
     - 104,317
     - 109,571
   * - Flops
     - 5,325
     - 5,357
   * - Worst register-to-register path (ns)
     - 1.188
     - 1.015
   * - Setup slack / TNS (ps)
     - -55 / -1,422
     - +111 / 0

Keeping each iteration in a module of its own gave 1.257 ns, because hierarchical synthesis gives
every module a full period and builds the loop between them from small, slow gates. Merging
them costs the extra 5,000 cells. The scheduler stays far above its size bar of 66,000 cells.
Scratch syntheses of its parts count about 10,700 cells for one iteration (four in all), 9,700
for the request logic of a column and 10,000 for a column's mirror, owners and registers: about
80,000 to 85,000 cells for this allocator before mapping for speed. Getting under the bar needs
a change to the allocator that the plan fixes (window scheduling, the entries visible per input,
two iterations, or the arbitration).

Third placement
---------------

The restructured netlist was placed with the same stages and settings (sched-place-3, commit
``0aa050a``): no timing-driven placement and no setup repair. Its core is 162.00 um square at
50%, and it ends at 54% with 14,163 um2 of cells. The loop that met the clock at synthesis loses
it again once the wires are in: the worst path runs through BUFx2 cells driving 40 fF with slews
over 200 ps, which is what an unrepaired placement of this size looks like, and the result is
worse than the second placement's::

    tns max -1353920.38
    wns max -1408.11
    Startpoint: g_alloc[1].u_column/ready_first_q[62]$_SDFF_PN0_
    Endpoint: g_alloc[1].u_column/first_in_drop[31]$_DFF_P_

The SLVT step could take the share down only to 32.9% (33.4% after synthesis), above the 32%
limit, because without setup repair few SLVT cells have 100 ps to spare. Whether setup repair
can now close the loop, and at what cost in time, has not been run.

Clock tree and global route on the third netlist
------------------------------------------------

The netlist of sched-place-3 was taken on through the clock tree with a bounded setup repair
(sched-cts-2, settings of commit ``719b309``, RTL as ``0aa050a``). Repair of every failing
endpoint had not ended in fifteen minutes before, so each stage now repairs the worst paths
alone for 200 passes (``-repair_tns 0 -max_passes 200``). On the placed database, 60 passes had
taken the worst path from -1.408 to -0.956 ns in ten minutes with three threads, mostly by
sizing up single drivers of 20 to 40 fF. A trial that instead tightened the slew limit to 60 ps
for ``repair_design`` inserted 86,468 buffers (+56% area) and was stopped. SLVT cells with the
most slack go back to LVT after repair until the share is 31%, whatever their slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - SLVT
     - Utilization
   * - Placement, 200 passes of repair
     - -0.823
     - -1,010
     - 31.0%
     - 54%
   * - Clock tree, 200 more passes, hold at FF
     - -0.711
     - -941
     - 33.5%
     - 55%

The tree has a setup skew of 88.5 ps, and hold repair inserted 349 buffers for 238 endpoints.
The worst path after placement still runs 30 cells from an iteration-2 readiness flop through
the grant arbiter and the accept to a grant register; at its end an AO21x1 drives 23 fF and an
INVx1 20 fF (100 and 177 ps).

Global routing of that database did not end: it was still removing overflow after 17 extra
iterations (about 55 minutes) and was stopped. A global route of the same database with three
extra iterations, run to measure the overflow, ended with 72,390 overflows, an average use of
71.6% of the routing resources on M2 to M6 (M2 80.3%, M4 75.8%) and 2.02 m of wire for 114,743
nets::

    M2              744877        598102           80.30%             7 /  1 / 28867
    M4              804366        609428           75.77%             7 /  1 / 25511
    Total          3988247       2855641           71.60%            22 / 15 / 72390

The scheduler therefore cannot be routed in a core sized for 50% utilization of its cells. Its
wires, not its cells, set its area: the two column allocators connect every input's mirror to
every output's arbiters twice per column. It was not taken on to detailed routing. Since then
the scheduler gained a grant pointer per output VC (140,649 cells at synthesis, loop unchanged
at 1.019 ns), which this run does not include.

Clock tree on the rebuilt readiness
-----------------------------------

The netlist of ``6e50163`` (127,147 cells, the output VC state rebuilt at the start of the
cycle, loop 0.927 ns at synthesis) was taken through placement and the clock tree with the flow
of ``fed067d`` (sched-cts-3), three threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - sched-cts-2 (RTL of ``0aa050a``)
     - sched-cts-3 (RTL of ``6e50163``)
   * - WNS placed, after 200 passes (ns)
     - -0.823
     - -0.805
   * - WNS after the tree (ns)
     - -0.711
     - -0.715
   * - TNS after the tree (ns)
     - -941
     - -1,002
   * - SLVT share after the tree
     - 33.5%
     - 31.4%
   * - Cell area after the tree (um2), utilization
     - 14,489, 55%
     - 16,380, 56%

The 90 ps that the change took off the loop at synthesis did not reach the placed design. The
worst path after the tree runs from an iteration-2 pick register
(``g_alloc[1].u_column/second_out_vc[9]``) to a grant register of iteration 1
(``first_out_tail[12]``), as at synthesis, and wires across the 170 um core make up the rest.
Global routing was not run on this database; at this size it overflowed before.

Core size for routing
---------------------

The netlist of ``6e50163`` was placed on three trial cores with the stages of ``5a6c9da`` (four
threads each, run side by side), and each placement was routed globally with five rounds of
overflow removal and the tile's layer adjustments (M2 0.20, M3 to M6 0.10). The trials were run
from copies of the flow with the core and density edited, and are not kept as commits.

.. list-table::
   :header-rows: 1

   * - Core
     - Placement density
     - Placed utilization
     - Where the placer put the columns
     - Overflows
     - Wire (m)
   * - square, 210.06 um, 33%
     - 0.45
     - 37%
     - stacked, column 0 south
     - 82,622 (M2 41,685, M4 29,560, M6 10,498)
     - 2.81
   * - square, 232.20 um, 27%
     - 0.38
     - 31%
     - stacked, each about 200 um wide and 116 um high; the east 30 um left empty
     - 13,024 (12,792 horizontal; all but 5 between x = 60 and 140 um)
     - 2.91
   * - 186.84 um wide, 279.45 um high, 28%
     - 0.35
     - 33%
     - side by side, each about 93 um wide and 270 um high
     - 412,060 (M3 313,977 at 92% use, M5 97,688), in a band from y = 80 to 200 um
     - 3.33

Overflow sits where a column's own wires cross the middle of its strip: across a vertical line
in a column that is wider than high, across a horizontal line in one that is higher than wide.
The core that was taller than wide was meant to give each stacked column a height nearer its
width, but the placer put the columns side by side instead, and the vertical layers (M3 and M5
only) have less capacity than the horizontal ones (M2, M4 and M6). Fences that stack the columns
in such a core were not tried: repair buffers join no fence, and every stage after placement
would have to add them to their column's fence.

Overflow fell six times from the 210 um core to the 232 um core, so the scheduler's core is now
square at 23.5% (248.94 um, commit ``e81728c``), with a placement density of 0.33 and lighter
layer adjustments at global route (M2 0.15, M3 to M6 0.05). Its detailed route ends after its
sixteenth pass, faults and all, so that the database reaches extraction, GDS and sign-off. Its
placement ended at 27% utilization, with the worst path at -0.975 ns after 200 passes of setup
repair (-0.805 ns on the 170 um core of sched-cts-3): the longer wires cost the allocation
loop 0.17 ns.

First route (sched-route-1)
---------------------------

The netlist of ``6e50163`` on the core of commit ``e81728c`` (248.94 um square at 23.5%), through
``make build/xbar_sched/11_global_route.odb`` with six threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 27% utilization, 16,768 um2; WNS -0.975 ns after 200 passes of repair; SLVT 30.5%
   * - Clock tree
     - 6,095 sinks, 823 leaf buffers; setup skew 128 ps; 674 hold buffers; WNS -0.855 ns,
       TNS -1,411 ns; SLVT 31.4%; 28% utilization, 17,142 um2
   * - Scan chains
     - 2,696 and 2,697 flops
   * - Global route, 30 rounds of overflow removal (1 h 17 min)
     - no overflow; 3.10 m of wire; use M2 56.9%, M3 52.1%, M4 48.2%, M5 32.9%, M6 39.0%
   * - Repairs at global route, incremental routes
     - 1,547 slew violations repaired; 200 passes of setup repair; 17 hold buffers; no
       overflow after the incremental routes; WNS -1.155 ns, TNS -1,547 ns on global-route
       wires; SLVT 31.0% by the flow's count; 29% utilization, 17,836 um2

The core of 248.94 um is the first on which the scheduler routes globally without overflow. The
allocation loop still sets the clock: the worst path after the tree runs from an iteration-2
pick register (``g_alloc[1].u_column/second_out_vc[9]``) to a grant register
(``second_out_tail[12]``), as on the smaller core, with longer wires, and on global-route wires
it is 0.3 ns worse again (``second_out_tail[1]`` to ``second_out_valid[2]``, -1.155 ns).

Its detailed route was started on six threads with the route ending after pass 16, and stopped
during pin access when it was clear that it could not end before this record was written. The
route now ends after its first pass (commit of this record), so that a dirty database reaches
extraction, GDS and sign-off; that run was started on four threads and its result is not part of
this record.


Detailed route (sched-route-2)
------------------------------

The global route of sched-route-1 was routed in detail on six threads, with the route ending
after pass 7 (flow of this record). The first attempt on four threads, ending after pass 1, had
been stopped by the end of a session at 10% of pass 0 and 18 GB. This time pass 0 grew as
follows, and the run was stopped at 30%, with 8 GB of the machine's 47 GB left:

.. list-table::
   :header-rows: 1

   * - Time into the route
     - Pass 0
     - Violations
     - Memory (GB)
   * - 8 min
     -
     -
     - 16
   * - 14 min
     - 10%
     - 0
     -
   * - 21 min
     -
     -
     - 25
   * - 24 min
     - 30%
     - 75,599
     - 39

The tile's pass 0 ends at 29,641 violations and about 18 GB, with a fifth of the scheduler's
nets. The scheduler's route is not running into a few hot spots, it is short of tracks
everywhere. Global route had no overflow only because its layer adjustments left it nearly every
track. Against each layer's full capacity, before adjustment, the two global routes used:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile, tile-route-7 (routed clean)
     - Scheduler, sched-route-1
   * - M2
     - 30.6%
     - 47.6%
   * - M3
     - 40.5%
     - 48.7%
   * - M4
     - 35.7%
     - 44.1%
   * - M5
     - 26.3%
     - 29.9%
   * - M6
     - 29.7%
     - 34.2%
   * - All
     - 33.2%
     - 42.0%

The scheduler's detailed route cannot end on this machine at this demand. Reaching the tile's
33% needs about 1.6 times the core area if the wire grows as the square root of the area while
the tracks grow with it.

Larger cores
~~~~~~~~~~~~

Two more cores were placed with the stages of this record (one thread each, from copies of the
flow with the core and density edited), keeping the ratio of density to utilization of the
249 um core, and routed globally with five rounds of overflow removal and the tile's
adjustments. The figures are at placement, before the tree and the repairs of global route,
which added about five points of use on the 249 um core.

.. list-table::
   :header-rows: 1

   * - Core
     - Density
     - Placed
     - WNS placed (ns)
     - Wire (m)
     - M2
     - M3
     - M4
     - M5
     - M6
     - All
   * - 290.52 um, 17.3%
     - 0.243
     - 21%, 17,680 um2
     - -1.100
     - 3.37
     - 39.4%
     - 39.8%
     - 36.8%
     - 22.4%
     - 29.5%
     - 34.4%
   * - 314.82 um, 14.7%
     - 0.206
     - 18%, 18,163 um2
     - -1.178
     - 3.58
     - 38.6%
     - 37.5%
     - 34.6%
     - 17.9%
     - 23.1%
     - 31.4%

Use is demand against each layer's full capacity. The 314.82 um core routed without overflow,
the 290.52 um core with two overflows on M4. The wire grew only 16% for 60% more area, so the use fell
faster than the square root would have it. M2 hardly falls with the area, because it carries
the cells' own connections, while M5 and M6 stay well below the others.

The scheduler's core is now square at 14.7% (314.82 um), with the global-route adjustments
raised on M2 to 0.35 and on M3 to 0.15, so that global route moves wires from M2 and M3 up to the
free capacity of M4 to M6, and the fresh global route after the repairs that the tile has
(commit of this record). It costs the allocation loop another 0.08 to 0.2 ns of wire, which
changes nothing, since the loop misses by more than 1 ns on any of these cores. The top's outline
grows with it.

Route on the 315 um core (sched-route-3)
----------------------------------------

The netlist of ``6e50163`` on the 314.82 um core, stage by stage with six threads, with the
settings of commit ``a8eec9f``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 18% utilization, 18,163 um2; WNS -1.178 ns after 200 passes of repair; SLVT 29.3%
   * - Clock tree
     - 6,272 sinks, 935 leaf buffers; setup skew 128 ps; 723 hold buffers; WNS -1.071 ns,
       TNS -1,910 ns; SLVT 30.1%; 19%, 18,589 um2
   * - Global route, 30 rounds of overflow removal (21 min)
     - no overflow; 3.71 m of wire; 32.3% of the full track capacity used (M2 31.5%, M3 36.8%,
       M4 39.0%, M5 22.3%, M6 29.4%)
   * - Repairs at global route, then a fresh global route (15 min) and a second slew repair
     - 2,139 buffers on 1,059 slew violations, 200 passes of setup repair, 118 hold buffers;
       no overflow on the fresh route; 337 buffers on 181 slew violations after it; WNS
       -1.109 ns, TNS -1,813 ns on global-route wires; SLVT 30.6%; 19%, 19,078 um2

The held-back M2 and M3 did what they were for: M2 fell from 38.6% of its capacity in the trial
to 31.5%, about the tile's 30.6%, and M4 took the difference. The whole stage took 2 h 40 min
from the floorplan, against about four hours on the 249 um core, because global route found no
overflow to remove.

Its detailed route was then started on six threads (commit ``3f8738d``), alone on the machine.
Pin access took 3 minutes and the first pass started at 5.3 GB, but it grew as on the smaller
core, only with fewer violations, and a memory guard stopped it at 60%:

.. list-table::
   :header-rows: 1

   * - Time into the route
     - Pass 0
     - Violations
     - Memory (GB)
   * - 8 min
     -
     -
     - 26
   * - 9 min
     - 10%
     - 0
     - 30
   * - 11 min
     - 10%
     - 0
     - 39
   * - 14 min
     - 20%
     - 21,537
     - 39
   * - 17 min
     - 30%
     - 24,063
     - 39
   * - 23 min
     - 40%
     - 24,063
     - 45
   * - 27 min
     - 50%
     - 43,507
     - 45
   * - 35 min
     - 60%
     - 46,230
     - 45, stopped with 2.5 GB of the machine's 47 GB left

At 30% the route had a third of the violations of the 249 um core, so the larger core did ease
the crowding, but memory, not crowding, now stops the route. The tile's route peaks at 22 to 24 GB
for its 60,000 nets, and the scheduler's 147,000 nets need about twice that, more than this
machine has. Fewer threads would save only the workers' share. The scheduler therefore has no
detailed route, GDS or sign-off run, and none is possible here at this size: the scheduler must
become smaller, which is a change of its RTL.

Memory of the detailed route (sched-route-4)
--------------------------------------------

The same global-route database was routed again (commit ``d84d182``) to find what sets the
router's memory, each run stopped once its trend was clear. Memory is the resident size that
the router reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Before pass 0
     - Pass 0 at 10%
     - Later
   * - six threads (sched-route-3, above)
     - 5.3 GB
     - 25.3 GB after 4 min
     - 45 GB at 60%
   * - eight threads, two malloc arenas (``MALLOC_ARENA_MAX=2``)
     - 4.7 GB
     - 25.6 GB after 6 min
     - 37.5 GB at about 12%, stopped
   * - four threads
     - 5.3 GB
     - 24.9 GB after 4.5 min
     - 30.3 GB soon after, stopped
   * - eight threads, large blocks always mapped (``MALLOC_MMAP_THRESHOLD_``)
     - 4.7 GB
     - 25.6 GB after 3 min
     - 36.0 GB at about 15%, stopped
   * - gcells four times wider (2.28 um), two threads, pass 0 only
     - 4.5 GB
     - not reached after 40 min
     - 8.8 GB, stopped for want of speed
   * - gcells twice as wide (1.14 um), four threads, pass 0 only
     - 4.8 GB
     - 13.5 GB after 11 min
     - 18.4 GB soon after, stopped

Neither the thread count nor the allocator moves the growth, so it is not the workers' own
memory or freed memory held back by malloc: the router keeps about 20 GB for each tenth of the
core that it has routed. The tile shows the same per area (4.2 GB for the first tenth of its
17,700 um2, against 20 GB for a tenth of the scheduler's 99,100 um2). What the router keeps
per routing window falls with fewer, larger windows. The router works in windows of seven
gcells, and the global route's gcells are 0.57 um, so the scheduler's core had 6,300 windows a
pass. Wider gcells are written into the database's gcell grid just before the detailed route
(``route_gcell_scale`` in ``flow/detail_route.tcl``), and the router reads the guides onto them.
At twice the width the first tenth took half the memory and 2.4 times as long, and at four times
the width the windows grew so large that the pass hardly moved. The scheduler is now routed on
gcells twice as wide.

The full route on those gcells (commit ``b369af0``, eight threads) then got through its first
pass for the first time, in 57 minutes with a peak of 36.9 GB:

.. list-table::
   :header-rows: 1

   * - Pass 0
     - Violations
     - Memory (GB)
   * - 10% after 5 min
     - 0
     - 15.0
   * - 30% after 14 min
     - 25,944
     - 27.9
   * - 60% after 32 min
     - 55,248
     - 32.0
   * - 80% after 42 min
     - 88,094
     - 35.2
   * - end, 57 min
     - 137,702
     - 34.5 (peak 36.9)

The second pass held 38.4 GB at its first tenth, with 8.6 GB of the machine left. The first pass
left six times the tile's violations (23,141), most of them end-of-line keep-outs on M2 and M4
(29,649 and 21,159) and shorts (6,354 on M2, 5,495 on M4). At that count and the pace of the
second pass (5 minutes a tenth, so about 50 minutes a pass), the seven passes of the scheduler's
settings would have taken up to six more hours, more than the session had left, so the route was
stopped there and no database was written. Memory no longer stops the route, but the crowding of M2 to M4 that the wider
gcells leave to the detailed router is far beyond what seven passes clean on the tile.
