=======================
Sokoto-TMU integration
=======================

The ``tmu`` block is the MPI tag-matching engine of the adapter, built in ASAP7
at 937.5 MHz as a top level with four copies of the hardened match bank
``tmu_bank`` and one wildcard and merge partition ``tmu_wild``. It ships as a
base revision and as a metal-only respin, with the same outline and pins.

These notes are for placing the block in the adapter. What it does at its
ports is in the Sokoto-TMU interface, and how it is built in the Sokoto-TMU
plan.


Hand-off files
==============

``make handoff`` writes the views of each level (``tmu``, ``tmu_bank`` and
``tmu_wild``) to ``build/handoff/LEVEL/``.

==========================  =====================================================
File                        Contents
==========================  =====================================================
``LEVEL.gds``               Layout. The top's has the partitions' layouts merged
                            in.
``LEVEL.odb``               Routed database, in the place-and-route program's
                            format.
``LEVEL.def``               Routed DEF.
``LEVEL.v``                 Netlist of the routed layout, without fill cells.
                            ``tmu.v`` instantiates ``tmu_bank`` and ``tmu_wild``.
``LEVEL.spef``              Parasitics, extracted from the routed DEF with the
                            kit's rules by the open extractor, as sign-off
                            extracts them.
``LEVEL.lef``               Abstract: outline, pins and obstructions.
``LEVEL_CORNER.lib``        Timing views, ``slow`` at SS (0.63 V, 100 C),
                            ``typical`` at TT (0.70 V, 25 C) and ``fast`` at FF
                            (0.77 V, 0 C), each written in a timing session of
                            that corner.
``LEVEL_MODE_CORNER.sdc``   Constraints of the modes ``func`` and ``shift`` at
                            the corners ``slow``, ``typical`` and ``fast``.
==========================  =====================================================

The hand-off constraints are written from the final layout in one timing
session for each mode and corner, so they stand alone. All values are resolved
and no file is sourced. The port delays count from a named register clock pin
(``-reference_pin``), the register whose arrival lies nearest the mean of its
clock's registers at that corner, which is the register that sign-off picks
there. The header gives the mean arrival. A chip timer with several corners
should read each corner's file into the mode that times that corner. With
one file for all corners, the register is right for one corner only (release
1.1 had such a file, and its top read setup at TT 2.78 ps away from sign-off).
The sources under ``constraints/`` need the
sign-off installation to read, so the chip takes the hand-off files instead.

``make respin-handoff`` writes the same set for the respin under
``build/handoff/LEVEL/respin/``. The respin leaves ``tmu_wild`` as it is, so
that folder holds copies of the base files.

Sign-off times the top with the partitions' Liberty views in place of their
netlists. The flat check (``make check-timing``) reads the netlists and SPEF of
all three levels together. Either way can be used at the chip.

``make check-handoff`` times each level's hand-off netlist, SPEF and SDC in a
fresh OpenSTA session at SS, TT and FF in both modes, reading that corner's
constraints, and compares setup and hold slack with the sign-off run of the
same configuration. They must agree within 2.5 ps. The remaining differences
come from the extraction, which the hand-off check and sign-off each run on
their own. The figures of the last release are in the README.

Note for OpenSTA users: the kit's clock gate (``ICGx*``) states its rising
``GCLK`` arc with the condition ``(ENA) + (!ENA * SE)``. OpenSTA cannot prove
that condition while ``ENA`` is unknown, so it drops the arc and the gated
registers are left without a clock. The check therefore reads a copy of the
kit's sequential library, made at run time, in which that condition is removed
(``checks/handoff_timing.tcl``). An integrator who times the block with OpenSTA
must do the same.


Outline and pins
================

The block is a 2:1 rectangle of 423.36 x 211.68 um, long edge east and west.
Lookups enter on the west edge, posts on the north, results and status leave
on the east and the host port is on the south. The outline is derived in the
Sokoto-TMU plan, section Sizes.

Signal pins are 0.024 um wide shapes reaching 0.192 um into the block, on
M4 on the west and east edges and on M5 on the north and south. Each bus is
placed in bit order from its first pin. The positions below are those of the
hand-off LEF, placed by ``flow/pins.tcl`` from the groups in ``flow/tmu.tcl``.

