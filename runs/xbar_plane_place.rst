Top-level placement on the placed tile
======================================

``make place-plane`` takes the top from its netlist through floorplan, power grid, global
placement and placement with spares and decap. Its stages were run here one by one with the
same commands, because make would first have rebuilt the tile, whose RTL is newer than its
netlist. This run is the first on a placed tile: the tile's abstract and its SS, TT and FF
Liberty models were written from ``build/xbar_tile/9_detail_place.odb`` by ``flow/views.tcl``,
and the scheduler still stands in as its planned abstract with a budget model, sized for the
roughly 55,000 cells of the netlist that is being cut to size. Placement was timing-driven on
the SS views, with 5% OCV, 35 ps of uncertainty and ideal clocks, and wires estimated from
placement. Every timing figure here rests on views of an unrouted tile and on the scheduler's
budgets, so all of them are estimates.

.. figure:: xbar_plane_place.png

   Placed top of plane-place-3 (last section): partitions in blue, the top's cells in black, port
   and repeater buffers in red, spare clusters in purple, decap in green and the M7 straps in
   beige.

Floorplan
---------

The real tile is 129.06 um square against the planned 103.68, so the outline grew to 628.56 x
309.96 um. A square scheduler of 120 um would leave the band below the notch 31.9 um tall,
where its 1,568 port nets need 47.1. The first floorplan, with the scheduler drawn 107.46 um
tall, stopped on the band too::

    band             45.36 um for 1568 nets (47.1 um needed, so the scheduler may be 105.7 um tall)
    Error: floorplan.tcl, 382 band 45.4 um below the notch, 47.1 um needed

The scheduler's planned core is therefore drawn 140.40 wide and 102.60 tall for the same
14,400 um2. The tile now keeps every pin of its vertical edges on M6, so all four tiles land
with every pin on the top's tracks::

    u_tile1  MX   at (6.480, 20.540), pins off the top's tracks: none
    u_tile2  R180 at (144.180, 20.540), pins off the top's tracks: none

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned abstracts
     - Placed tile
   * - Outline (um)
     - 527.04 x 259.20
     - 628.56 x 309.96
   * - Die area, L (um2)
     - 102,457
     - 146,121
   * - Tile (um)
     - 103.68
     - 129.06
   * - Scheduler (um)
     - 75.60 x 75.60
     - 142.56 x 104.76 (planned)
   * - Channels, strips, corridor (um)
     - 8.64, 21.60 and 19.44, 39.96
     - unchanged
   * - Band (um)
     - 51.84
     - 48.06
   * - Tile pins off the top's tracks
     - 464 M6 pins on tiles 1 and 2
     - none
   * - Top cells without taps and decap
     - 6,422, 809 um2
     - 16,426, 2,797 um2
   * - Spare clusters
     - 87, 10.7% of the top's cell area
     - 95, 3.4%, furthest cell 25.1 um away
   * - Setup at SS
     - not timed
     - WNS -0.098 ns, TNS -0.218 ns

Repeaters and setup
-------------------

The first placement ran ``repair_design -max_wire_length 200`` and no timing repair. It left
WNS -0.154 ns and TNS -1.53 ns, with repeater stages of 120 to 200 ps each::

    Startpoint: u_cfg/cfg_addr[2]$_DFFE_PP_
      1    6.5   28.9  194.9  379.6 v place17721/Y (BUFx6f_ASAP7_75t_L)
      1    4.1   25.8  192.7  621.9 v place17719/Y (BUFx6f_ASAP7_75t_L)
      ...
                             -116.5   slack (VIOLATED)

At the platform's wire resistance a 200 um segment costs about 110 ps of wire delay, and a 100
um one about 30. Repeaters now go in every 100 um, and ``repair_timing`` runs after global
placement and again after spares and decap, which had pushed repeaters aside by up to 64 um.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - Global placement, repeaters every 200 um
     - -0.154
     - -1.23
     -
   * - Global placement, repeaters every 100 um, timing repair
     - -0.098
     - -0.155
     - 2
   * - Spares, decap and legalization
     - -0.158
     - -3.87
     - 101
   * - Timing repair on the legal placement
     - -0.098
     - -0.218
     - 7

