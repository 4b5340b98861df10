Top level on the placed scheduler, to routing
=============================================

These runs rebuilt the top for the scheduler as placed (109,571 cells, core 162.00 um square,
sched-place-3) and the tile's new port pins, and took it on through its clock tree and
routing. Each stage was run by hand with the commands of ``flow/xbar_plane/plane.mk``, because
make would first have rebuilt the partitions. The floorplan was judged by global routes of the
placed top (``global_route`` with the stage's layer settings and ten rounds of rip-up) before any
later stage was run.

The views changed on the way. The floorplan runs used the tile's placed views and the
scheduler's placed views, both without a clock tree. The clock tree and routing runs used views
written by ``flow/views.tcl`` with a propagated clock: the tile's from its routed and extracted
database (tile-route-4), the scheduler's from its placement taken through ``flow/cts.tcl`` in
this build, with a SPEF of wires estimated from placement. Every timing figure below rests on the
scheduler's estimated view and is an estimate.

Height
------

The scheduler is 164.16 um square, taller than the whole southeast quarter of the old outline
(154.98), so the southeast quarter now sets the height. The planned abstract was redrawn at the
placed size with the pins of the scheduler's floorplan until the scheduler's own views existed.
With the band sized for its port nets alone, the first placement on the new outline overflowed
inside the scheduler::

    M2             1200925        319400           26.60%             1 /  0 / 8353
    M4             3877307        697105           17.98%             1 /  0 / 9688
    Total         17586855       2556414           14.54%             6 /  1 / 18805

Of the 10,000 listed gcells, 9,694 had no capacity, all of them over the scheduler. Repair had
buffered 86 of tile 2's port nets on the straight line from the tile's east edge to their die
pins east of the scheduler, and legalization had put the buffers on both sides of it. The band
now also counts the 710 buses of the north strip, which spread above the scheduler (2,278 nets,
68.58 um), and the height is 2 x (1.08 + 164.16 + 68.58 + 1.08) = 469.80.

Routes around the partitions
----------------------------

The same cause showed in every later overflow: a net whose straight line crosses a partition or
the notch is buffered along that line, and its buffers land in a channel or a margin. The fixes,
each judged by a global route of the placed top, were:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Where it stood
   * - Band for the port nets only
     - 18,805
     - inside the scheduler (tile 2's port nets)
   * - Waypoints for the ports of tiles 2 and 3
     - 10,436
     - west margin and over tiles 0 and 1: the register bus from the configuration engine,
       spread along the north edge, down to tile 1
   * - Engine fenced at the corridor's top, signals off M7 over the partitions
     - 8,635
     - the same, from tile 0's pins down the 6.48 um west margin
   * - Engine fenced against the scheduler's east edge instead
     - 9,797
     - the same, and the engine 630 um from tile 0
   * - Engine back at the corridor's top, west margin 10.80 um
     - 2,349
     - buses of tiles 0 and 3 to the scheduler through the row and column channels, chain
       22 across tiles 1 and 2
   * - Waypoints for all crossing buses, chain linked around the partitions
     - 1,107
     - the band's west end (355), one tie net over tiles 2 and 3 (462)
   * - Buses turned above their scheduler pins, a tie cell for each strap
     - 352
     - M6 in the band

Waypoints are fixed INVx4 pairs, because repair took out the fixed buffers of the first try
together with 88 port buffers (``Removed Buffers 3802`` in the first timing-driven iteration).
Fixed cells stacked on one spot made global placement diverge (HPWL from 1.3 to 9.0 million um
after 1,650 iterations), so the waypoints of one row are now set side by side. A fence for the
configuration engine as a region stopped global placement::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

It counted 74,748 um2 of fixed cells inside the 1,200 um2 fence, the partitions among them, so
the engine's cells are now moved into the fence after global placement and the region binds only
legalization.

Clock tree
----------

The tree builder put the partitions on a tree of their own. On the first run with the estimated
views the partitions' registers were clocked 46 ps before to 43 ps after the top's registers at
SS (626 to 719 ps against 676). The balancing step brought them within 10 ps with 12 buffers.
The routed tile's insertion delay is 257 ps at SS against the 169 ps of its estimated view, so
the tree was built again on the routed view. As built, that tree clocked the partitions'
registers from 142 ps before the top's registers (the scheduler) to 113 ps after them (tile 0),
and the balancing step then delayed the early side with 39 buffers in 14 rounds. The second
column is the run whose database (``6_cts.odb``) the routing stages below start from.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Tile views from the tree
     - Routed tile views
   * - Top's registers at SS, mean (ps)
     - 716
     - 789
   * - Partitions' registers at SS (ps)
     - 717 to 724
     - 788 to 798
   * - Top's registers at FF, mean (ps)
     -
     - 511
   * - Balance buffers
     - 13
     - 39
   * - Hold buffers
     - 357
     - 209
   * - Setup at SS after repair (ns)
     -
     - WNS -0.179, TNS -14.0
   * - Hold at FF after repair (ps)
     -
     - +8.0

Global route
------------

The first global route took the stage's committed settings (M4 to M7 at 90% of their tracks,
fifteen rounds of rip-up) and ended after 21 minutes with overflow, most of it on M6::

    M4             3977744        802488           20.17%             1 /  0 / 77
    M6             2998026        403877           13.47%             4 /  0 / 309
    M7             2812267         54610            1.94%             0 /  2 / 38
    Total         18045143       2721974           15.08%             6 /  5 / 473

The congestion report put the overflowing gcells in the band just below the notch (x 300 to
400 um, y 200 to 235 um), where the north strip's buses and the ports of tiles 2 and 3 run east
together, and at the foot of the corridor (x 280 to 300 um, y 240 to 250 um). Giving M4 to M7
all of their tracks cleared it in 12 rounds and 6 minutes. The routed database has no guide
inside a partition, so the partitions' obstructions still hold. Resistance-aware layer
assignment was tried as well. At 90% it overflowed by 434, and at 100% it was still in its
tenth round after 13 minutes, so it was stopped and is not used.

That first run also read a WNS of -1.098 ns and a TNS of -1,226 ns, because the stage read the
SDC as before the tree. Every port budget then counted from an ideal clock at 0 ps, while the
partitions launch about 600 ps later::

    Startpoint: u_tile3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: tx30_flit[42] (output port clocked by clk)
                          592.6  592.6   clock network delay (propagated)
                            0.0 1176.0   clock network delay (propagated)
                         -530.0  611.0   output external delay
                                 -907.4   slack (VIOLATED)

The routing stages now read the SDC a second time, with ``clock_tree_built`` set, once their
parasitics are in (``read_constraints`` in ``flow/xbar_plane/open.tcl``). The budgets then
count from the register nearest the mean arrival of the routed clock. Read before any
parasitics, they counted from a register whose arrival on the routed wires was 991.8 ps, 51 ps
after the mean. The first read stays, because global routing finds the clock nets by it. A
version that skipped it routed the clock as signal wires (``Found 0 clock nets``) and is not
used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed settings
     - M4 to M7 at 100%
     - And the SDC read again on the routed wires
   * - Total overflow
     - 473
     - 0
     - 0
   * - WNS at SS before repair (ns)
     - -1.098 (budgets from an ideal clock)
     - -0.257
     - -0.248
   * - TNS at SS before repair (ns)
     - -1,226
     - -45.3
     - -53.4
   * - WNS at SS after repair (ns)
     - not run
     - -0.255
     - -0.248
   * - TNS at SS after repair (ns)
     - not run
     - -14.7
     - -16.9
   * - Failing endpoints after repair
     - not run
     - 229
     - 328
   * - Hold at FF after repair (ps)
     - not run
     - +8.0, 65 buffers
     - +8.0, 69 buffers

Repair on the routed wires resized 5,854 cells and added 28 buffers, which took TNS from -53.4
to -16.9 ns but left the worst path where it was. On the routed clock the partitions' registers
no longer meet the top's, and every partition is now early:

.. list-table::
   :header-rows: 1

   * - Registers against the top's mean (ps)
     - After the tree, SS
     - Global route, SS
     - Global route, FF
   * - Top's registers, mean
     - 789.0
     - 947.8
     - 648.6
   * - ``u_tile0``
     - +1.5
     - -49.4
     - -28.0
   * - ``u_tile1``
     - +3.5
     - -39.2
     - -27.2
   * - ``u_tile2``
     - +6.6
     - -41.9
     - -40.3
   * - ``u_tile3``
     - -0.8
     - -53.5
     - -38.4
   * - ``u_sched``
     - +8.5
     - -8.0
     - -30.9

The tree was balanced on wires estimated on M5. The top's registers sit 11 or 12 buffers down
the tree and the partitions' pins 3 before balancing, and the longer paths gained more on the
routed wires. The balancing step therefore has to run again on the routed clock, either in this
stage or with a wire estimate that matches the routed layers.

Timing at global route
----------------------

The failing endpoints at SS fall into two groups, the crossings between the scheduler and tile
0 and the ports of tile 3. The breakdown below comes from a second global route, with the same
settings, of the repaired database of the run before (WNS -0.251 ns, TNS -13.9 ns, 318
failing endpoints).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Failing endpoints
     - Worst slack (ns)
   * - ``u_sched`` (row-buffer credits)
     - ``u_tile0``
     - 42
     - -0.251
   * - ``u_tile0``
     - ``u_sched``
     - 27
     - -0.091
   * - ``u_tile3``
     - ``u_sched``
     - 5
     - -0.117
   * - ``rx24`` to ``rx31`` inputs and ``tx24`` to ``tx31`` credit inputs
     - ``u_tile3``
     - 187
     - -0.131
   * - ``u_tile3``
     - ``tx24`` to ``tx31`` outputs and ``rx`` credit outputs
     - 37
     - -0.084
   * - ``scan_in[16]``, ``scan_in[17]``
     - ``u_sched``
     - 2
     - -0.162
   * - ``u_cfg``, tile 2's ports, ``scan_out``, ``u_sched`` to ``u_tile3``
     - various
     - 18
     - -0.024 or better

The worst path is a row-buffer credit from the scheduler to tile 0, the crossing that the plan
allows about 450 um. Its wire takes 582 ps, where the port budget document leaves the top 374
ps, and the scheduler's registers are clocked 41 ps after tile 0's on the routed clock::

    Startpoint: u_sched (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
                          815.6  815.6   clock network delay (propagated)
         1    3.3   21.8  457.0 1272.6 ^ u_sched/rbc_slot0[10] (xbar_sched)
                    28.4    7.6 1854.5 ^ u_tile0/rbc_slot[10] (xbar_tile)
                          604.3 1780.3   clock network delay (propagated)
                         -177.4 1606.8   library setup time
                                -247.6   slack (VIOLATED)

Counted from their registers, the scheduler's clock-to-output is 286 ps (budget 241) and tile
0's setup 434 ps (budget 491), so most of the miss is the top's wire. Fifteen repeater stages
carry it up the corridor and west along the north strip. The ports of tile 3 miss the same way,
on the longest port nets of the die, from the south edge up the east side of the scheduler,
along the band and up the corridor. Repair cannot close either group. The crossing needs a
shorter way from the scheduler to tile 0 or a register on the credit path. A register lengthens
the row-buffer loop that the throughput rests on, so it is a change of the plan and needs the
plan's review.

Detailed route
--------------

The detailed route could not be run within the 8 GB that this run was given, because a tile's
detailed route of 20 GB was running beside it. The router's memory rose with the work done in
its first pass, not with its threads::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 289 violations.
        elapsed time = 00:02:06, memory = 8466.99 (MB).
        Completing 20% with 6520 violations.
        elapsed time = 00:05:46, memory = 10462.52 (MB).
        Completing 30% with 7348 violations.
        elapsed time = 00:08:59, memory = 11882.59 (MB).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Memory
     - Where it was stopped
   * - 3 threads
     - 11.9 GB
     - 30% of the first pass, after 9 minutes
   * - 3 threads, ``MALLOC_ARENA_MAX=2``
     - 7.9 GB
     - before 10% of the first pass, after 2 minutes
   * - 1 thread
     - 7.6 GB
     - before 10% of the first pass, after 4 minutes

For comparison, the tile's own route of tile-route-4 held 17.8 GB at the end of its first pass.
The top's route must therefore run when at least 20 GB can be given to it. The router refused
the ``-bottom_routing_layer`` and ``-top_routing_layer`` arguments of the committed script
(DRT-0509), so the layers now come from ``set_routing_layers`` alone, M2 to M7 for signals and
M4 to M7 for the clock, with M1 for pin access.

Finish, extraction and GDS
--------------------------

With no detailed route, the finish, report and GDS stages were run on a copy of the globally
routed database in a scratch folder, to show that their scripts work before the rebuild needs
them. No figure of these runs is a result.

- ``finish.tcl`` placed 428,072 fillers and decaps, found no antenna violation and wrote the
  database, DEF and netlist. It counted 34,883 nets without wires, as it must here.
- ``final_report.tcl`` stopped at ``write_spef``, because extraction found no wires
  (``RCX-0107 Nothing is extracted out of 34882 nets``). Its reports after extraction did not
  run.
- The GDS merge took the tile's GDS of tile-route-4 and gave a 157 MB GDS in 30 seconds. The
  scheduler's placed view has no GDS. The flow's merge clears every LEF cell and fills it from
  a GDS, so it has no way to stream an abstract, and ``GDS_ALLOW_EMPTY`` was set to
  ``fake.*|xbar_sched`` to leave the scheduler's cell empty. The plane's GDS therefore lacks
  the scheduler until its route gives a GDS.

The first merge made 88 dummy cells (``Macro not found in LEF file: AND2x2_ASAP7_75t_SL``),
because the LEF list that ``plane.mk`` gives on the command line replaces the platform's own,
which brings the RVT and SLVT cells. ``plane.mk`` now names those LEFs with the views, and the
merge then made no dummy cell. It also took the partitions' GDS from ``13_final.gds``, which
the partitions' flow no longer writes, and now takes ``14_eco.gds``.

The tile's views were written from the routed database of tile-route-4, whose GDS was merged.
A KLayout listing of the GDS's pin shapes and labels was compared with the view's LEF. Both
have 2,754 signal pins (1,186 on M5, 1,570 on M6) and 49 supply straps on M6, every LEF pin
rectangle has a pin shape of exactly its size and place on the same layer in the GDS, and every
label lies on its pin. The view and the GDS therefore agree. Both are of the tile's older RTL,
so they must be written again from the tile's current route.

Scan chain and spares
---------------------

The committed flow already swaps the top's flops for scan flops after the floorplan (178 flops)
and stitches chain 22 from ``scan_in[22]`` to ``scan_out[22]`` after placement, with the 236
spare flops, so the chain holds 414 flops. The spare clusters take 234 um2, 6.4% of the top's
cell area at placement and 5.6% of the 4,173 um2 after repair at global route. The furthest
top cell was 26.7 um from a cluster at placement. That distance was not measured again after
repair, which moved no cell by more than 15.2 um in legalization.

Sign-off
--------

There is no routed top to sign off. To check the configuration and all that does not rest on
wires, ``signoff run -j 3 signoff/xbar_plane.toml`` was run with every group but drc (``--only
project,function,logic,layout,timing,lvs``, with ``-D sched_views=build/views/xbar_sched`` and
``-D tile_gds=build/xbar_tile/13_final.gds``), from a copy of the project, on the database and
GDS of the scratch finish run above::

    PASS  structure    6 of 6 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 48 s
    FAIL  crossings    1 of 2 items passed, 65 s
    ERROR lvs          0 of 1 items passed, 88 s
    FAIL  routing      4 of 6 items passed, 211 s
    PASS  placement    4 of 4 items passed, 324 s
    PASS  grid         7 of 7 items passed, 612 s
    PASS  macros       11 of 11 items passed, 788 s
    PASS  gatesim      24 of 24 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1436 s
    FAIL  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL xbar_plane (not signed off): 13 passed; failed: crossings, routing, power, ir,
    lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels,
    goals, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
     - Cause
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
       placement, macros, grid
     - pass
     - The macros check also shows that the LEF, the Liberty views and the RTL of both
       partitions agree on every pin.
   * - routing, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions,
       power, ir
     - fail
     - No detailed route, so 34,880 of 34,893 signal nets are open and extraction finds no
       routed net.
   * - lvs, levels
     - fail
     - The scheduler has no GDS (``build/xbar_sched/14_eco.gds``).
   * - crossings
     - fail
     - The reset synchronizer had no ``[[crossing]]`` entry. It is now listed, and a run of
       crossings alone passes (3 of 3).
   * - goals
     - fail
     - ``bench_output_busy_min_pct`` is 59 against 90, from the bench on the RTL.
   * - record
     - fail
     - ``runs/signoff.csv`` has no row for the plane yet.

The first attempt stopped earlier, because Yosys refused the netlist written from the
database::

    layout/final.v:76556: ERROR: Failed to detect width for identifier \route_03139!

Each waypoint inverter and its output net had the same name (7,036 of them), and a netlist may
not declare one name twice. ``global_place.tcl`` now names the net apart, and for this run the
nets of the scratch database were renamed.

What was not run
----------------

No detailed route was run, so there is no extraction, no final timing at SS and FF, no DRC
count, no IR drop and no LVS of the top, and the merged GDS has no wires and no scheduler.
The reports of ``final_report.tcl`` after extraction have not run since they were changed to
read the SDC again. The clock was not balanced again on the routed wires. The scan shift
simulation was not run on chain 22, since ``scripts/scan_shift.sh`` has no target for the top,
and sign-off's equivalence check compares only with ``scan_en`` at 0. The M6 to M7 via arrays
of the grid are judged only by DRC, which was left out. Every timing figure rests on the
scheduler's view from its clock tree with estimated wires and on the tile's view of its older
RTL, so all of them are estimates.

The scheduler at 248.94 um (plane-route-2)
------------------------------------------

The top was built again on the scheduler's core of sched-route-1 (248.94 um square) with the
flow of commit ``e81728c``, four threads, each stage by hand as before. Its first synthesis on
the current RTL came from ``make synth-plane``; the tile's views were those of tile-route-6
(``14_eco`` with its extraction).

The floorplan stopped at first on the south edge::

    ports 16 to 31 do not fit on the south edge east of the scheduler

The width had been set by the array and its corridor alone, and east of a scheduler 251 um wide
the 1,568 pins of ports 16 to 31 (150.5 um at 0.096 um) no longer fit. The width is now also at
least the scheduler's east edge, the pins and 6 um on either side (``flow/xbar_plane/floorplan.tcl``),
which gives an outline of 713.88 x 643.68 um with the notch from (356.94, 321.84).

The first clock tree stopped in hold repair::

    [INFO RSZ-0032] Inserted 14121 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Its balance report read the top's registers at 3,100.7 ps and the scheduler's clock pin at
8,790.4 ps at SS, with no insertion delay inside it. The scheduler's views had been written from
its placement, before its clock tree, so its Liberty model gave the clock pin the whole clock net
(2,492 fF) and no clock tree path. ``flow/views.tcl`` now propagates the clock wherever the
database holds its tree, and ``flow/xbar_plane/clock.tcl`` stops on a view without a clock tree
path instead of counting it as 0 ps (commit ``255b352``). With the views written from the scheduler's clock tree
(``10_cts``, wires estimated), its insertion is 506.7 ps at SS and 367.3 ps at FF, and the run
went on from global placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 34,437 top cells, 5,397 um2 without taps and decap; scan chain 22 of 564 flops; 386 spare
       clusters with 7.1% of the top's cell area, no cell beyond 26.7 um; WNS -0.259 ns (ideal
       clock)
   * - Clock tree
     - registers at 1,208.0 ps at SS, partitions within -6.5 to +5.8 ps of them; at FF the
       scheduler +88.5 ps; 1,215 hold buffers for 814 endpoints; WNS -0.459 ns
   * - Global route
     - no overflow on M2 to M7 (M3 21.6%, M4 13.0%, M7 1.0%); 79 hold buffers; WNS -0.502 ns,
       TNS -168 ns; hold +7.9 ps at FF; at SS the partitions within -39.0 to -22.1 ps of the
       top's registers, at FF the scheduler +67.9 ps

The worst paths at global route::

    scan_in[20] (input) -> u_sched                       -502.4 ps
    u_sched rbc_slot0[0] -> u_tile0 rbc_slot[0]          -276.5 ps
    tx31_credit[1] (input) -> u_tile3                    -264.1 ps
    rx31_flit[17] (input) -> u_tile3                     -261.9 ps

The scan input is timed at the functional clock, because the flow's SDC leaves ``scan_en``
free; sign-off's functional mode holds it by case analysis. The row-buffer credit leaves the
scheduler 767 ps after the clock by its view (its 506.7 ps insertion included) and crosses the
die from its southeast corner to tile 0 in the northwest through 19 buffers and inverters (620 ps). Tile 3's
ports now run from the northeast of the array to the south edge east of the scheduler.

Detailed route started on four threads and was stopped by a memory guard in its first pass, at
20% with 4,143 violations and 11.5 GB, while the tile's ECO route held 22 GB and the
scheduler's global route 6 GB. Started again once the ECO had ended, its first pass took 57
minutes and left 8,411 violations at 16.9 GB (8,127 at 10% of the second pass, 17.3 GB). It was
then stopped, to give the memory to the scheduler's route, since the top has to be routed again
on the partitions' final views in any case. Not run: the rest of the detailed route, the finish,
extraction, GDS and sign-off of the top, and the clock balance on routed wires.


On the 315 um scheduler (plane-route-3)
---------------------------------------

The scheduler's core grew to 314.82 um (``runs/xbar_sched_place.rst``, Larger cores), and the
top was rebuilt from its floorplan on that scheduler's clock-tree views (estimated wires) and the
tile's views of tile-route-7, with the files of commit ``a8eec9f`` and four threads. The floorplan sized
itself from the new abstract:

.. code-block:: text

   outline          779.760 x 775.440 um, notch from (389.880, 387.720)
   die area         453493 um2 (bounding box 604657 um2)
   scheduler        316.980 x 316.980 um
   gap              249 port nets of tile 2 rise beside the scheduler
   south port pins  622.176 to 772.704 um

The die is 27% larger than on the 249 um scheduler (713.88 x 643.68 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 39,577 top cells, 6,222.5 um2 without taps and decap; scan chain 22 of 651 flops; 473
       spare clusters with 7.5% of the top's cell area, no cell beyond 28.0 um; WNS -0.424 ns
       (ideal clock)
   * - Clock tree
     - registers at 1,354.8 ps at SS, partitions within -5.8 to +8.1 ps of them; at FF the
       scheduler +103.7 ps; 1,833 hold buffers; WNS -0.660 ns
   * - Global route
     - 385 overflows (M4 234, M6 150, M7 1) after 30 rounds; 106 hold buffers; WNS -0.663 ns,
       TNS -390 ns; hold +8.2 ps at FF; at SS the partitions within -29.0 to -8.0 ps of the
       top's registers, at FF the scheduler +88.9 ps

Every overflowing gcell of the congestion report (234 listed) lies on one net,
``clknet_5_0_0_clk_regs``, a clock net of the top's register tree, in a horizontal line at
y = 349 um from x = 140 to 290 um, across tile 2. Over a partition the top has no horizontal
layer, so each of those gcells has a capacity of 0. The net joins a branch buffer of the tree at
(323.5, 318.9), east of tile 2, to a repeater that the tree's wire repair put at (150.4, 318.3),
just west of it, and global route took the straight line across the tile rather than the
detour through the channel between tiles 2 and 3. A probe of the first global route from the
same clock-tree database with the clock's layers widened from M4 to M7 to M2 to M7 gave the
same overflow on the same net, moved from M4 to M2 (384 in all). The net needs a waypoint in the
channel, as the signal nets that cross a partition get at placement, or a tree that keeps its
branches off the partitions. Detailed route was not started, because global route overflowed.

The worst paths at global route::

    scan_in[20] (input) -> u_sched                       -662.9 ps
    u_tile0 -> u_sched                                   -438.8 ps
    rx31_flit[6] (input) -> u_tile3                      -413.8 ps

The scan input is timed at the functional clock, as before. The crossing from tile 0 in the
northwest to the scheduler now runs about 600 um, and ports 16 to 31 sit 150 um further east
than on the smaller die, so the ports of tile 3 miss by 0.41 ns against 0.26 ns. Both grow with
the scheduler: a smaller scheduler is what brings them back, not the top's repair.


Tree waypoints and the first routed top (plane-route-4)
-------------------------------------------------------

The clock-tree stage now finds every tree wire whose driver and load lie on opposite sides of a
partition or of the notch with no route of one bend that stays off them, and puts that load
behind a BUFx12 at the nearest corner of a partition, 4.32 um out in the channel. From
plane-route-3's placement (commit ``87d38e9``, same views, four threads for the tree and global
route, eight for the detailed route) it placed three::

    clock waypoint: 1 loads of clknet_5_0_0_clk_regs through (290.52 250.3)
    clock waypoint: 1 loads of net60839 through (148.5 250.3)
    clock waypoint: 1 loads of net60839 through (148.5 392.32)

The first takes the net of plane-route-3's overflow round the south side of tile 2, and the other
two take the repeater's own net round tile 1. Global route then ended without overflow in 37 s,
with 2.22 m of wire, and detailed route ran its 64 passes in 1 h 18 min at up to 21.8 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - plane-route-3
     - plane-route-4
   * - Global route
     - 385 overflows after 30 rounds (1 h)
     - no overflow (37 s)
   * - WNS, TNS at global route
     - -0.663 ns, -390 ns
     - -0.715 ns, -384 ns
   * - Detailed route
     - not started
     - 11,085 violations after pass 0, 217 after pass 3, 110 after pass 63; no antenna
       violation
   * - Extracted, SS
     - 
     - WNS -0.518 ns (``scan_in[20]`` at the functional clock), -0.482 ns from tile 0 to the
       scheduler; TNS -438 ns
   * - Extracted, FF
     - 
     - hold -81.3 ps, on port inputs into tile 0

Every one of the 110 remaining violations lies between x = 140 and 150 um, in the column channel
east of tiles 0 and 1, and 81 of them are on M6 (69 shorts, 31 spacing faults). The tiles' row-bus
pins there are on M6 at the tile's edge, and the top's M6 supply straps (10.8 um pitch) cross the
channel at the height of some of them, so that those pins can only be left through the strap
(``net:rb_flit[102] net:VDD``) or by crowding their neighbours. The passes after the third only
moved the faults about. The top's M6 straps must leave the pin rows at the partitions' edges
free, or the partitions' pins must avoid the straps' heights.

On extracted wires the partitions' clock pins arrive later against the top's registers than the
tree stage balanced them on estimates: at SS tile 0 by +102.4 ps and the others by +35 to +65 ps,
at FF tile 0 by +74.8 ps and the scheduler by +121.8 ps. The port inputs of tile 0 miss hold by up
to 81 ps at FF for that reason, since their budgets count from the top's tree. The balance has to
be repeated on routed parasitics, as an ECO of the top. The top's GDS (``9_final.gds``) was
written with the tile's layout of tile-route-7 and an empty scheduler cell, because the scheduler
has no routed layout.

The scan shift simulation now has a target for the top (``make scan-shift-plane``), which shifts
through all 23 chains from the top's ports. On plane-route-4's final database, tile-route-7's ECO
database and sched-route-3's global-route database (``SCAN_DATABASE_xbar_sched=
build/xbar_sched/11_global_route.odb``) it traced 38,821 scan flops and passed::

    scan_trace: chain 22: scan_in[22] to scan_out[22], 651 flops, inverting
    scan_trace: 2 flops and latches without scan: u_reset_sync\/stages\[0\]$_DFF_PN0_, u_reset_sync\/stages\[1\]$_DFF_PN0_
    scan_trace: 38821 scan flops on 23 chains
    scan_shift: xbar_plane, 23 chains in 400 s
    SCAN SHIFT PASS

