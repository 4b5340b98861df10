Floorplan of the plane
======================

The plane is an L-shaped block of 779.76 x 775.44 um. The northeast quarter of that bounding
box, from (389.88, 387.72) to the far corner, belongs to the die's management controller, so the
plane itself covers 453,493 um2 of the 604,657 um2 box. The four tiles form a 2x2 array in the
west half, and the scheduler, 316.98 um square, stands on the south edge east of tile 2, below the
notch. Everything else is top-level area. There is a strip along the north side of the array and
one along its south side, a corridor between tile 3 and the notch, a band between the scheduler
and the notch, a gap between tile 2 and the scheduler, a margin along the west edge, and the part
of the southeast quarter east of the scheduler, which holds the pins of ports 16 to 31.

The scheduler's size drives the outline, and the scheduler is far over its planned size. It was
planned at about 22,000 cells and is held to a size bar of 66,000, but its netlist has 116,236
logic cells (the plan, "Sizes from the first synthesis"). Its wires also set its core at 14.7%
utilization, against the 50% that the specification starts from, because denser cores did not
route (run record "Scheduler placement", section "Larger cores"). At 100,476 um2 it is larger
than the four tiles together (71,161 um2), and much of the die is empty as a result.

.. figure:: ../runs/xbar_plane_place.png

   Placed top of plane-route-3: partitions in pale blue (the tiles in the west, the scheduler in
   the south), the top's cells in black, port and repeater buffers in red, spare clusters in
   purple, decap in green and the M7 straps in beige. The dark diagonal line in the southeast is
   the row of waypoints where the port nets of tiles 2 and 3 turn south to their pins.

All sizes below are in um. The floorplan script (``flow/xbar_plane/floorplan.tcl``) computes them
from the partitions' abstracts and the netlist, and the figures here are those of run
plane-route-3. The tile's abstract comes from its routed database (tile-route-7). The
scheduler's comes from its clock-tree database with wires estimated from placement
(sched-route-3), because the scheduler has no finished detailed route. Every figure on this page
rests on that view of the scheduler and is therefore an estimate, and the outline will move
with the scheduler's size. The tile has since grown with the stale flags of the port-enable
drain (plan, "Port disable") to a 138.78 core and a 140.94 die at the same 46% (tile-route-12),
and the scheduler to a 325.08 core at the same 14.7% (sched-route-7). Each um on the tile's side
adds 2 um to the array's width. The placement of plane-place-3 on those partitions gave an
outline of 805.03 x 795.96 with the same channels, strips, corridor and band; the figures below
are still those of plane-route-3.

Outline
-------

The notch's corner is half the width and half the height of the bounding box, both kept on the
row and site grid. The southeast quarter below the notch is therefore half the height, and it
must hold the scheduler on the south edge and the band above it. Up that quarter (from south to
north) we have the 1.08 core margin, the scheduler, the band and the margin again, so the height
is 2 x (1.08 + 316.98 + 68.58 + 1.08) = 2 x 387.72 = 775.44. The west half needs much less. Its
sum (two margins, the south strip, tile 1, the column channel, tile 0 and the north strip) is
2 x 1.08 + 19.44 + 2 x 133.38 + 8.64 + 21.60 = 318.60.

The south edge sets the width. From west to east it holds the west margin, tiles 1 and 2 with
the row channel between them, the gap, the scheduler and then the 1,568 pins of ports 16 to 31,
which take 150.53 at 0.096. The script keeps the pins 6 um clear of the scheduler and of the east
corner, with 2 um more to spare. The scheduler's west edge is at 10.80 + 2 x 133.38 + 8.64 +
11.88 = 298.08 and its east edge at 615.06, so the south edge needs 615.06 + 6 + 150.53 + 6 + 2 =
779.59. Half of that, rounded up to 0.108 (two sites), is 389.88, which makes the width 779.76.
The array and its corridor alone would need only 2 x (10.80 + 2 x 133.38 + 8.64 + 39.96 + 1.08)
= 654.48.

Both dimensions thus follow the scheduler. Each um taken off its side takes 1 um off the width
and 2 um off the height. The array and corridor would set the width again only below a side of
about 192, and the west half the height only below about 89.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - West margin
     - 10.80
     - Port buffers of ports 0 to 15. At 6.48 it overflowed with the register bus that then
       came down it to tile 1.
   * - Tile
     - 133.38 x 133.38
     - Routed tile (tile-route-7), 131.22 core at 46%
   * - Row and column channels
     - 8.64
     - Straight crossings and their hold buffers (at most 12 by the specification)
   * - North strip
     - 21.60
     - 710 nets at 33.3 tracks per um
   * - South strip
     - 19.44
     - 627 nets at 33.3 tracks per um
   * - Corridor
     - 39.96
     - 1,494 nets at 38.3 tracks per um
   * - Gap from tile 2 to the scheduler
     - 11.88
     - Buses of tiles 1 and 2 turning in from the south strip, and 249 of tile 2's port nets
   * - Scheduler
     - 316.98 x 316.98
     - 314.82 core at 14.7% (sched-route-3)
   * - Band
     - 68.58
     - 2,278 nets at 33.3 tracks per um

