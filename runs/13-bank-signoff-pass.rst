13: Whole sign-off of the match bank passes
==========================================

The routed bank of run 10, unchanged since, went through a whole
``signoff run signoff/tmu_bank.toml --record`` at ``5b9c8f9`` on four cores
(26 minutes). Every check passed, with the two configuration fixes of run 12
in place, and the run wrote the bank's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 160 s
   PASS  routing      6 of 6 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  slack        36 of 36 items passed, 704 s
   PASS  clocks       10 of 10 items passed, 912 s
   PASS  coverage     3 of 3 items passed, 1073 s
   PASS  gatesim      24 of 24 items passed, 1355 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1475 s
   PASS  mutants      2 of 2 items passed, 1536 s
   SIGNOFF PASS tmu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Verdict
     - FAIL (configuration, bench read mid-run)
     - PASS
   * - Setup slack, slow corner
     - +18.8 ps
     - +18.8 ps
   * - Hold slack, fast corner
     - +5.7 ps
     - +5.7 ps
   * - Power, workload at TT
     - 28.5 mW
     - 28.5 mW (SRAMs by their typical view, an estimate)
   * - Cells, die
     - 12,486 synthesized, 17,341 um2
     - 12,486 synthesized, 17,341 um2

The run used the testbench of ``5b9c8f9``. The bank's RTL has not changed
since, but the testbench and the record path at the top have, so the bank is
signed off again with the frozen design (run 15). A layout of the bank rebuilt
from the same inputs at eight threads gave a DEF and GDS equal byte for byte
to the ones signed off here.
