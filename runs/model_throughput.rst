Reference model: throughput and idle latency
============================================

The cycle-level model in ``model/`` runs the whole plane with the planned micro-architecture: 32
ingresses (16 entries per VC, linked VOQs per column and VC, one launch per port and cycle, lowest
free slot, slot reservation per VC), the row-buffer slot loop with the credit used in the cycle it
arrives, the scheduler mirror with window scheduling and order per input, output and VC, VC
arbitration, two overlapped request-grant-accept iterations with both cancel rules, round-robin
pointers, egress credits, and the pipeline to the ``tx`` pins. Port adapters around it send
whenever they hold a credit, and the downstream side advertises 16 credits per VC and returns each
credit in the cycle after the flit. Every run checks order per input, output and VC, packets
never interleaving on one output VC, one flit per output and cycle, no egress credit overdrawn,
no ingress overrun, and no row-buffer entry overwritten before it is read. A failed check stops
the run with an error.

The figures come from ``make -C model perf``, which builds with ``g++ -O2 -std=c++17`` and runs
the sweep in about 8 seconds on one core. ``output_busy_min_pct`` is measured over 20,000 cycles
after 2,000 cycles of warm-up, seed 1. The mixed workload uses the packet mix of the plan
(read and write requests on VC 0, read responses and write acknowledges on VC 1, a quarter of
the packets each), and the single-VC workload puts the same lengths on VC 0. The latency figure
sends a lone 3-flit packet for every input, output and VC on an idle plane.

Results
-------

The planned micro-architecture misses the throughput target by a wide margin at every accepted
``ROW_DEPTH``. The latency target is met at depths 3 and 4.

.. list-table::
   :header-rows: 1

   * - ``ROW_DEPTH``
     - Mixed (%)
     - Single VC (%)
     - Idle latency (cycles)
   * - 2
     - 44.7
     - 24.1
     - 15
   * - 3
     - 57.6
     - 41.7
     - 11
   * - 4
     - 65.4
     - 60.4
     - 9

Seeds 2 and 3 move these figures by less than one point. Giving the downstream 63 credits or a
5-cycle egress credit path changes them by at most two points, and in the diagnostic runs no
request was held back by an egress credit, so the egress loop plays no part.

Cause
-----

The slot loop sets the size of the window. A slot is busy from its launch until the credit of its
first grant comes back, which is 4 cycles at least, and at ``ROW_DEPTH`` 3 one VC can hold two
slots per input and column. Even with no waiting this carries at most 0.5 flit per cycle, against
the 0.45 that 90% needs. The model's own diagnostics at depth 3, mixed workload:

.. code-block:: text

   launches per port and cycle 0.591, launch stalls 40.9% of cycles (40.7% with all slots busy)
   busy slots per (port, column) 2.68 of 3, ingress flits per port 29.6
   per column and cycle: outputs requested 10.09, maximum matching 9.86, matched 9.46
   output VC held by a multi-flit packet 8.14 cycles (crossbar cycles, head to tail)
   blocked requests per column and cycle: output VC owned 28.14, no credit 0.00

The allocator is not the main loss: it matches 96% of the largest matching of its requests. The
outputs starve because only 10 of 16 have any request at all. Three-flit packets make this worse.
A packet holds its output VC from head to tail, but at depth 3 its tail can enter the row buffer
only after the head's slot comes back, so a 3-flit packet holds its output VC for 6 to 8 crossbar
cycles. About half of the waiting mirror entries are heads blocked on an owned output VC, and they
sit in slots that other flits need. With single-flit packets only, the same plane reaches 78.3%
mixed and 66.3% on one VC at depth 3.

Changes tried
-------------

Each change was added on top of the ones above it. Figures are mixed and single VC, in percent.

