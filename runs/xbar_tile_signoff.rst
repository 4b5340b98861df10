Tile sign-off run on the routed tile
====================================

The routed, filled and extracted tile of tile-route-4 (``runs/xbar_tile_route.rst``, pass 5)
was given to ``signoff run`` with every check but ``mutants``, ``coverage`` and ``faults``, from a
clone at commit ``c934b3f``, whose RTL, testbench and scripts built that tile. The views were
written one corner a session from the extracted database. Mutants ran in CI on the newer RTL
instead. The verdict was ``SIGNOFF FAIL xbar_tile``: 21 checks passed, and structure, ir,
slack, electrical and record failed::

    FAIL  structure    5 of 6 items passed, 56 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_rd
    FAIL  electrical   7 of 13 items passed, 229 s
            fail slew/func/SS: 19 pins over; worst u_subswitch/_13339_/B 0.3363 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 234 s
            fail output_setup/func/SS: -0.010564 ns (at least 0), g_port[6].u_ingress/rx_credit[0]$_SDFF_PN0_/QN to rx_credit[12]; 4 of 1317 endpoints miss
            fail setup/func/SS: -0.001635 ns (at least 0), rbc_slot[15] to g_port[3].u_ingress/_6655_/D; 3 of 16564 endpoints miss
    FAIL  ir           0 of 2 items passed, 1406 s
            fail drop/VDD: 1.9059 % (at most 1), 13.3 mV at g_port[4].u_ingress/u_ram/u_mem (22.208, 120.864)
            fail drop/VSS: 1.7759 % (at most 1), 12.4 mV at g_port[5].u_ingress/u_ram/u_mem (22.208, 102.816)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, macros, grid, routing, drc, lvs
     - passed (asap7 has no LVS deck: metal and vias were traced to the cells' pins)
   * - bench, gatesim, equiv, rtl, crossings
     - passed (the bench on the tile through the plane, equivalence with ``scan_en`` at 0)
   * - corners, parasitics, clocks, sdc, constrained, exceptions, power
     - passed
   * - slack
     - 34 of 36: -10.6 ps on 4 ``rx_credit`` outputs and -1.6 ps on 3 internal endpoints at SS,
       hold met; paths through the RAM rest on its typical-only view and are estimates
   * - electrical
     - slew over 0.32 ns on 19 pins at SS (worst 0.336 ns), in the subswitch
   * - ir
     - 1.91% on VDD and 1.78% on VSS against 1.0%, worst at the RAMs of ports 4 and 5
   * - structure
     - ``cfg_rd`` unread: the tile reads its registers from the address alone. It is now listed
       under ``[[allow]]`` with that reason in ``signoff/xbar_tile.toml``
   * - record
     - no row in ``runs/signoff.csv``: the run was made without ``--record``

The timing and slew misses are small and no repair ran after detailed routing, so an ECO stage
on the routed database (``repair_design`` and ``repair_timing`` with the extracted parasitics,
then an incremental route) is the next step for them. The drop is twice the partition's share
and sits at the RAM column next to the port edge, so the grid over the RAMs needs rework. The
remaining misses stand in ``signoff/pending``. The tile's RTL has since changed (the review fixes
of ``7e4f85f``), so this run will be repeated on the new netlist.

Sign-off of tile-route-6
------------------------

The ECO database of tile-route-6 (``runs/xbar_tile_route.rst``, pass 7, commit ``fed067d``) was
given to ``signoff run -j 8 signoff/xbar_tile.toml --record`` in full, mutants and coverage
included, in 20 minutes. ``runs/signoff.csv`` is the file that this run wrote. The verdict was
``SIGNOFF FAIL xbar_tile``: 24 checks passed, ir and electrical were open under their pending
rows, and slack and record failed only because three pending rows had nothing left to fail
under them (setup, output setup and the missing record)::

    FAIL  slack        36 of 38 items passed, 224 s
            fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
            fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
    OPEN  electrical   7 of 13 items passed, 221 s
            fail slew/func/SS: 110 pins over; worst u_subswitch/_12858_/A 0.6647 ns (at most 0.32)
    OPEN  ir           1 of 2 items passed, 1142 s
            fail drop/VSS: 1.1203 % (at most 1), 7.84 mV at g_port[2].u_ingress/_5951_ (17.496, 78.3)

Those three rows are removed, and the ir and slew rows carry the new figures.

.. list-table::
   :header-rows: 1

   * - Item
     - tile-route-4
     - tile-route-6
   * - Setup at SS, worst internal
     - -1.6 ps
     - +7.4 ps
   * - Setup at SS, worst output
     - -10.6 ps (``rx_credit``)
     - +0.04 ps (``rb_out_flit[325]``)
   * - Hold at FF
     - met
     - +5.9 ps
   * - Slew over 0.32 ns at SS
     - 19 pins, worst 0.336 ns
     - 110 pins, worst 0.665 ns, most in the subswitch
   * - Static IR drop, VDD and VSS
     - 1.91% and 1.78%
     - 0.92% and 1.12%
   * - drc, lvs, routing, power, equiv, rtl, gatesim
     - passed
     - passed
   * - bench, mutants, coverage
     - not run in this run
     - passed