Sign-off of plane-route-4
~~~~~~~~~~~~~~~~~~~~~~~~~

A first ``signoff run signoff/xbar_plane.toml -j 4 -D sched_views=build/views/xbar_sched`` ran
beside the tile's ECO route and was stopped by the system's out-of-memory killer after 1,008 s,
when the command's own process held 25.8 GB and the route 21.6 GB. The top's sign-off needs the
machine to itself. Run again alone with ``-j 8`` (commit ``d5789ed``), it took 66 minutes, an hour
of it in the route check:

.. code-block:: text

    PASS  lock, size, equiv, structure, design, rtl, crossings, placement, bench, coverage, gatesim,
          grid, mutants, macros, parasitics, corners, exceptions, constrained, sdc
    OPEN  drc, lvs, power, ir   error run: macro xbar_sched: there is no file build/xbar_sched/14_eco.gds
    OPEN  electrical  slew/func/SS: 15 pins over; worst u_cfg/_1588_/Y 0.5041 ns (at most 0.32)
                      slew/func/TT: 4 pins over; worst clock_waypoint60876/A 0.4258 ns
    OPEN  slack       setup/func/SS: -0.51953 ns, scan_in[20] to u_sched/scan_in[0]; 1335 of 6860 endpoints miss
                      output_setup/func/SS: -0.3654 ns, u_tile3/tx_flit[26] to tx31_flit[26]; 797 of 1591 miss
                      hold/func/SS: -0.077922 ns, tx6_credit[0] to u_tile0/tx_credit[12]; 508 of 6859 miss
                      hold/func/FF: -0.064274 ns, rx1_flit[20] to u_tile0/rx_flit[66]; 824 of 6859 miss
    OPEN  clocks      port_skew/func/SS/clk: 0.14684 ns (at most 0.0588), spare_010_flop/CLK
                      slew/func/TT: 189.4 ps (at most 60), spare_307_flop/CLK; 26 of 653 pins over
    FAIL  routing     4 of 18 items passed; Short/M6: 47, Metal_Spacing/M6: 29, 95 faults in all
    ERROR levels      error run: macro xbar_sched: there is no file build/xbar_sched/14_eco.gds
    FAIL  goals       bench_output_busy_min_pct: 59 (at least 90)
    ERROR record      runs/signoff.csv has no row for xbar_plane: run once with --record
    SIGNOFF FAIL xbar_plane (not signed off): 19 passed; failed: routing, levels, goals, record;
          open: power, ir, drc, lvs, slack, clocks, electrical

