Run 18 breakdown: power and area of release 1.0 by kind
========================================================

Before any change for release 1.1, the databases and sign-off reports of run
18 (``493a9d3``) were split by kind of cell with ``make breakdown
SIGNOFF_OUT=<run 18's build>/signoff`` (``checks/breakdown.py``). Power is
sign-off's own figure at the workload (TT, the activity of the top's bench),
taken instance by instance from its power report. Each part below adds up to
the sign-off report's ``power_mw`` and ``cell_area_um2`` within 0.01, and the
script fails otherwise. Every SRAM figure rests on the typical-only SRAM
model, so it is an estimate.

Power at the workload
---------------------

The block's power counts the top's own cells, four banks and the wildcard
partition. The SRAMs' part is split into what the model's Liberty gives and
what the locked limits add on top (2.0 mW for each 256x128 and 0.4 mW for the
64x28, 40.4 mW in all). No design change moves the assumed part.

.. list-table::
   :header-rows: 1

   * - mW
     - Bank (one)
     - ``tmu_wild``
     - Top's own cells
     - Block
   * - Clock network (tree buffers, clock gates)
     - 1.701
     - 2.568
     - 1.294
     - 10.668
   * - Registers
     - 2.621
     - 5.407
     - 2.364
     - 18.254
   * - Combinational logic, hold and repair buffers included
     - 1.186
     - 1.674
     - 1.928
     - 8.345
   * - Standard cells, all (leakage 0.010, 0.062, 0.022, 0.123)
     - 5.508
     - 9.649
     - 5.586
     - 37.267
   * - SRAMs, model (leakage 0.644, 0.129, none, 2.707)
     - 13.320
     - 2.651
     - none
     - 55.931
   * - SRAMs, assumed by the limits
     - 10.000
     - 0.400
     - none
     - 40.400
   * - Total (sign-off ``power_mw``)
     - 28.828
     - 12.700
     - 5.586 (133.597 with the partitions)
     - 133.597

The SRAM model's Liberty charges 1.345 pJ on each edge of ``clk`` with no
``when`` condition, so every macro draws 2.52 mW of internal power at
937.5 MHz whether ``ce_in`` is high or not. That is 53.0 of the 55.9 mW that
the model gives, for 21 macros. At the workload the bank's SRAMs are enabled
in 19 to 31% of the cycles (way 4 to way 0) and the wildcard partition's in
2%.

Standard-cell area
------------------

.. list-table::
   :header-rows: 1

   * - um2 (cells)
     - Bank (one)
     - ``tmu_wild``
     - Top's own cells
     - Block
   * - Function logic
     - 1,883.7 (11,944)
     - 5,524.1 (27,135)
     - 1,677.8 (8,223)
     - 14,736.6
   * - Clock tree
     - 32.4 (244)
     - 122.6 (838)
     - 49.5 (337)
     - 301.7
   * - Clock gates
     - 0 (0)
     - 27.3 (104)
     - 4.2 (16)
     - 31.5
   * - Hold buffers
     - 27.9 (349)
     - 470.3 (6,014)
     - 102.3 (1,284)
     - 684.2
   * - Setup and slew repair
     - 164.3 (1,914)
     - 252.2 (3,362)
     - 390.1 (4,514)
     - 1,299.3
   * - Port buffers
     - 31.2 (423)
     - 123.4 (1,587)
     - 23.1 (312)
     - 271.1
   * - Spares
     - 71.7 (560)
     - 215.2 (1,680)
     - 75.3 (588)
     - 577.5
   * - Total (sign-off ``cell_area_um2``)
     - 2,211.1
     - 6,735.1
     - 2,322.3
     - 17,901.8
   * - Taps and edge cells, not in the total
     - 104.4
     - 60.6
     - 98.9
     - 576.9

Registers and hold buffers
--------------------------

.. list-table::
   :header-rows: 1

   * - Count
     - Bank (one)
     - ``tmu_wild``
     - Top's own cells
   * - Flops, spares included
     - 2,179
     - 10,480
     - 3,392
   * - Behind a clock gate
     - 0
     - 6,512 (62.1%)
     - 1,536 (45.3%)
   * - Clock gates
     - 0
     - 104
     - 16
   * - Hold buffers
     - 349
     - 6,014
     - 1,284
   * - Hold buffers on scan hops (a flop's QN straight to the next SI)
     - 184
     - 3,985
     - 504

The bank has no clock gate. Its 1,280 valid bits, the ways' sequences and
handles at E4 and the candidate fields load on every edge and hold their
value through enable multiplexers. The wildcard partition's hold buffers sit
on scan hops (3,985) and behind the candidate and operation inputs (about
1,500). On its clock-tree database, 8,228 of the 10,417 scan hops join flops
on different leaf nets. The 2,189 hops within one leaf needed no hold buffer,
and the others needed one on about every third hop, even where the capture
clock came earlier: the 5% derates apply to the clock paths below the point
where they part, and only the common part is credited back. The chains are
stitched by location before the tree exists, so they cross leaves freely. At
the top, 485 of the 504 scan-hop buffers are in the record FIFO, and 238
buffers sit behind ``pst_data`` on the post ingress registers, which the
clock-tree step did not find as port registers because the data passes two
load-enable multiplexers on the way (``cts: 0 registers behind input
ports``).
