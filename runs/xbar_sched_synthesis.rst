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

Not reached
-----------

The scheduler is still 1.8 times the size bar in logic cells, and its loop is 0.13 ns above the
0.80 ns aimed for. Under the present allocation rules a column needs 64 arbiters over 32 inputs,
2,048 request bits and a 32-way grant select for each of its 96 entries in both iterations.
Mapped for speed these parts alone take about 50,000 cells, against a bar of 33,000 for the
whole column, so restructuring without a change of rules cannot reach the bar. A smaller
allocator needs fewer of these parts, for example a single arbiter per output and iteration with
the VC chosen in front of it (measured before at 145,418 cells and 1.105 ns with the requests
formed in the same cycle, so the choice would have to come from registered state), or arbiters
shared between the two iterations. The bench compares every departure with a reference of the
present rules, so any such change needs that reference changed with it.

Not run: placement and routing of the new netlist, ORFS synthesis of the variants that were
dropped (their figures are estimates), the equivalence at ``ROW_DEPTH`` 2 and 4, and the Murphi
and reference models, since no allocation rule changed.
