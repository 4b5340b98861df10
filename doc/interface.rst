Interface of the kayonza-xbar plane
===================================

The plane is one 32-port crossbar switching plane with a single clock. Every port receives and
sends at most one 46-bit flit per cycle in each direction, under credit flow control on two
virtual channels (VC 0 for requests, VC 1 for responses). This document gives everything that
is seen at the pins and in the registers, to the level of detail that a testbench needs.

Pins
----

Each port p, from 0 to 31, has the pins below. Names use the decimal port number with no
padding (``rx0_flit``, ``rx17_flit``).

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``rx<p>_valid``
     - in
     - 1
     - A flit is on ``rx<p>_flit`` in this cycle
   * - ``rx<p>_flit``
     - in
     - 46
     - Ingress flit
   * - ``rx<p>_credit``
     - out
     - 2
     - Bit v pulses for one cycle for each ingress buffer entry of VC v that the plane gives back
   * - ``tx<p>_valid``
     - out
     - 1
     - A flit is on ``tx<p>_flit`` in this cycle
   * - ``tx<p>_flit``
     - out
     - 46
     - Egress flit
   * - ``tx<p>_credit``
     - in
     - 2
     - Bit v pulses for one cycle for each downstream buffer entry of VC v that the adapter gives back

The other pins are shared.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - Test mode, 0 in functional operation; bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 23
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - Scan chain outputs

Every pin is sampled and driven on the rising edge of ``clk``. All outputs come straight from
registers.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``data``
     - Payload. In a head flit, bits 4:0 hold the destination port
   * - 38:32
     - ``check``
     - Check bits, carried through unchanged
   * - 39
     - ``vc``
     - Virtual channel: 0 request, 1 response
   * - 40
     - ``head``
     - First flit of a packet
   * - 41
     - ``tail``
     - Last flit of a packet
   * - 42
     - ``cfg``
     - Configuration packet, on port 0 only; ignored and carried through on every other port
   * - 45:43
     - ``rsvd``
     - Carried through unchanged

A packet is one to three flits on one VC: a head flit, at most one body flit, and a tail flit.
A single-flit packet has both ``head`` and ``tail`` set. Flits of one packet arrive on one port
and one VC in consecutive order, but flits of the other VC may come between them. The plane
assumes well-formed packets. Its behaviour for a body flit without a head, a head inside an open
packet, or a packet longer than three flits is undefined on every port, except that a configuration
packet may be longer than three flits. It ends at its tail and is dropped for its length.

Every flit leaves the plane exactly as it arrived. The plane keeps order per input port, output
port and VC. A packet holds its output VC from head to tail, so two packets meet on one output
only on different VCs, and flits of the two may then interleave.

Packet lengths follow the traffic that the plane carries. The die spreads each 64-byte line
over the eight planes, so a plane carries 8 bytes of it, which is two data flits behind a head.

.. list-table::
   :header-rows: 1

   * - Packet
     - VC
     - Flits
   * - Read request
     - 0
     - 1
   * - Write request with data
     - 0
     - 3
   * - Read response with data
     - 1
     - 3
   * - Write acknowledge
     - 1
     - 1

Credit flow control
-------------------

Both sides of every port keep one credit counter per VC, and both start at zero after reset.

On the ingress side the plane owns a 32-entry buffer per port, 16 entries per VC. After reset
the plane advertises every entry with ``rx<p>_credit`` pulses, at most one pulse per VC per
cycle, and then returns one pulse for each entry that is freed and for each flit that it
discards. The adapter may send a flit on VC v only while it holds a credit of VC v, and the flit
uses up that credit. Port 0 advertises 14 entries of VC 1, because two entries are kept for
configuration replies.

On the egress side the adapter advertises its own buffer with ``tx<p>_credit`` pulses, and the
plane sends a flit on VC v only while it holds a credit of VC v. The adapter may return its first
``tx<p>_credit`` pulse only in the cycle after it has seen the first ``rx<p>_credit`` pulse of its
port (of either VC) since reset. A credit counter in the plane holds at most 63 credits per VC.

The credit loop is 8 cycles plus the adapter's own delay, counted from the cycle of the flit on
``tx<p>_flit`` to the cycle of its ``tx<p>_credit`` pulse. An output VC that is fed by several
inputs can only run at full rate if its downstream advertises at least that many credits, 10 for an
adapter that returns each credit within two cycles.

