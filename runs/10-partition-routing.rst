10: Routing the partitions to GDS
=================================

Both partitions now run from placement through the clock tree, global and
detailed routing, fill and the GDS in one make call each
(``make gds-tmu_bank``, ``make gds-tmu_wild``). Detailed routing starts only
from a global route without overflow and within 20 ps of setup. The first
attempts failed in three places.

The handle SRAM's pins
----------------------

The router stopped on the wildcard partition because it found no way into
any of the 65 pins of the handle SRAM ``u_handles.u_sram.u_ram``. The SRAM's pins lie on the west edge of its view, and it was placed mirrored
against the east die edge, so they touched the die edge. It now stands
unturned, pins toward the logic, and the floorplan check expects that.

Pins beside the straps
----------------------

The next route ended with 45 markers at the top and bottom edges of the
wildcard partition:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:op_lkp_key[47] net:VSS
     bbox = (3.0600, 185.5680) - (3.1200, 185.7600) on Layer M5
   violation type: Cut Spacing
     srcs: net:op_lkp_key[49] net:op_lkp_key[50]

The pin placement kept pins off the M5 straps by the minimum spacing of
0.024 um, while a strap 0.12 um wide needs 0.072 um. Pins on adjacent tracks
also left no room between their vias. Pins now keep the wide-metal spacing
from straps, and the wildcard partition's top edge and result pins step two
tracks, as the bank's do. The next route had no marker.

Global routing overflow
-----------------------

The wildcard partition's global route left one gcell over capacity on M3,
at (17.1, 108.3) um beside the west edge, where the hold buffers of the
bank 0 candidate inputs crowd the pins. Its capacity derating is now 0.2 in
place of 0.25, and the route is clean. Detailed routing found no marker in
either partition.

Sign-off readings
-----------------

``signoff run --only slack,electrical`` first failed the bank's electrical
check, because two ports met logic with no buffer (``op_valid``,
``scan_out``). Placement now puts a buffer on every port. A later structure
check read ``scan_out`` as driven twice, because the tie and buffer that held
it low before the chain was stitched stayed on a net of the same name. The
chain stitch now removes them.

.. list-table::
   :header-rows: 1

   * - Figure
     - tmu_bank
     - tmu_wild
   * - Overflow after global routing
     - 0
     - 0
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Antenna violations (no rules in the LEF)
     - 0
     - 0
   * - Setup, slow corner, global route (ps)
     - +13.4
     - +1.7
   * - Setup, slow corner, extracted (ps)
     - +18.9
     - +2.1
   * - Hold, fast corner, extracted (ps)
     - +5.6
     - +4.5
   * - Sign-off setup / hold (ps)
     - +18.8 / +5.7
     - +4.3 / +4.7
   * - Clock latency at registers and SRAMs, slow (ps)
     - 137 to 199
     - 168 to 236
   * - Sign-off clock latency / skew (ps)
     - 180 / 37
     - 208 / 38
   * - Cells, cell area (um2)
     - 15,042, 2,175
     - 38,960, 6,548
   * - SLVT share
     - 7.2%
     - 8.6%
   * - Runtime, placement to GDS, 4 threads
     - 81 s
     - 196 s

Both partitions' layout checks passed on their final GDS: placement,
macros, grid, routing, DRC, LVS, parasitics, slack, electrical and clocks.
The final netlists are proved equal to the synthesized ones (equiv).
The DRC runs took 16 minutes (bank) and 32 minutes (wildcard partition). The
wildcard partition's structure check passed too. The bank's still fails on
two findings outside the layout: ``scan_mode`` is an input that the bank's logic never reads, and the
allowance for a constant ``sts_ecc_corr`` matches nothing, since a kept flop
drives it.

Runtime by stage (bank, wildcard partition): placement 15 s and 31 s, clock
tree 29 s and 78 s, global route 10 s and 34 s, detailed route 13 s and
31 s, fill and extraction 3 s and 5 s, GDS 11 s and 17 s.

The figures are those of the netlists synthesized from the RTL as of "Make
every flush turn the record history into entries that concern every post".
The wildcard partition was laid out again from that netlist, and a full
rebuild of the bank gave the same DEF, byte for byte.

.. image:: 10-tmu_bank-final.png
.. image:: 10-tmu_wild-final.png

Not checked
-----------

ASAP7's LEF has no antenna rules, so the antenna count is zero by
construction. Power, IR drop and the function checks were not run on these
layouts. Timing through the SRAMs rests on their typical views, derated, and
is an estimate. The wildcard partition's margins are thin: 2.1 ps of setup
and 4.5 ps of hold in the flow, 4.3 and 4.7 ps at sign-off. An earlier
layout of the same partition from an older netlist read 0.8 and 2.5 ps, so a
few picoseconds either way come with every change of the RTL.
