22: Host reset synchronizer, handle write credit, and the layouts again
=======================================================================

A verification of release 1.2's RTL against the interface specification
found two faults in the design and two own checks weaker than the
requirements. This run mends them, lays out the base, the respin and the
1 GHz grade again from the new RTL, and runs sign-off of all eight
configurations with ``--record`` from a clean clone of ``ee3857b``.

Host reset
----------

The host reset's fall cleared ``u_record_reset_sync`` asynchronously, and
its output was used as a level by core logic that a host reset does not
reset: the control's ``open``, ``open_next``, ``resync_issue`` and
``quiet_restart``, and the ingress ready and accept. The fall therefore
reached the grants, the pin buffers' take, the E1 valids and the credit
counters at any point of a cycle, and ``lkp_ready`` and ``pst_ready`` fell
at the pins asynchronously. A gate-level replay with the fall 30 ps before
an edge lost an accepted lookup's result when one branch of the lookup grant
was 100 ps slower, and hung the block with the result credit stuck at 15
when the branch to that counter was 60 ps slower.

The core now samples ``hst_rst_n`` in ``u_host_reset_core_sync``, two flops
on ``clk`` without a reset, so it takes a host reset at a clock edge on the
fall as on the rise. The ports close two edges after the fall. The release
takes the same two edges as before, so the ports still open at the 19th edge
after the reset ends. The host side's reset synchronizer is cleared from the
core's two synchronized levels, so the host side is reset after the record
FIFO's write side and released after it, and ``hst_rec_valid`` falls at once
through a synchronizer of its own that drives the pin alone. The input ports
close on ``u_port_reset_sync``, a second synchronizer of ``rst_n``, so that
the path to the ready pins does not start at the core reset's wide net (see
Layout below).

The test ``+test=host_reset_phase`` drops ``hst_rst_n`` 30 ps, half a period
and a whole period before an edge with a lookup and a post offered every
cycle, and checks that each port takes a word at the first and second edges
that see the reset and none from the third, that every lookup taken gets its
result once, and that the block resyncs and runs on. On the 1.2 RTL::

    BENCH FAIL host_reset_phase cycle 213: lkp_ready 00 and pst_ready 00 at
    the first two clk edges of a host reset 0.030 ns before an edge

It passes on the new RTL and on the respin. The sign-off crossing entry for
the resets now names the synchronizers' own flops instead of every path out
of ``u_record_reset_sync``. With that entry the 1.2 layout fails the
crossing check, and the new one passes it::

    1.2:  FAIL crossings 4 of 6 items passed
          fail unlisted/func: 2 crossings with no [[crossing]] entry:
          u_record_reset_sync.stage[1] (clk) to u_host_reset_sync.stage[1] (hst_clk)
    new:  PASS crossings 6 of 6 items passed

Handle write credit
-------------------

A post granted at edge *a* has its handle appended at *a* + 6, drained in
the next cycle, returned by the wildcard partition at *a* + 7 and counted by
the arbiter at *a* + 8, so its credit serves a post accepted at *a* + 9.
Eight credits lost one cycle in every nine posts that write the handle
memory. ``WBUF_DEPTH`` is now 9, for the credit and the buffer's entries
together. ``+test=post_rate`` offers 15 posts back to back after a flush, as
wildcard posts, spilled exact posts and mixes of them, and counts the
cycles from the first transfer to the fifteenth. On the 1.2 RTL::

    BENCH FAIL post_rate cycle 378: wildcard: 15 posts taken in 16 cycles

On the new RTL every stream takes 15 cycles. The exact posts stored in their
banks, the control stream, take 15 on both.

Two checks
----------

CI now proves the placed bank netlist equal to the RTL (``make
equiv-place LEVEL=tmu_bank``, scan enable at 0, scan outputs left out) and
sees the proof refuse a copy with one connection changed::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    equiv-place-bad: Found difference for PO: cand_valid (index 0)
    equiv-place-bad: refused as it should be: Verdict: NOT-EQUIVALENT (exit 1)

The own checks measure the spare reach of every level on its final layout,
from each flop's centre to the nearest group's centre. A bank DEF whose one
group was moved to the far corner is refused (``FAIL spares tmu_bank reach:
2 flops, the farthest 93.4 um``). On this run's layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Farthest from a group, base (um)
     - 1 GHz grade (um)
   * - ``tmu_bank``
     - 2,099
     - 11.0
     - 10.1
   * - ``tmu_wild``
     - 10,275
     - 7.3
     - 12.5
   * - ``tmu``
     - 3,312
     - 14.3
     - 11.8

