15: The frozen design through sign-off at every level
=====================================================

With the RTL frozen at ``9f20b5a``, every level was laid out again from its
netlist, and each went through a whole ``signoff run --record`` at
``e120c7d``, one run at a time, the partitions first. The project's own
checks ran on the final databases (``make checks``).

Spares
------

The own spare check, now counted on the final layout, found the spare groups
short of 3% of each level's cell area, because the tree, the hold buffers and
the repairs all come after the spares are placed:

.. code-block:: text

   FAIL spares tmu_bank: 35 groups, 62.8 of 2175.1 um2 of standard cells (2.89%), limit 3%
   FAIL spares tmu_wild: 100 groups, 179.3 of 6484.3 um2 of standard cells (2.77%), limit 3%
   FAIL spares tmu: 32 groups, 57.4 of 2329.9 um2 of standard cells (2.46%), limit 3%

The placement check had counted them against the other cells only, which
hid the shortfall. Each level now places spares for the growth that it
showed: 3.4% of the placed cells in a bank, 3.6% in ``u_wild`` and 4% at the
top.

.. code-block:: text

   PASS spares tmu_bank: 40 groups, 71.7 of 2174.7 um2 of standard cells (3.30%), limit 3%
   PASS spares tmu_wild: 120 groups, 215.2 of 6576.0 um2 of standard cells (3.27%), limit 3%
   PASS spares tmu: 42 groups, 75.4 of 2315.2 um2 of standard cells (3.26%), limit 3%

Trunk names
-----------

A partial sign-off of the top stopped in its netlist reader, because the
trunk buffer that the clock stage creates and its output net were both named
``clk_trunk``:

.. code-block:: text

   ERROR structure    error run: ... final.v:37324: ERROR: Cannot add cell `\clk_trunk'
         because a signal with the same name was already created at final.v:9414
   FAIL  parasitics   4 of 16336 loaded nets have no or partial parasitics: clk_trunk, ...

The buffers now carry a ``_buffer`` suffix. The same partial run found two
configuration items, an allowance for a constant ``sts_ecc_corr`` that the
routed top no longer has and a shift-mode reset entry that matched no
crossing; both were removed.

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, fast
     - Markers
     - Cells
     - Cell area (um2)
   * - ``tmu_bank``
     - +22.4 ps
     - +5.1 ps
     - 0
     - 15,079
     - 2,175
   * - ``tmu_wild``
     - +6.3 ps
     - +4.1 ps
     - 0
     - 38,703
     - 6,576
   * - ``tmu``
     - +49.2 ps
     - +9.2 ps
     - 0
     - 15,217
     - 2,315

These are the flow's figures. Flat across the levels, from every level's
final netlist and parasitics:

.. code-block:: text

   PASS timing func slow setup: WNS 0.0 ps, TNS 0.0 ps, worst slack 15.7 ps, clocks propagated
   PASS timing func fast hold: WNS 0.0 ps, TNS 0.0 ps, worst slack 7.3 ps, clocks propagated
   PASS timing shift slow setup: WNS 0.0 ps, TNS 0.0 ps, worst slack 591.2 ps, clocks propagated
   PASS timing shift fast hold: WNS 0.0 ps, TNS 0.0 ps, worst slack 7.3 ps, clocks propagated
   PASS clock clk slow insertion: 324.2 ps ... (22386 sinks, 21 of them SRAMs, tree built), limit 600 ps
   PASS clock clk slow skew: 68.0 ps, from 256.2 ps at u_bank1/op_key_q[16]$_DFF_P_/CLK, limit 100 ps
   PASS clock clk fast insertion: 201.6 ps ..., limit 600 ps
   PASS clock clk fast skew: 42.0 ps, ..., limit 100 ps
   PASS slvt design: 6145 of 114236 cells (5.38%) with 4 tmu_bank and 1 tmu_wild, limit 28%
   PASS channels tmu: widest 11.904 um, ... between 5 partitions; the limit is 12.0 um
   PASS outline tmu: 423.360 x 211.680 um, 2.0000:1 with the long edge east-west, the target is 2:1
   PASS scan tmu cover: 22475 of 22475 scan flops on the chains
   PASS reset-x tmu lkp_ready: known through 200 cycles after reset

All 87 verdicts of ``make checks`` pass on the final layouts that the
sign-off read.

.. image:: 15-tmu-final.png

.. image:: 15-tmu_wild-final.png
   :width: 240

.. image:: 15-tmu_bank-final.png
   :width: 480

Sign-off
--------

Each level's whole run, at ``e120c7d``:

.. code-block:: text

   SIGNOFF PASS tmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tmu_wild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tmu_bank``
     - ``tmu_wild``
   * - Setup slack, slow corner
     - +22.7 ps
     - +7.2 ps
   * - Hold slack, fast corner
     - +5.9 ps
     - +4.0 ps
   * - Clock latency, skew (own tree)
     - 159 ps, 45 ps
     - 179 ps, 47 ps
   * - Port skew
     - 24.2 ps
     - 31.3 ps
   * - Clock slew at typical
     - 23.4 ps
     - 24.2 ps
   * - Power, workload at TT
     - 28.5 mW
     - 12.7 mW
   * - Static IR drop (limit 1%)
     - 0.18% (1.27 mV)
     - 0.67% (4.66 mV)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, overall and control
     - 86.7%, 95%
     - 86.7%, 85%
   * - Die area (goal)
     - 17,341 um2 (17,342)
     - 10,391 um2 (10,392)

The top's whole run passed every check but one:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 739 s
   PASS  clocks       16 of 16 items passed, 967 s
   PASS  lvs          7 of 7 items passed, 999 s
   PASS  ir           2 of 2 items passed, 1000 s
   FAIL  drc          3 of 4 items passed, 3928 s
           fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (349.95, 179.72) in tmu, ...
           note: the deck ran on 190 of the die's 946 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL tmu (not signed off): 28 passed; failed: drc

Top figures: setup +63.2 ps, hold +8.8 ps, clock latency 286 ps and skew
28 ps at its own registers, port skew 14.3 ps, 132.2 mW for the whole design
on the workload at TT, static drop 0.61% (4.3 mV) against the top's 2%, and
85,858 cells in all levels after synthesis.

SRAM power and timing rest on typical-only models, so those figures are
estimates.

The M4 markers
--------------

All 36 markers lie inside the banks, 24 to 53 nm inside the pin edge of an
SRAM (x = 73.41 um in the bank, and at 130.1 um in another copy). The bank's
M5 straps come in pairs every 2.7 um from 0.3 um, and the SRAMs' pin edges
fall at 0.52 and 1.88 um past a multiple of the pitch, so a pair stood on the
pin edge of SRAMs 0, 2 and 4. Its vias down to the SRAMs' M4 supply rails
put their M4 pads 29 nm from the signal wires that leave the pins beside
them:

.. code-block:: text

   M5 strap     (73.332, 0.247) to (73.452, 98.784)
   M4 via pad   (73.337, 58.020) to (73.383, 58.044)
   M4 wire      (73.412, 58.032) to (73.560, 58.056)    29 nm apart, 40 nm needed

The bank's own whole run passed its deck because its sample of windows held
none of these spots. The bank's M5 straps now start at 1.12 um, which puts
each pair 0.5 um inside the SRAMs, away from both pin edges. The bank and the
top were laid out again with it after this run. In the rebuilt bank no M5
strap starts within 0.35 um of an SRAM pin edge, and the flow reads +22.5 ps
of setup, +5.6 ps of hold and no router marker, and the rebuilt top +60.2 ps,
+10.1 ps and no marker; the whole sign-off of those
layouts is not yet run, so the bank's pass above is for the earlier layout,
and the top's ``drc`` item stands in ``signoff/pending``.


The wildcard partition's mutants met their bar with four directed tests
chained behind existing runs (``wildcard_slots``, ``handle_ecc``,
``record_queue``, ``removal_ages``), 26 of 30 of the overall draw against
20 before. Four of the overall draw still survive, in logic that no input
sequence reaches: a list of at most 16 entries never holds more than 16
handle slots at a write, so the free-slot choice never reaches slot 17 and
above, and one history position is only read for posts that an intact
younger reject record already makes stale.
