======================
Sokoto-TMU plan review
======================

Before design work began, the plan was reviewed by reviewers who had no part in
it and who were given only the requirements and the plan. Every row below is a
fault that they showed with a concrete case. The plan was corrected for each,
and the last column names the testbench run or the layout run that must show the
fix. Testbench runs are ``tmu_tb`` with the ``+test`` argument given.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Sixteen wildcard receives matched and reposted every cycle keep the
       one-port handle SRAM reading, so the handle write buffer never drains
       and overflows, and spills from full sets were never held back. Results
       then carry another receive's handle.
     - serious
     - Every post takes a write-buffer credit at acceptance. Repeated wildcard
       matching is stated as one match every two cycles.
     - ``+test=wildcard_repost``
   * - 2
     - With handle slots reused in ring order, a wildcard receive that stays
       posted while 64 later ones are matched has its handle overwritten.
     - serious
     - Slots come from a free-slot mask and are freed only after the handle
       has been read or the entry flushed.
     - ``+test=long_lived``
   * - 3
     - Only lookups reserved record space, but stale posts and uncorrectable
       words also made records. With ``hst_rec_ready`` low the merge, which
       cannot stall, dropped a record.
     - serious
     - Every operation takes a record credit and makes at most one record.
       Uncorrectable words are cleared by the bank, flagged in the result and
       in ``sts_ecc_fatal``, and make no record.
     - ``+test=record_backpressure``, ``+test=ecc``
   * - 4
     - Two posts share a key and a full set. The list is full when the first
       commits and has room a cycle later, so the second is stored and takes
       the first one's message. A window reject does the same.
     - serious
     - Every reject makes a record, so the posts behind it are stale and come
       back in order. Wildcard posts also take a list credit.
     - ``+test=reject_order``, ``+test=window``, Murphi models
   * - 5
     - The 8-bit generation wraps after 256 unread misses, and a post that one
       of them should have stopped is accepted. A steady miss rate above
       software's pace makes every post stale.
     - serious
     - Posts and configuration writes acknowledge records. Lookups stop at
       127 unacknowledged records, and a post made before software read the
       newest reject record is dropped without a record (rows 17 and 21), so
       the generation never wraps past software. The merge rejects only posts that one of the last
       32 records may concern.
     - ``+test=generation``, Murphi models
   * - 6
     - The window check inverts the age compare once the third quarter is
       reached, so an old entry is judged younger. One old receive also blocks
       all posting.
     - serious
     - A post is accepted only in the oldest live quarter or the next.
       Software recovers by a flush and reposting.
     - ``+test=window``, Murphi models
   * - 7
     - A host reset drops the records in the FIFO while the generation still
       counts them, so a post that an undelivered miss concerns is accepted.
     - serious
     - A host reset flushes the entries, sends a resync record and rejects
       posts until the resume write.
     - ``+test=host_reset``
   * - 8
     - After a core reset the generation restarts at 0, so a post with an old
       generation can be accepted and later posted again, giving a duplicate.
     - serious
     - After any reset every post is rejected until software has read the
       resync record and written resume.
     - ``+test=core_reset``
   * - 9
     - Respin (b) cannot be built, because only hits are registered, so a
       corrected read of a way that did not hit leaves no signal.
     - serious
     - The bank registers every way's corrected flag, masked by its valid
       bit, in the base.
     - ``+test=ecc`` on the respin RTL, with a single-bit error in a way that
       does not hit, and equivalence of the respin netlist with the patched
       RTL
   * - 10
     - The ``sts_ecc_corr`` bits of ``u_bank0`` and ``u_bank2`` need about
       414 um to reach the east edge. The respin adds no cells, and unbuffered
       that net takes about 530 ps with a 1.4 ns transition.
     - serious
     - Each bit leaves its bank from a flop and reaches a top register at the
       east end through buffers laid in the base, kept although the base
       drives a constant.
     - Base sign-off of the top, run 15: slack, electrical and port checks
       pass on the ``sts_`` paths; the respin's is not yet run
   * - 11
     - ``res_valid`` from a register in ``u_wild`` with ``res_ready``
       registered shows a result twice or drops one when ``res_ready``
       toggles.
     - serious
     - A result buffer in the top at the east edge, with a credit loop to
       ``u_wild``. ``res_valid`` rises 11 cycles after the lookup's transfer,
       and the result transfers at the 12th edge, within the limit of 12.
     - ``+test=result_backpressure``
   * - 12
     - A flush sent only to ``u_wild`` reaches the banks about eight cycles
       late, so a post just after it is wiped and a lookup just after it can
       match a flushed entry. Error injection had no path to the bank SRAMs.
     - serious
     - Configuration writes that act on banks go on the operation bus to
       every bank, in order.
     - ``+test=ordering``, ``+test=ecc``
   * - 13
     - Records leave at 700 M/s, below 781.25 M lookups/s when every lookup
       misses, and the one-port handle SRAM limits repeated wildcard matching
       to one match every two cycles.
     - serious
     - Both bounds are stated. The target is met on the workload of exact
       receives that the specification defines.
     - ``+test=workload`` (``lookup_mlps`` 781.74) and
       ``+test=record_backpressure`` (``all_miss_mlps`` 700.44), at
       ``76a05dc``
   * - 14
     - The floorplan widths add to 405 um rather than 404, and a 175 x 95 um
       bank puts its mirrored copies off the top's tracks.
     - minor
     - Bank width and height are multiples of the track pitches, and the
       column width makes the outline exactly 2:1.
     - Floorplan check in CI (``make check-floorplan``), passed at run 07
   * - 15
     - The merge loop was estimated at about 920 ps at the slow corner, which
       fits only in SLVT.
     - minor
     - The list's masked compare moves a cycle earlier and is corrected at
       the commit.
     - Placed timing of ``u_wild`` at the slow corner, run 07 (worst slack
       +47.9 ps, at the list); routed at the freeze, run 15 (+6.3 ps)
   * - 16
     - The credit round trip from a result leaving the result port to the
       next result that its entry carries is five cycles across the registered
       partition ports, so a buffer of *n* entries gives at most *n* results in
       five cycles. Two entries gave two. Four gave four, 750 M/s against the
       781.25 M/s target (750.9 M/s in the workload run).
     - serious
     - The result buffer has six entries (``RESULT_BUFFER_DEPTH``). Five are
       the fewest that carry one result a cycle.
     - ``+test=result_backpressure``, and ``+test=workload`` at ``76a05dc``
       (``lookup_mlps`` 781.74, ``latency_max_cycles`` 12)