Timing and latency
------------------

One input moves at most two flits of one VC toward the outputs of one column (outputs 0 to 15, or
16 to 31) in any three cycles, so a lone stream from one input to one output on one VC runs at two
thirds of full rate at most.

A flit that arrives at an idle plane (one that holds no other flit, even if the flit's own packet
is open) leaves it 8 cycles later: a flit on ``rx<p>_flit`` in cycle
t appears on ``tx<q>_flit`` in cycle t + 8. Every flit of a lone packet of three flits leaves
within 14 cycles of its arrival. Under load a flit can wait longer for its output.

Reset
-----

The plane has one clock domain and one reset. ``rst_n`` is asserted asynchronously and released
synchronously inside the plane. A reset clears every credit counter, every buffer and every
register. The reset of the plane resets the adapters' credit state with it: while ``rst_n`` is
low, an adapter must zero its credit counters and forget its buffered credits.

While the plane is in reset, and until its first ``rx<p>_credit`` pulse after reset, it ignores
``rx<p>_valid``, ``rx<p>_flit`` and ``tx<p>_credit``. It drives ``tx<p>_valid`` and
``rx<p>_credit`` low from the first clock edge at which ``rst_n`` is seen low (at most three
cycles later) until the reset ends. Credits of a flit that was in flight when reset was asserted
are lost on both sides, as the adapters forget theirs.

Cycles of the release are counted in rising edges of ``clk``. Cycle 0 is the edge at which the
plane first sees ``rst_n`` high, and cycle n is the n-th edge after it. Every adapter must leave
its own reset, and count ``rx<p>_credit`` pulses, no later than cycle 16. The plane drives the
first ``rx<p>_credit`` pulse of every port at the same edge, no earlier than cycle 17 and no later
than cycle 24, so an adapter released at the latest permitted cycle still counts every entry (16
per VC, 14 for VC 1 of port 0). Reset ends with that pulse. An adapter may send a flit, or a
``tx<p>_credit`` pulse, in the very next cycle.

Configuration packets
---------------------

A packet that arrives on port 0 on VC 0 with ``cfg`` set in its head flit is a configuration
packet. A packet on VC 1 is switched as an ordinary packet to the port in its destination field,
whatever its ``cfg`` bit. The plane takes it off the crossbar, performs it, and sends a reply packet
on ``tx0`` on VC 1 with ``cfg`` set. On every other port the ``cfg`` bit is ordinary data.

The head flit of a configuration packet carries its command in ``data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``addr``
     - Register address
   * - 8
     - ``write``
     - 1 for a write, 0 for a read
   * - 15:9
     - reserved
     - Ignored
   * - 31:16
     - ``tag``
     - Returned in the reply

A write is two flits: the head, and a tail flit whose ``data`` is the value to write. A read is
one flit, the head with ``tail`` set. The reply to a read is two flits: a head that repeats the
request's ``tag``, ``write`` and ``addr``, and a tail flit whose ``data`` is the register's value.
The reply to a write is one flit that repeats ``tag``, ``write`` and ``addr``, sent once the
write has taken effect. A reply's ``check`` and ``rsvd`` bits are zero, bits 15:9 of its head are
zero, and every reply flit has ``cfg`` and ``vc`` set, with ``head`` and ``tail`` as for any
packet.

A configuration packet is dropped, with no reply, when its length does not match its command (a
read of two or more flits, a write of one flit or of three or more) or when its address is not in
the register map. Each drop counts in ``STATUS``.

Packets are performed one at a time in arrival order, and replies leave in the same order.
Back-to-back packets are allowed: the engine holds later packets in port 0's ingress buffer while
it works. A reply takes a slot in the crossbar like any other packet on its way to ``tx0``. It
uses port 0's row-buffer slots for column 0 on VC 1, which port 0's own VC 1 packets to column 0
also use, so it can wait behind them, and it is never sent inside one of their open packets.

In a cycle in which a reply waits to be written into port 0's buffer and a flit arrives on
``rx0``, port 0 returns no ``rx0_credit`` pulse on either VC. An adapter that sends on port 0
without pause therefore runs out of credit within 30 flits, and the reply is written in a cycle
without a flit once one of its two entries is free.

