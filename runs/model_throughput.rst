Reference model: throughput and idle latency
============================================

The cycle-level model in ``model/`` runs the whole plane: 32 ingresses (16 entries per VC, linked
VOQs per column and VC, one launch per port and cycle, lowest free slot, slot reservation per VC),
the row-buffer slot loop with the credit used in the cycle it arrives, the scheduler mirror with
window scheduling and order per input, output and VC, VC arbitration, two overlapped
request-grant-accept iterations with both cancel rules, round-robin pointers, egress credits, and
the pipeline to the ``tx`` pins. Port adapters around it send whenever they hold a credit, and the
downstream side advertises 16 credits per VC and returns each credit in the cycle after the flit.
Every run checks order per input, output and VC, packets never interleaving on one output VC, one
flit per output and cycle, no egress credit overdrawn, no ingress overrun, and no row-buffer entry
overwritten before it is read. A failed check stops the run with an error.

The model now follows the scheduler as built (plan, section Scheduler). Its first version
followed the plan as first written. The rules that differ are listed below, with the option that
brings back the old behaviour. ``--plan`` sets all of them and reproduces the first version's
figures exactly.

.. list-table::
   :header-rows: 1

   * - Rule
     - Scheduler RTL, model default
     - First version (option)
   * - Entry that reached the mirror in the cycle of iteration 2
     - Iteration 2 may take it
     - Iteration 2 skips it (``--second-skips-new``)
   * - Pointers of iteration 2
     - Grant pointer + 16, accept pointer + 8
     - Same as iteration 1 (``--same-pointers``)
   * - Cancel rule 2
     - Only against an iteration-2 head that leaves its packet open
     - Against every iteration-2 head (``--clash-all-heads``)
   * - Order behind a head that rule 2 cancels
     - Iteration 1 takes no request at that output in the cancel cycle
     - A head waits one cycle behind an older entry that iteration 1 picked
       (``--hold-behind-pick``, ``--no-output-block``)
   * - Owner of an output VC
     - Valid only, so a body needs its output VC owned
     - Valid and input, so a body needs its own input as owner (``--owner-input``)
   * - Cancel rule 1
     - Same input, output and VC
     - Same entry. The model checks that both always name the same entry.

Results
-------

The figures come from ``make -C model perf``, which builds with ``g++ -O2 -std=c++17`` and runs
the sweep in about 9 seconds on one core. ``output_busy_min_pct`` is measured over 20,000 cycles
after 2,000 cycles of warm-up, seed 1. The mixed workload uses the packet mix of the plan (read
and write requests on VC 0, read responses and write acknowledges on VC 1, a quarter of the
packets each), and the single-VC workload puts the same lengths on VC 0. The latency figure sends
a lone 3-flit packet for every input, output and VC on an idle plane.

.. code-block:: text

   ROW_DEPTH=3 workload=mixed output_busy_min_pct=59.5
   ROW_DEPTH=3 workload=single_vc output_busy_min_pct=43.7
   ROW_DEPTH=3 idle_latency_max_cycles=10

.. list-table::
   :header-rows: 1

   * - ``ROW_DEPTH``
     - Mixed (%), first version
     - Mixed (%), RTL rules
     - Single VC (%), first version
     - Single VC (%), RTL rules
     - Idle latency (cycles), first version
     - Idle latency (cycles), RTL rules
   * - 2
     - 44.7
     - 49.2
     - 24.1
     - 27.9
     - 15
     - 12
   * - 3
     - 57.6
     - 59.5
     - 41.7
     - 43.7
     - 11
     - 10
   * - 4
     - 65.4
     - 67.7
     - 60.4
     - 60.7
     - 9
     - 10

The throughput target of 90% is still missed by a wide margin at every accepted ``ROW_DEPTH``,
for the reasons given under Cause below. The latency target of 14 cycles is met at depths 3
and 4. Most of the gain comes from iteration 2 taking new entries. Turning the rules off one at a
time at depth 3 gives:

.. list-table::
   :header-rows: 1

   * - Option
     - Mixed (%)
     - Single VC (%)
     - Idle latency (cycles)
   * - None (RTL rules)
     - 59.5
     - 43.7
     - 10
   * - ``--second-skips-new``
     - 57.3
     - 41.8
     - 11
   * - ``--same-pointers``
     - 59.0
     - 43.5
     - 10
   * - ``--clash-all-heads --hold-behind-pick``
     - 58.3
     - 43.1
     - 10

