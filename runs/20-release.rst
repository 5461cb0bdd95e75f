20: Release 1.2, every configuration at the release bars
========================================================

Release 1.2 keeps the design, limits and layouts' plan of 1.1 and closes the
items that kept 1.1 from a release: the tops' mutant draws, the hand-off
timing at one corner, and a flow whose own timing read port paths differently
from sign-off. The RTL did not change.

Sign-off refuses to write its record in a release run ("CI and releases
compare figures with the record; write it in a run of your own"), so the run
had two passes on the same build. A clean clone of ``bba151e`` built every
level and the respin with ``make -j3 signoff SIGNOFF_JOBS=8`` (the build step
took 546 s; its sign-off steps stopped on that refusal). Whole runs with
``--record`` of the five configurations then ran on that build, the partitions
beside each other and the tops after them, and all five gave SIGNOFF PASS.
Their ``runs/signoff.csv`` is commit ``36d3f57``, which also adds ``make
record`` for that pass and runs ``make signoff`` with ``--release`` alone. A
second clean clone, of ``36d3f57``, then ran ``make -j3 signoff
SIGNOFF_JOBS=8`` from an empty ``build/``, as a new user would. It took 163
minutes:

.. code-block:: text

   build               444 s  exit 0  make[1]: Leaving directory '/work/release20b'
   tmu_bank            482 s  exit 0  SIGNOFF PASS tmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tmu_wild           4635 s  exit 0  SIGNOFF PASS tmu_wild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tmu                1534 s  exit 0  SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tmu_bank_respin     454 s  exit 0  SIGNOFF PASS tmu_bank_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tmu_respin         1394 s  exit 0  SIGNOFF PASS tmu_respin: 31 passed; not applicable: antenna, rebuilt, faults
   checks               51 s  exit 0  87 PASS, 0 FAIL
   respin-checks        52 s  exit 0  87 PASS, 0 FAIL
   check-handoff       194 s  exit 0  60 PASS, 0 FAIL
   port-slack            0 s  exit 0  make[1]: Leaving directory '/work/release20b'

The record pass, on the build of ``bba151e``:

.. code-block:: text

   tmu_bank 620 s exit 0 SIGNOFF PASS tmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   tmu_bank_respin 669 s exit 0 SIGNOFF PASS tmu_bank_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tmu_wild 4834 s exit 0 SIGNOFF PASS tmu_wild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   tmu 1381 s exit 0 SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   tmu_respin 1525 s exit 0 SIGNOFF PASS tmu_respin: 30 passed; not applicable: antenna, rebuilt, faults, record

Every configuration passed the release sign-off with nothing pending, the
own checks of both revisions passed, and all 60 hand-off items agreed. The
release pass's build gave final DEFs byte-identical to the record pass's and
to the session's own build, so its figures equal the record's and the
``record`` check passed in every configuration.

Tests for the survivors
-----------------------

The testbench and the reference model changed by additions only. Against
``a895885`` the model is unchanged, ``tb/tmu_tb.sv`` gains four tasks and
their four names in the test dispatch and loses no line, ``tb/pending`` loses
its rows, and ``designs/tmu.json`` and ``designs/tmu_bank.json`` append the
new tests to three existing runs, since sign-off allows twelve runs and
there are twelve. Each test checks the model's outcome at the ports.

``fatal_groups`` (run ``record_backpressure``)
  An uncorrectable word into one set of every valid-bit group of every bank
  (32 groups, four banks), with three receives of one key behind it, and two
  lookups of each key. The second must not report bit 16 again. It catches
  the new survivor of 1.1, bank 3's group of sets 88 to 95 (``fatal_set[4]``
  stuck at 0).
``corr_ways`` (run ``result_backpressure``)
  In every bank, ways 0 to 3 of 118 sets filled, then a word with one
  flipped bit into way 4 of each set, one set for each bit that is read, and
  a lookup of each. The flip comes from one injection enable while the
  other, switched off, names another bit. It catches the top's #2 (way 4 of
  bank 3 not correcting data bit 103) and control #105 (bank 2 never loading
  ``inject_en0_q``).
