Tile: clock tree and routing
============================

The tile went from its placed database through the clock tree (``flow/cts.tcl``), global
routing with repair (``flow/global_route.tcl``), detailed routing (``flow/detail_route.tcl``),
fill (``flow/finish.tcl``), extraction (``flow/final_report.tcl``) and the GDS (``make
final-tile``). Timing in this record is setup at SS and hold at FF with 5% OCV, the RAM's
10%, 35 ps setup and 8 ps hold uncertainty, and propagated clocks. Wires are estimated from
placement after the tree, from the global routes after global routing, and extracted after
detailed routing.

Two passes were made. Pass 1 (tile-route-1) used the placement of tile-place-2, with four scan
chains and a port pin on every M6 track. Pass 2 (tile-route-2) was placed again with five
chains and the port pins on every other track, for the reasons below.

Clock tree
----------

The first tree hung each RAM's ``wclk`` and ``rclk`` on the register leaf nearest to it. A RAM
clock pin is 25 fF, so those leaves slowed down and the RAMs were clocked 45 to 85 ps after the
flops around them (341 to 384 ps against 299 to 314 ps at SS). Every RAM write pin then missed
hold at FF by up to 73 ps::

    g_port[0].u_ingress/u_ram/u_mem/wdata_in[1] (fakeregfile_32x46)  275.62  202.20  -73.42 (VIOLATED)

Hold repair with a 15 ps margin then ran into the buffer limit after 8,057 buffers (RSZ-0060),
and the stage stopped. A BUFx8 of its own for each RAM, fed from the leaf's parent, still gave
341 to 345 ps, because it drove both 25 fF pins with an 87 ps slew. The stage now gives every
RAM clock pin a BUFx12f of its own, fed from two levels above the nearest leaf. The RAMs then
arrive at 287 to 294 ps, about 15 ps ahead of the flops, and the hold margin is 8 ps.

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS (ps)
     - RAM on a leaf
     - RAM on its own buffer
   * - Flops outside the row buffer, 10th to 90th percentile
     - 301.8 to 314.3
     - 301.5 to 322.3
   * - Row-buffer flops behind the clock gates
     - 293.4 to 305.2
     - 292.2 to 305.3
   * - RAM clock pins
     - 341.6 to 384.3
     - 287.3 to 294.1
   * - Hold violators at FF before repair
     - 1,947, worst -73.4
     - 2,127, worst -59.5, before the RAM buffers moved up a level

The first global route also showed that ``scan_en`` had never been buffered: case analysis holds
it in the func constraints, so repair after placement skipped its net (5,375 pins on the
scheduler). The clock tree stage now lifts the case analysis for one ``repair_design``, which put
151 buffers on it in the tile.

Global routing
--------------

With the stock layer adjustment of 0.25 on M2 to M6, pass 1 ended fifty rounds of rip-up with
4,676 overflows and stopped (GRT-0116)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              385329        208711           54.16%            19 /  0 / 953
    M3              544504        332582           61.08%             0 / 17 / 843
    M4              418703        192403           45.95%            28 /  0 / 1716
    M5              411523        131161           31.87%             1 / 12 / 606
    M6              269426         78268           29.05%            11 /  0 / 558
    Total          2029485        943125           46.47%            59 / 29 / 4676

Binned by 10 um, 4,382 of the 4,675 overflows in the congestion report lie within 10 um of the
west edge, below 50 um: the 784 port pins stood on every M6 track from 1.58 to 51.76 um, and each
port net and its buffer turned east there. Pass 1 was routed again with 0.20 on M2 and 0.10 on M3
to M6, which left 2 overflows on M6. Pass 2 spreads the port pins over every other track up to
101.93 um, past the foot of the RAM stack, and routed with no overflow at the same adjustments.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass 1 WNS (ns)
     - Pass 1 TNS (ns)
     - Pass 2 WNS (ns)
     - Pass 2 TNS (ns)
   * - Placement, clocks ideal
     - -0.051
     - -2.22
     - -0.049
     - -4.91
   * - Clock tree and repair
     - -0.079
     - -9.19
     - -0.078
     - -11.89
   * - Global route and repair
     - -0.130
     - -22.59
     - -0.100
     - -17.05

Every failing path of pass 2 at global route starts at a row-buffer credit input (``rbc_valid``,
``rbc_slot``, budget 650 ps after the mean clock arrival) and ends at a launch descriptor register
of the ingress (``desc_output``, ``desc_head``, ``desc_valid``), through the slot select, the launch
arbiter and the read of the launched entry's head, tail and output out of 32 entries::

    Startpoint: rbc_slot[15] (input port clocked by clk)
    Endpoint: g_port[3].u_ingress/desc_output[0]$_DFF_P_
                      322.8  322.8   clock network delay (propagated)
                      650.0  972.8 v input external delay
     5   18.6   12.1   20.2  999.1 v input6833/Y (BUFx12f_ASAP7_75t_SL)
     1    0.8   22.9   94.7 1093.7 v g_port[3].u_ingress/_3249_/Y (OA211x2_ASAP7_75t_SL)
     ...
                      288.8 1464.8   clock network delay (propagated)
                             -99.6   slack (VIOLATED)

Timing repair cannot shorten this path much: it has 16 stages, and the credit must be used in
the cycle it arrives because the slot loop sets the plane's throughput. The fix is in the RTL:
everything that does not depend on the credit must be ready before it, so that the credit only
selects among prepared descriptors. The capture registers also sit 34 ps ahead of the mean
clock arrival that the budget counts from.

Detailed routing
----------------

