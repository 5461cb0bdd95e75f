=====================
Sokoto-TMU interface
=====================

The ``tmu`` block matches tagged MPI message headers against the receives that
host software has posted, for both ports of the adapter. Software sends posted
receives and configuration writes on the post port. The receive transport sends
one header for each message on the lookup port, and the block answers every
header with one result word on the result port, in the order the headers
arrived. A header that matches nothing also produces a miss record, which goes
to software on the host clock together with the records of rejected posts and
resets.

This document fixes what is seen at the ports, so that a testbench can be
written from it alone. How the block is built is in the Sokoto-TMU plan.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 937.5 MHz.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low. It is asserted asynchronously and released
       inside the block through a synchronizer.
   * - ``hst_clk``
     - in
     - 1
     -
     - Host clock, 700 MHz, asynchronous to ``clk``.
   * - ``hst_rst_n``
     - in
     - 1
     -
     - Host reset, active low. It is asserted and released asynchronously
       and must stay low for at least two ``hst_clk`` cycles. The core sees it
       through a synchronizer on both edges (see Host reset).
   * - ``lkp_valid``
     - in
     - 1
     - ``clk``
     - A lookup header is offered.
   * - ``lkp_ready``
     - out
     - 1
     - ``clk``
     - The block can take a lookup header.
   * - ``lkp_data``
     - in
     - 128
     - ``clk``
     - Lookup header.
   * - ``pst_valid``
     - in
     - 1
     - ``clk``
     - A post or configuration descriptor is offered.
   * - ``pst_ready``
     - out
     - 1
     - ``clk``
     - The block can take a descriptor.
   * - ``pst_data``
     - in
     - 128
     - ``clk``
     - Post descriptor or configuration descriptor.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result word is presented.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the result word.
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result word.
   * - ``sts_ecc_corr``
     - out
     - 4
     - ``clk``
     - One bit for each bank. Constant 0 in the base revision. In the respin
       the bit is set by a corrected read in that bank (see Revisions).
   * - ``sts_ecc_fatal``
     - out
     - 1
     - ``clk``
     - Sticky flag, set when an uncorrectable memory word has been found.
   * - ``hst_rec_valid``
     - out
     - 1
     - ``hst_clk``
     - A host record is presented.
   * - ``hst_rec_ready``
     - in
     - 1
     - ``hst_clk``
     - The host takes the record.
   * - ``hst_rec_data``
     - out
     - 96
     - ``hst_clk``
     - Host record.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional use.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. It opens every clock gate and holds both reset
       synchronizers released. Held at 0 in functional use.
   * - ``scan_in``
     - in
     - 8
     - see text
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - see text
     - Scan chain outputs.

Chains 0 to 3 run through the banks ``u_bank0`` to ``u_bank3``, chains 4 and 5
through the wildcard partition ``u_wild``, chain 6 through the top level's
``clk`` flops and chain 7 through its ``hst_clk`` flops. Chains 0 to 6 shift
on ``clk`` and chain 7 on ``hst_clk``. Every scan flop passes its data on
inverted, so a chain of odd length returns the shifted pattern inverted.

Every output is driven from a register, and no input reaches an output without
passing through one. ``res_ready`` goes straight into the result buffer's
registers without a pin register of its own.


Handshake
=========

A transfer takes place at a rising edge of the port's clock at which valid and
ready are both 1. The four handshake ports (lookup, post, result and host
record) follow the usual rules. The source may raise valid without waiting for
ready, and once valid is 1 it keeps valid and the data unchanged until the
transfer. Ready may be 1 while valid is 0 and may change in any cycle. The block
keeps these rules on ``res_*`` and ``hst_rec_*`` at all times except when a
reset begins (see Resets). It takes a word on ``lkp_*`` and ``pst_*`` only at
its transfer and never looks at it before, but a sender should keep the rules
there too.

``lkp_ready`` and ``pst_ready`` are 1 while the port's two-entry input buffer
has room and the port is open. The buffer fills when the operation at its head
cannot be accepted, and the section on flow control lists every reason. A port
is closed during and after a reset until the block has resynchronized.


Words
=====

Key and hash
------------

