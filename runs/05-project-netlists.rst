05: First placement of the synthesized netlists
===============================================

The three levels were placed from the netlists that synthesis writes into each
level's build folder, with the functional constraints, on the outlines of
run 01. Each outline was sized again from its own netlist:

.. code-block:: text

   tmu_bank  netlist: 1480.4 um2 of cells with scan, 5617.9 um2 of macros
   tmu_bank  outline 152.064 x 90.720 um
   tmu_bank  bank: 4 SRAMs, way columns 13.63 um, shared logic 30.67 um
   tmu_wild  netlist: 5457.3 um2 of cells with scan, 87.8 um2 of macros
   tmu_wild  outline 60.048 x 168.480 um
   tmu       outline: spine 10.776 um, channels 10.152 um, column at 162.240 11.904
   tmu       outline 384.480 x 192.240 um

Every level met timing at the slow corner after placement, and the floorplan
check passed all its items (17, 17 and 19). The early sign-off passed its lock,
constraint, exception and tap checks on each placed DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack (ps)
     - TNS (ps)
     - Worst endpoint
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
   * - tmu_bank
     - +60.8
     - 0
     - cand_valid (output)
     - 10,541
     - 1,612.5
     - 53%
     - 11.3%
   * - tmu_wild
     - +55.0
     - 0
     - u_list.first_seq_q[5]
     - 30,322
     - 5,799.0
     - 59%
     - 3.5%
   * - tmu
     - +114.9
     - 0
     - u_arbiter.bank_op_valid
     - 13,089
     - 2,566.8
     - 92% (partitions included)
     - 1.2%

Utilization counts standard cells, taps and macros over the core. It was 52%
and 55% at the floorplan; spares (3%), scan wiring buffers and repair add the
rest. The banks' ports and the candidate pins of the column face each other
across channels of 10.15 um, and 1,492 bank pins at the top lie on its tracks.

.. image:: tmu_bank-place.png
.. image:: tmu_wild-place.png
.. image:: tmu-place.png

Not checked
-----------

Clocks are ideal here, so hold, skew and insertion delay are open, and so is
routing. The partitions' views at the top come from their placed databases,
not from routed ones.