Rows 4, 5 and 6 are also covered by the Murphi models, which ``make model``
runs outside CI. Row 16 was found after the review, first while the interface
was being specified, when the buffer went from two entries to four, and again
by the workload run, which took it to six.

Review of the changes after the first build
===========================================

The changes that the first build made to the plan (five ways, the six-entry
result buffer, the bank's own clears of uncorrectable words, the record queue,
the acknowledge limits, the configuration drain, the resync sequence and the
resized floorplan) were reviewed in the same way, by a reviewer who had only
the requirements, the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Posts were held at 254 unacknowledged records. With lookups stopped at
       127, one rejected post makes the 127 posts already queued behind it
       stale, each with a record, so the count reaches 254. The write that
       acknowledges waits behind a held post, and both ports stop for good.
     - serious
     - Posts and configuration writes are no longer held on the count. A post
       made before software read the newest reject record is dropped without
       a record (row 21), so at most one reject stands above the 127 and
       software reposts the dropped posts anyway.
     - ``+test=reject_drop``, ``+test=generation``
   * - 18
     - A core reset's resync record can be lost to a host reset that follows
       it, and the second resync then reports cause 2, after which software
       would keep ``enable`` at 0 for ever.
     - serious
     - Every resync returns ``enable``, the seed and the posting sequence to
       0, whatever its cause.
     - ``+test=host_reset`` (model change to be made)
   * - 19
     - After two host resets in quick succession the record FIFO reopened on
       the first resync's record, and the record credit set at the second
       resync no longer matched the FIFO's content.
     - serious
     - The top counts resyncs issued against resync records seen and opens
       the FIFO only on the latest one's record.
     - Top-level self-check with a second host reset right after the first
       resync; testbench case to be added to ``+test=host_reset``
   * - 20
     - A seed write moves every key's bank and set, so an unread miss no
       longer matches a post of the same key, which is then stored twice over.
     - serious
     - Every flush, and so every seed write, marks every unread record as
       concerning every post.
     - Merge self-check (a miss, a flush, an old-generation post);
       testbench case to be added to ``+test=generation``
   * - 21
     - A resume or acknowledge written in answer to one resync and accepted
       after a second one acknowledges the second resync record unread and
       reopens posting, so a post can be stored twice. Old-generation posts
       rejected after a resync also acknowledge in the new numbering.
     - serious
     - A 4-bit resync number, 0 after a core reset and one more after each
       host reset, is carried in the resync record (bits 83:80) and in the
       configuration write (bits 56:53). A write acknowledges or resumes only
       when the two agree. Until the resume every post is dropped without a
       record and acknowledges nothing. The ordering models also showed that a
       post made before software read the newest reject record must be dropped
       without a record, and that the resync must wait until every result
       credit is back, so both are built too. A resume that waits outside the
       block through a core reset is still taken, so the post source must be
       reset with the core.
     - ``+test=resync_number``, ``+test=resume_drop``, ``+test=reject_drop``,
       ``+test=resync_result_drain``
   * - 22
     - The lookup accept loop (pin buffer at the west edge, arbiter about
       300 um away, enable back to the buffer) was estimated at 1,210 ps at
       the slow corner.
     - minor
     - None needed: the top's placed timing at the slow corner has a worst
       slack of +100.9 ps with the buffer's logic placed beside the arbiter.
     - Run 07
   * - 23
     - The record FIFO (about 1,620 um2) does not fit in the south end
       channel (833 um2).
     - minor
     - None needed: placement spreads the FIFO through the channels beside
       the column, which hold the top's cells at 32% density.
     - Run 07
   * - 24
     - The outline was sized from synthesis, and the placed bank (53.2%) and
       column (58.8%) exceed the 52% and 55% targets.
     - minor
     - The targets are the floorplan's utilization, where the outlines meet
       them (51.7% and 54.7%). The growth in placement is tracked by the
       floorplan check, which allows six points.
     - ``make check-floorplan``, run 07
   * - 25
     - An uncorrectable word in an exact post that the bank stored and the
       merge then rejects can still be reported by a lookup right behind it,
       which the interface denied.
     - minor
     - The interface now states that outcome.
     - Interface, Memory errors
   * - 26
     - The ready outputs could still read 1 at the first edge of a reset,
       because scan flops have no reset pin.
     - minor
     - None needed: ``lkp_ready``, ``pst_ready``, ``res_valid`` and
       ``hst_rec_valid`` are gated by the reset synchronizers' outputs, which
       fall as the reset is asserted.
     - ``+test=core_reset``, ``+test=host_reset``
   * - 27
     - The 10% derate on the SRAMs is less than the library's ratio of slow to
       typical delay for standard cells (about 1.45).
     - minor
     - None in the design: 10% is the sign-off rule for a macro with only a
       typical view. Every SRAM timing figure is marked as an estimate.
     - Sign-off timing
   * - 28
     - The plan cited run 07 for both the four-way trial and the five-way
       placement.
     - minor
     - The four-way figures now cite the runs that made them.
     - This document set

