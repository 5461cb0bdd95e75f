16: Second review cases, closing swaps and the trunk's reference
=================================================================

The second review of the plan (``doc/design_review.rst``, rows 33 and 34)
changed the RTL in two places: a wildcard post with no list credit is now
accepted and rejected instead of held at the post port, and a configuration
write with ``fence`` waits for every earlier result and then makes a fence
record. The ordering models then asked for the fence to take effect only with
the current resync number, and a respin trial asked for the arbiter's turn
register to stand in the base. Every level was laid out again from its netlist.

Resync and fence
----------------

The four-state reset check failed on the first layout with the fence:

.. code-block:: text

   FAIL reset-x tmu hst_rec_valid: unknown from cycle 31 after reset
   hst_rec_valid is unknown 31 cycles after the resets were released
     from register u_record_fifo.head_valid (rtl/tmu_record_fifo.sv)

A resync travels to the merge as a configuration operation whose descriptor
fields are whatever the post pins held last, and the fence bit was read from
them. In silicon a fence left on the pins by the last configuration write
would have made a fence record after a host reset's resync. The merge now
ignores the fence of a resync operation, and the testbench's ``fence`` test
plays the case with two host resets.

Closing swaps
-------------

The wildcard partition closed its routing stage at +2.4 ps, and then read
-0.9 ps once its SPEF was read back in the final stage:

.. code-block:: text

   pcm_way[9] (in)                              1118.8
   input4752/Y (BUFx4_ASAP7_75t_R)      42.0    1160.8
   hold10204/Y (BUFx2_ASAP7_75t_R)      30.5    1191.3
   hold10205/Y (BUFx2_ASAP7_75t_R)      28.8    1220.1
   pcm_way_q[9]$_DFF_P_/D                        1220.2   slack -0.9

Every failing path was a partition input with two hold buffers from the clock
stage. Its hold slack at the fast corner was 13.9 ps, enough to give up some
delay. The routing stage's repair judges its own parasitics, which time about
3 ps better than the SPEF that the final stage and sign-off read, and a second
extraction in the routing stage did not change that. A new stage after fill,
``flow/eco.tcl``, reads the final SPEF and swaps gates on the paths below the
margin to a faster flavour of the same footprint, keeping each swap only if it
gains setup and no hold falls below the margin. No wire moves. Five input
buffers from RVT to LVT took the partition to +5.0 ps with hold unchanged.

Flat timing
-----------

The own flat check then failed on both sides:

.. code-block:: text

   FAIL timing func slow setup: WNS -3.0 ps ... u_wild/u_records...u_icg/ENA
   FAIL timing func fast hold: WNS -7.7 ps, TNS -621.0 ps ... u_post_ingress.spare_data[23]

The hold misses were all at the top's post pins, whose budget counts from the
mean clock arrival. The mean register arrival of each level, flat at the slow
corner, showed the cause:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival (ps)
   * - top level
     - 3,176
     - 383.7
   * - each bank
     - 2,179
     - 360.8 to 362.7
   * - ``u_wild``
     - 10,480
     - 358.3
   * - all
     - 22,393
     - 363.3

The top balanced its trunk to each partition's latest register arrival, which
is what its timing view gives, and so clocked its own registers 20 ps after
the flat mean. Each partition's final stage now writes how far its mean
arrival lies before its latest, and the top balances to the mean. The setup
miss was inside ``u_wild``, a clock gate's enable 8 ps worse flat than alone,
so the wildcard partition's swaps aim 8 ps past its routed margin.

After the fence's resync number was added, the last layout gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, fast
     - Swaps
     - Markers
     - Cells
     - Cell area (um2)
   * - ``tmu_bank``
     - +22.5 ps
     - +5.6 ps
     - 0
     - 0
     - 15,434
     - 2,211
   * - ``tmu_wild``
     - +2.9 ps, +13.0 ps after swaps
     - +3.8 ps
     - 286
     - 0
     - 40,720
     - 6,735
   * - ``tmu``
     - +53.5 ps
     - +6.9 ps
     - 0
     - 0
     - 15,274
     - 2,322