``reject_removal`` (run ``reject_order``)
  A stale exact post rejected after the bank stored it, and a lookup of its
  key one to four cycles behind, which must miss. It was written for #16 and
  does not catch it (below), and stays as a test of the specification.
``reused_way`` (run ``reject_order``)
  A dropped post with an uncorrectable word is cleared by a lookup of its
  set, and a kept receive takes the freed way one to four cycles later. The
  merge's late clear for the dropped post must not remove it. It catches the
  top's control #91 (bank 0 clearing ``recent_ways_q`` every cycle).

The top and the respin top now catch 27 of 30 (25 in run 19) and 19 of 20
control mutants (17). The bank's draws are unchanged, 30 of 30 and 18 of 20,
the respin bank's 29 of 30 and 18 of 20, ``tmu_wild``'s 26 of 30 and 17 of
20. Coverage is 100% of lines and branches at every level.

The two cases left to decide from the specification:

* A word whose syndrome names none of the 118 bits that are read needs an
  odd number of at least three flipped bits, and the error injection flips
  at most two, so no test at the ports can make one. The interface
  specification was not extended with a behaviour that no test can reach.
  This is the respin bank's one survivor.
* Assertions that each clock gate is closed outside the cycles in which the
  plan opens it cannot stand in the testbench: sign-off's design check
  refuses references into ``dut`` and ``bind``, and mutants run on a
  flattened netlist without assertions. The power design is checked by the
  power figures instead (the clock network's share in ``make breakdown``).

The survivors that no port, register or stated rule can tell apart, with the
reasoning, are rows 39 to 44 of the design review: #16 (a fifth removal
entry that no lookup can reach), #24 (the host side holds nothing until the
resync record, 19 or more edges after reset), #25 (no handle slot above 31 is
ever used), control #92 (equivalent from reset), and the bank's candidate-gate
and lookup-valid survivors, which change clock power only. Rows 35 to 38 name
the tests for the four that are now caught. No mutant was taken out of a
draw.

Port budgets in the flow's timing
---------------------------------

Sign-off times one corner a session and counts the port delays from the
register nearest that corner's mean clock arrival. The flow timed the slow
and fast corners in one mode, with one register for both, and its timer took
that register's arrival differently on outputs. On run 19's bank, the flow's
session and an OpenSTA session on sign-off's parasitics read:

.. code-block:: text

                     flow, one mode   sign-off
   SS setup out            7.9         34.5
   SS hold out            58.0         74.6
   FF setup out           95.3        106.2
   FF hold out            10.3         22.6

Inputs agreed within 1.6 ps. At an output the flow's timer counted the
reference register's early arrival for setup and its late one for hold, and
credited the common clock path, where sign-off's takes the late arrival for
setup and the early one for hold, without credit. So the flow saw the bank's
outputs about 25 ps short and repaired them that much further, and padded
their hold.

After the clock tree, the flow now times each corner in a mode of its own
(``flow/common.tcl``) and reads the constraints into each. In a session with
several corners, the constraints take the register nearest that corner's
mean (``reference_at_corner``), and each output delay is given as a number at
that register's late (setup) or early (hold) arrival in the corner. Floorplan
and placement keep one mode, since every budget counts from the clock's edge
before the tree. A first trial with modes there too placed ``tmu_wild``
differently: its tree took 1,313 buffers against 956 and global routing left
two gcells one track over above the handle SRAM. With one mode there, both
partitions place exactly as in 1.1 (identical DEFs) and their trees are
unchanged.

The flow's final port-path slacks against sign-off's (``make port-slack``,
on the release build):

