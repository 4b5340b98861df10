Allocation pipeline model
=========================

The scheduler reads its own state (credits, owners, mirror entries, pointers) in one cycle and
writes it back in the next, and two allocations overlap in every cycle. We check that pipeline
with a Murphi model, ``model/murphi/xbar_alloc.m``. It follows the plan
(section Scheduler) cycle by cycle for one column, shrunk to two scheduler inputs, two outputs,
two VCs and ``ROW_DEPTH`` 2, which is the smallest size at which requests collide on an entry, an
output and an output VC. ``make model`` generates the verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads. The run fails on any error, on a time-out after five
minutes, and when rumur or the compiler is missing.

What is modelled
----------------

Every cycle is split into two rules. The first computes everything the scheduler does in the
cycle from registered state: the cancels of last cycle's iteration-1 picks, iteration 1 of
allocation a+1, iteration 2 of allocation a, the commit of allocation a and every state update.
The second applies the launches of the same cycle at both inputs. We split the cycle only because
the allocation does not depend on the launches, so the verifier computes it once per state and not
once per launch choice. Idle fields are undefined, so that two states differ only in what the
hardware would use.

.. list-table::
   :header-rows: 1

   * - State
     - Contents
   * - ``mirror``
     - Per input and slot: valid, granted, VC, head, tail, output, age among the input's entries
       of the same VC
   * - ``first_picks``
     - Iteration-1 picks of the allocation before, waiting for their cancel check and commit
   * - ``second_slot``, ``second_head``
     - What the cancels need from last cycle's iteration 2: the entry per input, and which output
       VCs got a head
   * - ``credit``, ``held``
     - Egress credit counter per VC of the credited output, and the entries that its downstream
       holds or has not yet advertised
   * - ``owner``
     - Per output and VC: valid and input
   * - ``grant_pointer``, ``accept_pointer``
     - Round-robin pointers per output and per input
   * - ``ingress``, ``slot_credit``, ``source``
     - The ingress view of the row-buffer slots, the row-buffer credit register, and the open
       packet per input and VC
   * - ``delivery``
     - The packet open on each output VC, built from committed grants only, for the checks

The ingress is a nondeterministic source. In any cycle an input may launch one flit on either VC:
the head of a new packet to either output, or the tail of its open packet. It takes the lowest
free slot under the reservation rule (a VC may take a slot only while the other VC keeps one), and
a slot becomes free in the cycle its row-buffer credit arrives. Request packets (VC 0) have one or
two flits, response packets (VC 1) one. The downstream of the credited output returns a credit at
any time for an entry it holds, and its initial advertisement of two credits per VC is the same
rule.

The pipeline follows the plan with these timings:

* An iteration-1 pick takes its credit, marks its entry granted and writes the owner at the end of
  its own cycle, so the next cycle's iterations see it. A cancel returns the credit and clears the
  granted mark one cycle later.
* Pointers, mirror valid bits and row-buffer credits change only at the commit, at the end of the
  cycle of iteration 2, because only then are the cancels known.
* Iteration 2 takes a credit and writes the owner when it picks, and commits in the same cycle.
* Iteration 2 skips every input and output that iteration 1 of its allocation picked, including
  picks that are being cancelled. The cancel is known in time, but feeding it into the request
  masking would lengthen the critical loop.

Decisions for the specification
-------------------------------

