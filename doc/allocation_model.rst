Allocation models
=================

The scheduler reads its own state (credits, owners, mirror entries, pointers) in one cycle and
writes it back in the next, two allocations overlap in every cycle, and the ingress decides which
row-buffer slots it may take from the credits that the scheduler returns. We check this with two
Murphi models in ``model/murphi``, both for one column shrunk to two scheduler inputs, two outputs
and two VCs. That is the smallest size at which requests collide on an entry, an output and an
output VC.

* ``xbar_alloc.m`` follows the allocation pipeline as built (plan, section Scheduler) cycle by
  cycle.
* ``xbar_slots.m`` follows only the row-buffer slots, the output VC owners and the credits, event
  by event. It checks that the ingress slot rule cannot deadlock at ``ROW_DEPTH`` 2, 3 and 4,
  with longer packets and deeper row buffers than the pipeline model can explore in five
  minutes.

``make model`` generates a verifier for each run in the table below with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on 3 threads. A run sets the model's constants (``ROW_DEPTH``, the
slot rule, the traffic) in a copy of its source. Each run fails on any error, on a time-out after
five minutes, and when rumur or the compiler is missing.

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - ``ROW_DEPTH``
     - Traffic
   * - ``xbar_alloc``
     - pipeline
     - 2
     - Requests (VC 0) of one or two flits to both outputs, single-flit responses (VC 1)
   * - ``xbar_alloc_depth3``
     - pipeline
     - 3
     - Requests only, so that one input can hold two flits of one output VC
   * - ``xbar_slots_depth2``, ``xbar_slots_depth3``
     - slots
     - 2, 3
     - Packets of one to three flits on both VCs, requests to both outputs
   * - ``xbar_slots_depth4``
     - slots
     - 4
     - Packets of one to three flits, requests to output 0 only
   * - ``xbar_slots_depth4_short``
     - slots
     - 4
     - Packets of one or two flits, requests to both outputs

``make -C model/murphi model-bad`` runs the slot rules that must deadlock, in both models, and
fails if one of them passes. They are listed under Row-buffer slot rule below.

Pipeline model
--------------

Every cycle is split into two rules. The first computes everything the scheduler does in the
cycle from registered state: the cancels of last cycle's iteration-1 picks, iteration 1 of
allocation a+1, iteration 2 of allocation a, the commit of allocation a and every state update.
The second applies the launches of the same cycle at both inputs. We split the cycle only because
the allocation does not depend on the launches, so the verifier computes it once per state and not
once per launch choice. Idle fields are undefined, so that two states differ only in what the
hardware would use. The slots of an input are a scalarset. An input takes any free slot and no
rule depends on which, so rumur keeps one state for all the ways of placing the same flits.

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
     - The ingress view of the row-buffer slots, the row-buffer credit register, and per input
       and VC the open packet with the slot of its last flit
   * - ``response_delivered``
     - A response packet has reached the credited output since its downstream last returned a
       request credit
   * - ``delivery``, ``stall``
     - For the checks only: the packet open on each output VC, built from committed grants, and
       the count of cycles without a commit while a flit could leave

The ingress is a nondeterministic source. In any cycle an input may launch one flit on either VC:
the head of a new packet to either output, or the tail of its open packet. It takes a free slot
under the slot rule, and a slot becomes free in the cycle its row-buffer credit arrives. The
downstream of the credited output returns a credit at any time for an entry it holds, and its
initial advertisement of two credits per VC is the same rule. In the runs on the slot rule the
downstream withholds request credits instead (see Row-buffer slot rule).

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

At depth 2 the slot rule leaves each VC one entry per input, so no input can hold two flits for
one output VC, and the rules about order are never tried. That is what the depth-3 run is for.
With both VCs, depth 3 did not finish in ten minutes (more than 38 million states, before the
slots became a scalarset), so that run carries requests only.

Slot model
----------

The slot model keeps, for each input, its row-buffer flits as one queue per output and VC, oldest
first, because neither the slot rule nor the scheduler depends on the slot that a flit sits in.
It also keeps the open packet of each input and VC, the owner of each output VC, and the request
credits of the credited output. The inputs are a scalarset. There are three kinds of event:

* An input launches a flit under the slot rule: the head of a new packet of one to three flits,
  or the next flit of its open packet.
* A flit is granted when it is the oldest of its input for its output VC, a head finds its output
  VC free, a body or tail finds it owned by its own input, and a request for the credited output
  finds a credit. The grant sets or clears the owner and frees the slot.
* The downstream of the credited output returns a request credit.

