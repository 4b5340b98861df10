Floorplan of the plane
======================

The plane is an L-shaped block of 527.04 x 259.20 um. The northeast quarter of that bounding
box, from (263.52, 129.60) to the far corner, belongs to the die's management controller, so the
plane itself covers 102,457 um2. The four tiles form a 2x2 array in the west half, and the
scheduler stands on the south edge east of tile 2, below the notch. Everything else is top-level area:
strips along the north and south sides of the array, a corridor between tile 3 and the notch, a
band below the notch, a margin along the west edge and the unused part of the southeast quarter.

.. figure:: ../runs/xbar_plane_place.png

   Placed top: partitions in blue, the top's cells in black, port and repeater buffers in red,
   spare clusters in purple, decap in green and the M7 straps in beige.

All sizes below are in um. They are computed by the floorplan script from the partitions'
abstracts and the netlist, and the figures here are those of the current run. Until the
partitions are placed, their abstracts are the planned ones (see `Partitions`_), so every
figure on this page is an estimate.

Outline
-------

The outline is the sum of the array, the strips and the corridor. Across the west half (from
west to east) we have the west margin, tile 0, the row channel, tile 3 and the corridor. Up the
west half (from south to north) we have the south strip, tile 1, the column channel, tile 0 and
the north strip. Both sums carry the 1.08 core margin, and the notch's corner is half the width
and half the height, kept on the row and site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - West margin
     - 6.48
     - Port buffers of ports 0 to 15 (1,568 cells, 137 um2 along about 100 um of edge)
   * - Tile
     - 103.68 x 103.68
     - About 10,500 um2 of cells and RAMs at 46%
   * - Row and column channels
     - 8.64
     - Hold buffers on the crossings; at most 12 by the requirements
   * - North strip
     - 21.60
     - 706 nets at 33.3 tracks per um
   * - South strip
     - 19.44
     - 623 nets at 33.3 tracks per um
   * - Corridor
     - 39.96
     - 1,490 nets at 38.3 tracks per um
   * - Scheduler
     - 75.60 x 75.60
     - About 2,800 um2 of cells at 50%
   * - Gap from tile 2 to the scheduler
     - 11.88
     - Bus turn-in from the south strip, configuration engine
   * - Band
     - 51.84
     - 1,568 nets need 47.1

For example, the width is 2 x (6.48 + 2 x 103.68 + 8.64 + 39.96 + 1.08) = 527.04 and the
height is 2 x 1.08 + 21.60 + 19.44 + 2 x 103.68 + 8.64 = 259.20.

