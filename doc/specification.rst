..
   ===========================================================================
   specification.rst  Function, sizes and margins of every unit
   ===========================================================================

#############################################
Alexandrite Payload Switch: Specification
#############################################

1 Design
========

The flight image is an eight-port gigabit Ethernet switch in one
LFE5U-85F-8 (CABGA381). A frame received on an RGMII port is checked by the
MAC, stored whole in ingress staging, looked up in the learned forwarding
table and admitted to the egress ring of every destination port that has room.
Admitted frames cross one 16-byte fabric bus at 93.75 MHz, packed back to back
behind an 8-byte internal header. The egress realigner cuts each beat at the
frame markers, rotates the pieces into each destination port's byte stream and
writes that port's 16 KB ring. A transmit reader per port sends each stored
frame through the transmit FIFO and the MAC. No unit edits a frame, so the
received FCS is transmitted unchanged.

The boundaries between units, their signals and the formats that cross them
are fixed in the unit interface chapter (Alexandrite Payload Switch: Unit
Interfaces). This document gives the function of every unit and derives the
sizes and margins. The ports, the register map and the host protocol are in
the interface document, the clocks and resets in the clock and reset plan, and
the protection against upsets in the radiation document.

The units of the customer's requirements map onto the RTL as listed in the
next table.

.. table::

   =========================================  ======================================  ==============
   Unit                                       RTL                                     Clock
   =========================================  ======================================  ==============
   RGMII MAC with CRC-32, FIFOs, counters     ``psw_port`` (eight)                    rx, fabric, tx
   Learned forwarding table                   ``psw_fwd_table`` in ``psw_ingress``    fabric
   Ingress packer onto the fabric bus         ``psw_ingress``                         fabric
   Egress realigner                           ``psw_realigner``                       fabric
   Egress buffers                             rings in ``psw_egress``                 fabric
   Queue manager and scheduler                ``psw_egress_qm``, readers              fabric
   Scrubber and error log                     scrub agents, ``psw_regs``              fabric, reg
   QSPI register bus and statistics           ``psw_qspi``, ``psw_regs``, statistics  qspi, reg
   Clock, reset and link supervision          ``psw_top``, ``psw_rst``, supervisor    sup
   =========================================  ======================================  ==============

2 Fabric bus
============

The bus carries one beat of 16 bytes per fabric cycle, 16 x 93.75 MHz =
1.5 GB/s. A frame that follows an idle bus starts at byte 0, and a frame that
follows another starts in the byte after its tail, so under load no byte of the
bus is lost to alignment. Every frame is preceded by its 8-byte header. The
load at full line rate on all eight ports is given in the next table, where a
frame of L bytes occupies L + 20 byte times on the wire (preamble, SFD and the
minimum gap) and L + 8 bytes on the bus.

.. table::

   ===========================================  ============  ============  ======
   Case                                         Frames/s      Bus bytes/s   Load
   ===========================================  ============  ============  ======
   64-byte frames, requirements' figure         --            1.125 G       75.0 %
   64-byte frames, with preamble and gap        11.90 M       0.857 G       57.1 %
   1,518-byte frames, with preamble and gap     0.650 M       0.992 G       66.1 %
   ===========================================  ============  ============  ======

The load (L + 8)/(L + 20) x 1 GB/s grows with L, so maximum frames give the
highest real load, 1,526/1,538 x 1 GB/s = 0.992 GB/s. The requirements' figure
of 1.125 GB/s is 1 GB/s x 72/64 and counts 64-byte frames without preamble or
gap. Its statement that this is three quarters of the bus checks out
(1.125/1.5 = 0.75), and it bounds the real load from above, so it is kept as
the budget. The bus drains a backlog at no less than 1.5 - 1.125 = 0.375 GB/s
and, at the real worst case, 1.5 - 0.992 = 0.508 GB/s.

Flow control is by credit. The packer holds 512 credits after a fabric reset,
one per beat of the realigner's receive buffer, and starts a frame only when it
holds ``ceil((len+8)/16) + 1`` credits, at most 97 for a maximum frame. The
realigner reads one beat per cycle and never waits, because ring space was
reserved at admission, so the credits never run short (margin 512 - 97 = 415
beats).

3 Ethernet ports
================

3.1 MAC receive
---------------

The MAC receive of each port runs on its PHY's receive clock. It captures RGMII
with IDDRX1F cells, strips preamble and SFD, checks the CRC-32 residue
(0xDEBB20E3) and the length (64 to 1,518 bytes including FCS), and discards
frames addressed to 01-80-C2-00-00-00 to 01-80-C2-00-00-0F. The bytes are
written to the receive FIFO three to a word, and the frame ends with an end
word that carries the status code of the unit interface chapter, section 3.
When a frame has several faults, one code is reported in the order phy_error,
runt, oversize, crc, reserved. A frame received while the port's PORT_ENABLE
bit is clear, or while the port is isolated, is discarded before any check and
counted nowhere.

3.2 Receive FIFO
----------------

The receive FIFO is one 512 x 36 block RAM holding 35-bit (35,28) SECDED words,
written at the receive clock and read at the fabric clock. Its binary pointers
are triplicated, and each side computes one shared next state from its own
vote. Each copy drives a plain Gray register of its own, loaded from that
vote, which crosses in a two-flop synchronizer of its own, and the other side
votes the three synchronized copies (the clock and reset plan, section 2). The four
output slots are distributed RAM. The fabric side pops one word, three bytes,
per cycle, which is 281 MB/s against the 125 MB/s that arrive, so in normal
operation it holds only the few words that arrive while the port's staging
halves wait for their writes. Its depth of 1,536 bytes is sized for the
staging wait of section 4.1.

A word moves to the ingress in a cycle in which ``rxf_valid`` and ``rxf_pop``
are both high. Neither signal depends on the other in the same cycle.
``rxf_valid`` and the word are formed from the FIFO's voted state, its output
slots and the port's flags for a cut frame and an uncorrectable word.
``rxf_pop`` is the pop flop of copy 0 of the ingress input buffer's control
(section 4.1), with no logic between the flop and the port. The ingress
therefore asks for a word before it sees whether one is presented, and a pop
in a cycle in which ``rxf_valid`` is low moves nothing and changes no state of
the port. The signals and their timing are listed in the unit interface
chapter, section 3.

3.3 Transmit FIFO and MAC transmit
----------------------------------

The transmit FIFO has the same word and RAM, written at the fabric clock and
read at the transmit clock. The MAC starts a frame when the FIFO holds the
frame's end word or 22 words, which is at least 64 bytes, sends preamble and
SFD, the frame including its received FCS, and a gap of at least 12 bytes.
Once started, a frame is fed by its transmit reader at up to 3 bytes per fabric
cycle, 281 MB/s, and the reader is granted at least one ring read in eight
cycles, 187.5 MB/s (section 6.3), so the FIFO cannot underrun at 125 MB/s. A
word with the abort flag, or with a double-bit error, makes the MAC send every
following byte of the frame with TX_ER and invert the FCS. The MAC checks the FCS of every frame it sends and
counts a mismatch in tx_fcs. The FIFO holds 1,536 bytes, more than a maximum
frame (1,518 bytes, 506 words).

