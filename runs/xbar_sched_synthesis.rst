Scheduler synthesis: where the cells and the loop go
====================================================

The scheduler of commit ``d42c7de`` synthesized in ORFS to 140,649 cells (69,715 and 70,082 in
the two column allocators) with a worst register-to-register path of about 1.02 ns at SS without
wires. The size bar is 66,000 cells, and the loop must stay near 0.80 ns at synthesis to leave
room for the placement wires. This record measures the parts, gives the change made and what it
gained, and lists the changes that were tried and dropped.

Method
------

An ORFS synthesis of the whole scheduler takes about 80 minutes, nearly all of it in ABC. While
exploring we synthesized one ``xbar_sched_column`` at a time with the same Yosys steps as
``flow/xbar_sched/config.mk`` (slang front end, ``-noabc``, no adder map, LVT, RVT and SLVT SS
libraries, the same cells barred) and ABC with one round of the ORFS speed script instead of
five, then timed the netlist in OpenSTA with a 1.176 ns clock and no wires. On the column of
``d42c7de`` this estimate gives 67,322 cells and 0.973 ns, against 69,715 to 70,082 cells and
1.02 ns in ORFS, so ORFS comes out about 4% larger and 5% slower. Parts were measured the same
way inside a wrapper of flops, whose flops are left out of the counts below.

Where the cells go
------------------

.. list-table::
   :header-rows: 1

   * - Part of one column (speed mapping)
     - Logic cells
     - Note
   * - Requests, both iterations (2,048 request bits)
     - 12,400
     - about 6 cells for each bit
   * - Grant side of one iteration (32 arbiters, pointer masks, VC choice, input number)
     - 9,700
     - 19,400 for both iterations
   * - One 32-input round-robin arbiter alone
     - 170
     - 0.300 ns flop to flop
   * - Accept of one iteration (32 inputs, 96 entries)
     - 11,200
     - about 22,000 for both iterations
   * - Rest: mirror, output VC state, pointers, grant registers
     - about 5,000
     -
   * - Flops
     - 2,688
     -

The speed script of ORFS balances every output for depth, whatever the clock, and in doing so
rebuilds logic that the RTL shares. The request bins of an input (an OR over its three slots for
each output VC and kind) feed two iterations and two kinds, but ABC folds them into every request
bit. Writing the requests in other forms (predecoded outputs, a readiness bit chosen per slot,
bins selected by the owned bit) gave 10,300 to 13,700 cells for the same function, and the area
script of ORFS gave 18,300, so the form of the RTL moves the count only a little. Keeping the
arbiters as modules of their own stops the duplication but adds the module boundaries to the
loop: 65,700 cells and 1.118 ns for the column.

Where the loop goes
-------------------

On the estimate of ``d42c7de`` the worst path runs from an ``oldest`` flop through the requests
(250 ps with the clock-to-output), the grant arbiter (250 ps), the accept (190 ps), the OR over
32 inputs that tells whether an output was matched (160 ps) and the readiness of the next cycle
(120 ps)::

    Startpoint: oldest[49]$_SDFF_PN0_
    Endpoint: ready_first_q[36]$_SDFF_PN0_
      78.5   78.5 ^ oldest[49]$_SDFF_PN0_/QN (DFFHQNx1_ASAP7_75t_L)
      24.7  385.7 v _101614_/Y (BUFx4f_ASAP7_75t_SL)
      23.1  688.7 v _112514_/Y (BUFx3_ASAP7_75t_SL)
      43.8  849.8 v _114194_/Y (OR4x1_ASAP7_75t_SL)
      17.5  973.1 v _115336_/Y (BUFx3_ASAP7_75t_SL)
     973.1   data arrival time

The ORFS netlist of the same commit has the same shape, 1.019 ns from an ``entry_out`` flop to
``ready_first_q[20]``.

Change: readiness rebuilt at the start of the cycle
---------------------------------------------------