A key is 64 bits: context in bits 63 to 48, source in bits 47 to 32 and tag in
bits 31 to 0. Lookups and exact posts are placed by a seeded XOR fold of their
key::

   h[9:0] = key[9:0]   ^ key[19:10] ^ key[29:20] ^ key[39:30]
          ^ key[49:40] ^ key[59:50] ^ {6'b0, key[63:60]} ^ seed
   bank   = h[1:0]
   set    = h[9:2]

For example, context 0x0001, source 0x0002 and tag 0x00000003 give the key
0x0001000200000003. With seed 0 that is h = 0x10B, bank 3, set 0x42. With seed
0x155 it is h = 0x05E, bank 2, set 0x17.

Post descriptor
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - opcode
     - 0 configuration (next table), 1 post, 2 post from any source,
       3 invalid. An invalid descriptor is rejected with a record.
   * - 125:118
     - generation
     - Number of host records that software has read, modulo 256.
   * - 117:102
     - context
     - Context of the receive.
   * - 101:86
     - source
     - Source rank. Not compared for opcode 2.
   * - 85:54
     - tag
     - Tag.
   * - 53:32
     - handle
     - Receive handle, returned in the result when the receive is matched.
   * - 31:0
     - tag mask
     - A 1 marks a tag bit that must match.

A post is a wildcard post when its opcode is 2 or its tag mask is not all ones.
Any other post (opcode 1 with a mask of all ones) is an exact post.

Configuration descriptor
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - opcode
     - Always 0.
   * - 125:118
     - generation
     - Number of host records that software has read. It is the acknowledge
       value when ``ack`` is 1, and is checked when ``fence`` is 1.
   * - 117
     - ack
     - Acknowledge the records up to ``generation``.
   * - 116
     - resume
     - End the dropping of posts that follows a resync.
   * - 115
     - flush
     - Remove every entry.
   * - 114
     - set_enable
     - Write ``enable``.
   * - 113
     - enable
     - New value of the lookup enable.
   * - 112
     - set_seed
     - Write ``seed``. Such a write also flushes.
   * - 111:102
     - seed
     - New hash seed.
   * - 101
     - inject
     - Arm an error injection.
   * - 100:98
     - inject target
     - 0 to 3 the bank of that number, 4 the handle memory. Values 5 to 7
       arm nothing.
   * - 97
     - bit0 enable
     - Flip the bit given by ``bit0 index``.
   * - 96:90
     - bit0 index
     - Bit of the memory word, 0 to 127.
   * - 89
     - bit1 enable
     - Flip the bit given by ``bit1 index``.
   * - 88:82
     - bit1 index
     - Bit of the memory word, 0 to 127.
   * - 81
     - seq_preset
     - Write the posting sequence.
   * - 80:57
     - sequence
     - Sequence that the next post will get.
   * - 56:53
     - resync number
     - Number of the resync that ``ack`` and ``resume`` answer.
   * - 52
     - fence
     - Make a fence record once every result of an earlier lookup has been
       transferred.
   * - 51:0
     -
     - Ignored.

Lookup header
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 127:112
     - context
     - Context of the message.
   * - 111:96
     - source
     - Source rank.
   * - 95:64
     - tag
     - Tag.
   * - 63:42
     - message id
     - Returned unchanged in the result and in a miss record.
   * - 41:0
     -
     - Not used.

Result word
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63:42
     - message id
     - From the lookup header.
   * - 41:20
     - handle
     - Handle of the matched receive.
   * - 19
     - hit
     - A receive was matched.
   * - 18
     - wildcard
     - The match was an entry of the wildcard list, a spilled exact entry
       included.
   * - 17
     - ECC corrected
     - The matched entry's bank word or handle word held a corrected
       single-bit error.
   * - 16
     - ECC uncorrectable seen
     - An uncorrectable word was found in the lookup's set or in the matched
       entry's handle word.
   * - 15:0
     - sequence
     - Low 16 bits of the matched receive's posting sequence.

A miss has handle, hit, wildcard, corrected and sequence all 0. Bit 16 can still
be 1 on a miss.

As an example, after the configuration shown under Configuration, an exact post
``0x404000400080000000c12345ffffffff`` (generation 1, the key of the hash
example, handle 0x12345) that gets sequence 7, followed by the lookup
``0x00010002000000030000a80000000000`` (the same key, message id 0x2A), gives
the result ``0x0000a81234580007``.

Host record
-----------

Every record carries a kind in bits 95:94 and its own generation number,
modulo 256, in bits 93:86. Records are numbered from 0 after each resync and
leave in the order they were made. The other bits depend on the kind.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - Kind
     - Bits
     - Field
     - Meaning
   * - 0 miss
     - 85:22
     - key
     - Key of the lookup that matched nothing.
   * -
     - 21:0
     - message id
     - From the lookup header.
   * - 1 post rejected
     - 85:64
     - handle
     - Handle of the rejected post.
   * -
     - 63:60
     - reason
     - See the next table.
   * -
     - 59:36
     - sequence
     - Posting sequence that the post was given.
   * -
     - 35:34
     - opcode
     - Opcode of the descriptor.
   * -
     - 33:0
     -
     - Zero.
   * - 2 resync
     - 85:84
     - cause
     - 1 core reset, 2 host reset.
   * -
     - 83:80
     - resync number
     - 0 after a core reset, one more (modulo 16) after each host reset.
   * -
     - 79:0
     -
     - Zero.
   * - 3 fence
     - 85:0
     -
     - Zero.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Reason
     - Name
     - When
   * - 0
     - stale
     - An unread record may concern the post (see Generation and stale
       posts).
   * - 1
     - sequence window
     - The post would break the age order of the live entries (see Sequence
       window).
   * - 2
     - list full
     - The post needed a wildcard list entry and none was free.
   * - 3
     - not used
     - Reserved. Posts made before the resume are dropped without a record
       (see Resets).
   * - 4
     - invalid opcode
     - The descriptor had opcode 3.

When more than one reason applies, the record gives the first of: invalid
opcode, stale, sequence window, list full.

Memory words
------------

These words matter only for error injection, whose bit indices count in them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Word
     - Bits
     - Field
   * - Bank word (128 bits)
     - 63:0
     - key
   * -
     - 87:64
     - posting sequence
   * -
     - 109:88
     - handle
   * -
     - 117:110
     - check bits
   * -
     - 127:118
     - zero, not read
   * - Handle word (28 bits)
     - 21:0
     - handle
   * -
     - 27:22
     - check bits

Both words are protected by an extended Hamming code, which corrects any single
flipped bit and detects any two.


Matching
========

Every post other than a configuration write is given the next posting sequence
when the block accepts it, whether it is later kept or rejected. The sequence is
24 bits wide, starts at 0 after a core reset and wraps. Entry *a* is older than
entry *b* when (*b* - *a*) mod 2^24 < 2^23.

An exact post is stored in the bank and set that its key hashes to, in the
lowest free way. Each set has five ways. When all five are taken, the post goes to the wildcard list as an exact entry instead, and it matches just as
it would in its bank. A wildcard post goes to the wildcard list, which holds 16
entries. An entry is live from the time its post is kept until it is matched,
flushed or found uncorrectable.

A lookup is compared with every live entry. A bank entry of the lookup's set
matches when its key equals the lookup's key. A list entry matches when the
context is equal, the source is equal or the entry came from opcode 2, and the
tag is equal in every bit that the entry's mask marks. The oldest matching entry
wins. It is removed, and the result carries its handle and sequence with hit
set. All other entries stay. A lookup that matches nothing gets a miss result
and makes a miss record.

The block never matches one entry twice, never matches a post that it rejects,
and returns the results in lookup order.


Configuration
=============

The configuration registers are written by configuration descriptors and cannot
be read back.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 58

   * - Register
     - Bits
     - Reset value
     - Use
   * - enable
     - 1
     - 0
     - Lookups are accepted only while it is 1. Posts are accepted either way,
       so software can post receives before it enables lookups.
   * - seed
     - 10
     - 0
     - Hash seed.
   * - injection
     - 5 x 16
     - not armed
     - One for each bank and one for the handle memory, each with two bit
       enables and two bit indices. An inject write arms the one of its
       target. When armed, the next word written into that memory has the
       chosen bits flipped, and the injection disarms. A new inject write to
       the same target replaces an armed one, and the others stay armed.
   * - posting sequence
     - 24
     - 0
     - Sequence of the next post.
   * - resumed
     - 1
     - 0
     - While it is 0 every post is dropped without a record.
   * - resync number
     - 4
     - 0
     - Number of the last resync. Not written by software.
   * - acknowledged
     - 8
     - 0
     - Highest generation that software has acknowledged.
   * - record count
     - 8
     - 0
     - Number of the next record. Advanced by every record, and not written
       by software.

A flush removes every bank and list entry, clears the sequence quarter counts
used by the sequence window, and clears ``sts_ecc_fatal``. It also marks every
record still unread as concerning every post, so a post with any of them unread
is stale. Without that, a seed write (which flushes) would hide an unread miss
of a key from a post of the same key, whose bank and set have moved. A flush
leaves every register above as it is.

Within one write the effects take place in this order: acknowledge, flush,
seed, enable, arm injection, sequence preset, resume, fence.

The acknowledge, the resume and the fence take effect only when the write's
resync number equals the resync number register, and are ignored otherwise. The other
effects take place whatever the number. Software copies the number from the
last resync record it has read. A resume or acknowledge written in answer to
one resync and accepted after a later one is therefore ignored, and software
answers the later resync when it reads its record.

A configuration write is accepted on its own, after 16 cycles in which no
operation has been accepted, counted from the last accepted operation, so a
write to an idle block is accepted at once. While it waits at the head of the post port, no
lookup is accepted either. Every operation accepted before the write has
therefore finished in the block when it takes effect (its result or record may
still be queued at a port), and the write applies to every operation accepted
after it. While lookups are offered back to back, each write stops the lookup
port for 17 cycles, so in normal traffic software acknowledges records with the
generation of its posts rather than with configuration writes.

A typical start after a core reset is:

#. Wait for the resync record (kind 2, generation 0, cause 1, resync
   number 0). Software has now read one record.