.. list-table::
   :header-rows: 1

   * - Change
     - Depth 3
     - Depth 4
   * - Plan as written
     - 57.6 / 41.7
     - 65.4 / 60.4
   * - Cancel rule 2 only against a head that is not also a tail
     - 57.6 / 41.8
     - 66.9 / 60.5
   * - Slot credit at the end of the pick cycle (3-cycle loop)
     - 64.1 / 50.7
     - 69.2 / 65.4
   * - Body and tail flits first in launch, grant and accept
     - 69.2 / 51.1
     - 73.7 / 66.7
   * - Pointers updated in the pick cycle, not after the cancel check
     - 69.8 / 51.1
     - 75.6 / 67.2

The last row is the model's ``--proposed`` set (``make -C model perf MODEL_FLAGS=--proposed``). At
depth 2 it gives 55.9% mixed and 31.0% on one VC, and the idle latency is 13, 10 and 9 cycles at
depths 2, 3 and 4. Other changes did not help:

- VC choice by age instead of VC 1 first: within one point.
- Letting iteration 2 take entries that arrived after its iteration 1: up to 1.7 points with the
  plan's rules and none with the proposed set. Every head then leaves an idle plane after 8
  cycles instead of the 9 that the interface specification states (section Timing and latency).
- Dropping the slot reservation: 67.2% on one VC at depth 3 with the proposed set, but the mixed
  workload deadlocks with the plan's rules (0% at depths 2 and 3) and falls to 40.6% with the
  proposed set at depth 3. Heads of one VC fill every slot while the packets that own their
  output VCs wait at the ingress for a slot. The reservation stays.
- A scratch build that admitted a head only once its tail was in the row buffer, or that limited
  each input to one open packet per column, gained nothing at depth 4 and stalled or deadlocked
  on the mixed workload. Neither was kept.
- Ingress buffers of 64 entries per VC: within 2 points, so the sharing of the 16 entries
  between the two column queues is not what limits.

As a bound, the proposed set at a depth of 8 (outside the accepted range) gives 83.6% mixed and
75.4% on one VC. No change that we tried within the structure reaches 90% at ``ROW_DEPTH`` 2 to
4. The best figures are 75.6% mixed and 67.2% on one VC, at depth 4 with the proposed set.

Findings for the RTL
--------------------

The model found an ordering fault in the cancel rules as written. Iteration 1 of a+1 picks a lone
head X, and in the same cycle iteration 2 of a admits a lone head from another input to the same
output VC. X is cancelled in the next cycle, but in that cycle the next head from X's input to the
same output VC already sees X as granted and is picked, so it leaves first (input 7 to output 25,
VC 1, cycle 536 at depth 3 on the mixed workload). Two fixes work:

- Cancel a head of a+1 only when the head admitted by iteration 2 of a is not also a tail. A
  single-flit packet ends in its own crossbar cycle, so there is nothing to interleave with. The
  owner register must then take the iteration-2 update first and the iteration-1 update after it.
  This is the proposed fix, and it also removes most head cancels.
- Keep the rule, and hold a head back for one cycle when an older entry of the same input, output
  and VC was picked by iteration 1 in the previous cycle. The model uses this with the plan's rule.

The plan does not say whether iteration 2 of an allocation may take an entry that reached the
mirror after its iteration 1. It must not, or the zero-load latency drops to 8 cycles for every
head. The model marks an entry as new for its first cycle in the mirror and keeps it out of
iteration 2 in that cycle.

Returning the slot credit in the pick cycle needs a cancel check in that same cycle for iteration-1
heads, after both iterations, on the way into the credit flop. An input can then get two credits
in one cycle in one column (one from each iteration), so the credit becomes a slot mask
(``ROW_DEPTH`` bits per port and column) instead of valid and slot. The slot is rewritten at the
end of the cycle in which it is read, which leaves no margin: a register added later on the grant
path must be matched by one on the row-bus path.

Not modelled
------------

Configuration packets and replies, port disable with discard and drain, and reset in mid-traffic
are not in the model. Port 0 does advertise only 14 VC 1 credits. The possibility of a deadlock
between the two VCs through shared row-buffer slots was not examined beyond these runs, in which
none occurred with the reservation in place.
