19: Release 1.1, power and area recovery
========================================

Release 1.1 keeps the function, ports, pin positions, outline and limits of
1.0 and spends less power and standard-cell area. Each saving below was made
where the run 18 breakdown (``18-breakdown.rst``) showed its cause. The respin
was rebuilt on the new base by the same ECO scripts.

We cloned ``a895885`` into a new folder with an empty ``build/`` and ran
``make -j3 signoff SIGNOFF_JOBS=8`` on 15 cores and 47 GB, as in run 18. It
took 160 minutes:

.. code-block:: text

   build               563 s  exit 0
   tmu_bank            652 s  exit 0  SIGNOFF PASS tmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tmu_wild           4005 s  exit 1  SIGNOFF FAIL tmu_wild (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults
   tmu                1809 s  exit 1  SIGNOFF FAIL tmu (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults
   tmu_bank_respin     593 s  exit 0  SIGNOFF PASS tmu_bank_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tmu_respin         1572 s  exit 1  SIGNOFF FAIL tmu_respin (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults
   checks               88 s  exit 0  87 PASS, 0 FAIL
   respin-checks        87 s  exit 0  87 PASS, 0 FAIL
   check-handoff       249 s  exit 2  59 PASS, 1 FAIL

The bank and the respin bank passed the release sign-off, and so did the own
checks of both revisions. The other steps failed, each for a reason below.

* ``tmu_wild`` failed ``sdc``, ``exceptions``, ``clocks`` and ``constrained``
  because their shared audit had not finished after the default hour
  (``openroad had not finished after 60 minutes``), and ``record`` because
  those checks' figures were missing. Every other check passed. The audit
  asks the timer for each port's paths on its own, and each query takes about
  1.2 s on this layout against 0.4 s on run 18's (five ports timed alone in
  one session on each). The cause was not found. The configuration now sets
  patience 6, and the rerun on the same build is under Rerun below.
* ``tmu`` and ``tmu_respin`` failed ``levels``, because the run of
  ``tmu_wild`` that they read had failed, and ``mutants``. Their draws catch
  25 of 30 where 26 are needed. Four of the survivors are 1.0's. The new one
  is a clock-gate enable of the valid bits in bank 3 (``fatal_set[4]`` stuck
  at 0 in the compare of the group of sets 88 to 95), and the locked
  testbench sends uncorrectable words only into bank 0's sets and into set
  0x33 of the other banks. Both rows stand in ``tb/pending``. A release run
  allows no open item, so these two stay failed at the release bars.
* ``check-handoff`` passed 59 of 60 items. The top's setup at TT read
  236.43 ps in a fresh session against 239.21 ps at sign-off, 2.78 ps apart,
  over the 2.5 ps tolerance. This is the open item of 1.0: the hand-off SDC
  names one reference register for the port budgets, chosen over the slow
  and fast corners, where sign-off picks one at each corner, and the top's
  tree now spreads its registers wider (74.3 ps of skew at SS against 59.7).

Rerun
-----

With ``patience = 6`` (commit ``380ca69``, which changes that configuration
only), ``tmu_wild``'s release sign-off ran again on the same build, alone
after the rest, and passed in 4,243 s. The audit took about 70 minutes of
it:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=6378.8 wire_length_um=2.8554e+05 power_mw=10.364 period_ns=1.0667
            setup_slack_ns=0.013577 hold_slack_ns=0.006108 timed_endpoints=42190 ...
   SIGNOFF PASS tmu_wild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report then replaced the failed one under ``build/signoff``, and
``--only levels`` passed for both tops (``levels 2 of 2 items passed``). The
tops' release runs were not repeated, because their mutant item fails at the
release bars either way. The top's other 28 checks and the respin top's 29
passed in the main run.

The top's power as sign-off formed it:

.. code-block:: text

   PASS  power        4 of 4 items passed, 525 s
           note: each tmu_bank counts with the 18.3 mW of its own run
           note: each tmu_wild counts with the 10.36 mW of its own run
   figures: ... cell_area_um2=2252.2 ... power_mw=89.196 ... setup_slack_ns=0.13097 hold_slack_ns=0.003262

The final DEF of every level is byte-identical to the one that the session's
own build gave from the same scripts at 8 threads, so the trials below that
name those builds read the same layouts.

Changes, each at its cause
--------------------------

SRAM clocks
  The model's Liberty charges 1.345 pJ on each clock edge whatever
  ``ce_in`` does, 53.0 of the 55.9 mW that the model gave in 1.0. Each SRAM's
  clock now passes a clock gate that opens only in a cycle that uses the
  macro: a lookup or a post in the bank's E2 stage, a read or a drain of the
  write buffer in ``u_wild``. Both enables come from registers. The model's
  part of the SRAM power fell from 13.32 to 5.64 mW in a bank and from 2.65 to
  0.18 mW in ``u_wild``. All of this saving rests on the SRAM model. A real
  macro gates its own clock on its enable and would save less.

Bank registers
  A bank had no clock gate. Its 1,280 valid bits now take their clock from
  32 gates, one for each group of eight sets, which open on reset, a flush,
  a post to the group, a clear to the group or an uncorrectable clear to the
  group. The ways' sequences and handles at E4 load only behind a lookup,
  and the candidate fields in a lookup's E4 cycle, the cycle after it and
  reset, holding zero between, as they did through their enable muxes. The
  bank's standard cells fell from 5.51 to 2.66 mW: clock network 1.70 to
  0.65 mW, registers 2.62 to 0.85 mW.

Scan hops
  The chains were stitched by location before the clock tree existed, and
  3,985 of ``u_wild``'s 6,014 hold buffers sat on hops between leaves. The
  clock tree step now orders each chain again by a depth-first walk of the
  finished tree. On the cts databases the hops that change leaf fell from
  8,270 to 585 in ``u_wild``, from 1,585 to 202 in a bank and from 2,021 to
  244 at the top, and the scan check finds every scan flop on its chain.

Port registers and the trunk
  At the top the clock tree step found no register behind the input ports
  (``cts: 0 registers behind input ports``), because the post and lookup
  ingress registers take their data through two load-enable muxes, and 238
  hold buffers sat behind ``pst_data``. The search now passes up to
  ``port_register_gates`` gates (2 at the top, 1 in a partition) and found
  524. The top's root delay used to stop within a whole step (40 ps) of the
  latest partition, and in a trial ``u_wild`` was left 35 ps after the banks,
  which cost 215 hold buffers on the nets between them. It now stops within
  half a step, and ``u_wild`` lands 17.1 ps after the top's registers and
  20 to 25 ps after the banks.

Partition hold budget
  With zero minimum delay on both sides of a top net, ``u_wild``'s candidate
  and operation inputs carried about 1,500 hold buffers. Every top net runs
  flop to flop, so each partition now holds its outputs 2% of the period
  (21.3 ps) past its mean clock arrival, and its inputs count on that much.
  The bank pays for it with 146 hold buffers on its outputs, and its output
  paths keep their 20% share.

Clocking settings
  ``u_wild`` now routes with 0.15 held back on every layer (two gcells on
  M3 beside the west pins were one track over at 0.2 once the chains ran by
  leaf) and clocks its port registers 20 ps early. A bank clocks its port
  registers 20 ps early where it took 30: with most of its registers behind
  gates, 30 put them 60 ps ahead of the mean, and setup at the cts stage fell
  to 6.2 ps.

The trials for ``u_wild``'s area, all on the same RTL and chains by leaf:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Standard cells (um2)
     - Setup at the flow's end (ps)
   * - Minimum delays zero, port registers 30 ps early
     - 2,148
     - 6,469.0
     - +13.0
   * - 1% held, 10 ps early
     - 1,905
     - 6,437.4
     - +13.0
   * - 2% held, 10 ps early
     - 1,696
     - 6,406.1
     - +11.3
   * - 2% held, 20 ps early (this release)
     - 1,290
     - 6,378.8
     - +13.0

Before and after
----------------

All figures of run 19 are sign-off's, ``make checks``' or ``make
breakdown``'s on the run's build. Power is at TT on the workload run, and
every SRAM figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 18 (1.0)
     - Run 19 (1.1)
   * - Block power (mW), limit 113.5
     - 133.60
     - 89.20
   * - Standard cells' power (mW), limit 33.5
     - 37.27
     - 26.04
   * - Clock network, registers, logic (mW)
     - 10.67, 18.25, 8.35
     - 6.57, 11.33, 8.14
   * - SRAMs: model's part, assumed (mW)
     - 55.93, 40.40
     - 22.76, 40.40
   * - Bank: standard cells, SRAMs (mW)
     - 5.51, 23.32
     - 2.66, 15.64
   * - ``tmu_wild``: standard cells, SRAM (mW)
     - 9.65, 3.05
     - 9.78, 0.58
   * - Top's own cells (mW)
     - 5.59
     - 5.62
   * - Standard-cell area, bank, ``tmu_wild``, top (um2)
     - 2,211.1, 6,735.1, 2,322.3
     - 2,231.5, 6,378.8, 2,252.2
   * - ``tmu_wild`` area: logic, clock tree and gates, hold, repair, port buffers, spares (um2)
     - 5,524.1, 149.9, 470.3, 252.2, 123.4, 215.2
     - 5,535.6, 157.9, 96.4, 238.3, 135.4, 215.2
   * - Hold buffers, bank, ``tmu_wild``, top; limits 349, 3,007, 642
     - 349, 6,014, 1,284
     - 196, 1,290, 388
   * - Flops behind a clock gate, bank, ``tmu_wild``, top
     - 0%, 62.1%, 45.3%
     - 80.5%, 62.1%, 45.3%
   * - Clock gates in the block
     - 120
     - 277
   * - Utilization placed, bank and ``tmu_wild``
     - 53.5%, 60.6%
     - 53.6%, 60.5%
   * - Utilization routed, bank and ``tmu_wild``
     - 53.9%, 66.2%
     - 54.0%, 62.8%
   * - Setup at sign-off, bank, ``tmu_wild``, top (ps)
     - +23.1, +11.2, +31.4
     - +29.1, +13.6, +131.0
   * - Hold at sign-off, bank, ``tmu_wild``, top (ps)
     - +6.3, +3.2, +6.3
     - +6.6, +6.1, +3.3
   * - Respin setup and hold, bank and top (ps)
     - +23.1 and +6.3, +31.3 and +6.3
     - +24.5 and +6.6, +130.9 and +3.2
   * - Flat setup and hold (ps)
     - +11.3, +7.1
     - +17.7, +6.5
   * - ``clk`` insertion and skew at SS (ps), limits 600 and 100
     - 347.0, 59.7
     - 357.9, 74.3
   * - ``clk`` insertion and skew at FF (ps)
     - 221.4, 46.6
     - 223.4, 59.3
   * - ``hst_clk`` insertion and skew at SS (ps)
     - 94.8, 2.0
     - 100.5, 31.8
   * - Static IR drop, top, bank, ``tmu_wild``
     - 0.62%, 0.18%, 0.67%
     - 0.39%, 0.13%, 0.13%
   * - SLVT share, limit 28%
     - 5.21%
     - 8.56%
   * - Spares, bank, ``tmu_wild``, top, limit 3%
     - 3.24%, 3.20%, 3.24%
     - 3.22%, 3.37%, 3.35%
   * - Cells after routing
     - 117,730
     - 111,298
   * - Mutants caught, overall and control: bank, ``tmu_wild``, top
     - 100% and 95%, 86.7% and 85%, 86.7% and 85%
     - 100% and 90%, 86.7% and 85%, 83.3% and 85%
   * - Respin spare gates, bank and top; XOR below M1
     - 5, 13 and 3 flops; empty at both levels
     - 5, 13 and 3 flops; empty at both levels
   * - Hand-off check, largest gap
     - 2.2 ps
     - 2.78 ps (one item over 2.5)

The banks' hold buffers behind their outputs (146 of 196) are the price of
the 2% that each partition now holds its outputs, and the bank's setup is
kept: its worst path at sign-off is +29.1 ps. ``hst_clk``'s skew grew from
2.0 to 31.8 ps because the port-register search now passes two gates at the
top and reaches record FIFO registers behind the host pins, which the tree
clocks 30 ps ahead of the rest, as it does the ``clk`` port registers.

SLVT rose from 5.21% to 8.56%. The chains by leaf make some scan hops longer
and load the flops' QN nets, and the setup repair answers with faster cells.
In trials at the cts stage with the new chain order alone, the SLVT share
rose from 3.7% to 9.2% in a bank and from 5.5% to 8.1% in ``tmu_wild``. The
share is far under the limit.

What did not improve or did not run
-----------------------------------

* ``tmu_wild``'s standard cells draw 9.78 mW against 9.65 mW. 62% of its
  flops were behind clock gates in 1.0 already, and nothing in 1.1 takes
  more off its clock. Its block-level saving is its SRAM's clock, an
  estimate.
* The new bank survivor in control logic, the candidate fields' gate enable
  held open, changes power and no output. The locked bench sees function
  only. The bank's control bar passes at 90% (14 of 20 needed).
* The slowdown of the exception audit in ``tmu_wild`` is not explained.
* ``make model`` was not run for 1.1. The ordering models describe the
  function, which 1.1 does not change.
* The flow's own final report reads the bank's output ports worse than
  sign-off: +7.4 ps against +29.1 in the base bank and -4.3 ps against +24.5
  on the respin bank's ``sts_ecc_corr``. Its session loads the slow and fast
  corners together and takes another reference register for the port
  budgets, a valid-bit flop clocked at 173.4 ps at SS where sign-off takes a
  candidate flop at 202.7 ps. Sign-off and the hand-off check, which agree
  within 1 ps there, are the figures of record.
* Flat hold at FF is +6.5 ps and the top's hold at sign-off +3.3 ps, against
  +7.1 and +6.3 in 1.0. Both pass.