#. Write ``0x00775540000000000000000000000000``. That is ack with generation 1,
   resume, set_enable with enable 1, and set_seed with seed 0x155, for resync
   number 0.
#. Post receives with generation 1, or with the number of records read by then.

After the first host reset the resync record has cause 2 and resync number 1,
and the same write answers it as
``0x00775540000000000020000000000000`` (bit 53 set).

Fence
-----

A write with ``fence`` is accepted only once every lookup accepted before it
has had its result transferred on the result port, and it then makes a fence
record. When software reads that record, it therefore already holds, on the
result port's side, every result of a lookup that came before the write, and
any receive that such a result consumed is known to it. The fence record
concerns every post, like a rejected-post record. An exact post that has not
read it is stale, and any post that has not read it is dropped (see Generation
and stale posts), so nothing that software posts between the write and the
record is stored.

A fence is how software learns that a flush is complete. The recovery after a
sequence window reject or an uncorrectable word is:

#. Read the reject record, or see ``sts_ecc_fatal``.
#. Write flush and fence, with the generation that software has read.
#. Read records up to the fence record. Every miss among them is an
   unexpected message as usual. A rejected-post record among them was made
   before the write was accepted, and the write's generation had not read it,
   so the write made no fence record. Software writes the fence again with the
   generation that it has now read.