Review of the routing change at the top
=======================================

The top level's global route overflowed in the channels beside the column
(run 11). The change that followed halves the record FIFO and lets the merge's
record queue hold the backlog behind a registered ready, gives ``u_wild`` a
clock branch of its own, spreads the operation and post pins, and opens a
2.16 um channel along the north edge (run 13). It was reviewed in the same way,
by a reviewer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Both resets overlap and the core reset ends first. If the ports opened
       and the core issued its resync while the host side was still in reset,
       the resync record would wait in the queue, stop the FIFO's dropping
       when the host reset ends, and let records of the lost generation
       through.
     - serious
     - None needed in the design, which already does what the fix asks: the
       input ports stay closed while either reset is active, one resync is
       issued after both have ended, and the FIFO drops everything until the
       record of the latest resync. The plan now says so next to the FIFO.
     - ``+test=host_reset``, ``+test=core_reset``
   * - 30
     - A core reset that reset only the FIFO's write side would leave the host
       side with a read pointer ahead of the write pointer, read stale rows
       and return record credits for them, so the 32-entry queue could
       overflow.
     - serious
     - None needed: both sides of the FIFO are reset by either reset, and the
       host side is released only after the write side.
     - ``+test=core_reset``
   * - 31
     - The testbench's clock runs at 1,066 ps, because half of 1.0667 ns is
       rounded to whole picoseconds, so measured rates read 0.06% high
       (700.44 M records/s is more than one a host cycle).
     - minor
     - The testbench keeps femtoseconds, so the period is 1,066.7 ps.
     - ``+test=workload``, ``+test=record_backpressure``
   * - 32
     - The clock budget table gave the top 150 ps to each partition's clock
       pin and 25 ps between pins, but the balanced trunk reaches the banks'
       pins at about 130 ps and ``u_wild``'s a few picoseconds apart, with the
       top's own registers delayed at their root instead.
     - minor
     - The table states the pin arrivals that the trunk gives and keeps the
       600 ps and 100 ps limits at the leaves, flat.
     - ``make check-clock`` on the routed design