The misses that were listed beforehand stood as open. The four that failed are now listed too, so
a repeat of this run would give SIGNOFF OPEN. The route check's 95 faults are the router's, all
but two at the tiles' row-bus pins in the column channel (``VDD and rb_flit[102] at 144.338
479.248 um``). The hold misses at tile 0's ports follow from tile 0's late clock on routed wires
(above), and the setup misses are the crossings and ports of the larger die and the scan input at
the functional clock. Two of the new clock waypoints have an input slew of 0.43 and 0.38 ns: the
wire from their driver runs round a partition and needs a repeater of its own. The configuration
engine's slew misses sit in its fence. The clock slew at the spare flops (189 ps at TT against the
clock limit of 60 ps) comes from spare clusters hung on long leaf nets of the top's tree. The run
was made without ``--record``, so ``runs/signoff.csv`` has no row for the top yet.

Clear straps, a balance that converges, and the routed scheduler (plane-route-5)
--------------------------------------------------------------------------------

Three changes went into commit ``7b8601a``, each from a cause found on plane-route-4:

* The top's M5 pairs had stood 0.13 um east of tiles 0 and 1 (offset 2.7 from the core's edge),
  and the M6 pieces that join them to the M7 straps ended on the tiles' row-bus pins. The offset
  is now 6.73, which keeps every pair 2.5 um or more from each partition edge that faces a
  channel (``doc/floorplan.rst``, "Power grid"). A query of the new grid found no M5 or M6
  supply shape within 1.5 um of a partition edge, except the M5 straps that end 0.76 um above
  the scheduler's north edge, as before.