#. Post again, in order, every receive that was posted and that no result
   ahead of the fence consumed, with the generation that includes the fence
   record.

A fence write whose generation has not read the newest rejected-post or fence
record makes no fence record, although its other effects take place. At most
one of these records is therefore unread at a time, which bounds the records
above the lookups' 127 (see Flow control and credits). With ``res_ready`` held
at 0, a fence write waits at the head of the post port, and holds the lookups
behind it.

As an example, receive R (key K) is live and a lookup of K is accepted just
before a write of flush and fence. The lookup consumes R and its result is
transferred. The fence write is then accepted, the flush removes nothing of R,
and the fence record follows. Software reads the fence record, finds R consumed
by the result ahead of it, and does not post R again. Without the fence,
software could post R again after the flush and match it to a second message.

Sequence preset
---------------

The posting sequence can be preset for tests that need to reach the sequence
window quickly. A preset must not give new posts sequences older than a live
entry, or the age order between them is lost. Setting ``flush`` in the same
write makes any preset safe.


Flow control and credits
========================

The block never stalls after it has accepted an operation. It accepts one only
when every place that the operation may need downstream is free, and we count
these places as credits.

.. list-table::
   :header-rows: 1
   :widths: 18 8 24 50

   * - Credit
     - Count
     - Taken by
     - Given back
   * - result
     - 16
     - every lookup
     - when its result is transferred on the result port
   * - record
     - 32
     - every operation
     - when it has finished without making a record, or when its record has
       passed from the record FIFO to the host side
   * - acknowledge
     - 127
     - every operation
     - when it has finished without making a record, or when software
       acknowledges its record
   * - handle write
     - 9
     - every post, including invalid ones
     - when its handle has been written, or when it has finished without
       needing a write
   * - list
     - 16
     - every wildcard post that finds one left
     - when its list entry is matched or flushed, or when the post is rejected

The acknowledge credit counts records that software has not acknowledged, plus
operations still in the block. A lookup is accepted only while that count is
below 127. Posts and configuration writes are never held by it, so the write
that acknowledges records always gets through. Once lookups have stopped, the
only records that can still be made are rejected posts, and a post made before
software read the newest of them is dropped without a record (see Generation
and stale posts). A fence write makes its record only when software has read the
newest rejected-post and fence record. At most one rejected-post or fence
record therefore stands above the 127, and the 8-bit generation stays
unambiguous.

A dropped post, whether behind an unread reject or before the resume, gives
back its credits like an operation that made no record: record and
acknowledge credits when it finishes, its handle write credit, and its list
credit if it is a wildcard post.

Every record made before a resync is lost by the reset that caused it, and no
longer counts. After the resync, the resync record is the only record held
against the record and acknowledge credits, and every list credit is free. A
flush also frees every list credit. The result and handle write credits are
not affected by either.

A lookup at the head of the lookup port is held while:

* ``enable`` is 0,
* a result, record or acknowledge credit is missing,
* a configuration write waits at the head of the post port.

A post at the head of the post port is held while:

* a record or handle write credit is missing, or a lookup
  accepted in the same cycle takes the last record credit,