=====  =====  ==============  ============  =================================
Edge   Layer  First and last  Direction,    Ports, in order
              pin (um)        pitch (um)
=====  =====  ==============  ============  =================================
West   M4     y 99.708 to     north, 0.048  ``lkp_valid``, ``lkp_ready``,
              105.900                       ``lkp_data[0]`` to ``[127]``
North  M5     x 211.692 to    east, 0.192   ``pst_valid``, ``pst_ready``,
              240.348                       ``pst_data[0]`` to ``[127]``
East   M4     y 99.708 to     north, 0.048  ``res_valid``, ``res_ready``,
              103.068                       ``res_data[0]`` to ``[63]``,
                                            ``sts_ecc_corr[0]`` to ``[3]``,
                                            ``sts_ecc_fatal``
South  M5     x 211.692 to    east, 0.096   ``clk``, ``rst_n``, ``hst_clk``,
              223.116                       ``hst_rst_n``, ``hst_rec_valid``,
                                            ``hst_rec_ready``,
                                            ``hst_rec_data[0]`` to ``[95]``
South  M5     x 210.636 to    west, 0.096   ``scan_en``, ``scan_mode``,
              209.004                       ``scan_in[0]`` to ``[7]``,
                                            ``scan_out[0]`` to ``[7]``
=====  =====  ==============  ============  =================================

The west and east pins sit in the mouth of the spine, which runs between
y 99.384 and 110.16 um. On M4 they take consecutive tracks. On M5 a pin steps over any
track that comes too close to a supply strap, so the north and south rows have
a few wider gaps. ``clk`` is the first pin east of the middle of the south edge
(x 211.68 um), followed by the resets and the host port. The scan pins start
1 um west of the middle and run west.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M7 only. Each
net has 42 straps 0.544 um wide running north and south, in pairs 0.128 um
apart. Forty of them cover the full height at a pitch of 10.8 um, and two
shorter ones stand beside the centre column. Below M7 the top has M1 and M2
rails and M5 and M6 straps (at 2.7 um and 5.4 um) in its channels, and each
partition has M5 and M6 straps of its own with its supply pins on M6, which the
top's M7 straps reach by vias (``flow/pdn.tcl``).

The abstract obstructs M1 to M7 over the whole outline, because the top routes
on all of them and crosses the partitions on M7. M8 and M9 are left to the
chip. Its M8 straps are expected to cross the block and drop onto the M7
supply pins, and its signals may cross on M8 and M9. The SPEF holds no wiring
above M7, so chip wiring over the block is not in the block's timing.

The specification allows a static drop of 3% of the supply on each rail. The
drops of the levels add, so 2% is given to the top and 1% to a partition,
14 mV and 7 mV at 0.7 V (the Sokoto-TMU plan, section Power and IR drop).
Sign-off measured the drop at the workload's power (see Power at the workload),
feeding each level's nets over its supply pins (M7 at the top, M6 in a
partition):

.. table:: Static IR drop at sign-off, run 22 (estimates)

   ===================  ==========  ===============
   Level                Budget      Drop
   ===================  ==========  ===============
   ``tmu``, top grid    2% (14 mV)  0.39% (2.75 mV)
   ``tmu_bank``         1% (7 mV)   0.13% (0.93 mV)
   ``tmu_wild``         1% (7 mV)   0.17% (1.20 mV)
   ===================  ==========  ===============

Added as the plan adds them, the worst case, through the top's grid to a cell
in a partition, comes to 0.56% of the 3%. The respin's top and bank read the
same figures (run 22).


Clocks
======

===========  ======  =========  =========  ==========
Clock        Domain  Frequency  Period     Scan shift
===========  ======  =========  =========  ==========
``clk``      core    937.5 MHz  1066.7 ps  100 MHz
``hst_clk``  host    700 MHz    1428.6 ps  100 MHz
===========  ======  =========  =========  ==========

The two clocks are asynchronous to each other. They meet only in the record
FIFO, whose Gray pointers cross through two-flop synchronizers, and in the
reset synchronizers. The constraints bound each crossing to one core period
with ``set_max_delay`` and check no hold between the two clocks.