The MAC keeps two FIFO words ahead of its bytes. Its pop is a bit of its
triplicated control, set a cycle ahead from the word buffer and the frame
state, so the FIFO's read state sees only the bit's voter. The bit is never
set in the cycle after a word was taken, because that word's end flag is
known only once the word is in the buffer. A word can therefore be taken every
other cycle, against one word in three cycles that the bytes use. Nothing is
taken past an end word, and no cycle is added between the start rule and
TX_EN.

``txf_ready`` is the output of a flop in the port with no logic after it. The
flop is loaded with the FIFO's ready for the next cycle, formed from this
cycle's state and write, or, while the rest of a frame is dropped after a
transmit reset, with the FIFO's run flag. The FIFO therefore takes a word in
every cycle in which ``txf_ready`` is high, and a word moves in a cycle in
which ``txf_valid`` and ``txf_ready`` are both high. A write into the FIFO
also needs the FIFO's own voted ready. The flop's ready stops two words short
of that ready, so the FIFO holds at most 510 words in normal operation and an
upset of the flop to 1 while the FIFO is open still finds room.

4 Ingress
=========

4.1 Staging
-----------

Staging is one 1K x 144 RAM in true dual-port mode, two 1K x 72 halves under
(72,64) codes. Each port owns 128 words, 2,048 bytes, used as a circular FIFO.
A frame is stored from byte 8 of its first word, so bytes 0 to 7 are the header
slot that the packer fills, and it takes ``ceil((len+8)/16)`` words, 96 for a
maximum frame. Port A takes the fill writes of the eight ports, one 8-byte half
per cycle and half, in rotating order. Each arbiter picks a cycle ahead, from
what the state requests in the next cycle, and registers its pick. A pick is
granted only if the port still requests, and a port picked in one cycle is left
out of the next pick, so a half waits at most nine cycles. Port B takes the
packer's reads and the scrub steps. The scrub agent uses port B only in a cycle
in which the packer neither reads nor holds an admitted frame that could start,
so its address select does not wait for the packer's start decision. A word is
freed as soon as the packer has read it, not when the whole frame has left.

Each port's words reach the fill through an input buffer of two words and a
spare slot. The receive FIFO's ``rxf_pop`` is a flop of the ingress with no
logic after it, and it does not depend on ``rxf_valid`` of the same cycle. A
pop is asked for when the words held after the cycle, counting the word that
the current pop may bring, leave a slot free, so two slots carry one word per
cycle. The fill takes only the buffer's head word, at the earliest one cycle
after it left the receive FIFO. Whether the head word may be taken is decided a
cycle ahead for every word count. The decision counts a half granted in that
cycle as still pending and a frame end written in that cycle as still waiting,
so it can hold a word back for one cycle but never takes one that the rules of
this section refuse. The buffer's slot flags and pop are triplicated and its
words are held once. The spare slot takes the word that an upset pop flop
brings unasked, and a pop withheld by an upset stores nothing, so no word is
lost or taken twice. While a port is isolated its buffer is emptied, the words
that still arrive are discarded and the pop is held high, so the receive FIFO's
contents and the partial frame in staging are discarded as the clock and reset
plan (section 3) states. A fabric reset empties every buffer.

When a port's area has no free word, its fill waits and the bytes stay in the
receive FIFO. It never drops a frame for lack of staging space while the
receive FIFO has room. The worst wait is the one of section 9.2: a port's
maximum frame that is last of eight simultaneous commits is read from
7 x 95.375 beats after the first frame started on the bus, about 7.6 us after
its last byte. The port's next frame begins 20 byte times (0.16 us) after that
last byte and fills the 32 free words (504 bytes) by 4.19 us, so until 7.6 us
another (7.6 - 4.19) us x 125 MB/s = 426 bytes, 142 words, wait in the receive
FIFO. The FIFO holds 512 words, a margin of 370 words. Dropping the frame at
that point instead would lose frames at full load without any oversubscribed
egress.

4.2 Commit
----------

A frame commits when its end word shows no error and its length is legal. A
port has at most one frame waiting to commit, and waiting commits form one
queue of eight in the order in which their last half-words landed in staging.
Each commit is looked up and then learned in the forwarding table (section
4.3), which gives the destination mask and the commit event. The frame then
enters the commit-order queue. The commit-order queue holds 256 frames. A
minimum frame takes 5 staging words, so a port holds at most 25 committed
frames and the eight ports at most 200, a margin of 56.

The destination and source addresses of a frame are taken from its staging
writes and registered when its commit is pushed. A waiting commit is held in
two distributed RAMs per copy, one for its port and length and one for its
two addresses and their table sets, which are hashed before the write. The
three copies are voted on the read, and the oldest waiting commit waits for
the table in registers. The address registers of the push and of the oldest
commit are triplicated like the rest of the control state (radiation
document, section 2.1).

Each copy of the queue is one 256 x 29 block RAM under a (29,23) code, with
the empty-mask flag, source, length and mask in the 23 data bits. An entry is
written in the cycle after its lookup result and read through the RAM's
output register and one more, so the packer can take it from the fourth
cycle after the result. The three code words are voted before the decoder.

The sequence number of each port counts its commits from 0 after a fabric
reset, modulo 65,536. A frame whose lookup mask is empty is counted in
rx_filtered and freed from staging without an admission request.

4.3 Forwarding table
--------------------

The table has 512 sets of four ways in eight block RAMs, read as one 512 x 288
word per set. The set index and the entry layout are in the unit interface
chapter, section 5. Each 64-bit entry carries its own (72,64) code.

Every access goes through one pipeline of five stages: I (issue), R (read),
D (syndrome), C (correction, compare and victim) and W (decision and
write-back). In each cycle stage I chooses one access in this order of
priority: the learn of the last looked-up commit, the lookup of the oldest
waiting commit, a host access, an age step, a scrub step. The access is issued
only when no access to its set is in R or D, and while it waits nothing else
is issued. A lookup gives its mask in W, four cycles after its issue. A frame
whose DA has the group bit set is flooded without a lookup access, and a frame
whose SA has the group bit set is not learned, but each still takes its cycle
in stage I with nothing issued.

An earlier access to the same set that is in C or W is bypassed. In R, an
access whose set is in W takes that access's write code into D instead of the
block RAM's word. Otherwise, if its set left W in the previous cycle, it takes
a registered copy of that write code, because the block RAM can return the old
word for a read issued on the edge of the write. The code of every table
access in W is bypassed, whether it is written or not, so each access sees the
set as the earlier one left it. The set compares for both selects are made in
stage I, like those of the stall.

A host, age or scrub access that has waited 32 cycles as the candidate goes
ahead of the next lookup, but never ahead of a pending learn. The count is
held in the triplicated issue state and cleared when such an access issues.

A learn writes only its own way, and a host write or invalidation only its
(set, way), though both pass through the pipeline to be ordered with every
other access. An age step and a scrub step write the whole set. With these
rules every lookup returns what it would if each access were applied whole in
issue order, two learns of one address create one entry, and a host write, age
step or scrub step in flight on a set never undoes another access to it.