The readiness of an output VC (credits, owner, drain flag, disabled output and the rule-2 block)
was worked out at the end of the cycle from that cycle's picks, which arrive last. It is now
rebuilt at the start of the next cycle from a base owned bit and drain flag, the credit counter,
a register of the output enables and the pick registers, which already held the last cycle's
picks (the pick of iteration 2 now also keeps its head and tail bits). The owner chooses only
which kind of entry may ask, and the rest of the readiness gates the arbiter's grant and the VC
choice instead of the 32 requests of each output VC, where it has the time of the arbiter to
settle. Behaviour at the ports is unchanged. The benches of the scheduler, the plane and the
tile pass, and so does the ``arbitration`` run, which compares every departure with a reference
of the allocator.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Commit
     - Cells
     - Logic cells (no buffers or ties)
     - Area (um2)
     - Worst path (ns)
   * - ORFS, scheduler
     - ``d42c7de``
     - 140,649
     - 128,356
     - 15,855
     - 1.019
   * - Estimate, one column
     - ``d42c7de``
     - 67,322
     - 61,467
     - 7,594
     - 0.973
   * - Estimate, one column
     - ``6e50163``
     - 60,431
     - 55,167
     - 6,716
     - 0.889
   * - ORFS, scheduler
     - ``6e50163``
     - 127,147
     - 116,236
     - 14,172
     - 0.927

The worst path of the ORFS netlist (OpenSTA, ``constraints/xbar_sched_func.sdc``, SS, no wires)
now starts at a pick register and rebuilds the owned bit that chooses which kind of entry may ask
(440 ps until the requests are formed and buffered), then runs through the grant arbiter
(280 ps), the accept (130 ps) and the matched flags of the outputs::

    Startpoint: g_alloc[1].u_column/second_out_vc[4]$_DFF_P_
    Endpoint: g_alloc[1].u_column/first_out_tail[8]$_DFF_P_
      76.6   76.6 ^ g_alloc[1].u_column/second_out_vc[4]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
      ...
      17.3  927.3 ^ g_alloc[1].u_column/_116977_/Y (NAND3x1_ASAP7_75t_SL)
     927.3   data arrival time
     193.0   slack (MET)

ORFS took 46 minutes for this netlist, against 77 before.

Checks on the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run ... --only lock,design,bench`` at the scheduler, the plane and the tile
     - pass, 15 of 15 bench items at each level, the same figures as before
       (``bench_output_busy_min_pct`` 59, ``bench_idle_latency_max_cycles`` 10)
   * - ``--only mutants``, scheduler
     - pass; survivors on the reset of a grant register, on one arbiter bit, and on
       ``second_out_drop`` stuck at 0 in the rebuilt drain flag
   * - ``--only mutants``, plane
     - pass; survivors in the withdrawn-pick restore of the drain flag and in the tile's slot
       logic
   * - ``make reset-x``
     - pass at the plane, the tile and the scheduler
   * - Equivalence of ``xbar_sched_column`` before and after, ``ROW_DEPTH`` 3
     - not proven, see below

The rebuilt drain flag takes ``second_out_drop`` when iteration 2 picked a flit that is not a
tail. The surviving mutant shows that no run of the bench makes this visible at the ports, for
example with the head of a multi-flit packet for a disabled output picked by iteration 2 and its
body flits then drained without credits. The same logic sat at the end of the cycle before the
change.

The equivalence of the column was run in Yosys on the flattened modules of ``d42c7de`` and of
the change (``equiv_make``, ``equiv_struct``, ``equiv_induct -seq 2``, ``equiv_status -assert``).
The rebuilt owner, drain and drop flags and readiness carry the names of the registers they
replace, so they are paired with them, and the local signals whose meaning moved by a cycle were
renamed in the copy under proof so that they are not. The induction step had not ended after
65 minutes and was stopped, so the change is not proven equivalent. A second attempt in ABC
(``dprove`` on a miter of both columns, reset in the first cycle) stopped at its 50-minute limit,
and a bounded check found no difference in the first four cycles from reset, which is not enough
for a grant to pass through the changed state. The same Yosys script on a copy with
``~first_out_valid`` left out of the head readiness of iteration 2 fails on exactly those 32
bits, and ABC's bounded check finds that copy different in cycle 4.

Tried and dropped
-----------------

