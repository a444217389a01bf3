Link receiver
=============

``link_rx`` terminates the storage link in the image. It captures the eight
lanes, trains and checks lock, checks every item's CRC, holds data frames in
an 8 KiB frame buffer until their payload CRC has passed, grants credits,
and sends Command, Credit, Abort and Retrain messages on the return pair.
The encodings and rules are those of the storage link chapter. This chapter
describes the structure, the ports and the behaviour that the ports show.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``link_lane`` (8)
     - SCLK of its side
     - ``DELAYF`` and ``IDDRX2F``, bit slip onto the 0xF8 boundary
   * - ``link_side`` (2)
     - SCLK, ``clk_core``
     - ``ECLKSYNCB`` and ``CLKDIVF``, four lanes, byte deskew, dual-clock
       FIFO of 16 half words into ``clk_core``
   * - ``link_train``
     - ``clk_core``
     - side alignment, marker and clock watch, training, epoch and retrain
   * - ``link_framer``
     - ``clk_core``
     - item framing and CRC, frame buffer, release in link order
   * - ``link_credit``
     - ``clk_core``
     - credit manager for 512 connections, TXB free blocks of four ports
   * - ``link_return_tx``
     - ``clk_core``, right SCLK
     - message source, CRC, byte FIFO into the right SCLK, ``ODDRX2F``

Lane capture
~~~~~~~~~~~~

Each lane passes through ``DELAYF`` (fixed tap count, parameter
``DELAY_TAPS``) into ``IDDRX2F``, which delivers four bits per SCLK cycle.
The lane keeps the last 12 bits and looks for 0xF8 at bit offsets 0 to 3,
which together with the choice of SCLK cycle covers all eight positions. The
first marker sets the boundary and the marker 16 bytes later, in the next
training block, confirms it. The byte is put together from two nibbles of
the stream shifted by the boundary: the newer nibble is selected from the
last 12 bits, and the older one is the same selection one cycle earlier,
held in a register. The four marker compares and the byte are registered
before the lane's state machine sees them, so no more than two LUT levels
follow the register of received bits. A boundary therefore takes effect two
cycles after its marker was received, and the first byte after it is still
built with the old boundary. That is harmless, because only the marker 16
bytes later is looked at during the confirmation. A lane stays aligned until
the core asks for a new search. Once aligned, a lane delivers exactly one
byte every second SCLK cycle, with a flag that tells whether the byte is
0xF8.

Each lane writes its bytes in turn into a delay line of four bytes in
distributed RAM (two DPR16X4). Until the side is deskewed, a lane counts its
newest marker and the bytes that followed it, and gives the marker up once
four bytes are held. The side is deskewed when every lane holds a marker,
and from then on each lane is read as many places behind its write as its
marker was, which costs less than a four-way select of every byte. All lanes
of a side run on one clock and write once every second cycle, so the places
stay fixed and the side reads one 32-bit half word every second SCLK cycle
into its FIFO without any decision across the lanes. Each half word is
registered twice on its way to the FIFO, so that the net from the lanes at
the pins to the FIFO, which the placer draws towards the core, runs between
two flip-flops. This covers a skew of three byte times (40 ns) between
lanes of a side. A half
word lost to a full FIFO drops the side's lock.

Side alignment and lock
~~~~~~~~~~~~~~~~~~~~~~~

The core reads both side FIFOs. Until the sides are aligned, the side whose
head is a marker half word waits for the other, and the two are aligned when
both heads are markers. The side FIFOs are 16 half words deep, and their
full flag is registered on SCLK, which keeps the full compare off the write
enable but can hold the flag one cycle after a read. Lock is the two sides
deskewed and aligned.

The sides are paired on the first marker that each shows, and a training
block is 16 words long. The side whose marker comes first waits 16 words
minus the skew for the other side's marker of the wrong block, and from a
skew of 8 words on the two pairings cannot be told apart. The side skew must
therefore stay within 6 words (80 ns). With 7 to 11 words the receiver
never locks.

``link_train`` runs the states below. The epoch counts up by one at each
Retrain.