An access has left D three cycles after its issue, so every access issues at
most three cycles after the table access before it, for any addresses. A
commit therefore takes at most 6 cycles, the worst case being a lookup and a
learn in one set followed by the next lookup in the learn's set. A 64-byte
frame takes 84 byte times on its port, so eight ports at line rate bring one
commit every 84 ns, or 7.875 fabric cycles. A maintenance access goes ahead of
a lookup at most once in 33 cycles and delays the commits by at most 3 cycles,
so at full load a commit takes at most 6 x 33 / 30 = 6.6 cycles. A host, age
or scrub access waits at most 37 cycles as the candidate: 32 before it goes
ahead, 3 for the learn of a lookup issued in the last of them, and 2 while that
learn is in R and D. The steps of a flush or an age sweep are candidates one
after another, so each issues at most 38 cycles after the one before. The
resulting figures are given in the next table.

.. table::

   ==============================================  ==============  ===========
   Figure                                          Cycles          Time
   ==============================================  ==============  ===========
   commit, any addresses                           6               64 ns
   commit at full load, maintenance at its bound   6.6             70 ns
   commit of 64-byte frames on eight ports         7.875           84 ns
   wait of a host, age or scrub access             37              0.39 us
   age sweep or flush of 512 sets at full load     512 x 38        0.21 ms
   ==============================================  ==============  ===========

These rules were checked with the forwarding pipeline model
(``model/murphi/fwd.m``, run record ``runs/model_fwd.md``, section 7 for the
bypass and the maintenance wait) at 2 sets of 2 ways, 2 ports and three
learnable addresses, with a wait of 2 cycles in place of 32 and its bound of
7 cycles asserted. Without the stall in R and D the model finds four failures:
a lookup behind a station move returns the old port, two new addresses learned
into one set overwrite each other, and an age step undoes a host write or a
scrub step undoes an age step. Without the bypass from W a lookup behind a
station move returns the old port, and without the bypass of the write code
that left W so does a lookup issued on the edge of that write. Without the
priority of a waiting maintenance access a scrub step behind lookups and learns
of its set waits past its bound. Each is a directed case in ``tests/cases``
(``model_fwd_move.txt``, ``model_fwd_victim.txt``, ``model_fwd_host.txt``,
``model_fwd_scrub.txt``, ``model_fwd_left.txt``, ``model_fwd_wait.txt``). The
model leaves out ECC, host reads and flushes, the enables and the flooding
mask, the age and scrub pacing and the commit rate. No passing run combines
three frames with the host, age and scrub requesters, because that state space
did not fit.

The rules of the table are those of the reference model and are listed in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Operation
     - Rule
   * - lookup
     - A group DA floods, a hit gives the entry's port, and a miss floods.
       Flooding reaches every enabled, not isolated port except the source. A
       hit on the source port gives an empty mask. When several ways hold the
       DA, the lowest way wins.
   * - learn
     - Only a unicast SA is learned, and only with learning enabled. A hit on
       the same port clears the age of a dynamic entry and leaves a static
       entry unchanged. A hit on another port moves a dynamic
       entry and clears its age, and leaves a static entry alone. A miss takes
       the first invalid way, else the dynamic way with the highest age (the
       lowest such way), else nothing.
   * - age step
     - One set per step. Every valid dynamic entry with age 3 is invalidated,
       and every other valid dynamic entry has its age raised by one.
   * - age sweep
     - 512 age steps, one sweep every AGE_TIME / 4 (AGE_TIME periods of a
       quarter second, 12,500,000 register cycles each), so an idle entry
       expires between 3/4 and 1 times AGE_TIME after its last refresh. AGE_TIME 0
       stops ageing.
   * - host access
     - Read, write, flush of the dynamic entries, invalidation of one entry
       (the interface document, TABLE_CMD).
   * - scrub step
     - One set per step. The set is read, corrected and written back. An
       entry with a double-bit error is written back as an all-zero entry,
       which is invalid and has valid check bits, so its station is learned
       again. Any other access that finds an error in its set writes the set
       back in the same way.
   * - invalidation
     - Only the valid bit is cleared, so a host read still returns the old
       address, port and age.

4.4 Admission and packer
------------------------

The packer serves the commit-order queue oldest first, and ties within one
cycle follow a rotating port order. The head is copied into registers and the
queue's read pointer moves in the next cycle. The next head leaves the block
RAM two cycles after that, so at most one frame leaves the queue in three
cycles. For the frame at the head it requests
admission from the queue manager with its length, mask, source and sequence
number. The queue manager grants port *p* when ``len + 8 + 16 <= free[p]``.
Every ring starts with ``free[p] = 16384``, a grant subtracts ``len + 8`` in the
cycle after the acknowledgement, and the transmit reader adds ``len + 8`` back
when the frame's last word has been read. No request is decided in the cycle
after an acknowledgement, because the acknowledgement empties the queue
manager's request register, so every decision sees every earlier grant. The
subtraction is kept out of the decision's cycle for timing. The extra 16 bytes keep the padded
last word of a frame from reaching the first word of the oldest unread frame.
A port without room is removed from the mask and counted in its egress_drop.
This rule alone decides every egress drop, and the acknowledgement cycle is the
admission event that the reference model checks.

A frame whose grant is empty is freed from staging without using the bus.
Otherwise the queue manager pushes the admission record ``{granted, len, src,
seq}`` into the admission FIFO, which is triplicated and holds 128 records.
Records leave it as the realigner takes them. The credits bound the frames
between admission and realigner to those that touch 512 beats of receive
buffer, at most 115 minimum frames of 72 bytes, plus one admitted frame waiting
in the packer, so 128 records leave a margin of 12.

The packer reads the frame from staging, writes the header into its slot, packs
the frame behind the previous one and drives the bus with the markers of the
unit interface chapter, section 4. A double-bit error in a staging word sets
``bus_abort`` on the frame's tail beat and counts rx_ecc at the source port.
The packer keeps the bus busy from one frame to the next while frames are
waiting, so admission of the next frame overlaps the transfer of the current
one.

5 Egress realigner
==================

The realigner writes the beats of the receive buffer (512 x 144, (144,135)
code, 128 data bits and the 7 marker bits) into the eight rings. It has two
lanes. Lane 0 holds the state of the frame that closes in the current beat and
lane 1 the state of the frame that opens in it: destination mask and remaining
length, both triplicated. The lane state is taken from the admission record at
the head of the admission FIFO, which is available before the frame's first
beat, so the framing never depends on the bus data.

Each port has one rotator. It rotates the whole beat by the port's fill minus
the start of the first piece bound for that port, and byte masks pick the
pieces of lane 0, lane 1 or both, which are adjacent in the port's stream. The
rotated bytes are merged into the port's partial word, held in registers. A
filled partial word is written to the ring on port A. When a frame ends inside
the partial word, that word is written padded with zeros on port B and kept as
the pending word, and the next bytes for the port are merged into it and
written to the same address again. A port can need both writes in one beat,
when its fill plus the closing piece exceeds 16 bytes. Each port's ring is
written as a byte stream from byte 0 after a fabric reset.

The per-port loop of fill, rotation, merge and write-back closes in one fabric
cycle. The lane state gives each beat's cut and close from the record's
remaining length, and each port registers its byte counts for the beat (total,
lane 0, first byte, frame end) one cycle ahead of the beat data. The rotator's
selects therefore come from registers, and only the voted fill, one 5-bit
addition and the choice of the word pointer or its increment remain in the
loop.