The array stands as high as puts tile 2's top port pin level with the band's top (387.72 - 1.08
= 386.64), so that tile 2's ports run straight east into the band. Tile 2 is turned by 180
degrees, so its port pin at 1.55 from its own origin becomes its highest, and the array starts
at 386.64 - (133.38 - 1.55) = 254.81, rounded down to the row grid at 254.61. A higher array
would lengthen the crossings from tiles 0 and 3 down the corridor. Tile 2's lowest port pin
then sits at 254.61 + 133.38 - 101.78 = 286.21, below the scheduler's top at 318.06. The port
nets between those heights, 784 x 31.85 / 100.23 = 249 of them, face the scheduler across the
gap and rise there to the band. The gap has 455 vertical tracks for them.

This leaves a lot of top level with nothing to do. The west half uses only 318.60 of the 775.44
height, so above the north strip 222.75 of height stays empty across the west half (about 86,000
um2), and below the south strip 234.09 stays empty under the array (about 67,000 um2). These two
areas are a third of the die and hold little but spare clusters and taps. The corridor also gets
102.60 between tile 3 and the notch where it needs 39.96, and the configuration engine sits in
a 40 x 30 fence at its top, above the north strip. East of the scheduler the southeast quarter is
164.70 wide and carries only the port nets of tiles 2 and 3, which turn south there to their
pins.

The row and column channels carry the row-bus and column-channel crossings. Out and in bits
alternate on the facing edges, so each wire crosses straight with a jog of one pin pitch. At FF
the tile's view switches these outputs at least 208 ps after its clock pin and asks at most 111
ps of hold on the inputs, so a bare wire meets hold while the two tiles' clocks stay within
about 95 ps of each other. The width is kept for the hold buffers that a larger skew would call
for. One BUFx2 on each of the 784 wires of a row channel takes 57 um2, 7% of the 8.64 x 100 beside
the pins. Global placement keeps out of both channels, and the row channel also carries, on its
vertical layers, the register-bus, reset and scan nets that come down from the north strip to
the outer edges of tiles 1 and 2.

The L is a six-point polygon in ``initialize_floorplan -die_area`` and ``-core_area``, with the
core 1.08 inside every edge, the notch's included, so that the rails on its outer rows stay
inside. The rows are cut to the polygon, and any cell that repair leaves in the notch is moved
to the nearer of its inner edges before legalization. The global route of plane-route-3 made no
guide in the notch. Note that tools which read only the bounding box see the full rectangle. No
pin is placed on the two notch edges, because the script places every pin itself.

Routing capacity
----------------

The strips, corridor, band and gap are sized by tracks. A strip or the band runs east and west
on M2, M4 and M6, and the corridor and the gap run north and south on M3, M5 and M7. M2 and M3
lose most of their tracks to the repeaters and buffers that sit in these areas, and M7 a tenth to
the supply straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Tracks per um
     - Share used
     - Usable per um
   * - M2
     - horizontal
     - 7 per 0.27 row
     - 25.9
     - 0.3
     - 7.8
   * - M3
     - vertical
     - 0.036
     - 27.8
     - 0.5
     - 13.9
   * - M4
     - horizontal
     - 0.048
     - 20.8
     - 0.7
     - 14.6
   * - M5
     - vertical
     - 0.048
     - 20.8
     - 0.7
     - 14.6
   * - M6
     - horizontal
     - 0.064
     - 15.6
     - 0.7
     - 10.9
   * - M7
     - vertical
     - 0.064
     - 15.6
     - 0.63
     - 9.8

This gives 33.3 usable tracks per um for a strip or the band and 38.3 for the corridor or the
gap. The net counts come from the netlist and the abstracts. A strip counts every net that
leaves the outer edge (north in R0) of its two tiles for anything other than those two tiles or
a tie cell. The strips and the corridor are rounded up to 1.08 (four rows), the band to one row.

