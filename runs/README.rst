Layout runs
===========

Each row is a run that decided something. Area is the standard-cell area
after the last stage reached. WNS and TNS are at the slow corner and hold at
the fast corner, with the functional constraints, on placement estimates up
to the clock tree, on global routes at the global route and on extracted
wires after detailed routing. DRC counts the router's markers; the kit's
deck is in the run records.

The RTL was frozen at ``9f20b5a`` (runs 14 and 15), and run 16 changed it for
the second plan review, as the README says. Each stage writes its database, so
a run can restart after the last one that
did not change: ``make -o build/tmu_bank/cts.odb route-tmu_bank`` keeps the
clock tree and routes again.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01-floorplan-sizes.rst>`_
     - tmu_bank, tmu_wild, tmu
     - floorplan (top refused)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 1,576 / 5,582 / none
   * - `02 <02-wild-chain-order.rst>`_
     - tmu_wild
     - placement
     - -91.1, then -6.7
     - -98.2, then -16.9
     - not run
     - not run
     - not run
     - 5,877
   * - `03 <03-placement-repair.rst>`_
     - tmu_bank
     - placement
     - 0 (+60.4)
     - 0
     - not run
     - not run
     - not run
     - 1,671
   * - `03 <03-placement-repair.rst>`_
     - tmu_wild
     - placement
     - 0 (+62.3)
     - 0
     - not run
     - not run
     - not run
     - 5,887
   * - `03 <03-placement-repair.rst>`_
     - tmu
     - placement
     - 0 (+128.6)
     - 0
     - not run
     - not run
     - not run
     - 2,637
   * - `04 <04-supply-pins.rst>`_
     - all
     - placement
     - as run 03
     - as run 03
     - not run
     - not run
     - not run
     - as run 03
   * - `05 <05-project-netlists.rst>`_
     - tmu_bank
     - placement
     - 0 (+60.8)
     - 0
     - not run
     - not run
     - not run
     - 1,613
   * - `05 <05-project-netlists.rst>`_
     - tmu_wild
     - placement
     - 0 (+55.0)
     - 0
     - not run
     - not run
     - not run
     - 5,799
   * - `05 <05-project-netlists.rst>`_
     - tmu
     - placement
     - 0 (+114.9)
     - 0
     - not run
     - not run
     - not run
     - 2,567
   * - `06 <06-strap-pitch.rst>`_
     - tmu_bank
     - placement
     - 0 (+60.8)
     - 0
     - not run
     - not run
     - not run
     - 1,613
   * - `06 <06-strap-pitch.rst>`_
     - tmu_wild
     - placement
     - 0 (+46.6)
     - 0
     - not run
     - not run
     - not run
     - 5,799
   * - `06 <06-strap-pitch.rst>`_
     - tmu
     - placement
     - 0 (+127.3)
     - 0
     - not run
     - not run
     - not run
     - 2,569
   * - `07 <07-five-ways.rst>`_
     - tmu_bank
     - placement
     - 0 (+39.8)
     - 0
     - not run
     - 0 (scratch global route)
     - not run
     - 2,094
   * - `07 <07-five-ways.rst>`_
     - tmu_wild
     - placement
     - 0 (+47.9)
     - 0
     - not run
     - 0 (scratch global route)
     - not run
     - 5,940
   * - `07 <07-five-ways.rst>`_
     - tmu
     - placement
     - 0 (+100.9)
     - 0
     - not run
     - 24 GCells (scratch global route)
     - not run
     - 2,573
   * - `08 <08-flow-refusals.rst>`_
     - tmu_bank
     - floorplan (four broken inputs refused)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - none
   * - `09 <09-partition-clock-trees.rst>`_
     - tmu_bank
     - clock tree
     - 0 (+14.1)
     - 0
     - +6.1
     - not run
     - not run
     - 2,167
   * - `09 <09-partition-clock-trees.rst>`_
     - tmu_wild
     - clock tree
     - 0 (+0.2)
     - 0
     - +6.0
     - not run
     - not run
     - 6,462
   * - `10 <10-partition-routing.rst>`_
     - tmu_bank
     - GDS
     - 0 (+18.9)
     - 0
     - +5.6
     - 0
     - 0
     - 2,175
   * - `10 <10-partition-routing.rst>`_
     - tmu_wild
     - GDS
     - 0 (+2.1)
     - 0
     - +4.5
     - 0
     - 0
     - 6,548
   * - `11 <11-top-clock-and-global-route.rst>`_
     - tmu
     - global route (overflow)
     - 0 (+7.4)
     - 0
     - +1.4
     - 20,603 gcells
     - not run
     - 3,381
   * - `12 <12-bank-signoff.rst>`_
     - tmu_bank
     - whole sign-off
     - 0 (+18.8)
     - 0
     - +5.7
     - 0
     - 0
     - 2,175
   * - `13 <13-bank-signoff-pass.rst>`_
     - tmu_bank
     - whole sign-off, PASS
     - 0 (+18.8)
     - 0
     - +5.7
     - 0
     - 0
     - 2,175
   * - `14 <14-top-routing.rst>`_
     - tmu_wild
     - GDS
     - 0 (+11.3)
     - 0
     - +4.2
     - 0
     - 0
     - 6,484
   * - `14 <14-top-routing.rst>`_
     - tmu
     - GDS, assembled
     - 0 (+117.8)
     - 0
     - +8.8
     - 0
     - 0
     - 2,330
   * - `15 <15-frozen-signoff.rst>`_
     - tmu_bank
     - whole sign-off, PASS
     - 0 (+22.4)
     - 0
     - +5.1
     - 0
     - 0
     - 2,175
   * - `15 <15-frozen-signoff.rst>`_
     - tmu_wild
     - whole sign-off, PASS
     - 0 (+6.3)
     - 0
     - +4.1
     - 0
     - 0
     - 6,576
   * - `15 <15-frozen-signoff.rst>`_
     - tmu
     - whole sign-off, DRC failed (36 markers)
     - 0 (+49.2)
     - 0
     - +9.2
     - 0
     - 0
     - 2,315
   * - `16 <16-review-cases.rst>`_
     - tmu_wild
     - final, before the closing swaps
     - -0.9
     - -1.2
     - +0.5
     - 0
     - 0
     - 6,631
   * - `16 <16-review-cases.rst>`_
     - tmu_bank
     - whole sign-off, PASS
     - 0 (+22.5)
     - 0
     - +5.6
     - 0
     - 0
     - 2,211
   * - `16 <16-review-cases.rst>`_
     - tmu_wild
     - whole sign-off, PASS
     - 0 (+13.0)
     - 0
     - +3.8
     - 0
     - 0
     - 6,735
   * - `16 <16-review-cases.rst>`_
     - tmu
     - whole sign-off, PASS
     - 0 (+53.5)
     - 0
     - +6.9
     - 0
     - 0
     - 2,322
   * - `17 <17-respin.rst>`_
     - tmu_bank, respin
     - whole sign-off, PASS; XOR below M1 empty
     - 0 (+22.4)
     - 0
     - +5.6
     - 0
     - 0
     - 2,211
   * - `17 <17-respin.rst>`_
     - tmu, respin
     - whole sign-off, PASS; XOR below M1 empty
     - 0 (+53.5)
     - 0
     - +6.9
     - 0
     - 0
     - 2,322
   * - `18 <18-release.rst>`_
     - tmu_bank
     - release sign-off, PASS
     - 0 (+22.5)
     - 0
     - +5.6
     - 0
     - 0
     - 2,211
   * - `18 <18-release.rst>`_
     - tmu_wild
     - release sign-off, PASS
     - 0 (+13.0)
     - 0
     - +3.8
     - 0
     - 0
     - 6,735
   * - `18 <18-release.rst>`_
     - tmu
     - release sign-off, PASS
     - 0 (+53.5)
     - 0
     - +6.9
     - 0
     - 0
     - 2,322
   * - `18 <18-release.rst>`_
     - tmu_bank, respin
     - release sign-off, PASS; XOR below M1 empty
     - 0 (+22.4)
     - 0
     - +5.6
     - 0
     - 0
     - 2,211
   * - `18 <18-release.rst>`_
     - tmu, respin
     - release sign-off, PASS; XOR below M1 empty
     - 0 (+53.5)
     - 0
     - +6.9
     - 0
     - 0
     - 2,322
   * - `19 <19-release.rst>`_
     - tmu_bank
     - release sign-off, PASS
     - 0 (+7.4)
     - 0
     - +6.6
     - 0
     - 0
     - 2,231
   * - `19 <19-release.rst>`_
     - tmu_wild
     - release sign-off, audit timed out; PASS when rerun with patience 6
     - 0 (+13.0)
     - 0
     - +6.3
     - 0
     - 0
     - 6,379
   * - `19 <19-release.rst>`_
     - tmu
     - release sign-off, FAIL: mutants 25 of 30 (pending), levels until the wildcard rerun
     - 0 (+124.1)
     - 0
     - +3.2
     - 0
     - 0
     - 2,252
   * - `19 <19-release.rst>`_
     - tmu_bank, respin
     - release sign-off, PASS; XOR below M1 empty
     - -4.3 in the flow's report, 0 (+24.5) at sign-off
     - -4.3 in the flow's report, 0 at sign-off
     - +6.6
     - 0
     - 0
     - 2,231
   * - `19 <19-release.rst>`_
     - tmu, respin
     - release sign-off, FAIL as the top; XOR below M1 empty
     - 0 (+124.1)
     - 0
     - +3.2
     - 0
     - 0
     - 2,252
   * - `20 <20-release.rst>`_
     - tmu_bank
     - release sign-off, PASS
     - 0 (+16.0)
     - 0
     - +8.8
     - 0
     - 0
     - 2,262
   * - `20 <20-release.rst>`_
     - tmu_wild
     - release sign-off, PASS (patience 6)
     - 0 (+16.5)
     - 0
     - +7.6
     - 0
     - 0
     - 6,327
   * - `20 <20-release.rst>`_
     - tmu
     - release sign-off, PASS
     - 0 (+117.8)
     - 0
     - +11.4
     - 0
     - 0
     - 2,317
   * - `20 <20-release.rst>`_
     - tmu_bank, respin
     - release sign-off, PASS; XOR below M1 empty
     - 0 (+5.3) in the flow's report, +9.2 at sign-off
     - 0
     - +8.8
     - 0
     - 0
     - 2,262
   * - `20 <20-release.rst>`_
     - tmu, respin
     - release sign-off, PASS; XOR below M1 empty
     - 0 (+116.8)
     - 0
     - +11.4
     - 0
     - 0
     - 2,317
   * - `21 <21-grade.rst>`_
     - the 1.2 layouts at 1 GHz
     - timed on sign-off's parasitics, no change
     - bank -36.4, wild -24.6, top +45.7, flat -36.4
     - -87.5, -1,096.7, 0, -1,445.4
     - +7.9, +7.1, +10.1, +7.7
     - 0
     - 0
     - 2,262, 6,327, 2,317
   * - `21 <21-grade.rst>`_
     - tmu_bank, 1 GHz
     - final; global route after the bank's adjustment of 0.2
     - 0 (+14.1)
     - 0
     - +6.0
     - 0
     - 0
     - 2,225
   * - `21 <21-grade.rst>`_
     - tmu_wild, 1 GHz
     - final, every layer with 0.10 in hand
     - 0 (+14.2)
     - 0
     - +4.2
     - 0
     - 0
     - 6,290
   * - `21 <21-grade.rst>`_
     - tmu, 1 GHz
     - final, 15/12 ps of hold in hand
     - 0 (+7.6)
     - 0
     - +9.2
     - 0
     - 0
     - 2,264
   * - `22 <22-repairs.rst>`_
     - tmu_bank, host reset synchronizer and nine handle write credits
     - final, unchanged from 1.2
     - 0 (+17.4)
     - 0
     - +7.9
     - 0
     - 0
     - 2,262
   * - `22 <22-repairs.rst>`_
     - tmu_wild, the same
     - final; the tree came out later than 1.2's
     - 0 (+13.8)
     - 0
     - +7.7
     - 0
     - 0
     - 6,425
   * - `22 <22-repairs.rst>`_
     - tmu, the same, ports on their own reset synchronizer
     - final, 20/17 ps of hold in hand, reset port nets kept, 3 gcells one track over at global route
     - 0 (+98.4)
     - 0
     - +17.8
     - 3
     - 0
     - 2,394
   * - `22 <22-repairs.rst>`_
     - tmu_bank, 1 GHz
     - final
     - 0 (+14.2)
     - 0
     - +6.0
     - 0
     - 0
     - 2,225
   * - `22 <22-repairs.rst>`_
     - tmu_wild, 1 GHz
     - final
     - 0 (+27.0)
     - 0
     - +2.7
     - 0
     - 0
     - 6,287
   * - `22 <22-repairs.rst>`_
     - tmu, 1 GHz
     - final
     - 0 (+103.1)
     - 0
     - +15.3
     - 0
     - 0
     - 2,362
