12: First whole sign-off of the match bank
==========================================

The routed bank of run 10 went through a whole ``signoff run
signoff/tmu_bank.toml`` (4 cores, 32 minutes). The layout checks all passed:
placement, macros, grid, routing, DRC, LVS, parasitics, equivalence, the RTL
check, crossings, slack in both modes at all three corners, clocks, electrical,
power and IR drop.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  structure    5 of 7 items passed
           fail unread_input: ... scan_mode
           fail listed: 1 [[allow]] names that match no finding: constant_output sts_ecc_corr
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=generation: ... operations not accepted at the ports
   ERROR record       runs/signoff.csv has no row for tmu_bank
   SIGNOFF FAIL tmu_bank (not signed off): 23 passed; failed: coverage, mutants, gatesim, structure, record

The structure findings were the configuration's: the bank has no clock gate,
so ``scan_mode`` is unread, and its ``sts_ecc_corr`` flop is not a constant
output in the final netlist. Commit ``c57ebee`` lists the one and drops the
other. The generation run's failure under coverage, mutants and gate
simulation came from the testbench changing in the working tree while the run
read it (the acknowledge rules of review row 17 landed during the run). The
same run passes at ``c57ebee`` in the bench and in the mutant runs' start, so
the next whole run is expected to clear it. The run was not recorded in
``runs/signoff.csv``, because the design was still moving.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF
     - +18.8 / +68.6 / +92.2 ps
   * - Hold slack, SS / TT / FF
     - +18.5 / +9.9 / +5.7 ps
   * - Clock latency, skew
     - 180 ps, 37 ps (the bank's own tree)
   * - Port skew
     - 29.8 ps
   * - Clock slew at typical
     - 23.3 ps
   * - Power, workload at TT
     - 28.5 mW, of which the SRAMs 23.3 mW (typical view, an estimate)
   * - Static IR drop
     - 0.19% (1.3 mV), limit 1%
   * - Cells, die
     - 12,486 synthesized; 2,175 um2 of cells in 17,341 um2

Not checked here: the bank's coverage and mutant bars, which CI runs, and
everything at the top level.