Second review of the plan
=========================

A second reviewer read the requirements and the plan after the first full
pass and worked five cases through them. Each case got a directed test on the
design as it stood. Three did not hold: a configuration write already waits 16
cycles for the clears of earlier lookups (``+test=flush_clear``), software can
stop lookups with the ``enable`` write to post a wildcard receive under steady
misses (``+test=wild_steady_miss``, now described in the specification), and a
flush already makes every unread record concern every post
(``+test=seed_stale``). The two that held are below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - Sixteen wildcard receives are live and lookups miss until 127 records
       are unacknowledged, so lookups stop. A 17th wildcard post waits at the
       post port for a list entry that only a lookup can free, and the
       acknowledge write behind it never arrives. Only a reset ends it. (Long
       post streams behind a reject, and posts before the resume, were already
       dropped without records and did not hang.)
     - serious
     - A wildcard post with no list credit is accepted and rejected with
       reason 2, like an exact post that finds the list full.
     - ``+test=credit_hang``
   * - 34
     - A lookup consumes receive R just before a flush that recovers from a
       sequence window reject. Its result goes to the result port, not to
       software, which posts R again after the flush and lets a second
       message match it. Nothing told software when every earlier result had
       left.
     - serious
     - A configuration write with ``fence`` waits for every result credit and
       then makes a fence record, which stops posts that have not read it.
       Software posts again only after the record, leaving out the receives
       that earlier results consumed.
     - ``+test=fence``, ``make model``


Mutant survivors of release 1.1
===============================

