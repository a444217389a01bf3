capsule_queue
=============

``capsule_queue`` is the one unit that sees the NVMe/TCP byte streams of all
four ports. It reassembles the PDUs of every connection from the accepted TCP
payload, checks them as the NVMe/TCP chapter requires, keeps command capsules
in a pool with one FIFO queue per connection, and forwards them to the array
as Command messages under the port shares and the forwarding budget of the
resources chapter. It owns the outstanding command table, which the
frame router reads for every data frame, and it turns completions, retrains
and aborts into CapsuleResp requests for the port's ``pdu_builder``. It runs on
``clk_core`` with 64-bit words.

The unit is made of three parts: the reassembly engine
(``capsule_queue_rx``), the queue engine with the pool and its tables
(``capsule_queue``), and the Command streamer inside the queue engine.

Reassembly
----------

One engine serves the four ports. It takes one TCP segment at a time, chosen
round robin over the ports that have a segment waiting, and works at one
input word per cycle. At the first word of a segment it loads the
connection's receive context from a table, and after the last word it writes
the context back. PDUs may be split anywhere, in any number of segments, interleaved with
segments of other connections.

The engine holds the stream in a window of two words, the older word
(``low``) and the newer one (``high``), with a byte position and a count of
the bytes still to be taken. A byte funnel takes eight bytes from any
position of the window, so each section of a PDU leaves the engine starting
at byte 0 of a chunk. The sections of a PDU are the common header (8 bytes),
the rest of the header, the header digest, the padding up to PDO, the data
and the data digest. A section is handed on in chunks of eight bytes, or of
the section's remaining bytes at its end. A word of the segment is taken
while the bytes left in the window end exactly at the start of ``high``, and
``high`` moves to ``low`` when ``low`` has been used up.

Bytes that do not fill a chunk at the end of a segment (never more than 7)
are saved in the context so that they end at byte 7 of a word. On the next
segment of the connection they are loaded into ``high`` at that place, so
the new segment's first word follows them without a shift. When the held
bytes lie wholly in ``low``, ``low`` is first copied to ``high``, which lets
the one funnel serve both cases. A segment therefore costs about four
cycles beyond its words (idle, load, park and save).

The common header is decoded from a registered copy of the chunk, and the
results are registered again, so a common header is taken three cycles after
it is complete. This costs three cycles per PDU and keeps the length
arithmetic out of the take path. The checks of the NVMe/TCP chapter are applied in
the order that its tables give. A failed check, a PDU sequence error, an
unsupported ICReq parameter or a bad header digest ends the connection: the engine reports a
C2HTermReq with the FES and FEI of the NVMe/TCP chapter, marks the context
dead, and from then on accepts and drops every byte of the connection. An
H2CTermReq is read to its end and ends the connection the same way without a
C2HTermReq. A good ICReq sets the connection's digest settings, which come from
its DGST byte, and is answered with an ICResp request.

The SQE and the in-capsule data of a CapsuleCmd are written into the pool as
they arrive. The header digest covers the common header and the SQE and is
compared with the received digest, and the data digest covers the data
without padding. Both are CRC32C with the running value kept in the context,
so that a digest may span segments. The CRC step has an eight-byte and a
one-byte form only, each a flat XOR over a constant matrix. A chunk is
folded into the running value in the cycle after it is taken, from a
registered copy, so that the byte funnel and the matrix lie in separate
cycles. A digest compare and a context save use the value with that chunk
folded in. The last bytes
of the data of a capsule whose data digest is checked are therefore taken
one a cycle (at most seven cycles), after the last pool word has been written
whole. A received digest is compared in the cycle after it is taken, and
nothing is taken in that cycle. The data of a capsule with more than 1,024
bytes of it is read and dropped.

Receive context
~~~~~~~~~~~~~~~