.. list-table::
   :header-rows: 1

   * - Area
     - Nets
     - Needs
     - Size
   * - North strip (tiles 0 and 3)
     - 710: the scheduler buses of both tiles (descriptors, egress credits, row-buffer credits
       and grants, 280 each), tile 0's configuration flit and handshake nets that reach the
       engine (83), the register bus (43), clock, reset, scan enable and ten scan chains (23),
       and one tile-number bit
     - 21.3
     - 21.60
   * - South strip (tiles 1 and 2)
     - 627: the same without the configuration flits
     - 18.8
     - 19.44
   * - Corridor
     - 1,494: tile 3's 784 port nets and the north strip's 710
     - 39.0
     - 39.96
   * - Band
     - 2,278: the 1,568 port nets of tiles 2 and 3 and the north strip's 710
     - 68.4
     - 68.58
   * - Gap
     - 249 port nets of tile 2
     - 6.5
     - 11.88

The north strip's nets come south down the corridor past the notch, and those of the scheduler's
north edge (641) then spread along the band above their pins. The script counts the whole strip
in the corridor and the band. In the band the port nets each keep one height, rising with the x
of their die pin so that no two of them cross.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Faces
   * - ``u_tile0``
     - R0
     - (10.800, 396.672)
     - tile 3 across the row channel, tile 1 across the column channel
   * - ``u_tile1``
     - MX
     - (10.800, 254.620)
     - tile 2, tile 0
   * - ``u_tile2``
     - R180
     - (152.820, 254.620)
     - tile 1, tile 3, the scheduler across the gap
   * - ``u_tile3``
     - MY
     - (152.820, 396.672)
     - tile 0, tile 2, the corridor
   * - ``u_sched``
     - R0
     - (298.080, 1.104)
     - tile 2 across the gap, the band

Each partition goes on its place and then moves by a fraction of a track so that its pins land
on the top's tracks, which is why the rows above are at 254.620 and 396.672 rather than 254.61
and 396.63. The shift is searched over one common period of the pin layers of each direction. A
tile mirrored about the x axis (tiles 1 and 2) can have its pins on track only if each vertical
edge keeps to one horizontal layer, because a mirror line that suits the M4 grid (offset 0.012,
pitch 0.048) never suits the M6 grid (offset 0.016, pitch 0.064). The tile has every pin of its
vertical edges on M6, so all four tiles and the scheduler have every pin on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Edge (R0)
     - Pins
     - Layer
   * - Tile west
     - ports, port 7 at the south end, 1.55 to 101.78
     - M6, every other track
   * - Tile east
     - row bus, out and in bits alternating, centred
     - M6, every other track
   * - Tile south
     - column channel, out and in bits alternating, lane 7 at the west end
     - M5, every third track
   * - Tile north
     - row-buffer credits above the RAM access channel, configuration, descriptors, register
       bus, clock, reset, scan, then grants
     - M5 at 0.096
   * - Scheduler north
     - buses of tiles 0 and 3, register bus, clock, reset and scan (642 pins)
     - M5 at 0.48
   * - Scheduler west
     - buses of tiles 1 and 2 (560 pins)
     - M4 at 0.528

Partition views
---------------

``flow/views.tcl`` writes the views of a partition into ``build/views/<level>``
(``make views-tile``, ``make views-sched``). They come from the routed database with its
extracted wires, or, with ``VIEW_STAGE`` set, from an earlier stage with wires estimated from
placement. The
abstract has the partition's pins and supply straps, and M1 to M6 blocked over the whole
outline, since the partition will route there. The Liberty model is written once per corner (SS,
TT and FF), each in an OpenROAD session with only that corner loaded, because with several
corners the fast model gets the slow clock-to-output. The partition's own SDC is read without its
``set_driving_cell``, because ``write_timing_model`` counts the clock port's driver into every
arc (about 7 ps on the tile). Wherever the database holds a clock tree the clock is propagated,
so that the view carries the tree's insertion delay.

The planned abstract of ``flow/xbar_plane/estimate_abstracts.tcl`` stands in only when no
scheduler views exist. It still draws the 164.16 outline of an earlier placement, so the outline
above needs the scheduler's own views.

RAM arrangement in the tile
---------------------------

