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