.. list-table::
   :header-rows: 1

   * - State
     - Return pair sends
     - Leaves when
   * - Flush
     - training blocks
     - frame buffer and credit manager are cleared, and no delivered report
       of the frame router is pending
   * - Train
     - training blocks, locked fill once the receiver locks
     - receiver locked and two words of the array's locked fill seen, then
       Retrain with the next epoch
   * - Wait for Slots
     - idle and markers
     - Slots of the epoch (to Up), or loss of lock or 5,760 cycles (64 us),
       back to Flush
   * - Up
     - messages, idle and markers
     - loss of lock, back to Flush

In Flush and Train only fill words and markers are looked at. Words with a
marker reset the marker watch. In Wait for Slots training fill is ignored and
any item other than Slots is a header error.

A lane that searches while the array is still sending items can take a false
byte boundary from item data, and it keeps that boundary until the core asks
for a new search. Train therefore asks both sides to search again whenever
the receiver has not locked for 5,760 cycles (64 us).

Framing and the frame buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between items, idle words are skipped, markers and fill are classified and
any other word is a header. A header must have a known type, the current
epoch and zero reserved bits, or the link loses lock. One ``crc32_64`` for
whole words checks every item, restarting on the header and again on the
first payload word of a data frame.

Every item is whole words except the last payload word of a data frame whose
length is not a multiple of 8. For such a frame of 8q + n bytes a byte-serial
tail finishes the CRC. For n of 1 to 4 it runs the n bytes forward from the
CRC state before the last word, one byte per cycle. For n of 5 to 7 the
word engine takes the last word with its pad bytes cleared, and the tail
removes the 8 - n zero bytes again by running the inverse of the zero-byte
step. The tail is therefore done four cycles after the last payload word at
most, and a second frame that ends inside a word cannot reach its own last
word sooner, because its header, header CRC and CRC words lie between. The
frame's CRC word is compared with the tail's result once both are present,
and items that complete meanwhile are published together with the frame.

Data frames, Completions, Abort done and Close are written into the frame
buffer (1,024 words of 64 bits, 4 EBR) with their header word, and are published
only after their last CRC has passed, in link order. A failed CRC rewinds the write pointer.
A new item is taken only while the buffer has room for the longest item (257
words), which is checked a cycle ahead to keep the length arithmetic off the
header path. A header that arrives without that room is an overflow loss.
The buffer is released in link order, so a Completion or Abort done leaves
only after every frame that arrived before it has been taken by the frame
router. The word at the head of the buffer waits in a register, with the
next word held at the EBR output, so the EBR output (4.26 ns from the clock)
drives nothing but that register. Words are read ahead whenever the register or the
EBR output is free and a committed word is there. Ready items go to the
credit manager and Slots to the training state machine, once their CRC has
passed. A Receive error item causes loss of lock.

At a retrain the partial item is dropped. A frame whose header has already
been offered to the router is finished, and then the buffer is emptied, so
no other frame of the old epoch reaches the router afterwards. The write
pointer and the committed pointer return to word 0 as the flush starts.
The rest of the frame being released was committed before that and stays in
the buffer, so during a flush the release side reads it without comparing
with the committed pointer, also when it continues from word 0.

The buffer is sized by the rate at which it drains. Credits reserve TXB
blocks before a frame is sent, so the router never waits on a port, and it
takes a frame of 2,048 bytes in 260 ``clk_core`` cycles (2.89 us) when
nothing stalls it, while the link needs 259 words (3.45 us) to deliver it.
Store and forward therefore holds at most the frame being received and the
frame being released, 514 words. Because 257 words are kept free for the
next item, a header finds room while at most 766 words are stored. That
leaves 252 words (3.4 us of link traffic) for stalls of the router, the
builders or ``capsule_queue`` beyond that pace, and a router that stops
altogether loses lock once 766 words (10.2 us) have piled up. The unit
testbench holds seven frames of 960 bytes (847 words) behind a stopped
router and expects an overflow loss at the eighth.

Abort done and Close items are two link words long and take one buffer word
each, and the link can deliver one every 2.4 cycles. The release reads words
ahead of the item that it hands on, so a header follows the last word of
the item before it without a gap. An Abort done or Close leaves from an
output register with a spare behind it while the release goes on, and
``capsule_queue`` takes one every two cycles (capsule_queue chapter,
Aborts), so a burst of these items leaves the buffer faster than the link
delivers it and holds only a few words. Every other item waits until the
output register and the spare are empty, so the items still leave in link
order. The frames that arrive behind a burst therefore find the buffer as
store and forward leaves it, also when the array closes every connection
of the variant at once (512 Close items in B) with data frames behind the
burst at the full link rate. The credit manager takes an Abort done only
while its queue has three free entries, which covers the output register,
the spare and its own flag, which is a cycle late.