The realigner checks the header that arrives on the bus (CRC-16, and mask,
length, source and sequence against the record) and the markers against the
record's length. On any mismatch, or on a double-bit error in a receive buffer
word of the frame, it keeps the record's framing, still writes ``len + 8`` bytes
to every port of the record's mask, publishes the frame's descriptors with the
abort status and counts ring_abort at each of those ports. The ring space
reserved at admission is therefore returned by the transmit readers in every
case. A descriptor ``{start, len, abort}`` is published in the cycle after the
frame's last ring write.

6 Egress buffers, queue manager and scheduler
=============================================

6.1 Rings
---------

Each port's ring is 1,024 words of 16 bytes in eight 1K x 18 block RAMs in true
dual-port mode, two (72,64) codes per 144-bit word. Port A takes the full-word
writes. Port B takes, in this order of priority, the pending-word write, the
transmit read and the scrub step. A transmit read of a word that port A writes
in the same cycle waits one cycle, because the block RAM returns undefined data
on a cross-port collision.

The ring holds ten maximum frames. Ten frames of 1,526 bytes with their headers
take 15,260 bytes, and the tenth is admitted when 16,384 - 9 x 1,526 = 2,650
>= 1,526 + 16. An eleventh would need 1,542 bytes against the 1,124 left.

6.2 Descriptor FIFOs
--------------------

Each port has a descriptor FIFO of 256 entries in the lower half of a 512 x 36
RAM under a (36,29) code. The upper half is kept for the second list of the
VLAN release. The fewest bytes a frame can take from the ring is 72, and the
admission rule stops at ``free < 88``, so a ring holds at most
1 + floor((16,384 - 88)/72) = 227 frames, a margin of 29 descriptors, so
8-bit FIFO pointers never meet a full list.

Each port registers its RAM word next to the RAM. The eight ports share one
(36,29) decoder and take it in turn, one cycle each, under a triplicated
3-bit slot count. A port's word is selected in its slot, decoded in the next
cycle, and in the cycle after that the reader's frame set-up is computed from
it (release size ``len + 8``, start, first word address, word count, first
rotation and chunk, and the flags of the first word and the last word). The
head registers of the port load in that cycle. The reader leaves its wait on
the first head load from the fourth cycle after its pop, so a descriptor
reaches it 5 to 12 cycles after the pop.

Every register between the RAM and the reader is either covered by the code
or triplicated. The word registered next to the RAM is still a code word, so
one flip in it is corrected by the decoder and reported as a corrected read
of that descriptor RAM. The flag that loads it, the picked word ahead of the
decoder and the decoded start, length, abort and error flags are triplicated
with one shared next state voted in copy 0 (``u_read``, ``u_code``,
``u_field``), like the head. A flip in any of them would otherwise reach all
three head copies unchecked, or hand the previous descriptor to the reader a
second time. Decoding late from check bits carried to the head was not
chosen, because the decoder and the set-up adders would then share one
cycle, whereas a voter adds one LUT level to each of two stages.

The not-empty flag that the reader sees is a triplicated register of the
FIFO (``u_ready``), loaded from the pointers and the cycle's push and pop,
so it equals the compare of the registered pointers without a compare ahead
of the route to the reader. A simulation-only check compares the two in
every cycle.

Each FIFO also keeps its tail, the ring byte after the last frame pushed
(``push_start + push_len + 8``), triplicated as ``u_tail`` and updated in the
cycle in which the write pointer moves. It is computed from the realigner's
descriptor ahead of the RAM, so it does not depend on the RAM's contents.

6.3 Transmit reader
-------------------

The transmit reader of each port takes the next descriptor, reads the frame's
words with a two-stage SECDED decode, skips the 8 header bytes and writes the
bytes into the transmit FIFO, three per word. A descriptor with the abort
status is released without reading the ring. A double-bit error in a ring
word is passed into the transmit FIFO as an abort mark from that word on. A
word that holds the end of one frame and the start of the next carries the
mark into both frames. The reader returns ``len + 8`` bytes to ``free[p]``
after the frame's last word has been read (the release event). A descriptor
with a double-bit error is handled as section 6.3.1 gives, and the port never
stops on it.

The readers share one ring read and decode path, which grants one read per
fabric cycle in rotating order. A port with a standing request is granted a
read within eight cycles, 187.5 MB/s, against the 125 MB/s it sends, unless
its turn is lost. A turn is lost in two cases. A scrub write-back masks its
ring for one cycle, in which the rotation can pass the ring, and an issue
blocked by a realigner write restarts the rotation at the blocked ring. The
egress smoke test checks the eight cycles between such events and saw a
longest wait of 12 cycles overall (seed 1, commit 99a5061). With 64-byte
frames on every port a reader needs at most six words per 84 byte times, so
the eight readers use at most 76 % of the read cycles.

A read is chosen among the rings one cycle before it is issued. Each reader
sends the next state of its read request, and the read engine registers it
beside its arbiter, so the choice is made from registers alone and a
request counts in the cycle after the reader makes it. The arbiter is
triplicated with a next state of its own in each copy. A pre-granted ring is
masked in the issue cycle and in the cycle after it, in which the reader's
request does not yet count the grant. The word is registered next to its
block RAM, because the RAM's clock-to-output takes 4.1 ns of the cycle, then
selected among the eight rings into a register of the engine, decoded and
rotated into a third register, and registered in the reader. A word whose
read is issued in cycle u is therefore in the reader's
landing register in cycle u+6.

A returned word lands in the reader's landing register and moves on to its
current-word register in a cycle in which that register is empty. The move
is decided from registered flags alone, because it enables all 128 flops, so
a reader spends at most seven cycles on a word (six chunks and the move),
within the eight cycles of its read slot.

6.3.1 Descriptor with a double-bit error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor with a double-bit error has no usable start, length or abort
status. The reader therefore keeps its own stream position ``pos``, the ring
byte at which the frame after the last good descriptor starts, triplicated
with one shared next state (``u_stream``, with the flag ``lost`` and the
registered target and distance of the return below). It is 0 after a fabric
reset, like the realigner's write position, and it is set to
``start + len + 8`` whenever the reader takes a good descriptor, with or
without the abort status. For such
a descriptor ``start`` equals ``pos``, and a simulation-only check in the
reader prints an error when they differ.

A descriptor read with a double-bit error is handled by the following rules:

- The frame of that descriptor, and only that frame, is not sent, whether it
  was a good frame or one stored with the abort status. The reader sets
  ``lost``, clears the shared-word abort flag that the frame would have
  taken, returns to idle and pops the next descriptor. Nothing is released
  yet.
- The drop is counted once, as an uncorrectable read of the port's
  descriptor RAM (RAM 27 + p) in ECC_LOG, with ECC_LAST and the memory alarm
  set. No port counter moves for it. A frame that the realigner had stored
  with the abort status has already counted ring_abort.
- While ``lost`` is set and the reader holds the next descriptor with a good
  code (abort status or not), it first returns ``(start - pos) mod 16,384``
  bytes, which is exactly ``len + 8`` of every frame skipped since the last
  good descriptor, and then handles that descriptor as usual.
- While ``lost`` is set, the reader is idle and its list is empty, it returns
  ``(tail - pos) mod 16,384`` bytes in the same way. The space of a skipped
  frame therefore comes back as soon as the port has nothing else to send,
  however long the next frame takes to arrive, and a double-bit error in the
  last descriptor before the ring drains leaves the ring empty with
  ``free[p]`` at 16,384. A frame whose ring writes have started but whose
  descriptor is not yet pushed lies beyond the tail and is not touched.