There is no arbitration and no clock. Any grant that the rules allow may happen at any time, so
the model contains every schedule that the allocator of the plan can produce, and a rule that
passes here cannot deadlock under any of them. A grant also returns its slot at once, where in
the hardware the credit arrives in the cycle after the commit. A launch of the same input in
between could as well have happened after the credit, because a returning slot counts as held by
its VC and the keep described below starts only with the credit. The pipeline model shows what
happens when the keep starts later still (see Seeded faults).

Row-buffer slot rule
--------------------

For each (port, column) the ingress owns ``ROW_DEPTH`` slots of the row buffer in the tile of that
column. Under the rule of the plan, VC v may take a free slot only if afterwards the other VC
still holds a slot or finds a free one. At depth 2 this gives each VC one slot. From depth 3 on,
one slot is shared, and a head that has been granted and owns its output VC can find every slot of
its input taken by the other VC when its next flit arrives. Responses can then deadlock behind
requests whenever a downstream withholds request credits until responses reach it.

To see this, both models can make the credited output's downstream withhold request credits
(``REQUEST_CREDITS_AFTER_RESPONSES`` in the pipeline model, always in the slot model). It returns
a request credit only for a response packet delivered to it since its last request credit, and it
starts with none. The models also carry two-flit responses, and the slot model three-flit
packets on both VCs. The check is the invariant "no deadlock" (see Properties).

The slot model finds the deadlock at depth 3 with this trace, the shortest (one thread):

#. Each input launches a single-flit request for output 0.
#. Input 1 launches a single-flit response S1 for output 0, and input 0 a single-flit response S0
   for output 1.
#. Input 0 launches the head A of a two-flit response for output 0, and input 1 the head B of one
   for output 1. Each input now holds a request, a single-flit response and a head.
#. B is granted and owns output 1 VC 1. Input 1 launches a second request into B's slot.
#. A is granted and owns output 0 VC 1. Input 0 launches a second request into A's slot.

A's tail and B's tail now find no slot. S0 waits for output 1 VC 1, which B holds, and S1 for
output 0 VC 1, which A holds. The requests wait for a credit that the downstream of output 0
returns only after a response. The pipeline model (``xbar_alloc_shared``) reaches the same state
in 8 cycles, with the row-buffer credits, the cancels and the round-robin pointers of the RTL. At
depth 2 the slot model passes with this rule, with exactly the states of the rule below.

We keep a slot for a packet once its last flit has left, until its next flit takes it:

* Per column and VC, the ingress keeps an open-packet bit (set when it launches a head or body,
  cleared when it launches the tail) and the slot of the packet's last launched flit.
* While the bit is set and the credit of that slot has come back, one free slot is kept for the
  VC. The keep starts in the cycle in which the credit arrives, so that the credit cannot be
  spent by the other VC in that cycle.
* VC v may take a free slot only if afterwards every other VC still holds a slot or finds a free
  one, and every other VC with a kept slot still finds a free one.

In the example above, when A is granted its slot comes back kept for VC 1. A second request may
not take it, because VC 1 would then find no free slot, so A's tail takes it. The rule costs
nothing while a head still waits in the row buffer, because the packet owns no output VC yet.

Two other forms of the rule deadlock, and ``make -C model/murphi model-bad`` checks that they
still do:

* Keeping the free slot from the launch of the head rather than from its grant. A request head
  that waits for a withheld credit then blocks responses from its input's last free slot. At depth
  2, both inputs launch the head of a two-flit request for output 0 in cycle 1, and nothing can
  move again: the free slot is kept for the request's tail, and the tail may not take it because
  VC 1 would be left without a slot. At depth 3 the slot model reaches the same state when each
  input launches a single-flit request and then the head of a two-flit request.
* Starting the keep one cycle after the credit arrives (see Seeded faults).

Decisions for the specification
-------------------------------

The rules below were found necessary by the models or by the first version of the pipeline model,
and the specification must keep them. The seeded faults further down show each one failing when
it is taken away.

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
   * - An open packet whose last flit has left keeps a free slot of its input until its next
       flit takes it, from the cycle in which the credit arrives (section Row-buffer slot rule)
     - Without it, responses deadlock behind requests from depth 3 on, when a downstream
       withholds request credits until responses arrive. A keep from the launch of the head, or
       one that starts a cycle after the credit, deadlocks as well.

The first version of the pipeline model also asked that an entry be counted as older while its
pick is pending, and that a single-flit head write the owned bit in iteration 1. The RTL counts
only live entries and relies on the output block instead, which the depth-3 run checks. The
second rule is no longer needed: a head needs a free output VC, so its write can only change the
bit when iteration 2 writes it in the same cycle, and that write wins. The model with the write
removed passes and reaches exactly the same states.