Credit manager
~~~~~~~~~~~~~~

The credit manager keeps one entry per connection (512 in both variants) in
one EBR: the number of announced frames, the slot of the oldest one, up to
two granted frame lengths, and the flags queued, parked and aborting. A work
queue (one EBR, 1,024 entries) holds connections that have an announced
frame and Aborts to send.

Every Ready is taken in the cycle in which its CRC passes, so the array can
announce two frames on every connection at once. The Ready's length and its
TXB blocks go into one of two slots of its connection (one EBR, 512 words of
two slots), chosen by the low bit of the connection's count of Ready items,
and that count (two bits, modulo 4) steps on. The engine keeps a second count
per connection, of the Ready items it has taken into the entry. Both counts
are in distributed RAM, eight connections to a 16-bit word. A scan loads one
word of each count per cycle and, in the next cycle, picks the lowest
connection of the word whose counts differ. The engine takes that result,
adds the difference to the announced frames and sets its own count to the
arrived one. Because every write of the engine's count voids the loaded word
and the held result, a result never carries a count older than the engine's.
The oldest announced frame's slot is the low bit of the engine's count less
the announced frames, and the entry keeps it as ``head``. A grant moves
``head`` to the other slot.

The count RAMs are read without a register, so their reads and the write of
the engine's count are placed between flip-flops to meet the clock. The
engine reads its own connection's counts (walk, Abort and Abort done) in the
second of its three read steps, through the scan's read port and load
registers, and registers the connection's two counts in the third. A Ready of
the connection taken in either of those steps is added to the arrived count,
so the decide step sees every Ready written before it, exactly as a read in
the decide step would. The engine takes the port in one cycle per event, as
before, and adds no cycle to it. The write of the engine's count is
registered and lands in the cycle after the decide step or the take of a
scan result. A scan result carries the whole word to be written, which is
safe because any write voids a held result. A scan load of the word that is
being written in that cycle takes the written word in place of the RAM's,
since the scan pointer can stay on the word that the engine has just reset.
The engine's next read comes at least two cycles after the write, so it
needs no such bypass. None of these stages changes a cycle at the unit's
ports. The testbench of the credit manager alone (``make link-credit-sim``)
offers a Ready together with its Abort done at twelve scan pointer
positions, and a Ready in each step of an Abort done. Each bypass removed
makes it fail.

Delivered events wait for the engine in a queue of 16 events in
distributed RAM. Abort done is seen as the one-cycle handshake in which
``capsule_queue`` takes it, which may come while the engine is busy, so it
waits in a queue of its own, 1,024 entries in one EBR. The array answers
each Abort once, and the engine sends the next Abort of a number only after
it has served that number's Abort done, so at most 512 Abort done events are
queued at once. A connection's announced and granted frames are separate
fields of its entry, so the order between the queues does not matter.
Neither queue can fill, because the framer releases a data frame only while
the delivered queue has three free entries, and an Abort done only while the
Abort done queue has three. The flag is registered, so it is one cycle late,
and the router can still hold the report of the frame before, or the
framer's output register an Abort done, which uses the other two entries.
The framer takes an Abort done only with its spare register empty. A data frame held this way waits at the head of the frame
buffer, and the items behind it wait as well. The Abort done queue holds
more than the contract allows, so it never holds the framer. Its output is
registered, and an entry is offered to the engine from the cycle after the
register has read it. An Abort request and one window event of each port are taken
into holding registers, whose readies are registered, and wait there for
the engine. A grant's reservation and a give-back never fall in one cycle, so
the free-block counter of each port takes them as one signed adjustment
beside the port's ``release``. One engine serves, in this order, flush,
Abort done, Abort requests, window events, delivered events, the scan result
and the work queue. A Credit or Abort message is left in its request register
for the return pair, and the engine goes on with other events, because a
Command can hold the return pair for up to 139 words (14.8 us). Only the work
queue waits until the register is free. A held Abort is served after the Abort done events that
were queued before it was taken and ahead of those that came later, so the
two keep the order in which they arrived. During a flush a held Abort is
served before the walk, which then queues it again. A Ready that arrives
while the credit manager is flushing is dropped, because the frame belongs
to the old epoch. The walk and an Abort done set the engine's count of the
connection to the arrived one, so Ready items that have not been taken by
then are dropped as well. A Ready of an aborting connection is taken without
an announced frame and only moves ``head``. The ``grant``
and ``cancel`` payloads are one register each for all four ports, because
only one request of each kind is out at a time.