- Descriptors with double-bit errors in a row are each skipped and counted,
  and one return covers all of their frames. The amount can exceed the 11
  bits of a release, so it is returned in releases of at most 1,024 bytes,
  and ``pos`` advances with each. Each release takes three cycles. The
  target (``tail`` or ``start``) is registered in the first, the distance to
  it in the second, and the release is made from those registers in the
  third, so that neither the descriptor FIFO's outputs nor the subtraction
  reach the release registers. A held target stays valid for the release,
  because a head in its wait does not change and a frame pushed to an empty
  list starts at the held tail. A return of at most 16,383 bytes takes at
  most 16 releases in 48 cycles, and it lies on the path of a frame only
  after an error.
- An abort descriptor ahead of a skipped frame is released as usual and moves
  ``pos`` past its frame. An abort descriptor after skipped frames first
  returns their space and then its own ``len + 8``.

Releases stay in admission order, and the releases of a port add up to the
``len + 8`` of its admitted frames, so the free-space invariant of section 6.4
holds with a skipped frame counted as unreleased until the release that
passes its last byte. The reference model applies the same rule
(``descriptor_lost()``), and phase 9 of ``tb/unit/egress_smoke`` checks each
case above on port 1, release by release. The fault campaign's runs
``ram_double_desc`` inject double-bit errors into the descriptor RAM of every
port under traffic (``runs/fault_injection.md``, section 7). The ring
protocol model of section 6.4 contains no descriptor errors.

6.4 Ring protocol
-----------------

The rules of the ring were settled with the egress ring protocol model
(``model/murphi/ring.m``, run record ``runs/model_ring.md``) before the
realigner and readers were written, and are the following.

A port's frames form one byte stream in its ring, each frame starting at the
byte after the previous frame's last byte. The queue manager's allocation and
the realigner's write position both advance by ``len + 8`` for every granted
frame, aborted frames included, so a frame's first byte always lands at its
descriptor's start. At every cycle ``free[p]`` plus the sizes of the port's
unreleased frames equals 16,384, counting a grant from the cycle in which it
is subtracted, and frames are released in admission order.

A word that fills is written on port A. The word that holds a frame's last
byte, if it is not full, is written on port B with zeros past the frame's end
and stays the partial word, and the next frame's bytes complete it and write it
again on port A. No frame starts and ends in one word, so a port B write
happens only at a frame end, and one beat gives a port at most one port A and
one port B write, to adjacent words. The pad of a frame end covers at most 15
bytes, so the 16 bytes of admission slack keep it off the oldest unread frame
with one byte of margin. In the model a slack of one word less one byte still
passes and one word less two bytes fails.

A transmit read of a word waits one cycle while port A writes that word, which
happens whenever the next frame completes the last word of a frame being read,
and it waits for a port B write in the same way. An abort descriptor is
released in the cycle in which the reader takes it. When a frame's last word
holds a double-bit error and the frame does not end on a word boundary, the
reader keeps a flag and starts the port's next frame aborted, even if that
word has been rewritten since.

A scrub step reads a word in a port B slot that pending writes and transmit
reads leave free. It is abandoned when a port A or port B write reaches the
word in any cycle from the read through the write-back, both included, so a
port A write in the read cycle counts. It never writes back a word read with a
double-bit error.

The model is scaled down by four (4-byte words, a 4-word ring, frames of 2 or
3 words, at most four frames per run). It leaves out the packer, the receive
buffer, the lanes and rotators (reduced to a byte stream), single-bit errors,
register upsets, the reader's decode pipeline, the transmit FIFO, the scrub
pacing and any bound on the time to drain. Its two-port run admits three
frames, has no upset and scrubs one port, because two scrubbed ports did not
finish within 300 s. Each of its three counterexamples (no slack, no scrub
abandon, a read that ignores a port A write) is a directed case in
``tests/cases``.

7 Scrubber, error log, register bus and statistics
==================================================

7.1 Scrub agents
----------------

Every resident RAM has a scrub agent in its own clock domain: the forwarding
table, staging, each of the eight rings and the statistics RAM. An agent takes
one step per scrub tick, in the first cycle after the tick in which its RAM has
a free slot. A step reads one word (one set for the table), corrects it and
writes it back on the same port. The statistics engine writes back only a word
in which it corrected an error, which protects as well. The step is abandoned if any functional write
reaches the word between the read and the write-back, because writing back
would undo the newer data, and the word is never rewritten when it holds a
double-bit error, which would hide the error under fresh check bits. In both
cases the agent moves to the next word. It never writes a word in a cycle in
which the other port reads it.

The agents of the eight rings step at one common address. A tick starts a
step in every ring, and the address moves on in the cycle after the last of
the eight steps has written its word back or found a double-bit error. A ring
step that is abandoned is repeated at the same address. A tick that arrives
during a walk is held until the walk ends, and at most one tick is held. A
walk needs eight slots of the shared read path against the 1,023.75 fabric
cycles between ticks, so the ring pass time in the table below holds while
every walk ends within one tick period.

The FIFO-type RAMs (receive FIFOs, transmit FIFOs, realigner receive buffer,
descriptor RAMs and the three copies of the commit-order queue) have no
agent. Every word of such a RAM is written by traffic before it is read, and a
word is read at most once after each write, so an upset in a word that holds
no data is overwritten before it can be read, and a word that holds data stays
there for at most the time to drain its FIFO (131 us for a full ring's
descriptors at line rate). This is an interpretation of the requirements' rule
that every word is rewritten once per 100 ms. A FIFO word that traffic does
not reach (an idle port) is not rewritten at all, and an upset in it is never
read. The commit-order queue is shared by all ports, so traffic on any port
rewrites all 256 words of every copy, within 0.4 ms at full load. Its three
code words are voted ahead of one decoder, which outvotes an error of any
weight in one copy, so the queue has no ECC_LOG number (radiation document,
section 4.1).

The register domain sends ``scrub_tick`` once every 546 register cycles
(``SCRUB_PERIOD`` of ``psw_regs``), which is 10.92 us or 1,023.75 fabric
cycles. The statistics engine takes its step from the same count in the
register domain. The resulting pass times are given in the next table.

.. table::

   ===================  =========  ========  ==========  ================
   RAM                  Steps      Clock     Pass        Ticks that may be
                        per pass                         lost in 100 ms
   ===================  =========  ========  ==========  ================
   forwarding table     512        fabric    5.59 ms     94 %
   staging              1,024      fabric    11.18 ms    88 %
   ring (each)          1,024      fabric    11.18 ms    88 %
   statistics           256        reg       2.80 ms     97 %
   ===================  =========  ========  ==========  ================

