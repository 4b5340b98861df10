kayonza-xbar plane: specification and plan
==========================================

The plane is a 32-port crossbar with a single clock, built in ASAP7 for 850 MHz (1.176 ns) at the
SS corner (0.63 V, 100 C). Eight of these planes sit side by side in the scale-up switch die, which
sprays packets over them. Every port moves one 46-bit flit per cycle in each direction under
credit flow control on two VCs, VC 0 for requests and VC 1 for responses. What is seen at the
pins and registers is specified in the interface document; this document explains how the plane
is built, floorplanned and clocked, and derives its sizes and budgets.

The plane is a tiled row-column crossbar with a central allocator. Row buses, column channels and
per-tile subswitches follow the tiled fabric described in "Design and Analysis of High-Radix Router
Switch Fabrics" (chapter 2, the tile-based fabric, and chapter 5, the 32-port design), and the split
into identical hardened tiles follows "A Chiplet-based Ultra-High-Radix Router Design" (section 4). Four identical tile partitions form a 2x2 array, a scheduler partition allocates
the crossbar, and the top level holds the configuration engine, the reset synchronizer and the
wiring between partitions.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Top
     - ``xbar_plane``
     - 1
     - Configuration engine ``u_cfg`` (``xbar_cfg``), reset synchronizer ``u_reset_sync``
       (``xbar_reset_sync``), reset fan-out registers, crossings between partitions
   * - Tile
     - ``xbar_tile``
     - ``u_tile0`` to ``u_tile3``
     - Eight ports of ingress with their RAMs, row buffer, 16x16 subswitch, column channel,
       two-row merge and egress
   * - Scheduler
     - ``xbar_sched``
     - ``u_sched``
     - Row-buffer mirror, VC arbitration, two separable allocators (one per column), egress
       credits, output VC owners, round-robin pointers, port enables

The tiles and the scheduler are hardened once each. A tile is placed four times, mirrored as
the array needs, so a tile knows its place only from two straps: ``tile_id`` (0 to 3) and
``cfg_divert`` (1 on tile 0 only).

Numbering
~~~~~~~~~

Tile k owns global ports 8k to 8k+7. Tiles 1 and 3 are mirrored about the horizontal axis, so
their pins run backwards, and the top wires local port j of tile k to global port
8k + (k odd ? 7 - j : j). A destination d therefore lies in tile d[4:3] at local port
d[2:0] XOR {3{d[3]}}.

The array has two rows and two columns. Row 0 is tiles 0 and 3 (north), row 1 is tiles 1 and 2
(south). Column 0 is tiles 0 and 1 (outputs 0 to 15), column 1 is tiles 2 and 3 (outputs 16 to
31), so the destination column is d[4]. Inside a column an output is numbered o = {row, j}, and
inside a row an input is numbered i = {column of its tile, j}. The scheduler numbers the 32
inputs of a column n = {row, i}.

For example, a head on global port 13 for destination 22 enters tile 1 at local port 2 (row 1,
column 0, so i = 2 and n = 18). Its destination lies in tile 2, column 1, at local port 6, so
o = {1, 6} = 14. The flit crosses the row bus to tile 2, the row-1 tile of column 1, and waits
there in the row buffer of input 2.

Pipeline
--------

A flit that meets no contention passes through ten stages. Cycle numbers count from the cycle in
which the flit is on the ``rx`` pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Action
   * - 0
     - Ingress
     - Flit captured in the port register
   * - 1
     - Ingress
     - Written into the port's 32x46 RAM; link and metadata (head, tail, output o) in flops
   * - 2
     - Ingress
     - Launch arbiter picks a VOQ head whose row-buffer slot is free, issues the RAM read and
       registers the descriptor
   * - 3
     - Ingress, scheduler
     - RAM data into the row-bus register; descriptor crosses and is registered in the scheduler
   * - 4
     - Row bus, scheduler
     - Flit crosses to the tile of its destination column and is written into the row buffer;
       iteration 1 of allocation
   * - 5
     - Scheduler
     - Iteration 2 on the ports left unmatched; the merged matching is registered
   * - 6
     - Tile
     - Grant crosses and is registered in the tile that holds the row buffer
   * - 7
     - Subswitch
     - Row-buffer read and 16x16 selection into the column-channel register
   * - 8
     - Merge
     - Column channel crosses to the output's tile; 2:1 merge into the ``tx`` register
   * - 9
     - Pins
     - Flit on the ``tx`` pins