* The balance of plane-route-4 moved its target to the latest side in each round and added a
  16 ps buffer wherever a side lay 10 ps early. It oscillated, and ended at its limit of 40 rounds
  with 151 buffers, 25 or more in series on every side (the path to tile 0's pin passed 29
  ``clock_balance`` buffers). Its target is now fixed at the latest side as the tree left it, and
  a side gets a buffer only while it lies more than half a buffer's delay early.
* With that balance the scheduler's pin set the target, 1,280.6 ps at SS on the scheduler's
  estimated views, because the tree builder reached it from the far end of its macro tree (pin
  arrival 688.6 ps). The pin is now fed from the tree's root net by four BUFx12 of its own over
  409 um, down to the channel north of the scheduler and along it, and the four buffers of its
  old path are removed (pin arrival 504.7 ps on the same views, target 1,096.6 ps).

The power grid, global placement and placement ran again from plane-route-4's floorplan, in a
worktree of their own with two threads beside the scheduler's route. The tree, global route
(four threads), detailed route (eight), finish, extraction and GDS ran on the views of
sched-route-5 (``runs/xbar_sched_route.rst``) and tile-route-7, once the scheduler's were
written. Those views give the scheduler 467.8 ps of insertion at SS, not 592.0, and the target
fell to 956.6 ps:

.. code-block:: text

    6_cts_tree (before the balance)              6_cts (after)
    SS  top registers  937.6 ps                  957.6 ps
    SS  u_tile0  pin 637.0 + 273.5 =  910.4      962.5 ps
    SS  u_tile2  pin 516.8 + 273.5 =  790.3      952.2 ps
    SS  u_sched  pin 488.7 + 467.8 =  956.6      956.6 ps
    clock balance: 23 buffers in 7 rounds, target 956.6 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - plane-route-4
     - plane-route-5
   * - Balance buffers, target at SS
     - 151, about 1,358 ps (limit of rounds reached)
     - 23, 956.6 ps
   * - Global route
     - no overflow; WNS -0.715, TNS -384 ns
     - no overflow; WNS -0.596 (``scan_in[20]`` at the functional clock), -0.360 ns on port 30's
       inputs into tile 3; TNS -332 ns
   * - Detailed route
     - 110 violations after 64 passes (1 h 18 min)
     - 12,852 after pass 0, 890 after pass 1, 13 after pass 2, none after pass 3 (57 min, 21.9 GB)
   * - Extracted, SS
     - WNS -0.518 (scan input), -0.482 ns tile 0 to scheduler; TNS -438 ns
     - WNS -0.453 ns, tile 0 to scheduler (``desc_out[18]``); -0.447 ns ``scan_in[20]``;
       -0.364 ns at tile 3's outputs; TNS -388 ns
   * - Extracted, FF
     - hold -81.3 ps, port inputs of tile 0
     - hold -32.9 ps, port inputs of tile 1 (``rx10_flit[0]``)
   * - Top's registers, mean at SS (extracted)
     - 1,231.9 ps
     - 842.5 ps