Each port's count of free TXB blocks starts at 27, the 32 blocks less the 5
that ``pdu_builder`` holds for responses. A scheduled connection is granted
its oldest announced frame when the port's count covers the frame's blocks
and, for a second granted frame, at least 18 blocks stay free. The engine then asks the port's ``conn_state``
(``grant``) and waits for the answer. A granted frame reserves its blocks
and sends a Credit, and the connection goes back to the tail of the queue
while it has another announced frame. A refused frame parks the connection
until a window event opens it. A connection that cannot be granted for lack
of blocks goes back to the tail of the queue.

The router's ``delivered`` report retires the oldest granted frame of the
connection. A report without a granted frame, or with another length, is a
credit loss. ``release`` from each ``tx_scheduler`` returns blocks.

An Abort request marks the connection aborting, drops its announced frames
and queues the Abort. Abort done, seen as ``capsule_queue`` takes it, cancels
the connection's granted frames in ``conn_state`` (``cancel``), frees their
blocks and clears the entry. At a retrain the engine walks all 512 entries
(about 2,600 cycles), cancels and frees every granted frame, and queues the
Abort of every aborting connection again. ``link_up`` stays low until those
Aborts have been sent, so that they go out before any command.

Return pair
~~~~~~~~~~~

At each message boundary the source sends, in this order: training blocks
while training, a marker once 1,908 words have passed since the last one,
Retrain, a Credit or Abort from the credit manager, a Command from
``capsule_queue``, or an idle word. Each message is followed by its CRC word.
A Command cut off by a retrain gets no CRC word, so the array sees it as an
error.

The serializer makes each byte, byte 0 first, from the kind of the word, the
latched connection, length and epoch, the CRC state or, for a Command, a
copy of the source's word. A Command word is copied into a 64-bit register
and taken (``command_ready``) when its first byte is due, so the source
fetches the next word while the current one is sent, and a Command moves 8
bytes every 8 ``clk_core`` cycles (90 MB/s) until the FIFO fills. The
source's word is first taken into a holding register (``command_ready`` is
that register's ready, registered and high only while the link is up), and
the serializer copies it from there. A source must
show its next word within about seven cycles of a transfer, or the crossing
runs empty in the middle of a message. A word taken in the cycle in which
the link drops is thrown away with the cut Command. The CRC runs one
byte a time on the same bytes, and the CRC word is read from its state. The
bytes cross into the right side's SCLK through a 16-byte FIFO. There each
byte leaves as two nibbles through ``ODDRX2F`` on the right side's ECLK, bit
0 first. A Command source must supply its words without a gap longer than
the FIFO covers (16 bytes, 213 ns), because an empty FIFO sends zero bits.

Ports
-----

Every valid/ready pair transfers when both are high at a clock edge. The
core-side ports are on ``clk`` (``clk_core``) with its synchronous reset
``rst``. Arrays marked [4] have one element per port.

