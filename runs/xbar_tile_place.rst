Tile placement
==============

``make place-tile`` takes the tile from its netlist through floorplan, taps, power grid, scan
swap, global placement, spares, chains and detailed placement with repair, and reports setup at
SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV, the RAM's 10% and 35 ps of uncertainty
in, clocks ideal and wires estimated from placement. Two runs on the same netlist decided the
current pins and budgets.

.. figure:: xbar_tile_place.png

   Placed tile: ingress in blue, row buffer in orange, subswitch in red, merge in yellow, spare
   clusters in purple, other cells in grey, RAMs in pale green. North is up, the port edge west.
   The picture is now that of tile-place-3 (``runs/xbar_tile_route.rst``).

First run
---------

The row-buffer credit pins sat in the middle of the north edge and the tile had 0.441 ns for
them. Every path inside the tile met, but 695 endpoints failed, all of them in the ingress
launch logic behind ``rbc_slot`` and ``rbc_valid``::

    Startpoint: rbc_slot[12] (input port clocked by clk)
    Endpoint: g_port[3].u_ingress/desc_output[1]$_DFF_P_
      700.0  700.0 v input external delay
       22.5  727.9 v input8913/Y (BUFx12f_ASAP7_75t_SL)
       98.5  826.4 v g_port[3].u_ingress/_3234_/Y (XOR2x2_ASAP7_75t_SL)
      ...
     -135.1   slack (VIOLATED)

About 100 ps of that went on the wire from the pin to port 3's ingress, which sits beside its
RAM at the bottom of the stack, and 14 gate levels followed. The straps ``tile_id`` and
``cfg_divert`` also showed up as failing paths, because they had a port budget. They are tied
at the top, so they now have a ``set_max_delay`` of one period and no budget. The first run's
figures in the table below are from its repeat with that fix.

Second run
----------

The credit pins moved to the west end of the north edge, straight above the RAM access channel
where the launch arbiters drive the RAMs' read addresses, with the configuration handshake next
to them for port 0. The crossing's split moved 50 ps from the scheduler to the tile (the
scheduler's credit register only drives its pin) and ``cfgr_ready`` got 50 ps more. The
figures below are from the rebuild of the second run's scripts on the committed tile RTL,
which is the database in ``build/xbar_tile`` now.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - WNS (ns)
     - -0.135
     - -0.051
   * - TNS (ns)
     - -24.4
     - -2.22
   * - Failing endpoints
     - 695
     - 112
   * - Cell area with RAMs (um2)
     - 7,951
     - 7,847
   * - Utilization
     - 49%
     - 48.7%
   * - SLVT share
     - 28.1%
     - 29.7%

The worst path now is still a credit::

    Startpoint: rbc_valid[6] (input port clocked by clk)
    Endpoint: g_port[3].u_ingress/desc_tail$_DFF_P_
      650.0  650.0 ^ input external delay
       54.4  704.4 ^ rbc_valid[6] (in)
      ... 16 gate levels, all SLVT ...
     1168.1   data arrival time
      -51.0   slack (VIOLATED)

Of the 112 failing endpoints, 53 are ``entry_used``, 43 the descriptor register and 12 ``owed``,
every one behind a credit. No path that starts at a register fails, and the outputs that
failed in the first run (``cfgr_ready``, ``cfgp_valid``, ``rx_credit``) now have 5 to 12 ps
to spare. WNS is within the 59 ps (5% of the period) that placement may leave. The rest
belongs in the RTL: the credit passes through the slot compare, the reservation rule, the
round-robin pick and the descriptor select in one cycle.

Other figures: core 126.90 um square (the plan had 103.68), 49,181 cells without taps, 8,041
scan flops in four chains of 2,010 or 2,011, 25 spare clusters of 67 cells (2.46% of the cell
area, furthest cell 25.7 um away). ``scripts/check_floorplan.tcl`` passed, and refused the bad
case in ``tests/cases`` on all five planted faults. ``make early-tile`` ended in SIGNOFF
PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passed in both modes::

    PASS  exceptions   3 of 3 items passed, 319 s
    PASS  constrained  19 of 19 items passed, 321 s
            note: timed by set_max_delay alone, with no port budget: cfg_divert, tile_id[0], tile_id[1]
    PASS  sdc          20 of 20 items passed, 325 s

Not run: clock tree, hold, routing and extraction. The chains are 2,010 flops long against the
planned 1,500, because the tile has 8,016 flops and four scan ports.