Registering the requests themselves at the end of the cycle, with the owned bit worked out
there, moves the request logic off the start of the loop. The estimate got worse (66,672 cells,
0.970 ns): the pointer masks, decoded from the binary grant pointers, then set the start of the
arbiters, and the owned bit of the next cycle fans out to 32 request flops per output VC at the
end of the OR over 32 inputs. Registering the owned bit for the choice of kind and the pointer
masks as thermometers instead (32 and 1,024 more flops a column) gave 68,994 cells and 0.898 ns:
the requests are still formed about 350 ps into the cycle, because ABC builds the decode of each
entry's output and the OR over its three slots into the arbiters' first stage.

Each output VC can only be owned by one input, and while it is owned only that input's next flit
can be its oldest entry there. Keeping the owner's number lets a free VC arbitrate over every
oldest entry and an owned VC go straight to its owner, with no head bit in the mirror. It passed
the scheduler's bench and shortened the estimate to 0.859 ns, but it grew the column to 67,864
cells, and its exactness rests on that invariant, which the induction of the equivalence check
cannot see. It was not kept.

A round-robin arbiter with both prefix ORs side by side, instead of a select in front of one,
came to 237 cells and 0.271 ns against 170 cells and 0.300 ns, so 64 of them would cost a column
about 4,300 cells for 30 ps.

Trial: VC arbitration at the input
----------------------------------

The parts listed under Not reached suggested changing the rules so that each input chooses its
VC before it asks. We wrote a column on those rules and measured it with the one-column estimate
above. Each input offers one entry per output, chosen at the end of the cycle before: its oldest
live entry for the output on VC 1, else the one on VC 0. An output then sees one request bit per
input whatever the VC, so a column has 512 request bits per iteration, one round-robin arbiter
per output and iteration (32 in place of 64), and a 16-way grant select per entry in the accept.
Each output VC keeps its grant pointer, and an input is ranked by the pointer of the VC that it
asks on. Because both VCs now share one arbiter, a VC block per output bars the VC of the last
committed iteration-1 pick while the other VC keeps asking. Without it the case of review R16
starves the requests: the response pointer cycles through inputs 31, 0 and 1 and always leaves a
response input at or after it, while the request inputs 1 and 2 sit below the request pointer
once it has passed them.

In the second version iteration 2 also shares the readiness of iteration 1 and takes no output at
which either VC is down to its last credit, and the offer is kept as three bits per input and
output (present, VC 1, body) instead of four. The first two versions offer a packet in progress
first and VC 1 next without looking at the output VC. The third offers the VC 1 entry only if it
could go in the cycle before or has just been written, else the VC 0 entry, which needs the
readiness of the VC 1 output VC looked up for every entry.

.. list-table::
   :header-rows: 1

   * - Estimate, one column
     - Cells
     - Logic cells (no buffers or ties)
     - Area (um2)
     - Worst path (ns)
   * - ``6e50163``, present rules
     - 60,431
     - 55,167
     - 6,716
     - 0.889
   * - Offer at the input, first version
     - 55,062
     - 50,070
     - 6,248
     - 0.908
   * - Offer at the input, second version
     - 58,162
     - 53,027
     - 6,452
     - 0.908
   * - Offer at the input, third version
     - 62,690
     - 56,672
     - 6,880
     - 0.929
   * - First version with the ORFS area script
     - 79,963
     - 75,251
     - 8,524
     - 0.892

The column shrinks by at most 9%, and the third version, the only one that works, is larger and
slower than the present rules. The second version has fewer generic gates than the first (53,237
against 57,465) but mapped to about 3,000 more cells, so the speed script of ABC moves the count
by a few thousand cells either way. The worst path of the first version starts at a credit counter
and runs through the readiness of the output VC (200 ps with its fanout), the requests, the
arbiter, the accept and the drop flag of the grant register::

    Startpoint: credit[59]$_SDFF_PN0_
    Endpoint: grant_drop[29]$_SDFF_PN0_
      71.3   71.3 ^ credit[59]$_SDFF_PN0_/QN (DFFHQNx1_ASAP7_75t_L)
      ...
      26.5  195.5 v _067927_/Y (BUFx2_ASAP7_75t_SL)
      ...
      24.1  469.7 ^ _068756_/Y (BUFx4f_ASAP7_75t_SL)
      ...
      28.2  716.7 v _093879_/Y (AO211x2_ASAP7_75t_SL)
      ...
      18.5  908.1 ^ _097428_/Y (OA21x2_ASAP7_75t_SL)
     908.1   data arrival time