All seven failing endpoints are inputs of the scheduler's budget model. Two are scan inputs,
timed in mode func although ``scan_en`` holds them off there, and five are register-bus bits
from ``u_cfg``, which global placement put in the north strip next to tile 0's configuration
pins::

    Startpoint: scan_in[17] (input port clocked by clk)
    Endpoint: u_sched (rising edge-triggered flip-flop clocked by clk)
                      470.0  470.0 v input external delay
     1   50.6   27.3   43.9  563.3 v wire29534/Y (BUFx16f_ASAP7_75t_SL)
     1   19.1   43.1  256.2  819.5 v place21711/Y (BUFx12f_ASAP7_75t_SL)
                94.0   28.6  848.1 v u_sched/scan_in[1] (xbar_sched)
                     -391.0  750.0   library setup time
                              -98.1   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``scan_in[17]`` to ``u_sched/scan_in[1]``
     - -0.098
   * - ``scan_in[16]`` to ``u_sched/scan_in[0]``
     - -0.057
   * - ``u_cfg/cfg_wdata[16]`` to ``u_sched/cfg_wdata[16]``
     - -0.020
   * - ``u_cfg/cfg_wdata[19]``, ``[8]``, ``[22]``, ``[17]`` to ``u_sched``
     - -0.018 to -0.005
   * - ``u_tile3`` to ``rx26_credit[1]``
     - +0.003
   * - ``u_sched/rbc_valid0`` to ``u_tile0``
     - +0.004

The budget model charges every scheduler input its whole budget of 0.391 ns, where the tile's
own view shows 0.19 ns for ``scan_in`` and 0.06 ns for ``cfg_addr`` at SS, since both are
registered at the pin. With ``scan_in`` arriving at 0.47 ns from the north edge, the budgets
leave the top 0.28 ns for about 300 um to the scheduler. The scheduler's placed view will
decide whether these paths close. If not, the scheduler's input budget for the register bus
and scan can move from 0.75 to 0.95 ns, which its registers at the pins allow, or the scan pins
of chains 16 and 17 can move to the east end of the north edge. Every crossing from the tiles
to the scheduler and every die port meets its budget.

Sign-off, early
---------------

``signoff run signoff/xbar_plane.toml --early build/xbar_plane/5_place.odb --out
build/signoff/plane_early`` took the tile's views and the scheduler's budget model through
``[vars]``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 13 s
    PASS  exceptions   3 of 3 items passed, 77 s
    PASS  constrained  19 of 19 items passed, 78 s
    PASS  sdc          20 of 20 items passed, 81 s
    SIGNOFF PARTIAL xbar_plane (not signed off): 5 passed

A first run failed ``sdc`` because the budget model was one file for all three corners, which
signoff reads as a typical-only view that needs 10% derate. The model is now scaled at TT and
FF by the tile's own ratio of those corners to SS (0.70 and 0.50).

Global route
------------

Placement was legal and the early sign-off passed, so the top was routed globally on M2 to
M7 (``flow/xbar_plane/global_route.tcl``, ``make route-plane``). A first attempt with 30% of M4
to M7 held back was still in its fifth of fifty rounds of rip-up after 8 minutes and was
stopped. The partitions' edge pins stand on every M6 track, so M4 to M7 now keep 90%, and the
rip-up is bounded at ten rounds. That run took 23 minutes and ended with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              603575        252964           41.91%             5 /  1 / 15031
    M3             1505789        500250           33.22%             1 /  9 / 2978
    M4             1936806        732399           37.81%             6 /  1 / 9131
    M5             1889772        402762           21.31%             1 /  9 / 441
    M6             1465765        327280           22.33%             5 /  0 / 3086
    M7             1360336         47672            3.50%             0 /  3 / 65
    Total          8762043       2263327           25.83%            18 / 23 / 30732

