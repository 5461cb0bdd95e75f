01: Outlines from the first synthesized netlists
================================================

The first floorplans used the plan's first cut: a bank 95.04 um tall and a
wildcard column 178.08 um tall. Synthesis of the RTL gave far less logic in a
bank and more in the wildcard partition than planned, and each outline is sized
from its netlist at its utilization target:

.. code-block:: text

   tmu_bank  netlist: 1575.6 um2 of cells with scan, 5617.9 um2 of macros
   tmu_bank  outline 146.880 x 95.040 um
   tmu_wild  netlist: 5581.9 um2 of cells with scan, 87.8 um2 of macros
   tmu_wild  outline 58.176 x 178.080 um
   [ERROR MPL-0034] Cannot place u_handles.u_sram.u_ram at (43.546, 39.984) (58.176, 45.984),
   outside of the core (0, 0) (58.158, 177.93).

Two things were wrong. The column height was not a whole number of rows, so
the core came out smaller than the die and the SRAM placed against the east
edge fell outside it. And at 95.04 um the 2:1 die is 404.16 um wide, which
leaves 2 x 26 um of channel beside the column, against the limit of 12 um.

Cause and fix
-------------

Every partition height is now a whole number of rows (0.27 um) and of M4
pitches (0.048 um), that is a multiple of 2.16 um, and every width a multiple
of the site and the M5 pitch. The top's spine is the tallest gap under 12 um
that puts the north banks on M4 tracks and the die top on a row boundary
(10.776 um). The die height is then two bank heights plus 10.8 um, and the
width twice that. We took the tallest bank that keeps the channels within
12 um:

.. list-table::
   :header-rows: 1

   * - Bank height (um)
     - Bank width at 52% (um)
     - Column at 55% (um)
     - Die (um)
     - Channel beside the column (um)
   * - 95.04
     - 146.88
     - 58.18 (178.08 tall)
     - 404.16 x 202.08 (12 um spine)
     - 26.1
   * - 92.88
     - 150.34
     - 60.05 (172.80 tall)
     - 393.12 x 196.56
     - 16.2
   * - 90.72
     - 153.79
     - 61.34 (168.48 tall)
     - 384.48 x 192.24
     - 7.8

At 90.72 um the SRAMs still stand flush with the north edge on M4 tracks, with
6.72 um of rows below them. The top then placed as planned:

.. code-block:: text

   outline: spine 10.776 um, channels 7.776 um, column at 161.568 11.904
   outline 384.480 x 192.240 um

Open
----

The channels have 4.2 um in hand. If the partitions grow by more than about
8 um of combined width, the bank height must come down another 2.16 um.