To see where the cells now go we counted generic gates (Yosys ``abc -g``, before mapping) of the
first version with one part at a time removed. On this column the generic count of the logic is
about 9% above the mapped count without buffers.

.. list-table::
   :header-rows: 1

   * - First version of the column
     - Generic gates
     - Part
   * - Whole column (2,784 flops)
     - 57,465
     -
   * - Iteration 2 asks nothing
     - 42,437
     - 15,000 for one iteration
   * - Arbiters replaced by request and mask
     - 54,467
     - 3,000 for 32 arbiters
   * - No tail or drop flag taken from the accept
     - 53,528
     - 3,900
   * - Offer bits by input, output and kind replaced by stand-ins
     - 46,588
     - 10,900

Halving the arbiters and the grant select therefore saves little, because what an iteration
costs lies mostly in logic that every rule needs once per input and output: the request gated by
the readiness of its output VC, the pointer mask, the grant, the accept and the output side of
the match. The offers by input, output and kind are needed whenever the readiness differs by VC
and by head or body. At about 50,000 logic cells a column the scheduler would still be near
100,000, against 66,000.

The second version offered the entry without looking at its output VC, and the scheduler's bench
failed on that in run ``credit_edge`` (20 errors)::

    ERROR cycle 7798: rx0 to tx8 on VC 0: not out after 150 cycles, behind a VC 1 entry for the same output

A VC 1 entry without credit hid the VC 0 entry of the same input for the same output. The bench
refuses that, and rightly, because a downstream that returns response credits only after it has
seen requests would then never get them. Run ``arbitration`` failed as well, as expected, since
its reference follows the present rules. The third version removes the stall. It passed 14 of 15
bench items at the scheduler and at the plane, all but ``arbitration``, with 58.9% in the workload
run against 59%. In the reference model the trial loses throughput on the mixed workload at
``ROW_DEPTH`` 3, 61.0% against 61.8% over 16 seeds (see the throughput record, section VC
arbitration at the input). The present rules lose the same when iteration 2 starts on the same VC
as iteration 1 (60.7%), so the loss is the other-VC start of iteration 2, which one offer per
input and output cannot copy.

The trial was not adopted: in the one form that works it is larger and slower than the present
rules, and it lowers throughput. The RTL, the plan and the bench keep the present rules, and the
model keeps the trial as ``--vc offered``.

Not reached
-----------

The scheduler is still 1.8 times the size bar in logic cells, and its loop is 0.13 ns above the
0.80 ns aimed for. Under the present allocation rules a column needs 64 arbiters over 32 inputs,
2,048 request bits and a 32-way grant select for each of its 96 entries in both iterations.
Measured each in a wrapper of flops, these parts came to about 50,000 cells, against a bar of
33,000 for the whole column, so restructuring without a change of rules cannot reach the bar. The
trial above shows that a VC choice at the input does not reach it either. Inside the column the
arbiters take far less than the wrapped count suggested (3,000 generic gates for 32), while each
iteration costs about 15,000 generic gates whatever the VC rule and the offers by input, output
and kind another 11,000, and the working form of the trial takes a column to 56,672 logic cells
against 55,167. The bar needs roughly one iteration's worth of logic gone, or the two iterations
sharing their request and grant logic, and the throughput of the plane must not fall with it. The
one such sharing that we modelled, iteration 2 taking the grants that iteration 1 of the next
allocation makes in the same cycle, lost about two points of throughput. The bench compares every
departure with a reference of the present rules, so any change of rules needs that reference
changed with it.

Not run: placement and routing of the new netlist, ORFS synthesis of the variants that were
dropped and of the trial (their figures are estimates), the equivalence at ``ROW_DEPTH`` 2 and 4,
the tile's bench and the mutants on the trial, and the Murphi model of the trial's rules. The
Murphi models were not rerun, since no rule of the design changed.

Third attempt: a smaller second iteration
-----------------------------------------

