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