The model needed the answers below before it could run. Each one is checked by the run, and each
must be stated in the specification, since the RTL can easily get it wrong.

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - When iteration 2 of a and iteration 1 of a+1 write the owner of one output VC in the same
       cycle, the write of iteration 2 wins
     - The pick of a+1 is the one that will be cancelled. If its write wins, the output VC keeps an
       owner whose head never leaves, and the packet that really holds it is locked out.
   * - A single-flit head writes the owner too (to no owner)
     - Otherwise a cancelled iteration-1 head that wrote an owner in the same cycle leaves that
       owner behind.
   * - The second cancel rule covers every head of a+1, single-flit packets included
     - A one-flit packet admitted by a+1 would otherwise land between the head and tail of the
       packet that iteration 2 of a admitted.
   * - An entry is the oldest of its (output, VC) when no older entry of its input is valid,
       granted or not
     - Counting only ungranted entries lets a younger flit pass an older one whose pick is then
       cancelled.
   * - The first cancel rule must stay even though the second one overlaps it
     - When both iterations pick the same head, the second rule already cancels the pick of a+1,
       so the seeded fault below needs a tail flit to fail. If the second rule is ever narrowed to
       heads that open a packet, the first rule alone covers single-flit heads.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - What fails it
   * - Row-buffer entry granted twice
     - assertion at commit
     - A commit of an entry that is no longer valid, or that now holds another flit
   * - Egress credit overdrawn
     - assertion at pick
     - A pick on a counter at zero
   * - Downstream buffer overrun
     - assertion at commit
     - More flits in the downstream than it advertised
   * - Egress credits conserved
     - invariant
     - Counter, downstream entries and uncommitted picks do not add up to the advertised count
   * - Two packets interleaved on one output VC
     - assertion at commit
     - A head on an open output VC, or a body or tail flit from another input
   * - Owner matches the packets on the output
     - invariant
     - The owner register differs from the committed packets where no pick is pending
   * - Order lost per input, output and VC
     - assertion at commit
     - A commit while an older entry of the same input, output and VC is still valid
   * - Row-buffer slot checks
     - assertions and invariants
     - A launch into a valid entry, a credit for a free slot, a mirror entry without its slot,
       or a granted mark without its pick
   * - Input keeps draining
     - liveness, per input
     - A state from which the input can never again commit a grant nor get all its slots back

The liveness property is checked by rumur as "from every reachable state a state that satisfies it
can be reached". It covers deadlock, a slot that leaks, and picks that are cancelled for ever.
It does not cover starvation under a load that never stops, because the source may always pause.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Command
     - ``make model`` (rumur 2025.02.02, 4 threads)
   * - States
     - 4,102,882, counting the states between the two halves of a cycle
   * - State size
     - 194 bits
   * - Verifier time
     - 184 s, of which about 90 s is the search and the rest the final liveness pass, which
       rumur runs on one thread
   * - Result
     - No error found

What is left out
----------------

The full model did not finish in five minutes, so the checked model leaves out the following.

* Port disable and drain. The drop bit, the drain flag and grants to a disabled output are not
  modelled. The testbench's port-enable run covers them.
* Only output 0 has a credit limit (two credits per VC). Output 1's downstream always has room,
  so credits on two outputs are never short at once.
* Response packets have a single flit. Ownership is checked with two-flit packets on VC 0 only,
  and the VC 1 logic is the same.
* Three-flit packets. A body flit follows the same rules as a tail except that it keeps the owner.
* The descriptor crossing. A launch is visible to the scheduler at the end of its own cycle, one
  cycle earlier than in the RTL, which makes the slot loop 3 cycles rather than 4. The source can
  wait any number of cycles, so every timing the RTL allows is still reached, up to the choice of
  slot, which nothing in the scheduler depends on.
* The tile data path, the grant crossing and the egress credit registers. They are fixed delays,
  and the nondeterministic credit return covers any delay.
* ``ROW_DEPTH`` 3 and 4. At depth 2 the reservation rule allows one entry per VC at each input, so
  order within a VC depends only on slot reuse here. We checked the ordering rule at depth 3 only
  with the fault described below, not exhaustively.
* ``alloc_grant_en``, the register bus and the other columns.

Seeded faults
-------------

To see the properties fire, we ran the model with faults put in by hand. These versions are not
kept in the repository. The shortest counterexample of each becomes a testbench test.

.. list-table::
   :header-rows: 1

   * - Fault
     - Property that failed
     - Trace (cycles)
   * - No second cancel rule
     - Two packets interleaved on one output VC
     - 4
   * - Iteration 2 allowed on one credit
     - Egress credit overdrawn
     - 2
   * - No first cancel rule
     - Row-buffer entry granted twice
     - 6
   * - Iteration 1 owner write wins
     - Owner matches the packets on the output
     - 4
   * - Single-flit head leaves the owner unchanged
     - Owner matches the packets on the output
     - 4
   * - Oldest counted among ungranted entries only (``ROW_DEPTH`` 3)
     - Order lost per input, output and VC
     - 6

The last trace is worth following. Input 0 holds two single-flit responses for output 1 in slots
1 and 2. Iteration 1 of allocation 4 picks the older one, while iteration 2 of allocation 3 admits
a response head from input 1 to the same output VC. The second cancel rule drops the pick in cycle
5, but in that cycle iteration 1 of allocation 5 has already picked the younger entry, because the
older one still looked granted. The younger flit commits first.

We also tried a fault that only the liveness property can catch (iteration-2 grants return no
row-buffer credit, so slots leak). The model with that fault has more states, and its final
liveness pass did not end within the ten minutes we gave it, so that run has no result.
