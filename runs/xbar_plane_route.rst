Top level on the placed scheduler, to routing
=============================================

These runs rebuilt the top for the scheduler as placed (109,571 cells, core 162.00 um square,
sched-place-3) and the tile's new port pins, and took it on through its clock tree and
routing. Each stage was run by hand with the commands of ``flow/xbar_plane/plane.mk``, because
make would first have rebuilt the partitions. The floorplan was judged by global routes of the
placed top (``global_route`` with the stage's layer settings and ten rounds of rip-up) before any
later stage was run.

The views changed on the way. The floorplan runs used the tile's placed views and the
scheduler's placed views, both without a clock tree. The clock tree and routing runs used views
written by ``flow/views.tcl`` with a propagated clock: the tile's from its routed and extracted
database (tile-route-3), the scheduler's from its placement taken through ``flow/cts.tcl`` in
this build, with a SPEF of wires estimated from placement. Every timing figure below rests on the
scheduler's estimated view and is an estimate.

Height
------

The scheduler is 164.16 um square, taller than the whole southeast quarter of the old outline
(154.98), so the southeast quarter now sets the height. The planned abstract was redrawn at the
placed size with the pins of the scheduler's floorplan until the scheduler's own views existed.
With the band sized for its port nets alone, the first placement on the new outline overflowed
inside the scheduler::

    M2             1200925        319400           26.60%             1 /  0 / 8353
    M4             3877307        697105           17.98%             1 /  0 / 9688
    Total         17586855       2556414           14.54%             6 /  1 / 18805

Of the 10,000 listed gcells, 9,694 had no capacity, all of them over the scheduler. Repair had
buffered 86 of tile 2's port nets on the straight line from the tile's east edge to their die
pins east of the scheduler, and legalization had put the buffers on both sides of it. The band
now also counts the 710 buses of the north strip, which spread above the scheduler (2,278 nets,
68.58 um), and the height is 2 x (1.08 + 164.16 + 68.58 + 1.08) = 469.80.

Routes around the partitions
----------------------------

The same cause showed in every later overflow: a net whose straight line crosses a partition or
the notch is buffered along that line, and its buffers land in a channel or a margin. The fixes,
each judged by a global route of the placed top, were:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Where it stood
   * - Band for the port nets only
     - 18,805
     - inside the scheduler (tile 2's port nets)
   * - Waypoints for the ports of tiles 2 and 3
     - 10,436
     - west margin and over tiles 0 and 1: the register bus from the configuration engine,
       spread along the north edge, down to tile 1
   * - Engine fenced at the corridor's top, signals off M7 over the partitions
     - 8,635
     - the same, from tile 0's pins down the 6.48 um west margin
   * - Engine fenced against the scheduler's east edge instead
     - 9,797
     - the same, and the engine 630 um from tile 0
   * - Engine back at the corridor's top, west margin 10.80 um
     - 2,349
     - buses of tiles 0 and 3 to the scheduler through the row and column channels, chain
       22 across tiles 1 and 2
   * - Waypoints for all crossing buses, chain linked around the partitions
     - 1,107
     - the band's west end (355), one tie net over tiles 2 and 3 (462)
   * - Buses turned above their scheduler pins, a tie cell for each strap
     - 352
     - M6 in the band

Waypoints are fixed INVx4 pairs, because repair took out the fixed buffers of the first try
together with 88 port buffers (``Removed Buffers 3802`` in the first timing-driven iteration).
Fixed cells stacked on one spot made global placement diverge (HPWL from 1.3 to 9.0 million um
after 1,650 iterations), so the waypoints of one row are now set side by side. A fence for the
configuration engine as a region stopped global placement::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

It counted 74,748 um2 of fixed cells inside the 1,200 um2 fence, the partitions among them, so
the engine's cells are now moved into the fence after global placement and the region binds only
legalization.

Clock tree
----------

The tree builder put the partitions on a tree of their own. On the first run with the estimated
views the partitions' registers were clocked 46 ps before to 43 ps after the top's registers at
SS (626 to 719 ps against 676). The balancing step brought them within 10 ps with 12 buffers.
The routed tile's insertion delay is 257 ps at SS against the 169 ps of its estimated view, so
the tree was built again on the routed view:

.. list-table::
   :header-rows: 1

   * - Clock at SS (ps)
     - Tile views from the tree
     - Routed tile views
   * - Top's registers, mean
     - 716
     - 912
   * - Partitions' registers
     - 717 to 724
     - 905 to 920
   * - Balance buffers
     - 13
     - 80
   * - Hold buffers
     - 357
     - 753

@@CTSROUTE@@