The release run of 1.1 (run 19) left survivors in the mutant draws of the top,
the respin top and the bank. Each was taken as a case against the
specification: where a port or a stated rule can tell the mutant from the
design, a test now shows it, and where none can, the reason stands in the Fix
column. The RTL did not change; every row is a gap or a limit of the
testbench, and the severity is that of the fault had the RTL held it. Numbers
are those of the draw in ``mutants.csv`` (``all`` unless marked control).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - Top and respin top #12: bank 3's valid-bit group of sets 88 to 95
       never opens for an uncorrectable clear (bit 4 of ``fatal_set`` stuck
       at 0 in the group compare). An uncorrectable word there stays valid,
       so every later lookup of its set reports bit 16 again and the way is
       never free. The bench sent uncorrectable words only into bank 0's sets
       and set 0x33 of the others.
     - serious
     - None in the RTL. A test puts an uncorrectable word into one set of
       each of the 32 valid-bit groups of each bank, with two receives of one
       key behind it, and looks each key up twice: the second lookup must not
       report the word.
     - ``+test=fatal_groups``
   * - 36
     - Top and respin top #2: way 4 of bank 3 does not correct a single
       flipped bit at data bit 103 (handle bit 15), so a lookup that matches
       that way returns a wrong handle with bit 17 set. Way 4 takes a post
       only when the other four ways of its set are full, and no test flipped
       that bit there.
     - serious
     - None in the RTL. A test fills ways 0 to 3 of 118 sets in every bank
       and puts a word with one flipped bit into way 4 of each, one set for
       each of the 118 bits that are read, and looks each up.
     - ``+test=corr_ways``
   * - 37
     - Top control #105: bank 2 never loads ``inject_en0_q`` from an
       injection write. Every earlier injection into bank 2 either set enable
       0 or named the same index with both enables, so the stale enable went
       unseen.
     - minor
     - None in the RTL. In ``corr_ways`` each flip comes from one enable
       while the other, off, names another index; a flip of the disabled
       index turns the single error into an uncorrectable one.
     - ``+test=corr_ways``
   * - 38
     - Top control #91: bank 0 clears ``recent_ways_q`` in every cycle out of
       reset, so a merge clear that lands within two edges of the bank's own
       clear of an uncorrectable way is not dropped. Case: a post with an
       uncorrectable word is dropped (its generation has not read a reject
       record), a lookup of its set accepted one cycle later clears the way,
       and a receive with a newer generation takes the way from the second
       cycle on. The merge's clear for the dropped post then removes the
       receive, and its lookup misses.
     - serious
     - None in the RTL. A test builds that case with the receive one to four
       cycles behind the lookup, and checks that the receive's lookup hits.
     - ``+test=reused_way``
   * - 39
     - Top and respin top #16: bit 0 of the removal table's fifth post entry
       stuck at 1 in its compare with the fifth candidate slot.
     - minor
     - No test can show it. A candidate in slot 4 needs five hits in the set,
       and the slot is picked only when slots 0 to 3 are all listed in the
       removal table. An entry still reported as a hit at E4 was pushed at
       most three cycles before the lookup's E6 (its clear lands otherwise),
       and a bank takes one operation a cycle, so at most three of the four
       can be listed. The fifth post entry is also too old to remove a real
       hit. ``+test=reject_removal`` adds lookups one to four cycles behind a
       stale post, of even and odd sequence, which the other entries serve.
     - ``+test=reject_removal`` (the reachable entries)
   * - 40
     - Top and respin top #24: the host reset synchronizer's first stage
       stuck at 1, so the host side leaves reset one ``hst_clk`` edge after
       the record reset instead of two.
     - minor
     - No port shows it. The host side holds nothing until the resync record
       arrives, at least 19 ``clk`` edges after the reset ends, and asserting
       the reset is still immediate. ``hst_rec_valid`` stays 0 until then in
       both cases.
     - none
   * - 41
     - Top and respin top #25: bit 5 of the handle SRAM's address stuck at 1.
     - minor
     - No port shows it. A slot is taken lowest free first and freed when its
       handle is read or the list flushed, so with at most 16 list entries no
       slot above 31 is ever used. The bit is 0 at every access, and the
       mutant only moves every word to the upper half of the SRAM.
     - none
   * - 42
     - Top and respin top control #92: bit 3 of the quiet counter's increment
       inverted.
     - minor
     - Equivalent from reset. The counter then steps 0, 9, 2, 11, 4, 13, 6,
       15, 24, 17, 26, 19, 28, 21, 30, 23, 16 and reaches 16, the only value
       that is read, after exactly 16 quiet cycles, as the design does.
     - none
   * - 43
     - Bank control #96: the candidate fields' clock gate held open. Bank
       control #105: ``e4_lookup_q`` stuck at 1, which also holds bank 0's
       ``cand_valid`` at 1.
     - minor
     - No port shows either. Outside a lookup's E4 cycle the sort's slots
       are zero, so the candidate fields load zero again; the cost is clock
       power only. A ``cand_valid`` held at 1 selects bank 0's candidate
       fields in the merge, which are zero whenever bank 0 has no lookup.
       The plan's gate rules could be asserted only inside the design: the
       sign-off's bench rules forbid references into ``dut``, and mutants are
       run on a flattened netlist with assertions removed.
     - none
   * - 44
     - Respin bank #1: way 1's decoder takes a parity error alone as a single
       error (``!outside`` stuck at 1), so a word whose syndrome names none of
       the 118 bits that are read would set the respin's ``sts_ecc_corr``.
     - minor
     - No port can reach it. Odd parity with such a syndrome needs three or
       more flipped bits, and error injection flips at most two. In the base
       the mutant is proved equivalent, since a way that does not hit never
       reports a correction.
     - none