One hundred milliseconds hold 100 ms / 10.92 us = 9,157 whole ticks, and a pass
takes at most 1,024 steps, so a RAM meets the requirement while at least as
many ticks as it has steps find a free slot. The last column is 1 - steps /
9,157. A tick is lost only when the port that the agent uses stays busy from
one tick to the next. The staging agent waits for a cycle in which the packer
neither reads nor holds an admitted frame. At line rate the bus is idle at
least a third of the time, and an admitted frame waits to start only for a
few cycles after its admission or while credits are short, so most of those
cycles are free. The eight ring agents take their reads
through the readers' shared read path (section 6.3), each after its own reader,
and that path is busy at most 76 % of the time, so at least a quarter of the
cycles of every tick interval are free on average. A table scrub step waits at
most 37 cycles behind lookups and learns, at any load and for any addresses
(section 4.3). Host accesses and age steps go ahead of it, so it loses ticks
only during a host flush or an age sweep, about 19 in the 0.21 ms that 512
steps can take at full load. The statistics
engine keeps a step that finds it busy until it is idle, and an addition takes
5 register cycles of the 546, so it loses a tick only under a host read or
addition rate far above any traffic. No RAM comes near the fraction of lost
ticks that it can afford.

7.2 Error log and alarms
------------------------

Every RAM reports corrected and uncorrectable reads in its own clock domain
(RAM numbers in the unit interface chapter, section 7). The register domain
counts them in ECC_LOG, records the RAM of the last uncorrectable error in
ECC_LAST and raises the memory alarm. The alarm lines are specified in the
interface document.

7.3 Register bus
----------------

The host reaches the register map through the QSPI slave. A transfer is
clocked by the host's SCK, so the slave keeps only its request toggles and the
completed write outside the chip-select clear, and the register domain answers
by toggles. The transaction format and the status byte are in the interface
document.

7.4 Statistics
--------------

The sixteen 64-bit counters of each port (the unit interface chapter, section
7) are held in one 256 x 72 RAM in the register domain under a (72,64) code.
Words 0 to 127 hold the totals. Words 128 to 255 hold, under the same code and
at the counter's index plus 128, the pre-counter value that the register side
took last for each counter.

Every event is first counted in a pre-counter in the fabric domain, 10 bits for
an event counter and 14 bits for a byte counter. The pre-counters run free and
are cleared only by power-on reset, so they need no load path and a fabric
reset loses none of their counts. A 1-bit flag per counter is set by each event
and cleared when the scanner takes that counter. The scanner steps through the
128 counters, skips those whose flag is clear, and moves the value of the next
one into the register domain by a four-phase handshake. It reads the flag of
a counter from a register one fabric cycle after stepping to it, which keeps
the 128-way select out of its next state.

The register side adds the difference between the moved value and the
last-seen word, modulo the pre-counter width, to the total. An addition reads
the last-seen word and the total back to back, writes the new last-seen value
while the total is decoded and writes the total last, which takes 5 register
cycles. A register-domain reset between the two writes therefore loses the one
delta instead of counting it twice. The RAM serves one operation at a time, in
the order power-on clear, host read, addition, scrub step, so nothing reaches a
word between a scrub read and its write-back. The power-on clear and the scrub
pass both walk all 256 words.

A move takes under 200 ns, so a pass over the 128 counters takes under 26 us.
The difference is exact while a pre-counter moves by less than its range
between two takes. Two takes of one counter are at most a pass and a register
clock stop of the forced failover (about 12 us, section 9.3, taken as 15 us)
apart, 41 us. An event counter sees at most 11.9 M events/s (egress_drop of
one port when all eight ports send to it), 488 events in 41 us, and its 10
bits hold 1,023. A byte counter sees at most 125 MB/s, 5,125 bytes in 41 us,
plus one frame of 1,518 bytes that is added at once, 6,643 bytes in all, and
its 14 bits hold 16,383. The statistics
unit bench (``make ctrl-smoke``, run record ``runs/ctrl_area.md``) measured a
longest pass of 23.04 us under full load with running host reads, and largest
deltas of 750 events and 3,805 bytes. Reading the low word of a counter latches
its high word.

8 Clock, reset and link supervision
===================================

Two PLLs run at all times, one on each 25 MHz reference, each with a 750 MHz
VCO. The fabric clock (93.75 MHz) leaves DCS0, and the register (50 MHz) and
transmit (125 MHz) clocks leave glitch-free fabric multiplexers. A supervisor
on the internal oscillator watches both references, both lock outputs, the
activity flags of the switched clocks and the eight receive clocks. It
declares a reference lost after 1 us without an edge, moves the switched
clocks to the other PLL and forwards again within 1 ms (section 9.3). A receive
clock that stops for 1 us isolates its port without stalling the others, a
pause shorter than 0.5 us never does, and
the port is admitted again once its clock has run for 1 ms. Every clock
domain has three reset synchronizers, and the power-on reset is the vote of
three counts on the supervisor clock. The clocks, crossings, resets and the
failover sequence are given in the clock and reset plan.

The power-up set-up of the PHYs through MDIO clears the pause advertisement in
register 4 of PHY addresses 0 to 7 and restarts auto-negotiation (the interface
document, section 6).

9 Budgets and margins
=====================

9.1 Buffers
-----------

Each buffer's depth is set against its worst-case occupancy in the next table.

.. table::

   =========================  ===========  ===========  =================================
   Buffer                     Depth        Worst case   Derivation
   =========================  ===========  ===========  =================================
   receive FIFO               512 words    146 words    staging wait of section 4.1
   ingress input buffer       3 words      2 words      one word per cycle behind a
                                                        registered pop, and a spare
                                                        for an upset pop (section 4.1)
   staging, per port          128 words    96 + 32      maximum frame and the next one's
                                                        first 504 bytes (section 4.1)
   pending commits            8            8            one per port
   commit-order queue         256          200          25 minimum frames per port
   admission FIFO             128          116          115 frames in 512 beats, one more
   receive buffer credits     512 beats    97 beats     one maximum frame and one beat
   ring                       16,384 B     15,276 B     ten maximum frames and 16 bytes
   descriptor FIFO            256          227          minimum frames in one ring
   transmit FIFO              512 words    506 words    one maximum frame
   =========================  ===========  ===========  =================================

9.2 Latency
-----------

