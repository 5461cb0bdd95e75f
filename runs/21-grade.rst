21: The 1 GHz grade, from the starting gap to every level closed
================================================================

The 1 GHz grade runs the core clock at 1000 ps against the base's 1066.7 ps,
with the base's RTL, netlists, outlines, pins and port budgets in
picoseconds. This run measured the gap on release 1.2's layouts, closed the
grade in the layout flow with the period as the only change to the design's
constraints, and signed off each of its levels.

Starting gap
------------

Each level's routed netlist from run 20's release pass, with sign-off's own
parasitics, was timed with the functional constraints and ``TMU_GRADE=1g``
(``make path-classes TMU_GRADE=1g SIGNOFF_OUT=...``, ``checks/path_classes.tcl``).
Every timed endpoint goes to a path class by the startpoint and endpoint of
its worst path (``checks/path_classes.rules``; an endpoint that no rule
matches is counted as ``other``), and the 20 worst paths are split into clock
arrival, SRAM clock to output, wire and cell delay by flavour, each adding up
to its slack within 0.001 ps. Setup is timed at SS, hold at FF. A rules file
with an unbalanced bracket and a layout folder without ``SS.spef`` each
stopped the script with an error. Timed at the base period, every level gives
sign-off's 1.2 figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, this run (ps)
     - Sign-off 1.2
     - Hold at FF, this run (ps)
     - Sign-off 1.2
   * - ``tmu_bank``
     - +17.4
     - +17.4
     - +7.9
     - +7.9
   * - ``tmu_wild``
     - +19.3
     - +19.3
     - +7.7
     - +7.7
   * - ``tmu`` (alone)
     - +112.7
     - +112.7
     - +10.1
     - +10.1


At 1 GHz:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS, base
     - Setup WNS, 1 GHz
     - Setup TNS, 1 GHz
     - Failing ends
     - Hold WNS, base
     - Hold WNS, 1 GHz
     - Failing ends
   * - ``tmu_bank``
     - +17.4
     - -36.4
     - -87.5
     - 3 of 5,274
     - +7.9
     - +7.9
     - 0
   * - ``tmu_wild``
     - +19.3
     - -24.6
     - -1,096.7
     - 127 of 21,095
     - +7.7
     - +7.1
     - 0
   * - ``tmu`` (alone)
     - +112.7
     - +45.7
     - 0
     - 0 of 8,864
     - +10.1
     - +10.1
     - 0
   * - Flat
     - +30.3
     - -36.4
     - -1,445.4
     - 138 of 47,772
     - +7.7
     - +7.7
     - 0

Figures are in ps. The flat design fails where its levels fail: the same
three SRAM ends in each of the four banks (12) and 126 of ``tmu_wild``'s ends.
The 127th, a list gate's enable that misses by less than 0.05 ps alone, meets
flat. The top alone meets 1 GHz with 45.7 ps in hand. Its port budgets are
fixed numbers that the grade keeps, and its worst path is the raw reset, which
the constraints bound to one period. Hold hardly moves, since only the
partitions' hold budgets (2% of the period) shrink, by 1.3 ps, which
``tmu_wild``'s candidate inputs show (+7.1 ps). The ends that are not timed
(50 in a bank, 200 flat) are the spare flops' tied inputs and the status flop
that is tied low in this revision.

The failing classes, in ps (the rest of each level has positive slack; the
full tables are in the session reports):

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Setup WNS
     - Setup TNS
     - Failing ends
   * - ``tmu_bank``
     - ``sram_read``, the SRAM through the SEC-DED check and compare to ``way_hit_q``
     - -36.4
     - -87.5
     - 3 of 245
   * - ``tmu_wild``
     - ``list_loop``, the compare and select into the match registers
     - -24.6
     - -694.2
     - 64 of 2,263
   * - ``tmu_wild``
     - ``merge``, 28 of them record clock-gate enables
     - -18.7
     - -378.0
     - 55 of 4,750
   * - ``tmu_wild``
     - ``handles``, the free-slot search
     - -5.6
     - -20.1
     - 7 of 850
   * - ``tmu_wild``
     - ``other``
     - -4.5
     - -4.5
     - 1 of 1,163