On extracted wires the tiles' clocks again come later than the top's registers than the tree
stage balanced them, by 40.8 to 73.5 ps at SS and 8.2 to 48.5 ps at FF (the scheduler by +12.0
and +27.7 ps): the estimate on M5 reads the top's register tree 115 ps slower than its
extraction, and the tiles' branches only 54 to 69 ps slower. The hold misses at the port
inputs of tiles 0 and 1 follow. The worst setup path crosses the die from tile 0, in the north-west of
the array, to the scheduler in the south-east: 464 ps from tile 0's clock pin to its ``desc_out`` pin, then
750 ps through 15 buffers and inverters of the top, against a period of 1.176 ns. No placement of
repeaters closes a crossing of that length in one cycle; it needs a register stage on the way
(a change of the top's RTL and of the scheduler's descriptor timing), or a floorplan that puts
the scheduler nearer tile 0.

Placement and clock tree on the routed partitions of the port-enable drain (plane-route-6)
------------------------------------------------------------------------------------------

The top was placed again from plane-place-3's floorplan and power grid, on commit ``b81604d``,
with the tile's views of tile-route-13 and the scheduler's views written from its routed and
extracted database of sched-route-8. The scheduler's abstract is line for line that of its
global-route views, on which the floorplan was made, so the floorplan and the grid stand; only
its Liberty models changed (insertion 550.0 ps at SS and 371.4 ps at FF, against 648.8 and
484.2 ps). Global placement, placement, the clock tree and the global route ran with six
threads, beside the scheduler's sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - plane-place-3 (scheduler's global-route views)
     - plane-route-6 (scheduler's routed views)
   * - Placement
     - WNS -0.449 ns, TNS -293 ns
     - WNS -0.381 ns, TNS -298 ns; 41,207 top cells, 6,785 um2 without taps and decap;
       spares 7.5% of it, furthest cell 26.7 um from a cluster
   * - Clock tree
     - not run
     - 404 clock buffers, 16 or 17 on a path; clock balance target 1,049.0 ps at SS, met
       within 3 ps at every partition after 40 buffers in 11 rounds; at FF tiles 2 and 3 arrive
       19 ps early and the scheduler 34.6 ps late; 243 hold buffers, hold +8.1 ps after repair
       on estimated wires; WNS -0.615 ns, TNS -480 ns

The clock balance of the tree stage (``6_cts_partition_clocks.rpt``)::

    SS    top registers 1051.6 ps
    SS    u_tile0  pin  742.5 + insertion  306.3 = 1048.8 ps,   -2.8 ps from the top's registers
    SS    u_sched  pin  499.0 + insertion  550.0 = 1049.0 ps,   -2.7 ps from the top's registers
    FF    top registers  697.1 ps
    FF    u_tile2  pin  473.9 + insertion  204.1 =  678.0 ps,  -19.1 ps from the top's registers
    FF    u_sched  pin  360.2 + insertion  371.4 =  731.7 ps,  +34.6 ps from the top's registers

After the tree the worst path is the scan input ``scan_in[20]`` into the scheduler (-0.615 ns):
its input delay of 470 ps counts from the launching clock's arrival of 1,116 ps, and its wire
runs 590 ps through 17 repeaters from the port to the scheduler, which captures at 470 ps.
The crossing from tile 0 to the scheduler follows (-0.559 ns), as in plane-route-5.

The first global route of the stage then ended after its 15 rounds with 103 overflows, 91 of them
on M6, all reported in a few gcells near (254, 547) um, against none in plane-route-5; the cause
was not yet read. The stage's setup repair after that route was still in its first pass on 2,138
failing endpoints after 40 minutes when it was stopped, so that CI would have the machine, and
the stage saved no database. Detailed route, extraction and sign-off of the top on these views
were not run.

Cause of the first global route's overflow (plane-probe-1)
----------------------------------------------------------

The build folders of plane-route-6 were lost with the machine that held them. To find the cause
of its overflow before the partitions' routed views exist again, the top was synthesized and laid
out once more on commit ``ea40b75``, in a scratch folder, from floorplan to the first global
route, with three threads: on the tile's views written from its placement (tile-route-14,
``9_detail_place``) and the scheduler's written from its clock tree (sched-route-9, ``10_cts``).
A view written from a placement has the same abstract as the routed one, so the floorplan
(``2_floorplan.rpt``) came out as plane-place-3's, line for line. Placement ended at WNS
-0.518 ns, since the scheduler's model carries estimated wires.