Plan review of the 1 GHz speed grade
====================================

The grade's plan and its three limits files were read against the budgets and
the release 1.2 records before the work began, and five findings were
corrected in them. The grade's own risks, found while closing it, follow as
rows 50 to 54. Runs are the grade's run 21 and its sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - The outline is fixed by the locked die-area goals, and release 1.2
       fills 54.9% of ``tmu_wild``'s core and 51.7% of the bank's at
       synthesis. Sized again from a grade netlist that buys speed with area,
       ``tmu_wild`` would step to 10,472 um2 against 10,392 and the bank to
       17,513 against 17,342.
     - serious
     - The grade lays out the base's netlists, takes each level's die, rows,
       pins and macro sites from the base's floorplan and closes with the
       flow's repair, which swaps flavours first. Sizing and buffering may
       spend 1% of a level's standard-cell area. The grade spent none: a
       bank and ``tmu_wild`` each ended 36.6 um2 under the base.
     - ``flow/same_outline.py`` at each grade floorplan, the die-area goals
       of ``tmu_bank_1g`` and ``tmu_wild_1g``, run 21
   * - 46
     - Useful skew was listed as a fix for the loops, but the 16-entry list's
       valid bits launch and capture on the same pins, so an offset gains
       0 ps, and any later capture elsewhere costs hold at the fast corner.
     - serious
     - No fix rests on skew. The trees are the base's, and the grade's flat
       hold at the fast corner shows every offset.
     - ``make GRADE=1g check-clock check-timing``
   * - 47
     - The top's catch-all functional port budget was 40% of the period,
       400 ps at 1.0 ns, not the post port's 427 ps.
     - minor
     - ``constraints/grades.tcl`` gives the grade 427 ps for every other
       functional port.
     - ``signoff validate``, the sdc check of ``tmu_1g``
   * - 48
     - The grade's workload offers five lookups in six cycles, 833 M/s at
       1 GHz, so its power in mW cannot be compared with the base's at
       781 M/s.
     - minor
     - Energy per lookup is given beside power.
     - the grade's table in the README and run 21
   * - 49
     - An RTL fix for the grade would rebuild the base, which is asked to keep
       its 1.2 figures.
     - minor
     - No class needed one (run 21), so the base and the respin keep their
       RTL and layouts.
     - run 21; the base rebuilds byte-identical
   * - 50
     - The layout's hold repair also pads ends that already meet its margin,
       out of their setup slack. At the grade it put seven buffers, 240 ps at
       the slow corner, on ``res_data[2]``, which had 70 ps of hold slack.
     - serious
     - The grade repairs only the ends below the margin
       (``hold_missed_only``). Its hold buffers fell from 300 to 16 in a
       bank and from 632 to 150 in ``tmu_wild``.
     - run 21, the grade's hold at sign-off and flat
   * - 51
     - The top's port budgets count from the register nearest the mean clock
       arrival of the top's own registers, as sign-off and the hand-off
       constraints take it, while flat timing counts from the mean of every
       register of the flat design, 8.4 ps earlier at the fast corner.
       Without padding, the post port's registers read -1.8 ps of hold flat.
     - serious
     - The grade's top keeps 15 ps of hold in hand on the global routes and
       12 ps on the routed wires.
     - ``make GRADE=1g check-timing``
   * - 52
     - The router's extraction holds 11.5% more capacitance than sign-off's
       in ``tmu_wild``, most on short nets, and reads the top's long nets 2%
       fast. The own flat checks read it, and run 20's worst flat path, a
       record clock gate's enable at +12.4 ps, reads +52.1 ps on sign-off's
       parasitics. The top's final flow report read output setup 14 ps better
       than sign-off.
     - minor
     - The flow's final reports and the own flat checks read the open
       extractor's parasitics, as sign-off does. Run 20's layout then reads
       within 1.8 ps of sign-off at every port of the top.
     - ``make port-slack``, ``make check-timing``
   * - 53
     - The own flat checks run in the router's timer, which counts an output
       delay with ``-reference_pin`` from the register's early arrival for
       setup and its late one for hold, the reverse of sign-off's. Flat
       output setup is then pessimistic and flat output hold optimistic, by
       the register's early-to-late spread (about 30 ps at the slow corner).
     - minor
     - Not changed. Output hold at the top has over 40 ps in hand at both
       grades, and output setup errs on the safe side.
     - none
   * - 54
     - The grade top's input hold at SS reads 7.4 ps lower in the flow's final
       report than at sign-off. The router's timer reads the ``AO32x1`` in
       front of ``u_post_ingress.head_data[55]`` 14.7 ps faster than OpenSTA,
       and the flow's session picks another reference register than the
       hand-off constraints, 2.8 ps apart in early arrival.
     - minor
     - Not changed. The flow errs on the safe side, and hold at SS has over
       38 ps in hand. Every other port figure of the grade lies within
       1.0 ps of sign-off.
     - ``make GRADE=1g port-slack``
   * - 55
     - ``hst_rst_n`` falls 30 ps before a ``clk`` edge with lookups and posts
       offered every cycle. The core took the host reset from a reset
       synchronizer's asynchronous output as a level, so the fall reached the
       grants, the pin buffers' take and the credit counters through paths
       that nothing timed. With 100 ps more on one branch of the lookup grant
       an accepted lookup was never issued and its result was lost. With
       60 ps on the result credit the credit stuck at 15 and the block never
       resynced. ``lkp_ready`` and ``pst_ready`` fell at the pins
       asynchronously.
     - serious
     - The core samples ``hst_rst_n`` in a two-flop synchronizer on ``clk``
       and closes the ports two edges after the fall. The host side is reset
       from the core's synchronized levels, and ``hst_rec_valid`` falls at
       once through its own synchronizer. The reset crossing entry names the
       synchronizers' own flops only.
     - ``+test=host_reset_phase``, sign-off crossings
   * - 56
     - Fifteen wildcard posts offered back to back after a flush were
       accepted in 16 cycles. A post's handle write credit came back for a
       post accepted nine edges after it, and there were eight.
     - minor
     - Nine handle write credits and buffer entries.
     - ``+test=post_rate``
   * - 57
     - A placement script that miswires the scan-swapped, stitched bank
       netlist or its spare groups lands with CI green, because CI proved the
       synthesized netlist only.
     - minor
     - CI proves the placed bank netlist with scan enable at 0, and sees the
       proof refuse a copy with one connection changed.
     - ``make ci``
   * - 58
     - A spare group moved away from its flops in the wildcard partition or
       the top goes unseen, since the reach was measured on the placed bank
       alone.
     - minor
     - The own checks measure the reach of every level on its final layout.
     - ``make checks``, ``make checks-bad``