The figures below are the clock arrival from each clock port at the register
and SRAM clock pins (21 of the ``clk`` pins are SRAMs), flat across the
levels. They are late arrivals with the constraints' 5% on-chip variation, so
they lean to the pessimistic side.

.. table:: Clock arrival at the registers, run 22 (``make check-clock``)

   ===========  ======  ==========  ============  =========  ============  =========
   Clock        Corner  Clock pins  Minimum (ps)  Mean (ps)  Maximum (ps)  Skew (ps)
   ===========  ======  ==========  ============  =========  ============  =========
   ``clk``      SS      22,430      353.7         399.5      423.3         69.6
   ``clk``      FF      22,430      198.3         224.5      245.0         46.7
   ``hst_clk``  SS      218         68.8          99.4       102.4         33.6
   ``hst_clk``  FF      218         40.0          60.2       61.9          22.0
   ===========  ======  ==========  ============  =========  ============  =========

The respin reads the same. The earliest ``hst_clk`` pins are the host port registers,
which the tree clocks 30 ps ahead of the others so that they take no hold
buffers behind the host pins.

The ``clk`` tree passes 278 clock gates (``ICGx1`` cells): 39 in each bank,
106 in ``tmu_wild`` and 16 in the top's record FIFO. The figures above count
every register and SRAM behind them. In functional use ``scan_mode`` is 0 and
each gate opens only in the cycles in which its registers or its SRAM load;
in scan shift ``scan_mode`` opens them all.

These figures matter to the neighbours. The port budgets count from the mean
arrival at this block's registers, and the receive transport and the DMA
engine balance their synchronous interfaces against it. The specification
holds the insertion within 600 ps and the skew within 100 ps so that they can.


Port budgets
============

Each budget is the specification's delay outside the block, on inputs and
outputs alike. The minimum delay outside is zero.

============  ===========  ========================================================
Outside (ps)  Clock        Ports
============  ===========  ========================================================
480           ``clk``      ``lkp_valid``, ``lkp_data``, ``lkp_ready``
427           ``clk``      ``pst_valid``, ``pst_data``, ``pst_ready``
533           ``clk``      ``res_valid``, ``res_data``, ``sts_ecc_corr``,
                           ``sts_ecc_fatal``, ``res_ready``
571           ``hst_clk``  ``hst_rec_valid``, ``hst_rec_data``, ``hst_rec_ready``,
                           ``hst_rst_n``
426.7 (40%)   ``clk``      ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``,
                           ``scan_out[6:0]``
571.4 (40%)   ``hst_clk``  ``scan_in[7]``, ``scan_out[7]``
4000 (40%)    both         all ports in shift mode, on their domain's clock
============  ===========  ========================================================

A budget is measured from the clock edge as it reaches this block's registers
on average, not from the edge at the ``clk`` pin. For example, ``lkp_data``
must be stable at its pin 480 ps after the mean arrival at our registers. If
the receive transport clocks its launching register 40 ps later than that
mean, its clock-to-output and wire have 440 ps. On the result port the block
delivers the data early enough to leave 533 ps, up to the next edge at our
mean arrival, for the wire and the capturing register outside. With the
minimum at zero, an input must not change before the mean arrival.

The constraints drive all inputs, clocks included, with a
``BUFx4_ASAP7_75t_R`` and load all outputs with 5 fF.

Both resets assert asynchronously and reach only their synchronizers, so no
recovery check is made against a clock. ``rst_n`` reaches the core's and the input
ports' reset synchronizers. ``hst_rst_n`` reaches the host port's reset synchronizer and the
first flop of the core's two-flop synchronizer, which samples it as data. The
path from each reset pin to its synchronizers is held to one core period
(1066.7 ps, without clock latency) by ``set_max_delay``, with no hold check. In shift mode the bound is
one shift period.


Resets
======

``rst_n`` resets the core and ``hst_rst_n`` the host side. Both are active low,
asserted asynchronously and released inside the block through synchronizers,
so neither edge needs a timing relation to either clock. ``rst_n`` clears the
core's reset synchronizers at once and is released on the second ``clk``
edge. The core keeps running through a host reset, so it sees ``hst_rst_n`` only
through a two-flop synchronizer on ``clk``, on the fall as on the rise, and
closes its input ports two edges after the fall. ``hst_rst_n`` must therefore
stay low for at least two ``hst_clk`` cycles. The host side is reset from the
core's view of either reset, and ``hst_rec_valid`` falls at once through a
reset synchronizer of its own on ``hst_clk``. The registers take the reset
from the synchronizers on their next clock edge. In shift mode ``scan_mode``
holds the synchronizers released.