Clock gates are not flops and are not judged. The bank's five SRAM clock
gates, which the tree stage moves beside their SRAMs, lie up to 57.7 um from
a group.

Layout
------

The first layout of the new RTL met timing at every level in the flow, but
the wildcard partition's tree came out later than 1.2's. Its second build
(the one with the port registers clocked early) gave 262 to 310 ps of
latency against 207 to 239 ps, with 801 clock buffers against 956, from the
same settings and 35 more sinks (the ninth buffer entry). The top's trunk
delays then brought the top's registers after the partitions', by 9.3 ps at
SS, and flat timing, whose port budgets count from the flat design's mean
clock arrival, read the post port's inputs 11.7 ps lower than the top's own
session did::

    u_post_ingress.spare_data[73]$_DFFE_PP_/D  260.3  256.3  -3.9 (VIOLATED)

The top now keeps 20 ps of hold in hand on the global routes and 17 ps on
the routed wires (6 and 3 before), at both grades, and flat hold is +7.7 ps.

Three more faults were found on the way, each mended in the flow or the RTL:

* The 1 GHz grade's top stopped in the scan reorder: 1,192 of its flops were
  found under no chain's clock. The tree had a ``CKINVDCx6p67`` on their way
  from the port, which the walk did not pass. It now passes clock inverters,
  and the error prints the clock path.
* The grade's flat setup read -7.1 ps from ``u_core_reset_sync`` to
  ``lkp_ready``, through five slew buffers across the die: with the host
  reset taken through the core's synchronizer, the ready gate came from the
  core reset's wide net. ``u_port_reset_sync`` now drives the two ready
  gates alone. Flat setup became +33.1 ps in the grade, and the base top's
  worst setup in the flow went from +53.6 to +98.4 ps.
* Sign-off's electrical check found ``hst_rst_n`` meeting two reset
  synchronizer clears with no buffer between, after the setup repair at
  placement rebuffered the port's net. The nets of ``rst_n`` and
  ``hst_rst_n`` are now dont-touch from their port buffers on. The new
  placement left three gcells one track over at global route (the limit was
  two), which the detailed router cleared with no marker left, so the top's
  limit is three.

The layouts against release 1.2 (flow figures of the final stage; flat
figures from ``make checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 20)
     - Base, this run
     - 1 GHz grade, this run
   * - Cells: bank, wildcard, top
     - 15,766, 34,870, 14,549
     - 15,766, 35,891, 15,443
     - 15,344, 34,658, 15,015
   * - Cell area (um2): bank, wildcard, top
     - 2,261.5, 6,326.5, 2,316.8
     - 2,261.5, 6,425.0, 2,394.4
     - 2,224.9, 6,287.0, 2,361.9
   * - Hold buffers: bank, wildcard, top
     - 300, 632, 503
     - 300, 1,600, 1,286
     - 16, 96, 912
   * - SLVT share of the design
     - 3.87%
     - 5.13%
     - 5.67%
   * - Flat setup at SS, hold at FF (ps)
     - +29.4, +7.7
     - +29.4, +7.7
     - +33.1, +5.5
   * - Clock insertion and skew at SS, flat (ps)
     - 367.3, 83.0
     - 423.3, 69.6
     - 350.1, 67.0
   * - Own checks
     - 87 PASS
     - 90 PASS
     - 90 PASS

The bank's netlist and layout are unchanged, byte for byte. The respin's ECO
ran on the new base unchanged: 5 gates in each bank and 13 gates and 3 spare
flops in the top, and the XOR of the two revisions' GDS below M1 is empty at
both levels. A clean clone of ``ee3857b`` rebuilt every level of both
revisions byte-identical to this build (final DEF and netlist).

.. image:: 22-tmu-final.png
   :width: 480
   :alt: routed top level of this run

Sign-off
--------

``make -j3 signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean
clone of ``ee3857b`` (``build/`` empty) on 15 cores and 47 GB. It rebuilt
every level of the base, the respin and the grade, then ran each
configuration whole with ``--record``, one at a time, and the own checks.
Its steps, from ``build/signoff-steps.txt``::

    build               405 s  exit 0
    build-1g            260 s  exit 0
    tmu_bank            443 s  exit 0  SIGNOFF PASS tmu_bank: 28 passed
    tmu_wild           1429 s  exit 0  SIGNOFF PASS tmu_wild: 28 passed
    tmu                1164 s  exit 0  SIGNOFF PASS tmu: 29 passed
    tmu_bank_respin     442 s  exit 0  SIGNOFF PASS tmu_bank_respin: 29 passed
    tmu_respin         1106 s  exit 0  SIGNOFF PASS tmu_respin: 30 passed
    tmu_bank_1g         451 s  exit 0  SIGNOFF PASS tmu_bank_1g: 28 passed
    tmu_wild_1g        1650 s  exit 0  SIGNOFF PASS tmu_wild_1g: 28 passed
    tmu_1g             1046 s  exit 0  SIGNOFF PASS tmu_1g: 29 passed
    checks               75 s  exit 0  90 PASS, 0 FAIL
    respin-checks        77 s  exit 0  90 PASS, 0 FAIL
    checks-1g            76 s  exit 0  90 PASS, 0 FAIL
    check-handoff       187 s  exit 0  60 PASS, 0 FAIL
    check-handoff-1g    157 s  exit 0  36 PASS, 0 FAIL