The context table has 512 entries of 177 bits, addressed by the connection
number, and sits in 5 EBR. An entry whose mode is fresh or dead keeps no
other field, so the queue engine resets a context by writing its mode only.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Content
   * - mode
     - 2
     - fresh, waiting for the rest of the ICReq, running, or dead
   * - digests
     - 2
     - header and data digest enables from the ICReq
   * - held, held count
     - 56, 3
     - bytes of an unfinished chunk
   * - section, remaining
     - 3, 14
     - current section and its bytes still to come
   * - pad, data length
     - 8, 14
     - from the common header of the current PDU
   * - CRC
     - 32
     - running CRC32C of the current digest
   * - first cell, cell, word, cell full
     - 8, 8, 4, 1
     - where the capsule is being written in the pool
   * - cells written
     - 4
     - cells of the capsule taken from the free list so far
   * - drop, oversize
     - 1, 1
     - the capsule is not stored, and why
   * - CID
     - 16
     - command identifier, for an answer that the unit makes itself

Capsule pool
------------

The pool is 32 KiB of 64-bit words in 16 EBR, split into 256 cells of 16
words. A capsule takes ceil((8 + ceil(D / 8)) / 16) cells for D bytes of
in-capsule data, so a capsule without data takes one cell and a Fabrics
Connect takes nine. The cells of a capsule are linked in a chain table, and
free cells are kept in a free list, both in one EBR each. A capsule's first
cell names it, and a metadata table (one EBR) holds its data length, the
bytes of receive window still to return, its digest settings, and the first
cell of the next capsule in its connection's queue.

The pool is split into four port shares of 64 cells. The cells of a capsule
are reserved from its port's share when the common header arrives and are
returned to the share as the Command streamer reads them, or when the capsule
is dropped. The share counter takes a reservation one cycle after the common
header is taken. The next reservation cannot be decided earlier than five
cycles later, so the late count is never seen.

Receive window
~~~~~~~~~~~~~~

The unit returns receive window to ``conn_state`` (``receive_space_t``) only
for bytes that the reassembly engine has taken, and never ahead of them. The
window that the host sees therefore never grows beyond the window of the
SYN-ACK (144 bytes in variant A, 72 bytes in variant B), whatever the PDUs
are. Over the life of a PDU exactly its length is returned, except on a
connection that has ended.

Every byte taken is returned after the segment in which it was taken, except
the SQE of a capsule that is stored. The SQE is returned when the capsule
leaves the pool.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bytes taken
     - Window returned
   * - ICReq, H2CTermReq, common header, header digest, padding, data
       digest
     - after the segment
   * - in-capsule data, stored or dropped
     - after the segment
   * - SQE of a dropped capsule (share short, data over 1,024 bytes)
     - after the segment
   * - SQE of a stored capsule (64 bytes)
     - when the capsule is forwarded, answered with SGL Descriptor Type
       Invalid, or rejected for a bad data digest
   * - any byte of a connection that is dead when its segment ends
     - never

In-capsule data is returned as it is read although its words stay in the
pool, because its cells are reserved when the common header arrives and do
not depend on the window. Holding the data in the window would close it for
good on any capsule longer than the window, such as a Fabrics Connect with
1,024 bytes of data (1,104 bytes with both digests).

The bytes taken in a segment and not kept are counted one cycle after each
take, and the sum goes into a one-entry return register when the context is
saved. The register is handed to the queue engine as a space event once the
event register is free, and the engine passes it to the port's
``receive_space`` output unless the connection is aborting. The next segment
is not loaded while the register is full, but a control request from the
queue engine may pass it, and one for the same connection cancels it.

Bytes not yet returned are the SQEs of the waiting capsules, the SQE being
written, and at most 7 bytes held over in the context. A connection can
therefore hold at most two complete capsules in the pool in variant A
(144 / 64) and one in variant B (72 / 64), and a window of 72 bytes always
leaves room for the bytes that complete a chunk. A header part with the
header digest (76 bytes) never fits a window of 72 bytes, so in variant B it
arrives in at least two segments, and the 8 bytes of its common header
returned after the first make room for the digest. The ICReq (128 bytes)
likewise arrives in two segments in variant B.