.. code-block:: text

   configuration     corner  check       flow  sign-off     gap
   tmu_bank          SS      setup in    50.6      49.2    +1.4
   tmu_bank          SS      setup out    16.0      17.4    -1.4
   tmu_bank          SS      hold in     19.7      20.0    -0.3
   tmu_bank          SS      hold out    69.3      68.5    +0.8
   tmu_bank          FF      setup in   107.5     107.3    +0.2
   tmu_bank          FF      setup out    98.2      99.0    -0.8
   tmu_bank          FF      hold in     16.8      16.8    -0.0
   tmu_bank          FF      hold out    17.6      17.3    +0.3
   tmu_wild          SS      setup in    20.1      20.3    -0.2
   tmu_wild          SS      setup out    16.5      19.3    -2.8
   tmu_wild          SS      hold in     20.2      19.1    +1.1
   tmu_wild          SS      hold out    68.1      69.2    -1.1
   tmu_wild          FF      setup in    98.2      99.1    -0.9
   tmu_wild          FF      setup out    98.1      98.2    -0.1
   tmu_wild          FF      hold in      8.1       8.5    -0.4
   tmu_wild          FF      hold out    22.6      21.8    +0.8
   tmu               SS      setup in   117.8     112.7    +5.1
   tmu               SS      setup out   139.6     125.2   +14.4
   tmu               SS      hold in     30.5      30.3    +0.2
   tmu               SS      hold out   117.0     115.8    +1.2
   tmu               FF      setup in   299.1     297.0    +2.1
   tmu               FF      setup out   314.4     306.5    +7.9
   tmu               FF      hold in     13.1      12.8    +0.3
   tmu               FF      hold out    50.0      49.5    +0.5
   tmu_bank_respin   SS      setup in    50.5      49.2    +1.3
   tmu_bank_respin   SS      setup out     5.3       9.2    -3.9
   tmu_bank_respin   SS      hold in     19.7      20.0    -0.3
   tmu_bank_respin   SS      hold out    69.3      68.5    +0.8
   tmu_bank_respin   FF      setup in   107.6     107.4    +0.2
   tmu_bank_respin   FF      setup out    97.5      98.9    -1.4
   tmu_bank_respin   FF      hold in     16.9      16.8    +0.1
   tmu_bank_respin   FF      hold out    17.7      17.4    +0.3
   tmu_respin        SS      setup in   117.8     112.7    +5.1
   tmu_respin        SS      setup out   139.6     125.2   +14.4
   tmu_respin        SS      hold in     30.5      30.3    +0.2
   tmu_respin        SS      hold out   117.0     115.8    +1.2
   tmu_respin        FF      setup in   299.1     297.0    +2.1
   tmu_respin        FF      setup out   314.4     306.5    +7.9
   tmu_respin        FF      hold in     13.1      12.8    +0.3
   tmu_respin        FF      hold out    50.0      49.5    +0.5
   largest gap 14.4 ps

The partitions agree within 2.8 ps. The larger gaps are the flow's own
extraction, which reads long nets a little faster than sign-off's: with the
hand-off SPEF, which is extracted as sign-off extracts, the same flow session
reads the top's eight port figures within 1.8 ps of sign-off (output setup at
SS 127.0 against 125.2 ps, where the flow's own SPEF gives 139.6) and the
respin bank's output setup at SS at 9.2 ps, as sign-off does (5.3 with the
flow's SPEF, where the respin's rerouted ``sts_ecc_corr`` net is the path).

What moved once the repairs saw sign-off's slack:

* ``tmu_wild``: 652 fewer cells, 6,326.5 um2 (6,378.8), hold buffers 632
  (1,290), standard cells 9.54 mW (9.78), SLVT 3.7% of its cells (9.2%). The
  setup repair no longer chased its outputs, and the output hold padding went.
* The bank: 300 hold buffers (196), every one of them added in the global
  route stage as padding on scan hops that met hold narrowly
  (``RSZ-9495 ... 519 endpoints meet hold too narrowly``), with no hold
  violation there; 1.1's bank had 162 there for 88 violating ends and 146
  on its outputs. Its setup repair now stops at its margin, and the
  outputs read +17.4 ps at sign-off (+29.1).