Binned by area, the overflowing gcells of the congestion report lie in the band (10,651) and in
the southeast quarter east of the scheduler (7,934), with 1,985 along the scheduler's edges and
less than 400 in all the channels, strips and the corridor together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
   * - WNS (ns)
     - -0.098
     - -0.461
   * - TNS (ns)
     - -0.218
     - -18.5
   * - Total overflow
     -
     - 30,732

The band was sized for the 1,568 port nets of tiles 2 and 3, but the 706 buses of the north
strip also run along it from the corridor to the scheduler's north edge, which makes up to 2,274
nets and about 68 um of band. The band's overflow is all horizontal and all above the scheduler,
where both sets of nets meet. East of the scheduler the port nets turn south to their die pins
on the straight line that placement gave their buffers, so they cross the decap rows diagonally
on M2 and M4, and M7 carries almost nothing. The worst paths are now single wire segments of 0.5
to 0.8 ns between two repeaters, where the router detoured::

    Startpoint: u_sched (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
     1   70.0   18.4   47.5  376.9 v wire24153/Y (BUFx16f_ASAP7_75t_R)
     1    8.7   61.6  559.3  936.2 v wire24152/Y (BUFx16f_ASAP7_75t_R)
                             -425.9   slack (VIOLATED)

    Startpoint: rx17_flit[36] (input port clocked by clk)
    Endpoint: u_tile2 (rising edge-triggered flip-flop clocked by clk)
     1   77.3   20.9   47.6  641.8 v wire29322/Y (BUFx16f_ASAP7_75t_R)
     1   14.8   85.1  797.1 1438.9 v wire29321/Y (BUFx16f_ASAP7_75t_R)
                             -371.4   slack (VIOLATED)

The fixes are in the floorplan and remain open: the tiles 0 and 3 buses must enter the
scheduler without crossing the band (or the band must grow to about 68 um, which the
scheduler's height of 104.76 does not leave), the ports of tiles 2 and 3 need guided routes
(a region for their buffers along the band and down the east side, clear of the decap), and
long nets need to be steered to M6 and M7.

What was not run
----------------

The scheduler is not placed at its new size, so its abstract and timing are planned. The tile's
views come from a placed database without a clock tree, and its clock pin carries the delay of
an unbuffered net. No clock tree, hold analysis, detailed route, extraction, IR drop or DRC was
run on the top, and no placement was tried after the global route. The top's flops are not yet
scan flops and chain 18 is not stitched. Hold through the scheduler cannot be judged on its
budget model, which has zero hold times.
Placement on the partitions of the port-enable drain (plane-place-3)
--------------------------------------------------------------------

The stale flags of the port-enable drain grew the tile to a 140.94 um die and the scheduler to a
327.24 um die. The top was synthesized and placed again on commit ``62e87a2`` with the tile's
views of tile-route-13 (signed off) and the scheduler's views written from its global route of
sched-route-7, with wires estimated from placement, since its detailed route was not finished.
The floorplan script placed everything from the new abstracts without a change::

    outline          805.032 x 795.960 um, notch from (402.516, 397.980)
    tile             140.940 x 140.940 um, ports from 1.55 to 101.78 um
    scheduler        327.240 x 327.240 um
    channels         8.64 um, scheduler gap 11.88 um, west margin 10.80 um
    band             68.58 um for 2278 nets (1568 port nets of tiles 2 and 3, 710 of the north strip), 68.58 um left

Placement left WNS -0.449 ns and TNS -293 ns with ideal clocks at the top, against -0.098 ns in
plane-place-2. The worst paths are the same crossings as in plane-route-5, now longer: the scan
inputs into the scheduler (-0.449 ns, ``scan_in[20]``), tile 3's outputs at ports 24 to 31
(-0.356 ns, ``tx31_flit[24]``) and tile 0 to the scheduler (-0.347 ns). The scheduler's view
carries 515.6 ps of clock insertion at SS, so a path into it has 625 ps of the cycle. The top
has 41,104 cells after placement (6,755 um2 without taps and decap), and its spares are
7.6% of that area with the furthest cell 26.8 um from a cluster. The clock tree,
routing and sign-off of the top were not run on these views, and the scheduler's views must be
written again from its routed database first.