* it is an exact post and the lookup accepted in the same cycle needs the same
  bank (in the respin, not after it has lost eight times in a row).

A configuration write is held while a record credit is missing, and until 16
cycles have passed without an accepted operation. A write with ``fence`` is
also held until every result credit is back.

A wildcard post is never held for a list entry. When it is accepted with no
list credit left, it takes none and is rejected with reason 2 (list full), as
an exact post that finds the list full is. The hold would otherwise let a
wildcard post wait for a lookup to match one of the 16 entries while the
lookups wait for an acknowledge that is queued behind the post, and only a
reset would end it.

Apart from these, both ports are held while they are closed after a reset.

These are the consequences that a user sees:

* With ``res_ready`` held at 0, the block accepts 16 lookups beyond the last
  transferred result, and ``lkp_ready`` falls once two more headers wait in
  its buffer. Posts continue.
* With ``hst_rec_ready`` held at 0, records collect in the 16-entry record FIFO,
  in the host side's two-entry output buffer and behind them in the merge's
  32-entry record queue. Both input ports stop once the records waiting and the
  operations in flight use up the record credit of 32.
* A 17th wildcard receive is rejected with reason 2 while the 16 before it
  are live or in flight. A list credit given back by an operation accepted at
  edge *t* (a lookup that matches a wildcard entry, or a wildcard post that is
  rejected or dropped) is free for a wildcard post accepted at edge *t* + 8 or
  later. A post accepted earlier may find it taken, and which of the two
  happens is free. The same holds for the list place that a lookup accepted
  at edge *t* frees by matching a spilled exact entry. Exact entries that spilled into the list hold no credit.
* Lookups stop when 127 records are unacknowledged. Software must keep
  acknowledging, with its posts or with a configuration write with ack.

No result and no record is ever lost, repeated or reordered by backpressure.

Latency and throughput
----------------------

Without contention, a lookup transferred at edge *t* has its result presented
(``res_valid`` 1) after edge *t* + 11, and with ``res_ready`` at 1 the result
transfers at edge *t* + 12. Latency is counted from the lookup's transfer to the
result's, so it is 12 cycles, and the limit is 12.

The block accepts one lookup and one post in a cycle unless they need the same
bank. Records leave at most one a host cycle (700 M/s), so a stream of lookups
that all miss is held to about that rate, and further by how quickly software
acknowledges. Wildcard receives that are matched and posted again at once share the handle
memory's one port between a match's handle read and a repost's handle write,
which allows at least one match every two cycles.

The throughput target is 781 M lookups/s, which is five lookups in six cycles.
It is measured on this workload:

* the lookup port is offered a header in five of every six cycles, each for an
  exact receive posted earlier, with keys spread so that no set overflows,
* the post port is offered new exact receives continuously, to replace those
  matched,
* ``res_ready`` and ``hst_rec_ready`` stay at 1,
* the rate is counted in results per second over at least 10,000 lookups,
  with ``clk`` at 937.5 MHz.

A post loses its bank to a lookup in about one cycle in five at this load, so
the post port takes somewhat fewer receives than the lookups consume (see the
Sokoto-TMU plan, section Throughput). The workload therefore posts its
receives well ahead, for example 1,024 before the first lookup.


Ordering
========

The block orders operations when it accepts them. Each port is served in the
order of its transfers. A lookup and a post accepted in the same cycle are
ordered lookup first. A lookup sees exactly the posts accepted before it, and
a configuration write applies to exactly the operations accepted after it.

When neither port holds off, a word transferred at edge *t* is accepted at
edge *t* + 1, so a lookup sees every post transferred at an earlier edge and no
post transferred at the same edge or later. When a post waits at the head of
its port (for a bank, a credit or a configuration write), a lookup transferred
after it may be accepted first, and the order of the two is free. A testbench
must then accept either outcome, as long as the outcomes agree with one order
for every lookup and post involved.