The ports pass in every level (bank +4.1, ``tmu_wild`` +6.0, top +45.7 ps on
the raw reset, which the constraints bound to one period),
and so do the top's ingress and hash (+60.1), arbiter (+96.5) and partition
nets (+80.0). The worst paths, in ps:

.. code-block:: text

   level     slack  path                                              launch capture  RVT    LVT    SLVT   SRAM   wire  cells
   tmu_bank  -36.4  gen_way[1].u_sram.u_ram -> way_hit_q[1]           205.0  174.3    396.5  187.1  121.4  239.8   7.3   16
   tmu_bank  -34.7  gen_way[0].u_sram.u_ram -> way_hit_q[0]           199.5  172.1    470.5  176.2   59.2  239.8  15.3   16
   tmu_wild  -24.6  lookup_q[5][67] -> u_list.second_seq_q[11]        251.5  213.5    345.0  315.8  242.1    0.0  24.6   20
   tmu_wild  -18.7  post_q[6][63] -> u_records...gen_entry[4] gate    248.0  110.2    179.2  255.3  344.2    0.0  22.0   22

Both partitions' misses are logic depth in slow flavours, not wire: under 35
ps of wire on each of the 20 worst paths. The bank's starts at the SRAM's
derated 240 ps clock to output and spends about 400 ps in RVT cells. The list
compare runs 20 to 22 cells from the lookup key register, which is clocked 38
ps after the match registers. The record gates' enables are checked at the
gates' clock pins, which sit at the roots of their branches, 138 ps before the
launching registers.

Port registers' clock spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers are those whose ``D`` is reached from a data input (the
scan enable and test mode are held by the case analysis and left out), or
whose output reaches an output port, with no register between. Arrivals are
the rising clock at the register's pin, in ps: the earliest early and latest
late arrival over them, and the spread of their midway arrival, which is what
the port budgets' reference is chosen by. The window is the larger of 5% of
the period and 30 ps, 50 ps at 1 GHz (53.3 ps at the base). Clock arrivals do
not depend on the grade, so the base's figures are the same.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Port registers
     - SS arrival
     - SS midway spread
     - FF arrival
     - FF midway spread
     - Mean of all registers, SS / FF
   * - ``tmu_bank``
     - ``clk``
     - 421
     - 147.2 to 203.1
     - 29.2
     - 85.6 to 120.6
     - 20.2
     - 186.9 / 110.9
   * - ``tmu_wild``
     - ``clk``
     - 1,589
     - 192.3 to 257.3
     - 31.9
     - 116.6 to 156.0
     - 19.4
     - 232.1 / 137.6
   * - ``tmu`` (alone)
     - ``clk``
     - 873
     - 260.5 to 353.6
     - 50.3 (over by 0.3)
     - 152.8 to 218.9
     - 41.6
     - 309.8 / 186.7
   * - ``tmu`` (alone)
     - ``hst_clk``
     - 195
     - 52.0 to 94.1
     - 31.3
     - 29.9 to 58.7
     - 22.7
     - 85.8 / 53.8

The partitions' port registers sit well within the window. Their input
registers are clocked early in the tree, 22 to 28 ps before the bank's mean at
SS (midway 158.5 to 164.9 against 186.9) and 9 to 25 ps before
``tmu_wild``'s, so a partition's inputs lose that much of their setup budget
and gain it in hold. The top's core-clock port registers span 50.3 ps at SS,
0.3 ps over the grade's window and inside the base's: the earliest are the
result buffer's ``entry[3]`` registers behind ``res_ready`` (279.5 ps), the
latest the post ingress's ``head_data[130]`` to ``head_data[137]`` (329.8
ps). Moving the result buffer's registers onto later leaves, or the post
ingress's top bits onto earlier ones, brings the top inside.

Flavour-swap trial
~~~~~~~~~~~~~~~~~~

