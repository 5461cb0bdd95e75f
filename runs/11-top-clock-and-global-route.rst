11: Top level: clock trunk and global route
===========================================

The top level was placed on the routed partitions' views (LEF from the slow
session, one Liberty model a corner, all written without driving cells), and
taken through its clock tree and a global route. It stops there: the global
route overflows in the side channels.

Clock trunk
-----------

With the partitions' clock pins on the clock net, the tree builder took them
for clock gates and clocked them together with the top's registers, so each
partition's own tree came on top. The builder's own estimate put the sinks
between 211 and 436 ps, 225 ps apart.

Asking the builder for more latency at the top's registers, or less at the
partitions' pins, moved both sides alike. The stage now takes the partitions'
clock pins off the net while the register tree is built. Then a buffer beside
the clock pin at the south centre feeds one buffer on each side of the
column, which drives the clock pins at the spine. Each side takes delay
buffers until its partitions' registers, at the pin arrival plus the tree
delay that the slow view gives (182 ps for a bank, 217 ps for ``u_wild``),
are clocked with the top's registers:

.. code-block:: text

   cts: west trunk with 1 delay buffers, partitions' registers -6.0 ps before the ones here
   cts: east trunk with 1 delay buffers, partitions' registers 10.5 ps before the ones here
   cts: u_bank1 clock pin at 170.7 ps, its registers near 352.7 ps
   cts: u_wild clock pin at 174.2 ps, its registers near 391.1 ps

.. list-table::
   :header-rows: 1

   * - Trunk
     - Partitions' pins (ps)
     - Partitions' registers (ps)
     - Top registers (ps)
   * - Partitions on the register tree
     - with the top's registers
     - up to 436
     - from 211
   * - Own trunk, balanced
     - 171 to 175
     - 353 to 391
     - mean 363

These are slow-corner late arrivals. The flat insertion delay is then about
390 ps plus the spread inside a partition, within the 600 ps limit. After
the tree and its repair the top met setup by 42.1 ps and hold by 7.8 ps at
placement estimates, with 2,618 hold buffers.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              259230        126707           48.88%             0 /  4 / 6229
   M5              170275         68812           40.41%             0 /  3 / 3477
   M7             1407923         56661            4.02%             0 /  4 / 4819
   Total          2337934        462249           19.77%            10 / 11 / 16135

The tightest gcell, at (173.3, 194.9) um where the west channel meets the
north one, asks for 140% of its tracks. The overflow is vertical and lies in
the channels beside the column: of the
congested gcells after repair, 2,795 are in the west channel, 1,958 in the
east one and 984 in the north channel. The channels are 7.1 um wide and
185 um long. They hold most of the record FIFO's 3,072 storage flops, its
per-row gated clocks and read multiplexers, the operation buses on their way
to the south banks, and about 2,600 hold buffers. Every net that reaches M7
also needs its vias down through M3 to M6 inside the channel. Timing on these
routes read -109.8 ps of setup and -31.5 ps of hold before repair. The repair
met both (+7.4 ps, +1.4 ps) only by adding 4,900 cells, which made the
overflow no better (20,603 gcells).

With the capacity derating at 0.1 in place of 0.25, 3,178 gcells still
overflowed, so this is not a matter of the derating. Nor is it the tree and
its hold buffers alone: a global route of the placed design, before the
tree, already overflowed 8,153 gcells, two thirds of the congested edges
vertical in the west channel. That channel carries the lookups from the
spine up to the arbiter and the operation buses down to ``u_bank0``,
``u_bank2`` and ``u_wild``. Over the partitions only M7 is open and it runs
north and south, so a net can turn only inside a channel, and its vertical
run stays within the channel's 7.1 um: about 200 tracks on M3, 120 on M5
between the straps and 105 on M7.

.. image:: 11-tmu-cts.png

Open
----

Detailed routing, fill, the top's GDS with the partitions' layouts and the
flat timing across levels were not run. The cure needs a change to the plan
rather than to the flow. With the bank at 52% and the column at 55%, the 2:1
outline leaves 7.1 um for each side channel, so wider channels need a
denser partition. Otherwise the vertical traffic beside the column must
shrink: the record FIFO's storage in a SRAM or inside a partition, the
arbiter nearer the spine so that lookups need not climb the west channel,
or M5 and M6 open over the partitions, which the plan's layer rule forbids.

The top ran on views of the partitions' layouts from earlier in this run,
before the wildcard partition was laid out again from a newer netlist.