The L is expressed as a polygon die area. This OpenROAD takes six vertices in
``initialize_floorplan -die_area`` and ``-core_area``, cuts the rows to the polygon, fills the
notch with dummy cells in global placement, clips the grid to the core, and writes the six points
to the DEF's ``DIEAREA``. We checked on a small design that global routing makes no guide in the
notch. We therefore need no blockages there. Note that tools which read only the bounding box
(signoff's die area and inside checks, and an abstract of the whole plane) see the full
rectangle. No pin is placed on the two notch edges, because the script places every pin itself.

Routing capacity
----------------

The strips, corridor and band are sized by tracks. A strip or band runs east and west on M2, M4
and M6; the corridor runs north and south on M3, M5 and M7. M2 and M3 lose most of their tracks
to the repeaters and buffers that sit in these areas, and M7 a tenth to the supply straps.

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

This gives 33.3 usable tracks per um for a strip or the band and 38.3 for the corridor.

The net counts come from the netlist. The north strip carries every net that leaves the outer
(north) edge of tiles 0 and 3 for anything other than those two tiles or a tie cell: the
descriptors, row-buffer credits, grants and egress credits of both tiles (280 each), tile 0's
configuration flits (96), the register bus (42) and their clock, reset and scan. That is 706
nets, so the strip is 21.60 wide. The south strip carries the same for tiles 1 and 2 without the
configuration flits, 623 nets and 19.44. A 10 um strip would hold about 330 nets, which is not
enough for either.

The corridor carries tile 3's 784 port nets and all 706 north strip nets, which must come south
past the notch to reach the scheduler and the configuration engine. That is 1,490 nets and
39.96.

The band carries the ports of tiles 2 and 3 east, 1,568 nets, which need 47.1. It has what is
left of the southeast quarter's height above the scheduler, 129.60 - 2 x 1.08 - 75.60 = 51.84.
Tile 2's port pins reach down to 72.4, so the lowest 3 um of them face the scheduler across the
gap and rise to the band there.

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
     - (6.480, 132.864)
     - tile 3 across the row channel, tile 1 across the column channel
   * - ``u_tile1``
     - MX
     - (6.480, 20.520)
     - tile 2, tile 0
   * - ``u_tile2``
     - R180
     - (118.824, 20.520)
     - tile 1, tile 3, the scheduler across the gap
   * - ``u_tile3``
     - MY
     - (118.824, 132.864)
     - tile 0, tile 2, the corridor
   * - ``u_sched``
     - R0
     - (234.384, 1.152)
     - tile 2 across the gap, the band

Each partition goes on its place and then moves by a fraction of a track so that its pins land
on the top's tracks. The shift is searched over one common period of the pin layers of each
direction (0.192 for M4 with M6, 0.048 for M5). A tile mirrored about the x axis (tiles 1 and 2)
can never have its M4 and M6 pins on track together: a mirror line that suits the M4 grid
(offset 0.012, pitch 0.048) sits 0.024 away, in 0.008 steps, from one that suits the M6 grid
(offset 0.016, pitch 0.064). So 464 M6 pins of each of those tiles stand off the top's M6 tracks
by 8 to 24 nm, and their die pins on the west edge snap to the nearest track. The fix is on the
tile side: every pin on the tile's vertical edges on one horizontal layer, M6 being the one that
can pass over the RAMs.

Until the partition flows write their abstracts, the top uses planned ones made by
``flow/xbar_plane/estimate_abstracts.tcl``: the planned size, M1 to M6 blocked, M6 supply straps,
and the planned pin sides. The tile's pins follow the tile floorplan script. The scheduler's
pins follow from where it stands.

.. list-table::
   :header-rows: 1

   * - Partition edge (R0)
     - Pins
     - Layer
   * - Tile west
     - ports, port 7 at the south end, up to 61 um
     - M4 and M6, every other track
   * - Tile east
     - row bus, out and in bits alternating
     - M4 at 0.096
   * - Tile south
     - column channel, out and in bits alternating
     - M5 at 0.096
   * - Tile north
     - configuration, clock, reset, scan, then scheduler buses
     - M5
   * - Scheduler west
     - buses of tiles 1 and 2 from the south end
     - M4 and M6
   * - Scheduler north
     - buses of tiles 0 and 3 from the west end, then register bus, clock, reset, scan
     - M5 at 0.096

Once ``build/xbar_tile/xbar_tile.lef`` and ``build/xbar_sched/xbar_sched.lef`` exist, the top's
Makefile takes them (with their Liberty views) instead.

RAM arrangement in the tile
---------------------------

A tile holds eight 32x46 RAMs of 6.08 x 16.8 with their pins on M4 along one long side, and M1 to
M4 blocked. In one column they would need 8 x 16.8 = 134 of edge, more than the tile's 101.5 um
core. The tile therefore stacks them in two columns of four at the port edge, against the north
edge, 4 x 16.8 + 3 x 0.54 = 68.8 tall. The west column is mirrored so that both pin rows face
a shared 12 um access channel, which makes the stack 2 x 6.08 + 12 = 24.2 wide. The write and
read logic and the RAM hold buffers sit in that channel. About 2,300 hold buffers (BUFx2, 200
um2) fill 24% of its 830 um2. Port pins run below the stack on M4 and M6 and beside it on M6, since
M4 is blocked over the RAMs.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and place
   * - West
     - ports 0 to 15, port 0 at the north
     - each at the height of its tile pin, on that pin's layer
   * - South
     - ports 16 to 31, port 16 at the west
     - M5 every other track, 343.25 to 493.78
   * - North
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``clk``, ``rst_n``, ``scan_out``
     - M5 at 0.48, centred on the row channel
   * - Notch edges
     - none
     -

A west pin sits level with its tile pin, so ports 0 to 15 run straight in. Ports 16 to 31 leave
tiles 2 and 3 eastwards, turn south east of the scheduler and keep their order around the turn,
so the script sorts them by the height of their tile pins and gives the lowest the westmost die
pin. For example, port 16 (tile 2, local port 0, lowest) gets the first pins at 343.25 and port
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
     - 10.8
     - top-level area
   * - M6
     - 0.288
     - 10.8
     - top-level area
   * - M7
     - 0.544
     - 10.8
     - everywhere, the partitions included

The top's own cells are sparse, so M5 and M6 are a fifth as dense as the platform's grid and leave
the strips, corridor and band their tracks. M7 carries supply only over the partitions and is
the plane's supply pin layer, where the die's grid lands. The partitions' M6 supply pins are
joined to the M7 straps that cross them. Vias from M6 to M7 take ``-cut_pitch {0.34 0.08}``,
because pdngen's default array puts the cuts 34 nm apart against the deck's 45 nm.

Placement
---------

The top's own cells are its configuration engine, reset synchronizer and reset registers (946
cells and 119 um2 after synthesis), a buffer at every port that switches, and the repeaters that
``repair_design`` adds on nets over 200 um. The row and column channels get soft blockages, so
global placement keeps out of them and leaves them to the hold buffers of the crossings.

