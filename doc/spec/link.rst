Storage link
============

The storage link joins the image to the array controller. Eight LVDS lanes
carry data from the array at 600 Mb/s each, and one LVDS pair, the return
pair, carries messages from the image at 600 Mb/s. Both ends belong to this
design, so the framing, the checks and the credit rules below are the whole
contract between them.

Words and lanes
---------------

The link moves 64-bit words. Lane *i* carries byte *i* of every word, and
byte *i* is bits [8i+7:8i]. Byte 0 is first in stream order everywhere in
the image, so a multi-byte field in a link item is little-endian. The left
side carries lanes 0 to 3 (bytes 0 to 3) and the right side lanes 4 to 7
(bytes 4 to 7). Each side has its own forwarded clock pair at 300 MHz (DDR),
and each lane is geared four to one onto a 150 MHz SCLK, so a side delivers
one 32-bit half word every two SCLK cycles and the link moves 75 million
words, or 600 MB/s, each second.

The return pair is a single lane at 600 Mb/s. It carries the same 64-bit
words one byte at a time, byte 0 first and bit 0 of each byte first, so it
moves 9.375 million words (75 MB/s) each second.

There is no line code. Every bit of every lane is sent least significant bit
first.

Fill words
----------

Three whole-word patterns frame the link. A receiver compares all eight bytes
of a fill word (all bytes that it sees, on the return pair).

.. list-table::
   :header-rows: 1

   * - Word
     - Every byte
     - Use
   * - Idle
     - 0x00
     - sent between items when nothing is queued
   * - Alignment marker
     - 0xF8
     - word alignment, deskew, side alignment and lock check
   * - Training fill, receiver unlocked
     - 0x55
     - training, sender's own receiver not yet locked
   * - Training fill, receiver locked
     - 0x5A
     - training, sender's own receiver locked

The byte 0xF8 differs from every rotation of itself and from every eight-bit
window that straddles it and a 0x55, 0x5A or 0x00 byte, so a lane finds its
byte boundary by looking for it. A training block is one alignment marker
followed by 15 training fill words. After training, an alignment marker is
placed between items so that no more than 2,048 words pass from the start of
one marker to the start of the next. The longest item is 259 words, so the
sender places a marker at the first item boundary once 1,789 words have
passed since the last one.

Items from the array
--------------------

Every item starts with a header word whose byte 7 (bits [63:56]) is its type.
Every item ends with a CRC word. The CRC word holds in bits [31:0] the CRC-32
of IEEE 802.3 (reflected, initial value all ones, final complement) over
every byte of the item before it, starting at byte 0 of the header word, and
bits [63:32] are zero. A data frame has a second CRC word after its payload,
described below.

.. list-table::
   :header-rows: 1

   * - Type
     - Item
     - Words
     - Header fields
   * - 0x10
     - Ready
     - 2
     - epoch [55:48], connection [36:28], frame length [11:0]
   * - 0x20
     - Data frame
     - 3 + ceil(length / 8)
     - epoch [55:48], tag [47:40], offset [39:16], length [15:4], last [0]
   * - 0x30
     - Completion
     - 4
     - epoch [55:48], tag [47:40]
   * - 0x40
     - Abort done
     - 2
     - epoch [55:48], connection [36:28]
   * - 0x50
     - Close
     - 2
     - epoch [55:48], connection [36:28]
   * - 0x60
     - Slots
     - 2
     - epoch [55:48], command slots [15:0]
   * - 0x70
     - Receive error
     - 2
     - epoch [55:48]

Header bits not listed are zero, and a receiver rejects an item whose
reserved bits are not zero. A connection number is 9 bits, the port in bits
[8:7] and the local index in bits [6:0], in both variants. Variant A uses
local indices 0 to 31.

A data frame is its header word, a header CRC word (CRC over the header word
alone), ceil(length / 8) payload words and a payload CRC word (CRC over the
``length`` payload bytes alone). Pad bytes in the last payload word are zero
and are not part of the CRC. The length is 1 to 2,048 bytes. The offset is
the byte offset of the frame's first byte within the command's data, and the
last flag marks the frame that ends the command's data. Every frame of a
command except the last carries a multiple of 8 bytes.

A completion carries the 16-byte NVMe completion queue entry in its second
and third words (CQE bytes 0 to 15 in order), which the image places
unchanged in the CapsuleResp PDU. The CID in the entry must equal the CID of
the command that the tag names.