We give the outcome below wherever requests meet on one entry or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two operations to one set in consecutive cycles
     - They act in acceptance order. A lookup after a post sees the post. A
       lookup before a post does not. Two posts take two ways, the lower free
       way first. When two lookups match the same entry, the first takes it and
       the second gets the next oldest match or misses.
   * - A lookup and a post in the same cycle
     - An exact post that hashes to the lookup's bank waits, and the lookup is
       accepted (respin: unless the post has lost eight times in a row). In
       any other case both are accepted, the lookup first, so the lookup never
       matches the post that came with it.
   * - A lookup that a bank entry and a list entry both match
     - The older of the two by sequence wins and is removed. The other stays.
       For example, exact post A (sequence 100) and wildcard post W for any
       source (sequence 101) both match a header. The first lookup gets A with
       wildcard 0, the next one gets W with wildcard 1. Had W been posted
       first, the first lookup would get W.
   * - An exact post to a full set
     - It is placed in the wildcard list as an exact entry and matches in
       sequence order like any other entry. If the list is full, the post is
       rejected with reason 2. A way freed by a match, or taken by an exact
       post that the block then rejects or drops, is free for a post accepted
       at edge *t* + 6 or later, where *t* is the edge at which that lookup or
       post was accepted. A post accepted before then finds the way taken.
   * - A wildcard post to a full list
     - The post is accepted and rejected with reason 2, whether the list is
       full of wildcard receives, live or in flight (see Flow control), or
       because exact entries have spilled into it.
   * - Two lookups that match one list entry in consecutive cycles
     - The first takes it. The second does not see it.
   * - Two lookups of a set that holds an uncorrectable bank word
     - Only the first one sets bit 16, however close together they are. See
       Memory errors.
   * - A post that is rejected, and a lookup of its key right after it
     - The lookup never matches the rejected post, even where the bank stored
       it for a few cycles.
   * - A lookup and a configuration write at the heads of their ports in the
       same cycle
     - The lookup waits, and the write is accepted first.
   * - A configuration write among operations in flight
     - The write waits until everything accepted before it has finished, and
       holds back every lookup and post behind it. See Configuration.
   * - A lookup, a flush and a post to the lookup's set, offered back to back
     - The flush waits until the lookup has committed and its clear has
       reached the bank, so the post that follows the flush stays live and a
       later lookup of its key matches it.
   * - A lookup and a write of flush and fence
     - The lookup's result is transferred before the fence record is made.
   * - A lookup's record and a post's record from the same cycle
     - The lookup's record comes first and has the lower generation number.
   * - A win from the wildcard list and a new handle write
     - The win reads the handle memory first and the write waits. This can slow repeated wildcard matching to one match every two cycles. Nothing
       else is visible.


Generation and stale posts
==========================

Software tells the block, with every post, how many records it has read. The
block keeps the bank and set of the last 32 records so it can tell whether a
record that software has not read yet might concern the post. If so the post is
stale. It is not stored and comes back as a rejected post with reason 0, and
software posts it again once it has read the records.

Let *c* be the record count and *g* the post's generation. The number of unread
records is *u* = (*c* - *g*) mod 256. A post is stale when:

* *u* > 32,
* it is a wildcard post and *u* > 0,
* it is an exact post and one of the *u* newest records is a miss with the
  post's bank and set, or is a rejected-post, fence or resync record, or was
  made before the last flush.

A generation ahead of the record count gives a large *u* and is stale too.

Each post, and each configuration write with ack, also acknowledges records. If
*a* is the acknowledged value, generation *g* raises it to *g* when
(*g* - *a*) mod 256 <= (*c* - *a*) mod 256, and is ignored otherwise. Between a
resync and its resume only the configuration write acknowledges, and only with
the current resync number (see Configuration and Resets).

A rejected post makes a record, and software has to see it before it posts
anything younger, or a younger receive could overtake the rejected one. A fence
record asks the same of software. The block therefore remembers the number *r*
of the newest rejected-post or fence record it has made since the last
resync. A post with generation *g* has not read it when
(*r* - *g*) mod 256 < (*c* - *g*) mod 256, and such a post is dropped. It is not
stored, makes no record, takes no place in the counts of the sequence window and
gives back its credits (see Flow control and credits). Its generation still
acknowledges records as above. This check applies to opcodes 1, 2 and 3, and
comes before every reject reason.

The block forgets *r* once a generation acknowledges record *r*, because
software has then read it, and the generation of its later posts never goes
back. A post or fence write whose generation is behind the acknowledged value
breaks that rule. Once *r* is forgotten, such a post is not dropped, and it
is judged by the stale rules and
the fence rule as if no record *r* existed, so an exact post of this kind that
has record *r* among its unread records is rejected as stale.

Software needs no rule of its own for dropped posts. When it reads a
rejected-post record it posts the rejected receive and every receive that it
posted after it again, in their order, and the dropped ones are among them.

For example, software has read 5 records, so its posts carry generation 5. The
record count is 7. Record 5 is a miss in bank 1, set 0x2A, and record 6 a miss
in bank 3, set 0x10.

#. Exact post A with generation 5 hashes to bank 1, set 0x2A. Here *u* = 2, and
   record 5 has A's bank and set, so A is rejected as stale. This is record 7.
#. Exact post B with generation 5 hashes to bank 0, set 0x05. Record 7 is a
   rejected-post record and (7 - 5) mod 256 < (8 - 5) mod 256, so B is dropped
   without a record. The record count stays at 8. Without A's reject, B would
   have been stored.
#. A wildcard post with generation 5 is dropped the same way. Without A's
   reject it would be stale, because *u* > 0.
