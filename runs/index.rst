Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% OCV,
the RAM's 10%, 35 ps of uncertainty, scan flops and clock gates in, clocks ideal and wires
estimated from placement, unless the row says otherwise. Hold, overflow and DRC are not
measured before routing. The commit is the one whose files the run used; a run made on a
working tree ahead of that commit says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Files
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - model-1
     - plane
     - ``12ab21d``
     - cycle-level model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``model_throughput.rst`` (first version)
   * - model-2
     - plane
     - ``c9cddd8``
     - cycle-level model, RTL rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``model_throughput.rst``
   * - synth-1
     - tile, scheduler
     - tree before ``c082d03`` and ``a30038e``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,628 and 15,411
     - ``partition_synthesis.rst``
   * - tile-place-1
     - tile
     - tree before ``dd23ff8``
     - detailed placement
     - -0.135
     - -24.4
     - not run
     - not run
     - not run
     - 7,951
     - ``xbar_tile_place.rst``
   * - tile-place-2
     - tile
     - ``70c1db1``
     - detailed placement
     - -0.051
     - -2.22
     - not run
     - not run
     - not run
     - 7,847
     - ``xbar_tile_place.rst``
   * - sched-place-1
     - scheduler
     - tree before ``a30038e``
     - detailed placement, no setup repair
     - -1.766
     - -2,364
     - not run
     - not run
     - not run
     - 14,847
     - ``xbar_sched_place.rst``
   * - sched-place-2
     - scheduler
     - tree after ``9f429e4``, as ``ba739c7``
     - detailed placement, no setup repair
     - -1.178
     - -1,335
     - not run
     - not run
     - not run
     - 13,003
     - ``xbar_sched_place.rst``
   * - plane-place-1
     - top
     - ``cda2f35``
     - placement (estimated partition abstracts)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 809 (top cells)
     - ``floorplan.rst`` (first version)
   * - plane-place-2
     - top
     - ``e3af614``, tile views from tile-place-2
     - global route
     - -0.098 placed, -0.461 routed
     - -0.218 placed, -18.5 routed
     - not run
     - 30,732
     - not run
     - 2,797 (top cells)
     - ``xbar_plane_place.rst``
   * - tile-route-1
     - tile
     - tile-place-2, flow of the tree before ``0aa050a``
     - global route (4 chains, port pins on every M6 track)
     - -0.130
     - -22.6
     - met at FF after repair (8 ps margin)
     - 4,676 at 0.25 adjustment, 2 at 0.20 / 0.10
     - not run
     - 8,607
     - ``xbar_tile_route.rst``
   * - tile-route-2
     - tile
     - ``0aa050a`` (before ``3150a8a``)
     - detailed routing, stopped in its second iteration
     - -0.100 at global route
     - -17.05 at global route
     - met at FF after repair (8 ps margin)
     - 0
     - 35,473 in iteration 1 (54,046 after iteration 0)
     - 8,588
     - ``xbar_tile_route.rst``
   * - tile-route-3
     - tile
     - ``12ae5c2``
     - detailed routing, stopped in its third iteration
     - 0.000 at global route
     - 0.00 at global route
     - met at FF after repair (8 ps margin)
     - 0
     - 24,505 in iteration 2 (47,867 after iteration 1), 1,180 rect-only at the RAM pins
     - 8,838
     - ``xbar_tile_route.rst``
   * - tile-route-4
     - tile
     - ``c3621c7`` (RTL of ``12ae5c2``)
     - GDS and a full sign-off run (``c934b3f``)
     - -0.011 at global route, -0.0106 at sign-off
     - -0.160 at global route, -0.028 at sign-off
     - met at FF (+1.9 ps extracted)
     - 0
     - 0 after 22 iterations; sign-off drc passed
     - 8,843
     - ``xbar_tile_route.rst``, ``xbar_tile_signoff.rst``
   * - tile-route-5
     - tile
     - ``0fa09d2`` (RTL of ``7e4f85f``)
     - global route; detailed route stalled at 250 and was lost, then restarted and stopped
     - -0.0047 at global route
     - -0.0078 at global route
     - repaired at FF with an 8 ps margin
     - 0
     - 250 after 13 passes; 306 after 11 on the restart
     - 8,967
     - ``xbar_tile_route.rst`` (pass 6)
   * - tile-route-6
     - tile
     - ``fed067d`` (clock tree of tile-route-5)
     - ECO stage, GDS and a full sign-off run
     - +0.010 at global route, -0.0225 extracted, -0.0053 after the ECO, +0.00004 at sign-off
     - -0.129 extracted, -0.0086 after the ECO, 0 at sign-off
     - +4.7 ps at FF after the ECO, +5.9 ps at sign-off
     - 1 (one gcell on M6)
     - 0 after 8 passes, and 0 after 9 in the ECO
     - 9,040
     - ``xbar_tile_route.rst`` (pass 7)
   * - tile-route-7
     - tile
     - ``e81728c`` (clock tree of tile-route-5)
     - ECO stage, GDS and a full sign-off run
     - -0.031 at global route, -0.0258 extracted, +0.0114 after the ECO, +0.0083 at sign-off
     - -0.189 extracted, 0 after the ECO, 0 at sign-off
     - -13.3 ps at FF extracted, +6.0 ps after the ECO, +7.1 ps at sign-off
     - 0
     - 0 after 8 passes, and 0 after 8 in the ECO
     - 9,065
     - ``xbar_tile_route.rst`` (pass 8), ``xbar_tile_signoff.rst``
   * - tile-route-8
     - tile
     - ``68bab79`` (13_final of tile-route-7)
     - ECO stage with a second slew round, GDS and a full sign-off run
     - +0.0028 after the ECO, -0.0062 at sign-off
     - 0 after the ECO, -0.050 at sign-off
     - +6.2 ps at sign-off
     - 0
     - 0 after 8 passes, and 0 after 7 in the second round
     - 9,070
     - ``xbar_tile_route.rst`` (pass 9)
   * - tile-route-9
     - tile
     - ``8599dc3``, from synthesis on a new machine, eight threads beside the scheduler
     - ECO stage, first route (cut off with the machine; nothing kept)
     - -0.016 at global route, -0.0392 extracted
     - -0.092 at global route, -0.309 extracted
     - -2.8 ps at FF extracted
     - 3 in the first route, 0 in the fresh route
     - 0 after 6 passes
     - 9,055
     - ``xbar_tile_route.rst`` (tile-route-9 and -10)
   * - tile-route-10
     - tile
     - ``8599dc3``, from synthesis, alone; fourteen threads from the detailed route on
     - ECO first round routed; the second round stopped (ODB-0269) and nothing was saved;
       ``signoff run --only ir`` on ``13_final`` passed (0.71% VDD, 0.82% VSS)
     - as tile-route-9 up to the ECO
     - as tile-route-9 up to the ECO
     - as tile-route-9 up to the ECO
     - as tile-route-9
     - 0 after 6 passes (1 h 31 min)
     - 9,055
     - ``xbar_tile_route.rst`` (tile-route-9 and -10)
   * - tile-route-11
     - tile
     - ``edd1e06`` from synthesis, alone, ten threads; ECO on ``f7a646c``
     - full flow to GDS; partial ECO route stalled at 3,855 violations and was set aside; full
       ECO route, far-load round with nothing to do, full sign-off run
     - -9.4 at global route, -34.1 extracted before the ECO; +7.0 (internal) and +7.4
       (outputs) at sign-off
     - -30 at global route, -176 extracted before the ECO; 0 at sign-off
     - +6.4 ps at FF at sign-off
     - 3 in the first route, 0 in the fresh route
     - 0 after 7 passes (45 min); ECO full route 0 after 7 passes (47 min)
     - 9,118 (design area, flow's report)
     - ``xbar_tile_route.rst`` (tile-route-11), ``xbar_tile_signoff.rst``
   * - sched-cts-1
     - scheduler
     - sched-place-2, flow of ``0aa050a``
     - clock tree; global route stopped
     - -1.193
     - -1,420
     - met at FF after repair (8 ps margin)
     - not reached
     - not run
     - 13,302
     - ``xbar_sched_place.rst``
   * - sched-place-3
     - scheduler
     - ``0aa050a``
     - detailed placement, no setup repair
     - -1.408
     - -1,354
     - not run
     - not run
     - not run
     - 14,163
     - ``xbar_sched_place.rst``
   * - sched-cts-2
     - scheduler
     - ``719b309`` (RTL of ``0aa050a``)
     - clock tree; global route stopped in overflow
     - -0.823 placed, -0.711 after the tree
     - -1,010 placed, -941 after the tree
     - met at FF after repair (8 ps margin)
     - 72,390 (three extra iterations)
     - not run
     - 14,489
     - ``xbar_sched_place.rst``
   * - sched-cts-3
     - scheduler
     - ``fed067d`` (RTL of ``6e50163``)
     - clock tree
     - -0.805 placed, -0.715 after the tree
     - -1,016 placed, -1,002 after the tree
     - met at FF after repair (8 ps margin, 381 buffers)
     - not run
     - not run
     - 16,380
     - ``xbar_sched_place.rst``
   * - tile-place-3
     - tile
     - ``153c5a5``
     - global route; detailed routing started
     - 0.000 placed, -0.0004 after the tree, 0.000 at global route
     - 0.00 placed, -0.001 after the tree, 0.00 at global route
     - met at FF after repair (8 ps margin)
     - 0
     - not run
     - 8,838
     - ``xbar_tile_route.rst``
   * - plane-place-3
     - top
     - working tree on ``12ae5c2``; tile and scheduler views placed, then from their clock trees
     - global route of the placed top (scheduler at its placed size, 164.16 um)
     - -0.115 placed, -0.169 at global route (ideal clock)
     - -5.35 placed, -10.9 at global route
     - not run
     - 18,805 on the first outline, 352 on the last
     - not run
     - 3,667 (top cells)
     - ``xbar_plane_route.rst``
   * - plane-route-1
     - top
     - placement and tree of ``b72bfef``, routing stages of ``b2e44ce``; tile views from
       tile-route-4, scheduler's views from its clock tree with estimated wires
     - global route; detailed route stopped at 8 GB in its first pass
     - -0.179 after the tree, -0.248 at global route
     - -14.0 after the tree, -16.9 at global route
     - +8.0 ps at FF after repair, on routed estimates
     - 0 (473 with M4 to M7 at 90%)
     - not run
     - 4,173 (top cells)
     - ``xbar_plane_route.rst``
   * - sched-core-trials
     - scheduler
     - copies of ``5a6c9da`` with the core and density edited (RTL of ``6e50163``)
     - global route of three trial placements, five rounds of overflow removal
     - not judged
     - not judged
     - not run
     - 82,622 (square at 33%), 13,024 (square at 27%), 412,060 (1.5 times as high as wide at 28%)
     - not run
     - 16,264 to 17,121
     - ``xbar_sched_place.rst`` (core size for routing)
   * - sched-route-1
     - scheduler
     - ``e81728c`` (RTL of ``6e50163``)
     - global route; detailed route started
     - -0.975 placed, -0.855 after the tree, -1.155 at global route
     - -1,411 after the tree, -1,547 at global route
     - met at FF after repair (674 buffers at the tree, 17 at global route)
     - 0
     - not run
     - 17,836 at global route
     - ``xbar_sched_place.rst`` (first route)
   * - sched-route-2
     - scheduler
     - working tree after ``9aa809a`` (route to pass 7), on sched-route-1's global route
     - detailed route, stopped at 30% of pass 0 at 39 GB
     - -1.155 at global route
     - -1,547 at global route
     - not judged
     - 0 (42.0% of the full track capacity used, against the tile's 33.2%)
     - 75,599 at 30% of pass 0
     - 17,836 at global route
     - ``xbar_sched_place.rst`` (detailed route)
   * - sched-route-3
     - scheduler
     - ``a8eec9f`` (RTL of ``6e50163``), 314.82 um core
     - global route; detailed route stopped at 60% of pass 0 at 45 GB
     - -1.178 placed, -1.071 after the tree, -1.109 at global route
     - -1,910 after the tree, -1,813 at global route
     - met at FF after repair (723 buffers at the tree, 118 at global route)
     - 0 (32.3% of the full track capacity used)
     - 46,230 at 60% of pass 0
     - 19,078 at global route
     - ``xbar_sched_place.rst`` (route on the 315 um core)
   * - plane-route-2
     - top
     - ``e81728c``, and ``255b352`` from global placement on; tile views from tile-route-6, scheduler's from
       sched-route-1's clock tree with estimated wires
     - global route; detailed route stopped after its first pass (8,411 violations)
     - -0.259 placed, -0.459 after the tree, -0.502 at global route (a scan input at the
       functional clock; -0.277 on the scheduler to tile 0 crossings)
     - -168 at global route
     - +7.9 ps at FF after repair, on routed estimates
     - 0
     - 8,411 after the first pass, then stopped
     - 5,397 (top cells, without taps and decap)
     - ``xbar_plane_route.rst`` (plane-route-2)
   * - plane-route-3
     - top
     - ``a8eec9f``; tile views from tile-route-7, scheduler's from sched-route-3's clock tree with
       estimated wires
     - global route with overflow; detailed route not started
     - -0.424 placed, -0.660 after the tree, -0.663 at global route (a scan input at the
       functional clock; -0.439 on tile 0 to the scheduler, -0.414 on tile 3's ports)
     - -390 at global route
     - +8.2 ps at FF after repair, on routed estimates
     - 385, all on one clock net across tile 2
     - not run
     - 6,222.5 (top cells, without taps and decap)
     - ``xbar_plane_route.rst`` (plane-route-3)
   * - sched-route-4
     - scheduler
     - ``d84d182``, sched-route-3's global route; detailed route alone
     - detailed route: five trials of memory, each stopped (three thread counts, two malloc
       settings, gcells twice and four times as wide); then the route on gcells twice as wide
       (``b369af0``) through pass 0 at 36.9 GB, stopped in pass 1 for time
     - n/a
     - n/a
     - n/a
     - n/a
     - 137,702 after pass 0 on gcells twice as wide
     - n/a
     - ``xbar_sched_place.rst`` (memory of the detailed route)
   * - plane-route-4
     - top
     - ``87d38e9`` (plane-route-3's placement); tile views from tile-route-7, scheduler's from
       sched-route-3's clock tree with estimated wires
     - finish, extraction, GDS with an empty scheduler cell, and a full sign-off run (SIGNOFF
       FAIL, 19 checks passed)
     - -0.715 at global route; -0.518 extracted (a scan input at the functional clock;
       -0.482 on tile 0 to the scheduler)
     - -384 at global route, -438 extracted
     - -81.3 ps at FF extracted, on the port inputs of tile 0
     - 0
     - 110 after 64 passes, all in the column channel east of tiles 0 and 1
     - 6,222.5 (top cells, without taps and decap, at placement)
     - ``xbar_plane_route.rst`` (plane-route-4)
   * - sched-route-5
     - scheduler
     - ``c9f9236``, sched-route-3's global route; twelve threads alone
     - detailed route to the end on gcells twice as wide, finish, extraction, GDS, views at SS,
       TT and FF; sign-off run stopped by the out-of-memory killer in its route check; of the 25
       checks that had ended, 21 passed
     - -1.312 extracted
     - -2,055 extracted
     - -3.6 ps at FF extracted
     - 0 (sched-route-3)
     - 0 after pass 6 (1 h 45 min, 44.3 GB); no antenna violation
     - 19,078 (design area, flow's report)
     - ``xbar_sched_route.rst``
   * - sched-route-6
     - scheduler
     - ``38b43af``, from synthesis on a new machine, six threads beside the tile
     - global route (cut off with the machine before its database was saved)
     - -1.171 placed, -1.071 after the clock tree
     - -1,910 after the clock tree
     - n/a
     - 0 in the first and in the fresh route
     - n/a
     - n/a
     - ``xbar_sched_route.rst`` (sched-route-6)
   * - plane-route-5
     - top
     - ``7b8601a``; plane-route-4's floorplan, new grid and placement; tile views from
       tile-route-7, scheduler's from sched-route-5
     - tree, global and detailed route, finish, extraction, GDS with both partitions' layouts,
       full sign-off run
     - -0.596 at global route; -0.453 extracted (tile 0 to the scheduler)
     - -332 at global route, -388 extracted
     - -32.9 ps at FF extracted, on the port inputs of tile 1
     - 0
     - 0 after pass 3 (57 min)
     - 179,284 (design area with the partitions, flow's report)
     - ``xbar_plane_route.rst`` (plane-route-5)
   * - tile-route-12
     - tile
     - ``200240b``; stale flags and purge of the port-enable drain, from a clean build folder
     - placement, tree, global and detailed route, both ECO rounds, GDS, full sign-off run
     - +0.000 placed; +0.007 at global route; -0.023 extracted; see the sign-off record
     - -1.1 at global route
     - see the sign-off record
     - 0
     - 0 after the detailed route and after each ECO round
     - 10,043 (52%)
     - ``xbar_tile_route.rst``, ``xbar_tile_signoff.rst`` (tile-route-12)
   * - tile-route-13
     - tile
     - ``abe7498``; far-load round again from tile-route-12's first ECO round, with clock
       buffers at slow sinks (a first form, ``e410c6c``, missed hold and was set aside)
     - far-load round with 3 clock buffers, GDS, full sign-off run: SIGNOFF PASS
     - +0.0068 (internal) and +0.0141 (outputs) at sign-off
     - 0 at sign-off
     - +6.3 ps at FF at sign-off
     - as tile-route-12
     - 0 after the partial route (6 passes)
     - 9,148 (cell area, sign-off's count)
     - ``xbar_tile_route.rst``, ``xbar_tile_signoff.rst`` (tile-route-13)
   * - sched-route-7
     - scheduler
     - ``13cae7d``; stale flags with the mirror scan, 124,173 logic cells
     - synthesis, placement, clock tree, global route; detailed route stopped in its first pass
     - -1.202 placed; -1.191 after the tree's repair; -1.586 after global route (allocation loop)
     - -2,427 placed; -2,321 after the tree's repair; -2,630 after global route
     - repaired at the tree (768 buffers, +8.0 ps after) and at global route (42 buffers)
     - 0 in the first and the fresh route
     - n/a
     - 20,733 (20%)
     - ``xbar_sched_synthesis.rst`` (sched-synth-7), ``xbar_sched_route.rst`` (sched-route-7)
   * - plane-place-3
     - top
     - ``62e87a2``; tile views of tile-route-13, scheduler views from sched-route-7's global route
     - placement
     - -0.449 placed (scan input into the scheduler; -0.356 at tile 3's outputs, -0.347 tile 0
       to the scheduler)
     - -293 placed
     - not run
     - not run
     - not run
     - 6,755 (top cells without taps and decap)
     - ``xbar_plane_place.rst`` (plane-place-3)
   * - sched-route-8
     - scheduler
     - ``5d0eed4`` (scheduler flow as ``13cae7d``) for the detailed route from sched-route-7's
       global route; ``b81604d`` for the ECO route of the one faulty net, extraction, GDS and views
     - detailed route (7 passes, 3 h 03 min, one violation left), ECO route of that net, GDS,
       views at SS, TT and FF, sign-off run stopped after its power check
     - -1.739 extracted (allocation loop); -1.739 at sign-off
     - -2,916 extracted
     - -30.4 ps at FF extracted and at sign-off
     - 0 (sched-route-7)
     - 1 after the detailed route, 0 after the ECO route; sign-off drc passed
     - see ``xbar_sched_route.rst``
     - ``xbar_sched_route.rst`` (sched-route-8)
   * - plane-route-6
     - top
     - ``b81604d``; plane-place-3's floorplan and grid; tile views of tile-route-13, scheduler
       views of sched-route-8
     - placement, clock tree; global route stopped in its setup repair
     - -0.381 placed (ideal clock), -0.615 after the tree (``scan_in[20]`` into the scheduler)
     - -298 placed, -480 after the tree
     - +8.1 ps at FF after the tree's repair, on estimated wires
     - 103 in the first global route (91 on M6); the stage was stopped in its setup repair
     - not run
     - 6,785 (top cells without taps and decap)
     - ``xbar_plane_route.rst`` (plane-route-6)
   * - tile-route-14
     - tile
     - ``ea40b75`` (tile flow as ``abe7498``, with the port-register report); clean build folder
       on a new machine, eight threads
     - synthesis to GDS, both ECO rounds, views at SS, TT and FF, full sign-off run: SIGNOFF PASS
     - +0.0103 extracted after the ECO, as tile-route-13
     - 0 extracted
     - +6.3 ps at FF extracted
     - 0
     - 0 after the partial route of the far-load round
     - as tile-route-13
     - ``xbar_tile_route.rst`` (tile-route-14)
   * - sched-route-9
     - scheduler
     - ``ea40b75``; ECO on extracted wires turned on, slew repaired 25% under the limit at global
       route
     - synthesis, placement, clock tree; two global routes stopped unsaved (the first in its slow
       repair on routed wires, the second by a segmentation fault after its repair on estimated wires)
     - -1.320 after placement's repair; -1.191 after the tree's repair
     - -2,382 after placement's repair; -2,431 after the tree's repair
     - 768 buffers at the tree
     - 0 in the first route of both global routes
     - n/a
     - 19,687 (19%) after the tree
     - ``xbar_sched_route.rst`` (sched-route-9)
   * - plane-probe-1
     - top
     - ``ea40b75``; plane-place-3's floorplan; tile views from tile-route-14's placement,
       scheduler views from sched-route-9's clock tree; scratch folder, three threads
     - placement, clock tree, first global route, and three probes of that route
     - -0.518 placed
     - -154 placed
     - not judged
     - 103 in the first global route (91 on M6), as plane-route-6; 339, 697 and 9,095 nets in the
       probes
     - not run
     - not judged
     - ``xbar_plane_route.rst`` (plane-probe-1)
   * - tile-route-15
     - tile
     - ``d73d5a8`` (tile flow as ``ea40b75``); clean build folder on a new machine, eight threads
     - synthesis to GDS, both ECO rounds, views at SS, TT and FF, full sign-off run without
       ``--record``: SIGNOFF PASS
     - +0.0103 extracted after the ECO, as tile-route-14
     - 0 extracted
     - +6.3 ps at FF extracted
     - 0
     - 0 after the partial route of the far-load round
     - as tile-route-14
     - ``xbar_tile_route.rst`` (tile-route-15)
   * - sched-route-10
     - scheduler
     - ``d73d5a8``; then the repair on estimated wires at a 50% margin (``route_estimate_slew_margin``)
     - synthesis, placement, clock tree; two global routes stopped unsaved in their repair on
       routed wires (40 and 22 minutes into it, at margins of 25% and 50% on estimated wires)
     - -1.320 after placement's repair; -1.191 after the tree's repair
     - -2,382 after placement's repair; -2,431 after the tree's repair
     - 768 buffers at the tree
     - 0 in the first route of both global routes
     - n/a
     - 19,687 (19%) after the tree
     - ``xbar_sched_route.rst`` (sched-route-10)
   * - plane-probe-2
     - top
     - ``d73d5a8``, then ``0f0530a``'s tree stage; plane-place-3's floorplan; tile views from
       tile-route-15's clock tree, scheduler views from sched-route-10's clock tree; scratch
       folder, three threads
     - placement, clock tree, global route stage with its repairs; detailed route stopped in its
       second pass (13,668 violations after the first)
     - -0.706 after the tree; -0.757 at global route (``scan_in[20]`` into the scheduler)
     - -436 at global route
     - -42.7 ps at FF at global route, between two spare flops of the top's scan chain
     - GRT-0183 on a tree net across tile 3 before the tree stage's fix; 0 after it, in the first
       route and after the repairs
     - see ``xbar_plane_route.rst``
     - 194,973 (31%, with the partitions) at global route
     - ``xbar_plane_route.rst`` (plane-probe-2)
   * - sched-route-11
     - scheduler
     - netlist of ``.ci/run``'s synthesis on a clean clone of ``85e9fc8``; working tree with the
       repair on estimated wires at 50% before the first route and no repair on routed wires
     - placement, clock tree; global route stopped unsaved after its setup repair (2 h 17 min)
     - -1.191 after the tree's repair; -5.775 on the first route's wires, -4.609 after 200
       setup repair passes
     - -2,431 after the tree's repair; -5,222 on the first route's wires
     - 768 buffers at the tree
     - 14 after the first route (1 h 51 min, all 30 extra iterations)
     - n/a
     - 19,687 (19%) after the tree
     - ``xbar_sched_route.rst`` (sched-route-11)
   * - sched-route-12
     - scheduler
     - the same netlist; working tree with sched-route-7's form of the global route
       (``route_slew_margin`` 10, fresh route)
     - placement, clock tree; global route in its repair on routed wires when this row was written
     - -1.191 after the tree's repair
     - -2,431 after the tree's repair
     - 768 buffers at the tree
     - 0 after the first route (42 min)
     - n/a
     - 19,687 (19%) after the tree
     - ``xbar_sched_route.rst`` (sched-route-12)
   * - tile-route-16
     - tile
     - placement of ``.ci/run``'s build on a clean clone of ``85e9fc8`` (tile flow as ``d73d5a8``)
     - clock tree to GDS, both ECO rounds, views at SS, TT and FF; sign-off not run again
     - +0.0103 extracted after the ECO, as tile-route-15
     - 0 extracted
     - +6.3 ps at FF extracted
     - 0
     - 0 after the partial route of the far-load round
     - as tile-route-15
     - ``xbar_tile_route.rst`` (tile-route-16)