A tile holds eight 32x46 RAMs of 6.08 x 16.8 with their pins on M4 along one long side, and M1 to
M4 blocked. In one column they would need 8 x 16.8 = 134.4 of edge, more than the tile's 131.22
core. The tile therefore stacks them in two columns of four at the port edge, against the north
edge. Each RAM's bottom is rounded down to a multiple of 2.16, which lies on both the row grid
and the M4 tracks, so the stack runs from 62.64 to 131.28 with 0.48 between RAMs. The west column
is mirrored so that both pin rows face a shared 12 um access channel, which makes the stack 2 x
6.08 + 12 = 24.2 wide. The write and read logic and the RAM hold buffers sit in that channel.
Port pins run from 1.55 to 101.78 on every other M6 track, below the stack and on past its foot
at 62.64, since M6 also passes over the RAMs. With a pin on every track the 784 port nets and
their buffers overflowed global routing within 10 um of the edge (run record "Tile: clock tree
and routing", section "Global routing").

The RAM pins are 24 nm squares on M4 at the RAM's edge. Each column is moved east by the least
amount that keeps every M5 track off its pins (0 for the mirrored column, 8 nm for the other),
so that the router reaches them on M4 from the channel. The grid leaves out its M2 to M5 via
stacks within 2 um of each RAM's pin edge.

The core grid's M5 straps are 5.4 um apart, so a RAM crossed only one VDD strap and drew its
0.5 mW through that strap's vias, which gave 1.9% of drop at the RAMs against the partition's
1.0%. Each RAM now has three M5 pairs of its own, 1.44 um apart and about 1 um inside its pin
edge, joined to its M4 rails and to the M6 straps above. Sign-off of the routed tile
(tile-route-7) reads 0.92% on VDD and 1.13% on VSS, worst at a cell beside the RAM access channel
rather than at a RAM. The RAM's clock buffers are placed 3 um out from the pin edge, beyond the
lane without via stacks, where a buffer of that size had read 1.2% over the thin rails.

That cell sits at the east end of the channel's rails. With the stacks beside the east column's
pins left out, those rails were fed only from the strap pair 5.3 um to the west, and they end at
the east column's halo. The grid therefore copies that pair's stacks and pads, with a short M5
pair over the channel, 2.736 um further east (19 periods of 0.144 um, which keeps the M3, M4
and M5 track alignment). The copies stand 4 um from the east column's pins, twice the cleared
lane. OpenROAD's static analysis of the placed tile (0.2 input activity, 0.5 mW per RAM) reads
the worst channel cell at 3.71 mV on VSS with the copies, against 5.18 mV without.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and place
   * - West
     - ports 0 to 15, port 0 at the north
     - each at the height of its tile pin, on M6
   * - South
     - ports 16 to 31, port 16 at the west
     - M5 every other track, 622.18 to 772.70
   * - North
     - ``scan_in[22:0]``, ``scan_en``, ``scan_mode``, ``clk``, ``rst_n``, ``scan_out[22:0]``
     - M5 at 0.48, centred on the row channel
   * - Notch edges
     - none
     -

A west pin sits level with its tile pin, so ports 0 to 15 run straight in. Ports 16 to 31 leave
tiles 2 and 3 eastwards, turn south east of the scheduler and keep their order around the turn,
so the script sorts them by the height of their tile pins and gives the lowest the westmost die
pin. For example, port 16 (tile 2, local port 0, lowest) gets the first pins at 622.18 and port
31 (tile 3, local port 0, highest) the last. No two port nets cross.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (pair)
     - Where
   * - M1, M2
     - 0.018
     - rails on every row
     - top-level rows
   * - M5
     - 0.12
     - 10.8, offset 6.73
     - top-level area
   * - M6
     - 0.288
     - 10.8, offset 2.7
     - top-level area
   * - M7
     - 0.544
     - 10.8
     - everywhere, the partitions included

The top's own cells are sparse, so its M5 and M6 straps are half as dense as the platform's grid
(5.4) and leave the strips, corridor and band their tracks. M7 is the plane's supply pin layer,
where the die's grid lands. Over the partitions it carries supply only, since global placement
puts an M7 obstruction over each partition for signals. The partitions' M6 supply pins are
joined to the M7 straps that cross them. Vias from M6 to M7 take ``-cut_pitch {0.34 0.08}``,
because pdngen's default array puts the cuts 34 nm apart against the deck's 45 nm.

In the channels the M6 straps are cut back to short pieces that join the M5 pairs to the M7
straps, and such a piece lies at the height of any partition pin that it meets. The M5 offset
keeps every pair, and with it those pieces, 2.5 um or more from each partition edge that faces a
channel: the pairs stand at 7.94 um in the west margin, at 148.34 um in the middle of the column
channel, and at 288.74 um, 2.5 um east of tiles 2 and 3. With the platform-like offset of 2.7, one
pair ran 0.13 um from the east edges of tiles 0 and 1, and its M6 pieces shorted the row-bus pins
there (the 110 route violations of plane-route-4). Only the M5 straps that end above the
scheduler's north edge come nearer, 0.76 um, over the scheduler's M5 pins there; with the same gap
in plane-route-4, none of the router's violations lay on that edge.

Placement
---------

The top's own cells are its configuration engine, reset synchronizer and reset registers (944
cells and 118 um2 after synthesis), the port buffers, the repeaters on the long crossings and
the waypoints described below. Global placement is timing-driven on the partitions' SS views.
The row and column channels get soft blockages, so global placement keeps out of them and leaves
them to the hold buffers of the crossings.