The requirement is at most 10 us from the last byte of a frame on the receive
pins to the first byte of that frame on an idle port's transmit pins, at full
load. A port that ends a frame of L bytes can end its next frame of L' bytes
no sooner than L' + 20 byte times later, and (L' + 8)/(L' + 20) is at most
1,526/1,538. In any interval T the eight ports therefore commit at most
8 x 1,526 + 0.992 GB/s x T bytes with headers, while the bus moves 1.5 GB/s x
T, so the bytes committed and not yet on the bus never exceed
8 x 1,526 = 12,208, the value reached when eight maximum frames end together.
The worst case is thus a maximum frame F that is last of eight maximum frames
whose last bytes arrive together, one per port. The frames take
8 x 1,526 / 16 = 763 beats back to back. F's own transfer is the last 95.375 of
them, so the wait behind the other seven ports is 667.6 beats. Because staging
frees each word as it is read, a port's next frame never delays the commit of
the frames ahead of it (section 4.1).

The steps of F are given in the next table. The measured rows come from
copies of the unit smoke benches with a latency monitor added, run once and
not recorded in runs/. Budget rows are limits that the RTL must meet, and rule
rows follow from rules of this specification.

.. table::

   ========================================================  ======  ======  =======  ============
   Step                                                      Clock   Cycles  ns       Source
   ========================================================  ======  ======  =======  ============
   last byte at the pins to the end word at the fabric side  rx      --      144.0    measured (a)
   end word to the commit of the first frame                 fabric  26      277.3    budget (b)
   commit to the first beat on an idle bus                   fabric  16      170.7    measured (c)
   skew of the eight frames' landing in staging              fabric  10      106.7    budget
   seven other frames and F on the bus                       fabric  763     8,138.7  rule
   F's tail beat to its descriptor                           fabric  13      138.7    budget (d)
   descriptor to the 22nd transmit FIFO word                 fabric  69      736.0    rule (e)
   22nd word to TX_EN                                        tx      12      96.0     measured (f)
   preamble and SFD                                          tx      8       64.0     rule
   first byte through ODDRX1F                                tx      2       16.0     budget
   total                                                                     9,888.1
   ========================================================  ======  ======  =======  ============

The notes of the table are the following:

(a) ``tb/unit/port_smoke``: 125.3 ns at least from the sampling edge of the
    last byte to the end word at the FIFO's fabric side, over 28 frames with
    drifting clocks, plus the IDDRX1F cycle and one fabric cycle of phase.
(b) ``tb/unit/ingress_smoke`` gave 6 to 14 cycles from the end word's pop to
    the commit event with the stand-in forwarding table. The budget adds the
    five table stages, a stall of at most two cycles, one host, age or scrub
    access of at most three cycles that may go ahead of the lookup (section
    4.3), one cycle for the ingress input buffer,
    from which the fill takes the end word at the earliest one cycle after its
    pop, and one cycle for the fill's decision made a cycle ahead, which can
    hold the end word back once (section 4.1). With the input buffer and the
    forwarding table in place, the bench measures 12 to 30 cycles from the end
    word's pop to the commit event (seed 1), the upper figure with commits of
    other ports ahead of it in the pending queue.
(c) ``tb/unit/ingress_smoke``: 11 to 13 cycles from a commit on an idle bus to
    its head beat, with the bench's queue manager model, measured before the
    commit-order queue moved into block RAM. The three cycles that the queue
    holds an entry back (section 4.2) are added by count, not measured.
(d) ``tb/unit/realign_exhaustive`` measures 11 cycles from the tail beat to
    the last ring write at every frame end, and 12 when the tail beat held a
    double-bit error and waits for the next beat's head marker. The
    descriptor follows one cycle after the last write, so the budget is 13.
(e) ``tb/unit/egress_smoke`` gave 34 cycles at least, unloaded, before the
    descriptor RAM word was registered ahead of its decoder, which adds one
    cycle. The shared descriptor decoder adds 2 to 9 cycles (section 6.2),
    and the register at each ring's read port one more (section 6.3).
    At full load seven other readers can be ahead, so the bound is 19
    cycles to the first word, 7 cycles of waiting, up to six ring words for 64 bytes and the
    header at one read in eight cycles (40) and 3 cycles to write the last
    chunk. The decoder's triplicated registers add no cycle, because they
    take the place of single registers in the same stages, and the return
    of skipped space (section 6.3.1) follows only a descriptor error.
(f) ``tb/unit/port_smoke``: 84.2 ns at least from the write of the word that
    meets the start rule to TX_EN, plus one transmit cycle of phase.

The bound is 9.89 us, a margin of 0.11 us (1.1 %) on 10 us. The commits of
F and of the frames behind it in the pending queue may take longer than the
first one, up to 53 cycles for eight commits at 6.6 cycles each (section
4.3), but all of that time is
spent while the bus still carries the frames ahead of F. The worst case is
measured at the top level by ``tb/top/tb_tests.cpp``, test ``latency_worst``,
which fails above 10 us. Its full-length run on the RTL of commit 0e6655a
measured 9.133 us over 300 probes (runs/tb_full_0e6655a.md), inside this
bound. A first full-length run measured 15.18 us because the test let the
probing ports drift ahead of the others, so the probes met port 7 still busy
with an earlier probe; the test's probe gap was fixed, not the RTL.

9.3 Failover
------------

The requirement is that forwarding resumes within 1 ms after the primary
reference stops. The supervisor's steps are given in the next table for the
worse of the two cases, in which the failed PLL stops.

.. table::

   =========================================================  ===========
   Step                                                       Time
   =========================================================  ===========
   no reference edge for 103 supervisor cycles, two           1.05 us
   synchronizer flops and two registers (108 cycles)
   DCS0 and register multiplexer switched, transmit domain    0.52 us
   held in reset, old transmit gate given 54 cycles to drop
   switched clocks watched for two activity toggles each      10.02 us
   (1,035 cycles)
   stopped PLL: fabric and transmit domains held and          1.02 us
   multiplexer gates cleared, DCS forced 54 cycles later,
   105 cycles in all
   clocks seen running on the new PLL, DCS back to            0.7 us
   glitchless mode
   clocks seen running in glitchless mode, resets released    0.7 us
   frame in reception at the reset lost, then one maximum     24.6 us
   frame received (2 x 1,538 byte times)
   latency of that frame at full load (section 9.2)           9.89 us
   total                                                      48.5 us
   =========================================================  ===========

The bound is 48.5 us against 1 ms, with cycle counts
taken at the internal oscillator's nominal 103 MHz. At the slowest oscillator
(15 % slow) the 1,302 supervisor cycles take 14.8 us and the bound is 50.8 us. When the failed PLL keeps running, the
switched clocks show their toggles within about 0.7 us, the fabric domain is
not reset and forwarding continues about 2.2 us after the loss, with only the
frames in the transmit FIFOs lost to the transmit reset. No PLL relock is on the path. Configuration registers are cleared
only at power-on, so nothing has to be restored.

9.4 Block RAMs
--------------

The customer's budget is 116 block RAMs of the device's 208. The RAMs and their
codes are given in the next table.

.. table::

   ===========================  ========  ===============  =========  ======
   RAM                          Count     Organisation     Code       Blocks
   ===========================  ========  ===============  =========  ======
   receive FIFO                 8         512 x 36         (35,28)    8
   transmit FIFO                8         512 x 36         (35,28)    8
   forwarding table             1         512 x 288        (72,64)    8
   staging                      1         1K x 144         (72,64)    8
   commit-order queue           3         256 x 29         (29,23)    3
   realigner receive buffer     1         512 x 144        (144,135)  4
   egress ring                  8         1K x 144         (72,64)    64
   descriptor RAM               8         512 x 36         (36,29)    8
   statistics                   1         256 x 72         (72,64)    2
   total                                                              113
   ===========================  ========  ===============  =========  ======

The statistics need two blocks of the eight that the requirements give that
unit, because totals and last-seen values together (256 words) still fit the
depth of one 512 x 36 block. The commit-order queue takes three blocks that
the unit table does not give, one per copy, in place of about 1,900 logic
cells of distributed RAM (``runs/ingress_area.md``). The design uses 113 of
the 116 budgeted. The 144-bit rings and staging
run in true dual-port mode, where a block is 1K x 18, and the 29-bit, 36-bit
and 288-bit RAMs in simple dual-port mode, where a block is 512 x 36.

9.5 Logic
---------

The requirements' unit table sums to 47,400 LUTs, which equals its stated
total, and that is 56.7 % of the device's 83,640. The estimates include
triplication. The realigner's 9,000 include eight 128-bit byte rotators of four
stages, 8 x 128 x 4 = 4,096 LUTs.

The first synthesis of the whole image (``runs/synth_full_1.md``, commit
ffd040e) does not fit the device. The packer of nextpnr counted 88,076
TRELLIS_COMB cells against 83,640 (105 %) and placement stopped there. Each
unit was then synthesized alone. The measured cells are given in the next
table beside the customer's LUT estimates, with the later unit runs that
reduced them. A cell is one TRELLIS_COMB (a LUT4 or half a CCU2C), so it
compares with the customer's LUTs.

.. table::

   ==============================================  ========  ===========  ==========
   Unit (RTL)                                      Customer  Whole-image  Later unit
                                                   estimate  run          run
   ==============================================  ========  ===========  ==========
   eight Ethernet ports (``psw_port``)             18,400    25,560       12,200
   forwarding table and packer (``psw_ingress``)   5,500     19,500       10,727
   egress realigner (``psw_realigner``)            9,000     10,950       --
   egress buffers, queue manager (``psw_egress``)  6,700     20,300       11,791
   control units (``psw_ctrl``)                    7,800     10,400       6,614
   sum of the units                                47,400    86,710
   ==============================================  ========  ===========  ==========

The later figures are from ``runs/port_area.md`` (1,525 cells per port at
commit 656be3e), ``runs/ctrl_area.md`` (commit a1953bd) and
``runs/egress_area.md`` (commit 4fd475b), each unit synthesized alone. The
realigner's own record (``runs/realigner_ooc.md``, run
5) gives 10,096 LUT4 and 426 CCU2C, the same size as above. The control units
hold the register bus, statistics, supervision, scrub pacing and error log,
against the customer's 4,000, 1,000 and most of 2,800, because the scrub agents
of the table, staging and rings sit in the ingress and egress units. The
ingress figure is the TRELLIS_COMB count of its out-of-context run at commit
d63dfe6 (``runs/ingress_area.md``), about twice its estimate, and the egress
unit is 1.8 times its estimate.