At depth 3, per column and cycle, iteration 1 matches 7.06 outputs and iteration 2 another 2.71,
against a largest matching of 9.72 over the requests of iteration 1. Rule 1 cancels 2.11 picks per
column and cycle, and rule 2 cancels 0.08.

Agreement with the RTL
----------------------

The testbench's workload runs on the scheduler RTL gave 54.5% mixed and 41.4% on one VC at
``ROW_DEPTH`` 3, with an idle latency of 10 cycles. Those runs measured a window of only 1,500
cycles. Over so short a window the least busy of 32 outputs falls several points below its
long-run share, and the figure moves by a few points from seed to seed. We reran the testbench on
the committed RTL, and the model, over three windows with seeds 1 to 5 (a model seed and a
testbench seed of the same number are not the same traffic).

.. list-table::
   :header-rows: 1

   * - Window (cycles)
     - RTL mixed (%)
     - Model mixed (%)
     - RTL single VC (%)
     - Model single VC (%)
   * - 1,500 after 300
     - 53.2 to 58.4
     - 54.5 to 57.1
     - 39.3 to 41.1
     - 36.5 to 40.7
   * - 3,000 after 500
     - 55.5 to 57.2
     - 56.3 to 57.9
     - 41.2 to 42.7
     - 36.5 to 42.0
   * - 20,000 after 2,000 (seeds 1 to 3)
     - 59.0 to 59.4
     - 59.3 to 59.7
     - 43.3 to 44.1
     - 43.4 to 43.8

Over 20,000 cycles the RTL and the model agree within about one point on both workloads, and both
give an idle latency of 10 cycles at ``ROW_DEPTH`` 3. The gap at 1,500 cycles lies within the
spread between seeds, so we found no disagreement to explain. Figures for the 90% target should
come from the long window.

Idle latency at depth 4
~~~~~~~~~~~~~~~~~~~~~~~

At depth 4 the first version gave 9 cycles and the RTL rules give 10. On an idle plane both
iterations take the lone head in the same cycle (iteration 2 of allocation a and iteration 1 of
a+1), so in the next cycle the pick of a+1 is cancelled by rule 1 and also by rule 2, because the
head opens its packet. Rule 2 then blocks iteration 1 at that output for one cycle, and the body
flit behind the head, which is already in the mirror, waits a cycle. The block is not needed when
iteration 2 took the very head that is cancelled, because that head has committed. With the block
limited to heads that iteration 2 did not take (``--block-other-heads``), the idle latency is 9 at
depths 3 and 4, and the throughput is unchanged within half a point (59.5 / 43.6 at depth 3, 67.0
/ 61.1 at depth 4). The Murphi model passes with that change too. It is a candidate change for the
RTL, not a fault.

Cause
-----

The slot loop sets the size of the window. A slot is busy from its launch until the credit of its
first grant comes back, which is 4 cycles at least, and at ``ROW_DEPTH`` 3 one VC can hold two
slots per input and column. Even with no waiting this carries at most 0.5 flit per cycle, against
the 0.45 that 90% needs. The model's own diagnostics at depth 3, mixed workload, RTL rules:

.. code-block:: text

   launches per port and cycle 0.610, launch stalls 39.0% of cycles (38.7% with all slots busy)
   busy slots per (port, column) 2.65 of 3, ingress flits per port 29.5
   per column and cycle: outputs requested 9.93, maximum matching 9.72, matched 9.77
   output VC held by a multi-flit packet 7.61 cycles (crossbar cycles, head to tail)
   blocked requests per column and cycle: output VC owned 27.80, no credit 0.00

The allocator is not the main loss. The outputs starve because only 10 of 16 have any request at
all. A packet holds its output VC from head to tail, but at depth 3 its tail can enter the row
buffer only after the head's slot comes back, so a 3-flit packet holds its output VC for 6 to 8
crossbar cycles. About half of the waiting mirror entries are heads blocked on an owned output VC,
and they sit in slots that other flits need.

Changes tried with the first version
------------------------------------

These runs were made with the first version's rules, before the scheduler RTL was written, and
can be repeated with ``--plan``. Each change was added on top of the ones above it. Figures are
mixed and single VC, in percent.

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

The last row is ``--plan --proposed``. On the RTL rules ``--proposed`` gives 68.4% mixed and
50.7% on one VC at depth 3, with an idle latency of 10. Other changes did not help:

- VC choice by age instead of VC 1 first: within one point.
- Dropping the slot reservation: the mixed workload deadlocks with the first version's rules (0%
  at depths 2 and 3). Heads of one VC fill every slot while the packets that own their output VCs
  wait at the ingress for a slot. The reservation stays.
