Scheduler route (sched-route-5)
===============================

The scheduler's global route of sched-route-3 (commit ``d84d182``'s netlist, the 314.82 um core at
14.7%) was routed in detail to the end for the first time, on gcells twice as wide as its global
route's (``route_gcell_scale 2``), with twelve threads, alone on the machine. Finish, extraction,
the ECO stage (none on the scheduler: ``eco_repair 0``), the GDS and the views at SS, TT and FF,
each corner in a session of its own, followed. The files are those of commit ``c9f9236``, which
also dropped the antenna repair round after the route: each round ends in a second detailed route
of every net, about as long as the first, and the route left no antenna violation anyway.

.. figure:: xbar_sched_route.png

   Routed scheduler (``14_eco.odb``, drawn by ``flow/image.tcl``): column 0's allocator in blue,
   column 1's in teal, spare clusters in purple, other cells in grey. North is up; the tiles'
   buses enter on the north and west edges, and the cells keep to them, so the east fifth of the
   core holds little more than spares and fill.

Detailed route
--------------

Twelve threads were used because nothing else could run beside the route: its memory rose to
44.3 GB in pass 1, against the machine's 47 GB. The thread count is pinned in the stage's
command line; with eight threads pass 0 had taken 57 minutes (sched-route-4), with twelve it took
39.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
     - Peak memory (GB)
   * - 0
     - 137,702
     - 38 min 44 s
     - 39.3
   * - 1
     - 28,595
     - 29 min 33 s
     - 44.3
   * - 2
     - 24,890
     - 26 min 52 s
     - 44.3
   * - 3
     - 436
     - 8 min 6 s
     - 44.3
   * - 4
     - 11
     - 1 min 10 s
     - 44.3
   * - 5
     - 2
     - 9 s
     - 44.3
   * - 6
     - 0
     - 3 s
     - 44.3

The route ended clean after pass 6, in 1 h 44 min 45 s, with 3,372,178 um of wire and 2,488,508
vias. ``check_antennas`` found no net and no pin violation, after the route and after finish.

Timing on the flow's own extraction
-----------------------------------

``flow/final_report.tcl`` on ``14_eco`` (the routed database as it stands)::

    tns max -2055441.00
    wns max -1312.10

The worst path runs from iteration 1's input valid flag of column 1 to iteration 2's output tail
flag. About 0.9 ns of it is wire, buffered across the column by BUFx16f repeaters, and 1.3 ns is
logic (AOI, AND4, OR3, OR4, AO221 and AO222 levels), against the period of 1.176 ns::

    480.9  g_alloc[1].u_column/first_in_valid[24]$_SDFF_PN0_/CLK
   1405.8  g_alloc[1].u_column/wire11304/Y (BUFx16f_ASAP7_75t_R)
   2867.6  g_alloc[1].u_column/second_out_tail[8]$_DFF_P_/D
  -1312.1  slack (VIOLATED)

Hold at FF is -3.6 ps at worst, on seven endpoints (the report lists no more): four fed from the
``desc_slot3`` inputs, three between registers of the columns. The clock tree's latency is 392 to 516 ps at SS, with a setup skew of 140.5 ps.

The views written from the routed, extracted database give the scheduler's clock pin an insertion
delay of 467.8 ps at SS and 317.2 ps at FF, against 592.0 and 441.2 ps in the views of its clock
tree with estimated wires, on which the top had been balanced until now.

Sign-off (sched-route-5)
------------------------

``signoff run -j 6 signoff/xbar_sched.toml --record`` ran on the routed scheduler. After 83
minutes, in its route check, the system's out-of-memory killer stopped the command's own process
(9.9 GB), because the top's sign-off had been started beside it and the two together needed more
than the machine's 47 GB. The run wrote no ``report.json`` and no row of ``runs/signoff.csv``. Its
log holds the verdicts of every check that had ended:

.. code-block:: text

    PASS  lock, design, structure, equiv, bench, rtl, coverage, gatesim, mutants, crossings,
          placement, grid, parasitics, corners, lvs, power, drc, exceptions, constrained, sdc, ir
    OPEN  size         cells: 1.1624e+05 cells (at most 66000), buffers and ties aside
    FAIL  electrical   slew/func/SS: 1688 pins over; worst g_alloc[1].u_column/_079988_/A1 0.4248 ns (at most 0.32)
                       capacitance/func/SS: 14 pins over; worst g_alloc[1].u_column/_116408_/Y 28.12 fF (at most 23.04)
                       slew/func/FF: 20 pins over; worst ...preferred_vc$_SDFFE_PN0P_/SE 0.3618 ns
    FAIL  slack        setup/func/SS: -1.3121 ns, first_in_valid[24] to second_out_tail[8]; 4364 of 10755 endpoints miss
                       output_setup/func/SS: -0.26546 ns, grant_valid[15] to rbc_valid3[14]; 251 of 739 miss
                       setup/func/FF: -0.45781 ns; hold/func/FF: -0.003377 ns, 3 of 10755 endpoints miss
    FAIL  clocks       slew/func/TT: 88.209 ps (at most 60), spare_5_11_flop/CLK; 2 of 5462 pins over

DRC and LVS pass on the scheduler's own GDS, and static IR drop is 0.24% on VDD and 0.26% on VSS
against the partition's 1.0%. The route check, the goals and the record were not reached. The
misses are the scheduler's size and its allocation loop, as before, and slew on the long wires
of the columns that setup repair could not shorten; the clock slew sits at two spare flops on a
long leaf net.

Rebuild on a new machine (sched-route-6)
----------------------------------------

The build folders of sched-route-5 were lost with the machine that held them. The scheduler was
built again from a clean checkout of commit ``38b43af``, from synthesis on, with six threads
beside the tile's rebuild, toward its global route only. Every figure read before the run was cut
off matched sched-route-3's: placed WNS -1.171 ns, -1.071 ns and TNS -1,910 ns after the clock
tree, a first global route with no overflow in 26 minutes, 2,139 buffers on 1,059 nets in the
slew repair after it, and no overflow in the fresh route after the repairs. The run was cut off
in its global-route stage, with the machine, before its database was saved, so nothing of it
remains; its detailed route, which needs the machine alone, was not started.

Port-enable drain (sched-route-7)
---------------------------------

The netlist with the mirror's stale flags (sched-synth-7, commit ``13cae7d``, 124,173 logic cells)
was placed on a core of 325.08 um, square at 14.7% as before, which the larger netlist makes
10 um wider than sched-route-3's. Placement and the clock tree ran with four threads beside the
tile's rebuild; the global route ran from the saved tree with eight threads beside the tile's
ECO and its sign-off, and took 3 h 10 min. The detailed route was then started alone with
twelve threads. Its first pass was slower than sched-route-5's (60% after 31 minutes, against
39 minutes for all of it, at 35.8 GB), so it could not have ended in the time that was left,
and it was stopped after about 45 minutes in that pass; nothing of it was saved.

