Allocation pipeline model
=========================

The scheduler reads its own state (credits, owners, mirror entries, pointers) in one cycle and
writes it back in the next, and two allocations overlap in every cycle. We check that pipeline
with a Murphi model, ``model/murphi/xbar_alloc.m``. It follows the scheduler as built (plan,
section Scheduler) cycle by cycle for one column, shrunk to two scheduler inputs, two outputs and
two VCs. That is the smallest size at which requests collide on an entry, an output and an output
VC. ``make -C model murphi`` generates two verifiers from the one source with rumur, compiles them
with ``cc -O2 -mcx16`` and runs each on 4 threads:

.. list-table::
   :header-rows: 1

   * - Model
     - ``ROW_DEPTH``
     - Traffic
     - What it adds
   * - ``xbar_alloc``
     - 2
     - Requests on VC 0 (one or two flits), responses on VC 1 (one flit)
     - Both VCs, VC 1 first at accept, the slot reservation between VCs
   * - ``xbar_alloc_depth3``
     - 3
     - Requests on VC 0 only
     - Two flits of one output VC in one input, so order, the oldest live entry and the output
       block are exercised

At depth 2 the slot reservation leaves each VC one entry per input, so no input can hold two
flits for one output VC, and the rules about order are never tried. Depth 3 with both VCs did not
finish in ten minutes (more than 38 million states), so the depth-3 model carries requests only.
Each run fails on any error, on a time-out after five minutes, and when rumur or the compiler is
missing.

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
     - Per input and slot: valid, held by an iteration-1 pick, VC, head, tail, output, age among
       the input's entries of the same VC
   * - ``first_picks``
     - Iteration-1 picks of the allocation before, waiting for their cancel check and commit
   * - ``second``
     - Per output, last cycle's iteration-2 pick: input, VC, and whether it is a head without its
       tail
   * - ``credit``, ``held``
     - Egress credit counter per VC of the credited output, and the entries that its downstream
       holds or has not yet advertised
   * - ``owned``
     - Per output and VC, the owned bit (no input number)
   * - ``grant_pointer``, ``accept_pointer``
     - Round-robin pointers per output and per input
   * - ``ingress``, ``slot_credit``, ``source``
     - The ingress view of the row-buffer slots, the row-buffer credit register, and the open
       packet per input and VC
   * - ``delivery``, ``stall``
     - For the checks only: the packet open on each output VC, built from committed grants, and
       the count of cycles without a commit while a flit could leave

The ingress is a nondeterministic source. In any cycle an input may launch one flit on either VC:
the head of a new packet to either output, or the tail of its open packet. It takes the lowest
free slot under the reservation rule, and a slot becomes free in the cycle its row-buffer credit
arrives. The downstream of the credited output returns a credit at any time for an entry it
holds, and its initial advertisement of two credits per VC is the same rule.

The scheduler's rules are those of the RTL:

* An entry is live while it is valid and not held by a pick. Only the oldest live entry of an
  input for an output VC requests. A body needs its output VC owned, a head needs it free.
* An iteration-1 pick spends its credit, holds its entry and writes the owned bit at the end of
  its own cycle. A cancel gives back the credit and the entry one cycle later.
* Iteration 2 spends its credit, writes the owned bit and commits in its own cycle. Its write of
  the owned bit wins over that of iteration 1. It skips every input and output that iteration 1
  of its allocation picked, cancelled or not, and starts from the pointers turned half way round
  (one place, at two inputs and two outputs).
* Rule 1 cancels a pick of a+1 with the same input, output and VC as iteration 2's pick. Rule 2
  cancels a head of a+1 when iteration 2 picked a head without its tail on the same output VC.
* In the cycle of a rule-2 cancel, iteration 1 takes no request at that pick's output.
* Pointers, mirror valid bits and row-buffer credits change only at the commit.
* Iteration 2 sees the launches of the cycle before, like iteration 1.

Decisions for the specification
-------------------------------

The rules below were found necessary, by this model or by its first version, and are now in the
plan (section Scheduler). The seeded faults further down show each one failing when it is taken
away.

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - When iteration 2 of a and iteration 1 of a+1 write the owned bit of one output VC in the
       same cycle, the write of iteration 2 wins
     - The pick of a+1 is the one that will be cancelled. If its write wins, the packet that holds
       the output VC finds it free.
   * - The second cancel rule covers every head of a+1, single-flit packets included
     - A one-flit packet admitted by a+1 would otherwise land between the head and tail of the
       packet that iteration 2 of a admitted.
   * - The second cancel rule ignores a single-flit head of iteration 2
     - Its packet ends in its own crossbar cycle, so nothing can interleave with it. The model
       passes with the narrowed rule.
   * - The first cancel rule must stay even though the second one overlaps it
     - When both iterations pick the same head that opens a packet, the second rule already
       cancels the pick of a+1, but a single-flit head or a tail is caught only by the first.
   * - Iteration 1 takes no request at the output of a head that rule 2 cancels
     - The oldest entry is looked for among live entries only, and the owner has no input
       number. In the cancel cycle the entry behind the cancelled head looks like the oldest of an
       owned VC, and would leave ahead of its head.