The first detailed route of pass 2 stopped in its first iteration with DRT-0255 on one pin of
each of the four RAMs of the second column, in the work boxes between x = 15.96 and 19.95 um::

    Failed to find a path between pin g_port\[7\].u_ingress/u_ram/u_mem/rdata_out[3] and source aps:
    ( 648 701 5 ) (Idx) / ( 19950 59536 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net g_port\[7\].u_ingress/read_flit\[3\] in
    worker of routeBox ( 15960 55860 ) ( 19950 59850 ).

That column is unmirrored, with its pins on its west edge at x = 19.16 um, where an M5 track
(19.164 um) crosses every pin. The first column is mirrored and its pins at 7.136 to 7.160 um lie
between two M5 tracks; none of them failed. A strap pair of the core grid also stands 1.3 um from
the failing pins, with an M2 to M5 via stack on every rail. We first removed the stacks within 2 um
of each RAM's pin edge (777 vias) and routed again: the same nine nets failed. We then moved the
four RAMs of that column 24 nm east, so that no M5 track crosses their pins, and the route went
through its first iteration without the error. Both edits were made on the global-route database
by short scripts, outside the committed flow. The floorplan now offsets each RAM column from the M5
tracks by the same rule (8 nm for the second column), and the grid stage clears the lanes, with
the via stacks' M3 and M4 pads, which had been left unconnected (PSM-0069 in the floorplan check).
That committed flow has not yet been run to detailed routing.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 54,046
   * - 1, at 60% of its work
     - 41,954
   * - 1, at 90% of its work
     - 35,473

Most of the first iteration's violations were end-of-line keep-outs and shorts on M2 and M3
(15,198 and 5,364 on M2). The run used 8 threads and 18 GB and took 33 minutes for its first
iteration. It was converging slowly, and it was stopped in its second iteration once pass 3
(below) met timing at global route, because pass 3 replaces it.

Pass 3: the late credit selected last
-------------------------------------

The ingress was then reworked so that the row-buffer credit only selects among launch results
prepared from the ingress's own state (commit ``3150a8a``). The tile was placed again from a clean
clone of ``153c5a5`` with the committed flow, RAM offsets and lanes included (tile-place-3). The
floorplan check passed and refused its bad case. With clocks ideal, placement now meets the
clock::

    tns max 0.00
    wns max 0.00
    worst slack max 0.41
    Startpoint: rbc_slot[1] (input port clocked by clk)
    Endpoint: g_port[0].u_ingress/u_ram/u_mem

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 2 (tile-route-2)
     - Pass 3 (tile-place-3)
   * - Cells at synthesis
     - 45,918
     - 50,302
   * - Core (um)
     - 126.90
     - 130.14
   * - Placed WNS / TNS (ns), clocks ideal
     - -0.049 / -4.91
     - 0.000 / 0.00
   * - Cell area (um2), utilization
     - 7,816, 49%
     - 8,138, 48%
   * - SLVT share
     - 27.9%
     - 22.6%

The clock tree and global routing of pass 3 then ran with the same stages (tile-place-3 in the
run table):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold at FF
     - Utilization
   * - Placement, clocks ideal
     - 0.000 (+0.41 ps)
     - 0.00
     - not timed
     - 48%
   * - Clock tree and repair
     - -0.0004
     - -0.001
     - met, 4,329 buffers
     - 52%
   * - Global route and repair
     - 0.000 (+0.35 ps)
     - 0.00
     - met, 265 more buffers
     - 52%

Global routing had no overflow. ``make targets-tile`` on the database after the tree measured an
SLVT share of 21.4%, spares at 2.21% of the cell area in 36 clusters with the furthest cell 21.8 um
from one (by x plus y), and clock arrivals at the registers from 269.2 to 304.9 ps at SS (mean
283.6 ps) and from 153.8 to 182.6 ps at FF. The five chains hold 1,608 or 1,609 flops each.

Detailed routing of pass 3 was started from this database, with fill, extraction, the GDS, the
hand-off views and a full ``signoff run`` chained after it. It had not finished when this record
was written, so the tile has no GDS and no full sign-off run yet.

Passes 4 and 5: RAM pins off the M4 grid
----------------------------------------

Pass 3's chain was started again from a clean build on commit ``12ae5c2`` (pass 4, tile-route-3
in the run table). Placement, the clock tree and global routing gave the same figures as pass 3
to a fraction of a picosecond. Detailed routing then ended its first iteration with 47,867
violations and its second with 24,505::

    [INFO DRT-0199]   Number of violations = 47867.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Rect Only            0      0      0      0      0    674      0      0      0      0
    eolKeepOut           0  13554      0   3337      0   2763      0   2683      0     36

The rect-only count on M4 (1,180 after the second iteration) is about the number of RAM pins
(8 RAMs with 153 pins each). The RAM pins are 24 nm squares on M4, 96 nm apart, and each RAM
bottom stood on the 0.27 um row grid alone, which left every pin centre 18 nm off the M4
track grid (offset 0.012, pitch 0.048). Each wire into a pin therefore overlapped the pin in
part, which the rect-only and end-of-line rules forbid, and the router could not mend it by
any choice of its own. Pass 4 was stopped in its third iteration.

Commit ``c3621c7`` puts each RAM bottom on a multiple of 2.16 um, which lies on both grids. Pass 5
(tile-route-4) ran on it with the same RTL and settings:

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass 4 (``12ae5c2``)
     - Pass 5 (``c3621c7``)
   * - WNS after placement / tree / global route (ns)
     - 0.000 / -0.0004 / 0.000
     - 0.000 / 0.000 / -0.011 (TNS -0.160)
   * - Hold at FF after global route
     - met
     - met, 1,282 hold buffers from the tree stage
   * - Utilization after global route
     - 52%
     - 52%
   * - Violations after detailed-route iteration 1
     - 47,867
     - 40,972
   * - Violations after iteration 2
     - 24,505
     - 15,754
   * - Rect-only on M4 after iteration 2
     - 1,180
     - 0
   * - End-of-line keep-out on M5 after iteration 2
     - 2,736
     - 303
   * - Detailed routing
     - stopped in iteration 3
     - clean after 22 iterations (2 h 20 min at 8 threads)

Most of what is left lies on M2 and M3 (end-of-line keep-out 4,803 and 1,531, shorts 1,166
and 959, after the second iteration). A count of signal pins in 5 um bins of the routed
database puts the densest bins in the RAM access channel, at 74 to 90% of the bin's area in
cells and about 600 pins each, against a mean of 303 pins. Of the 3,911 cells between the RAM
columns, 2,510 belong to the ingress ports, 690 are hold buffers and 89 are clock buffers. A
trial with the channel widened from 12 to 18 um (working tree only, not committed) left the
bins next to the RAM pins at 85 to 90%, so it was not routed. The placer packs the ingress
logic against the RAM pins whatever the room, so the next change to try is a density limit
in the channel (a partial placement blockage) rather than a wider one.

