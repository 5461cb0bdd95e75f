14: The top level routes
========================

Run 11 left the top with 20,603 overflowing gcells after the global route,
in the channels beside the column. This run took the causes out one at a
time, each judged at the global route, and then routed the top to an
assembled GDS with the partitions inside. The plan change behind it was
reviewed (review rows 29 to 32).

Causes and fixes
----------------

**The record FIFO.** Its 3,072 storage flops and their read multiplexer
filled the south halves of both side channels. The FIFO now has 16 rows and
the merge's existing 32-entry record queue holds the backlog behind a
registered ``rec_ready`` (``e8ea103``).

**The hold buffers.** ``u_wild``'s own tree is about 35 ps longer than a
bank's, and on a shared trunk branch its registers ran late, so every
candidate bit from the banks took hold buffers: 2,618 of them after the tree.
``u_wild`` now has a branch of its own, and the top's register tree takes a
delay buffer at its root when every partition's registers are clocked after
it. The tree stage then added 7 hold buffers.

.. code-block:: text

   cts: register tree with 1 delay buffers, latest partition registers 11.9 ps after the ones here
   cts: u_bank0 clock pin at 131.8 ps, its registers near 313.9 ps
   cts: u_wild clock pin at 128.3 ps, its registers near 329.9 ps

**The lookups' climb.** With the FIFO gone, 6,136 of the 8,378 overflowing
gcells lay in the north half of the west channel, where the lookups climb
from the spine to the arbiter and the operation bus comes back down. Over a
partition the top has only M7, which can leave its run only where a channel
lies at both ends. A 2.16 um channel along the north edge gives that end, and
it also widens the side channels from 7.1 um to 9.5 um (plan, section
Sizes). The overflow fell to 1,109 gcells, now horizontal in the west part of
the column's north end, where the post pins and ``u_wild``'s operation pins
were crowded together. The post pins moved to the east half of the column.

**Pins on ``u_wild``'s short edges.** The first detailed route stalled at
about 500 markers, nearly all shorts against ``u_wild``'s obstruction at its
M5 pins on the north and south edges, which the top can reach only from the
end channels:

.. code-block:: text

   116 Short M6 near (180, 0)      net _03439_  inst u_wild
   103 Short M6 near (200, 180)    net _04895_  inst u_wild
    92 Lef58EolKeepOut M6 near (180, 0)

Those pins moved to M4 on the long edges, as the banks' pins are. The
operation bus then crosses the north end sideways, and the global route
overflowed 19 gcells by one track with 15% held back above M3; the top's
cells are reached on M1 to M3 only, so M4 to M7 now keep 10%.

**A strap against ``u_wild``.** The next detailed route ended with one
spacing marker between a top M6 strap and ``u_wild``'s obstruction; the top's
straps now stop at the partitions' halo.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow (gcells)
     - Hold buffers after the tree
     - Detailed route
   * - Run 11
     - 20,603
     - 2,618
     - not run
   * - 16-row FIFO, ``u_wild`` branch
     - 8,378
     - 7
     - not run
   * - North channel
     - 1,109
     - 
     - not run
   * - Post pins east, full reroute
     - 1
     -
     - about 500 markers, stopped
   * - ``u_wild`` pins on its long edges
     - 0
     -
     - 1 marker
   * - Straps off the partitions, frozen RTL
     - 0
     -
     - 0 markers

Result
------

The top was then built with the frozen RTL and the partitions' final views.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, fast
     - Markers
     - Cells
     - Cell area (um2)
   * - ``tmu``
     - +117.8 ps
     - +8.8 ps
     - 0
     - 15,143
     - 2,330
   * - ``tmu_wild``
     - +11.3 ps
     - +4.2 ps
     - 0
     - 37,879
     - 6,484
   * - ``tmu_bank``
     - +19.3 ps
     - +5.6 ps
     - 0
     - 15,042
     - 2,175

These are the flow's figures on its own extraction. The assembled GDS has
the four banks and ``u_wild`` inside (270 cells, no merge fault). Flat
across the levels (``make check-clock``), the clock reaches every flop and
SRAM within 330.6 ps with 57.8 ps of skew at the slow corner, and within
205.9 ps and 43.6 ps at the fast one, against 600 ps and 100 ps.

.. image:: 14-tmu-final.png

Open
----

The M7 runs over ``u_bank0`` that the north channel allows were taken by few
nets in the end; the channel's main gain was the wider side channels. The
whole sign-off of each level with the frozen design is run 15.
