================
Sokoto-TMU plan
================

Sokoto-TMU is the tag-matching engine of a dual-port 400 Gb/s InfiniBand
adapter. A single engine serves both ports. It keeps the receives that MPI
software has posted, matches every incoming tagged header against the oldest
receive that fits it, returns one result per header in order, and hands every
unmatched header to software as a record on the host clock. It is built in
ASAP7 at 937.5 MHz as the top level ``tmu`` with two hardened partitions, and
it is delivered twice: as the base revision and as a metal-only respin.

What the block shows at its ports, with every field, code and ordering outcome,
is specified in the Sokoto-TMU interface. This plan says how the block is built
and derives its sizes and budgets.


Partitions
==========

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 46 8

   * - Level
     - Module
     - Instances
     - Contents
     - SRAMs
   * - Top
     - ``tmu``
     -
     - Pin buffers, hash, sequence counter, arbiter and credits, operation
       bus, six-entry result buffer, record FIFO (16 x 96 flops) and host
       port, status registers, reset synchronizers
     - 0
   * - Match bank
     - ``tmu_bank``
     - ``u_bank0`` to ``u_bank3``
     - 256 sets of ``WAYS`` ways with their valid bits in flops, SEC-DED
       encode and decode, key compare, age sort
     - 5 each
   * - Wildcard and merge
     - ``tmu_wild``
     - ``u_wild``
     - 16-entry wildcard list, merge, removal table, record history and
       generation, 32-entry record queue, sequence quarter counts, handle
       SRAM with its write buffer, 16-entry result FIFO
     - 1

Every partition input and output is registered inside the partition, so each
top-level net runs from a flop to a flop. Partition ports are grouped by prefix:
``op_`` for operations from the top, ``cand_`` for bank candidates, ``pcm_``
for a bank's post commit, ``clr_`` for clears to a bank, ``res_`` and ``rec_``
for results and records going to the top, ``sts_`` and ``scan_``.

Cell counts
-----------

The number of ways a bank (``WAYS``, 256 receives each) moves the size most.
Four were planned, and three to five were allowed after trial synthesis. Each
way brings its own SRAM, its 256 valid flops, a SEC-DED decoder, a key compare
and its stage registers. A bank synthesizes to 7,631 cells with three ways,
10,001 with four and 12,491 with five, so a way costs about 2,400 cells. With
four ways the placed design came to about 86,000 cells (run 06), well short
of the planned 113,000, so ``WAYS`` is 5, the setting that comes closest. The
design then has 21 SRAMs: five 256x128 in each bank and the 64x28 handle SRAM.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Plan (cells)
     - Synthesis (cells)
     - Placed, run 07 (cells)
     - Routed, run 15 (cells)
   * - ``tmu_bank``, each
     - 20,000
     - 12,491
     - 14,227
     - 15,079
   * - ``tmu_wild``
     - 20,000
     - 27,466
     - 31,272
     - 38,703
   * - ``tmu``, own cells
     - 13,000
     - 10,144
     - 13,202
     - 15,217
   * - Whole design, four banks
     - 113,000
     - 87,574
     - 101,382
     - 114,236

Placement adds the spare groups, the port buffers and the repair buffers, and
the clock trees and hold repair add more. The top's own cells fell after
run 07 when the record FIFO went from 32 rows to 16 (8,183 after synthesis at
the freeze), and the wildcard partition grew with the resync and reject rules
and its larger spare share (27,747 after synthesis).

The design as a whole is about 10% under plan, but the split between the levels
is off plan. A bank comes out at 62% of its estimate after synthesis and 71%
after placement, because its entries live in SRAMs and a way adds little logic
around them. The wildcard partition is 37% over its 20,000 cells after
synthesis and 56% over after placement. Most of it is state that has to sit in
flops, and its largest register groups are the record queue (2,933 flops), the
list (2,271) and the result path (1,232). The plan had no record queue at all
(see Results and records). The outlines in the Floorplan section are sized from
these counts. No function was padded to reach the planned size, and none was
cut to stay within it.


Operation
=========

Top level
---------

Both input ports have a two-entry buffer at the pins, so that ``lkp_ready`` and
``pst_ready`` can come from registers. The head entry is the pin register. The
lookup pin register holds its header for as long as the header is not accepted.

In the next stage the arbiter hashes the keys of both heads into a bank and a
set, gives each post its posting sequence and checks the credits. It accepts a
lookup and a post in the same cycle unless the post is exact and both hash to
one bank, in which case the lookup goes first. A configuration write at the
head of the post port holds lookups back and waits until 16 cycles have passed
without an accepted operation (``DRAIN_CYCLES``). It is then taken alone, so it
lands between operations, after every earlier operation has passed the merge
and every clear has reached its bank.

After either reset the top keeps both input ports closed, waits for the same 16
quiet cycles and issues one internal configuration on the post slot, the
resync, which flushes every entry and makes the resync record. The ports open
in the next cycle.

Accepted operations leave on the operation bus from E1 registers. Each bank has
its own port and receives the lookup or the exact post that hashed to it, or a
configuration that acts on banks (flush to all, an injection to its target). The
wildcard partition receives the whole cycle, lookup slot and post slot, in
acceptance order.

Match bank
----------

A bank holds 256 sets of five ways, one 256x128 SRAM for each way, with the
valid bits in flops. Every operation reaches the SRAMs at the same stage (E3).
There the bank reads the set's valid bits, and either reads every way for a
lookup or writes the lowest free way for a post. Because each set is touched at
one stage only and in acceptance order, a lookup sees every earlier post to its
set without forwarding. In the next stage each way is corrected, compared with
the key and masked by its valid bit. The per-way hit, corrected and
uncorrectable flags are registered here, including the corrected flag of ways
that did not hit, which the respin needs. The last stage sorts the hits by age
and sends them to the merge as up to five candidates, with the ways that held an
uncorrectable word. A post reports the way it took, or that its set was full.

Clears come back from the merge for consumed entries and for rejected posts
that the bank had already stored. A clear enters through an input register and
clears its valid bits at the following edge. It is also applied to every
operation of the same set that has passed E2 and not yet E5, so one that is
reading the valid bits, comparing or sorting sees the way as empty.