Pass 5 went on to a clean route. Its violations by iteration were 40,972, 15,754, 14,505, 2,636,
866 and then fewer than 400, reaching 0 in the 22nd; antenna checks found nothing, and fill,
extraction and the GDS followed (``make final-tile``, 533,736 um of wire and 769,511 vias).
The extracted report of ``flow/final_report.tcl`` gives::

    tns max -27.77
    wns max -10.90

and a worst hold slack of +1.9 ps at FF, on a column-channel input into the merge register.
The views were written from it one corner a session, and ``signoff run`` was started on the
routed tile from a clone at ``c934b3f`` (the commit whose RTL and scripts built it). Its
results are in ``runs/xbar_tile_signoff.rst``.

Pass 6: RTL of the review fixes, RAM supply pairs
-------------------------------------------------

Pass 6 (tile-route-5) is the first on the RTL of ``7e4f85f`` (the fixes of R13 to R18), with the
flow of ``0fa09d2``: three M5 supply pairs over each RAM, the RAM clock buffers 3 um out from the
pin edge, and repair at global route aimed 10% under the slew limit. Global route was run on a
working tree where the setup margin was still written as 0.010, which the repair read as
0.01 ps, so this pass repaired setup to zero slack. The margin is 10 ps from ``0fa09d2`` on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass 5 (``c3621c7``)
     - Pass 6 (``0fa09d2``)
   * - Cells at synthesis
     - 50,295
     - 51,278
   * - WNS after placement / tree / global route (ps)
     - 0.0 / 0.0 / -11
     - +0.9 / -0.8 / -4.7 (TNS -7.8)
   * - Hold buffers, tree and global route
     - 4,624
     - 4,590
   * - Utilization after global route
     - 52%
     - 52%
   * - Global-route overflow
     - 0
     - 0
   * - SLVT share after global route
     - 22.6%
     - 21.7%
   * - Violations after detailed-route passes 1, 2, 3
     - 40,972, 15,754, 14,505
     - 43,081, 18,559, 17,781
   * - Violations after passes 11, 12, 13
     - 102, 48, 28
     - 306, 258, 250

Detailed routing did not converge as pass 5 did. It fell to 250 violations by its thirteenth
pass and was still there well into the fourteenth, with passes taking 10 to 18 minutes. The router writes its
database and its report only at the end, so where the 250 lie is not known. A check of the
fixed shapes alone (``drt::check_drc`` on the global-route database, no signal wires) found no
violation, so the new RAM supply pairs are not themselves at fault. The run was then lost in its
fourteenth pass: two such checks, started side by side to compare the old and new grids,
took 23 GB each, and the kernel killed the router for memory. Detailed routing was started again
from the same global route, with a report every fourth iteration (``-drc_report_iter_step 4``).
It repeated the first attempt's counts exactly (43,081, 18,559, 17,781 and on to 587 after the
ninth pass and 306 after the eleventh) and was stopped in its twelfth pass. Pass 6 has no routed
database.

Pass 7: the subswitch's wires lifted at global route
----------------------------------------------------

The report of the ninth pass placed every one of its 587 faults over the subswitch
(``u_subswitch``, 11,918 cells between x 48 and 109 um and y 4 and 56 um), 258 of them in one
10 um square, and 1,062 of the 1,174 nets named in them belong to it::

    violation type: Lef58SpacingEndOfLine
        srcs: net:u_subswitch/_08771_ net:u_subswitch/net4856
        bbox = (71.8070, 40.8780) - (71.8150, 40.8960) on Layer M2

    258 Lef58EolKeepOut, 144 Short, 78 Metal Spacing, 64 Lef58SpacingEndOfLine,
    35 Lef58CutSpacingTable, 8 Cut Short; 265 on M2, 180 on M3, 88 on M4

The cells there are not packed: the subswitch's 10 um squares hold 44 to 49% cell area against
52% for the tile and up to 84% along the RAM columns, and their pin counts are those of the rest
of the tile. The crossbar's wires are the load. Global route had put them in M2 and M3 at 48%
of those layers' capacity over the whole tile, with no overflow anywhere, and left M4 and M5 at
33% and 23%, so the detailed router met a local M2 and M3 demand that global route had not
seen as a shortage.