The bar needs about one iteration's worth of logic gone, or the two iterations sharing their
logic, so we rewrote iteration 2 in the ways listed below and measured each column with the
one-column estimate above, at ``ROW_DEPTH`` 3 and 2. The throughput figures come from the
reference model, as means over seeds 1 to 16 (throughput record, section A smaller second
iteration). For the bench we copied the tree with the candidate column in it and ran ``signoff
run signoff/xbar_sched.toml --only design,bench`` at the scheduler.

The bar first has to be put on the scale of the estimate. The ORFS netlist of ``6e50163`` has
116,236 logic cells against twice 55,167 at the estimate, so ORFS and the scheduler's own logic
outside the columns add about 5%. A scheduler of 66,000 logic cells is therefore about 31,300 per
column at the estimate, a little below the plain half of 33,000.

A bound
~~~~~~~

With the requests of iteration 2 tied to zero, synthesis removes iteration 2 from the present
column. What is left is iteration 1 with the mirror, the output VC state, the cancels and the
pointers:

.. list-table::
   :header-rows: 1

   * - Estimate, one column
     - ``ROW_DEPTH``
     - Cells
     - Logic cells (no buffers or ties)
     - Area (um2)
     - Worst path (ns)
   * - Present rules, ``6e50163``
     - 3
     - 60,431
     - 55,167
     - 6,716
     - 0.889
   * - Present rules
     - 2
     - 54,575
     - 49,564
     - 5,981
     - 0.820
   * - No iteration 2
     - 3
     - 43,062
     - 39,325
     - 4,858
     - 0.822
   * - No iteration 2
     - 2
     - 32,031
     - 29,079
     - 3,613
     - 0.793

A full iteration 2 costs about 15,800 logic cells at depth 3, but iteration 1 alone is already
8,000 cells (26%) above the bar there. At depth 3 no form of iteration 2 can bring the column
under the bar while iteration 1 stays as it is.

Candidate 1: one request per input in iteration 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Iteration 1 is unchanged. In the next cycle, every input that iteration 1 left unmatched asks for
one output VC. It takes the first output at or after its accept pointer + 8 among those that it
requests, that iteration 1 left unmatched and whose output VC is ready for iteration 2 (two
credits). Where it asks on both VCs it takes the one that iteration 2 prefers at that output.
The choice uses only registered state: the pick registers of iteration 1, the mirror and the
readiness rebuilt at the start of the cycle. One round-robin arbiter per output grants from the
grant pointer + 16 of that VC. An input that asked once holds at most one grant, so its accept
takes it. Oldest entries, cancels, credits, owners, drain flags and ``alloc_grant_en`` are as
today (model option ``--second single``).

This keeps the wording of the requirements. Iteration 1 is still a separable request, grant and
accept, iteration 2 still runs the next cycle on the ports left unmatched, with a request per
input, a grant per output and an accept, and the pointers move only on committed iteration-1
accepts.

.. list-table::
   :header-rows: 1

   * - ``ROW_DEPTH``
     - Cells
     - Logic cells
     - Area (um2)
     - Worst path (ns)
     - Mixed (%)
     - Single VC (%)
   * - 3
     - 57,867
     - 52,840
     - 6,382
     - 0.964
     - 61.16
     - 43.77
   * - 3, ``--block-other-heads``
     - n/a
     - n/a
     - n/a
     - n/a
     - 61.58
     - 43.77
   * - 2
     - 48,611
     - 44,437
     - 5,342
     - 0.965
     - 48.27
     - 27.67

The column is 2,300 cells smaller than today's and its loop is 75 ps longer. Choosing the output
at the input is a second arbiter in series in front of the output's arbiter, and finding the chosen
entry again costs about what the accept did. In generic gates the column has 57,611 against
58,180. A first version that took the drop flag of an input from the output's grant instead of
its own choice reached 1.035 ns. Every guarantee of the present rules is kept, since only the
choice among the requests of iteration 2 changes. The bench passed 14 of 15 items. Run
``arbitration`` failed with 2 errors, both at accepts of iteration 2, as its reference allocator
follows the present iteration 2.