.. list-table::
   :header-rows: 1

   * - Stage
     - sched-route-3 and -5 (``d84d182``)
     - sched-route-7 (``13cae7d``)
   * - Core, utilization at floorplan
     - 314.82 um, 14.7%
     - 325.08 um, 15%
   * - Setup WNS after placement (ns)
     - -1.171
     - -1.202
   * - After the clock tree's repair (ns)
     - -1.071
     - -1.191 (TNS -2,431 ns), 768 hold buffers
   * - Global route
     - no overflow
     - no overflow in the first route (30 min) and in the fresh route after the repairs (35 min);
       4,107 buffers on 1,958 nets and 756 on 417 nets in the slew repairs, 94 buffers and 2,405
       cells resized in setup repair, 42 hold buffers
   * - After the global route
     - 19.2%, SLVT 30.6% (flow's count)
     - -1.586 ns (TNS -2,630 ns), 20%, SLVT 30.8% (flow's count), no antenna violation

The worst path after the global route runs from iteration 1's output valid to iteration 2's,
through the column's grant and accept, as in every run before::

    wns max -1585.78
    Startpoint: g_alloc[1].u_column/first_out_valid[5]$_SDFF_PN0_
    Endpoint: g_alloc[1].u_column/second_out_valid[7]$_SDFF_PN0_

The allocation loop misses by more than its own period, so the stale flags do not change what
the scheduler needs, which is a change to the loop (README, "Status"). The detailed route of
this run's global route, on the machine alone for about two and a half hours, is the next step
for the scheduler's sign-off and the top's views.

Detailed route, ECO route and views (sched-route-8)
---------------------------------------------------

The detailed route was run on sched-route-7's saved global route (commit ``5d0eed4``, whose
scheduler flow equals ``13cae7d``'s), alone on the machine with twelve threads, by
``flow/detail_route.tcl`` on gcells twice as wide as the global route's. A 16 GB swap file had
been added to the machine beforehand, because the route's memory reached the machine's 47 GB
in sched-route-5. The route ran to its seventh pass, as the level's settings ask:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
     - Peak memory (GB)
   * - 0
     - 173,412
     - 1 h 04 min
     - 42.5
   * - 1
     - 37,385
     - 53 min
     - 47.3
   * - 2
     - 32,388
     - 47 min
     - 47.3
   * - 3
     - 626
     - 15 min
     - 47.3
   * - 4
     - 25
     - 2 min 47 s
     - 47.3
   * - 5
     - 12
     - 21 s
     - 47.3
   * - 6
     - 1
     - 14 s
     - 47.3
   * - 7
     - 1
     - 6 s
     - 47.3

The route took 3 h 02 min 34 s, against sched-route-5's 1 h 45 min on the netlist without the
stale flags, and left 3,834,428 um of wire, 2,815,269 vias and one violation: an M3 spacing
fault between VSS and ``g_alloc[0].u_column/net14627``. ``check_antennas`` found no net and no
pin violation.

The ECO stage on a level without repairs (``flow/eco.tcl``, commit ``b81604d``) takes up the
wires of the signal nets that the route's report names and routes them again on their guides.
That route walked the whole core again in its first two passes (14 and 15 minutes, 38 and 34
violations among the kept wires around the net) and ended with no violation after its eighth
pass, in 37 minutes at up to 47.8 GB, with 3,834,432 um of wire. The far-load round does no
repair on the scheduler and saved the database with its fill as ``14_eco``. Extraction, GDS and
the views at SS, TT and FF, each corner in a session of its own, followed.

Timing on the flow's extraction of ``14_eco`` (``flow/final_report.tcl``)::

    tns max -2916094.00
    wns max -1739.02
    Startpoint: g_alloc[1].u_column/oldest[31]$_SDFF_PN0_
    Endpoint: g_alloc[1].u_column/second_out_valid[7]$_SDFF_PN0_

The worst path is the allocation loop, as in every run before, 0.43 ns worse than
sched-route-5's: one AO222x2 in column 1 drives 77 fF of wire with a slew of 338 ps, and the
OA211x2 that it feeds takes 673 ps. Setup repair at the global route was bounded to the
worst paths (``setup_repair_args``) and the scheduler runs no ECO repair, so that wire was
never buffered.

Hold at FF misses by 30.4 ps at worst, from ``first_in_drop[10]`` to ``entry_vc[15]`` of column 1;
the report lists its 20 worst endpoints and all miss. The tree's latency at SS runs from 269 ps
(a spare flop) to 603 ps inside column 1, a spread of 334 ps, and the clock report gives a
hold skew of -190 ps on its worst pair of registers. The hold paths themselves were not traced.

The views give the scheduler's clock pin an insertion delay of 550.0 ps at SS and 371.4 ps at
FF, against 648.8 and 484.2 ps in the views of the global route on which the top was placed in
plane-place-3. The abstract is the same as that of the global route's views, line for line.

Sign-off of sched-route-8
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/xbar_sched.toml --out build/signoff/xbar_sched_route8`` ran on commit
``b81604d`` beside the top's placement and clock tree, and was stopped after 88 minutes, in its
IR drop and route checks, so that CI would have the machine; IR drop, the route check, goals and
the record were not reached. The verdicts of the checks that had ended:

.. code-block:: text

    PASS  lock, design, structure, equiv, bench (15 of 15), rtl, coverage, placement, gatesim,
          mutants, crossings, lvs, drc, parasitics, corners, grid, exceptions, constrained, sdc, power
    OPEN  size         cells: 1.2417e+05 cells (at most 66000), buffers and ties aside
    FAIL  electrical   slew/func/SS: 2833 pins over; worst g_alloc[1].u_column/_085296_/C 1.332 ns
                       capacitance/func/SS: 7 pins over; worst g_alloc[1].u_column/_114232_/Y 62.35 fF (at most 46.08)
    FAIL  slack        setup/func/SS: -1.739 ns, oldest[31] to second_out_valid[7]; 5213 of 11211 endpoints miss
                       output_setup/func/SS: -0.27393 ns, grant_out[17] to gnt_out3[17]; 251 of 739 miss
                       hold/func/FF: -0.03037 ns, first_in_drop[10] to entry_vc[15]/SI; 28 of 11211 miss
    FAIL  clocks       port_skew/func/SS/clk: 0.07967 ns (at most 0.0588); 35 of 3149 port registers over
                       slew/func/TT: 66.612 ps (at most 60), spare_6_7_flop/CLK; 1 of 5690 pins over

Mutant survivors: 11 (``rtl/xbar_sched_column.sv`` line 695, the reset condition of column 1's
grant register) and 19 (``rtl/xbar_rr_arbiter.sv`` line 25, one bit of an arbiter's state held
at 0). The failures are the rows of ``signoff/pending``. The slew, capacitance and hold misses
need an ECO repair on the extracted wires, which the scheduler does not yet run: its settings
turned it off because each round rerouted every net, and the partial route of this run shows
that a route of a few nets ends in about 40 minutes.

Rebuild with the ECO on extracted wires (sched-route-9)
-------------------------------------------------------

The build folders of sched-route-8 were lost with the machine that held them, its routed database
and views among them. The scheduler was built again from a clean checkout, from synthesis on,
with six threads to its clock tree and seven for its global route, beside the tile's rebuild, on
the flow of commit ``ea40b75``. That flow differs from sched-route-8's in three ways, each taken
from what sched-route-8's extraction and sign-off showed:

- the ECO round on the extracted wires now runs on the scheduler (``eco_repair 1``): slew
  repair 10% under the limit, setup repair bounded to the worst paths as at the other stages
  (``eco_setup_args``), hold repair, and a partial route of the nets of the cells that it adds,
  resizes or moves and of the cells within 2 um of them, with the nets of any violation that the
  detailed route left; then the far-load round with clock buffers at slow sinks, as on the tile;
- the global route repairs slew 25% under the limit, as the tile's does, in place of 10%
  (sched-route-8's route lengthened nets past the limit on 2,833 pins);
- the clock tree stage and each final report print how many registers on port paths are
  clocked further than 5% of the period from the mean arrival of all registers.

Synthesis (45 minutes, nearly all of it in ABC on the two columns), placement (10 minutes) and the
clock tree (23 minutes) gave the figures of sched-route-7, whose flow these stages share: after the tree's repair WNS -1.191 ns and
TNS -2,431 ns, with 768 hold buffers, 19,687 um2 of cells (19%) and SLVT 30.8% by the flow's count.
The port-register report on the tree, with wires estimated from placement::

    port_skew: slow mean 503.4 ps, 3149 port registers, 0 early and 0 late by over 58.8 ps, furthest cfg_rdata[16]$_SDFF_PN0_/CLK at +32.5 ps
    port_skew: fast mean 320.0 ps, 3149 port registers, 0 early and 0 late by over 58.8 ps, furthest cfg_rdata[31]$_SDFF_PN0_/CLK at +30.1 ps

The tree itself therefore keeps the port registers within the limit; sched-route-8's port skew of
79.7 ps at sign-off arose between this estimate and the routed, extracted clock wires, and the
registers over the limit there were not listed.

The global route started from that tree with seven threads. Its first route took 38 minutes, with
no overflow left at its end; the slew repair on the routed wires that follows, now 25% under the
limit, was then still on its first report line after 2 h 19 min, at one thread. A stack sample
showed it inside ``repairNetWire``, where each new repeater asks the global router to route its
nets again (``GlobalRouter::updateDirtyRoutes``) and the router checks the usage of every edge of
the grid (``FastRouteCore::check2DEdgesUsage``), so the repair's time grows with the number of
repeaters times the size of the grid. The stage was stopped and nothing of it was saved.

The global route now first repairs slew on wires estimated from placement, at the same margin,
routes those repairs, and only then repairs on the routed wires, which should then find far fewer
nets (``route_estimate_slew_margin`` in the scheduler's settings). The stage was started again from
the saved tree with eight threads. Its first route again took 38 minutes and ended with no
overflow, and the repair on estimated wires took about 15 minutes::

    [INFO RSZ-0034] Found 3161 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 197 instances.
    [INFO RSZ-0038] Inserted 6181 buffers in 3004 nets.

The legalization after it then stopped with a segmentation fault in
``GlobalRouter::addDirtyNet``, called from ``detailed_placement`` through the router's callback
on moved cells: the incremental route had been started after the repair, so the router did not
know the nets that the repair had made. The stage now starts the incremental route before that
repair, as the ECO does before its repairs. A check of that order on the tile's tree (first route,
repair on estimated wires at a 60% margin, legalization, incremental route, repair on routed
wires at 25%, in one OpenROAD session with eight threads from the tile's ``10_cts`` of
tile-route-14, saving nothing) ran through without a fault: the repair on estimated wires
inserted 3,936 buffers on 1,837 nets (2,214 slew violations), the legalization moved cells by 8.9
um at most, and the repair on routed wires that followed found nothing left to repair. The
scheduler's global route in this order was not run, so its database, detailed route, ECO, views
and sign-off are still to come.

Global route in the corrected order (sched-route-10)
----------------------------------------------------

The build folders of sched-route-9 were lost with the machine that held them. The scheduler was
built again from a clean checkout of commit ``d73d5a8``: synthesis (58 minutes, again nearly all
of it in ABC on the two columns), then placement and the clock tree with four threads beside the
tile's rebuild (48 minutes). Every figure came out as sched-route-9's: WNS -1.320 ns (TNS -2,382
ns) after placement's repair, -1.191 ns (TNS -2,431 ns) after the tree's, 768 hold buffers,
19,687 um2 (19%), and no port register further than 32.5 ps (SS) and 30.1 ps (FF) from the mean
clock arrival.

The global route then ran from that tree with eight threads in the order of ``ded0479``: the
incremental route started before the repair on estimated wires, and the legalization after that
repair ran through without the segmentation fault of sched-route-9. The first route again ended
with no overflow, and the repair on estimated wires 25% under
the limit again found 3,161 slew violations and inserted 6,181 buffers on 3,004 nets. The repair on
the routed wires that follows was again rerouting the grid for each repeater
(``GlobalRouter::updateDirtyRoutes`` into ``FastRouteCore::check2DEdgesUsage``, in two stack
samples) 40 minutes after it started, still on its first report line, so the estimated wires at
that margin leave too many nets for it. The stage was stopped and nothing of it was saved.

The repair on estimated wires now aims 50% under the limit (``route_estimate_slew_margin`` in
the scheduler's settings); a check of the same order on the tile's tree at 60% had left nothing
for the repair on routed wires. The stage was started again from the saved tree with eight
threads. Its first route ended with no overflow, 4,217,608 um of wire and 43.8% of the
adjusted capacity used (34 minutes of routing), and the repair on estimated wires found 9,548
slew violations and inserted 22,345 buffers on 8,893 nets (1,510 cells resized).
The incremental route of those repairs, after the legalization, took about an hour with no
overflow reported. The repair on the routed wires that follows then found 181,197 nets to check
and was again rerouting the grid for each repair (``GlobalRouter::updateDirtyRoutes`` into
``FastRouteCore::run``, in a stack sample) and still on its first report line 22 minutes after it
started, when the session's time ran out and the stage was stopped; nothing of it was saved. So
even at a 50% margin the repair on routed wires at global route is too slow for the scheduler. The
next form to try leaves it out at this level and relies on the repair on estimated wires and the
ECO on extracted wires after the detailed route.

Repair on estimated wires before the first route (sched-route-11)
-----------------------------------------------------------------

The build folders of sched-route-10 were lost with the machine that held them. The scheduler's
netlist was taken from the synthesis that ``.ci/run`` had made on a clean clone of ``85e9fc8``
on this machine (the same rule, RTL and configuration as the flow's synthesis, with two
threads), and placement and the clock tree ran again from it with eight threads in 27 minutes.
They gave sched-route-10's figures: WNS -1.191 ns after the tree's repair, 768 hold buffers,
19,687 um2 (19%), SLVT 30.8% by the flow's count, and no port register further than 32.5 ps
(SS) and 30.1 ps (FF) from the mean clock arrival.

The global route was run in the form that sched-route-10's record named, with the repair on
estimated wires moved before the first route: repair at 50% under the slew limit on wires
estimated from placement, legalization, the first route, and no repair on routed wires, with
no fresh route after the timing repairs. The repair again found 9,548 slew violations and
inserted 22,345 buffers on 8,893 nets (1,510 cells resized). The first route then needed all
30 of its extra iterations and 1 h 50 min 52 s (against 34 minutes without those buffers in
sched-route-10), and ended with 14 overflows (6 on M4, 4 on M5, 4 on M6), 4,441,139 um of wire
(against 4,217,608) and 45.6% of the adjusted capacity used. Timing on its wires was far
worse than on any route before::

    Found 5349 endpoints with setup violations.
        0* | ... | -5775.478 | -5222009.0 | ... | g_alloc\[1\].u_column/first_out_valid\[0\]$_SDFF_PN0_/D
      200+ | ... | -4608.695 | -4579675.0 | ... | g_alloc\[1\].u_column/first_out_valid\[2\]$_SDFF_PN0_/D

A probe in a scratch folder ran the same repair on the saved clock tree and timed it on the
placement's estimate: WNS -1.216 ns before it and -1.223 ns after it, so the loss of 4.5 ns
lies in the route of the crowded core, not in the repeaters' own delay. After the setup repair
the stage was again rerouting the grid for each change (``GlobalRouter::updateDirtyRoutes``
under ``EstimateParasitics::updateParasitics``, in a stack sample), and it was stopped 2 h 17
min after it started; nothing of it was saved, and its paths were not traced further.

The estimate repair is therefore taken out of the flow again. The scheduler's global route
goes back to the form that finished in sched-route-7: the repair on routed wires 10% under the
limit, the timing repairs, a fresh route and the same repair on its wires, with the ECO on the
extracted wires after the detailed route for what the route lengthens past the limit.

Global route in sched-route-7's form (sched-route-12)
------------------------------------------------------

Placement and the clock tree ran again from the same netlist with eight threads, since the
level's settings, an input of every stage from placement on, had changed; they gave the same
figures as sched-route-11. The global route then ran in the form that finished in sched-route-7
(``route_slew_margin`` 10, fresh route after the repairs, no repair on estimated wires). Its
first route ended with no overflow in 41 min 58 s, after 16 of its extra iterations, with
4,217,608 um of wire and 43.8% of the adjusted capacity used, as in sched-route-10. The repair
on routed wires 10% under the limit that follows, over 158,852 nets, was again rerouting the
grid for each repair (``GlobalRouter::updateDirtyRoutes`` into ``FastRouteCore::run``, in a
stack sample 25 minutes in) and had not printed its second report line 65 minutes in, when
this record was written. sched-route-7's repair in the same form had ended with 4,107 buffers on
1,958 nets; how long it took was not recorded. The stage was left running; its database, the
detailed route, the ECO, the views and the sign-off are still to come.

A probe in a scratch folder (``build/probe``, not part of the flow) tries a cheaper form of the
same repair from the same tree: the first route, its parasitics written to SPEF and read back,
so that the resizer estimates only the nets that it changes instead of routing the grid again,
the repair 10% under the limit, then the incremental route and the timing on its wires. It was
started beside the stage and had not ended when this record was written.