Every valid and ready that ``link_rx`` presents comes straight from a
flip-flop, and no input reaches an output through logic, so a chain of
ready and valid logic never runs through the unit. ``make link-handoff``
checks both on the netlist of the unit alone. ``abort_ready`` and
``window_ready`` are the readies of one-entry holding registers. They are
low in reset and from a transfer until the engine has taken the held event,
so one Abort and one window event of each port are taken at most every
second cycle.
``command_ready`` follows the link state by one cycle, so it can still be
high in the cycle in which ``link_retrain`` rises and ``link_up`` falls. A
word shown in that cycle belongs to a Command that the retrain cuts, and it
is dropped. ``link_up`` is not a register of its own, because
``capsule_queue`` decides its next forward on it in the same cycle. It is
one LUT on the two state flops and on ``resend_pending``, a register of the
credit manager that is loaded with every change of the count of kept Aborts
still to send, so the path into ``capsule_queue`` starts at flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 32 8 18 42

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``link_l_clock``, ``link_l_lane[3:0]``, ``link_r_clock``,
       ``link_r_lane[3:0]``
     - in
     -
     - forwarded clocks and lanes after the LVDS input buffers
   * - ``link_return``
     - out
     -
     - return pair, to the LVDS output buffer
   * - ``side_reset[1:0]``
     - in
     -
     - asynchronous reset of each side's SCLK logic (left, right), also while
       its forwarded clock is missing
   * - ``link_epoch``, ``link_up``
     - out
     - ``epoch_t``, 1 bit
     - current epoch, link up after Slots and after the kept Aborts
   * - ``link_retrain``
     - out
     - pulse
     - lock lost
   * - ``link_state``
     - out
     - ``link_state_t``
     - training state (0 Flush, 1 Train, 2 Wait for Slots, 3 Up)
   * - ``loss_cause``
     - out
     - 11 bits
     - causes of the last loss of lock, held until the next one, see below
   * - ``retrain_request``
     - in
     - pulse
     - retrain from the register bus
   * - ``slots_valid``, ``slots_count``
     - out
     - pulse, 16 bits
     - Slots item of the current epoch
   * - ``command_valid``, ``command_word``, ``command_ready``
     - in, in, out
     - ``word_t``
     - Command message without its CRC word, taken only while ``link_up``
   * - ``completion_valid``, ``completion_tag``, ``completion_cqe``,
       ``completion_ready``
     - out, out, out, in
     - ``tag_t``, 128 bits
     - Completion item, CQE byte 0 in bits [7:0], held until taken
   * - ``completion_reject``
     - in
     - pulse
     - Completion refused, lock is lost
   * - ``abort_valid``, ``abort_conn``, ``abort_ready``
     - in, in, out
     - ``conn_t``
     - Abort to send, kept pending through retrains until Abort done
   * - ``abort_done_valid``, ``abort_done_conn``, ``abort_done_ready``
     - out, out, in
     - ``conn_t``
     - Abort done item, in link order behind the frames
   * - ``close_valid``, ``close_conn``, ``close_ready``
     - out, out, in
     - ``conn_t``
     - Close item
   * - ``frame_valid``, ``frame_ready``
     - out, in
     -
     - data frame header, held until ``frame_ready``
   * - ``frame_tag``, ``frame_epoch``, ``frame_offset``, ``frame_length``,
       ``frame_last``
     - out
     - 8, 8, 24, 12, 1 bits
     - data frame header fields
   * - ``payload_valid``, ``payload_ready``, ``payload_word``
     - out, in, out
     - ``word_t``
     - frame payload after ``frame_ready``, ``sof`` on the first word,
       ``eof`` and ``keep`` on the last
   * - ``frame_reject``
     - in
     - pulse
     - the router rejected the frame, its payload is skipped and lock is lost
   * - ``delivered_valid``, ``delivered_conn``, ``delivered_bytes``,
       ``delivered_ready``
     - in
     - ``conn_t``, 12 bits
     - the router's report to ``capsule_queue``, observed; a transfer retires
       a granted frame
   * - ``grant_valid``, ``grant``, ``grant_ready`` [4]
     - out, out, in
     - ``grant_request_t``
     - window check of one frame in ``conn_state``
   * - ``answer_valid``, ``answer`` [4]
     - in
     - ``grant_answer_t``
     - its result, one per request
   * - ``cancel_valid``, ``cancel``, ``cancel_ready`` [4]
     - out, out, in
     - ``grant_request_t``
     - a granted frame that will not arrive
   * - ``window_valid``, ``window``, ``window_ready`` [4]
     - in, in, out
     - ``window_event_t``
     - send window events, an opened window unparks the connection
   * - ``release_valid``, ``release_blocks``, ``release_ready`` [4]
     - in, in, out
     - ``txb_release_t``
     - TXB blocks freed after first transmission, always ready

The ``window_ready`` of a port is the credit manager's own, so a top level
that also feeds ``capsule_queue`` from the same event must combine the two
readies.

Loss-of-lock causes
-------------------

``loss_cause`` is loaded with the causes seen in the cycle in which lock is
lost, and keeps them until the next loss.