Candidate 2: iteration 2 takes the grants of iteration 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The present RTL already forms the requests of iteration 2 from those of iteration 1 with one gate
for the unmatched input, so there was no request logic left to share. The candidate shares the
grant side instead. At each output that iteration 1 of allocation a left unmatched, iteration 2 of
a takes the grant that iteration 1 of a+1 makes there in the same cycle, if its input was left
unmatched too and its output VC is ready for iteration 2, and accepts among these grants from the
accept pointer + 8. It has no arbiters, pointer masks or VC choice of its own (model option
``--second shares-grants``).

.. list-table::
   :header-rows: 1

   * - ``ROW_DEPTH``
     - Cells
     - Logic cells
     - Area (um2)
     - Worst path (ns)
     - Mixed (%)
     - Single VC (%)
   * - 3
     - 53,298
     - 48,315
     - 6,006
     - 0.884
     - 59.58
     - 43.58
   * - 2
     - 43,495
     - 39,285
     - 4,786
     - 0.836
     - 47.54
     - 27.60

It saves 6,900 cells (12%) and loses 2.2 points, because iteration 2 then mostly picks what
iteration 1 of the next allocation picks too, and rule 1 cancels that pick. It keeps the
guarantees of the present rules. The bench passed 13 of 15 items. Besides ``arbitration`` (14
errors), run ``alloc_races`` failed with 4 errors of the kind::

    ERROR cycle 77: rx12 to tx9 on VC 0: head for iteration 2 took 21 cycles, expected 8

That case places two heads on either side of the grant pointer so that iteration 2, starting
half way round, takes the far one at once. Here iteration 2 can take only the near one that
iteration 1 grants, so the far head waits for the other packet. The case assumes the present
rules. The run stops at its errors, so the 896 race cases that follow it were not run.

Depth 2
~~~~~~~

Both tables above give depth 2 as well. Depth 2 takes 5,600 to 9,000 logic cells off a column, but
it costs about 13 points or more on the mixed workload under each of these rule sets. The only rule
that we found safe to add is ``--block-other-heads`` (Murphi passes with it, and it changes only
when iteration 1 skips an output), and it moves the figures by a few tenths. The 3-cycle slot loop
of ``--credit early`` would add 5 to 6 points, but it sends the slot of an iteration-1 pick before
the cycle in which the grant enable may still withdraw that pick, which is the case of review R17.
It would also need the cancels settled in the pick cycle, at the end of the loop.

Two forms beyond the list
~~~~~~~~~~~~~~~~~~~~~~~~~

Because the bound above leaves iteration 1 too large on its own, we also measured two changes to
it. With one request per input in both iterations (model ``--first-single --second single``), the
accept of iteration 1 has nothing left to choose, and the column grew to 61,891 cells (56,580
logic, 6,743 um2, 1.107 ns) for 61.05% and 43.80%. The bench passed 14 of 15 items, all but
``arbitration``.

In the second form, iteration 2 of allocation a takes the picks of iteration 1 of a+1 whose input
and output a left unmatched, and those picks commit at once (model ``--second promotes``). From
reset on, every pick finds its ports free, so this is one iteration per cycle, committed in its
own cycle like an iteration-2 pick today. No cancel can arise, since the two allocations of a cycle
hold one matching between them, and a slot returns in the cycle of its pick. For the estimate,
iteration 1's picks were routed into the commit path of iteration 2, and the pointers move on the
registered picks.

.. list-table::
   :header-rows: 1

   * - ``ROW_DEPTH``
     - Cells
     - Logic cells
     - Area (um2)
     - Worst path (ns)
     - Mixed (%)
     - Single VC (%)
   * - 3
     - 39,460
     - 36,064
     - 4,594
     - 0.856
     - 64.58
     - 50.98
   * - 2
     - 34,023
     - 30,754
     - 3,860
     - 0.794
     - 53.86
     - 30.66