Messages from the image
-----------------------

.. list-table::
   :header-rows: 1

   * - Type
     - Message
     - Words
     - Header fields
   * - 0x80
     - Command
     - 10 + ceil(in-capsule length / 8)
     - epoch [55:48], tag [47:40], connection [36:28], in-capsule length [10:0]
   * - 0x90
     - Credit
     - 2
     - epoch [55:48], connection [36:28], frame length [11:0]
   * - 0xA0
     - Abort
     - 2
     - epoch [55:48], connection [36:28]
   * - 0xB0
     - Retrain
     - 2
     - epoch [55:48]

A command is its header, the 64-byte submission queue entry in eight words,
the in-capsule data (0 to 1,024 bytes, zero padded to a whole word) and the
CRC word over all of them, padding included.

Training and epochs
-------------------

Each end sends training blocks while it is in training, with the fill that
tells whether its own receiver has locked. The image's receiver locks when
every lane has found its byte boundary, every lane of a side sees the
alignment marker in the same word, and the two sides have been aligned on a
common marker. Once its receiver is locked and it sees the array's locked
fill, the image increments the epoch (8 bits, wrapping) and sends Retrain
with the new epoch, then idle words. The array adopts that epoch, leaves
training and answers with Slots, which carries the epoch and the number of
command slots that the array offers. The link is up when the image receives
Slots with the current epoch. If Slots does not arrive within 64 us of
Retrain, the image starts training again.

Every item and message after Retrain carries the current epoch. A receiver
that sees another epoch in a header treats it as an error.

The image sends Retrain only after it sees the array's locked fill, and it
ignores training fill while it waits for Slots, because the array keeps
sending locked fill until Retrain reaches it. The array answers every
training block from the image with locked fill, also when it is already in
training, so that an image that has started training again after the Slots
time-out still finds the array's lock.

Because each lane is a FIFO and a receiver in training discards every item,
an item of an old epoch cannot reach a receiver that is up. The epoch check
therefore never fires in normal operation. It is kept as a guard against a
fault that breaks this ordering.

Lock and retrain
----------------

The image loses lock, and goes back to training, on any of these:

* two consecutive alignment markers missing (4,096 words without one);
* a CRC error on any item, or a header with an unknown type, a wrong epoch
  or nonzero reserved bits;