A capsule whose cells cannot be reserved is read and dropped, and is answered
with status Command Interrupted (21h, DNR clear), so that the host retries
it. The NVMe/TCP chapter does not list this case, because the resources chapter backs every byte of the window with a reservation. See Departures
below.

Forwarding
----------

A connection with a queued capsule, an open send window and fewer forwarded
commands than ``command_cap`` sits in its port's ring, a FIFO of local
connection numbers in one EBR. The queue engine serves the ports round robin
and takes the head of the chosen port's ring, so connections within a port
are also served round robin. A port is eligible while the link is up and no
retrain is being settled, it has a free tag, an array command slot and a
completion descriptor, and its forwarding count is below ``forward_budget``.
The budget compare is made for one port a cycle. A port's result is cleared
whenever its count changes and is made again within four cycles, so a stale
result can only delay a command. A port's slot count is capped at 64, its
number of tags, which changes nothing because a port never holds more
commands than tags.

Window and closed reports from ``conn_state`` are served round robin over
the ports. Reassembly events are served ahead of Abort done, Close and closed
reports, so that the cells of a capsule cut off by an abort are returned
before the connection number is cleared.

For the connection at the head of the ring the engine reads the capsule's
metadata and SQE words 0 and 4 from the pool, and decides by the rules of the
NVMe/TCP chapter. A command with host-to-controller data whose SGL descriptor
1 is not a Data Block descriptor with the Offset subtype (identifier 01h) is
not forwarded. It is answered with SGL Descriptor Type Invalid, and its cells
are freed. Any other command takes a tag from the port's free tags, a slot
and a descriptor, and its read length (SGL descriptor 1 Length for
controller-to-host commands, limited to 16,777,215, else 0) is added to the
port's count and to the connection's undelivered bytes. The tag entry is
written, the 64 bytes of window of the SQE are returned, and the Command
streamer is started. The connection goes back to the tail of the ring while it is
still eligible.

For a Fabrics Connect the QID of the command (bytes 42 and 43 of the SQE) is
written to the connection's dword 2 entry with a head pointer of 0, so that
a CQE made before the array's first completion carries it.

The streamer sends the Command message on the return-pair port: the header
word (type 80h, epoch, tag, connection, in-capsule length), the 8 SQE words,
and the data words, with the last data word padded with zero bytes. It
follows the capsule's cell chain and frees each cell after its last word.
``link_rx`` appends the CRC word. A new command is not decided until the
streamer is idle, so Command messages go out one at a time at the rate that
the return pair takes them.

A window event from ``conn_state`` that closes a connection's send window
takes its undelivered bytes out of the port's count, and one that opens it
puts them back. Each frame that the router accepts subtracts its length from
the connection and, while the window is open, from the port. A completion, an
Abort done or a retrain subtracts what is left of the command's read length.

Outstanding command table
~~~~~~~~~~~~~~~~~~~~~~~~~

The table has one entry per tag in 3 EBR. Tags are {port, index}, 64 per
port, and each port's free tags are a FIFO in one EBR.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Content
   * - valid
     - 1
     - forwarded and not yet completed
   * - connection
     - 9
     - {port, local}
   * - CID
     - 16
     - from the SQE
   * - length
     - 24
     - read length
   * - offset
     - 24
     - next expected frame offset, advanced by the frame router
   * - digests
     - 2
     - header and data digest of the connection

The frame router has priority on the table's read and write ports. It reads
an entry in one cycle and writes it back, with the new offset, three cycles
later. The queue engine's own writes wait in a one-entry buffer while the
router writes the table or reads the tag that the buffer holds. The engine
reads the table only in a cycle in which the router neither reads nor writes
it and its own buffer is empty.

Connection table
~~~~~~~~~~~~~~~~