To size the swaps, every RVT cell on the failing paths' data path was swapped
to LVT (same footprint) in a timing session at SS, twice since new paths
appear, and then every LVT cell on what still failed to SLVT. The layouts,
parasitics and registers were left as they were. The same swaps were then
replayed at FF:

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - Cells swapped
     - Setup WNS
     - Setup TNS
     - Failing ends
     - Hold WNS at FF
   * - ``tmu_bank``
     - release 1.2
     - 0
     - -36.4
     - -87.5
     - 3
     - +7.9
   * - ``tmu_bank``
     - RVT to LVT, two rounds
     - 51
     - -25.6
     - -36.9
     - 2
     -
   * - ``tmu_bank``
     - then LVT to SLVT
     - 57
     - -24.4
     - -24.4
     - 1
     - +7.9
   * - ``tmu_wild``
     - release 1.2
     - 0
     - -24.6
     - -1,096.7
     - 127
     - +7.1
   * - ``tmu_wild``
     - RVT to LVT, two rounds
     - 229
     - -14.6
     - -111.8
     - 21
     -
   * - ``tmu_wild``
     - then LVT to SLVT
     - 260
     - -8.5
     - -22.3
     - 4
     - +7.1

Swaps close ``tmu_wild`` to four record-row gate enables (-8.5 to -1.1 ps),
which need the gate clock fix above, and leave the bank at -24.4 ps on
``way_hit_q[0]``, which needs the skew. The trial used the standalone timer on
sign-off's parasitics, with the cells' own pin capacitance and no new
extraction, and did not count the swaps against the SLVT share or power.

Closing the grade
-----------------

The swap trial left the bank at -24.4 ps with the placement as it was, so the
grade was laid out again rather than patched: ``make GRADE=1g`` runs the same
flow, margins and thread count (8) on the base's netlists and outlines, and
the repair meets the new period from placement on. Each idea was judged at
placement or global route, and each step below is a whole build of the grade.

1. The period alone. Placement closed with room (bank +61.1 ps, ``tmu_wild``
   +28.6 ps, against +43.8 and +34.3 ps in the base), by flavour swaps: SLVT
   went from 6.2% to 9.2% in the bank and from 6.6% to 13.4% in
   ``tmu_wild``, for 12.7 and 49.4 um2 more cell area. Global routing then
   overflowed by one track in two gcells of the bank, M3 at the south-east
   corner of the last SRAM, and in four of ``tmu_wild``, M3 and M5 at the
   east edge just south of the spine, where the repaired cells crowd. The
   bank keeps 0.2 of each layer in hand instead of 0.25, and ``tmu_wild``
   0.10 on every layer. One gcell of ``tmu_wild`` at the east edge, where
   pins and straps leave 11 tracks of M5, still read one track over and was
   left to the detailed router, which routed it clean; with the hold repair
   of step 3 no gcell overflows. Both partitions then closed, with
   +15.3 and +12.3 ps of setup and +6.9 and +7.4 ps of hold at sign-off, and
   the top with +27.5 ps. Flat, the top's ``res_data[2]`` missed setup by
   0.8 ps and ``lkp_ready`` by 0.3 ps.
2. The cause was hold repair. At global route it put seven buffers, 240 ps at
   the slow corner, on ``res_data[2]``, whose hold slack at the fast corner
   was 70 ps before the repair: the repair pads ends that already meet its
   margin as long as their setup allows. The grade now repairs only the ends
   below the margin (``hold_missed_only``). With that at the tree and global
   route only, the repair on routed wires padded instead, 656 hold buffers
   at the top for 50 ends that missed by up to 1.7 ps, so the option goes to
   that repair too.
3. Missed-only everywhere: the hold buffers fell to 16 in a bank, 150 in
   ``tmu_wild`` and 135 at the top (base 300, 632 and 503), and cell area to
   2,224.9, 6,289.9 and 2,238.2 um2. Flat setup was +12.0 ps, but flat hold
   missed by 4.5 ps at 21 of the post port's registers. The top's port
   budgets count from the register nearest the mean clock arrival of the
   top's own registers, as its sign-off and hand-off constraints take it,
   and flat timing from the one nearest the mean of every register of the
   flat design, 8.4 ps earlier at the fast corner. With nothing padded
   beyond the margin, that difference shows.
4. A 10 ps hold allowance on the functional inputs in the constraints was
   tried and withdrawn: the flat check reads the same constraints, so it
   gained nothing there, and at 15 ps it broke the same inputs' setup
   (-0.4 ps), since those paths are short and their hold padding is their
   setup.
5. The grade's top keeps 15 ps of hold in hand on the global routes and 12 ps
   on the routed wires instead of 6 and 3. That is the build signed off
   below.