On an idle plane the flit does better than the table. Iteration 2 of the allocation that started
in cycle 3 also sees an entry that reached the mirror in cycle 4, so it grants the flit in cycle
4, and the flit leaves in cycle 8. The zero-load latency of a head is therefore 8 cycles, against a
limit of 14. Every crossing
between partitions is launched by a flop in one partition and captured by a flop in the other,
with one exception: a row-buffer credit leaves a scheduler flop and goes straight into the
ingress launch arbiter in the cycle it arrives. The spare five cycles of latency are kept for
crossing registers that timing may still need. A register added on a grant, row-bus or
column-channel path must be added on the same path of all four tiles, because the flits of one
crossbar cycle must meet at the merge in the same cycle.

Workload
--------

The plane carries the die's memory traffic: read requests and write requests on VC 0, read
responses and write acknowledges on VC 1. Each 64-byte line is spread over the eight planes, so a
plane sees a head and two data flits of each line. With no measured mix at hand we take half reads
and half writes. Every request then finds its response on the same plane, and each VC carries half
of the flits. That gives the mix below, with a mean of two flits a packet and half the flits
on each VC.

.. list-table::
   :header-rows: 1

   * - Packet
     - VC
     - Flits
     - Share of packets
   * - Read request
     - 0
     - 1
     - 25%
   * - Write request
     - 0
     - 3
     - 25%
   * - Read response
     - 1
     - 3
     - 25%
   * - Write acknowledge
     - 1
     - 1
     - 25%

The throughput workload offers a flit on every input in every cycle in which the input holds a
credit, with destinations uniform over the 32 outputs. ``output_busy_min_pct`` is the share of
cycles in which the least busy output sends a flit, over the measurement window. A second workload
puts all traffic on VC 0 with the same lengths. ``idle_latency_max_cycles`` is the largest latency
from ``rx`` pins to ``tx`` pins of any flit of a lone 3-flit packet on an idle plane, over all input
and output pairs and both VCs. The targets are at least 90% and at most 14 cycles.

Ingress
-------

