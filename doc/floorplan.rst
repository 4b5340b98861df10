Floorplan of the plane
======================

The plane is an L-shaped block of 628.56 x 309.96 um. The northeast quarter of that bounding
box, from (314.28, 154.98) to the far corner, belongs to the die's management controller, so the
plane itself covers 146,121 um2. The four tiles form a 2x2 array in the west half, and the
scheduler stands on the south edge east of tile 2, below the notch. Everything else is top-level
area: strips along the north and south sides of the array, a corridor between tile 3 and the
notch, a band below the notch, a margin along the west edge and the unused part of the
southeast quarter.

.. figure:: ../runs/xbar_plane_place.png

   Placed top: partitions in blue, the top's cells in black, port and repeater buffers in red,
   spare clusters in purple, decap in green and the M7 straps in beige.

All sizes below are in um. The floorplan script computes them from the partitions' abstracts
and the netlist, and the figures here are those of the current run. The tile's abstract comes
from its placed database and the scheduler's is still the planned one (see `Partition views`_),
so every figure on this page is an estimate.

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
     - Port buffers of ports 0 to 15 (1,568 cells along about 110 um of edge)
   * - Tile
     - 129.06 x 129.06
     - Placed tile, 126.90 core at 49%
   * - Row and column channels
     - 8.64
     - Straight crossings and their hold buffers; at most 12 by the requirements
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
     - 142.56 x 104.76
     - Planned, about 55,000 cells at 50%
   * - Gap from tile 2 to the scheduler
     - 11.88
     - Bus turn-in from the south strip
   * - Band
     - 48.06
     - 1,568 nets need 47.1

For example, the width is 2 x (6.48 + 2 x 129.06 + 8.64 + 39.96 + 1.08) = 628.56 and the
height is 2 x 1.08 + 21.60 + 19.44 + 2 x 129.06 + 8.64 = 309.96.

The channels carry only the row-bus and column-channel crossings, which run straight across
because out and in pins alternate one M6 or M5 track apart on facing edges. They need no
routing width of their own. The tile views show that a bare wire meets hold at FF (every
``rb_in`` and ``cc_in`` hold time is negative), so the width is kept for the hold buffers that
clock skew between the tiles may call for. One BUFx2 on each of the 784 wires of a row channel
takes 69 um2, 8% of the 8.64 x 100 um beside the pins.

The L is expressed as a polygon die area. This OpenROAD takes six vertices in
``initialize_floorplan -die_area`` and ``-core_area``, cuts the rows to the polygon, fills the
notch with dummy cells in global placement, clips the grid to the core, and writes the six points
to the DEF's ``DIEAREA``. Global routing makes no guide in the notch, so no blockages are needed
there. Note that tools which read only the bounding box (signoff's die area and inside checks,
and an abstract of the whole plane) see the full rectangle. No pin is placed on the two notch
edges, because the script places every pin itself.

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

The net counts come from the netlist and the abstracts. The north strip carries every net that
leaves the outer (north) edge of tiles 0 and 3 for anything other than those two tiles or a tie
cell: the descriptors, row-buffer credits, grants and egress credits of both tiles (280 each),
tile 0's configuration flits (96), the register bus (42) and their clock, reset and scan. That
is 706 nets, so the strip is 21.60 wide. The south strip carries the same for tiles 1 and 2
without the configuration flits, 623 nets and 19.44.

The corridor carries tile 3's 784 port nets and all 706 north strip nets, which must come south
past the notch to reach the scheduler and the configuration engine. That is 1,490 nets and
39.96.

The band carries the ports of tiles 2 and 3 east, 1,568 nets, which need 47.1. It has what is
left of the southeast quarter's height above the scheduler, 154.98 - 2 x 1.08 - 104.76 = 48.06.
The scheduler may therefore be at most 105.7 tall, whatever its width. Tile 2's port pins reach
down to about 98, so the lowest 8 um of them face the scheduler across the gap and rise to the
band there.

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
     - (6.480, 158.272)
     - tile 3 across the row channel, tile 1 across the column channel
   * - ``u_tile1``
     - MX
     - (6.480, 20.540)
     - tile 2, tile 0
   * - ``u_tile2``
     - R180
     - (144.180, 20.540)
     - tile 1, tile 3, the scheduler across the gap
   * - ``u_tile3``
     - MY
     - (144.180, 158.272)
     - tile 0, tile 2, the corridor
   * - ``u_sched``
     - R0
     - (285.120, 1.104)
     - tile 2 across the gap, the band