- A scratch build that admitted a head only once its tail was in the row buffer, or that limited
  each input to one open packet per column, gained nothing at depth 4 and stalled or deadlocked
  on the mixed workload. Neither was kept.
- Ingress buffers of 64 entries per VC: within 2 points, so the sharing of the 16 entries
  between the two column queues is not what limits.

As a bound, the proposed set at a depth of 8 (outside the accepted range) gives 83.6% mixed and
75.4% on one VC. No change that we tried within the structure reaches 90% at ``ROW_DEPTH`` 2 to
4.

VC arbitration at the input
---------------------------

To bring the scheduler under its size bar we measured rules in which each input chooses its VC
before it asks (``--vc offered``, the trial of the same name in the record of the scheduler's
synthesis). For each
output an input offers one entry, its oldest live entry on VC 1 if that entry could go at the
start of the cycle before or has just reached the mirror, else its oldest live entry on VC 0. One
arbiter per output and iteration ranks each requesting input by the grant pointer of the VC that
it asks on, and a VC block per output bars the VC of the last committed iteration-1 pick while
the other VC keeps asking. Iteration 2 takes no output at which either VC is down to its last
credit. ``--pointer-at-pick`` moves the pointers (and sets the VC block) at every iteration-1
pick, cancelled or not, instead of at the commit, and ``--second-shares-grants`` lets iteration
2 take only the grants that iteration 1 of the next allocation makes in the same cycle.

The figures are means over seeds 1 to 16 at ``ROW_DEPTH`` 3 and over seeds 1 to 4 at depths 2
and 4, in percent. One seed alone moves by about half a point. The default rules give the
figures of ``make model-perf`` for seed 1 (62.2% mixed and 43.8% on one VC at depth 3).

.. list-table::
   :header-rows: 1

   * - Rules (model options)
     - Mixed, depth 3
     - Single VC, depth 3
     - Mixed, depth 2
     - Mixed, depth 4
     - Idle latency (cycles)
   * - Present rules (default)
     - 61.75
     - 43.73
     - 48.80
     - 69.10
     - 10
   * - Present rules, ``--second-same-vc``
     - 60.68
     - 43.73
     - 47.90
     - 68.20
     - 10
   * - Present rules, ``--pointer-at-pick``
     - 61.89
     - 43.81
     - 48.67
     - 69.80
     - 10
   * - ``--vc offered``
     - 60.96
     - 43.73
     - 48.47
     - 67.22
     - 10
   * - ``--vc offered --pointer-at-pick``
     - 61.29
     - 43.81
     - 48.60
     - 68.53
     - 10
   * - ``--vc offered --second-shares-grants``
     - 59.03
     - 43.58
     - 47.58
     - 64.62
     - 10

The offered rules lose 0.8 points on the mixed workload at depth 3 and 1.9 at depth 4, and leave
the single-VC workload as it is. The present rules lose about as much when iteration 2 starts on
the same VC as iteration 1, so the loss comes from that start: with one offer per input and output
both iterations see the same entry, and iteration 2 can no longer take the other VC of an output
from the same input. Moving the pointers at the pick gains a few tenths under both rules. An RTL
of the ``--vc offered`` rules passed the scheduler's and the plane's benches except the
``arbitration`` run, whose reference follows the present rules, but it synthesized larger than
the present RTL, and throughput must not fall, so the rules were not changed.

Two offers that do not look at the output VC were measured on the way and not kept as options.
A packet in progress first and VC 1 next gave about the same figures (60.8% mixed over seeds 1 to
8), but it lets a VC 1 entry without credit hold back the VC 0 entry of the same input for the
same output, and the scheduler's bench refused an RTL of it (run ``credit_edge``). The older of
the two entries first deadlocked the mixed workload (0%), because a response could then wait
behind a request.

A smaller second iteration
--------------------------

The scheduler is still well above its size bar, so we also measured forms of iteration 2 that
need less logic, and one form of iteration 1 (the record of the scheduler's synthesis gives their
sizes, section Third attempt). All of them keep the present VC arbitration, with a grant pointer
per output VC and a VC pointer per output.