The first version of this model also asked that an entry be counted as older while its pick is
pending, and that a single-flit head write the owned bit in iteration 1. The RTL counts only live
entries and relies on the output block instead, which the depth-3 model checks. The second rule
is no longer needed: a head needs a free output VC, so its write can only change the bit when
iteration 2 writes it in the same cycle, and that write wins. The model with the write removed
passes and reaches exactly the same states.

The output block is wider than it needs to be. When iteration 2 picked the very head that rule 2
cancels (rule 1 holds as well), that head has committed and the entry behind it may go. With the
block limited to heads that iteration 2 did not take, both models pass (4,187,380 and 2,468,208
states), and the reference model's idle latency drops from 10 to 9 cycles.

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
   * - Egress credits conserved
     - invariant
     - Counter, downstream entries and uncommitted picks do not add up to the advertised count
   * - Two packets interleaved on one output VC
     - assertion at commit
     - A head on an open output VC, or a body or tail flit of another input
   * - Owner matches the packets on the output
     - invariant
     - The owned bit differs from the committed packets where no pick is pending
   * - Order lost per input, output and VC
     - assertion at commit
     - A commit while an older entry of the same input, output and VC is still valid
   * - Row-buffer slots accounted for
     - invariant
     - A slot busy at the ingress with neither a mirror entry nor a credit on the way, or the
       other way round
   * - Granted entries are the open iteration-1 picks
     - invariant
     - An entry held with no pending pick, or a pending pick whose entry is live
   * - A waiting flit leaves within the stall limit
     - invariant
     - Three cycles in a row without a commit while some flit could leave (the oldest of its
       input for its output VC, with room downstream, and its output VC free for a head or open
       for its own packet)

Four more assertions check the model's bookkeeping and one assumption of the RTL: a launch into a
valid entry, a credit for a free slot, two row-buffer credits to one input in one cycle, and the
two iterations of a cycle taking different entries of one input for one output VC, which would
break rule 1's comparison of input, output and VC. No seeded fault below trips them first.

The stall limit replaces the liveness property of the first version. Rumur runs its liveness
pass on one thread after the search, and on the one seeded fault that only liveness could catch
it did not end in ten minutes. The stall limit is also stricter: liveness only asks that progress
stay possible, so a scheduler that needs more credits than it has passes liveness because the
downstream may always return one. Three cycles is the smallest limit that the unfaulted model
meets. With two it fails in 4 cycles: both iterations take one head, rules 1 and 2 cancel the pick
of iteration 1 and block its output in the next cycle. A response that has just arrived for that
output is picked only in the cycle after, so two cycles pass without a commit. The limit does not cover starvation
of one input while the other keeps committing.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - ``xbar_alloc``
     - ``xbar_alloc_depth3``
   * - Command
     - ``make -C model murphi`` (rumur 2025.02.02, 4 threads)
     -
   * - States, counting those between the two halves of a cycle
     - 4,311,614
     - 2,635,050
   * - State size
     - 189 bits
     - 225 bits
   * - Verifier time
     - 102 s
     - 62 s
   * - Result
     - No error found
     - No error found

What is left out
----------------

* Port disable and drain. The drop bit, the drain flag and grants to a disabled output are not
  modelled. The testbench's port-enable run covers them.