Spare clusters hold a NAND2, a NOR2, two inverters, an AOI22, an AO22 (with an inverter it serves
as the 2:1 mux that the library lacks), a scan flop on the clock and scan enable, and a tie-low
and a tie-high cell, every input tied low. They are placed after global placement at the sample
point nearest the centre of each 40 um square that holds top-level rows, and more are added
wherever a point on the rows is further than 25 um from every cluster. The 5 um in hand covers
legalization and the cluster's width. The script then measures the distance from every top cell
to the nearest cluster and stops if any exceeds 30.

The southeast quarter east of the scheduler carries only port nets above M2. Every third row
there gets a DECAPx10 every 6 um, 10 um clear of the scheduler, the south pins and the notch.

Results
-------

These figures come from the placement run on the synthesized top with the planned abstracts
(``build/xbar_plane/reports``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die area (L)
     - 102,457 um2 (bounding box 136,609)
   * - Partition area
     - 48,713 um2 (4 tiles of 10,750 and the scheduler's 5,715)
   * - Top-level rows
     - 50,398 um2
   * - Top cells, without taps and decap
     - 6,422 cells, 809 um2 (946 from synthesis, the rest port buffers, repeaters and spares)
   * - Utilization of the top-level rows
     - 2.1%, or 5.1% with decap
   * - Spare clusters
     - 87 (66 on the grid, 21 added for reach), 86 um2, 10.7% of the top's cell area
   * - Furthest top cell from a spare cluster
     - 23.7 um
   * - Decap
     - 4,725 DECAPx10, 1,516 um2

The configuration engine did not land in the gap beside tile 2. Global placement pulled it into
the north strip above tiles 0 and 3, next to tile 0's 96 configuration flit pins. A region that
held it in the gap stopped global placement (GPL-0304, a density of zero in the region), so the
region was dropped. Its register bus is registered at every receiver, so its place costs no
timing, but it does take rows in the north strip. Note also that legalization moved one cell by
49 um, and the port buffers of ports 16 to 31 sit on the straight line between their tile pins
and die pins, across the decap, since placement does not know that those nets will follow the
band.

What was not run
----------------

The partitions are not placed yet, so the abstracts, pin positions and sizes above are planned
ones, and placement was not timing-driven, having no Liberty views of the partitions. The top's
flops are not swapped to scan flops and its chain (chain 18) is not stitched, and the spare
flops' scan inputs are tied low until it is. No global or detailed route, clock tree, timing, IR
drop or DRC has been run on the top, so the strip, corridor and band widths rest on the track
count above and not on a routing result. ``signoff run --early`` on the placed database gives
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing, but without
Liberty views of the partitions it judges no path into or out of them.