The connection table has 512 entries of 63 bits in 2 EBR.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Content
   * - aborting
     - 1
     - Abort requested, Abort done not yet received
   * - window closed
     - 1
     - last window event from ``conn_state`` was closed
   * - in ring
     - 1
     - the connection is in its port's ring
   * - head, tail
     - 8, 8
     - first cells of the oldest and newest queued capsule
   * - queued
     - 7
     - capsules in the queue
   * - forwarded
     - 7
     - commands forwarded and not completed
   * - undelivered
     - 30
     - read bytes forwarded and not yet delivered

CQE dword 2 table
~~~~~~~~~~~~~~~~~

A table of 512 entries of 32 bits in 1 EBR keeps dword 2 (SQ identifier and
SQ head pointer) of the last CQE from the array on each connection. It is
written by every completion, by the forwarding of a Fabrics Connect, and
cleared at Abort done. Every CQE that the unit makes carries it.

Completions
-----------

A completion item names a tag. The engine reads the tag entry, and a tag that
is not valid, or a CQE whose CID is not the entry's, is flagged on
``completion_reject`` so that ``link_rx`` retrains. Otherwise the tag goes
back to the port's free tags, the slot is returned, the command's remaining
read bytes leave the counts, dword 2 of the CQE is recorded, and a
CapsuleResp request with the CQE unchanged goes to the port's builder. The descriptor is returned by ``tx_scheduler``
when the CapsuleResp has been sent (``descriptor_release``).

The CapsuleResp follows the command's last C2HData PDU for this reason. The
link delivers items in order, so the completion leaves ``link_rx`` after the
last data frame. The frame router passes payload through without a buffer,
so ``link_rx`` sees the frame's last word taken in the cycle in which the
builder takes it, before the completion is released. The builder accepts a
response request only after every frame word that it has already taken, and
it builds PDUs in the order in which it took them. The test
``completion_follows_data`` checks the first two steps at the unit's ports.

Retrain
-------

``link_retrain`` marks a retrain. Slot counts drop to zero, no command is
decided, and the engine walks all 256 tags. Each valid tag is freed and its
command answered with Transient Transport Error (status code type 0h, status
code 22h, DNR clear) in a CQE whose CID is the command's and whose dword 2
comes from the table above. Slots are not
returned, because the next Slots item sets them again. A Command message that
the streamer is sending when the retrain arrives is cut off without its last
word, and ``link_rx`` must discard it. Queued capsules stay queued and are
forwarded in the new epoch once the link is up and Slots has arrived.

Aborts
------

An abort starts on a closed report from ``conn_state``, a Close item from the
array, or a C2HTermReq or H2CTermReq of the connection. The engine marks the
connection aborting, frees every queued capsule, marks the receive context
dead, and hands an Abort request for the connection to ``link_rx``. When the
reassembly engine finds a capsule of that connection half written, it
returns the capsule's written cells to the free list and its reserved cells
to the share. A Close
item and the end of an H2CTermReq also ask ``conn_state`` to reset the
connection at once, and a C2HTermReq asks it to reset the connection after
the C2HTermReq has been acknowledged (``teardown``, with ``reset`` set for
the first two). Completions of an aborting connection free their tags but are
not answered, and their descriptors are returned at once.

At Abort done the engine walks the port's 64 tags and frees every valid tag of
the connection, returning its slot and descriptor and its remaining read bytes
(the walk is skipped when the connection has no forwarded command). It then
clears the connection entry, its dword 2 entry and the receive context, and
tells ``conn_state`` that the number may be reused (``reuse``). An Abort done
for a connection that is not aborting is ignored.

After a reset every connection number of the variant (local numbers below
``CONNECTIONS_PER_PORT`` on each port, 128 in variant A and 512 in variant B)
starts aborting with a dead receive context, and the engine hands an Abort
for each to ``link_rx`` in ascending order, at a lower priority than every
other job. A number is used again only after its Abort done, as for any other
abort. ``conn_state`` must therefore not open a connection on a number before
the unit has released it with ``reuse``.

Ports
-----