.. list-table:: The grade's final layouts against the base's (run 20), the flow's final reports
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Routed utilization
     - SLVT
     - Hold buffers
     - Setup, hold (ps)
   * - ``tmu_bank``
     - 15,344 (15,766)
     - 2,224.9 (2,261.5)
     - 53.9% (54.1%)
     - 4.65% (3.46%)
     - 16 (300)
     - +14.1, +6.0 (+17.2, +7.9)
   * - ``tmu_wild``
     - 34,689 (34,870)
     - 6,289.9 (6,326.5)
     - 61.9% (62.3%)
     - 11.65% (3.73%)
     - 150 (632)
     - +14.2, +4.2 (+19.3, +7.6)
   * - ``tmu``
     - 14,646 (14,549)
     - 2,264.2 (2,316.8)
     - -
     - 7.69% (5.97%)
     - 473 (503)
     - +7.6, +9.2 (+112.7, +10.2)
   * - design
     - 110,711 (112,483)
     - 17,453.7 (17,689.3)
     - -
     - 7.24% (3.87%)
     - 1,137 (2,335)
     - flat +2.8, +3.6 (+29.4, +7.7)

Every level spent less standard-cell area than the base, so the 1% budget for
sizing and buffering went unused: the flavour swaps and fewer hold buffers
more than paid for the repair. The spares stay at 3.23%, 3.42% and 3.33% of
the grade's own final area. The grade's own checks (``make GRADE=1g checks``)
pass all 87 verdicts: SLVT, spares, outline and channels, flat clock (390.4 ps
insertion and 85.4 ps skew at SS, 236.5 and 48.3 ps at FF), flat timing in
both modes, scan shift through all eight chains and four-state reset. The
floorplan check reads the grade's placed utilization as 53.7% in a bank and
61.0% in ``tmu_wild`` (base 53.5% and 60.6%), within 6 points of the plan.

The flat setup figure is a reset path: ``rst_n`` to the record reset
synchronizer, bound to one period, with +2.8 ps. The worst flat hold is a post
port register at +3.6 ps.

.. image:: 21-tmu_1g-final.png
   :width: 600
   :alt: the grade's routed top: the same outline, banks and column as the base

Sign-off of the grade
---------------------

Whole runs of the three configurations with ``--record`` on that build, one
at a time, each SIGNOFF PASS:

.. code-block:: text

   tmu_bank_1g   about 10 min  SIGNOFF PASS tmu_bank_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   tmu_wild_1g   about 37 min  SIGNOFF PASS tmu_wild_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   tmu_1g        1,424 s       SIGNOFF PASS tmu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Their figures are the grade's rows of ``runs/signoff.csv``. Setup at SS is
+14.2, +13.6 and +7.6 ps, hold at FF +6.0, +3.6 and +9.8 ps. The bench ran
every test at ``+period_ns=1.0``: 833.33 M lookups/s and a latency of 12
cycles, with ``tb/pending`` empty. Block power at the workload is 92.36 mW
against the goal of 113.5 mW. ``tmu_wild_1g``'s exception audit took 36
minutes, against about 65 for the base's.

The flow's final report against sign-off (``make GRADE=1g port-slack``),
in ps:

.. code-block:: text

   configuration     corner  check       flow  sign-off     gap
   tmu_bank_1g       SS      setup out    14.1      14.2    -0.1
   tmu_bank_1g       FF      hold in       7.3       7.3    +0.0
   tmu_wild_1g       SS      setup out    14.2      13.6    +0.6
   tmu_wild_1g       FF      hold in       4.2       3.6    +0.6
   tmu_1g            SS      setup in      7.6       7.6    +0.0
   tmu_1g            SS      setup out    68.7      67.7    +1.0
   tmu_1g            SS      hold in      38.5      45.9    -7.4
   tmu_1g            FF      hold in       9.2      11.4    -2.2

Every other row lies within 1.0 ps. The top's input hold at SS is 7.4 ps apart.
The flow's worst input hold path there runs from ``pst_data[55]`` to
``u_post_ingress.head_data[55]`` at +38.5 ps, and sign-off's report lists no
input path to that register, whose worst hold path starts inside the top.
Timed by OpenSTA on the hand-off netlist, SPEF and constraints, the same path
reads +56.6 ps. Of the 18.1 ps, 14.7 ps is the ``AO32x1`` in front of the
register (21.6 ps in the router's timer, 36.3 ps in OpenSTA; its input
pin, slew and load were not compared), and 2.8 ps the reference register: the hand-off
constraints were written in a session that chose ``u_lookup_ingress.head_data[91]``
and the flow's session ``u_record_fifo.gen_row[14].entry[15]``, both at the
mean arrival to 0.3 ps but 2.8 ps apart in their early arrival. The flow
errs on the safe side there, and hold at SS has over 38 ps in hand. Neither
difference was removed.