Frozen, antenna, rebuilt, faults and (in this mode) record were not
applicable, and levels in the partitions. Nothing is pending. The runs wrote
the rows of ``runs/signoff.csv``. The whole run took 2 h 31 min, where run
20's took 2 h 34 min for five configurations: ``tmu_wild``'s exception audit
took 24 minutes against 77, with the same patience. Its figures:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power at TT (mW)
     - IR drop
   * - ``tmu_bank``
     - +17.4
     - +7.9
     - 18.27
     - 0.13%
   * - ``tmu_wild``
     - +13.8
     - +7.7
     - 10.38
     - 0.17%
   * - ``tmu``
     - +98.4
     - +17.8
     - 89.30
     - 0.39%
   * - ``tmu_bank_respin``
     - +9.2
     - +7.9
     - 18.27
     - 0.13%
   * - ``tmu_respin``
     - +98.4
     - +17.8
     - 89.30
     - 0.39%
   * - ``tmu_bank_1g``
     - +14.2
     - +6.0
     - 18.71
     - 0.19%
   * - ``tmu_wild_1g``
     - +27.0
     - +2.7
     - 10.75
     - 0.18%
   * - ``tmu_1g``
     - +103.1
     - +15.3
     - 91.91
     - 0.40%

Against run 20 the base's power rose from 89.10 to 89.30 mW, the wildcard
partition's from 10.12 to 10.38 mW, and the top's setup fell from +112.7 to
+98.4 ps while its hold rose from +10.1 to +17.8 ps. The bank is unchanged.
Throughput stays 781.23 M lookups/s (833.33 in the grade) at 12 cycles of
latency, and the mutant draws are those of 1.2 (bank 100% and 90%, wildcard
86.7% and 85%, top 90% and 95%, overall and in control logic).

The flow's port slacks lie within 2.3 ps of sign-off's in every
configuration except the tops' input hold at SS, where the flow reads 5.9 ps
(base) and 3.6 ps (grade) below sign-off, on the safe side (review row 54).
The hand-off views agree with sign-off within 1.5 ps (base) and 2.1 ps
(grade).

Open
----

* Two of release 1.1's targets are missed in the base. The wildcard
  partition's standard-cell area is 6,425.0 um2 against at most 6,398, and
  the top has 1,286 hold buffers against at most 642. Both come from hold
  padding: the base pads every end below the hold margin, the later
  wildcard tree left more ends there, and the top's margin rose from 6/3 to
  20/17 ps. The grade, which pads only missed ends, has 96 and 912 hold
  buffers and a wildcard area of 6,287.0 um2. A trial layout of the base
  that pads only missed ends as well (``hold_missed_only 1`` for every
  level, outside this run's sign-off) gave 5, 1,274 and 1,106 hold buffers
  in the bank, the wildcard partition and the top, a wildcard area of
  6,391.6 um2 and the wildcard partition's hold at +3.9 ps in the flow. It
  meets the area target but not the top's hold buffer target, and the
  wildcard partition keeps over a thousand hold buffers where the grade
  needs 96, which points at its clock tree rather than the repair. In this
  run's base, 982 of the wildcard partition's 1,600 hold buffers follow an
  input port's buffer directly, and most of the rest extend those chains:
  the padding is on the input ports, whose budgets count from the mean clock
  arrival that the later, wider tree moved away from the input registers.
* The cause of the wildcard tree's later second build was not found. It
  comes from the same settings with 35 more sinks.
* The release run with ``--release`` is still to come: it compares each
  configuration with the rows that this run recorded.
* The testbench predicts that the arbiter still grants at the two edges
  before the ports close, where the interface allows either outcome, and it
  does not model a fall of ``hst_rst_n`` close enough to an edge for the
  synchronizer to add one. ``post_rate`` counts port transfers rather than
  grants.
