06: M5 strap pitch in the partitions
====================================

A static drop estimate on the placed bank, with the slow corner's power and the
default switching activity, read more than the partition's share of 1%:

.. code-block:: text

   Total power      : 1.55e-02 W
   Worstcase IR drop: 7.73e-03 V
   Percentage drop  : 1.10 %
   rebuffer1001,VDD,M1,112.1580,45.6300,0.692274

The worst cells sit at the west end of the rows just east of the last SRAM.
With M5 straps every 5.4 um, the nearest strap falls in the SRAM's halo and the
rails there are fed from one side only.

Cause and fix
-------------

The M5 straps in both partitions now repeat every 2.7 um; M6 stays at 5.4 um.

.. list-table::
   :header-rows: 1

   * - Level
     - M5 pitch (um)
     - Drop estimate
     - Worst slack after placement (ps)
   * - tmu_bank
     - 5.4
     - 1.10%
     - +60.8
   * - tmu_bank
     - 2.7
     - 0.49%
     - +60.8
   * - tmu_wild
     - 2.7
     - 0.32%
     - +46.6

Both supply nets pass the grid's connectivity check on both partitions. The
wildcard partition's slack moved from +55.0 to +46.6 ps because its north and
south pins now step around the extra straps.

Not checked
-----------

This is an estimate with default activity, not the sign-off's workload and
SRAM power. The top's grid, fed at points that stand for the chip's M8 straps,
has not been analyzed yet.
