First synthesis of the partitions
=================================

Both partitions were synthesized by ``make synth-tile`` and ``make synth-sched`` (ORFS with the
slang front end, hierarchical, SS libraries, ``-noabc`` with an empty adder map, LVT, RVT and SLVT
allowed, DFFHQx4 barred). The counts below are from ``build/<level>/1_synth.v`` and the area
from Yosys's report, with the RAM at its Liberty area. The RTL was the one in the working tree
when each run started, before it was committed.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - SLVT
     - Planned cells
     - Size bar (1.5 x limit)
   * - ``xbar_tile``
     - 45,998
     - 8,016
     - 48
     - 6,628
     - 33.5%
     - 24,000
     - 72,000
   * - ``xbar_sched``
     - 142,794
     - 4,845
     - 0
     - 14,784
     - 33.0%
     - 22,000
     - 66,000

The tile is twice its planned cell count and a third over its planned flops, but within the
size bar. Its core comes out at 126.90 um a side at 46% (5,968 um2 of cells, 584 um2 of scan
growth and 817 um2 of RAM), against the plan's 103.68.

The scheduler is 2.2 times over its size bar, so the check ``size`` will fail on it. Almost all
of it is the two column allocators (7,340 um2 each): the request and eligibility logic of each
column is 3,890 um2 and each of its two iterations 1,320 to 1,400 um2. Its core at 50% comes out
at 174.42 um a side against the planned 75.60, which the floorplan of the plane does not hold.
This needs an RTL change before the scheduler's layout means much. An earlier netlist of the
scheduler had 147,954 cells, so the RTL changes made so far have not moved it much.

Both netlists carry about a third of their cells in SLVT, over the 32% that the specification
allows. Once taps, spares and port buffers are in, the placed tile holds 23% before setup repair
and 29.4% after it (counted by ``scripts/check_floorplan.tcl``). The placement stage would move
SLVT cells with slack back to LVT down to 28% before repair, but on the tile it had nothing to do.

Not run: equivalence, gate simulation and the size check itself.