It is the smallest of the candidates at each depth and the only one under the bar, at depth 2. It
also gives more throughput than the present rules at depth 3, and an idle latency of 9 cycles. The
bench passed 13 of 15 items, with ``workload`` at 62.9% and ``single_vc`` at 48.3% against 59% and
42% for the present RTL over the bench's short window. ``alloc_races`` failed on the same case as
candidate 2 (20 cycles against 8), so its race cases were not run either, and ``arbitration``
failed with 62 errors. The grant enable gates these commits as it gates those of iteration 2 now,
so the stepping-B sequence of review R17 still holds, with the picks of W-1 committed before the
write. But there is no second iteration on unmatched ports except in form, so it does not meet the
requirements as written.

Generic gates of the one-iteration column at depth 3 show where the rest goes. Each figure is the
drop when one part alone is replaced by a stand-in (request or pick bits taken from ports), so the
drops overlap and do not add up.

.. list-table::
   :header-rows: 1

   * - One-iteration column, depth 3
     - Generic gates
     - Part
   * - Whole column (2,272 flops)
     - 37,274
     -
   * - Requests (1,024 bits) from a stand-in
     - 28,682
     - 8,600
   * - Arbiters replaced by request and mask
     - 34,406
     - 2,900
   * - Accept picks from a stand-in
     - 22,828
     - 14,400

Most of an iteration is the two crossbars between the 96 mirror entries and the 32 output VCs,
one that forms the requests and one that carries the grants back to the entries. They scale with
``ROW_DEPTH`` and are needed by every rule that asks per entry, which is what window scheduling
requires.

Recommendation
~~~~~~~~~~~~~~

No rule set that we measured reaches 33,000 logic cells a column (31,300 at the estimate) with
throughput no lower than today's. The candidates miss the bar at the estimate by:

.. list-table::
   :header-rows: 1

   * - Rules
     - ``ROW_DEPTH``
     - Logic cells over 31,300
     - Mixed against today's 61.75%
   * - Candidate 1, one request per input in iteration 2
     - 3
     - 21,540 (69%)
     - -0.6 (-0.2 with ``--block-other-heads``)
   * - Candidate 1
     - 2
     - 13,137 (42%)
     - -13.5
   * - Candidate 2, iteration 2 takes the grants of iteration 1
     - 3
     - 17,015 (54%)
     - -2.2
   * - Candidate 2
     - 2
     - 7,985 (26%)
     - -14.2
   * - One iteration, committed in its own cycle
     - 3
     - 4,764 (15%)
     - +2.8
   * - One iteration, committed in its own cycle
     - 2
     - under by 546
     - -7.9

Of the rules that keep a second iteration, candidate 1 loses the least throughput and candidate 2
saves the most cells, and neither comes near the bar. The one rule set under the bar drops the second
iteration and depth 3. It needs the requirement of a second iteration changed, and it gives up 8
points of throughput. At depth 3 the same single iteration would need about 4,800 more cells taken
out, and the breakdown above shows no part of that size outside the two crossbars. The RTL, the
plan and the bench therefore keep the present rules. The model keeps the candidates as options.

Not run: ORFS synthesis of any candidate (every figure above is an estimate), the benches of the
plane and the tile, mutants and equivalence on the candidates, and the Murphi models of the new
rules. The RTL of each candidate was written only for these estimates and is not in the tree.

Stale flags for the port-enable drain (sched-synth-7)
-----------------------------------------------------

The drain of packets that were queued when their output was disabled (plan, "Port disable")
adds a stale flag to each of the 96 mirror entries of a column. The first form looked up every
entry's output enable in every cycle and kept a stale request per input, output and VC beside
the grant arbiters, whose granted input then gave the output's drop bit. The second form scans
a quarter of the entries a cycle, which the four-cycle spacing of bus writes allows
(``make cfg-spacing``), and takes an output's drop for a stale pick from the accept, in the same
form as the tail flag. Both were synthesized in ORFS from a clean build folder, with four
threads, beside the tile's layout.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Logic cells (no buffers or ties)
   * - Before the mend (``6e50163``)
     - 127,147
     - 116,236
   * - Lookup per entry, stale requests (``3d47ddd``)
     - 146,056
     - 132,028
   * - Scan and drop from the accept (``13cae7d``)
     - 136,427
     - 124,173

The mend costs the scheduler 7,937 logic cells, 6.8%, and takes it further over its size bar of
66,000. The allocation loop was not timed on these netlists.