Each partition goes on its place and then moves by a fraction of a track so that its pins land
on the top's tracks. The shift is searched over one common period of the pin layers of each
direction. A tile mirrored about the x axis (tiles 1 and 2) can have its pins on track only if
each vertical edge keeps to one horizontal layer, because a mirror line that suits the M4 grid
(offset 0.012, pitch 0.048) never suits the M6 grid (offset 0.016, pitch 0.064). The tile now has
every pin of its vertical edges on M6, so all four tiles and the scheduler have every pin on the
top's tracks.

.. list-table::
   :header-rows: 1

   * - Tile edge (R0)
     - Pins
     - Layer
   * - West
     - ports, port 7 at the south end, 1.58 to 101.93
     - M6, every other track
   * - East
     - row bus, out and in bits alternating, centred
     - M6, every track
   * - South
     - column channel, out and in bits alternating
     - M5
   * - North
     - row-buffer credits above the RAM access channel, configuration, descriptors,
       clock, reset, scan, then grants
     - M5 at 0.096

Partition views
---------------

``flow/views.tcl`` writes the views of a placed partition into ``build/views/<level>``
(``make views-tile``, ``make views-sched``). The abstract has the partition's pins and supply
straps, and M1 to M6 blocked over the whole outline, since the partition will route there. The
Liberty model is written once per corner (SS, TT and FF), each in an OpenROAD session with only
that corner loaded, because with several corners the fast model gets the slow clock-to-output.
The partition's own SDC is read without its ``set_driving_cell``, because
``write_timing_model`` counts the clock port's driver into every arc (about 7 ps on the tile).
The wires are estimated from placement, so the views of a placed database are estimates. Their
clock pin carries the delay of an unbuffered clock net (149 ps at SS on the tile), since no
clock tree is built yet, and the top must not be balanced to it.

The scheduler is being cut to about 55,000 cells, and until that netlist is placed the top uses
a planned abstract and a budget model from ``flow/xbar_plane/estimate_abstracts.tcl``. At the
0.107 um2 per cell of its first synthesis, with 370 um2 of scan swap and 15% of repair growth,
it needs 7,200 um2 of cells, or 14,400 um2 of core at 50%. Square, that is 120 a side, which
is taller than the band allows. The estimate therefore draws the same core 140.40 wide and
102.60 tall, which gives the 142.56 x 104.76 outline above. Its pins follow the scheduler's
floorplan script: tiles 0 and 3, then the register bus, clock, reset and scan on the north edge
(M5), tiles 1 and 2 on the west edge from the south end (M4). The budget model gives each input
a setup time of 1.176 - 0.035 - its input delay and each output a clock-to-output of 1.176 -
0.035 - its output delay (for example 0.391 ns for a descriptor, 0.291 ns for a grant), with the
budgets of the port budget document. Its hold times are zero, so it says nothing about hold.

RAM arrangement in the tile
---------------------------

A tile holds eight 32x46 RAMs of 6.08 x 16.8 with their pins on M4 along one long side, and M1 to
M4 blocked. In one column they would need 8 x 16.8 = 134 of edge, more than the tile's 126.9 um
core. The tile therefore stacks them in two columns of four at the port edge, against the north
edge, 4 x 16.8 + 3 x 0.54 = 68.8 tall. The west column is mirrored so that both pin rows face
a shared 12 um access channel, which makes the stack 2 x 6.08 + 12 = 24.2 wide. The write and
read logic and the RAM hold buffers sit in that channel. Port pins run from 1.58 to 101.93 on
every other M6 track, below the stack and on past its foot at 59.13, since M6 also passes over
the RAMs. With a pin on every track they ended at 51.76, and the 784 port nets and their buffers
overflowed global routing within 10 um of the edge (see ``runs/xbar_tile_route.rst``).

The RAM pins are 24 nm squares on M4 at the RAM's edge. Each column is moved east by the least
amount that keeps every M5 track off its pins (0 for the mirrored column, 8 nm for the other),
so that the router reaches them on M4 from the channel. The grid leaves out its M2 to M5 via
stacks within 2 um of each RAM's pin edge.