* a data frame that the frame router rejects (unknown or retired tag, or an
  offset other than the command's next expected offset);
* a data frame on a connection without a matching granted frame, or of
  another length than the frame granted;
* a Receive error item from the array, which reports an error that the array
  saw on the return pair;
* training words arriving while the link is up, which is how a loss of lock
  at the array shows at the image;
* loss of either forwarded clock, seen as a side that delivers no word for
  64 core cycles or a side that loses its lane lock;
* a frame buffer without room for an item;
* a Completion that capsule_queue rejects (unknown tag or CID mismatch);
* a third announced frame of one connection;
* a retrain request from the register bus.

No item or message is ever retried on its own, so every loss is settled by
training. On loss of lock the image, in this order:

1. discards any partial item and frees the TXB blocks of every granted frame
   that has not fully arrived;
2. clears every credit, every announced frame and the array's command slot
   count;
3. completes every forwarded command that has no completion with a
   Transient Transport Error status (status code type 0h, status code 22h,
   DNR clear), after any of its PDUs already in TXB;
4. keeps every Abort that has not been answered by Abort done, and every
   command that was queued but not forwarded;
5. trains, and after Slots sends the kept Aborts in the new epoch before any
   command.

PDUs already in TXB are complete and their frames passed both CRCs, so they
are sent. A connection number whose Abort is still pending is not given to a
new connection, because the array could still hold that queue for the old
host. No connection is dropped by a retrain.

The array, on a CRC error or a malformed message on the return pair, sends
one Receive error item and then ignores the return pair until it sees
training fill. When it sees training fill, or loses lock itself, it ends
every command that it holds without a completion, drops every announced and
granted frame, and sends training fill. It keeps the queue of every
connection, because a retrain does not end a connection. After Slots it
sends again every Close that has not been answered by an Abort.

Ready and credits
-----------------

Credits are per connection and count the 256-byte blocks of the port's
transmit buffer (TXB). A frame of length *L* occupies

    blocks(L) = ceil((L + 32) / 256)

blocks, where 32 bytes is the C2HData header (24 bytes) with both digests.
Both ends compute this the same way, whatever digests the connection has
negotiated, so a frame of 2,048 bytes takes 9 blocks.

The array sends one Ready for every frame that it holds ready to send,
naming the connection and the frame's length, in the order in which it will
send the frames of that connection. It keeps at most two announced frames
per connection that have not been granted, with no limit across connections,
and may send Ready at any time. A Credit grants exactly the
oldest announced frame of its connection and echoes its length. The array
sends a connection's frames in the order granted, and it may interleave the
frames of different connections in any order.

The image grants a frame only when its port's TXB has the frame's blocks
free, and only when every byte of the frame's PDU fits the connection's send
window beyond every byte already queued or granted for that connection.
Unless the connection has nothing unacknowledged and nothing granted, the
frame must also fit its congestion window in the same way. A connection
whose host stops acknowledging therefore holds no TXB blocks beyond what it
may still send, and the other connections of the port keep the port's
rate. A connection in backoff still makes progress, because a frame larger
than its congestion window is granted once the connection is idle. A
connection may hold two granted frames that have not arrived when its port
has at least 18 blocks free after the grant, and one otherwise. Grants go round robin over connections that have an announced
frame, and Credit messages are sent ahead of queued Command messages on the
return pair. A connection whose next frame does not fit its windows is
skipped until the connection reports that they have opened.

Command slots
-------------

The array offers a number of command slots in Slots. The image splits them
into four equal port shares and never has more commands forwarded than a
port's share. A completion returns one slot, an Abort done returns the slots
of every command of that connection that had no completion, and training
resets the count to the number in the next Slots.

Close
-----

The array sends Close when it wants a connection ended, for example when its
NVMe keep-alive timer expires or its controller shuts down. The image resets
the TCP connection (RST to the host), sends Abort for it, and frees the
connection once Abort done arrives. A Close for a connection whose Abort is
already pending is ignored.

Aborts
------

Every end of a connection sends Abort, whether it is closed by the host,
reset, timed out, lost with its port, or closed by the array, and whether or
not any of its commands was forwarded. From the moment the Abort is queued
the image grants no frame to the connection and forwards none of its
commands. Frames that arrive for it before Abort done are discarded and
their TXB blocks freed, and a completion for one of its commands frees the
tag and the slot without a CapsuleResp. Abort done frees every tag of the
connection that is still outstanding, returns their slots, frees the blocks
of its granted frames, and releases the connection number.

The array answers every Abort with Abort done, also for a connection for
which it holds nothing. This is required because an Abort may have reached
the array before a retrain that lost its Abort done, so the image sends it
again in the new epoch.

Kept Aborts are sent before any command after a retrain. The protocol model
passes without this order, because a connection whose Abort is pending has
no command to forward, so the order only ends the old queues at the array
sooner.

Completions
-----------

The array sends a command's frames in offset order and its Completion after
the last of them. A Completion with an error status may end a command early,
but only after every frame of that command that the array has announced has
been sent, because the image cannot tell which announced frame a Credit will
be spent on. The image accepts a success Completion only when the command's
last frame has arrived. It places each CapsuleResp in the connection's
transmit queue behind the PDUs of the command, so the response always
follows the command's last PDU. The space for the CapsuleResp is reserved
when the command is forwarded, which bounds each connection's transmit
queue.

Protocol model
--------------

The rules above were checked with an explicit-state model of both ends and
both directions (run record: Link protocol model). The model has two
connections, two tags, one port, commands of two 512-byte frames, a TXB of
nine blocks, and bounded FIFOs for the two directions, and it loses one or
two messages to a detected CRC error, each followed by a retrain. It checks
that TXB blocks are conserved, that a tag is held by one command, that each
command's data reaches the host in offset order exactly once with a success
CapsuleResp only after all of it, that the CapsuleResp follows the last PDU,
and that every forwarded command and every Abort ends. With the earlier rule
of Ready in bytes and credits computed from bytes, two frames announced
together are granted five blocks while they need six, and the reads hang.
With the earlier rule of a retrain ending pending Aborts, a connection
number is reused while the array still holds the old host's queue. Both
counterexamples are kept as test cases.
