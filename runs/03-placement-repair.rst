03: Setup repair at placement
=============================

With electrical repair alone, the top missed by 67.6 ps after placement, more
than the 53 ps that the clock tree and routing stages can be asked to recover.
The worst path crosses the die from the record reset synchronizer in the south
channel to the arbiter in the north channel:

.. code-block:: text

   Startpoint: u_record_reset_sync.stage[1]$_DFF_PN0_
   Endpoint: u_arbiter.bank_op_valid[3]$_SDFF_PP0_
     53.6   53.6 ^ u_record_reset_sync.stage[1]$_DFF_PN0_/QN
    458.0        ^ max_length7140/Y (BUFx2_ASAP7_75t_R)
   1065.9        data arrival time
    -67.6        slack (VIOLATED)

Cause and fix
-------------

Most of the path is wire and repair buffers on about 190 um between the
channels. Placement now ends with setup repair on placement wires before the
detailed placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack before (ps)
     - TNS before (ps)
     - Worst slack after (ps)
     - TNS after (ps)
     - Cells after
     - SLVT after
   * - tmu_bank
     - -24.8
     - -473.2
     - +60.4
     - 0
     - 10,781
     - 0.0%
   * - tmu_wild
     - -6.7
     - -16.9
     - +62.3
     - 0
     - 31,311
     - 4.2%
   * - tmu
     - -67.6
     - -153.9
     - +182.3
     - 0
     - 13,505
     - 0.1%

The repair also brought threshold voltages down where slack allowed, so the
SLVT share fell from the netlists' 26% (bank) and 16% (wildcard).

The top's four extra spare groups first sat at the middle of all the arbiter's
registers, which lies in the west channel, because most of them feed the
banks. They now sit at the credit and valid registers that the grant terms
drive, in the north channel (192.3, 180.9 um). That run read +128.6 ps and
13,646 cells, with 0.0% SLVT.

Open
----

The record reset path still runs the height of the die in one cycle. A
register on it next to the arbiter would give the tree and routing stages
their margin back. Hold was not looked at, since clocks are ideal here.