The core grid's M5 straps are 5.4 um apart, so a RAM crossed only one VDD strap and drew its
0.5 mW through that strap's vias. That gave 13.3 mV (1.9%) at the RAMs on the routed tile of
tile-route-4, against the partition's 1.0%. Each RAM now has three M5 pairs of its own, 1.44 um
apart and at least 0.9 um inside its pin edge, joined to its M4 rails and to the M6 straps
above. An OpenROAD drop analysis (analyze_power_grid) of the next placement, with the same RAM
power and an assumed input activity, put the worst RAM at 4.5 mV, and sign-off of the routed tile
(tile-route-6) read 0.92% on VDD and 1.12% on VSS, worst at a cell beside the RAM access channel
rather than at a RAM. The RAM's clock buffers are placed 3 um out from
the pin edge, beyond the lane without via stacks, where a buffer of that size had read 8.5 mV
over the thin rails.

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
     - M5 every other track, 452.88 to 603.41
   * - North
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``clk``, ``rst_n``, ``scan_out``
     - M5 at 0.48, centred on the row channel
   * - Notch edges
     - none
     -

A west pin sits level with its tile pin, so ports 0 to 15 run straight in. Ports 16 to 31 leave
tiles 2 and 3 eastwards, turn south east of the scheduler and keep their order around the turn,
so the script sorts them by the height of their tile pins and gives the lowest the westmost die
pin. For example, port 16 (tile 2, local port 0, lowest) gets the first pins at 452.88 and port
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

The top's own cells are its configuration engine, reset synchronizer and reset registers (944
cells and 118 um2 after synthesis), a buffer at every port that switches, and the repeaters on
the long crossings. Global placement is timing-driven on the partitions' SS views. The row and
column channels get soft blockages, so global placement keeps out of them and leaves them to the
hold buffers of the crossings.

The crossings to the scheduler and the ports of tiles 2 and 3 run 400 to 600 um. At the
platform's wire resistance a 200 um segment costs about 110 ps of wire delay and a 100 um one
about 30, so ``repair_design`` puts a repeater at least every 100 um and ``repair_timing``
then works on the failing paths, once after global placement and once after legalization.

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

These figures come from the placement run on the synthesized top with the placed tile's views
and the scheduler's planned abstract and budget model (``build/xbar_plane/reports``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die area (L)
     - 146,121 um2 (bounding box 194,828)
   * - Partition area
     - 81,560 um2 (4 tiles of 16,656 and the scheduler's 14,935)
   * - Free area of the top-level rows
     - 56,488 um2
   * - Top cells, without taps and decap
     - 16,426 cells, 2,797 um2 (944 from synthesis, the rest port buffers, repeaters and spares)
   * - Utilization of the top-level rows
     - 5.0%, or 8.0% with decap
   * - Spare clusters
     - 95 (72 on the grid, 23 added for reach), 94 um2, 3.4% of the top's cell area
   * - Furthest top cell from a spare cluster
     - 25.1 um
   * - Decap
     - 5,312 DECAPx10, 1,704 um2
   * - Setup at SS
     - WNS -0.098 ns, TNS -0.218 ns, 7 failing endpoints

Every failing endpoint is an input of the scheduler's budget model: ``scan_in[16]`` and
``scan_in[17]`` from the north edge (-0.098 and -0.057 ns) and five register-bus bits from
``u_cfg`` (-0.020 to -0.005 ns). The model charges each of these inputs the whole 0.391 ns that
its budget leaves the scheduler, where the placed tile needs 0.19 ns for ``scan_in`` and 0.06 ns
for ``cfg_addr``, so the scheduler's placed view will tell whether they really fail. Every
crossing between the tiles and the scheduler and every die port meets its budget, the closest
being tile 3 to ``rx26_credit[1]`` (+0.003 ns) and the scheduler's row-buffer credit to tile 0
(+0.004 ns). The configuration engine again sits in the north strip beside tile 0's 96
configuration flit pins, and the port buffers of ports 16 to 31 lie on the straight line from
their tile pins to their die pins, across the decap.

A global route of this placement (M4 to M7 at 90% of their tracks, M3 at 50%, M2 at 30%, ten
rounds of rip-up) ended with a total overflow of 30,732, almost all of it in the band and in the
southeast quarter, and setup fell to WNS -0.461 ns and TNS -18.5 ns on detoured wires. The band
is too narrow as derived above: the 706 north strip buses also run along it from the corridor to
the scheduler's north edge, which makes up to 2,274 nets and about 68 um, and the band's overflow
is all horizontal and above the scheduler. Until the scheduler takes those buses on another
edge, the band cannot close at the scheduler's present height.

What was not run
----------------

The scheduler is not placed at its new size, so its size, pins and timing above are planned.
The tile's views come from a placed database, without a clock tree or routing. The top's flops
are not swapped to scan flops and its chain (chain 18) is not stitched, and the spare flops' scan
inputs are tied low until it is. No clock tree, hold analysis, detailed route, extraction, IR drop
or DRC has been run on the top, so the widths above rest on the track count and the one global
route. ``signoff run --early`` on the placed database gives SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing.