The parameters are ``CONNECTIONS_PER_PORT`` (32 or 128, default 32),
``TAGS_PER_PORT`` (64) and ``DESCRIPTORS_PER_PORT`` (64).

Every valid/ready pair transfers when both are high at a clock edge. Outputs
hold their value until taken. A ready that the unit drives is a one-cycle
pulse, and the unit looks at that input again only in the cycle after the
pulse. Arrays marked [4] have one element per port.

.. list-table::
   :header-rows: 1
   :widths: 28 8 22 42

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk``, ``rst``
     - in
     -
     - ``clk_core`` and its synchronous reset
   * - ``forward_budget``, ``command_cap``
     - in
     - 24, 7 bits
     - registers ``FORWARD_BUDGET`` and ``COMMAND_CAP``
   * - ``rx_word`` [4], ``rx_conn`` [4], ``rx_valid``, ``rx_ready``
     - in
     - ``word_t``, ``conn_t``
     - accepted in-order TCP payload from ``rx_parser``, one segment from
       ``sof`` to ``eof``, first byte in byte 0, ``keep`` partial only on the
       last word. Only bits [6:0] of ``rx_conn`` are used, the port comes from
       the input.
   * - ``window_valid``, ``window`` [4], ``window_ready``
     - in
     - ``window_event_t``
     - send window opened or closed, from ``conn_state``
   * - ``space_valid``, ``space`` [4], ``space_ready``
     - out
     - ``receive_space_t``
     - receive window returned to ``conn_state``
   * - ``closed_valid``, ``closed_conn`` [4], ``closed_ready``
     - in
     - ``local_t``
     - the TCP connection has ended, from ``conn_state``
   * - ``teardown_valid``, ``teardown`` [4], ``teardown_ready``
     - out
     - ``teardown_t``
     - reset the connection, at once when ``reset`` is set, otherwise after
       the C2HTermReq has been acknowledged
   * - ``reuse_valid``, ``reuse_conn`` [4], ``reuse_ready``
     - out
     - ``local_t``
     - Abort done received, the TCB may be reused
   * - ``response_valid``, ``response`` [4], ``response_ready``
     - out
     - ``response_request_t``
     - ICResp, C2HTermReq and CapsuleResp requests to ``pdu_builder``
   * - ``descriptor_release``
     - in
     - 4 bits
     - one pulse per CapsuleResp sent for the first time, from
       ``tx_scheduler``
   * - ``link_epoch``, ``link_up``
     - in
     - ``epoch_t``, 1 bit
     - current epoch, link up after Slots
   * - ``link_retrain``
     - in
     - pulse
     - lock lost
   * - ``slots_valid``, ``slots_count``
     - in
     - pulse, 16 bits
     - Slots item of the current epoch
   * - ``command_valid``, ``command_word``, ``command_ready``
     - out
     - ``word_t``
     - Command message without its CRC word, ``sof`` on the header, ``eof``
       on the last word, ``keep`` all ones
   * - ``completion_valid``, ``completion_tag``, ``completion_cqe``,
       ``completion_ready``
     - in
     - ``tag_t``, 128 bits
     - Completion item, CQE byte 0 in bits [7:0]
   * - ``completion_reject``
     - out
     - pulse
     - unknown tag or CID mismatch, ``link_rx`` retrains
   * - ``abort_valid``, ``abort_conn``, ``abort_ready``
     - out
     - ``conn_t``
     - Abort to send, ``link_rx`` keeps it pending through retrains
   * - ``abort_done_valid``, ``abort_done_conn``, ``abort_done_ready``
     - in
     - ``conn_t``
     - Abort done item of the current epoch
   * - ``close_valid``, ``close_conn``, ``close_ready``
     - in
     - ``conn_t``
     - Close item
   * - ``lookup_valid``, ``lookup_tag``, ``lookup_entry``
     - in, in, out
     - ``tag_t``, ``tag_entry_t``
     - frame router read, entry valid in the next cycle
   * - ``update_valid``, ``update_tag``, ``update_entry``
     - in
     - ``tag_t``, ``tag_entry_t``
     - frame router write
   * - ``delivered_valid``, ``delivered_conn``, ``delivered_bytes``,
       ``delivered_ready``
     - in
     - ``conn_t``, 12 bits
     - length of a frame that the router accepted
   * - ``ready``
     - out
     - 1 bit
     - tables initialized (about 512 cycles after reset)

