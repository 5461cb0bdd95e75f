09: Clock trees of the partitions
=================================

The clock tree stage builds each partition's tree with clock wires priced on
M5, reads the constraints again so that the port budgets count from the
registers' mean clock arrival, and then repairs setup at the slow corner and
hold at both corners. Three things decided how the stage works.

SRAM clock pins
---------------

We first took the SRAM clock pins off the net before the tree and hung each
one on the register leaf whose driver lay nearest. The SRAM clock pins sit at
the north end of the way columns, while the registers and their leaf buffers
crowd the inner end, so all five SRAMs landed on one leaf 22 to 135 um away.
Even after two rounds of tree repair the skew stood at 286 ps:

.. code-block:: text

   cts: gen_way\[0\].u_sram.u_ram on clknet_leaf_59_clk, 135.2 um from its driver
   tmu_bank cts: worst hold slack -115.7 ps

Choosing the leaf by its nearest register instead still left 488 ps at
``gen_way[0]``, with 421 ps of skew. Left on the net, the
SRAMs each get a leaf buffer of their own among the register leaves, so the
stage now keeps them there and stops if a SRAM is clocked outside the
registers' spread by more than the skew limit:

.. code-block:: text

   cts: gen_way\[0\].u_sram.u_ram clocked at 246.3 ps, registers from 232.1 to 242.5 ps

Registers behind the input ports
--------------------------------

A partition input has a minimum delay of 0 from the mean clock arrival, so
a port register clocked later than the mean needs hold buffers, which then
come out of its setup budget of 20% of the period. In the wildcard partition
1,352 of the 1,695 hold misses after the first tree were such inputs and most
of the rest were scan hops (``SI``). After the repair, setup failed on the
same inputs:

.. code-block:: text

   Startpoint: op_pst_seq[1] (input port clocked by clk)
   Endpoint: post_q[2][34]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    266.0  266.0   clock network delay (propagated)
    853.4 1119.3 ^ input external delay
    221.8 1288.5   clock network delay (propagated)
    -28.3   slack (VIOLATED)

The stage now builds the tree a second time, once the port budgets sit at
the mean arrival, and asks for the 1,341 registers behind input ports (152
in the bank) to be clocked 30 ps early. The hold padding then lands on
internal paths, which have the setup slack for it. Sign-off allows port
registers 53 ps from the mean arrival (5% of the period), which bounds the
advance; the routed bank read 29.8 ps there.

Hold margin
-----------

A margin of 15 ps at the fast corner cost the bank's inputs about 35 ps of
setup at the slow corner, where the same buffers are slower. The margin is
now 6 ps, which still covers the few picoseconds that flat timing of the
assembled top reads worse than the block alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and tree
     - Setup slow (ps)
     - Hold fast (ps)
     - Hold buffers
     - Latency, slow corner (ps)
   * - tmu_bank, SRAMs hung on a leaf afterwards
     - -6.0
     - -115.7
     - 3,304
     - 441 at the SRAMs
   * - tmu_bank, SRAMs on the net, hold margin 15 ps
     - +0.2
     - +7.5
     - 890
     - 197 to 253
   * - tmu_bank, hold margin 6 ps
     - +2.2
     - +6.3
     - 480
     - 197 to 253
   * - tmu_bank, port registers 30 ps early
     - +14.1
     - +6.1
     - 182
     - 151 to 210
   * - tmu_wild, one tree
     - -0.4
     - -5.7
     - 6,744
     - 225 to 294
   * - tmu_wild, port registers 30 ps early
     - +0.2
     - +6.0
     - 3,705
     - 170 to 240

Hold buffers count those of this stage's repair. Latency is the earliest early and latest late arrival at a register or SRAM
clock pin, derates included, so its span is a bound on the skew between any
two of them. The skew that the stage's report gives for the wildcard
partition (166 ps) is against the clock gates' own clock pins, which the
tree reaches about 150 ps ahead of their registers, as every gated branch
needs. Hold repair in the wildcard partition still adds 8% to its cell area,
mostly at the candidate inputs and on scan hops between leaves.

Not checked
-----------

Clock skew and latency are the flow's own estimates here; the routed figures
are in run 10.