.. list-table::
   :header-rows: 1

   * - Bit
     - Cause
   * - 0
     - two marker intervals (4,096 words) without a marker
   * - 1
     - CRC error on any item
   * - 2
     - unknown type, wrong epoch or reserved bits set, or an item other than
       Slots while waiting for Slots
   * - 3
     - frame rejected by the router, or Completion rejected by
       ``capsule_queue``
   * - 4
     - frame without a granted frame or of another length, or a third
       announced frame
   * - 5
     - Receive error item
   * - 6
     - training fill while up
   * - 7
     - a side without words for 64 cycles, or a side that lost its lane lock
   * - 8
     - retrain request
   * - 9
     - frame buffer, delivered event queue or Abort done queue full
   * - 10
     - no Slots within 64 us of Retrain

Resources
---------

Synthesis of the whole unit (yosys 0.69, ``synth_ecp5 -nowidelut``) gives
the figures below (run record: Link receiver out-of-context).

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - EBR
   * - ``link_side`` with four ``link_lane`` and its FIFO (each of two)
     - 268
     - 9
     - 366
     - 16
     - 0
   * - ``link_train``
     - 116
     - 26
     - 132
     - 0
     - 0
   * - ``link_framer`` with its ``crc32_64``
     - 1,094
     - 61
     - 723
     - 0
     - 4
   * - ``link_credit``
     - 1,137
     - 114
     - 709
     - 54
     - 4
   * - ``link_return_tx`` with its FIFO
     - 341
     - 20
     - 266
     - 2
     - 0
   * - ``link_rx``, flattened
     - 3,215
     - 237
     - 2,791
     - 88
     - 8

The ``link_side`` and ``link_credit`` rows come from a synthesis of that
part alone, and the other part rows from one of the whole unit that keeps
the hierarchy, which maps a little differently. The specification's budget
for the link receiver is 2,500 LUTs and 8 EBR. The EBR budget is met. The
LUT4 count misses it by 715, and by 1,365 when each carry and distributed
RAM cell is counted as two LUTs. The ``link_credit`` and ``link_rx`` rows
include the Abort done queue in EBR (``make link-ooc``), which added 68 LUT4
and 12 CCU2C to the credit manager and took 3 DPR16X4 away. The registered
reads and write of the Ready counts (Credit manager) added 53 LUT4 and 60
flip-flops to the credit manager, and 77 LUT4 and 60 flip-flops to the
flattened unit. The Ready counts and their scan take 42 of the distributed
RAM cells and about 290 LUT4.

The frame buffer takes 4 EBR, and the credit table, the length slots, the
work queue and the Abort done queue 1 each. The credit table holds 512 entries of 32 bits, the length
slots 512 words of 32 bits (16,384 bits each) and the work queue 1,024
entries of 10 bits (10,240 bits). In distributed RAM, where one DPR16X4
holds 64 bits in six LUT4 sites, each of the first two would take 256
DPR16X4 (1,536 LUT4 sites) and a 32-way read multiplexer of 32 bits (about
350 LUT4), and the work queue 160 DPR16X4 (960 sites) and a 64-way
multiplexer of 10 bits (about 210 LUT4). That is about 4,900 LUT4 for 3 EBR,
more than the whole budget of the unit, so all three stay in EBR. The Abort
done queue (1,024 entries of 9 bits) would take 144 DPR16X4 and a 64-way
multiplexer of 9 bits, about 480 LUT equivalents, so it takes the eighth
EBR. A queue for every Ready the array may send at once (1,024 of 21 bits)
would not fit one EBR, which is why Ready items are kept per connection. The specification's
budget of 8 EBR is met with a frame buffer of 8 KiB (1,024 words, 4 EBR, 8
in all), which the drain rate above allows, in place of a buffer of
16 KiB.

Timing
------

The SCLK logic is timed with the whole unit on the link pins of the
project's constraints, since ``DELAYF``, ``IDDRX2F`` and ``ODDRX2F`` are
placed only at their pads (``make link-pnr``, seeds 1 and 2). Each clock
must reach a third above its frequency on both seeds.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency (MHz)
     - Floor (MHz)
   * - SCLK of each side
     - 150
     - 200
   * - ``clk_core``
     - 90
     - 120