A way that holds an uncorrectable word is cleared by the bank itself, at the
edge after the compare of the lookup that found it (that lookup's E5). The
clear is forwarded into the operations behind it like a clear from the merge,
so the lookups that follow never see the word and only the first one reports
it. A post that writes the way at that same edge keeps it. The merge sends no
clear for such a way, because two lookups in flight would both clear it, and
the second clear could delete a post that had reused the way in between.

One merge clear can still arrive late. When a lookup finds the word of a
rejected post uncorrectable, the bank clears the way, and the merge's clear of
the rejected post follows up to two edges later, when a new post may already
hold the way. The bank therefore remembers its own clears for three edges and
drops a merge clear of any of those ways, which can only be meant for the old
word. A clear meant for a new post in that way comes five or more edges after
the bank's own.

Wildcard and merge
------------------

The merge is the one place where matches are committed (E7). It takes each
cycle's lookup before its post. The list is held in age order in flops, so its
first match is its oldest. The masked compare of the lookup against the list is
made a cycle early (E6) and corrected at E7 for the entry that the previous
cycle added or removed. That leaves the following for the one-cycle loop:

* pick the oldest list match, and the oldest bank candidate that is not in the
  removal table,
* take the older of the two and consume only that entry,
* for a bank entry, send a clear to its bank and note its sequence in the
  removal table,
* commit the post, which is stored, appended to the list, or rejected with a
  record.

The removal table lists every entry that has been consumed or rejected but may
still look valid in a bank's pipeline. A rejected post that the bank already
stored is cleared and listed in the same way. For a way that held an
uncorrectable word the merge only sets bit 16 of the result and
``sts_ecc_fatal``, and leaves the clear to the bank.

A list entry's handle lives in the 64x28 SRAM, in a slot taken from a free-slot
mask. A slot is freed only after its handle has been read for a match or its
entry has been flushed. The SRAM has one port. A read for a list match goes
first, and new handles wait in a nine-entry write buffer that also answers
reads of slots it has not yet written.

Results and records
-------------------

Results pass through the 16-entry result FIFO and a result register in
``u_wild``, then into the top's six-entry result buffer at the east edge, which
drives ``res_valid`` and ``res_data`` from its registers. ``u_wild`` sends a
result only against a credit for a free buffer entry, which the top returns as a
registered pulse when an entry leaves. The Credits section derives the six
entries.

A lookup's miss and a post's reject can make two records in one cycle, while
the record port to the top takes one a cycle. The merge therefore keeps its
records in order in a 32-entry record queue and adds each record's generation
number as it leaves. The queue cannot overflow, because the record credits hold
the records outstanding, in the queue and the record FIFO together, to 32.
Records go from the queue to the record FIFO in the top, an asynchronous FIFO of
16 flop rows with Gray pointers, whose read side on ``hst_clk`` feeds a
two-entry output buffer at the host pins.

The queue holds the backlog and the FIFO only covers the crossing. The top
sends ``rec_ready`` to ``u_wild`` from a register, and the queue lets a record
go only while it is set. ``rec_ready`` is registered again inside ``u_wild``,
and the record is registered once more on its way out, so up to three records
are already on their way when the top decides ``rec_ready``. The top therefore
sets it only while at most 12 of the 16 rows are in use, counted against the
read pointer as synchronized to ``clk``, which is late and so never gives too
low a count. A simulation check in the FIFO stops on a write to a full FIFO.
Both sides of the FIFO are reset by either reset, the input ports stay closed
while either reset is active, and after both have ended the FIFO drops every
record up to the record of the one resync that follows, so nothing queued
before a reset reaches the host.
At 700 M records/s a record leaves every 1.34 core cycles, and the round trip
from a write through both pointer synchronizers and back to the queue is
about 12 core cycles, so 9 rows in use keep the host side busy. (Sixteen rows
with the 32-entry queue behind them replaced 32 rows in run 13, to take half
of the record FIFO out of the channels.)


Pipeline
========

The edges are counted from the pin transfer of a lookup.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Level
     - Registered at the edge
   * - E0
     - top
     - Pin register of the transfer.
   * - E1
     - top
     - Hash, posting sequence, arbitration and credits, operation bus.
   * - E2
     - partitions
     - Partition input registers.
   * - E3
     - bank
     - Valid bits read, free way chosen, SRAM read or write.
   * - E4
     - bank
     - SEC-DED correction and key compare of every way, per-way flags.
   * - E5
     - bank
     - Age sort, candidates out.
   * - E6
     - wildcard
     - Merge inputs, early masked compare against the list.
   * - E7
     - wildcard
     - Merge commit in one cycle, clears out.
   * - E8
     - wildcard
     - Handle SRAM read.
   * - E9
     - wildcard
     - Handle SEC-DED, result FIFO.
   * - E10
     - wildcard
     - Result register.
   * - E11
     - top
     - Result buffer, ``res_valid``.

``res_valid`` rises at E11, and with ``res_ready`` high the result transfers at
the next edge. The testbench counts latency from the header's transfer to the
result's, so a result takes 12 cycles against a limit of 12. The workload run
measures exactly that (FIGURE ``latency_max_cycles`` 12, ``+test=workload`` at
``76a05dc``). No stage can be added, so timing closure has to work within this
pipeline.


Ordering rules and hazards
==========================

Ordering is the block's main job. The interface specification gives the outcome
of every case at the ports. Here we list the mechanism behind each rule.

* **One set, consecutive operations.** Every operation meets the SRAMs at E3 in
  acceptance order, so posts and lookups of one set need no forwarding. Only
  clears arrive later. They are forwarded into the operations between E2 and
  E5, and the removal table covers the candidates that were already past them.
* **Removal table.** A clear leaves the merge at E7 and takes effect in the
  bank two edges later, so a lookup that read the set before then can still
  offer the consumed entry. The table holds each sequence for eight cycles,
  which covers that window with margin. At most two entries are added a cycle
  (a lookup's winner and a rejected post), so 16 entries suffice.
* **List loop.** Compare, select and clear of the oldest list match must finish
  in one cycle, because the next lookup may match the same entry. Moving the
  masked compare to E6 and correcting it at E7 takes the 64-bit compare out of
  the loop.
* **Same cycle.** The merge handles the lookup before the post of its cycle, so
  a lookup never matches the post accepted with it.
* **Stale posts.** The merge keeps the bank and set of the last 32 records and
  rejects a post that an unread record may concern. Every reject makes a record.
  The merge also keeps the number of its newest reject record since the last
  resync, and drops without a record every post whose generation shows that it
  was made before software read that record. Software reposts the rejected
  receive and everything behind it in order, so nothing younger overtakes it.
  Both checks read only registers of the merge and the post's generation, so
  they are made beside the candidate compares and only the final select by the
  lookup's outcome sits in the loop. Lookups stop at 127 unacknowledged
  records. Posts and configuration writes are never held on that count, so the
  write that acknowledges always gets through, and because of the drops at
  most one reject record stands above the 127. The count therefore stays below
  the 256 at which the 8-bit generation would wrap.
* **Flush and fence.** A configuration write waits for 16 quiet cycles, which
  covers a lookup's commit at E7 and its clear's arrival in the bank, so a
  clear never reaches a way that a post after the flush has taken. A write
  with ``fence`` also waits for every result credit, and the merge then makes
  a fence record. The merge treats it as a reject record: it concerns every
  post and it stops every post that has not read it. A fence write that has
  not read the newest of these records makes none, so they still never stand
  more than one above the 127. Software recovers from a flush by reading up to
  the fence record, because every result of an earlier lookup has left the
  result port by then, and the receives that they consumed are known.
* **Wildcard list room.** A wildcard post that finds no list credit is
  accepted, flagged at E1 and rejected by the merge with reason 2. Holding it
  at the port instead would wait for a lookup to free an entry, and lookups
  can be stopped on unacknowledged records by an acknowledge that queues
  behind the post.
* **Sequence window.** The merge counts live entries in each quarter of the
  24-bit sequence space and accepts a post only in the oldest live quarter or
  the one after it, so live entries never span 2^23 posts and the modulo age
  compare stays correct.
* **Memory errors.** An uncorrectable way never hits. The bank clears it
  itself, and only the first lookup that reads it flags it, in its result and
  in ``sts_ecc_fatal``. It makes no record, so an operation still makes at most
  one record. Its entry stays counted in its sequence quarter until the next
  flush, because the sequence read from a bad word cannot be trusted.
* **Resets.** After either reset the entries are flushed and a resync record
  restarts the generation. The resync is issued only once every result credit
  is back, so no result of an older lookup follows the resync record. Posts are
  dropped without a record and acknowledge nothing until software writes
  resume, so an old generation can never be taken for a new one. The resync
  record carries a 4-bit resync number, and a configuration write acknowledges
  or resumes only with the current number, so an answer to an earlier resync
  that arrives late is ignored. The number restarts at 0 with the core, so the
  post source must be reset with it. The resync also empties the record queue,
  and the record FIFO takes nothing until the resync record, so no record of
  the lost generation reaches software.

The Murphi models (``make model``, run outside CI) check these rules. One
models the messages between software and the block (posts, records,
generations and rejects). The other models the bank and merge pipeline cycle by
cycle, with the removal table and the forwarding above.


Credits
=======

The merge cannot stall, so the arbiter accepts an operation only when every
slot it may need downstream is free. The counts and the exact rules are in the
interface specification. Here we derive the sizes.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Credit
     - Size
     - Derivation
   * - Result FIFO
     - 16
     - A lookup's credit is taken at E1 and comes back when its result leaves
       the port at E12 at the earliest, ready for use a cycle later. That is a
       round trip of 12 cycles, which at five lookups in six cycles keeps 10
       credits in flight. Sixteen leave six more, so ``res_ready`` can stay low
       for about seven cycles before lookups slow down.
   * - Result buffer
     - 6
     - When an entry leaves at edge *t*, the top registers the credit pulse
       at *t*, and ``u_wild`` registers it at *t* + 1 and adds it to its
       credit count at *t* + 2. The next result then leaves ``u_wild``'s
       result register at *t* + 3, lands in the buffer at *t* + 4 and can
       leave the port at *t* + 5. Each entry thus carries one result every
       five cycles. Four entries gave four results in five cycles, or 750 M/s
       against the 781.25 M/s needed, and the workload run measured 750.9 M/s
       with them. Five entries are the fewest that carry one result a cycle,
       and the buffer has six.
   * - Record queue and record FIFO
     - 32
     - An operation that makes no record returns its credit from the merge
       seven cycles after acceptance. At up to two operations a cycle that is
       14 credits in flight. The rest covers records on their way across to
       ``hst_clk``, where the credit comes back through the Gray pointer
       synchronizers a few cycles after each pop. The same count bounds the
       merge's record queue, which holds every record not yet in the 16-row
       record FIFO.
   * - Acknowledge
     - 127
     - The record count may run at most 255 ahead of the acknowledged value
       before the 8-bit generation compare breaks. Lookups, which software
       cannot pace, stop at half of that. Posts are not held on this count,
       because the write that acknowledges can wait behind a post, and a hold
       at any limit deadlocks the post port once stale posts fill it (review
       row 17). A post made before software read the newest reject record is
       dropped without a record, so at most one reject record stands above the
       127, and a fence write likewise makes no record while such a record is
       unread. With the 32 operations that the record credit admits in flight,
       the count stays below 160 and fits in 8 bits.
   * - Handle write buffer
     - 9
     - A post accepted at edge *a* whose handle write drains at once is
       appended at *a* + 6 and leaves the buffer in the next cycle. The merge
       registers the return at *a* + 7 and the arbiter counts it at *a* + 8,
       so the credit serves a post accepted at *a* + 9. Nine credits therefore
       carry one post a cycle, and a post that needs no handle write returns
       its credit one edge earlier. When list matches hold the SRAM, the
       buffer also absorbs the writes that wait behind them.
   * - List
     - 16
     - One credit for each list entry, taken by wildcard posts. A wildcard post
       that finds none left is accepted and rejected, and never holds the post
       port. Exact posts that spill from a full set take no credit and are
       rejected when they find the list full.

A flush removes the list's entries without returning their credits, so the
arbiter refills the list credit itself when it accepts a flush. A resync also
drops the records that software will never see. The arbiter then sets the
record credit to 31 and the acknowledge count to one, both for the resync
record, and refills the list credit. The result and handle write credits are
never refilled. The 16 quiet cycles before a flush or a resync let every handle
write drain, and results keep leaving the result port through a host reset,
each returning its credit as usual.


Throughput
==========

Two ports of the shortest 128-byte tagged packet at 400 Gb/s give
2 x 400 Gb/s / (128 x 8 bit) = 781.25 M headers/s. At 937.5 MHz that is five
lookups in six cycles, or 83% of the cycles. The arbiter accepts a lookup every
cycle while its credits last, so the lookup rate is met on the workload that the
interface specification defines.

Posts are the tighter side. A waiting exact post loses a cycle only to a lookup
for its own bank. At five lookups in six cycles spread over four banks this
happens in 5/6 x 1/4 = 21% of the cycles, so posts are accepted in about 79% of
them. That is slightly less than one post per lookup at full load, so a workload
that keeps the banks filled posts its receives ahead of time. Under incast,
where the lookups all go to one bank, a post can wait much longer. The respin
bounds that wait at eight cycles.

Two further bounds are stated rather than designed away:

* records leave at one a host cycle (700 M/s), so lookups that all miss are
  held to about that rate,
* the handle SRAM has one port, so wildcard receives that are matched and
  reposted at once run at one match every two cycles or faster.

The testbench measured these figures at ``1d86ee5``, with its clocks at
exactly 937.5 MHz and 700 MHz.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target or bound
     - Measured
     - Testbench run
   * - ``lookup_mlps``
     - 781.25 M/s
     - 781.23 M/s
     - ``+test=workload``
   * - ``all_miss_mlps``
     - 700 M/s
     - 698.12 M/s
     - ``+test=record_backpressure``
   * - ``latency_max_cycles``
     - 12
     - 12
     - ``+test=workload``

The repost bound of one wildcard match every two cycles is exercised by
``+test=wildcard_repost`` but not measured as a rate.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 10 16 54

   * - Macro
     - Count
     - Size (um)
     - Notes
   * - ``fakeram_256x128``
     - 20
     - 16.72 x 84.00
     - Five in each bank, one for each way. Pins on the left edge on M4.
       Typical timing only (218 ps clock to output, 50 ps setup and hold), so
       sign-off derates it by 10%. Power estimate 2.0 mW.
   * - ``fakeram7_64x28``
     - 1
     - 14.63 x 6.00
     - Handle SRAM in ``u_wild``. The kit ships only a stub model, so the
       project writes its own simulation model. Power estimate 0.4 mW.

Each SRAM sits behind a wrapper module (``tmu_sram_256x128``,
``tmu_sram_64x28``), as do the clock gates and synchronizers. Figures that rest
on these models are estimates, because the kit gives them only a typical view.

Each SRAM's clock passes a clock gate that opens only in cycles that use the
macro. A bank's five gates open for a lookup or a post in E2 (a post enables
every way's clock but writes only the way it fills), and the handle SRAM's
opens for a read or a drain of the write buffer. Both enables come straight
from registers, so they meet the gate's setup with room. The model's Liberty
charges 1.345 pJ on each clock edge whether ``ce_in`` is high or not, about
2.5 mW a macro at 937.5 MHz, so in the model the gate saves that charge in
every idle cycle. A real macro gates its own clock on its enable and would
save less, so this saving is an estimate of the model, not of silicon.

The critical bank path runs from the SRAM through SEC-DED to the key compare.
After the derated 240 ps clock to output and the 35 ps uncertainty, the decode,
compare and valid mask have about 790 ps before E4. The E3 path has the valid
bit read, the free-way choice and the write encode, with about 975 ps up to the
SRAM's derated 55 ps setup.


Clocks
======

``clk`` enters at the middle of the south edge and runs north through a channel
beside the centre column to the spine, where each partition's clock pin sits
next to the crossing. Insertion delay from the ``clk`` pin to every flop and
SRAM clock pin, across the levels, must stay within 600 ps, and the skew within
100 ps. We budget it as follows.

.. list-table::
   :header-rows: 1
   :widths: 48 16 36

   * - Part
     - Insertion
     - Skew share
   * - Top, from the ``clk`` pin to each partition's clock pin
     - 150 ps
     - the pins may differ by as much as the partitions' own trees do
   * - Partition, from its clock pin to its flops and SRAMs
     - 400 ps
     - 50 ps inside a partition
   * - Top's own flops, balanced to the partitions' registers
     - up to 550 ps
     - 25 ps
   * - Total
     - 550 ps (limit 600)
     - 100 ps (limit 100)

The top's own flops are not clocked early just because its tree is short. They
are balanced to the partitions' leaves, so every register pair across a top net
sees the same clock within the skew budget. The SRAM clock pins hang on the same
register tree as the flops of their partition.

Clock gates (``ICGx1`` in the ``tmu_clock_gate`` wrapper, opened by
``scan_mode``) stand where a register group loads only now and then. A bank
has 39: one for each group of eight sets of valid bits (40 flops), one for
each way's SRAM, one for the ways' sequences and handles at E4, which are
read only where a way hits, and one for the candidate fields, which load in a
lookup's E4 cycle, in the cycle after it and in reset, and hold zero between.
``u_wild`` has 105, on its record, list, history, handle and result entries
and its handle SRAM, and the top has 16 on the record FIFO's rows. The tree
builder places each gate among the leaves and builds a subtree below it, and
the insertion and skew limits hold at every flop and SRAM pin behind a gate
as at the others.

Scan hops need hold care of their own. A hop joins one flop's output straight
to the next flop's scan input, and when the two sit on different leaves the
5% derates apply to both clock paths below the point where they part. In run
18 the chains were stitched by location before the tree existed, 8,228 of
``u_wild``'s 10,417 hops crossed leaves, and 3,985 hold buffers sat on hops.
The clock tree step therefore orders each chain again once the tree is final,
walking the tree depth first so that neighbours on a chain share a leaf, or
part as low in the tree as possible (``flow/scan_leaves.tcl``). The chains
keep their ports, lengths and clocks.

The trunk has three branches from a buffer beside the ``clk`` pin: one for
the west banks, one for the east banks and one for ``u_wild``, whose own tree
is about 20 ps longer than a bank's at the slow corner (run 19). The top's
register tree takes delay buffers at its root until the latest partition's
registers are within half a step (20 ps) of its own, and then each branch
takes delay buffers until its partitions' registers are clocked with the
top's registers. A whole step left ``u_wild`` 35 ps after the banks in a
trial of release 1.1, and the top then needed 215 hold buffers on the nets
between them. A partition's registers count at
their mean arrival: the latest arrival from its timing view, less the distance
from the latest to the mean that its final stage writes beside the view. The
port budgets on both sides of a top net count from the mean arrival, and
balancing to the latest left the top's registers about 20 ps late against the
flat mean, which broke hold at the top's input pins (run 16).

``hst_clk`` clocks only the read side of the record FIFO, the host output buffer
and the host pin registers, all in the south channel. Its tree is small and is
held to the same 600 ps and 100 ps.

The two clocks cross only in the record FIFO and in the reset paths. The FIFO's
Gray pointers cross through two-flop synchronizers (``tmu_sync``), and each
crossing is bounded to one core period so that at most one pointer bit is in
flight. A core reset reaches the host side through ``tmu_reset_sync``, which
the core's synchronized reset levels clear. The core keeps running through a
host reset, so it takes ``hst_rst_n`` through a ``tmu_sync`` on ``clk``, on the
fall as on the rise, and never as an asynchronous clear.

In ``shift`` mode ``scan_mode`` opens every clock gate and holds the reset
synchronizers released, and both clocks run at 10 ns.


Timing budgets
==============

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold also at the
fast corner, with 35 ps setup and 10 ps hold uncertainty and 5% on-chip
variation on cells and nets. No more than 28% of the cells may be SLVT. The bank
compare path and the list loop compete for that allowance, so SLVT goes first to
those two.

Top-level ports
---------------

The delays outside the block are the specification's and count from the mean
clock arrival at the port registers. The pin registers of each interface sit
together at their edge, on one branch of the clock tree, so that they stay
within sign-off's port skew window.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Ports
     - Clock
     - Period (ps)
     - Outside (ps)
     - Inside after uncertainty (ps)
   * - ``lkp_*``
     - ``clk``
     - 1066.7
     - 480
     - 551.7
   * - ``pst_*``
     - ``clk``
     - 1066.7
     - 427
     - 604.7
   * - ``res_*``, ``sts_*``
     - ``clk``
     - 1066.7
     - 533
     - 498.7
   * - ``hst_*``
     - ``hst_clk``
     - 1428.6
     - 571
     - 822.6
   * - Other ports in ``func``
     - ``clk``
     - 1066.7
     - 426.7 (40%)
     - 605.0
   * - Every port in ``shift``
     - both
     - 10000
     - 4000 (40%)
     - 5965

The outside delays apply to inputs and outputs alike. Every port is driven by
a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Partition boundaries
--------------------

A top net runs from a register in one partition to a register in another, or
to one of the top's own. We give each partition at most 20% of the period
between its register and its pin, on either side of the net, so the partitions
can be closed alone.

* A partition may spend 0.20 x 1066.7 = 213.3 ps on each side, uncertainty
  included.
* Its port delays are therefore 0.80 x 1066.7 = 853.4 ps outside, on every
  input and output, counted from the mean clock arrival.
* Every net between two levels runs flop to flop, so its data cannot change
  before a clock to output after the driving edge (about 25 ps for a scan
  flop at FF). Each partition holds its outputs for 2% of the period,
  21.3 ps, past its mean clock arrival, and its inputs count on that much in
  both modes. With zero on both sides, ``u_wild`` took about 1,500 hold
  buffers behind its candidate and operation inputs (run 18). Hold across a
  boundary is checked flat at the fast corner.
* Between two partitions the top's wire and buffers get
  1066.7 - 2 x 213.3 - 35 = 605 ps, or 505 ps once the full 100 ps skew is
  taken off.
* From a top register to a partition they get 1066.7 - 213.3 - 35 = 818 ps
  before skew.
* In ``shift`` the partitions keep the same 20%, so 8 ns of the 10 ns lies
  outside.
* The mean clock arrival is taken at each corner. Sign-off times one corner
  at a time, so its reference register is right at each. The layout flow
  times the slow and fast corners together after the clock tree, each in a
  mode of its own with the reference register of that corner, and gives the
  output delays as numbers at that register's late (setup) and early (hold)
  arrival, the way sign-off's timer counts a reference pin. With one mode
  for both corners, release 1.1's flow read the bank's outputs 22 to 29 ps
  short of sign-off and repaired them further than needed (run 20).

The longest top nets in the first-cut floorplan are the lookup bus from the
west pins to the arbiter (about 300 um, inside the top's E0 to E1 stage) and the
``sts_ecc_corr`` bits of ``u_bank0`` and ``u_bank2``, which cross the east half
of the spine. The status nets are buffered in the base although the base drives
them constant, because the respin cannot add buffers.


Power and IR drop
=================

The static drop may be 3% of the supply on each rail. The drops of the levels
add, so we share the 3% out as 2% for the top and 1% inside a partition, which
at the typical 0.7 V supply is 14 mV and 7 mV.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Level
     - SRAM power (estimate)
     - SRAM current at 0.7 V
     - Drop budget
   * - Each bank
     - 5 x 2.0 = 10.0 mW
     - 14.3 mA
     - 1% (7 mV)
   * - ``u_wild``
     - 0.4 mW
     - 0.6 mA
     - 1% (7 mV)
   * - Top, all 21 SRAMs
     - 40.4 mW
     - 57.7 mA
     - 2% (14 mV)

The logic power comes from the activity of the testbench's workload run. A
bank's current is drawn mostly along its outer edge, where the SRAMs stand, so
the bank grid has straps on M5 and M6 across the SRAMs' M4 supply pins and its
power pins on M6. The top grid uses M7, and is fed at points that stand for the
chip's M8 straps rather than over whole straps.

Power at the workload
---------------------

Sign-off measures power at TT on the workload run (``+test=workload``), a
lookup in five of every six cycles with posts keeping the banks filled. The
table splits it as ``make breakdown`` does, for release 1.1 (run 19) against
1.0 (run 18).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mW
     - Bank (one)
     - ``u_wild``
     - Block
   * - Clock network, 1.0 and 1.1
     - 1.70, 0.65
     - 2.57, 2.64
     - 10.67, 6.57
   * - Registers
     - 2.62, 0.85
     - 5.41, 5.55
     - 18.25, 11.33
   * - Combinational logic
     - 1.19, 1.16
     - 1.67, 1.60
     - 8.35, 8.14
   * - Standard cells, all
     - 5.51, 2.66
     - 9.65, 9.79
     - 37.27, 26.04
   * - SRAMs, the model's part
     - 13.32, 5.64
     - 2.65, 0.18
     - 55.93, 22.75
   * - SRAMs, assumed by the limits
     - 10.00, 10.00
     - 0.40, 0.40
     - 40.40, 40.40
   * - Total
     - 28.83, 18.30
     - 12.70, 10.36
     - 133.60, 89.20

The block's total counts the top's own cells (5.59 and 5.62 mW) with four
banks and ``u_wild``. Most of the saving is in the SRAMs' clocks. The model
charges each macro 2.5 mW for its clock whether it is enabled or not, and the
clock gates in front of the SRAMs (section Memories) leave that charge to the
cycles that use a macro, about 40% of them in a bank and 2% in ``u_wild``.
This part rests on the model alone. A real macro gates its own clock on its
enable and would draw less than the model in 1.0, so the real saving is
smaller. The standard cells' saving is the bank's clock gates (section
Clocks), which take 80% of a bank's flops off the free-running clock.


Spare cells
===========

Each level carries spare cells worth at least 3% of the area of its other
standard cells, as groups of gates and scan flops. A group is:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24

   * - Cell
     - Count
     - Area each (um2)
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.087
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.087
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.044
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 0.117
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 0.117
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.131
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.073
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 0.365
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.044

That is 1.75 um2 a group without its tie cell, which holds every gate input of
the group low, so a respin only has to cut and add metal. The library has no
two-input multiplexer, so the AO22 and an inverter stand in for one.

The flow adds the groups after global placement. It first puts four groups
beside the logic that the respin touches:

* in the top, at the arbiter's credit counters and the registers that its
  grant terms drive, for the eight-loss counter,
* in each bank, at the ways' registered corrected flags and the
  ``sts_ecc_corr`` flop, for the sticky flag.

It then adds a group wherever a flop would otherwise lie more than 20 um from
one, which leaves 5 um of the 25 um rule for legalization to move a group. If
that gives less than 3% of the other cells' area, the remaining groups go to the
flops farthest from a group until the share is reached.

Spare flops join their domain's clock net and ``scan_en`` before the clock
tree is built, so the tree and the scan chains take them in like any other flop,
and the respin changes neither.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Chain
     - Level
     - Contents
   * - 0 to 3
     - ``u_bank0`` to ``u_bank3``
     - All flops and spare flops of that bank.
   * - 4, 5
     - ``u_wild``
     - Its flops, split in two by location.
   * - 6
     - top, ``clk``
     - The top's core-clock flops, including the record FIFO's storage.
   * - 7
     - top, ``hst_clk``
     - The FIFO's read side, host output buffer and host pin registers.

Synthesis maps plain flops. After the floorplan, the flow swaps every flop for a
scan flop and, once the cells are placed, stitches each chain by location, so
chain wiring stays short. Chains never cross a clock domain or a partition
boundary. Chain 6 is the longest because it holds the record FIFO's 1,536
storage flops.

ASAP7's scan flop has only an inverted output (QN), so every stage inverts the
shifted data. The scan shift simulation expects the pattern to come out
inverted on a chain of odd length. The scan flop also has no reset pin, so the
design's flops take their reset synchronously from the reset synchronizers,
whose own flops stay off the chains.


Floorplan
=========

The die is a 2:1 rectangle, long edge east and west. The four banks sit at the
corners around a centre column that holds ``u_wild``. A spine just under 12 um
tall runs east and west between the upper and lower banks, and a channel of at
most 12 um runs on each side of the column. A channel of 2.16 um runs along the
north edge above the north banks. The top's own cells live in these channels
and at the two ends of the column.

::

                              north: post pins
             +-------------------+----+--------+----+-------------------+
             |                   |    | post,  |    |                   |
             |  u_bank0  (R0)    |    | arbiter|    |    u_bank1  (MY)  |
             |                   |    +--------+    |                   |
             |             ports |    |        |    | ports             |
             +-------------------+    |        |    +-------------------+
     lookup  ====== spine ==========  | u_wild |  ========== spine ======  result,
             +-------------------+    |        |    +-------------------+  status
             |             ports |    |        |    | ports             |
             |  u_bank2  (MX)    |    +--------+    |    u_bank3 (R180) |
             |                   |    | records|    |                   |
             +-------------------+----+--------+----+-------------------+
                      south: clk, rst_n, host and scan pins

Data flows from the edges to the centre and back. Posts enter at the north end
of the column, where the post pin buffers, the hash and the arbiter sit.
Lookups enter at the west end of the spine and reach the arbiter in the cycle
after their pin registers. Over a partition the top routes only on M7, which
runs north and south, so a wire can leave M7 only where a channel lies at both
ends of its run. The north channel gives the lookups such a place: they climb
on M7 over ``u_bank0`` and turn east along the north edge, which keeps them out
of the channel beside the column. Without it the lookups and the operation bus
shared that channel, and the global route overflowed there (run 11). The operation bus runs down both channels beside the
column, so every bank gets it over the same distance. Each bank's ports sit at
its inner corner, next to the spine and the column, so the candidate buses (the
widest) and the clears only cross a channel of about 9.5 um. Results leave
``u_wild`` along the east half of the spine, and records leave its south end
for the record FIFO and the host pins.

Inside a bank the five SRAMs stand side by side, flush with the bank's outer
edge, with their pins facing the centre and a column of way logic beside each.
The shared logic and the ports fill the inner end. The mirrored placements keep
the ports of every bank at the centre. Inside ``u_wild`` the merge sits level
with the spine, where the candidates arrive, and the handle SRAM stands against
the east edge below it.

Sizes
-----

The sizes follow from synthesis with five ways (21 SRAMs in the design) and the
utilization targets. Cell areas count every flop as the scan flop that replaces
it.

Every partition height is a whole number of rows (0.27 um) and of M4 pitches
(0.048 um), that is a multiple of 2.16 um. A bank's signal pins are all on M4,
and the top routes nothing but M7 over a partition, so these two pitches are
the ones that a mirrored copy must keep. The bank's width is a multiple of
1.728 um, the least common multiple of the site (0.054 um) and the vertical
pitches (0.036 um on M1 and M3, 0.048 um on M5, 0.064 um on M7). ``u_wild`` is
never mirrored, and its width is a multiple of 0.432 um.

A bank holds 5 x 16.72 x 84 = 7,022 um2 of SRAM and 1,934 um2 of cells, and at
52% it needs 17,224 um2. At 99.36 um tall that is 173.35 um, rounded up to
174.528 um (101 x 1.728). The south banks stand 0.024 um above the die edge,
which puts their mirrored pins on the top's M4 tracks. The north banks stand at
110.16 um, the highest place under a 12 um spine that keeps their pins on the
tracks and their top edge on a row, so the spine is 10.776 um tall. The north
channel of 2.16 um comes on top, so the die is 110.16 + 99.36 + 2.16 =
211.68 um tall and 423.36 um wide, and the banks leave
423.36 - 2 x 174.528 = 74.304 um for the column and its channels.

The column is the die height less two end channels just under 12 um, that is
211.68 - 2 x 11.88 = 187.92 um (87 x 2.16). ``u_wild`` holds 5,585 um2 of cells
and 88 um2 of SRAM, and at 55% it needs 10,314 um2, which is 54.89 um wide over
that height, rounded up to 55.296 um (128 x 0.432). That leaves
(74.304 - 55.296) / 2 = 9.504 um on each side.

The bank height of 99.36 um is the only one on the 2.16 um steps that gives
channels between 0 and 12 um without the north channel:

.. list-table::
   :header-rows: 1

   * - Bank height (um)
     - Bank width at 52% (um)
     - Die (um)
     - Room for the column (um)
     - ``u_wild`` at 55% (um)
     - Channel (um)
   * - 97.20
     - 177.984
     - 410.40 x 205.20
     - 54.432
     - 57.024 x 181.44
     - -1.30, does not fit
   * - 99.36
     - 174.528
     - 419.04 x 209.52
     - 69.984
     - 55.728 x 185.76
     - 7.13
   * - 101.52
     - 171.072
     - 427.68 x 213.84
     - 85.536
     - 54.432 x 190.08
     - 15.55, over the limit

.. list-table:: Floorplan
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Bank, width x height
     - 174.528 x 99.36 um
     - 101 x 1.728 um and 46 x 2.16 um
   * - Bank SRAMs
     - 5, MY, flush north
     - 15.36 um of rows below them, way columns of 11.64 um, 32.74 um of
       shared logic at the inner end
   * - Bank utilization
     - 51.7%
     - 8,957 um2 over 17,341 um2, just under 52% because the width is
       rounded up; 53.6% after placement (run 19)
   * - ``u_wild``, width x height
     - 55.296 x 187.92 um
     - 128 x 0.432 um and 87 x 2.16 um
   * - ``u_wild`` utilization
     - 54.6%
     - 5,673 um2 over 10,391 um2; 60.5% after placement (run 19)
   * - Die, width x height
     - 423.36 x 211.68 um
     - 2 x 211.68 and 110.16 + 99.36 + 2.16
   * - Spine
     - 10.776 um
     - 110.16 - (0.024 + 99.36)
   * - North channel
     - 2.16 um
     - 211.68 - (110.16 + 99.36)
   * - Channels beside the column
     - 9.504 um
     - 184.032 - 174.528 and 248.832 - (184.032 + 55.296)
   * - End channels
     - 11.904 um south, 11.856 um north
     - 211.68 - 11.904 - 187.92 at the north
   * - Top's cells
     - 17% of 9,862 um2
     - 1,682 um2 in the channels and the spine; 23% after global routing
       (run 13)
   * - ``u_bank0`` (R0), origin
     - 0, 110.16
     -
   * - ``u_bank1`` (MY), origin
     - 248.832, 110.16
     - 423.36 - 174.528
   * - ``u_bank2`` (MX), origin
     - 0, 0.024
     -
   * - ``u_bank3`` (R180), origin
     - 248.832, 0.024
     -
   * - ``u_wild`` (R0), origin
     - 184.032, 11.904
     - (423.36 - 55.296) / 2 and (211.68 - 187.92) / 2, the latter moved up
       to the next track

The floorplan script places every macro on the top's own track grid, and stops
on a macro that lies outside the core, overlaps another, is turned in a way that
its LEF does not allow or has a signal pin off the tracks.

The north channel can only be one step of 2.16 um. With two steps the die is
213.84 um tall and 427.68 um wide, ``u_wild`` must be 190.08 um tall to keep
its end channels within 12 um, and at 54.432 um wide it leaves channels of
12.096 um beside it, over the limit.

The utilization targets size the outline from the synthesized netlist. Layout
then adds cells in three steps, and the floorplan check lets the placed
utilization exceed the target by at most 6 points, which is what the first two
steps need in ``u_wild``, the partition that is almost all cells:

* Spares, at least 3% of the final standard-cell area (3.2%, 215 um2, in
  ``u_wild``). That area is 1.2 times the synthesized one, so the spares take
  3.8% of the synthesized area, 2.1 points at 55%.
* Placement's repair of slew, fanout and setup, and the tap cells. In
  ``u_wild`` the repair added 318 um2 (5.7% of the synthesized area, 3.1
  points) and the taps 60 um2 (0.6 points).
* The clock tree and the repairs of setup and hold after it, which the check
  does not see. They added 587 um2 (10.5%, 5.6 points) more.

The allowance is the sum of the first two steps, 2.1 + 3.1 + 0.6 = 5.8
points, rounded up to 6. ``u_wild`` is sized at 54.9%, placed at 60.6% and
routed at 66.2% with no router marker (run 18), the highest figure at which
this partition has been routed. A bank is 78% SRAM by area, and the same steps
move it only from 51.7% to 53.5% at placement and 53.9% at the end. In
release 1.1 the third step is smaller, because the scan chains follow the
clock leaves and the partitions' outputs hold 2% of the period: ``u_wild`` is
placed at 60.5% and routed at 62.8% with 1,290 hold buffers where 1.0 had
6,014, and a bank at 53.6% and 54.0% (run 19).

The channels have 9.5 um each in hand. The banks may grow by up to 9.5 um of
width (about 490 um2 of cells at 52%) or ``u_wild`` by up to 19 um (about
1,960 um2 at 55%) before the column no longer fits.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Interface
     - Pins
     - Edge
     - Room
   * - Lookup
     - 130
     - west
     - Spine mouth, 10.8 um. M4 at its own pitch gives 224 places.
   * - Post
     - 130
     - north
     - Over the column and its channels, 70 um. M5 at twice its pitch gives
       729 places.
   * - Result, status
     - 71
     - east
     - Spine mouth, 10.8 um. M4 at its own pitch gives 224 places.
   * - Host, clocks, resets, scan
     - 120
     - south
     - Over the column and its channels, with ``clk`` at the middle. M5 at
       twice its pitch gives 364 places on each side of the middle.

A bank has 426 ports, on M4 at twice its pitch up the edge that faces the
column, from the spine. They take the lowest 41 um of that 99.36 um edge.
``u_wild`` has 1,592. Each bank's 280 candidate, commit and clear ports face
that bank's ports across the channel on the long edges, the 67 result and
status ports leave the east edge at the spine, and every other port is on M4
too. The operation bus enters at the north end of the long edges, lookups and
configuration on the west and posts and the credit returns on the east, and the
record port leaves the east edge at the south end, with the scan ports opposite.
Pins on the short edges would be on M5, and the top could reach them only
through the end channels against the partition's obstruction, where the router
left shorts that it could not mend (run 13).

Layers
------

The partitions route on M1 to M6 and the top on M1 to M7. Only M7, which runs
north and south, crosses a partition, so all of the top's east-west wiring stays
in the spine and in the channels at the ends of the column.


Respin
======

The next stepping changes metal only, and both revisions ship. It makes two
changes, each of at most 30 gates built from spare cells by a script on the
routed base database:

* in the top, a post that has lost its bank to a lookup in eight cycles in a row
  wins the next cycle (a four-bit count beside the arbiter),
* in each bank, a sticky flag set by any corrected read of a valid way drives
  ``sts_ecc_corr``.

The base keeps everything that these changes need, because no cell can be added
or moved later:

* the post's turn register, which already holds back the lookup of a conflict
  but stays low, so that the base's own timing covers that path, the conflict
  kept as a net of its own, and a lookup pin register that holds its header
  while it is not accepted,
* each way's registered corrected flag, masked by its valid bit, including ways
  that did not hit,
* an ``sts_ecc_corr`` flop in each bank and a matching register at the east end
  of the top, both kept although the base drives them with a constant, and the
  buffers on the nets between them,
* the spare groups described above, next to the arbiter's grant registers and
  to the ways' corrected flags.

ASAP7's scan flops have no reset pin, so the sticky flop's reset is made from
spare gates. The loss count needs none, because either reset closes the ports
and the count clears in any cycle without a conflict. Its low three bits are
spare flops and its top bit is the turn register. Gating the grant with spare
cells instead would put the late conflict ahead of the grant's long fanout,
which missed setup by 214 ps in a trial (run 17).

Each change is proved equivalent to the patched RTL and signed off again at the
same limits, and the base and respin GDS must be identical below M1. The
changes are scripts in ``eco/`` that start from each level's final database
(``make respin``), with the RTL and bench changes as patches that are applied
to a copy under ``build/respin``.

1 GHz speed grade
=================

The adapter's faster bin runs the core clock at 1.0 GHz. The grade is the same
design hardened again at that clock: the RTL, the synthesized netlists, the
SRAMs, every level's die, rows, pins and macro sites, the host clock at
700 MHz, scan shift at 100 MHz, the uncertainties and on-chip variation, and
the top's port budgets in picoseconds are the base's. Only the period and
what follows from it change. ``constraints/grades.tcl`` holds each grade's
period and the budgets that do not scale with it, and every constraint file
reads it, so the two grades cannot drift apart. ``make GRADE=1g`` builds the
grade under ``build/1g`` from the base's netlists, and its floorplan takes
the base's die and is checked line by line against the base's floorplan
(``flow/same_outline.py``). The partitions keep the 20% share of the period
on each side of a top net, which is 200 ps inside and 800 ps outside at
1.0 ns.

Starting gap
------------

Run 21 timed the released 1.2 layouts at 1.0 ns on sign-off's parasitics
before any change. Only the partitions miss, and only in setup. Hold at the
fast corner and the whole top pass.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 14 12

   * - Level
     - Path class
     - Worst (ps)
     - TNS (ps)
     - Failing
   * - ``tmu_bank``
     - SRAM read through the SEC-DED check to ``way_hit_q``
     - -36.4
     - -87.5
     - 3
   * - ``tmu_bank``
     - oldest-hit selection, forwarding loop, valid groups, ports
     - +4.1
     - 0
     - 0
   * - ``tmu_wild``
     - list compare-select-clear loop
     - -24.6
     - -694.2
     - 64
   * - ``tmu_wild``
     - merge, most of it record clock-gate enables
     - -18.7
     - -378.0
     - 55
   * - ``tmu_wild``
     - handle SRAM and its buffer
     - -5.6
     - -20.1
     - 7
   * - ``tmu_wild``
     - ports
     - +6.0
     - 0
     - 0
   * - ``tmu``
     - ingress and hash, arbiter, partition nets, ports
     - +44.4
     - 0
     - 0
   * - flat
     - the banks' SRAM reads
     - -36.4
     - -1445.4 (all)
     - 127 in ``tmu_wild``, 12 in the banks

The bank's misses start at the SRAM's derated 240 ps clock to output and spend
about 400 ps in RVT cells of the decoder and compare, against 120 to 190 ps in
SLVT. The list loop's worst paths run 20 to 22 standard cells from the lookup
register, with about 345 ps in RVT, 316 ps in LVT and 242 ps in SLVT. Both
are logic depth in slow flavours, not wire (under 35 ps on every path of the
20 worst), so a faster flavour of the same cells is the cheapest fix.

Fixes and what each should gain
-------------------------------

Threshold swaps first. A cell's LVT or SLVT flavour has the same footprint, so
a swap costs no area. The 1.2 layout uses 3.87% SLVT of the 28% that the
specification allows. At the slow corner an RVT gate is about 24% slower than
its LVT flavour and LVT about 18% slower than SLVT (``NAND2x1`` across its
delay table), so moving a third of the RVT delay on the bank's miss to LVT
gains about 26 ps, and a third of the RVT delay on the list loop to LVT with a
quarter of its LVT delay to SLVT about 34 ps. The layout flow's own repair
makes these swaps when it meets the grade's constraints, so the grade keeps
the flow and its margins and changes only the period.

Area budget. The outline is fixed, and release 1.2 fills 51.7% of the bank's
core and 54.9% of ``tmu_wild``'s at synthesis, which leaves about 52 and
10 um2 of growth before a width step of the sizing rule. The grade's netlists
are the base's, so synthesis spends nothing. Sizing and buffering in layout
may spend at most 1% of each level's placed and routed standard-cell area
(22 um2 in a bank, 63 um2 in ``tmu_wild``, 23 um2 at the top). The spares stay
at 3% of the grade's own final area.

Hold repair. The layout's hold repair normally pads ends that already meet
its margin, out of their setup slack. At the grade that put seven buffers,
240 ps at the slow corner, on ``res_data[2]``, which had 70 ps of hold slack,
and the top's flat output setup fell below zero. The grade repairs only the
ends below the margin (``hold_missed_only``). The grade's top then keeps
15 ps of hold margin on the global routes and 12 ps on the routed wires. Its
port budgets count from the register nearest the mean clock arrival of the
top's own registers, as the hand-off constraints name it, and flat timing
counts from the one nearest the mean of every register of the flat design,
8.4 ps earlier at the fast corner. The post port's registers therefore read up
to 11 ps less hold flat than alone, and the larger margin covers both.

Clock. No attempt rests on useful skew for the one-cycle loops, since launch
and capture are the same pins. The trees and the ports' 20 ps (30 ps at the
top) early clocking of the input registers are the base's. Skew at SS was
79.8 ps of the 100 ps limit in release 1.2, and every clock offset is checked
by the grade's flat hold at the fast corner. A clock gate's clock pin is not
a flop or SRAM pin, so its early arrival is outside the 600 and 100 ps bounds.

Port budget split. At 1.0 ns the partitions' port paths still pass in the 1.2
layout (bank +4.1 ps, ``tmu_wild`` +6.0 ps, the top's partition nets +80 ps),
so the 20%/80% split stays. Moving 1% of the period from the top's share to a
partition's would give the partition's port paths 10 ps and take 10 ps from
the top's partition nets, and neither side needs it.

Routing. The repaired cells crowd two corners: the south-east corner of the
bank's last SRAM (M3) and ``tmu_wild``'s east edge just south of the spine
(M3 and M5). The grade's bank keeps 0.2 of each layer in hand instead of 0.25,
and ``tmu_wild`` 0.10 on every layer.

RTL. No class needs an RTL change: every class met 1.0 ns with threshold
swaps and the flow's repair (run 21), and the latency is at its bound of 12
cycles, so no stage can be added. The base and the respin are therefore not
rebuilt for the grade.

The settings that differ from the base are in ``flow/grade_1g.tcl``, each with
its reason. The figures of the grade are in the README and in run 21.
