07: Outlines for five ways
==========================

Trial synthesis set five ways a bank, so each bank now holds five
fakeram_256x128 and the design 21 SRAMs. The partitions were synthesized again,
and so was the top, whose partition ports are a fifth wider in the candidate
and clear buses. At the old bank height of 90.72 um a bank at 52% is 190.08 um
wide, and two of them leave 4.3 um of the 384.48 um die for a column that needs
61 um. The wildcard partition's pin plan still listed four ways a slice and
would have left the fifth way's candidate ports without a place.

Cause and fix
-------------

The bank is now 99.36 um tall, the only height on the 2.16 um steps at which
the 2:1 die holds the column with channels within 12 um. The plan's Floorplan
section gives the arithmetic and the two heights on either side. The column is
185.76 um tall, so the spine now crosses ``u_wild`` from 87.48 to 98.256 um, and
its candidate slices take the number of ways from the package.

.. code-block:: text

   tmu_bank  netlist: 1934.3 um2 of cells with scan, 7022.4 um2 of macros
   tmu_bank  outline 174.528 x 99.360 um
   tmu_bank  bank: 5 SRAMs, way columns 11.64 um, shared logic 32.74 um
   tmu_wild  netlist: 5579.5 um2 of cells with scan, 87.8 um2 of macros
   tmu_wild  outline 55.728 x 185.760 um
   tmu       outline: spine 10.776 um, channels 7.128 um, column at 181.680 11.904
   tmu       outline 419.040 x 209.520 um

The column's origin moves to the next M5 track, so the channels come out at
7.152 um (west) and 7.104 um (east). The banks stand at (0, 110.16) R0,
(244.512, 110.16) MY, (0, 0.024) MX and (244.512, 0.024) R180. Every level met
timing at the slow corner after placement, and the floorplan check passed all
its items (17, 17 and 19).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline before (um)
     - Outline after (um)
     - Worst slack before / after (ps)
     - TNS after (ps)
     - Cells before / after
     - Cell area after (um2)
     - Utilization after
     - SLVT after
   * - tmu_bank
     - 152.064 x 90.72
     - 174.528 x 99.36
     - +60.8 / +39.8
     - 0
     - 10,541 / 14,227
     - 2,093.6
     - 53.2%
     - 4.3%
   * - tmu_wild
     - 60.048 x 168.48
     - 55.728 x 185.76
     - +46.6 / +47.9
     - 0
     - 30,322 / 31,272
     - 5,940.3
     - 58.8%
     - 6.6%
   * - tmu
     - 384.48 x 192.24
     - 419.04 x 209.52
     - +127.3 / +100.9
     - 0
     - 13,089 / 13,202
     - 2,572.6
     - 32% of the channels
     - 3.2%

The bank's worst paths run from the per-way sequence registers through the age
sort to the candidate outputs (``way_seq_q[33]`` to ``cand_handle[72]``,
+39.8 ps), and from an SRAM through its way's correction and compare to
``way_hit_q[4]`` (+40.0 ps). In ``u_wild`` the worst path ends at the list's
second-oldest sequence (``u_list.second_seq_q[6]``, +47.9 ps), and at the top at
the lookup pin register and the status outputs (+100.9 ps and +103.0 ps).

.. image:: 07-tmu_bank-place.png
.. image:: 07-tmu_wild-place.png
.. image:: 07-tmu-place.png

The bank's way logic sits mostly with the shared logic at the inner end rather
than beside each SRAM, and the columns between the SRAMs hold little more than
the rows under them. Timing and routing demand allow it, so we left it.

Global routing
--------------

A global route of each placed database, in a scratch session outside the flow,
gave these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow
     - Worst slack (ps)
     - Highest layer use
   * - tmu_bank
     - 0
     - +29.9
     - 18.6% (M4)
   * - tmu_wild
     - 0
     - +36.1
     - 34.4% (M3)
   * - tmu
     - 24 GCells (23 on M6, 1 on M3)
     - -13.5 (``hst_clk``)
     - 32.6% (M4)

The top's overflow lies in the GCells that straddle the west edge of
``u_wild``, where M6 has no capacity. Its worst path is the record FIFO's read
multiplexer. The FIFO's 3,072 storage flops do not fit in the south end of the
column and fill both side channels, and one net of the read tree runs from the
west channel to the east one at the same height:

.. code-block:: text

   _14696_/Y (AND4x1_ASAP7_75t_R)   40.2 fF  266.5 ps   at (179.9, 59.4)
   _14697_/Y (INVx2_ASAP7_75t_R)    18.9 fF  353.0 ps   at (237.8, 58.1)
   u_record_fifo.out_data[1]$_DFFE_PP_/D                -13.5 ps slack

Placement prices this net as a straight line across ``u_wild``, while the
router has to take it round the column's south end. 75 of the top's nets have
pins on both sides of the column.

Not checked
-----------

Clocks are ideal, so hold, skew and insertion delay are open, and so is
detailed routing. The record FIFO's read tree and the M6 overflow at the
column's edge are left to the repair after global routing, which the flow does
not have yet. The partitions' views at the top come from their placed
databases.