Repair buffers a long net on the straight line between its pins, and where that line crosses a
partition or the notch, legalization drops the buffers into the nearest channel or margin. The
nets that would cross are therefore given fixed waypoints (INVx4 inverters, two or four to a
net) in the strips, corridor, band and gap that were sized for them. In plane-route-3 that took
7,036 inverters for the 1,568 port nets of tiles 2 and 3, the 641 nets of the scheduler's north
edge, the 560 of its west edge and the 108 pins of tiles 1 and 2 that are reached down the row
channel. The configuration engine's cells are moved after global placement into a 40 x 30 fence
above the north strip at the corridor, because left to itself the engine spreads along the north
edge.

The crossings to the scheduler and the ports of tiles 2 and 3 run 400 to 600 um. At the
platform's wire resistance a 200 um segment costs about 110 ps of wire delay and a 100 um one
about 30, so ``repair_design`` puts a repeater at least every 100 um and ``repair_timing`` then
works on the failing paths, once after global placement and once after legalization.

Spare clusters hold a NAND2, a NOR2, two inverters, an AOI22, an AO22 (with an inverter it serves
as the 2:1 mux that the library lacks), a scan flop on the clock and scan enable, and a tie-low
and a tie-high cell, every input tied low. They are placed after global placement at the sample
point nearest the centre of each 26 um square that holds top-level rows, and more are added
wherever a point on the rows is further than 24 um from every cluster, measured along x plus y.
The 6 um in hand covers legalization and the cluster's width. The script then measures the
distance from every top cell to the nearest cluster and stops if any exceeds 30. The top's flops
and the spare flops form scan chain 22.

The southeast quarter east of the scheduler carries only port nets above M2. Every third row
there gets a DECAPx10 every 6 um, 10 um clear of the scheduler, the south pins and the notch.

Results
-------

These figures come from the placement of plane-route-3 (``build/xbar_plane/reports``), with the
tile's views of tile-route-7 and the scheduler's clock-tree views with estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die area (L)
     - 453,493 um2 (bounding box 604,657)
   * - Partition area
     - 171,637 um2 (4 tiles of 17,790 and the scheduler's 100,476)
   * - Top-level area
     - 281,856 um2
   * - Top cells, without taps and decap
     - 39,577 cells, 6,222.5 um2 (944 from synthesis, the rest port buffers, repeaters,
       waypoints, tie cells and spares)
   * - Utilization of the top-level area
     - 2.2%, or 3.6% with decap
   * - Spare clusters
     - 473 (471 on the grid, 2 added for reach), 469 um2, 7.5% of the top's cell area
   * - Furthest top cell from a spare cluster
     - 28.0 um
   * - Decap
     - 11,804 DECAPx10, 3,786 um2
   * - Scan chain 22
     - 651 flops
   * - Setup at SS, ideal clock
     - WNS -0.424 ns, TNS -256 ns

The worst path at placement is ``scan_in[20]`` into the scheduler, a scan path that the flow's
SDC times at the functional clock. The worst functional paths are the ports of tile 3 (-0.328
ns to ``tx31_flit[31]``), whose nets run from the south edge east of the scheduler, along the
band and up the corridor. Clock tree and global route were run on this placement as well. Global
route overflowed by 385 on one clock net of the top's tree that spans tile 2, and the crossing
from tile 0 to the scheduler and the ports of tile 3 missed by 0.44 and 0.41 ns, misses that
grow with the die (run record "Top level on the placed scheduler, to routing", section "On the
315 um scheduler (plane-route-3)").

What was not run
----------------

The top on this floorplan has been routed once (plane-route-4), with clock waypoints that took
the overflow of plane-route-3 away. Its detailed route left 110 violations in the column channel
east of tiles 0 and 1, where the tiles' M6 row-bus pins stand at the height of the top's M6
straps: those straps must leave the pin rows at the partitions' edges free. Its sign-off was
stopped by the machine's memory, and its DRC, LVS and IR drop cannot run until the scheduler has
a routed layout. The scan shift simulation passes through all 23 chains, chain 22 included. The
scheduler's size, pins and timing come from its clock-tree database with estimated wires, and its
own detailed route has not finished, so its size, and with it the outline, may still change.