No input is taken while ``ready`` is low.

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Memory
     - EBR
     - Size
   * - capsule pool
     - 16
     - 4,096 x 64
   * - receive context
     - 5
     - 512 x 177
   * - outstanding command table
     - 3
     - 256 x 76
   * - connection table
     - 2
     - 512 x 63
   * - CQE dword 2
     - 1
     - 512 x 32
   * - cell chain, free cells, capsule metadata
     - 3
     - 256 x 8, 256 x 8, 256 x 32
   * - port rings, free tags
     - 2
     - 512 x 7, 256 x 6
   * - total
     - 32
     - budget 32

Every table is synthesized with the data of a read that meets a write of the
same address in the same cycle left undefined (yosys ``no_rw_check``). This
saves the bypass logic that would otherwise return the old data, about 560
LUT4 in run 7 of the run record Out-of-context runs of capsule_queue. The
data of such a read must never be used, and the rule holds for the reasons
below. The simulation model returns the old data, so the testbench does not
see a break of the rule.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Why no read that is used meets a write of its address
   * - receive context
     - written only in the init, control and save phases and read for use
       only in the idle phase
   * - connection table, CQE dword 2, capsule metadata
     - written in the cycle after the state that decides the write, and every
       state that uses a read follows a state that decides none
   * - capsule pool, cell chain
     - a read that is used is of a cell held by the queue engine (a queued
       or forwarded capsule, or cells being freed), which the reassembly
       engine does not write
   * - free cells, port rings, free tags
     - a read that is used is of the head of a FIFO that is not empty. The
       write goes to the tail, which shares the head's address only when the
       FIFO is full and nothing more can be written.
   * - outstanding command table
     - the router reads and writes for one frame at a time, and the engine's
       reads and writes wait as described under Outstanding command table

The logic of ``capsule_queue`` and ``frame_router`` together is 4,121 LUT4
and 344 CCU2C against a budget of 3,000 for this unit, and it reaches
83.87 MHz (seed 1) and 87.66 MHz (seed 2) out of context against the 120 MHz
target (run 7 of the run record Out-of-context runs of capsule_queue, where
earlier steps of the same run reached 97 MHz on both seeds). Neither the LUT
budget nor the timing target is met. Of the LUT4, about 390 are in the CRC
step, 1,480 in the rest of the reassembly engine and 2,220 in the queue
engine.

Departures from the resources chapter
--------------------------------------------

The resources chapter was written after this unit, and the unit does
not yet follow it in these points:

* The pool is 256 cells of 128 bytes in 16 EBR with separate chain and
  free-list tables, not 768 chunks of 64 bytes in 24 EBR with the links in
  the ninth bits.
* There is no per-connection reservation and no shared part. Cells come from
  four port shares of 64, and a capsule that finds its share short is answered
  with Command Interrupted instead of holding the window at its header part.
* The window is held back by the SQEs of stored capsules, not by the chunks
  of an unknown region. Because space is returned only for bytes taken, the
  window never grows beyond the SYN-ACK window of 144 or 72 bytes, so the caps
  of 152 and 76 bytes for a connection with header digests are never offered.
  A 76-byte header part cannot lie wholly inside a 72-byte window, so in
  variant B the window cannot stay at the end of a header part as the
  resources chapter describes.
* The FIN handshake of the TCP chapter (a report that a closing connection has
  no command left, ``drained``) has no port. The unit is not told when the
  host's FIN arrives, and a FIN report taken outside the byte stream could
  overtake the stream's last capsule, so the report needs a FIN marker in
  stream order from ``rx_parser`` or ``conn_state`` first.