The image does not fit the device yet. The whole-image run record sets about
70,000 cells as the size at which place and route can proceed with room, and
the units are being reduced with their function and protection unchanged. No
later whole-image synthesis and no place and route of the image are recorded.

9.6 Global clocks
-----------------

The device has 16 primary clock lines, and nextpnr gives every DCS input a line
of its own. The design uses 15, as listed in the next table.

.. table::

   ====================================  =====
   Net                                   Lines
   ====================================  =====
   receive clocks rx0 to rx7             8
   fabric clock of PLL A and of PLL B    2
   (DCS0 inputs)
   DCS0 output, fabric clock             1
   register clock, multiplexer output    1
   transmit clock, multiplexer output    1
   supervisor clock, OSCG                1
   QSPI clock                            1
   total                                 15
   ====================================  =====

A second DCS for the register clock would take three more lines, 17 in all, so
the register clock is switched by a fabric multiplexer like the transmit clock.
The four PLL outputs that clock the multiplexer gates (transmit and register
clock of each PLL) drive two flops and one LUT each and must stay on general
routing. The place-and-route record has to confirm that nextpnr promotes none
of them.

9.7 Figures of the requirements
-------------------------------

Where two figures of the requirements were compared, the results are as in the
next table. Where they disagree, the external figure is kept.

.. table::

   =================================================  =============================================
   Figures                                            Result
   =================================================  =============================================
   1.125 GB/s and three quarters of the bus           consistent (1.125/1.5), but the figure ignores
                                                      preamble and gap, and the real worst is 0.992 GB/s
   47,400 LUTs and the unit table                     consistent, the rows sum to 47,400
   47,400 LUTs and the device                         56.7 % of 83,640
   116 block RAMs and the unit table                  consistent, the rows sum to 116, and 113 are used
   ten full-size frames and 16 KB                     consistent, 15,276 of 16,384 bytes with slack
   about 110 pins                                     96 RGMII, 3 MDIO and PHY reset, 6 QSPI,
                                                      2 references, 3 alarms: 110
   125 MHz from 1 Gb/s over four DDR lanes            consistent, 1,000/(4 x 2)
   frames of 64 to 1,518 bytes and the VLAN release   a tagged frame of 1,519 to 1,522 bytes is
                                                      counted oversize until the VLAN release
   every word rewritten per 100 ms and FIFO RAMs      FIFO RAMs not scrubbed, see section 7.1
   a double-bit error never forwards corrupt data     a ring error found after transmission
                                                      started ends the frame with TX_ER and an
                                                      inverted FCS, so it is never received good
   =================================================  =============================================

10 The VLAN release
===================

The VLAN release honours the priority bits of a VLAN tag with a second egress
queue per port. The header's priority field carries the priority, frames may
be 1,522 bytes (1,530 with the header), the descriptor FIFO of each port gets
a second list in the upper half of its RAM, and the transmit reader serves the
high-priority list first. The ring is still one byte stream reclaimed in
stream order, so a high-priority frame that is sent early keeps its space until
every frame before it in the ring has been read.

10.1 Admission with a reserve
-----------------------------

With one admission rule for both priorities, low-priority traffic at line rate
keeps the ring below the 1,546 bytes that a high-priority maximum frame needs,
and every high-priority frame is dropped under congestion. A reserve *R* is
therefore kept for high-priority frames. A frame of size ``S = len + 8`` is
admitted as listed in the next table.

.. table::

   =============  ==========================
   Priority       Admitted when
   =============  ==========================
   low            ``S + 16 + R <= free[p]``
   high           ``S + 16 <= free[p]``
   =============  ==========================

Let *H* be the bytes of high-priority frames in the ring whose space has not
been released. Then ``free + H >= R + 16`` always holds: it holds at reset, a
low-priority admission leaves ``free >= R + 16``, and a high-priority admission
or release leaves ``free + H`` unchanged, while a low-priority release raises
it. A high-priority frame of size S is therefore always admitted when
``H + S <= R``, whatever the low-priority load.

Reclaim in stream order decides how large H can grow. A high-priority frame is
released only after the low-priority bytes ahead of it, at most
``16,384 - 16 - R``, have been sent, and the transmitter sends them only in the
time that high-priority frames leave free. With a high-priority share *r* of the
port's line rate, ``r/(1 - r) x (16,384 - 16 - R)`` high-priority bytes arrive
while those low-priority bytes drain, so H stays within R while
``r <= (R - S) / (16,368 - S)``. The choice of R is shown in the next table for
maximum frames (S = 1,530).

.. table::

   ========  ==============  ==============  ===============  ============
   R         Low-priority    High-priority   Ring total       High share
             frames alone    frames assured  (max frames)     sustained
   ========  ==============  ==============  ===============  ============
   1,530     9               1               10               0 %
   3,060     8               2               10               10.3 %
   4,590     7               3               10               20.6 %
   ========  ==============  ==============  ===============  ============

The reserve is R = 3,060 bytes. It assures two high-priority maximum frames (or
any high-priority frames of up to 3,060 bytes in all) against any low-priority
load, keeps ten maximum frames in the ring, and sustains high-priority traffic
of about 10 % of a congested port's line rate. A reserve of one frame would
assure a single frame and nothing after it, because that frame's space returns
only behind the low-priority frames. Beyond the sustained share,
high-priority frames can still be dropped while a port is congested with
low-priority traffic, and those drops are counted in egress_drop like any
other.