The output block is wider than it needs to be. When iteration 2 picked the very head that rule 2
cancels (rule 1 holds as well), that head has committed and the entry behind it may go. With the
block limited to heads that iteration 2 did not take, both pipeline runs pass (4,187,380 and
2,468,208 states, before the slot rules were added), and the reference model's idle latency drops
from 10 to 9 cycles.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Kind
     - What fails it
   * - Row-buffer entry granted twice
     - pipeline
     - assertion at commit
     - A commit of an entry that is no longer valid, or that now holds another flit
   * - Egress credit overdrawn
     - pipeline
     - assertion at pick
     - A pick on a counter at zero
   * - Egress credits conserved
     - pipeline
     - invariant
     - Counter, downstream entries and uncommitted picks do not add up to the advertised count
   * - Two packets interleaved on one output VC
     - pipeline
     - assertion at commit
     - A head on an open output VC, or a body or tail flit of another input
   * - Owner matches the packets on the output
     - pipeline
     - invariant
     - The owned bit differs from the committed packets where no pick is pending
   * - Order lost per input, output and VC
     - pipeline
     - assertion at commit
     - A commit while an older entry of the same input, output and VC is still valid
   * - Row-buffer slots accounted for
     - pipeline
     - invariant
     - A slot busy at the ingress with neither a mirror entry nor a credit on the way, or the
       other way round
   * - Granted entries are the open iteration-1 picks
     - pipeline
     - invariant
     - An entry held with no pending pick, or a pending pick whose entry is live
   * - A waiting flit leaves within the stall limit
     - pipeline
     - invariant
     - Three cycles in a row without a commit while some flit could leave (the oldest of its
       input for its output VC, with room downstream, and its output VC free for a head or open
       for its own packet)
   * - No deadlock
     - both
     - invariant
     - A state in which no flit can ever leave again, whatever the sources and the downstream do.
       No pick or row-buffer credit is on its way, every flit waits for an output VC that another
       packet holds or for a request credit that the downstream withholds, and no input may
       launch the next flit of an open packet or a head for an output VC that could take it.

Four more assertions check the pipeline model's bookkeeping and one assumption of the RTL: a
launch into a valid entry, a credit for a free slot, two row-buffer credits to one input in one
cycle, and the two iterations of a cycle taking different entries of one input for one output VC,
which would break rule 1's comparison of input, output and VC. No seeded fault below trips them
first.

The stall limit replaces the liveness property of the first version. Rumur runs its liveness
pass on one thread after the search, and on the one seeded fault that only liveness could catch
it did not end in ten minutes. The stall limit is also stricter: liveness only asks that progress
stay possible, so a scheduler that needs more credits than it has passes liveness because the
downstream may always return one. Three cycles is the smallest limit that the unfaulted model
meets. With two it fails in 4 cycles: both iterations take one head, rules 1 and 2 cancel the pick
of iteration 1 and block its output in the next cycle. A response that has just arrived for that
output is picked only in the cycle after, so two cycles pass without a commit. The limit does not
cover starvation of one input while the other keeps committing.

"No deadlock" asks for a state from which nothing can move, so it does not catch a packet that is
stuck at one input while the other input keeps sending. With two inputs such a packet holds an
output VC that the other input's flits need, so we expect the whole model to stop with it, but the
models do not show this.

Runs
----

The figures below come from ``make model`` and ``make -C model/murphi model-bad`` with rumur
2025.02.02 on 3 threads. States of the pipeline model include those between the two halves of a
cycle. The runs of ``model-bad`` stop at the first error, so their state counts vary from run to
run.

.. list-table::
   :header-rows: 1

   * - Run
     - Slot rule
     - States
     - State size
     - Time
     - Result
   * - ``xbar_alloc``
     - kept at grant
     - 2,377,073
     - 207 bits
     - 73 s
     - No error found
   * - ``xbar_alloc_depth3``
     - kept at grant
     - 2,484,888
     - 243 bits
     - 72 s
     - No error found
   * - ``xbar_slots_depth2``
     - kept at grant
     - 37,588
     - 108 bits
     - 1 s
     - No error found
   * - ``xbar_slots_depth3``
     - kept at grant
     - 1,219,196
     - 140 bits
     - 26 s
     - No error found
   * - ``xbar_slots_depth4``
     - kept at grant
     - 2,022,352
     - 164 bits
     - 41 s
     - No error found
   * - ``xbar_slots_depth4_short``
     - kept at grant
     - 4,460,472
     - 164 bits
     - 95 s
     - No error found
   * - ``xbar_alloc_shared`` (depth 3)
     - shared
     - 2,830,399
     -
     - 77 s
     - Deadlock in 8 cycles
   * - ``xbar_alloc_kept_at_launch`` (depth 2)
     - kept at launch
     - 12
     -
     - 0 s
     - Deadlock in 1 cycle
   * - ``xbar_slots_shared`` (depth 3)
     - shared
     - 169,011
     -
     - 2 s
     - Deadlock
   * - ``xbar_slots_shared_depth4``
     - shared
     - 1,034,630
     -
     - 13 s
     - Deadlock
   * - ``xbar_slots_kept_at_launch`` (depth 3)
     - kept at launch
     - 315
     -
     - 0 s
     - Deadlock