Each port has a 32-entry RAM (``xbar_ram_32x46`` around the kit's two-port register file). VC v
owns addresses 16v to 16v+15 and a 16-bit free map. Inside each VC two linked-list virtual output
queues, one per destination column, share the 16 entries. Next pointers and the per-entry
metadata that the launch arbiter needs before the RAM is read (head, tail, output o) are kept in
flops, so the descriptor can leave in the same cycle as the RAM read.

A head chooses its packet's queue, and body flits on the same VC follow it, because flits of one
packet on one VC arrive in order with nothing of the same VC in between. The ingress keeps, per
VC, the open packet's queue, output and discard flag.

The launch arbiter serves one VOQ a cycle per port, round-robin over the four (column, VC) queues
whose head flit can get a row-buffer slot. A flit for the tile's own column goes to the tile's own
row buffer, and a flit for the other column goes out on the row bus to the row partner. Both
paths keep the row-bus register, so their latencies are equal.

Row-buffer slots
~~~~~~~~~~~~~~~~

For each (port, column) the ingress owns ``ROW_DEPTH`` slots of the row buffer in the tile of that
column. It keeps a busy bit and the VC of each busy slot, and always takes the lowest free slot.
One slot is kept for each VC, so a response never waits behind requests for a slot: VC v may take
a slot only if, after taking it, the other VC still has a slot of its own or a free one. At
``ROW_DEPTH`` 3 a single VC can therefore hold two slots, and the two VCs together three.

A VC also keeps a slot for its open packet, which is a packet whose flit without a tail has been
launched to the column and whose tail has not. Once the packet's last launched flit has left the
row buffer, its VC keeps a free slot for the packet's next flit, and the other VC may take a slot
only if a free one is still left after the take. A VC's flits to one column leave its VOQ in
order, so the VC's next launch to that column is always that next flit. Per column and VC the
ingress marks the slot of the open packet's last flit while that flit is in the row buffer, and
sets a kept bit when the slot's credit comes back. The VC's next launch to the column clears the
kept bit and moves the mark to its own slot, or drops it for a tail.

Without the kept slot, responses can deadlock behind requests when a downstream returns request
credits only after its responses have come in. Take ``ROW_DEPTH`` 3 and two inputs of one column.
Input 1 holds a request, a single-flit response S1 for output 4 and the head of a 3-flit response
A for output 3. Input 2 holds a request, a single-flit response S2 for output 3 and the head of a
3-flit response B for output 4. A and B win their outputs in the same allocation, and each frees
its slot. With the reservation alone a second request takes each freed slot, because S1 and S2
still hold a slot for VC 1. A's next flit then waits for S1's slot, S1 waits for B's packet to end
on output 4, B's next flit waits for S2's slot, and S2 waits for A's packet. With the kept slot,
A's and B's second flits take the freed slots and both packets finish.

The two rules keep the number of free slots at least equal to the number of VCs that need one. A
VC needs one when it holds no slot, or when it keeps one for its open packet. A take is allowed
only if the count still holds after it, and a flit that leaves the row buffer adds one free slot
and at most one VC that needs it. A VC that needs a slot can therefore always launch at once. In
particular, the next flit of a packet that owns an output VC reaches the row buffer as soon as the
flit before it has left, and it waits only for egress credit from then on.

The slot is kept from the moment that the open packet's flit leaves the row buffer, not from its
launch. Kept from the launch, a packet whose head still waits for its output would hold a second
slot, and at ``ROW_DEPTH`` 2 or 3 a response could then wait behind that request head, which is
the dependency that the slot kept per VC is there to remove. The marks and kept bits are flops, so
they enter the allow bits of every credit case from state, and the late row-buffer credit still
only selects among them.

The scheduler returns the slot with the first committed grant of its flit, not when the tile
reads it. When iteration 1 grants the flit, the loop from a launch to the next launch into the
same slot is 4 cycles: launch in cycle 2, iteration 1 in cycle 4, cancel check and credit register
in cycle 5, and a new launch in cycle 6. The slot is read in cycle 7, and the new flit is written
at the end of cycle 8 at the earliest. When iteration 2 grants the flit in its first cycle in the
mirror, the pick commits in cycle 4 and the loop is 3 cycles. The slot is then read in cycle 6,
and the new flit is written at the end of cycle 7 at the earliest. In both cases an entry is never
overwritten before it is read. With two slots for one VC, one input moves at most two flits of one
VC toward one column in any three cycles.

Credits on the ingress side
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress keeps, per VC, a count of the entries that it owes the adapter. Reset sets it to 16
(14 for VC 1 of port 0 on tile 0, whose other two entries are kept for configuration replies),
so the advertisement after reset uses the same path as any later credit. One ``rx_credit`` pulse
per VC leaves per cycle while the count is not zero, whether the port is enabled or not. A launch
adds one to the count, and so does a flit that the ingress discards.

After reset the first pulse is held back, because an adapter may leave its own reset as late as
cycle 16 of the release. The top's synchronizer and the tile's reset register take cycles 0 to 2,
a 5-bit counter in each tile then waits 17 cycles, and the ingress registers the pulse, so every
port sends its first pulse in cycle 20. That is inside the window of cycles 17 to 24 that the
interface allows, and leaves room for a register that timing might still add on the reset path.

Row buffer and subswitch
------------------------

The tile at row r and column c holds, for each of the row's 16 inputs, ``ROW_DEPTH`` entries of
46 bits. An entry is written by the tile's own launches (inputs 8c to 8c+7) or by the row-bus
lanes from the row partner. Each entry has its own clock gate (``xbar_clock_gate``), which saves
the hold mux of 46 flops.

Every entry asks for its own output (window scheduling), and the scheduler keeps order per input,
output and VC. A flit that waits for a busy output therefore does not block the flits behind it
that go elsewhere. Without the window, each column behaves as a 32-input, 16-output switch with
FIFO inputs and saturates near 78% on one VC.

The grant register holds, per row input, a valid bit, the slot, the output o and a drop bit. In
cycle 7 each input's granted slot is read and the 16x16 subswitch steers it to lane o of the
column-channel register. Lanes whose row matches the tile's own row go to its own merge, and the
others cross to the column partner. The merge is a 2:1 select per output, since an output is
granted at most once per crossbar cycle. An assertion at every merge checks this. A grant with
the drop bit set reads its entry and produces no valid lane.

Scheduler
---------

The scheduler mirrors every row-buffer entry (valid, VC, head, tail, output and the age order
among the entries of one input in one column). It also holds, per output and VC, the egress
credit counter (6 bits), an owned bit, a drain flag and a grant pointer, per output a VC pointer,
per input an accept pointer, and the scheduler's copy of ``PORT_ENABLE``.

VC arbitration
~~~~~~~~~~~~~~

An entry is live while it is valid and not held by an iteration-1 pick that still waits for its
commit. A live entry requests its output when it is the oldest live entry of its input and column
for its (output, VC), and when the output VC can take it.

.. list-table::
   :header-rows: 1

   * - Flit
     - Output VC
     - Credits in iteration 1
     - Credits in iteration 2
   * - Head
     - Not owned
     - At least 1, none if the output is disabled
     - At least 2, none if the output is disabled
   * - Body or tail
     - Owned
     - At least 1, none if the VC is draining
     - At least 2, none if the VC is draining

The owner keeps no input number. A body or tail can only be the oldest live entry of its input
for that output VC once its own head has been picked, and that head then owns the VC. The one
case in which the head's pick is withdrawn is covered by the output block below. An input whose
oldest entries of both VCs wait for one output requests that output on both VCs, and the output
chooses between them.

Allocation
~~~~~~~~~~

Each column is allocated on its own, 32 inputs to 16 outputs, by request, grant and accept. Every
output VC runs its own round-robin arbiter over the 32 inputs from its own grant pointer, and the
output passes on the grant of one VC. When both VCs have requests, iteration 1 takes the VC that
the output's VC pointer names and iteration 2 takes the other one. Every input then accepts one
granting output, round-robin from its accept pointer. The pointers move only when an iteration-1
pick commits: the grant pointer of the pick's VC moves one past its input, the VC pointer turns to
the other VC, and the accept pointer moves one past the output. Iteration 2 moves no pointer. As
in iSLIP this desynchronizes the pointers under load.

A grant pointer per VC keeps a slow VC from starving one of its inputs. Say scheduler inputs 30,
31 and 0 of a column keep output 5 busy with responses, inputs 1 and 2 wait there with single-flit
requests, and the downstream returns one request credit every 20 cycles. With one pointer for
both VCs, the response grants move it round from input 31 to 0 to 1 between two request credits,
so every request credit finds input 1 first and input 2 is never served. With a pointer per VC
only the request grants move the request pointer, so inputs 1 and 2 take turns, and the VC
pointer gives the request VC the next iteration-1 grant after a response once it holds a credit.

Both arbiters of an output run side by side, and the VC is chosen from the OR of each VC's
requests at the same time, so the choice adds one select after the arbiters rather than a stage
in front of them. The second arbiter per output and iteration costs about 31,000 cells (140,649
against 109,571 in synthesis). Choosing the VC in front of a single arbiter puts the OR of 32
requests and a select into the loop, and its synthesis came out worse on both counts (145,418
cells, 1.105 ns).

The readiness of an output VC (credits, owner, drain flag, disabled output and the rule-2 block)
depends on the picks of the cycle before, and those are known only at the very end of a cycle,
after the accept and an OR over 32 inputs. It is therefore not registered. Each output VC keeps a
base owned bit and drain flag that hold every pick up to the cycle before last, and the pick
registers hold the last cycle's picks. At the start of a cycle the owner, drain and drop flags
and the readiness are rebuilt from these, the credit counter and a register of the output
enables. The owned bit chooses which kind of entry may ask, a head while the VC is free and a
body while it is owned. The rest of the readiness is the same for every input of the output VC,
so it gates the arbiter's grant and the VC choice rather than the 32 requests, and it has the
time of the arbiter to settle. This took the loop from 1.02 to 0.93 ns at SS without wires and
the scheduler from 140,649 to 127,147 cells, with the same behaviour at the ports.

A new allocation starts every cycle. Iteration 2 of allocation a runs in the cycle after its
iteration 1, for the same crossbar cycle, on the inputs and outputs that iteration 1 of a left
unmatched. It shares that cycle with iteration 1 of allocation a+1, and both work from the same
registered state, which shows neither one's picks of that cycle. That state includes entries that
reached the mirror at the end of the cycle before, so on an idle plane a head is granted by
iteration 2 in its first cycle in the mirror. Iteration 2 starts half way round from the pointers
(grant pointer + 16, accept pointer + 8) and on the other VC. With the same pointers it would often
take what iteration 1 of a+1 takes in the same cycle, and one of the two picks would then be
cancelled. Taking the other VC first avoids more of those cancels: the reference model gives 60.0%
on the mixed workload at ``ROW_DEPTH`` 3 this way and 58.4% with the same VC first.

.. list-table::
   :header-rows: 1

   * - Event
     - Takes effect at the end of
     - Updates
   * - Iteration-1 pick of a+1
     - Its own cycle
     - Spends the credit, holds the entry, writes the owned bit
   * - Iteration-2 pick of a
     - Its own cycle
     - Spends the credit, writes the owned bit, commits
   * - Commit of an iteration-1 pick
     - The next cycle, unless cancelled
     - Frees the mirror entry, moves the pointers, returns the row-buffer slot
   * - Cancel of an iteration-1 pick
     - The next cycle
     - Returns the credit and the entry, moves no pointer

A head that leaves its packet open sets the owned bit, and a tail clears it. A single-flit head
clears it in iteration 1 and leaves it alone in iteration 2. When both iterations write the bit of
one output VC in the same cycle, the write of iteration 2 wins, because a head of iteration 1 that
meets it there is cancelled.

Cancels
~~~~~~~

The two iterations of one cycle can pick the same entry, or admit two heads to one free output VC.
Both conflicts are settled at the start of the next cycle by cancelling the pick of a+1.

.. list-table::
   :header-rows: 1

   * - Rule
     - Pick of a+1 that is cancelled
     - Condition on the pick of iteration 2 of a
   * - 1
     - Any
     - Same input, output and VC
   * - 2
     - A head, single-flit heads included
     - A head without its tail, on the same output and VC

Rule 1 compares input, output and VC rather than slots, because both iterations take the oldest
live entry of an input for an output VC, so those three name one entry. Rule 2 leaves out a
single-flit head of iteration 2: its packet ends in the crossbar cycle it starts, so a head of
a+1 behind it cannot interleave. A cancelled pick leaves its input and output unmatched for
crossbar cycle a+1, and iteration 2 of a+1 still treats them as matched.

In the cycle in which rule 2 cancels a pick, iteration 1 takes no request at that pick's output.
It runs on state that already shows the cancelled head as the owner of its output VC and the entry
behind it in the same input as the oldest live entry. A request there could overtake the head, or
put a body flit into another input's packet.

For example, scheduler inputs 3 and 20 of one column each hold the head of a 3-flit request for
output 5 on VC 0, which is free. In cycle t, iteration 2 of allocation a picks input 20's head and
commits it, so the VC is owned. In the same cycle iteration 1 of a+1 picks input 3's head, spends a
credit and holds the entry. In cycle t+1, rule 2 cancels that pick: the credit and the entry come
back, no pointer moves, and output 5 is unmatched in crossbar cycle a+1. Input 3's second flit is
already in the mirror and looks like the oldest live entry of an owned VC, so without the output
block iteration 1 of a+2 would pick it in cycle t+1, ahead of its head and inside input 20's
packet. From cycle t+2 input 3's head requests again and waits for input 20's tail. Had input 20
sent a single-flit packet instead, nothing would be cancelled and input 3's head would commit in
crossbar cycle a+1.

Egress credits cannot run short the same way. Iteration 1 may spend the last credit of an output
VC, and iteration 2 uses an output VC only when it holds two, so the two picks of one cycle never
overdraw it. Letting iteration 1 spend the last credit matters for a slow downstream: with a rule
that kept the last credit back, an output that gets one credit every four cycles would never be
matched in iteration 1, its pointer would never move, and one of its inputs could starve.

Commit and grant enable
~~~~~~~~~~~~~~~~~~~~~~~

An allocation commits where its credits, owners, mirror entries and pointers are updated. All of
these updates sit under one logic net, ``alloc_grant_en``, which is driven by logic rather than a
constant. While it is low, iteration 2 commits nothing and every iteration-1 pick that comes up
for its commit is withdrawn like a cancel: its credit and entry come back, its owned-bit write is
undone, and iteration 1 takes no request at its output in that cycle. Gating the net therefore
removes whole allocations together with their state updates, which is what stepping B's change 1
needs.

The merged matching is registered and sent to the two tiles of the column as grants, and the same
register returns the slot of each granted entry to its source ingress (row-buffer credit). An
iteration-1 pick loads it only at its commit, once the cancel rules have been checked, so a
cancelled or withdrawn pick never returns a slot. Its entry stays valid in the mirror and in the
row buffer and requests again. The slot loop of an iteration-1 grant in the ingress section
already counts the commit cycle, and so does the reference model. A drained flit takes its output in the matching
like any other flit, and its grant carries the drop bit.

Change 1 of stepping B gates the net with the scheduler's own decode of a ``PORT_ENABLE`` write,
``port_enable_write``, which is high in the cycle W in which the scheduler's registered bus holds
the write, one cycle before its copy of ``PORT_ENABLE`` changes. A spare flop delays it by one
cycle, and ``alloc_grant_en`` becomes the old enable and not (``port_enable_write`` or its delayed
copy): one flop and three gates. Take port 9, disabled by a write that the scheduler holds in
cycle W.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What the scheduler does with the enable gated
   * - W-1
     - Iteration 1 picks head F for port 9 and holds its entry and credit. Nothing is sent.
   * - W
     - F's pick and every other iteration-1 pick of W-1 are withdrawn, iteration 2 commits
       nothing, and the grant register is loaded with nothing. The new enables are registered
       at the end of the cycle, and the readiness of W+1 is built from them.
   * - W+1
     - The picks of W, made on the old enables, are withdrawn in the same way.
   * - W+2
     - The first commit, of picks made in W+1 on state that shows port 9 disabled. F is picked
       again as a drained head.

Grants registered at the end of W-1 and earlier were committed before the write, and their flits
reach the ``tx`` pins by cycle W+3. Nothing commits in W and W+1, and every head that commits from
W+2 on was picked on state that shows the port disabled, so it is drained. Nothing is lost,
because a withdrawn pick has sent neither a grant nor a row-buffer credit. Without the change the
commits of W and W+1 still send new heads to the port, the last of them on the ``tx`` pins in
cycle W+5.

Egress credits
~~~~~~~~~~~~~~

``tx_credit`` pulses are registered in the tile and again in the scheduler, so they reach the
counters two cycles after the pins. The credit loop is 8 cycles plus the downstream's own delay,
counted from the cycle of the flit on ``tx<p>_flit`` to the cycle of its ``tx<p>_credit`` pulse.
The 8 cycles are the tile's and the scheduler's credit registers (2), the counter register (1), and
5 cycles from an iteration-1 pick to the ``tx`` pins. A downstream that advertises 10 credits per VC
and returns each within two cycles sees full rate on one VC when several inputs send it
single-flit packets. Longer packets stay below full rate whatever the credits, because a packet
holds its output VC from head to tail and its input feeds one VC at two flits in three cycles.

Port disable
------------

A disabled output must not stall the plane. A packet whose head names a disabled output is
discarded whole at the ingress, with its credits returned. Flits already queued inside the plane
for that output are drained: the scheduler admits a head to a disabled output without a credit,
marks the output VC as draining, and grants the packet's flits with the drop bit. The tile then
reads and frees their entries without driving the output.

A packet that is queued when its output is disabled is drained even if the output is enabled
again before its head would have been picked. Every ingress entry and every mirror entry
therefore carries a stale flag, which is set once the head in it has been seen to name a
disabled output and stays set until the entry is written again. A picked stale head is granted
with the drop bit, whatever the enable is by then, and its output VC drains the rest of the
packet as for a disabled output.

Looking up every entry's output enable in every cycle would take 32 lookups an ingress port and
96 a column, so both sides scan a quarter of their entries each cycle instead. The configuration
engine writes the register bus at most once in four cycles (``make cfg-spacing`` proves it), so
an output that is disabled stays disabled for a whole scan. A head that leaves before its turn in
the scan sees the enable itself: a pick reads the output's enable, and the mirror write of a newly
launched head checks the enable in the launch cycle and in its own cycle.

A stale head in the ingress is launched as usual, when it could take a slot, but it takes none
and sends no descriptor. The rest of its packet follows it in the same way as it arrives, and
their entries and credits are returned as for a launch. This purge stays out of the launch
arbiter, whose decision already ends at the RAM's read address.

A disabled input keeps accepting flits and returning their credits. The ingress decides at each
head. A packet that is open on a VC when the input is disabled goes on to its tail, and every
packet whose head arrives while the input is disabled is discarded whole, each of its flits giving
its credit back at once. An adapter therefore never runs short of credit inside a packet, and it
can always send the tail that frees the output VC that its packet owns. The plane never closes a
packet by itself, so only a reset frees an output VC whose tail never comes.

The ingress and the scheduler each keep a copy of ``PORT_ENABLE``, written by the same bus cycle.
Allocations already running when the enable changes may still send a flit to the port. Stepping B
removes that race by gating ``alloc_grant_en`` in the cycle of a port-enable write and in the cycle
after it.

Configuration
-------------

Configuration packets arrive on port 0 and are recognized by the ``cfg`` bit of their head flit.
Tile 0's ingress stores them in port 0's RAM like any packet but on a fifth queue, and its launch
arbiter sends them to ``xbar_cfg`` instead of to a row buffer. The engine checks the length and the
address, performs the access on the register bus, and hands the reply back to tile 0, which writes
it into the two VC 1 entries of port 0 that are kept for replies and queues it for output 0. The
reply then takes a slot and a credit like any other packet. It uses port 0's row-buffer slots for
column 0 on VC 1, which port 0's own VC 1 packets to column 0 also use, so it can wait behind them,
and it is never sent inside one of their open packets. The engine takes one packet at a time.

The register bus is registered at its source and at each receiver. The tiles take only writes of
``PORT_ENABLE``. The scheduler takes ``PORT_ENABLE`` writes and answers its reads. ``ID``,
``STATUS`` and ``SCRATCH`` live in ``xbar_cfg``. A packet dropped for bad length or address raises
the one-cycle net ``drop_event``, which counts in ``STATUS`` bits 7:0. Stepping B's change 2 adds a
sticky flag on that net in the reserved bits of ``STATUS``.

Reset and clocking
------------------

There is one clock, ``clk``, and one reset, ``rst_n``. The top synchronizes ``rst_n`` in
``xbar_reset_sync`` (asynchronous assertion, synchronous release through two flops) and sends it
straight to every partition, which registers it once and uses it as a synchronous reset. Every other flop resets synchronously, because ASAP7's scan flops have no
asynchronous reset. Datapath flops are not reset. In ``scan_mode`` the synchronizer is bypassed.

Credit counters start at zero on both sides of every port. After reset the plane advertises its
ingress buffers with ``rx_credit`` pulses, and an adapter returns ``tx_credit`` pulses only after it
has seen the plane's first ``rx_credit`` pulse, so no flit or credit can reach logic that is still
in reset. The tiles hold that first pulse back for a fixed number of cycles, as described under
Credits on the ingress side.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Case analysis
   * - ``func``
     - 1.176 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1

Uncertainty is 35 ps for setup and 8 ps for hold in both modes. The OCV derate is 5% on cells and
nets, early and late. The RAM has only a typical timing view, so its instances get 10%.

Clock trees
~~~~~~~~~~~

Each partition builds its own tree after placement (``flow/cts.tcl``) from LVT buffers (BUFx4 to
BUFx12), estimated on M5, whose resistance is about 40% of the platform's default for clock wires.
The tree builder would put the RAMs on a tree of their own, and a RAM clock pin (25 fF) loads a leaf
as much as 25 flops do. We therefore take the RAMs' ``wclk`` and ``rclk`` off the net before the
tree is built and give each pin a BUFx12f of its own, fed from the tree two levels above the
register leaf nearest to the RAM. On the tile that clocks the RAMs about 15 ps ahead of the flops
around them at SS, where a RAM hung on a leaf came 45 to 85 ps late and every write pin needed about
70 ps of hold delay at FF.

The port budgets count from the mean clock arrival at the registers, so the constraints are read
again once the tree is built, and setup and hold are then repaired at SS and FF together, with 8 ps
of hold margin for the routed wires and for flat timing across the hierarchy. ``scan_en`` is held
by case analysis in ``func``, so its net is buffered in the same stage with the case analysis
lifted. The clock gates of the row buffer are sinks of the main tree, and their gated branches come
out within the spread of the other registers.

A leaf whose flops are spread widely can come out of the route much longer than the tree builder
estimated it. The ECO's last round therefore reads the extracted wires, and the clock sinks over
60 ps at SS are grouped by distance (15 um) and put behind a BUFx4f at each group's centre, fed
from the same leaf. Only the leaf, the new nets and the nets of the cells beside the new buffers
are routed again. The limit at sign-off is 60 ps at TT, and on these nets SS reads about 10%
above TT, which leaves about 5 ps of margin.
A copy of the leaf's buffer on the parent net would keep the number of stages, but the parent's
new route then delays every other leaf of that clock gate.

The top's tree (``flow/xbar_plane/cts.tcl``) is built from LVT buffers estimated on M5. Over a
partition the top has only M7, which is vertical, so a tree wire cannot cross a partition from
east to west. Once the tree is built, each load whose wire from its driver has no route of one
bend that stays off the partitions and the notch is put behind a BUFx12 at the nearest corner of
a partition, out in the channel.

The scheduler's view has the largest insertion delay of the partitions, so its clock pin decides
how late every other side must be clocked. The tree builder reached that pin, at the scheduler's
north-east corner, from the far end of its macro tree. The pin is therefore taken off the built
tree and fed from the tree's root net by a chain of BUFx12 of its own, which runs down to the
channel between the scheduler and the notch and along it, a buffer every 90 um or less.

The tree is then balanced to the partitions' clock pins, which carry the insertion delay of their
views: each side (every partition, and the mean of the top's registers) that lies more than half
a buffer's delay before the latest side is delayed by one more BUFx2 in each round, against a
target fixed at the latest side as the tree left it. The balance is made at SS on estimated
wires. The partitions' views scale differently from the top's buffers between SS and FF, so at FF
the sides do not meet exactly, and hold repair at FF takes up the difference.

DFT
---

Scan is inserted by the project's own scripts: flops are swapped for scan flops after the
floorplan, and stitched by location after global placement into chains of about 1,500 flops, each
inside one partition. Each tile has 5 chains of about 1,610 flops, the scheduler 2 and the top 1,
which makes 23 chains on ``scan_in[22:0]`` and ``scan_out[22:0]``. The scan ports are declared in the RTL. Clock gates are
``ICGx1`` behind ``xbar_clock_gate``, with their test enable on ``scan_en``.

Spare cells and the respin
--------------------------

Spare clusters (NAND2, NOR2, INV, AOI22, MUX2, a spare flop on the clock tree and in a chain, and
tie cells) are placed after global placement on a grid fine enough that no cell is more than 30 um
from a cluster, and they make up at least 2% of the cell area of each partition and of the top.
Three nets are kept for the metal-only respin: ``alloc_grant_en`` and ``port_enable_write`` in the
scheduler, and ``drop_event`` in ``xbar_cfg``. Change 1 takes a spare flop and three spare gates
of the scheduler (Commit and grant enable).

Sizes from the first synthesis
------------------------------

The first synthesis of each partition counted the cells below (ORFS, hierarchical, SS libraries;
record in the run table as synth-1, and sched-place-2 for the scheduler's current RTL).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Planned cells
     - Planned flops
   * - ``xbar_tile`` at ``ROW_DEPTH`` 3
     - 45,998
     - 8,016
     - 24,000
     - 6,000
   * - ``xbar_sched`` (commit ``ba739c7``)
     - 104,317
     - 5,325
     - 22,000
     - 3,000

Both partitions are over their estimates, and not because of the row buffer. In the tile the eight
ingress ports take about 23,000 cells, most of them the per-entry metadata and next pointers that
the launch arbiter reads before the RAM (2,560 flops), and the subswitch about 13,000. At
``ROW_DEPTH`` 2 the tile would shrink by about 1,100 cells, but a lone 3-flit packet would then
take 15 cycles against the limit of 14 (one slot per VC, so each flit waits for the slot loop of
the one before), so ``ROW_DEPTH`` stays at 3, the smallest depth that meets the latency limit. The
scheduler runs four request-grant-accept iterations at once (two per column), each with 16
round-robin arbiters over 32 inputs, and its mirror holds about 2,600 flops per column. It was 1.6
times the size bar of 66,000 cells at this synthesis. After the restructured allocation loop
(109,571 cells) and a grant pointer for each output VC (140,649 cells, both on the SS libraries
without wires) it is 2.1 times the bar, and its global route overflows at 50% utilization, so its
area is set by its wires and the allocator needs a smaller structure. Rebuilding the output VC
state at the start of the cycle brought it to 127,147 cells (116,236 without buffers and ties),
still 1.8 times the bar. Under the allocation rules above a column needs 64 round-robin arbiters
over 32 inputs, 2,048 request bits and a 32-way grant select for each of its 96 entries in both
iterations, and mapped for speed these parts alone take about 50,000 cells a column, so the bar
cannot be met without a change of those rules.

Floorplan, power and budgets
----------------------------

The floorplan document derives the outline, the channels, the strips, the corridor, the band, the
RAM arrangement and the tracks per layer from these sizes, and the budget document splits each
crossing between the partitions. The static IR-drop limit of 2.5% is shared out as 1.0% in each
partition, whose grid runs from M1 to M6 with its supply pins on M6, and 1.5% in the top, whose M7
straps feed the partitions. Each RAM is taken at 0.5 mW.

RTL freeze
----------

The RTL of the tile (``xbar_tile`` and its units), the configuration engine (``xbar_cfg``), the top
(``xbar_plane``) and the wrappers (``xbar_ram_32x46``, ``xbar_clock_gate``, ``xbar_reset_sync``) is
frozen as it stands at commit ``b5742a7``, the last that changed it. The tile on that RTL is routed,
extracted and through a full sign-off run, and the bench, mutants and line and branch coverage run
in CI at every level. From the commit that declares the freeze on, a change to these files needs a
reason from a report, a review finding or a failing test, and the commit that makes it says which.

The scheduler's RTL (``xbar_sched``, its units and ``xbar_rr_arbiter``) is not frozen. It is 1.8
times its size bar, its allocation loop misses the clock by 0.855 ns after its clock tree
(sched-route-1), and its wires set its area (sections "Sizes from the first synthesis" above and
"Scheduler"), so it still needs a change to its allocation structure. The plane's throughput target,
which the current allocator misses, points at the same unit.
