Port budgets of the partitions
==============================

Every signal that crosses between two partitions leaves a flop in one and reaches a flop in the
other within one cycle of 1.176 ns, with the row-buffer credit and the configuration handshake
as the only paths that pass through logic on the way. The tile and the scheduler are
hardened on their own, so each of them gets a share of that cycle as a port budget, and the
top's wire between them gets what is left. The die ports of the tiles pass through the top too,
and their budgets are the specification's plus the top's wire.

All delays count from the mean clock arrival at the partition's registers, as the sign-off
command reads them (``at_mean_arrival clk`` in the SDC). The minimum delay of every port is 0,
which is the harder case for hold.

How a crossing is split
-----------------------

An output delay O on the launching side leaves 1.176 - 0.035 - O to the launching partition, and
an input delay I on the capturing side leaves 1.176 - 0.035 - I to the capturing one. The
crossing closes if the two shares and the top's wire fit in one cycle less the setup
uncertainty, so the top's wire gets O + I - 1.176. We give the launching side little, because
it only has a flop's clock-to-output and its drive to the pin, and we give the capturing side
more where the signal goes on into logic.

For example, a grant leaves the scheduler with O = 0.85, which leaves the scheduler 0.291 ns,
and enters the tile with I = 0.75, which leaves the tile 0.391 ns. The top then has
0.85 + 0.75 - 1.176 = 0.424 ns for the strip from the scheduler to tile 0, the longest run at
about 450 um.

Budgets
-------

Times are in ns against a period of 1.176.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay
     - Left inside
     - Other side
     - Top's wire
   * - Tile ``rx_valid``, ``rx_flit``, ``tx_credit``
     - in
     - 0.77
     - 0.371
     - die pin, 0.47
     - 0.30
   * - Tile ``tx_valid``, ``tx_flit``
     - out
     - 0.83
     - 0.311
     - die pin, 0.53
     - 0.30
   * - Tile ``rx_credit``
     - out
     - 0.89
     - 0.251
     - die pin, 0.59
     - 0.30
   * - Tile ``rb_out_*``, ``cc_out_*``
     - out
     - 0.80
     - 0.341
     - partner tile, 0.40
     - 0.024
   * - Tile ``rb_in_*``, ``cc_in_*``
     - in
     - 0.40
     - 0.741
     - partner tile, 0.80
     - 0.024
   * - Tile ``desc_*``, ``ecr``
     - out
     - 0.85
     - 0.291
     - scheduler, 0.75
     - 0.424
   * - Tile ``gnt_*``
     - in
     - 0.75
     - 0.391
     - scheduler, 0.85
     - 0.424
   * - Tile ``rbc_*``
     - in
     - 0.65
     - 0.491
     - scheduler, 0.90
     - 0.374
   * - Tile register bus, ``rst_n``
     - in
     - 0.75
     - 0.391
     - top register
     - 0.75 less the top's flop
   * - Tile ``cfgp_valid``, ``cfgp_flit``
     - out
     - 0.85
     - 0.291
     - configuration engine
     - 0.85 less the engine's input
   * - Tile ``cfgr_ready``
     - out
     - 0.80
     - 0.341
     - configuration engine
     - 0.80 less the engine's input
   * - Tile ``cfgp_ready``, ``cfgr_valid``, ``cfgr_flit``
     - in
     - 0.70
     - 0.441
     - configuration engine
     - 0.70 less the engine's flop
   * - Scheduler ``desc*``, ``ecr*``
     - in
     - 0.75
     - 0.391
     - tile, 0.85
     - 0.424
   * - Scheduler ``gnt*``
     - out
     - 0.85
     - 0.291
     - tile, 0.75
     - 0.424
   * - Scheduler ``rbc*``
     - out
     - 0.90
     - 0.241
     - tile, 0.65
     - 0.374
   * - Scheduler register bus, ``rst_n``
     - in
     - 0.75
     - 0.391
     - top register
     - 0.75 less the top's flop
   * - Scheduler ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 0.85
     - 0.291
     - configuration engine
     - 0.85 less the engine's input
   * - ``scan_in`` and ``scan_out`` of both
     - in, out
     - 0.75, 0.85
     - 0.391, 0.291
     - top
     -

The die ports get 0.30 ns of the top's wire, which covers the longest port route, from tile 3
down the corridor and along the band to the south edge. The row bus and the column channel
cross a channel of at most 12 um between facing pins, so 24 ps is enough there.

The row-buffer credit is the crossing with the most logic behind it. It frees a slot, and the
tile's launch arbiter uses that slot in the same cycle to pick a queue, read the RAM and load
the descriptor. The tile therefore gets 0.491 ns, 50 ps taken from the top's wire and 50 ps from
the scheduler, whose credit register only has to drive its pin. The configuration handshake
(``cfgp_ready``, ``cfgr_valid`` and ``cfgr_flit``) also enters port 0's ingress logic and gets
0.441 ns. ``cfgr_ready`` is decoded from port 0's ingress state, so it leaves the tile through
a few gates and gets 50 ps more than the other outputs.

The straps ``tile_id`` and ``cfg_divert`` have no budget. The top ties them to constants, a
different value for each copy of the tile, so they are bounded by a ``set_max_delay`` of one
period from the pin, and their hold checks are cut.

The same budgets hold in mode ``shift``, where the period is 10 ns and they are easy to meet.

Drivers and loads
-----------------

Every input of a partition, the clock included, is driven in the SDC by a ``BUFx4_ASAP7_75t_R``
(a buffer of the top or of the neighbouring partition), and every output carries 5 fF, which is
a short stretch of top-level wire and the input of a repeater.