The starting gap's classes on the grade's sign-off runs (``make GRADE=1g
path-classes``), setup at SS in ps, before and after:

.. code-block:: text

   class                      1.2 layout   grade   gained
   bank sram_read                -36.4     +33.2    69.6
   bank oldest_hit               +21.0     +41.5    20.5
   bank ports                     +4.1     +14.2    10.1
   tmu_wild list_loop            -24.6     +49.7    74.3
   tmu_wild merge                -18.7     +31.5    50.2
   tmu_wild handles               -5.6     +59.7    65.3
   tmu_wild ports                 +6.0     +13.6     7.6
   tmu ports                     +45.7      +7.6   -38.1
   tmu partition_nets            +80.0    +125.8    45.8
   flat, all endpoints           -36.4      +7.2    43.6

The top's ports fell to +7.6 ps on the post port's inputs, whose hold was
padded to the top's 12 ps routed margin. Hold at FF is met in every class,
worst +3.6 ps at ``tmu_wild``'s ports. This flat figure is OpenROAD's on
sign-off's parasitics; the own flat check, in the router's timer, reads
+2.8 ps on the path from ``rst_n`` to the record reset synchronizer.

The grade's hand-off views (``make GRADE=1g handoff``) pass all 36 items of
``make GRADE=1g check-handoff``, each level's netlist, SPEF and constraints of
each mode and corner timed afresh against its sign-off run; the largest gap
is 1.67 ps (the bank's shift setup at TT).

Flow and sign-off on the base
-----------------------------

The base rebuilt from the grade's commits byte-identical to release 1.2 (all
three final DEFs, Liberty and LEF views; the GDS and SPEF equal but for their
dates). Its final reports now read the hand-off SPEF, and the flow's port
slacks lie within 1.8 ps of run 20's sign-off at every level (top output
setup 127.0 against 125.2 ps, where the router's extraction read 139.6). The
own flat checks on the open extractor's parasitics read the base's flat setup
+29.4 ps and hold +7.7 ps, against +12.4 and +7.7 ps on the router's
extraction. Run 20's +12.4 ps path, a record clock gate's enable in
``tmu_wild``, reads +52.1 ps flat and +49.9 ps in the partition on sign-off's
parasitics: its 37.5 ps were the router's extraction, which holds 11.5% more
capacitance than sign-off's in ``tmu_wild``, most on short nets, and put
36 ps on that chain of 24 short nets. The clock, the input budget and the
timer agreed within 0.1 ps, so no budget changed. The own checks of the base
pass all 87 verdicts.

Rebuilt from a clean clone
--------------------------

A clean clone of ``05773ed`` with an empty ``build/`` ran ``make -j3 handoff``
and then ``make GRADE=1g -j3 handoff`` in 11 minutes in all. Every final DEF of
both grades came out byte-identical to the session's build that was signed
off above. On that build the grade's three configurations then ran with
``--release``, one at a time, ahead of the release run:

.. code-block:: text

   tmu_bank_1g    565 s  SIGNOFF PASS tmu_bank_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tmu_wild_1g   2120 s  SIGNOFF PASS tmu_wild_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tmu_1g        1507 s  SIGNOFF PASS tmu_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared each run's figures with the grade's rows of
``runs/signoff.csv`` and passed.

Not done
--------

* The release run of all eight configurations from a clean clone (release
  1.3).
* The base's sign-off was not run again; its layouts are byte-identical to
  run 20's.
* The top's input hold at SS, 7.4 ps apart between flow and sign-off, from a
  cell arc that the two timers read 14.7 ps apart, above.
* The clock-skew and gate-clock fixes of the starting gap were not needed and
  not tried.
* The grade's hold at sign-off is +3.6 ps in ``tmu_wild`` and flat +3.6 ps,
  thinner than the base's +7.7 ps, since its hold repair pads only the ends
  below its margins.