#. Software reads records 5 to 7, checks the two unexpected messages against A,
   and posts again with generation 8 whichever of A and B is still needed, in
   their order.

A wildcard post is stale whenever any record is unread. When lookups miss
often, a new record can be made before software has read the last one and
posted (at 1% misses of 781 M lookups/s, one every 128 ns), so a wildcard post
can come back stale again and again. Software then stops the lookups for a
moment:

#. Write ``set_enable`` with ``enable`` 0. The write waits for every earlier
   operation, so no record is made after it except for posts.
#. Read every record, and handle the misses as unexpected messages.
#. Post the wildcard receive, and every receive behind it, with the
   generation that software has now read.
#. Write ``set_enable`` with ``enable`` 1.

Configuration writes need no acknowledge credit, so this works however many
records are unacknowledged.


Sequence window
===============

Ages are compared modulo 2^24, which is only correct while the live entries span
less than 2^23 posts. The block counts the live entries in each quarter of the
sequence space (sequence bits 23:22). A post in quarter *q* is rejected with
reason 1 when quarter *q* + 1 or quarter *q* + 2 (modulo 4) holds a live entry,
that is, when a live entry is so old that the post would look older than it.
Software recovers with a flush and a fence, and posts its receives again in
order (see Fence).

For example:

#. Post A gets sequence 0x000010 in quarter 0 and is not matched.
#. A configuration write presets the sequence to 0x7FFFF0 in quarter 1. The
   posts that follow are accepted, because quarters 2 and 3 are empty.
#. The post that gets 0x800000 is in quarter 2. Quarter 0 holds A, so the post
   is rejected with reason 1. The posts behind it are stale from then on and
   come back as well.
#. Software writes flush and fence, reads up to the fence record, and posts A
   and the rejected receives again.

An entry lost to an uncorrectable error stays counted in its quarter until the
next flush.


Memory errors
=============

Every lookup reads all five ways of its set, and every match from the wildcard
list reads that entry's handle word. A single flipped bit in any of the
protected bits is corrected. If the corrected word is the one that matched,
result bit 17 is set. The word is not rewritten, so the next read corrects it
again.

A bank word with two flipped bits is uncorrectable, and its way never matches.
The first lookup of that bank and set accepted after the word was stored finds
it. That lookup's result has bit 16 set, whether it matched another way or
missed, and ``sts_ecc_fatal`` is set. The block removes the entry at once, so
no later lookup finds the word or sets bit 16 for it. A post to that set
accepted in the cycle right after the lookup may still find the way taken, and
from the second cycle on the way is free. No record is made for the error
itself. The receive in that entry is lost, and software is expected to flush
and post its receives again, with a fence (see Fence).

A handle word with two flipped bits also sets bit 16 and ``sts_ecc_fatal``.
The lookup's result still has hit and wildcard set, but its handle field holds
the uncorrected bits and must not be used.

Only words that the bank holds are checked. This includes, for a few cycles, the word of an exact post that the bank has stored and the block then rejects or drops: a
lookup of that bank and set accepted within three cycles of the post reads the
word before its entry is removed, and reports it with bit 16 and
``sts_ecc_fatal`` although the receive was never live. Which of those lookups
sees it depends on timing, so a testbench must accept bit 16 there.
``sts_ecc_fatal`` is raised no later
than the result that carries bit 16 and stays at 1 until a flush, a resync or a core reset. A flush write accepted at
edge *t*, or a resync issued at edge *t*, clears it after edge *t* + 7.

Error injection flips bits of the next word written into the target memory:

* for a bank, the next exact post that the bank stores, in any set and way,
  even one that the block then rejects or drops (a post that finds its set
  full is not stored),
* for the handle memory, the next handle written for a list entry.

Bit indices count in the memory word (see Memory words). An index above 117 in
a bank word or above 27 in a handle word flips nothing that is read. If both
bit enables name the same index, that bit is flipped once. For example, bit0
index 5 alone gives a correctable error in the key, and bit0 index 5 with bit1
index 70 gives an uncorrectable word.


Resets
======

Each clock domain has its own reset. No port accepts a transfer while the logic
behind it is in reset, and after either reset the block resynchronizes with
software before it opens its input ports again.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While ``rst_n`` is low
     - While ``hst_rst_n`` is low
   * - ``lkp_ready``, ``pst_ready``
     - 0 at every ``clk`` edge
     - 0 at every ``clk`` edge from the third after the fall
   * - ``res_valid``
     - 0 at every ``clk`` edge
     - as usual
   * - ``hst_rec_valid``
     - 0 at every ``hst_clk`` edge
     - 0 at every ``hst_clk`` edge
   * - ``sts_ecc_corr``, ``sts_ecc_fatal``
     - 0
     - as usual, ``sts_ecc_fatal`` cleared at the resync