A core reset clears the whole block, host side included, and drops every
result and record not yet transferred. A host reset alone drops only the
records in the record FIFO and the host output buffer, and no result is lost.
After either reset ``lkp_ready`` and ``pst_ready`` stay low until the block
issues a resync, which flushes every entry and makes a resync record. The ports
then open at the 19th ``clk`` edge after the reset ends, or later after a host
reset while results are still waiting on the result port. Overlapping resets
give one resync. While ``rst_n`` is low the status outputs read 0.

The resync number restarts at 0 with a core reset, so the chip must reset the
post source together with ``rst_n``. Everything else that software must do
after a resync is in the Sokoto-TMU interface, sections Resets and Resume.


Scan
====

The block has eight chains, each with one bit of ``scan_in`` and ``scan_out``.
Shift runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 100 MHz.
``scan_mode`` opens the clock gates and holds the reset synchronizers
released. Both are held at 0 in functional use. Only shift is constrained,
and no capture mode is timed.

.. table:: Scan chains, run 22 (``make check-scan``)

   ======  ============================  ===========  ==========  ===================
   Chain   Level                         Clock        Flops       Returns the pattern
   ======  ============================  ===========  ==========  ===================
   0 to 3  ``u_bank0`` to ``u_bank3``    ``clk``      2,179 each  inverted
   4       ``u_wild``                    ``clk``      5,257       inverted
   5       ``u_wild``                    ``clk``      5,258       as shifted in
   6       top                           ``clk``      3,174       as shifted in
   7       top                           ``hst_clk``  214         as shifted in
   ======  ============================  ===========  ==========  ===================

The shift simulation in run 22 moved a pattern through each chain of the final
netlists and found all 22,619 scan flops on a chain. A scan flop passes its
data on inverted, so a chain of odd length returns the pattern inverted. Chain
6 holds the record FIFO's 1,536 storage flops. The reset synchronizers' flops
have no scan twin and stay off the chains.

The chains are stitched in layout. The RTL ties ``scan_out`` low, so only the
hand-off netlists carry the chains.


Power at the workload
=====================

Sign-off measures power at TT in functional mode on the testbench's sustained
throughput run (``+test=workload``). That run offers a lookup in five of every
six cycles against receives posted ahead, posts new receives continuously and
holds both ready inputs at 1, and it reaches 781.23 M lookups/s at 937.5 MHz.

.. table:: Power on the workload at TT, run 22

   ===========================  ==========  ==================================
   Part                         Power (mW)  SRAMs (mW, estimate)
   ===========================  ==========  ==================================
   ``tmu``, top's cells         5.86        none
   ``tmu_bank``, each of four   18.27       15.61 (five ``fakeram_256x128``)
   ``tmu_wild``                 10.38       0.58 (one ``fakeram7_64x28``)
   Whole block                  89.30       63.01
   ===========================  ==========  ==================================

In the top's report ``power_mw`` is 89.30 and ``macro_power_mw`` is 83.44,
the partitions' power as their runs measured it. The top's cells draw 3.64 mW
internal, 2.19 mW switching and 0.02 mW leakage power, of which 1.46 mW is in
the clock network. The respin reads the same power within 0.01 mW (run 22).
Release 1.0 drew 133.60 mW at the same workload (run 18). Most of the
difference is the SRAMs' clock charge, which the clock gates in front of the
SRAMs now leave to the cycles that use a macro, and the rest is the banks'
clock gates on their valid bits and wide registers.

The SRAM share, 71% of the whole, is an estimate. The SRAMs
(``fakeram_256x128`` and ``fakeram7_64x28``) have only abstract and
typical-only views. Sign-off counts each with the power that its typical model
gives at the workload's activity, plus the specification's assumed figure,
2.0 mW for a 256x128 and 0.4 mW for the 64x28, which the sign-off
configuration adds to each instance. The model charges 1.345 pJ on every edge
of an SRAM's clock, enabled or not, so the model's part depends mostly on how
often the clock runs: about 1.1 mW for a bank's SRAM, clocked in about 40% of
the cycles behind its clock gate, and 0.18 mW for the handle SRAM. A real
macro gates its own clock on its enable, so the clock gates would save less
on silicon than the model shows.