Setup now meets by 0.04 ps on the row-bus output that our own report read at -5.3 ps, so it rests
on the difference between the two extractions and must get margin in the next round. The slew
misses came with the routes of this pass. Our own timer read 297 pins over on the extracted
database before the ECO (worst 0.701 ns), the ECO's repair took that to 110, and sign-off reads
the same 110. The worst net, ``read_flit[353]``, joins an OAI22x1 in the row buffer at
(54, 31) um to two subswitch inputs at (90, 31) um, but its route in the DEF is about 220 um
long (M2 59, M3 66, M4 37, M5 23, M6 35 um) and wanders up to y 74 um and x 118 um, so it
carries 43.5 fF. The detour is in its global-route guide as saved after the incremental
routes that follow the repairs (``11_global_route``: x 34 to 119, y 30 to 74 um), while a fresh
global route of the clock-tree database keeps the guide within x 53 to 90 and y 30 to 31 um,
with the subswitch's withheld share and without it. So an incremental route, with the
subswitch's M2 and M3 already full, took it round. Only this net was traced. The next round needs a slew repair on the
extracted wires that is checked again after the ECO's route, and less crowding of the
subswitch's inputs. The RAM supply pairs took VDD under the partition's 1.0%
and VSS from 1.78% to 1.12%, now worst on a cell beside the RAM access channel, where the supply
vias were cleared for the pins (``flow/ram_access.tcl``). The project's own targets on the same
database: utilization 50.1%, SLVT 22.7%, spares 2.15% with no cell beyond 22.1 um, skew 21.5 ps
and insertion 285.7 ps at SS (17.1 and 168.1 ps at FF), all within their targets.

Sign-off of tile-route-7
------------------------

The ECO database of tile-route-7 (``runs/xbar_tile_route.rst``, pass 8, commit ``e81728c``) was
given to ``signoff run -j 8 signoff/xbar_tile.toml --record`` in full, beside the top's
detailed route and the scheduler's global route, in about 28 minutes. ``runs/signoff.csv`` is
the file that this run wrote. The verdict::

    SIGNOFF OPEN xbar_tile (not signed off): 25 passed; open: ir, electrical; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  electrical   7 of 13 items passed, 418 s
            fail slew/func/SS: 52 pins over; worst u_subswitch/place3802/A 0.5242 ns (at most 0.32),
            u_subswitch/place3800/A 0.408 ns (at most 0.32)
    OPEN  ir           1 of 2 items passed, 1336 s
            fail drop/VSS: 1.1259 % (at most 1), 7.88 mV at g_port[2].u_ingress/_5951_ (17.496, 78.3)

.. list-table::
   :header-rows: 1

   * - Item
     - tile-route-6
     - tile-route-7
   * - Setup at SS, worst internal
     - +7.4 ps
     - +8.3 ps (``rbc_valid[14]`` to an ingress list head)
   * - Setup at SS, worst output
     - +0.04 ps (``rb_out_flit[325]``)
     - +18.7 ps (``desc_slot[3]``)
   * - Hold at FF
     - +5.9 ps
     - +7.1 ps
   * - Slew over 0.32 ns at SS
     - 110 pins, worst 0.665 ns
     - 52 pins, worst 0.524 ns, all in the subswitch
   * - Static IR drop, VSS
     - 1.12%
     - 1.13%, at the same cell
   * - drc, lvs, routing, power, equiv, rtl, gatesim, bench, mutants, coverage
     - passed
     - passed

Setup now has margin at both the outputs and inside, and the slew misses halved. The worst slew
pin is the input of a BUFx6f on a subswitch net of 11 loads spread over about 30 um
(``u_subswitch/net12870``), driven by one BUFx3 (``u_subswitch/wire13263``); the flow's own
extraction had read 73 pins over before the ECO, worst 0.359 ns, and the ECO repairs to 10% under
the limit on that extraction, so sign-off's extraction reads this net's slews higher than the
flow's by more than that margin. Not yet tried: a larger slew margin in the ECO, or a fanout
limit inside the subswitch. The VSS drop did not move, since the grid is unchanged.

Sign-off of tile-route-11
-------------------------

The ECO database of tile-route-11 (``runs/xbar_tile_route.rst``, tile-route-11; flow of commits
``edd1e06`` and ``f7a646c``) was run with ``signoff run -j 8 signoff/xbar_tile.toml --record``.
The first run failed only on the pending slew row, under which nothing failed any more (worst
slew 0.3072 ns at ``u_subswitch/_12861_/B`` against 0.32). The row was removed and the same
command run again on the same database, in 12.5 minutes:

.. code-block:: text

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - tile-route-7
     - tile-route-11
   * - Setup at SS, worst internal
     - +8.3 ps
     - +7.0 ps (``rbc_slot[10]`` to a RAM read address of port 2)
   * - Setup at SS, worst output
     - +18.7 ps
     - +7.4 ps (``rb_out_flit[324]``)
   * - Hold at FF
     - +7.1 ps
     - +6.4 ps
   * - Slew over 0.32 ns at SS
     - 52 pins, worst 0.524 ns
     - none, worst 0.307 ns
   * - Static IR drop, VDD and VSS
     - 0.92%, 1.13%
     - 0.71%, 0.81%
   * - Port clock skew at SS
     - n/a
     - 40.7 ps (at most 58.8)
   * - drc, lvs, routing, power, equiv, rtl, gatesim, bench, mutants, coverage
     - passed
     - passed

The margins are small: 7 ps of setup and 6.4 ps of hold. Notes of the tool that stand with the
pass: paths through the RAM are timed on its typical view only, its power is estimated, the DRC
deck ran on 40 of the die's 196 windows, and 20,768 markers in 14 rules that stock blocks also
break were not judged. Not applicable in this run: ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``goals``, ``faults`` and ``record``.

Sign-off of tile-route-12
-------------------------

The ECO database of tile-route-12 (``runs/xbar_tile_route.rst``, tile-route-12; commit
``200240b``, with the bench of ``aabd0e5``) was run with
``signoff run -j 8 signoff/xbar_tile.toml --record`` on commit ``90c8bcb``. It took 17 minutes
beside nothing but the scan shift simulation.

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 65.839 ps (at most 60), u_row_buffer/g_input[6].g_slot[2].entry[5]$_DFF_P_/CLK; 3 of 8737 pins over
            fail slew/shift/TT: 65.839 ps (at most 60), u_row_buffer/g_input[6].g_slot[2].entry[5]$_DFF_P_/CLK; 3 of 8737 pins over
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL xbar_tile (not signed off): 26 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-11
     - tile-route-12
   * - Setup at SS, inside and at the outputs (ps)
     - +7.0, +7.4
     - +6.8 (``rbc_slot[19]`` to an ingress's ``entry_used``), +14.0
   * - Hold at FF (ps)
     - +6.4
     - +7.0
   * - Worst slew at SS (ns)
     - 0.307
     - 0.2905
   * - Clock slew at TT (ps)
     - under 60
     - 65.8 on 3 pins
   * - IR drop, VDD and VSS
     - 0.71%, 0.81%
     - 0.65%, 0.93%
   * - Port skew (ps)
     - 40.7
     - 40.0
   * - Cells at synthesis, cell area (um2)
     - 51,270, 8,226
     - 59,745 by sign-off's count, 9,147

Every other check passed, drc, lvs, routing, equivalence, gate simulation, the bench (with the
stale-drain cases), coverage and mutants among them. The miss is the clock slew at three flops
of one row-buffer leaf net, 5.8 ps over, which the clock-tree stage did not see with its wires
estimated from placement. It stands in ``signoff/pending`` and the next step is a scripted
upsizing of that leaf's buffer on the routed database. The mutant check left survivors 2 and 26
in the slot credit case for slot 3, which the scheduler never returns at ``ROW_DEPTH`` 3, and
survivor 22 (``purging`` kept set after a purged tail), which no legal traffic can show, since
a head's purge reads only its own stale flag. ``make scan-shift-tile`` passed its five chains
(8,737 scan flops) on the same database, and ``make targets-tile`` on it gave 22.0% SLVT,
spares at 2.31% with the furthest cell 23.3 um away, and a register skew of 41.3 ps at SS.
``runs/signoff.csv`` was rewritten by this run.

Sign-off of tile-route-13
-------------------------

The ECO database of tile-route-13 (``runs/xbar_tile_route.rst``, tile-route-13; commit
``abe7498``, the tile's RTL and the bench as in tile-route-12) was given to
``signoff run -j 8 signoff/xbar_tile.toml --record`` in full, with the two clock-slew rows taken
out of ``signoff/pending``. It ended in 21 minutes with::

    PASS  clocks       10 of 10 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1242 s
    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-12
     - tile-route-13
   * - Setup at SS, inside and at the outputs (ps)
     - +6.8, +14.0
     - +6.8 (``rbc_slot[19]`` to an ingress's ``entry_used``), +14.1
   * - Hold at FF (ps)
     - +7.0
     - +6.3 (scan input of input 6 slot 2's ``entry[5]``)
   * - Worst slew at SS (ns)
     - 0.2905
     - 0.2906
   * - Clock slew at TT (ps)
     - 65.8 on 3 pins
     - 46.3, no pin over
   * - IR drop, VDD and VSS
     - 0.65%, 0.93%
     - 0.65%, 0.93%
   * - Port skew at SS (ps)
     - 40.0
     - 40.1
   * - Mutants, coverage
     - 27 of 30, 100% of lines and branches
     - 27 of 30, 100% of lines and branches

The survivors are the three of tile-route-12. ``make scan-shift-tile`` passed its five chains on
this database, and ``make targets-tile`` on it passed every target (SLVT 22.0%, spares 2.31% with
the furthest cell 23.3 um away, register skew 41.3 ps at SS and 27.2 ps at FF, IR drop read from
this run). The views for the top (``make views-tile``, one corner a session) were written from it.
``runs/signoff.csv`` was rewritten by this run.