Core reset
----------

A core reset loses everything in the block: the words in the input buffers, the
operations in flight, every entry, the results not yet transferred and the
records not yet transferred. The host side is reset with the core and drops its
records at once. A result or record that is presented when the reset begins
may be withdrawn without a transfer. Every register returns to its reset value.

When ``rst_n`` rises, the block waits for its pipeline to settle and then issues
a resync. The resync flushes every entry, clears the record count, the
acknowledged value and the record history, and makes a resync record with
generation 0, cause 1 and resync number 0. The input ports open in the cycle
after the resync is issued, and ``lkp_ready`` and ``pst_ready`` rise at the
19th ``clk`` edge after the reset ends, counting the first edge that samples
``rst_n`` high as the first. A release too close to an edge for the reset
synchronizer can add one edge. A word offered in the first cycle after the
reset ends therefore sees ready at 0 and waits, with nothing lost. Once the
ports are open, lookups wait until software sets ``enable``, and every post is
dropped until software writes resume (see Resume).

Host reset
----------

A host reset drops every record in the record FIFO and in the host side's
output buffer. The core carries on with what it has accepted, and results are
never lost by a host reset. The core sees ``hst_rst_n`` through a two-flop
synchronizer, so the input ports close two ``clk`` edges after it falls.
Counting the first edge that samples ``hst_rst_n`` low as the first,
``lkp_ready`` and ``pst_ready`` may still be 1 at the first and second edges
and are 0 from the third. A fall too close to an edge for the synchronizer can
add one edge. A word transferred before the ports closed, at those two edges
included, either finishes before the resync, with its result as usual and its record (if any) dropped, or is
accepted after the resync like a new operation. Which of the two happens is
free.

When ``hst_rst_n`` rises, the core issues the same resync with cause 2 and the
next resync number, and opens the input ports in the next cycle. The resync
also waits until the result of every lookup accepted before it has been
transferred on the result port, because a hit's result that reached software
after the resync record would describe a receive that software is about to post
again. With no result outstanding the ports open at the 19th ``clk`` edge after
the reset ends, as after a core reset. With ``res_ready`` held at 0 the resync
and the opening of the ports wait. The resync flushes every entry because
software has lost the
records that described them. Like a core reset's resync, it returns
``enable``, the seed and the posting sequence to 0, so that software answers
every resync record alike whatever its cause. Only an armed injection is kept.
``hst_rec_valid`` stays 0 until the resync record arrives, and that is always
the first record after a host reset, so a ready in the first host cycle after
the reset ends finds nothing. Once the ports open, lookups wait until
software sets ``enable`` again. Posts are
dropped until the resume write.

Both resets together
--------------------

When the two resets overlap, the block waits until both have ended and issues a
single resync. Its cause is 1 if the core was reset at all, and its resync
number is then 0. A reset that begins before the resync of an earlier reset has
been issued makes no resync of its own. The one resync has cause 1 and number 0
if either was a core reset, and otherwise cause 2 and the number one more than
the last resync's.

Resume
------

From a resync until the resume write that answers it, every post descriptor
(opcodes 1, 2 and 3) is dropped without a record, as a post behind an unread
reject is (see Generation and stale posts), and its generation acknowledges
nothing. Posts sent before the reset with an old generation therefore neither
enter the new numbering nor acknowledge the resync record unread. In that time
only a configuration write can acknowledge or resume, and only when it carries
the resync number of the last resync record.

The resync number is 0 after a core reset's resync, and each later resync adds 1
modulo 16. For example, a resume written in answer to resync 1 that is accepted
after resync 2 (a second host reset) leaves posting stopped and acknowledges
nothing. Software reads the record of resync 2 and writes resume with number 2.

The number restarts at 0 at a core reset. A resume written for a resync
numbered 0 that is still waiting outside the block through a core reset would
therefore resume the new resync too, so the post source must be reset with the
core. For the same reason software writes nothing to the post port after a core
reset until it has read the resync record: a write with resync number 0 made
before that would acknowledge, resume or fence against the new resync.


Revisions
=========

Both revisions behave as described above, with two differences in the respin.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Behaviour
     - Base revision
     - Respin
   * - Exact post against a lookup for the same bank
     - The lookup always wins.
     - After a waiting post has lost its bank to a lookup in eight cycles in a
       row, it wins the next cycle and that lookup waits.
   * - ``sts_ecc_corr[b]``
     - Constant 0.
     - Set when bank *b* reads a way whose word needed correction, whether
       or not that way matched, including the word of an exact post that the
       block then rejects or drops (see Memory errors). It is set no later
       than the result of the lookup that made the read and stays at 1 until
       a core reset.