Register map
------------

Registers are 32 bits wide. An address that is not listed is not in the map.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5842_0001
     - Plane identifier and revision
   * - 0x01
     - ``PORT_ENABLE``
     - RW
     - 0xFFFF_FFFF
     - Bit p enables port p
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000_0000
     - Bits 7:0 count dropped configuration packets and stop at 255. Bits 31:8 are reserved and
       read as zero.
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0x0000_0000
     - Free for software

A write to a read-only register is performed as a write with no effect, and is acknowledged.

Port enable
-----------

A port whose bit in ``PORT_ENABLE`` is clear is disabled in both directions.

As an input, a disabled port keeps accepting flits and returns their credits as usual, so an
adapter never runs out of credit inside a packet. On each VC the port first completes the packet
that was open when it was disabled, which is forwarded to its tail as normal. It then discards
every later packet whole and returns the credit of every discarded flit.

The plane never ends a packet by itself. An output VC stays owned until the tail of its packet has
been allocated, so an adapter must finish every packet that it starts, whether its port is enabled
or not. Only a reset frees an output VC whose tail never arrives.

As an output, a disabled port receives no new packet. A packet whose head names a disabled output
is discarded whole at its ingress, and its credits are returned. Flits that were already queued
inside the plane for that output are drained without leaving the plane. A packet's fate is fixed by
the enables when its head arrives or, for a packet already queued, when its output is disabled. It
is discarded or drained even if the output is enabled again before the packet would have left. A
packet is discarded or delivered whole, never in part. The plane keeps counting ``tx<p>_credit``
pulses of a disabled output, and a drained flit uses no credit.

A write to ``PORT_ENABLE`` takes effect in the ingress and in the scheduler in the same cycle, W,
which comes before the reply to the write leaves ``tx0``. With the engine idle and no other traffic
on port 0, W is 7 to 9 cycles after the cycle in which the write's tail is on ``rx0`` (9 when the
tail directly follows its head). A head on ``rx<p>`` in cycle W or later is decided on the new
enables. A packet whose head was granted before W is delivered whole. What happens to the packets
granted in W and W+1 depends on the stepping.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Packets for a port that is being disabled
   * - A
     - Heads granted in W and W+1 were allocated on the old enables and are still delivered, so a
       new packet can start on ``tx<p>`` up to cycle W+5. Software that needs a clean cut must
       stop the traffic to the port first.
   * - B
     - The plane grants nothing in W and W+1, for any port. Every packet for the port whose head
       was not granted before W is discarded, so the last packet to start on ``tx<p>`` starts by
       cycle W+3. Packets for other ports wait two cycles and are not lost.

Disabling port 0 also stops configuration packets, and the reply to the write that disables it
is discarded with other packets for output 0. Only a reset enables port 0 again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two inputs send to one output on one VC
     - Packets are delivered whole, one after the other. The order between the inputs is free;
       round-robin arbitration makes sure that neither waits for ever.
   * - Two inputs send to one output on different VCs
     - Flits of the two packets may interleave on the output. The order between them is free.
   * - Flit and credit on one port in one cycle
     - Both are taken. They are independent.
   * - ``rx<p>_credit`` pulse and flit of the same VC in one cycle
     - The adapter may use the returned credit from the next cycle on.
   * - A transfer in the first cycle after reset ends
     - Taken like any other.
   * - Input disabled while its adapter is inside a packet
     - The open packet is delivered whole. Later packets on that input are discarded whole, and
       their credits are returned.
   * - ``PORT_ENABLE`` write while grants are in flight
     - See Port enable: packets granted before the write still leave, and in stepping B every
       later packet for the port is discarded.
   * - Back-to-back configuration packets
     - Performed in order, replies in order.
   * - Bad configuration packet
     - Dropped whole, counted in ``STATUS``, no reply. Later packets are not affected.
   * - Configuration packet on a port other than 0
     - Switched as an ordinary packet to the port in its destination field.

Scan
----

The scan ports are used only in test. In functional operation ``scan_en`` and ``scan_mode`` are
held at 0, ``scan_in`` is ignored and ``scan_out`` carries no information. In mode ``shift``
``scan_en`` is 1 and data moves one flop per cycle along each chain from ``scan_in[k]`` to
``scan_out[k]``.