``xbar_alloc_shared`` leaves out iteration 2 and the stall count. With both it reaches the same
deadlock after 9,177,537 states and 260 s, too close to the five-minute limit to be a make target.
The pipeline model with the kept-at-grant rule at depth 3, two-flit responses and the withholding
downstream did not finish in five minutes, with more than 9.7 million states even without
iteration 2 and the stall count, so the rule is checked at depths 3 and 4 by the slot model only.

What is left out
----------------

In the pipeline model:

* Port disable and drain. The drop bit, the drain flag and grants to a disabled output are not
  modelled. The testbench's port-enable run covers them.
* ``alloc_grant_en``. The undo of a voided pick and its output block are not checked here. The
  testbench must drive the net low for one and two cycles under traffic (stepping B's change 1).
* Only output 0 has a credit limit (two credits per VC, one in ``xbar_alloc_shared``). Output 1's
  downstream always has room, so credits on two outputs are never short at once.
* In the passing runs, response packets have a single flit, and at depth 3 there are none, so the
  kept-at-grant rule is only tried where it equals the shared one. Ownership is checked with
  two-flit packets on VC 0, and the VC 1 logic is the same.
* Three-flit packets. A body flit follows the same rules as a tail except that it keeps the owner.
* The descriptor crossing. A launch is visible to the scheduler at the end of its own cycle, one
  cycle earlier than in the RTL, which makes the slot loop 3 cycles rather than 4. The source can
  wait any number of cycles, so every timing the RTL allows is still reached, up to the choice of
  slot, which nothing in the scheduler depends on.
* The tile data path, the grant crossing and the egress credit registers. They are fixed delays,
  and the nondeterministic credit return covers any delay.
* ``ROW_DEPTH`` 4, the register bus and the other column.

In the slot model:

* The allocator's arbitration, pipeline and timing. Grants follow only the order, owner and credit
  rules, so the model says nothing about starvation or throughput.
* Response credits and every credit of output 1. They never run short, because the downstreams
  always take responses, and the only dependency modelled is that of the credited output's
  request credits (one credit) on responses.
* The other column. The slot rule and its open-packet bits are per column, and a packet goes to
  one column only.
* At depth 4, ``xbar_slots_depth4`` sends requests to output 0 only, and
  ``xbar_slots_depth4_short`` has no three-flit packets. Depth 4 with both did not finish in five
  minutes.

Seeded faults
-------------

Each fault below was put into a copy of the pipeline model by hand and run with rumur. The copies
are not kept in the repository. Each trace becomes a testbench test. Cycle 1 is the first cycle
after reset, requests are on VC 0, and a launch in one cycle is seen by the scheduler in the next.
All but the last fault were seeded before the slot rules and the scalarset slots were added, and
run on one thread, so their traces are the shortest. They were not run again on the present
model.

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
   * - The keep starts a cycle after the credit arrives
     - depth 3, settings of ``xbar_alloc_shared`` with the kept-at-grant rule
     - No deadlock (3 threads, 4,182,285 states, 113 s)
     - 7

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
* The keep starts late. Cycles 1 to 3: input 1 launches a single-flit response S1 for output 0
  and the head B of a two-flit response for output 1, and input 0 a single-flit response S0 for
  output 1. Cycle 4: B commits, input 0 launches the head A of a two-flit response for output 0,
  and input 1 a single-flit request for output 0. Cycle 5: B's slot credit arrives and input 1
  launches the head of a request into it, before the keep takes effect. Cycle 6: A commits and
  input 0 launches the head of a request into its free slot. Cycle 7: A's slot credit arrives and
  input 0 launches that request's tail into it. Both inputs are then stuck as in the shared-slot
  trace.

The output-block trace is the testbench case that matters most. It needs two inputs whose
two-flit packets for one output VC meet in one cycle, with the second flit of the input that
loses already in the row buffer. Only the depth-3 model can reach it.
