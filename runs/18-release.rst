18: Release run from a clean clone
==================================

Release 1.0 had to show that one commit rebuilds and signs off from nothing.
We cloned ``493a9d3`` into a new folder with an empty ``build/`` and ran
``make -j3 signoff SIGNOFF_JOBS=8`` on 15 cores and 47 GB. The target builds
every level and the respin with their hand-off views, runs the five sign-off
configurations one at a time with ``--release``, then the own checks of both
revisions and the hand-off timing check. It took 114.8 minutes, and every step
passed:

.. code-block:: text

   build               397 s  exit 0
   tmu_bank            821 s  exit 0  SIGNOFF PASS tmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tmu_wild           1401 s  exit 0  SIGNOFF PASS tmu_wild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tmu                1618 s  exit 0  SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tmu_bank_respin     712 s  exit 0  SIGNOFF PASS tmu_bank_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tmu_respin         1603 s  exit 0  SIGNOFF PASS tmu_respin: 31 passed; not applicable: antenna, rebuilt, faults
   checks               71 s  exit 0  87 PASS, 0 FAIL
   respin-checks        58 s  exit 0  87 PASS, 0 FAIL
   check-handoff       209 s  exit 0  60 PASS, 0 FAIL

Every report says ``"release": true`` and lists no check as not run. The XOR
of the two revisions' GDS found 0 differing shapes on 18 layers below M1 at
both levels.

The final DEF of every level, base and respin, is byte-identical to the one
that the session's own build gave from the same scripts, and so is the top's
layout picture (``16-tmu-final.png``). Synthesis, placement and routing repeat
exactly at 8 threads.

Hand-off views
--------------

``make handoff`` and ``make respin-handoff`` now give, for every level of both
revisions, the GDS, the routed database and DEF, the LEF, Liberty at SS, TT
and FF, the netlist, the SPEF and a self-contained SDC for each mode. The SDC
is written by ``write_sdc`` in the final layout's timing session, with the
sign-off rule's reference register resolved and nothing sourced. The respin
top has its own LEF and Liberty, and ``tmu_wild``'s respin folder holds copies
of the base files.

``make check-handoff`` reads each level's hand-off netlist, SPEF and SDC in a
fresh OpenSTA session at each corner and mode, and compares setup and hold
with that configuration's sign-off report. The largest gap of each:

.. code-block:: text

   PASS handoff tmu func FF setup: 267.60 ps here, 265.62 ps at sign-off (+1.98 ps)
   PASS handoff tmu_bank func FF setup: 98.02 ps here, 98.86 ps at sign-off (-0.84 ps)
   PASS handoff tmu_wild func SS setup: 12.15 ps here, 11.22 ps at sign-off (+0.93 ps)
   PASS handoff tmu_respin func FF setup: 267.56 ps here, 265.33 ps at sign-off (+2.23 ps)
   PASS handoff tmu_bank_respin func FF setup: 98.01 ps here, 98.85 ps at sign-off (-0.84 ps)

Hold agreed within 0.6 ps everywhere. The check failed three times on the
session's build before this run, each for a cause in the hand-off:

* The SPEF was the router's own extraction. ``tmu_wild``'s worst path at TT
  read +60.04 ps against sign-off's +55.10 ps, while the same session with the
  SPEF that sign-off extracts read +54.66 ps. The hand-off SPEF now comes from
  the open extractor with the kit's rules and the platform's cut resistances,
  and is the same file as sign-off's.
* In shift mode ``tmu_wild`` read +8963 ps of setup against +1798 ps. The
  kit's clock gate states its rising arc only under ``(ENA) + (!ENA * SE)``,
  which OpenSTA cannot prove with ``ENA`` unknown, so it left every gated
  register unclocked, the reference register of the port budgets among them,
  and no port path was timed. The session reads a run-time copy of the
  sequential library without that condition, as the sign-off timer does.
* The top's port paths differed by up to 2.2 ps. The SDC names one reference
  register for every corner, chosen over the slow and fast corners together,
  where sign-off picks one at each corner. The check's tolerance is 2.5 ps for
  that reason.

Its bad case, a block whose path is far over the period against a report that
passed, fails on all 12 items (``make checks-bad``).

Before and after
----------------

Every figure of ``runs/signoff.csv`` is the same as in runs 16 and 17, so the
file was not recorded again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Runs 16 and 17
     - Run 18
     - Limit
   * - Setup at sign-off, bank, wildcard, top (ps)
     - +23.1, +11.2, +31.4
     - +23.1, +11.2, +31.4
     - 0
   * - Hold at sign-off, bank, wildcard, top (ps)
     - +6.3, +3.2, +6.3
     - +6.3, +3.2, +6.3
     - 0
   * - Respin setup and hold, bank and top (ps)
     - +23.1 and +6.3, +31.3 and +6.3
     - +23.1 and +6.3, +31.3 and +6.3
     - 0
   * - Flat setup and hold (ps)
     - +11.3, +7.1
     - +11.3, +7.1
     - 0
   * - Clock insertion and skew, ``clk`` at SS (ps)
     - 347.0, 59.7
     - 347.0, 59.7 (respin 347.1, 59.7)
     - 600, 100
   * - Static IR drop, top, bank, wildcard
     - 0.62%, 0.18%, 0.67%
     - 0.62%, 0.18%, 0.67%
     - 2%, 1%, 1%
   * - Power at the workload (mW)
     - 133.60
     - 133.60 (respin 133.60)
     -
   * - SLVT share
     - 5.21%
     - 5.21%
     - 28%
   * - Cells after routing
     - 117,730
     - 117,730
     -
   * - Mutants caught, bank, overall and control
     - 86.7%, 95% (run 16)
     - 100%, 95%
     - bars
   * - Mutants caught, wildcard and top
     - 86.7%, 85%
     - 86.7%, 85%
     - bars

The bank's mutant figure moved. Run 16 signed the bank off before the tests
``fatal_sets`` and ``bank_slots`` and the sharper ECC case joined the bench,
and those caught the four base-draw mutants that had survived. The two
survivors of the respin's draw (run 17) are not in the base's.

The clock check now also prints the mean arrival. ``clk`` arrives between
287.3 and 347.0 ps at SS (mean 324.8 ps) and between 174.8 and 221.4 ps at FF
(mean 196.0 ps). ``hst_clk`` arrives between 92.8 and 94.8 ps at SS (mean
94.0 ps) and between 56.3 and 58.5 ps at FF (mean 57.4 ps).

Not in the run
--------------

``make model`` is not part of ``make signoff``. Run afterwards on the same
commit's models, both found no error: the message model in 64 s (5,311,676
states) and the pipeline model in 174 s (5,813,931 states). The run covered
the flow at one thread count (8 for layout), and the wall times above hold for
15 cores.