The first global route (``flow/xbar_plane/global_route.tcl``, fifteen rounds) ended as plane-route-6's
did, with 103 overflows, 91 of them on M6, in 15 minutes. Its congestion report names four gcells,
all in one row from x = 253.08 to 254.79 um and y = 547.20 to 547.77 um::

    violation type: Horizontal congestion
    	srcs: net:net52402 net:net52365 net:net52344
    	comment: capacity:0 usage:3 overflow:3
    	bbox = (253.6500, 547.2000) - (254.2200, 547.7700) on Layer -
    violation type: Vertical congestion
    	srcs: net:net52393 net:net52392 net:net52390 net:net52389 net:net52364 net:net52343 ...
    	comment: capacity:6 usage:9 overflow:3
    	bbox = (253.0800, 547.2000) - (253.6500, 547.7700) on Layer -

Tile 3 stands at (160.380, 406.912) with its north edge at 547.852 um, so this row lies inside the
tile, under its north edge. Its 18 nets each join one of tile 3's grant pins (``gnt_valid``,
``gnt_slot``, ``gnt_out`` and ``gnt_drop`` of inputs 11 to 13) to a BUFx6f repeater at x = 302
to 304 um and y = 552 to 556 um, at the mouth of the corridor. The tile's north pins are M5
rectangles 0.2 um long at a pitch of 0.096 um, so each gcell of 0.57 um holds six of them; inside
the tile's obstruction the gcell has no horizontal capacity and a vertical capacity of six, the
pin openings. Any net that the router sends sideways through the pin row then overflows it.
The same pitch runs along the whole north pin edge, so the other gcells of the row hold about six
pins each as well; these three are where the router sent nets sideways.