* The top: 503 hold buffers (388) and 2,316.8 um2 (2,252.2). The partitions'
  outputs carry less hold padding, so the top pads the nets between them,
  once for each net where the bank's padding counted four times. The block
  holds 2,335 hold buffers against 2,462.
* SLVT 3.87% of the block (8.56%).

Hand-off constraints at each corner
-----------------------------------

The hand-off constraints are written for each mode at each corner,
``LEVEL_MODE_CORNER.sdc``, each in a session that loads that corner alone,
so their reference register is the one that sign-off picks there. ``make
check-handoff`` reads each corner's file: all 60 items agree at the 2.5 ps
tolerance, the largest difference 1.52 ps (the top's setup at FF); the top's TT setup,
2.78 ps apart in run 19, is now 0.50 ps apart.

The exception audit of ``tmu_wild``
-----------------------------------

The same ten inputs and ten outputs were timed, as the audit queries them
(``find_timing_paths -path_delay min_max -from PORT``), in one OpenROAD
session a database, on parasitics extracted as sign-off extracts them:

.. list-table::
   :header-rows: 1

   * - Layout built at
     - SDC
     - s a query, inputs
     - outputs
     - arrivals held at endpoints
   * - 1.0 (``493a9d3``)
     - 1.0
     - 0.346
     - 0.001
     - 171,108
   * - ``53c2cd2`` (clock gates)
     - 1.0
     - 0.348
     - 0.001
     - 158,657
   * - ``5928d81`` (chains by leaf, port registers, root delay, routing)
     - 1.0
     - 0.334
     - 0.001
     - 144,364
   * - ``994607b``, output hold budget alone
     - 1.1
     - 0.340
     - 0.001
     - 149,136
   * - ``994607b``, input hold budget alone
     - 1.1
     - 0.460
     - 0.002
     - 254,228
   * - ``994607b`` (identical to 1.1's layout)
     - 1.1
     - 1.537
     - 0.001
     - 860,487
   * - 1.1 with 1.0's SDC
     - 1.0
     - 1.634
     - 0.001
     - 860,487
   * - 1.2 (this release)
     - 1.2
     - 1.57
     - 0.001
     - not counted

The constraints alone change little on either layout. The step that
quadruples an input query is the layout of the partition hold budget
(``994607b``). A query from an input sweeps the arrivals held at every
endpoint, about 1.7 us each. Within the common-clock credit (about 32 ps)
the timer keeps a launching register's arrival apart from the latest one, and
that layout's repair had sped up the valid paths into the record and list
registers (``cand_valid_q[1]`` to ``record_q[77]/D`` 54 ps faster) until the
480 candidate sequence registers' paths to about 4,800 of them lay within the
credit. 5,083 endpoints now hold 100 arrivals or more, none before. These
paths have about 200 ps of slack. Slowing them again, or changing the budgets,
would spend power, area or hold margin on the audit's run time, so the cost
is taken as the design's and ``patience = 6`` stays, with this reason in its
comment. The 1.2 layout keeps the same queries at 1.57 s (measured under
load); ``tmu_wild``'s whole run took 4,834 s in the record pass.

Models
------

``make model`` in the release clone, beside its sign-off runs: the message
model found no error in 5,311,676 states (77 s) and the pipeline model none
in 5,813,931 states (209 s).

Before and after
----------------

All figures are sign-off's, ``make checks``' or ``make breakdown``'s on the
release build. Power is at TT on the workload run, and every SRAM figure is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19 (1.1)
     - Run 20 (1.2)
   * - Block power (mW), limit 113.5
     - 89.20
     - 89.10
   * - Standard cells' power (mW), limit 33.5
     - 26.04
     - 25.95
   * - Bank, ``tmu_wild``, top's own standard cells (mW)
     - 2.66, 9.78, 5.62
     - 2.67, 9.54, 5.74
   * - Standard-cell area, bank, ``tmu_wild``, top (um2); ``tmu_wild`` limit 6,398
     - 2,231.5, 6,378.8, 2,252.2
     - 2,261.5, 6,326.5, 2,316.8
   * - Hold buffers, bank, ``tmu_wild``, top; limits 349, 3,007, 642
     - 196, 1,290, 388
     - 300, 632, 503
   * - Setup at sign-off, bank, ``tmu_wild``, top (ps)
     - +29.1, +13.6, +131.0
     - +17.4, +19.3, +112.7
   * - Hold at sign-off, bank, ``tmu_wild``, top (ps)
     - +6.6, +6.1, +3.3
     - +7.9, +7.7, +10.1
   * - Respin setup and hold, bank and top (ps)
     - +24.5 and +6.6, +130.9 and +3.2
     - +9.2 and +7.9, +112.7 and +10.1
   * - Flat setup and hold (ps)
     - +17.7, +6.5
     - +12.4, +7.7
   * - ``clk`` insertion and skew at SS (ps), limits 600 and 100
     - 357.9, 74.3
     - 366.0, 79.8
   * - ``clk`` insertion and skew at FF (ps)
     - 223.4, 59.3
     - 228.0, 62.2
   * - ``hst_clk`` insertion and skew at SS (ps)
     - 100.5, 31.8
     - 94.3, 33.9
   * - Static IR drop, top (VDD, VSS), bank, ``tmu_wild``
     - 0.39% and 0.28%, 0.13%, 0.13%
     - 0.39% and 0.42%, 0.13%, 0.13%
   * - SLVT share, limit 28%
     - 8.56%
     - 3.87%
   * - Spares, bank, ``tmu_wild``, top, limit 3%
     - 3.22%, 3.37%, 3.35%
     - 3.17%, 3.40%, 3.25%
   * - Cells after routing
     - 111,298
     - 112,483
   * - Top-level channels, outline
     - widest 11.904 um, 423.36 x 211.68 um
     - the same
   * - Throughput, latency
     - 781.23 M lookups/s, 12 cycles
     - the same
   * - Mutants, top and respin top, overall and control
     - 25 and 17 of 30 and 20 (pending)
     - 27 and 19
   * - Hand-off timing items within 2.5 ps
     - 59 of 60
     - 60 of 60

Power, the area limit of ``tmu_wild``, the hold-buffer limits, SLVT, spares,
IR drop, channels, throughput and latency are kept. These figures moved against
1.1 while staying within their limits. The flat setup fell from +17.7 to
+12.4 ps, on the gating check of a ``tmu_wild`` record entry's clock gate,
whose gate sits near the root while its enable's register is on a late leaf.
In the flat check the gate's clock pin is reached at 191 ps and the launching
register at 347 ps. In ``tmu_wild`` alone, from the partition's clock pin,
sign-off reads that path at +49.9 ps (+81.9 in 1.1); the two readings were not
reconciled path by path. The partition's repair now stops at its margin where
the old one, chasing outputs, sized the whole partition further. Insertion
rose by 8.1 ps and skew by 5.5 ps at SS. The trees keep their buffers (one
leaf buffer of ``tmu_wild`` differs), and the leaves' loads moved with the
registers that the repairs resized and moved (``tmu_wild``'s latest leaf
270.0 ps against 263.8). The bank and the top hold more hold buffers, as
above. The top's VSS drop rose to 0.42% at a clock buffer of its tree, within
the top's 2% share.

Not done or not checked
-----------------------

* The record pass ran the partitions two at a time and the tops after them,
  on 15 cores, with ``signoff run`` called directly; ``make record`` runs the
  same five runs one at a time.
* ``designs/tmu_wild.json`` does not run the four new tests, so
  ``tmu_wild``'s draw is that of 1.1 (26 of 30, bar passed).
* The flat timing check runs in the flow's timer. The clock-gate path above
  reads +12.4 ps there and +49.9 ps at ``tmu_wild``'s sign-off; no flat run
  in sign-off's timer was made to split that gap.