The top's register tree took one delay buffer at its root, against three when
balanced to the latest. Flat across the levels, all 87 verdicts of
``make checks`` pass:

.. code-block:: text

   PASS timing func slow setup: WNS 0.0 ps, TNS 0.0 ps, worst slack 11.3 ps, clocks propagated
   PASS timing func fast hold: WNS 0.0 ps, TNS 0.0 ps, worst slack 7.1 ps, clocks propagated
   PASS timing shift slow setup: WNS 0.0 ps, TNS 0.0 ps, worst slack 599.4 ps, clocks propagated
   PASS clock clk slow insertion: 347.0 ps ... (22393 sinks, 21 of them SRAMs, tree built), limit 600 ps
   PASS clock clk slow skew: 59.7 ps, from 287.3 ps at u_wild/post_q[2][55]$_DFF_P_/CLK, limit 100 ps
   PASS clock clk fast skew: 46.6 ps, from 174.8 ps at u_wild/cand_fatal_q[7]$_DFF_P_/CLK, limit 100 ps
   PASS slvt design: 6134 of 117730 cells (5.21%) with 4 tmu_bank and 1 tmu_wild, limit 28%
   PASS spares tmu_wild: 120 groups, 215.2 of 6735.1 um2 of standard cells (3.20%), limit 3%

.. image:: 16-tmu-final.png

.. image:: 16-tmu_wild-final.png
   :width: 240

.. image:: 16-tmu_bank-final.png
   :width: 480

Sign-off
--------

Each level's whole run, one at a time, with ``--record``. The bank and the
wildcard partition passed first. Before the top's run, a partial run of the
electrical check on the top (and the respin trial of run 17) showed its scan
enable leaf in the arbiter at 325 ps against a 320 ps limit, in both modes:

.. code-block:: text

   fail slew/func/SS: 33 pins over; worst u_arbiter.op_cfg_resync$_DFF_P_/SE 0.3253 ns (at most 0.32)

The functional constraints hold ``scan_en`` by case analysis, which hides the
slew of its tree from every repair. The closing stage now lifts the case
analysis and swaps the drivers of nets over the limit to a faster flavour.
One buffer did it. The top's first whole run then passed 27 checks and failed
two for reasons outside the layout: its DRC deck found nothing, so the pending
DRC row of run 15 had to go, and its check of the levels refused the bank's
run, which had been made before the fence's resync number changed
``rtl/tmu_wild.sv`` (the bank's bench reads the whole RTL).

The bank was then run again on the final RTL, and the top after it, both at
``40e257d``. The wildcard partition's run was at ``ed46383``, whose RTL and
layout are the same, and the top's check of its levels accepted both runs:

.. code-block:: text

   SIGNOFF PASS tmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tmu_wild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tmu_bank``
     - ``tmu_wild``
     - ``tmu``
   * - Setup slack, slow corner
     - +23.1 ps
     - +11.2 ps
     - +31.4 ps
   * - Hold slack, fast corner
     - +6.3 ps
     - +3.2 ps
     - +6.3 ps
   * - Clock latency, skew (own registers)
     - 159 ps, 36 ps
     - 206 ps, 48 ps
     - 312 ps, 34 ps
   * - Port skew
     - 23.2 ps
     - 31.0 ps
     - 21.6 ps
   * - Power, workload at TT
     - 28.8 mW
     - 12.7 mW
     - 133.6 mW with its partitions
   * - Static IR drop
     - 0.18% (1.28 mV)
     - 0.67% (4.66 mV)
     - 0.62% (4.34 mV)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, overall and control
     - 86.7%, 95%
     - 86.7%, 85%
     - 86.7%, 85%
   * - DRC, judged markers
     - 0
     - 0
     - 0
