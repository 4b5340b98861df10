Design review
=============

The plan was reviewed against the requirements before design work started. Each finding below
came with a failing case worked through the plan, and the plan was fixed before the RTL. The last
column names the test or run that covers the fix. R13 to R18 came from a second review of the
plan, made once the RTL and the first layouts existed. Each case was built as a directed test and
run on the design as it stood, and the design was changed only where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Uniform single-flit load at full rate with only the head of each per-VC FIFO visible to the
       scheduler. Each column then acts as a 32-input, 16-output FIFO switch and reaches 76 to 78%
       busy on one VC and 86 to 87% on both.
     - high
     - Window scheduling: every row-buffer entry requests its own output, with order kept per
       input, output and VC.
     - Reference model, both workloads; testbench run ``test=workload`` (``FIGURE
       output_busy_min_pct``, goal at least 90)
   * - R2
     - All traffic on VC 0. With one entry kept per VC, ``ROW_DEPTH`` 3 leaves two entries for one
       VC, and a 5-cycle slot loop allows 0.4 flit per cycle per input and column against 0.45
       needed.
     - high
     - The row-buffer credit returns with the first committed grant of a flit, which makes the slot
       loop 4 cycles. ``ROW_DEPTH`` stays the size parameter, set by the first synthesis.
     - Reference model sweep over ``ROW_DEPTH`` 2 to 4; testbench run ``test=single_vc``
   * - R3
     - An idle plane and one 5-flit packet from port 1 to port 3. The throttled slot loop launched
       its flits 2, 3, 7, 8 and 12 cycles after the head, and the fifth left 15 cycles after it
       arrived.
     - high
     - ``idle_latency_max_cycles`` covers every flit of a lone packet of the longest length (3
       flits), and a lone stream must not be throttled past 14 cycles.
     - Testbench run ``test=idle_latency`` (``FIGURE idle_latency_max_cycles``, goal at most 14);
       reference model
   * - R4
     - Output 3 VC 0 free after iteration 1 of allocation a. In the next cycle iteration 2 of a
       admits packet Q's head while iteration 1 of a+1 admits packet P's head from another input.
       Both own the VC and their flits interleave.
     - high
     - Second cancel rule: a head admitted to an output VC by iteration 2 of a cancels a head
       admitted to the same VC by iteration 1 of a+1.
     - Murphi model (one owner per output VC); testbench runs ``test=alloc_races`` and
       ``test=credit_edge``; packet check on every output in every run
   * - R5
     - A downstream that returns one VC 0 credit every 4 cycles, shared by inputs 1 and 2. With the
       last credit kept from iteration 1, the output never matched in iteration 1, its pointer
       never moved, and input 2 starved.
     - high
     - Iteration 1 may spend the last credit; iteration 2 uses an output only when it holds two.
     - Murphi model (no credit overdrawn, bounded progress); testbench runs
       ``test=slow_downstream``, ``test=credit_edge`` and ``test=fairness``
   * - R6
     - Port 20 disabled under uniform load. Flits queued for it were never drained, held their
       slots and VOQs, and the plane stopped within about a hundred cycles.
     - high
     - Packets for a disabled output are discarded whole at the ingress, and queued ones are drained
       by grants with the drop bit. The grant enable sits at the commit point.
     - Testbench runs ``test=port_enable`` and ``test=drain``
   * - R7
     - ``rst_n`` pulsed in mid-traffic. An adapter left reset early and sent a flit into a port
       register still in reset, and a ``tx_credit`` pulse during reset was lost.
     - high
     - Credits start at zero on both sides; the plane advertises its buffers after reset and the
       adapter returns credits only after the first ``rx_credit`` pulse. The interface states what
       the plane ignores in reset.
     - Testbench run ``test=reset``, with a transfer in the first cycle after reset ends
   * - R8
     - A crossing register added only on tile 0's grant path. Flits of two crossbar cycles met at
       output 8's merge in one cycle and one was lost.
     - medium
     - A register added on a grant, row-bus or column-channel path is added on the same path of all
       four tiles.
     - Assertion at every merge, in every testbench run
   * - R9
     - Eight RAMs of 6.08 x 16.8 um with pins facing the logic need 134 um in one column, more than
       a tile's side, and block M1 to M4 under the port nets.
     - medium
     - The floorplan document derives the RAM arrangement and the layers on which port nets cross
       it.
     - Tile floorplan run; macro checks of ``signoff run --early``; CI floorplan check. The
       routed tile (tile-route-2, ``runs/xbar_tile_route.rst``) showed two more faults at the RAMs:
       pins under an M5 track could not be reached (DRT-0255), and 784 port pins on every track
       overflowed global routing at the port edge. Both are fixed in the floorplan. Later, RAM pins
       18 nm off the M4 tracks gave 1,180 rect-only faults (tile-route-3); with the RAMs on the
       M4 grid the tile routed clean (tile-route-4). Its sign-off run found 1.9% of drop at the
       RAMs, fed by one M5 strap each; with three M5 supply pairs on each RAM the routed tile of
       tile-route-6 read 0.92% on VDD and 1.12% on VSS at sign-off, the worst now beside the
       RAM access channel, so the partition's 1.0% is still missed on VSS.
   * - R10
     - Tile 3's 784 port nets planned on M7 over the scheduler need 50 to 74 um of its width and
       crowd out the straps that feed it.
     - high
     - Ports of tiles 2 and 3 run in top-level area on every layer (corridor and band below the
       notch); M7 over partitions carries supply straps only, and the scheduler moves below the band.
     - Top global route (plane-place-2): 30,732 overflows, most in the band and east of the
       scheduler, on the planned scheduler abstract. Open until the scheduler's real size is
       known; the top has not been routed on the routed tile. With the scheduler at 248.94 um
       (plane-route-2, ``runs/xbar_plane_route.rst``) the top's global route has no overflow,
       and its detailed route has not been run to the end. With the scheduler at 314.82 um
       (plane-route-3) the band and corridor route, and the 385 overflows are on one clock net
       of the top across tile 2. With clock waypoints the top routed in detail (plane-route-4),
       and with its M5 straps clear of the partitions' edges it routed clean in three passes
       (plane-route-5), the scheduler's routed layout in its GDS.
   * - R11
     - Each tile's 220 scheduler wires left from its outer horizontal edge and could reach the
       scheduler only lengthwise through a 12 um channel.
     - high
     - Top-level strips of about 10 um along the array's north and south sides carry these buses.
     - Top global route (plane-place-2): under 400 of the overflows lie in the channels, strips
       and corridor together. ``make targets-plane`` measures 8.64 to 8.67 um between tiles and
       11.88 um from tile 2 to the scheduler.
   * - R12
     - Area recomputed with SDFHx1 scan flops, real cell sizes, repair growth and RAM hold buffers:
       a tile needs about 10,500 um2, not 8,500, and the scheduler about 5,600.
     - medium
     - Budgets corrected; outline, channels, strips, corridor and band are derived from the first
       synthesis.
     - First synthesis record under ``runs/``. Later runs: the tile has 45,918 cells (50,302
       with the late-credit rework) and uses 53% of its core after the clock tree; the scheduler
       has 109,571 cells, far over its plan (``runs/xbar_sched_place.rst``), 140,649 with the
       per-VC grant pointers of R16 and 127,147 with its output VC state rebuilt at the start of
       the cycle (``runs/xbar_sched_synthesis.rst``). Open: the scheduler's allocation rules
       take more cells than its bar allows. Its wires set its area too: global route overflowed
       on square cores at 50%, 33% and 27%, and had none at 23.5% (248.94 um, sched-route-1,
       ``runs/xbar_sched_place.rst``), but there it used 42% of the full track capacity and its
       detailed route ran out of memory in its first pass (sched-route-2). At 14.7% (314.82 um,
       sched-route-3) it uses 32.3%, about what the tile routes clean with, but its detailed route
       grew to 45 GB at 60% of its first pass and was stopped. On gcells twice as wide and with
       the machine to itself, it routed clean after 7 passes at up to 44.3 GB (sched-route-5,
       ``runs/xbar_sched_route.rst``). It stays open: the scheduler is still over its size bar,
       and its allocation loop misses the clock by 1.312 ns.
   * - R13
     - ``ROW_DEPTH`` 3 with one slot kept per VC and one shared. Inputs 0 and 1 each hold a
       request, a single-flit response and the head of a two-flit response, crossed over
       outputs 2 and 3, and the downstreams hold back request credits until responses arrive.
       Both heads are granted and a second request takes each freed slot, so neither tail finds
       a slot and the responses wait behind requests for ever.
     - high
     - While a VC's open packet has no flit left in the row buffer, the ingress keeps a free
       slot for that VC in that column, counting the credit in the cycle it arrives. Keeping the
       slot from the head's launch instead deadlocks at ``ROW_DEPTH`` 2.
     - Murphi slot and pipeline models at ``ROW_DEPTH`` 2 to 4 (``make model``; ``make
       model-bad`` finds the old rule's deadlock); testbench run ``test=credit_edge``
       (crossed responses, both columns)
   * - R14
     - Iteration 2 of allocation a and iteration 1 of a+1 pick heads for one output VC with two
       credits. If the row-buffer credit left with the pick, the cancelled head's slot would be
       reused and the head overwritten.
     - high
     - Already handled: a pick holds its entry, and the grant and its row-buffer credit are
       registered only when the pick commits at the start of the next cycle.
     - Testbench run ``test=alloc_races`` (cancelled heads, both columns and VCs, offsets 0 to
       3); seen to fail on a copy of the RTL that returns the credit with the pick
   * - R15
     - Port 5 is disabled after the head of a three-flit packet to port 9 is granted. The port
       refused the rest and returned no credits, so output 9 VC 0 stayed owned and the adapter
       could not finish the packet.
     - high
     - A disabled input completes the packet open on each VC, discards later packets whole and
       returns every credit as usual. Only a reset frees an output VC whose tail never comes.
     - Testbench run ``test=port_enable`` (input disabled in mid-packet); run ``test=drain``
       checks full credits on every port, disabled ones included
   * - R16
     - Inputs 30, 31 and 0 keep a response backlog for output 5, inputs 1 and 2 send single-flit
       requests to it, and the downstream returns one request credit every 20 cycles. With one
       grant pointer for both VCs, input 2 was served twice while input 1 was served 62 times.
     - high
     - Each output keeps a grant pointer per VC and a VC pointer, moved only by surviving
       iteration-1 accepts.
     - Testbench runs ``test=fairness`` (starvation phase, every request within 400 cycles) and
       ``test=arbitration`` (reference allocator with the same pointers)
   * - R17
     - Change 1 of stepping B gates the grant enable in the cycle of a ``PORT_ENABLE`` write and
       the next. If a pick of the cycle before had already sent its row-buffer credit, removing
       its allocation would lose the flit, and leaving it would let the flit reach the port.
     - high
     - Already handled: the pick made in the cycle before the write commits only in the write
       cycle, so the gate withdraws it before its credit leaves and no head reaches the port.
     - Separate bench ``tb/xbar_grant_gate_tb.sv`` (forces the grant enable low in both cycles in
       runs ``drain``, ``config``, ``port_enable`` and ``reset``); without the gate it sees heads
       at the disabled port four cycles after the write
   * - R18
     - The plane advertised its credits three cycles after the release of ``rst_n``. An adapter
       that left its own reset 16 cycles later counted 3 of 16 credits per VC, for good.
     - high
     - The first ``rx<p>_credit`` pulse comes in cycles 17 to 24 of the release, and every
       adapter must count pulses from cycle 16 on.
     - Testbench run ``test=reset`` (adapters of ports 0 and 21 released in cycle 16, and the
       window checked at every reset)