* ``alloc_grant_en``. The undo of a voided pick and its output block are not checked here. The
  testbench must drive the net low for one and two cycles under traffic (stepping B's change 1).
* Only output 0 has a credit limit (two credits per VC). Output 1's downstream always has room,
  so credits on two outputs are never short at once.
* Response packets have a single flit, and at depth 3 there are none. Ownership is checked with
  two-flit packets on VC 0 only, and the VC 1 logic is the same.
* Three-flit packets. A body flit follows the same rules as a tail except that it keeps the owner.
* The descriptor crossing. A launch is visible to the scheduler at the end of its own cycle, one
  cycle earlier than in the RTL, which makes the slot loop 3 cycles rather than 4. The source can
  wait any number of cycles, so every timing the RTL allows is still reached, up to the choice of
  slot, which nothing in the scheduler depends on.
* The tile data path, the grant crossing and the egress credit registers. They are fixed delays,
  and the nondeterministic credit return covers any delay.
* ``ROW_DEPTH`` 4, the register bus and the other column.

Seeded faults
-------------

Each fault below was put into a copy of the model by hand and run with rumur on one thread, so the
trace is the shortest. The copies are not kept in the repository. Each trace becomes a testbench
test. Cycle 1 is the first cycle after reset, requests are on VC 0, and a launch in one cycle is
seen by the scheduler in the next.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Property that failed
     - Cycles
   * - No rule 1
     - depth 2
     - Row-buffer entry granted twice
     - 3
   * - No rule 2
     - depth 2
     - Two packets interleaved on one output VC
     - 3
   * - Rule 2 skips single-flit heads of a+1
     - depth 2
     - Two packets interleaved on one output VC
     - 3
   * - Iteration-1 owner write wins
     - depth 2
     - Owner matches the packets on the output
     - 3
   * - Iteration 2 allowed on one credit
     - depth 2
     - Egress credit overdrawn
     - 2
   * - Cancel returns no egress credit
     - depth 2
     - Egress credits conserved
     - 3
   * - Iteration-2 grant returns no row-buffer credit
     - depth 2
     - Row-buffer slots accounted for
     - 2
   * - Cancel leaves the entry held
     - depth 2
     - Granted entries are the open iteration-1 picks
     - 3
   * - Iteration 1 keeps the last credit back
     - depth 2
     - A waiting flit leaves within the stall limit
     - 4
   * - No output block after a rule-2 cancel
     - depth 3
     - Order lost per input, output and VC
     - 4
   * - Every live entry requests, oldest or not
     - depth 3
     - Order lost per input, output and VC
     - 4
   * - Iteration 1 does not write the owned bit for a single-flit head
     - depth 2
     - None, same 4,311,614 states as the unfaulted model
     -

The traces, in the order of the table:

* No rule 1. Cycle 1: input 1 launches a single-flit request for output 1. Cycle 2: iteration 2
  of allocation 1 and iteration 1 of allocation 2 both pick it, and iteration 2 commits it.
  Cycle 3: the pick of allocation 2 commits the same entry again.
* No rule 2. Cycle 1: both inputs launch the head of a two-flit request for output 1. Cycle 2:
  iteration 2 commits the head of input 1, and iteration 1 picks the head of input 0. Cycle 3:
  the head of input 0 commits while the packet of input 1 is open.
* Rule 2 skips single-flit heads. As above, but input 0 sends a single-flit request. Its flit
  commits in cycle 3 inside the packet of input 1.
* Iteration-1 owner write wins. Same launches. In cycle 2 the owned bit takes the write of the
  single-flit pick of iteration 1 (free) rather than that of iteration 2's head (owned). After the
  cancel in cycle 3, output 1 VC 0 looks free while the packet of input 1 is open.
* Iteration 2 on one credit. Cycle 1: input 1 launches a head for output 0 and the downstream
  returns one credit. Cycle 2: both iterations pick the head on that one credit.
* Cancel returns no credit. Cycle 1: input 1 launches the head of a two-flit request for output
  0, and the downstream returns both credits. Cycle 2: both iterations pick it, spending both.
  Cycle 3: rule 1 cancels the pick of iteration 1, which keeps its credit.
* Iteration-2 grant returns no row-buffer credit. Cycle 1: input 1 launches a head. Cycle 2:
  iteration 2 commits it, and the slot stays busy at the ingress with no entry behind it.
* Cancel leaves the entry held. As for no rule 2, and in cycle 3 the cancelled head of input 0
  stays held with no pick pending. In the RTL that head would never request again.
* Iteration 1 keeps the last credit back. Cycle 1: input 1 launches a head for output 0 and the
  downstream returns one credit. In cycles 2, 3 and 4 the head could leave and nothing is picked.
  Liveness would pass this fault, since the downstream can always return a second credit.
* No output block. Cycle 1: both inputs launch the head of a two-flit request for output 1.
  Cycle 2: iteration 2 commits the head of input 1, iteration 1 picks the head of input 0 (A), and
  input 0 launches A's tail. Cycle 3: rule 2 cancels A. Iteration 1 still sees A held and its tail
  as the oldest live entry of an owned VC, and picks the tail. Cycle 4: the tail commits ahead of
  A, and inside the packet of input 1.
* Every live entry requests. Cycle 1: input 1 launches the head of a two-flit request for output
  1, which iteration 2 commits in cycle 2. Cycles 2 and 3: input 0 launches the head and the tail
  of a two-flit request for output 1. Cycle 4: the head waits for the owned VC, and the tail,
  which sees it owned, commits first.

The output-block trace is the testbench case that matters most. It needs two inputs whose
two-flit packets for one output VC meet in one cycle, with the second flit of the input that
loses already in the row buffer. Only the depth-3 model can reach it.