These views and figures rest on the SRAM models and are estimates:

* SRAM timing at all three corners, which is the typical view derated by
  10%. That covers the sign-off and flat slacks and the Liberty views of all
  levels.
* The clock figures, which include the 21 SRAM clock pins.
* The power above and the IR-drop figures, since the SRAM currents come from
  that power.
* The GDS. The kit has no layout for the SRAMs, so they are empty cells in
  the hand-off GDS of each level.
* The SRAM simulation models, which the project wrote (``ip/``) because the
  kit ships only a stub for the 64x28.


Respin
======

The respin changes metal only. It keeps the ports and their pin positions, and
its LEF is the same as the base's. Two behaviours differ at the ports (the
Sokoto-TMU interface, section Revisions).

===================  ============  ================================================
Behaviour            Base          Respin
===================  ============  ================================================
Bank conflict        The lookup    An exact post that has lost its bank to a lookup
                     always wins.  in eight cycles in a row wins the next cycle,
                                   and that lookup waits.
``sts_ecc_corr[b]``  Constant 0.   Sticky. Set by a corrected read in bank *b*
                                   (the interface, section Revisions), and
                                   cleared only by a core reset.
===================  ============  ================================================

Both changes are built from spare cells on the routed base, 5 gates in each
bank and 13 gates and 3 spare flops in the top. No cell is added, removed,
resized or moved, and 15 nets are rerouted in the bank and 23 in the top
(run 17).

=============  ============================================================
View           Respin against base
=============  ============================================================
LEF            The same outline, pins and obstructions.
GDS            The same on all layers below M1 (the XOR finds 0 shapes on
               18 layers at both levels, runs 17 and 18). The changes are on M1 and
               above.
Netlist, SPEF  The rewired spare cells and the rerouted nets.
Liberty, SDC   Written again from the respin layout. The top's setup slack
               at SS is +31.3 ps against the base's +31.4 ps, and hold is
               unchanged at +6.3 ps (runs 17 and 18).
``tmu_wild``   Unchanged, copies of the base files.
=============  ============================================================

A chip that reads ``sts_ecc_corr`` sees 0 on base parts, so anything that
depends on it works only with the respin.


1 GHz speed grade
=================

The grade runs the core clock at 1.0 ns. Its hand-off files have the same
names and contents as the base's, under ``build/1g/handoff`` (``make GRADE=1g
handoff``). The outline, the pins, the supply pins and straps, the port budgets
in picoseconds, the host clock, scan, the resets and the behaviour at the
ports are the base's. The LEFs are the same. What differs:

===========================  ====================================================
View or figure               Grade against base
===========================  ====================================================
Liberty                      Written again from the grade's layouts, with the
                             grade's arcs. A chip must read the grade's views
                             with the grade's netlists.
Constraints                  ``clk`` at 1000 ps. The ports without a budget of
                             their own in functional mode (``rst_n``, the core
                             clock's scan ports) have the post port's 427 ps
                             outside, not 40% of the period (400 ps).
Clock arrival, flat, SS      350.1 ps latest and 67.0 ps skew (base 423.3 and
                             69.6 ps), run 22.
Clock arrival, flat, FF      215.3 ps latest and 37.4 ps skew (base 245.0 and
                             46.7 ps), run 22.
Power at the workload        91.91 mW at 833 M lookups/s, 110.3 pJ a lookup
                             (base 89.30 mW at 781 M/s, 114.3 pJ), run 22.
SLVT                         5.67% of the cells (base 5.13%).
Static IR drop               top 0.40%, bank 0.19%, ``tmu_wild`` 0.18%, run 22.
===========================  ====================================================

The grade's hand-off constraints count the port budgets from the register
nearest the mean clock arrival of the top's own registers, as the base's do.
Flat across the levels the mean of all registers can lie some picoseconds
away from it, by how the trunk delays fall, so the top keeps 17 ps of input
hold in hand at both grades, and both grades keep their inputs' hold against
either mean.