Three changes of the global route alone were tried on the same database, each with the same
layers and adjustments. They ran from scratch scripts; ``flow/xbar_plane/probe_global_route.tcl``
now holds all three (it saves nothing), and its CUGR form, run again, gave the same 9,095 nets:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Routing grid moved 0.47 um up (``-grid_origin``), so that the pin row's gcell would stand
       mostly outside the tile
     - stopped with GRT-0183 (heap underflow) on the clock net ``clknet_2_0_4_clk_regs``, which
       crosses tile 3 from (228.18, 548.78) to (228.24, 406.22) um; at 0.51 um likewise. With
       that net's non-default rule taken off: 339 overflows, 91 of them on M6 and 248 on M5, in
       a column of gcells across the tile at x = 180.7 um, each with no capacity and one net
   * - Macro extension of 2 gcells (``set_macro_extension 2``)
     - 697 overflows, 545 on M6, in 26 minutes
   * - The CUGR router (``global_route -use_cugr``)
     - 9,095 nets with overflow after its maze stage

None of these removes the overflow, and each makes it larger, so the top's global route keeps
its settings. What is left to try is the pins' side: the grant pins of inputs 11 to 13 leave in
one group towards the corridor, and the fix needs either a spread of the tile's north pins,
which is a new layout of the signed-off tile, or a detailed route started from this global route
with these 18 nets in overflow. Neither was run.

A tree wire across tile 3 (plane-probe-2)
-----------------------------------------

The build folders were lost with the machine again, so the top was laid out once more in a
scratch folder, from its netlist on ``d73d5a8`` through floorplan, power grid, placement and clock
tree with three threads, on the scheduler's views written from its clock tree (sched-route-10,
``10_cts``). The tile's views were first written from its placement, as in plane-probe-1, and the
tree built on them was of no use: a view written before the tree has no insertion delay and gives
the whole clock net of the tile as its clock pin's load, so the tiles' clock pins read 10,339 to
10,346 ps at SS and the top's WNS after the tree was -9.258 ns. The tile's views were written
again from its clock tree (tile-route-15, ``10_cts``); their abstract is the same file, and the
top was placed again from its power grid on them. After the tree, every partition's clock pin
stood within 8.5 ps of the top's registers at SS, and WNS was -0.693 ns on estimated wires.

The first global route of that tree (``flow/xbar_plane/probe_global_route.tcl``, the stage's
layers and adjustments) then stopped in its eighth round of rip-up with GRT-0183, a heap underflow
in the 3D maze route, on the tree net ``clknet_2_0_4_clk_regs``. That net joins a tree buffer at
(226.5, 548.6) um, north of tile 3, to a repeater at (227.2, 406.1) um, in the channel south of
it: it crosses the tile from edge to edge. Over a partition the top has no layer for it, since
the partition owns M1 to M6 and the top's placement stage obstructs M7 over every partition for
the supply straps, but the tree stage's check for wires that need a waypoint took M7 to be free
for vertical wires over a partition and looked only for horizontal crossings. With the net's
non-default rule taken off, the route ended instead with 341 overflows, all in one column of
gcells across tile 3 at x = 180.69 um, where the router ran that net on M5 inside the tile.

The tree stage now finds vertical crossings of a partition too (``flow/xbar_plane/cts.tcl``), and
put the one load of that net behind a waypoint buffer at (156.06, 552.17) um, in the channel at
tile 3's north-west corner. The clock balance met its target of 1,157.3 ps at SS within 8.1 ps
on every partition (66 buffers in 16 rounds), WNS after the tree was -0.706 ns, and the first
global route ended with no overflow on any layer, in 8 min 43 s with 2,240,432 um of wire.

On this placement, the 18 grant nets of tile 3's inputs 11 to 13 are driven from the same
repeaters at the corridor's mouth (x = 302.2 to 303.8 um, y = 552.4 to 556.2 um) as in
plane-probe-1, and the pin row under tile 3's north edge carries no net sideways: the count of
nets per gcell in the route's guides is zero on M2, M4 and M6 in that row from x = 244 to 301 um.
The cause of plane-probe-1's overflow was not proved. Its route was made on the tile's placement
views, and the same tree net crossed tile 3 in it, so the overflow in the pin row most likely
came from the router pushing that crossing through the pin row's openings and the grant nets
out of them; that route was not repeated with the tree stage's fix.

The global route stage (``flow/xbar_plane/global_route.tcl``, three threads) then ran on that tree
and saved its database: no overflow in its first route or in the incremental routes after its
repairs (3 slew repairs, setup repair, 3 hold buffers), 2,240,434 um of wire, and no antenna
violation. On the routed estimates, with the scheduler's views still those of its clock tree::

    tns max -436123.47
    wns max -756.56         scan_in[20] into the scheduler; then the crossings from tile 0 and
                            tile 3 to the scheduler (-575.9 and -555.1 ps)
    worst slack min -42.69  FF, spare_330_flop to spare_349_flop on the top's scan chain, whose
                            clock arrivals differ by 207 ps (703.6 and 911.0 ps)

The balance after the route left the tiles 20 to 36 ps and the scheduler 51 ps before the top's
registers at SS, and the scheduler 57 ps after them at FF; these figures rest on the scheduler's
views of its clock tree, whose insertion delay (648.0 ps at SS) is about 100 ps more than a
routed scheduler's. The hold miss between the two spare flops was not repaired by the stage's
hold repair and was not traced further.

The detailed route (``flow/xbar_plane/detail_route.tcl``, six threads, beside the scheduler's global
route) was started from that database. Its first pass took 46 min 42 s at up to 21.0 GB and left
13,668 violations, against 12,852 after plane-route-5's first pass; its second pass was at 10%
(13,204 violations) when the session's time ran out and the route was stopped. Nothing of it was
saved, and the route would in any case have to run again on the scheduler's routed views.