.. list-table::
   :header-rows: 1

   * - Option
     - Rule
   * - ``--second single``
     - Every input that iteration 1 left unmatched asks for one output VC, the first output at or
       after its accept pointer + 8 that it requests and that can take it, on the VC that
       iteration 2 prefers there if it asks on both. One arbiter per output grants from the grant
       pointer + 16 of that VC, and an input that asked once accepts its grant.
   * - ``--second single-oldest``
     - As ``single``, but the input asks for its oldest requesting entry.
   * - ``--second shares-grants``
     - Iteration 2 takes the grant that iteration 1 of the next allocation makes at an output in
       the same cycle, where the input and the output VC are still free for it, and accepts among
       those grants as now.
   * - ``--second promotes``
     - Iteration 2 takes the picks of iteration 1 of the next allocation, made in the same cycle,
       whose input and output are still free. They commit at once and leave that allocation.
   * - ``--second none``
     - No iteration 2, as a bound.
   * - ``--first-single``
     - Iteration 1 also takes one request per input, the first output at or after its accept
       pointer, on the VC that the output's VC pointer names if it asks on both.

The figures are means over seeds 1 to 16, in percent, with the idle latency at depths 3 and 2.
``--block-other-heads`` is the change to the output block described under Idle latency at
depth 4.

.. list-table::
   :header-rows: 1

   * - Rules (model options)
     - Mixed, depth 3
     - Single VC, depth 3
     - Mixed, depth 2
     - Single VC, depth 2
     - Idle latency (cycles)
   * - Present rules (default)
     - 61.75
     - 43.73
     - 48.94
     - 27.67
     - 10, 12
   * - ``--block-other-heads``
     - 61.83
     - 43.83
     - 48.96
     - 27.67
     - 9, 12
   * - ``--second single``
     - 61.16
     - 43.77
     - 48.27
     - 27.67
     - 10, 12
   * - ``--second single --block-other-heads``
     - 61.58
     - 43.77
     - 48.72
     - 27.67
     - 9, 12
   * - ``--second single-oldest``
     - 61.32
     - 43.74
     - 48.26
     - 27.67
     - 10, 12
   * - ``--second shares-grants``
     - 59.58
     - 43.58
     - 47.54
     - 27.60
     - 10, 12
   * - ``--first-single``
     - 61.68
     - 43.74
     - 48.77
     - 27.67
     - 10, 12
   * - ``--first-single --second single``
     - 61.05
     - 43.80
     - 48.41
     - 27.67
     - 10, 12
   * - ``--second promotes``
     - 64.58
     - 50.98
     - 53.86
     - 30.66
     - 9, 12
   * - ``--second none``
     - 58.37
     - 42.11
     - 44.79
     - 23.96
     - 11, 15

Iteration 2 is worth 3.4 points on the mixed workload at depth 3. With one request per input it
keeps 2.8 of them, and with ``--block-other-heads`` on both sides it is within 0.3 points of the
present rules. It does not matter much which entry the input offers. Sharing the grants of
iteration 1 loses 2.2 points, because iteration 2 then mostly picks what iteration 1 of the next
allocation also picks, and rule 1 cancels that pick. At depth 2 every form stays at least 8
points below the present rules at depth 3 on the mixed workload, and 13 points on one VC. Even the
3-cycle slot loop does not bring it back there (``--second single --credit early`` gives 54.3 and
30.7, ``--second single --proposed`` 55.4 and 30.8).

Promotion turns into one iteration per cycle. At reset no port is matched, so every pick of
iteration 1 is promoted into the allocation before it, which leaves the next allocation with no
iteration-1 pick either. The diagnostics at depth 3 show 10.61 matches per column and cycle, all of
them promoted, and no cancels. The gain over the present rules comes from the slot loop. A pick
commits and returns its slot in the cycle in which it is made, as ``--credit early`` does, and
with no cancel to undo it, since the two allocations of a cycle hold one matching between them. Its
slot credit is then as safe as an iteration-2 credit today: it leaves with a committed grant, and
the model's check that no entry is overwritten before it is read holds in every run. The same
loop under the present rules (``--credit early``) would send the credit of an iteration-1 pick
before the cycle in which the grant enable can still withdraw that pick, which is the case of
review R17, so it is not safe as the plan stands. Promotion meets the wording of a second iteration
on unmatched ports only in form, because no allocation has iteration-1 picks left in steady state.

Not modelled
------------

Configuration packets and replies, port disable with discard and drain, ``alloc_grant_en`` and
reset in mid-traffic are not in the model. Port 0 does advertise only 14 VC 1 credits. The
testbench's workload run gives output 30 a downstream with 12 credits and a 2-cycle return, which
the model does not copy. The possibility of a deadlock between the two VCs through shared
row-buffer slots was not examined beyond these runs, in which none occurred with the reservation
in place.