Global route now withholds 55% of M2 and 45% of M3 over the middle 90% of the subswitch's cells
(``route_crowded_modules`` in the tile's settings, commit ``1dcb9d9``), on top of the tile's 20%
and 10%. Everything else is as in pass 6.

Pass 7 (tile-route-6) ran from pass 6's clock tree (``10_cts.odb``, commit ``0fa09d2``) with
the flow of ``1dcb9d9``, on ten threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass 6 (``0fa09d2``)
     - Pass 7 (``1dcb9d9``)
   * - M2 and M3 demand at global route
     - 210,330 and 326,457
     - 177,308 and 318,915
   * - M4 and M5 demand at global route
     - 164,782 and 115,531
     - 215,523 and 156,300
   * - Global-route overflow
     - 0
     - 1 (one gcell on M6, beside port 0's RAM)
   * - Worst setup slack after global route (ps)
     - -4.7
     - +10.0
   * - Hold buffers added at global route
     - not counted
     - 139 (4,638 in the routed tile)
   * - Violations after detailed-route passes 1 to 5
     - 43,081, 18,559, 17,781, 4,532, 2,526
     - 30,295, 6,634, 5,719, 234, 7
   * - Passes to a clean route
     - not reached (250 after 13)
     - 8, in 71 minutes
   * - Setup at SS, extracted, before the ECO (ps)
     - not reached
     - WNS -22.5, TNS -129
   * - Hold at FF, extracted, before the ECO (ps)
     - not reached
     - -0.1

The worst setup paths after extraction leave the tile on the row bus: a flop in port 6's
ingress, an inverter and a BUFx3 that drives 40 fF of wire across the tile to the output
buffer at the east edge (162 ps), against the 800 ps output budget of ``rb_out_flit``.

The ECO stage (``flow/eco.tcl``) repaired 99 slew nets with 65 buffers, 25 setup endpoints
by resizing 30 cells (its own estimate +5.1 ps), and 422 hold endpoints at FF with 306 buffers.
Its detailed route, over the nets whose pins had changed, went from 4,727 to 676 violations in
two passes and then stopped::

    [ERROR DRT-1231] Pin u_row_buffer/g_input\[12\].g_slot\[1\].entry\[37\]$_DFF_P_/SI does not have access point

The flop was not touched by the ECO; a new hold buffer beside it took its access point. The
ECO now takes up every signal net's wires after the incremental global route and routes them
again on their guides, leaving the clock tree as it was.

The second ECO run made the same repairs (371 cells added, 796 nets with new pins) and routed
clean in nine passes (30,672, 4,109, 2,885, 189, 19, 18, 9, 9, 0), about an hour on ten threads.
Extracted again, the tile is close but not met at SS:

.. list-table::
   :header-rows: 1

   * - Extracted timing (ps)
     - Before the ECO (``13_final``)
     - After the ECO (``14_eco``)
   * - Setup WNS at SS
     - -22.5
     - -5.3
   * - Setup TNS at SS
     - -129
     - -8.6
   * - Hold at FF
     - -0.1
     - +4.7
   * - Utilization
     - 52%
     - 52% (9,040 um2)

The two remaining endpoints are row-bus outputs of port 7's ingress (``rb_out_flit[325]`` at
-5.3 ps and ``rb_out_flit[358]`` at -3.3 ps). The ECO's own estimate had put them at +5.1 ps, so
its setup margin of 5 ps was about 10 ps short on these long wires. The row-bus launch registers
sit with their ingress at the west side and drive across the tile to the east edge, so the
lasting fix is to place them nearer that edge; a second ECO round with a larger margin would
also serve. The scan shift simulation passes on the five chains of the ECO database (1,635 and
1,636 flops each).

``runs/xbar_tile_route.png`` shows the ECO database, drawn by ``flow/image.tcl``. The full
sign-off run of this database is recorded in ``runs/xbar_tile_signoff.rst``, section
Sign-off of tile-route-6: setup and hold met, drc, lvs and routing passed, static IR drop
0.92% on VDD and 1.12% on VSS, and 110 pins over the slew limit (297 before the ECO, on
nets into the subswitch, some of which the incremental global routes after the repairs sent
round it).


Pass 8: a fresh global route after the repairs
----------------------------------------------

The worst slew net of tile-route-6 had been sent round the subswitch by the incremental global
routes that follow the repairs. The global-route stage now routes the whole tile again once the
repairs are in, and repairs slew once more on those wires (``route_fresh_after_repair``, commit
``e81728c``), and the ECO aims at 15 ps of setup margin instead of 5. Pass 8 (tile-route-7) ran
from pass 7's clock tree (``10_cts.odb`` of ``0fa09d2``) on eight threads, beside the
scheduler's and the top's runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass 7 (tile-route-6)
     - Pass 8 (tile-route-7)
   * - Global route before and after the repairs
     - incremental only
     - fresh route: no overflow, 701,959 um against 700,912 um, 40 slew nets repaired on it
   * - Worst setup slack at the end of global route (ps)
     - +10.0
     - -31.2 (``rb_out_flit[326]``; setup is not repaired after the fresh route)
   * - Violations after detailed-route passes
     - 30,295, 6,634, 5,719, 234, 7, 1, 1, 0
     - 29,641, 6,531, 5,778, 293, 5, 1, 1, 0 (70 minutes)
   * - Extracted before the ECO: setup WNS / TNS at SS (ps)
     - -22.5 / -129
     - -25.8 / -189
   * - Extracted before the ECO: hold at FF (ps)
     - -0.1
     - -13.3
   * - Extracted before the ECO: pins over the slew limit, worst
     - 297, 0.701 ns
     - 73, 0.359 ns (``u_subswitch/_22485_/A2``)
   * - ECO repairs
     - 65 slew buffers, 30 cells resized, 306 hold buffers
     - 40 slew buffers on 58 nets, 65 cells resized for 64 setup endpoints, 463 hold buffers
       for 568 endpoints; 503 cells added, 1,129 nets with new pins
   * - ECO detailed-route passes
     - 30,672, 4,109, 2,885, 189, 19, 18, 9, 9, 0
     - 30,627, 4,180, 2,889, 154, 6, 3, 3, 0 (about 80 minutes)
   * - Extracted after the ECO: setup WNS at SS, hold at FF (ps)
     - -5.3, met
     - +11.4, +6.0
   * - Utilization after the ECO
     - 52%
     - 53%

The fresh route took the slew misses before the ECO from 297 to 73 pins and the worst from
0.701 to 0.359 ns, and all 73 are still on subswitch inputs. Its cost is setup: the fresh route
was not followed by a setup repair, and the tile reached detailed routing 31 ps short, which the
ECO then recovered on the extracted wires.

Pass 9: a second slew repair after the ECO's route (tile-route-8)
-----------------------------------------------------------------

The 52 slew misses of tile-route-7's sign-off are not a difference of extraction. The flow's own
timing of the ECO database, on its own SPEF, reads the same 0.524 ns at ``place3802/A`` as
sign-off, and both SPEFs give the same net: ``u_subswitch/net12870``, 11 loads within a box of
about 28 by 29 um, driven by a BUFx3, with 49.8 fF of wire and 11 kohm of resistance summed over
its segments. The ECO repaired slew on the wires of the detailed route before it (worst
0.359 ns there, at another pin), and then routed every signal net again, which brought this net
back much longer.

The ECO therefore got a second round after its own route (commit ``68bab79``): extract, repair
slew with the same 10% margin and hold, legalize only the changed cells, and route again the nets
of the changed cells and of every cell within 2 um of one. From tile-route-7's finished
database (13_final, same thread count) the first round repeated tile-route-7 exactly, then:

.. code-block:: text

   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 23 nets.
   [INFO RSZ-0032] Inserted 69 hold buffers.
   eco: 73 cells changed, 7137 nets to route again

The second route took 51 minutes (14,052, 1,531, 965, 49, 3, 3, 0 violations) at up to 26 GB.
Sign-off of the result (``signoff run -j 8 signoff/xbar_tile.toml``):

.. list-table::
   :header-rows: 1

   * - Item
     - tile-route-7
     - tile-route-8
   * - Pins over the slew limit at SS, worst
     - 52, 0.524 ns
     - 64, 0.525 ns (``place3802/A``)
   * - Setup at SS
     - +8.3 ps
     - -6.2 ps, 22 endpoints (``rbc_slot[3]`` into port 0's ingress)
   * - Hold at FF
     - +7.1 ps
     - +6.2 ps
   * - VSS drop
     - 1.126%
     - 1.125%

The second round made things worse. ``repair_design`` reported all 23 nets repaired with four
buffers and no resizing: once it changes a net, it judges the new nets on wires estimated from
placement, which are far shorter than the routed detour, and the other 19 nets it passed on the
same estimate. The route then gave the same detours back, and the 7,137 nets routed again moved
enough to cost setup. The round was taken out of the flow again, and tile-route-7 stays the
tile's database. The slew misses need either a repair that keeps the extracted wire of the net
it changes, for example an upsized driver or a buffer placed by hand at the far loads of each
failing net, or less crowding in the subswitch, so that its nets are not sent round it.

Two probes of the slew misses (pass 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 52 pins over the limit in tile-route-7 hang on the nets of five drivers, all repair buffers in
the subswitch (``wire13263`` BUFx3, ``wire13245`` BUFx2, ``wire13233`` and ``wire13231`` BUFx4f,
``place3328`` BUFx2). In a probe on tile-route-7's ECO database with its own extraction, the four
of them that were LVT or RVT were swapped for SLVT cells of the same footprint, which needs no new
wires. The misses fell only from 52 to 41 pins and the worst from 0.524 to 0.504 ns, with setup
and hold unchanged (+11.4 and +6.0 ps in the flow's timing). The worst net's slew therefore comes
mostly from its own wire, which a stronger driver barely shortens: its far loads need a repeater
of their own.

A second probe swapped each of the five drivers for a size of its kind and Vt with at least twice
its drive, in a round after the ECO's full route, and routed the tile again. The router rips up
every window in its first pass even on a routed database, so that round costs a second full route
(51 minutes in tile-route-8), and the run was stopped for time before it. Not run: the result of
the upsizing, and a repeater at the far loads.

A probe of an incremental ECO route (pass 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage routes every signal net again after its repairs. A working copy of ``flow/eco.tcl``
routed again only the nets of new, resized or moved cells and of every cell within a row and 1 um
of them, so that the other nets would keep their extracted wires. On tile-route-7's database it
added 503 cells (463 of them hold buffers), and routed 8,658 nets again. The router's first pass
took 15 minutes at 22.5 GB and left 32,001 violations, against 21 minutes and 29,641 for the full
route: the router still works over most of the tile. The run was stopped in its second pass to
free memory for the scheduler's sign-off. The change was not landed, and the tile's ECO stage
still routes every net again.

A second feed in the RAM channel and repeaters at the far loads (tile-route-9 and -10)
------------------------------------------------------------------------------------

The build folders of tile-route-7 were lost with the machine that held them, so the tile was
built again from a clean checkout, from synthesis on, with eight threads beside the scheduler's
rebuild (six threads). Two changes went in before the power grid was built:

* The worst VSS drop of tile-route-7 (1.13% at ``g_port[2].u_ingress/_5951_``, 17.496, 78.3) sits
  at the east end of the rails between the two RAM columns. A query of the grid showed why: in
  that 12 um channel the rails are fed only by the stacks of the strap pair at x = 12.2 um,
  because the pair at 17.6 um stands inside the cleared lane of the east column's pins, and the
  rails end at that column's halo, 5.3 um from their feed. ``flow/ram_channel_feed.tcl`` copies
  the stacks and pads of the pair at 12.2 um, with a short M5 pair, 2.736 um east (4 um from the
  pins). OpenROAD's static analysis of the globally placed tile, with 0.2 input activity and
  0.5 mW per RAM, read the worst channel cell at 5.18 mV on VSS before the change and 3.71 mV
  after it; the worst node overall is then at the RAMs' own pins (5.68 mV), which the change does
  not touch.
* The ECO stage gets a second round (``flow/far_loads.tcl``, commit ``595b295``): after its
  full route it extracts the tile again, and every net with a load over the slew limit gets one
  BUFx4f at the centre of its failing loads. The new cells are legalized with every other cell
  locked, and only their nets and those of the cells within 2 um are routed again.

On the detailed route before the ECO, a trial of that round (the same code, without its route)
found 101 pins over the limit, worst 0.376 ns at ``u_subswitch/_19591_/A3``, on 14 nets, and
placed 14 repeaters, which would route 2,326 nets again.

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-route-7
     - tile-route-9 and -10
   * - Setup WNS / TNS after placement (ps)
     - 0.0 / 0 (tile-place-3)
     - 0.0 / 0
   * - After the clock tree
     - -0.4 / -1 (tile-place-3)
     - -0.8 / -2
   * - Global route
     - no overflow; -31.2 at its end
     - 3 overflows in the first route (one gcell at the north-west corner of the east RAM
       column, M2 and M4), none in the fresh route after the repairs; -16.0 / -92 at its end
   * - Detailed route
     - 29,641, 6,531, 5,778, 293, 5, 1, 1, 0 (70 minutes)
     - 29,983, 6,939, 6,427, 216, 11, 0 (1 h 44 min with eight threads beside the scheduler's
       global route, 22.2 GB; 1 h 31 min with fourteen threads alone, 25.3 GB)
   * - Extracted before the ECO: setup WNS / TNS at SS, hold at FF (ps)
     - -25.8 / -189, -13.3
     - -39.2 / -309, -2.8
   * - Utilization, SLVT share at global route
     - 53%, 22.6%
     - 53%, 21.6%

tile-route-9 (commit ``8599dc3``) was cut off with its machine in the ECO's first route, and its
build folder was lost. tile-route-10 is the same build from a clean checkout of the same commit,
on the next machine, with eight threads up to the global route and fourteen from the detailed
route on, alone on the machine. Every figure up to the ECO's first route matched tile-route-9's,
pass for pass. Fourteen threads did not route faster than eight: the first pass took 21 min
45 s, as it had with eight threads in tile-route-7.

Static IR drop
~~~~~~~~~~~~~~

``signoff run --only ir`` on tile-route-10's ``13_final.odb`` (a copy of
``signoff/xbar_tile.toml`` with its files pointed at that database; the grid is the one that the
ECO keeps) passed both items, in 34 minutes on one job beside the ECO:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 2055 s
            drop/VDD: 0.70857 % (at most 1), 4.96 mV at g_port[1].u_ingress/hold12223 (8.505, 95.31)
            drop/VSS: 0.81514 % (at most 1), 5.71 mV at g_port[4].u_ingress/u_ram/u_mem (22.208, 122.256)

Against tile-route-7's sign-off (0.92% on VDD and 1.13% on VSS, worst at a cell in the RAM
channel), the worst VSS drop fell by 28% and moved to a RAM's own pins, as the static analysis of
the placed tile had shown. The pending row for the tile's IR drop is removed.

The ECO of tile-route-10
~~~~~~~~~~~~~~~~~~~~~~~~

The first round repaired the extracted tile as before (39 buffers on 49 nets over the slew
limit, 107 setup endpoints, hold buffers; 418 cells added and 1,072 nets with new pins, as in
tile-route-9) and routed every signal net again: 30,789, 4,419, 3,126, 172, 8, 7, 7 and 0
violations, in 1 h 54 min with fourteen threads, at up to 27.9 GB, with no antenna violation.
On that route's own extraction, 53 pins on five subswitch nets were over the slew limit, and far
worse than before the ECO: 0.700 ns at ``u_subswitch/_22798_/A2`` against 0.376 ns on the
detailed route before it. The full route had again sent a few nets of the subswitch round the
module, as in tile-route-7 and -8. The second round put one repeater on each of the five nets
(15, 8, 12, 16 and 1 loads) and marked 998 nets to route again, and then stopped in the
incremental global route::

    eco: 5 far-load repeaters, 998 nets routed again
    [ERROR ODB-0269] Unable to open g_port\[7\].u_ingress/_6438_ to write markers
    Error: eco.tcl, 175 ODB-0269

That call had no congestion report file of its own (the first round's has one), and the router
wrote its congestion markers to a file named after a net. The session-12 trial had not run that
call. The stage saved nothing, so the first round's route was lost with it, and no sign-off of
tile-route-10's ECO could be made in this session.

Two changes follow (commit ``b2ddfd4``): the incremental global route of the second
round now names its report file, and the ECO is two stages with a database between them,
``14_eco_route`` (repairs and the full route, ``flow/eco.tcl``) and ``14_eco`` (the far-load
round, fill and the final views, ``flow/eco_far_loads.tcl``), so that a fault in the second round
no longer costs the two-hour route of the first.

A test of the second stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_far_loads.tcl`` of ``b2ddfd4`` was run with fourteen threads in a folder of its own on
a copy of tile-route-10's ``13_final.odb`` standing in for ``14_eco_route``; it is a test of the
stage, not a database of the tile. Its extraction read the 101 pins over the slew limit of
the detailed route, it placed 14 repeaters and marked 2,326 nets to route again, and the
incremental global route ended this time. The detailed route of those nets, with every other
net's wires kept, counted 0 violations at 20% of the tile and 1,010,213 at 30%, at 26.4 GB,
about 10 minutes into its first pass::

    Completing 20% with 0 violations.
    Completing 30% with 1010213 violations.
    Completing 50% with 1010213 violations.

The markers listed in the log sit on M2 and M3 at the pins of a few nets (``net5910``,
``net7788``, ``rb_out_flit[101]``). The run was still in its first pass when the session ended,
and it was not read further. The far-load round is therefore not shown to work: its partial
route has to be understood, or its repeaters routed in the first round's full route instead,
before the tile's next ECO.

Why the partial route failed, and two changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The far-load stage of ``b2ddfd4`` ran ``extract_parasitics`` in its own session, ahead of the
partial route. That command re-encodes the wires of every net that it measures
(``odb::orderWires``). On the copy of tile-route-10's ``13_final.odb``, a probe counted 7,713,400
wire entries on the signal nets before an extraction and 3,434,604 after it, in one session.
OpenROAD's issue tracker records the same re-encoding turning a DRC-clean route into one with
599 violations. The first round never showed it, because it reads its parasitics from the SPEF of an extraction
run in a separate session and then destroys every signal wire before its route. The partial
route keeps most wires, so it checked the re-encoded ones, and they would also have been
saved in the final database. The far-load stage now reads ``14_eco_route.spef``, written by
``flow/final_report.tcl`` in a session of its own (a new Makefile rule), and the stage logs how
many signal nets are without wires before its route.

The same test was run again on the same copy, with four threads beside the first round of the
tile's next ECO. Its incremental global route destroyed no other wires (2,297 signal nets
without wires, of the 2,326 marked), and the first pass counted 0 violations at 10% and at 20%
of the tile, where the first test had counted 1,010,213 at 30%. It then stopped::

    [ERROR DRT-1231] Pin g_port\[0\].u_ingress/cfgp_flit\[17\]$_DFFE_PP_/SE does not have access point
    Error: eco_far_loads.tcl, 102 DRT-1231

That flop stands at (14.7, 122.0) um, 60 um from the nearest new repeater. Its scan enable net
(``net7696``, 57 pins) was marked to route again because another of its flops stands within
2 um of a repeater, and the wires kept on the nets around the flop cover every access point of
its pin. A query of the global route found 39 nets with a guide over that pin. The route now
catches DRT-1231 (``route_with_pin_access`` in ``flow/eco_route.tcl``): the wires of every signal
net with a guide over the named pin on M1 to M3 are destroyed, and the route starts again, at
most four times. The second test was stopped by a memory guard before it reached the restart:
the partial route grew to 15.5 GB by 10% of its first pass, and the first round's route beside
it held 23 GB.

A wider slew margin at global route, and the partial ECO route (tile-route-11)
------------------------------------------------------------------------------

The machine of tile-route-10 was replaced with its build folders, so the tile was built again
from a clean checkout, from synthesis on, with ten threads and alone on the machine, on
commit ``edd1e06``. Two changes went in:

* The repairs at global route aim 25% under the slew limit (``route_slew_margin`` in
  ``flow/xbar_tile/settings.tcl``), where they had aimed 10% under it. On tile-route-10's
  extracted detailed route, the nets repaired 10% under the limit read up to 0.376 ns against
  0.32, about 30% slower than their global routes.
* The ECO's first round routes again only the nets of the cells that it adds, resizes or moves
  and of the cells within 2 um of them (``eco_full_route 0``), so that every other net keeps the
  wires that were extracted, and the DRT-1231 restart of ``flow/eco_route.tcl`` takes up the
  nets over a pin that the router cannot reach.

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-route-10
     - tile-route-11
   * - Setup WNS / TNS after placement, after the clock tree (ps)
     - 0.0 / 0, -0.8 / -2
     - 0.0 / 0, -0.8 / -2
   * - Global route
     - slew repair: 49 nets before the fresh route; -16.0 / -92 at its end
     - slew repair: 417 buffers on 202 nets in the first route, 103 on 54 nets in the fresh
       one; 3 overflows in the first route, none in the fresh one; -9.4 / -30 at its end;
       utilization 53%, SLVT share 21.6%
   * - Detailed route
     - 29,983, 6,939, 6,427, 216, 11, 0 (1 h 31 min with fourteen threads)
     - 30,446, 6,940, 6,219, 204, 14, 3, 3, 0 (45 min with ten threads, 22.9 GB)
   * - Extracted before the ECO: setup WNS / TNS at SS, hold at FF (ps)
     - -39.2 / -309, -2.8
     - -34.1 / -176, -2.4
   * - Pins over the slew limit at SS, extracted before the ECO
     - 101, worst 0.376 ns
     - none (``report_check_types -max_slew -violators`` in the ECO's log printed no pin)

With the wider margin, the detailed route came out with no pin over the slew limit, where
tile-route-10's had 101.

The ECO's first round added 351 cells (348 hold buffers, one slew buffer on five nets, and the
setup repair of 102 endpoints) and changed 427 cells in all, which gave 863 nets with new pins
and, with the nets of the cells within 2 um of those cells, 23,410 nets to route again (21,827
without wires after the incremental global route). Its detailed route went 38,041 and 5,288
violations in its first two passes and then stopped with DRT-1231 on
``g_port\[3\].u_ingress/entry_next\[6\]\[1\]$_DFFE_PP_/D``; the restart took up the five nets
with a guide over that pin and routed again from the start: 41,886, 9,162, 7,438, 4,014, 3,874,
3,856, and then 3,855 for 58 more passes, each of which took under a second. It ended with 3,855
violations (1,984 end-of-line keep-outs, 821 metal spacings, 569 shorts, mostly on M2); the
stage took 1 h 17 min, the restarted route 39 min of it, at up to 27.1 GB. A probe compared the number of wire entries of every net with
those of ``13_final``: 44,226 nets had kept theirs, and of the 3,855 violations, 3,051 lie
between nets that had been routed again, or between such a net and the grid, 728 between a
net routed again and a kept net, and 76 on kept nets only. The router therefore stalled on its
own new wires. Whether the stall came from the restart inside the same session, or from the
partial route itself, was not found out. The first round went back to the full route
(``eco_full_route 1``, commit ``f7a646c``), on the same ``13_final``.

The full route of the first round, on the same ``13_final``, went 30,894, 4,470, 3,054, 186,
13, 1, 1 and 0 violations, in 47 min with ten threads at up to 25.3 GB, with no antenna
violation. On its own extraction (``14_eco_route.spef``), setup was met at SS with 1.8 ps to
spare and hold at FF with 6.4 ps, and no pin was over the slew limit, so the far-load round
placed no repeater, routed nothing again and only filled the rows
(``eco: 0 far-load repeaters, 0 nets routed again``). Unlike tile-route-7 and -10, the full
route sent no subswitch net round the module far enough to fail: the nets that it routes again
now leave global route with 25% of slew margin in hand.

Sign-off of tile-route-11
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/xbar_tile.toml --record`` on ``14_eco`` ran in 14 min. Its only
failure was the pending row for the tile's slew, under which nothing failed any more:

.. code-block:: text

    FAIL  electrical   13 of 14 items passed, 196 s
            fail pending/slew/*: nothing fails under the pending row xbar_tile:electrical:slew/*: remove the row
    SIGNOFF FAIL xbar_tile (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of that run:

.. code-block:: text

    slack setup/func/SS         0.007004 ns, rbc_slot[10] to g_port[2].u_ingress/u_ram/u_mem/raddr_in[2]
    slack output_setup/func/SS  0.007402 ns, g_port[7].u_ingress/row_bus_flit[2]$_DFF_P_/QN to rb_out_flit[324]
    slack hold/func/FF          0.006388 ns, u_row_buffer/g_input[14].g_slot[2].entry[20]$_DFF_P_/QN to u_subswitch/lane_flit[166]$_DFF_P_/SI
    electrical slew/func/SS     0 pins over; worst u_subswitch/_12861_/B 0.3072 ns (at most 0.32)
    electrical capacitance/func/SS 0 pins over; worst _1387_/Y 15.33 fF (at most 23.04)
    ir drop/VDD                 0.71057 % (at most 1), at g_port[1].u_ingress/hold12372 (8.505, 95.31)
    ir drop/VSS                 0.81486 % (at most 1), at g_port[4].u_ingress/u_ram/u_mem (22.208, 122.256)
    clocks port_skew/func/SS    0.040707 ns (at most 0.0588)
    size cells                  45897 cells (at most 72000), buffers and ties aside

The slew row was removed from ``signoff/pending`` and the sign-off run again on the same
database; its verdict is in ``runs/xbar_tile_signoff.rst``. ``make scan-shift-tile`` on the same
database passed all five chains in 54 s. The layout picture ``runs/xbar_tile_route.png`` is
made by ``flow/image.tcl`` from ``14_eco.odb`` of this run.

The port-enable drain (tile-route-12)
-------------------------------------

The ingress now carries a stale flag per entry and purges stale packets (plan, "Port disable"),
so the tile was built again from synthesis, from a clean build folder, with eight threads, beside
the scheduler's synthesis and placement, on commit ``200240b`` (files as in ``13cae7d`` for the
tile). A first try of the mend (``3d47ddd``) put the purge into the launch arbiter's slot terms
and placed at -43 ps on a RAM read address, at the end of the launch decision; that run was
stopped after its clock tree and the purge was taken out of the arbiter. Its first form, with an
enable lookup per entry, had synthesized to 70,295 cells and was not laid out.

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-route-11
     - tile-route-12
   * - Cells at synthesis
     - 51,270
     - 60,122 (53,704 without buffers and ties)
   * - Core at 46%
     - 131.22
     - 138.78
   * - Setup WNS after placement, after the clock tree's repair (ps)
     - 0.0, -0.8
     - +0.1, +0.4
   * - Global route
     - -9.4 / -30 at its end, no overflow in the fresh route, 53%, SLVT 21.6%
     - -24.8 before repair, +6.8 after it, no overflow, 52%, SLVT 21.2%, 7 minutes
   * - Detailed route
     - 30,446 ... 0 (45 min, ten threads, 22.9 GB)
     - 31,040, 6,848, 5,561, 174, 3, 1, 1, 0 (58 min, eight threads, 24.0 GB)
   * - Extracted before the ECO: setup WNS (ps)
     - -34.1
     - -23.2 (111 endpoints, worst at ``tx_flit[40]``)
   * - ECO, first round
     - 351 cells added, full route 30,894 ... 0 (47 min)
     - 130 cells added (128 hold buffers), 198 changed, 441 nets with new pins; full route
       31,282, 4,370, 2,991, 139, 1, 0 (65 min, 26.7 GB); then setup +10.3 ps and hold +6.9 ps
       on the flow's extraction, with three pins of one subswitch net over the slew limit by
       0.3 to 1.1 ps
   * - ECO, far-load round
     - no repeater
     - one repeater at the three far loads of ``u_subswitch/net4454``, 239 nets routed again

The far-load round's partial route stopped once with DRT-1231 on
``u_row_buffer/g_input\[11\].g_slot\[0\].entry\[11\]$_DFF_P_/SE``. The restart in
``flow/eco_route.tcl`` routed again the 29 nets over that pin and ended clean after 3,114, 550,
422, 1 and 0 violations in 20 minutes, unlike tile-route-11's restart of a larger partial route,
which stalled.

Clock buffers at slow sinks (tile-route-13)
-------------------------------------------

tile-route-12 failed sign-off's clock slew at TT by 5.8 ps on three flops of one row-buffer leaf
(``clknet_2_1__leaf_u_row_buffer/g_input[6].g_slot[2].gated_clk``). That leaf has seven flops
spread over 20 by 30 um and 19.9 fF on its net, against 8.5 fF on the same gate's leaf of 14
flops, and the leaves of slots 0 and 1 of input 6 are built alike. On the flow's own extraction
the slow corner read 72.5 ps at the worst pin and every clock pin outside those three leaves
stayed under 35 ps. Swapping the leaf's BUFx12 for the SLVT BUFx12f, which needs no new route,
brought the pin to 63.7 ps at TT in a trial with sign-off's parasitics, so the leaf had to be cut.

The far-load round (``flow/eco_far_loads.tcl``) now also puts the clock sinks over a limit at the
slow corner behind a buffer of their own. It was run twice from tile-route-12's ``14_eco_route``,
with six threads beside the scheduler's global route:

.. list-table::
   :header-rows: 1

   * - Form
     - Cells, nets routed again
     - Route
     - Result
   * - Copy of the leaf's BUFx12 on the parent net, sinks over 50 ps in groups of 15 um
       (``e410c6c``)
     - 9 copies and the far-load repeater, 1,578 nets
     - 9,784, 1,951, 1,229, 99, 19, 7, 7, 0
     - hold -35.1 ps at FF on the flow's extraction; sign-off stopped after its timing checks
   * - BUFx4f on the leaf itself, sinks over 60 ps in groups of 15 um (``abe7498``)
     - 3 buffers and the far-load repeater, 839 nets
     - 5,998, 859, 34, 2, 2, 0
     - setup +10.3 ps, hold +6.3 ps at FF, slowest clock pin 54.6 ps at SS; SIGNOFF PASS

The first form routed the three parent nets again, and the new route of input 6's slot 2 parent
reached its other leaves late: ``clkbuf_2_3__f`` of that gate showed 65 ps of wire and cell
delay at FF, and the scan path from input 4's ``entry[28]`` into its ``entry[21]`` missed hold::

    235.5  235.5   clock network delay (propagated)
    ...
          -35.1   slack (VIOLATED)

Sign-off of the same database also found 22 subswitch pins over the 0.32 ns slew limit (worst
0.448 ns at TT), which tile-route-12 did not have; which of the nets routed again caused them was
not traced. The second form leaves the parents alone. Its
trial on the first round's extraction, before the route, moved the latency of the buffered flops
by +2 to +9 ps and raised their hold slack (the scan input of slot 2's ``entry[5]`` from 8.1 to
22.4 ps), since the slow edge had been costing them more at FF than the buffer adds::

    clock_sinks: 3 sinks of ...g_input\[6\].g_slot\[0\].gated_clk behind clock_sink_buffer_014596 at 75.86 63.04
    clock_sinks: 1 sinks of ...g_input\[6\].g_slot\[2\].gated_clk behind clock_sink_buffer_114597 at 75.05 32.80
    clock_sinks: 2 sinks of ...g_input\[6\].g_slot\[2\].gated_clk behind clock_sink_buffer_214598 at 57.82 44.01
    eco: 4 far-load repeaters and clock buffers, 839 nets routed again

The route stopped once with DRT-1231 on the same scan-enable pin as in tile-route-12, and the
restart ended clean. The leaf of slot 1 (54.6 ps at SS, 46.3 ps at TT) stays under the round's
limit and was not buffered. The layout picture is still that of tile-route-12; the four new cells
do not show at its scale.
