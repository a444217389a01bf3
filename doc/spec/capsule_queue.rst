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
input word per cycle. The words of the chosen port pass a FIFO of four
entries in LUT RAM, so that ``rx_ready`` comes from a flip-flop. The FIFO
keeps each word's byte count in place of its ``keep``, so that the count
enters the take path straight from the RAM. The ready is made
without the word that the engine takes in the same cycle, so the FIFO holds
up to three words to keep one word a cycle. It takes nothing after the
segment's last word, and the next segment is chosen from the ports' own
``rx_valid``. At the first word of a segment it loads the
connection's receive context from a table, and after the last word it writes
the context back. PDUs may be split anywhere, in any number of segments, interleaved with
segments of other connections.

The engine holds the stream in a window of two words, the older word
(``low``) and the newer one (``high``), with a byte position and a count of
the bytes still to be taken. A byte funnel takes eight bytes from any
position of the window, so each section of a PDU leaves the engine starting
at byte 0 of a piece. The sections of a PDU are the common header (8 bytes),
the rest of the header, the header digest, the padding up to PDO, the data
and the data digest. A section is handed on in pieces of eight bytes, or of
the section's remaining bytes at its end. A word of the segment is taken
while the bytes left in the window end exactly at the start of ``high``, and
``high`` moves to ``low`` when ``low`` has been used up.

Whether a piece is taken is decided a cycle ahead and held in a register
(``plan``), so the window, section and pool enables of a piece start at a
flip-flop. The plan is formed for each outcome of the current cycle (piece
taken or not, word taken or not) from registered values. Every piece that
ends a section, and every piece of an ICReq, is followed by a cycle in which
nothing is taken, so the plan never has to follow a change of section. Only
the pool stall (a capsule that needs a new chunk while none is free) is
tested in the cycle of the piece itself. The cycle after a section is lost
only where no digest check or event wait covers it, which is after the
common header, after the SQE when a header digest follows, after the
padding, and after the data when a data digest follows. A read capsule
therefore costs one cycle more without a header digest and two with one.
The ICReq parameters are tested on a registered copy of its first piece in
the cycle after that piece is taken.

Bytes that do not fill a piece at the end of a segment (never more than 7)
are saved in the context so that they end at byte 7 of a word. On the next
segment of the connection they are loaded into ``high`` at that place, so
the new segment's first word follows them without a shift. When the held
bytes lie wholly in ``low``, ``low`` is first copied to ``high``, which lets
the one funnel serve both cases. The context read at the segment's start is
decoded in a fetch phase (fresh and stale tests, start position and byte
count of the held bytes) and loaded in the next phase, so that no logic lies
between the block RAM output and the window registers. Nothing else reads or
writes the context in between, so the registered decode stays current. A
segment therefore costs about five cycles beyond its words (idle, fetch,
load, park and save).

The common header is decoded from a registered copy of the piece, and the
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
they arrive. The bytes of the last data word that follow the data are
written with whatever followed the data in the window, and the streamer
sends them as zero. The header digest covers the common header and the SQE and is
compared with the received digest, and the data digest covers the data
without padding. Both are CRC32C with the running value kept in the context,
so that a digest may span segments. The CRC step has an eight-byte and a
one-byte form only, each a flat XOR over a constant matrix. A piece is
folded into the running value in the cycle after it is taken, from a
registered copy, so that the byte funnel and the matrix lie in separate
cycles. A digest compare and a context save use the value with that piece
folded in. The last bytes
of the data of a capsule whose data digest is checked are therefore taken
one a cycle (at most seven cycles), after the last pool word has been written
whole. A received digest is compared in the cycle after it is taken, and
the registered result is used in the cycle after that, to keep the 32-bit
compare off the event register. Nothing is taken in those two cycles, so the
digest registers cannot change under the compare. The end of every PDU that
is checked this way costs one cycle more than a compare used at once.
The data of a capsule with more than 1,024
bytes of it is read and dropped.

When the common header of a capsule that is stored is taken, its chunk count
goes to the queue engine as a header event. After each segment the engine
reports the bytes of the segment and the bytes still to come of the current
PDU, which the queue engine uses to move the window (Receive window below).

Receive context
~~~~~~~~~~~~~~~

The context table has 512 entries of 180 bits, addressed by the connection
number, and sits in 5 EBR. A dead entry keeps no other field, and a fresh
one keeps only the life bit of its number, in bit 0 of the CRC field (Aborts
below). The queue engine therefore resets a context by writing its mode and
that bit.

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
     - bytes of an unfinished piece
   * - section, remaining
     - 3, 14
     - current section and its bytes still to come
   * - pad, data length
     - 8, 14
     - from the common header of the current PDU
   * - CRC
     - 32
     - running CRC32C of the current digest
   * - first chunk, chunk, word, chunk full
     - 10, 10, 3, 1
     - where the capsule is being written in the pool
   * - chunks written
     - 5
     - chunks of the capsule taken from the free list so far
   * - drop
     - 1
     - the capsule has more than 1,024 bytes of data and is not stored
   * - CID
     - 16
     - command identifier, for an answer that the unit makes itself

Capsule pool
------------

The pool is 48 KiB of data in 72-bit words, split into 768 chunks of 64
bytes (8 words), as the resources chapter sizes it. The 8 bits of a word
beyond its data are the ninth bits of the EBR bytes. A capsule takes
1 + ceil(D / 64) chunks for D bytes of in-capsule data (one for the SQE and
the rest for the data), so a capsule without data takes one chunk and a
Fabrics Connect takes 17. The chunks of a capsule are linked in a chain
table. The free chunks form a stack linked through the same table, in which
the entry of a free chunk names the free chunk below it. The capsules of a
connection's queue form one chain too, because the entry of a capsule's last
chunk, which its own chain does not use, names the first chunk of the next
capsule. A capsule's data length and digest settings are written with the
SQE into the ninth bits of pool words 0 (data length bits 7 to 0) and 4
(bits 2 to 0 the data length bits 10 to 8, bit 3 the data digest, bit 4 the
header digest), and its chunk count follows from the data length.

The reassembly engine pops a chunk from the free list when it writes the
first word of the chunk, and the pool never runs short because every byte
that the window admits is backed as described below. The queue engine counts
which chunks each connection holds. A connection owns a reservation of 4
chunks in variant A and 1 chunk in variant B, and it may hold up to 32 chunks
of the shared part (768 less the reservations of the 128 or 512 connection
numbers, 256 chunks in both variants). The shared part is split into four
port shares of 64 chunks, and a connection takes shared chunks only from the
share of its own port, so connections that hold chunks on one port never
delay a capsule on another. A share holds four Fabrics Connects at once (13
shared chunks each in variant A, 16 in variant B).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Chunk count
   * - common header of a capsule with at most 1,024 bytes of data
     - all its chunks are charged to the port's share if no connection of the
       port waits for shared chunks, the share has them and the connection
       holds at most 32 shared chunks with them. Otherwise they are charged to
       the free part of the reservation if it is large enough. Otherwise the
       free part of the reservation is charged, the connection waits for the
       rest, and it joins its port's request queue once.
   * - a request in a pass over the port's request queue
     - served when the port's share has the chunks still wanted and the
       connection then holds at most 36 (A) or 33 (B) chunks in all. A
       request that cannot be served goes to the back of the queue. A request
       of a connection that no longer waits is dropped.
   * - capsule streamed to the array, rejected for a bad data digest, or
       answered with SGL Descriptor Type Invalid
     - its chunks go back to the reservation first, so that the window can
       open, and the rest to the port's share
   * - Abort done
     - every chunk still counted for the connection goes back

A pass looks at every request in the port's queue once, in queue order, and
starts whenever chunks come back to the port's share and whenever a request
joins the queue. Because a request that cannot be served moves to the back,
a connection at its own limit or a Connect that needs more than the share
has left never holds up the smaller requests behind it. Note that a pass
gives no fairness within a port, so a large request can wait while smaller
ones of the same port are served.

The limits of a header event (the share's free chunks, the room under the
connection's shared limit, and a table of the reservation test over the
connection's reserved count) and the room in the port's reject list are
registered from the event while the engine reads the connection's entry.
The event is held until it is answered, and no other job runs in between,
so they are current when the entry is decided. The busy flags of the port's
space and drained registers, which the FIN event and the window move test,
are registered in the same way. The state before each test loads neither
register, so a flag can be stale only as busy, and the output is then owed
to a retry as for a register that is really busy.

A chunk count is kept per connection, not per capsule, because any chunk of
the pool serves any capsule. The count of a capsule given back therefore
need not be the one it was charged, only the sum is kept. A port's request
queue of 128 entries never overflows, because a connection has at most one
entry in it (the entry's flag stays set through an abort and a reuse of the
number).

The streamer gives the chunks of a forwarded capsule back after its last
word has been read, and an Abort done waits until the streamer is idle, so
the count never runs ahead of the chunks on the free list.

The chain table has two ports. The reassembly engine writes its links through
one. The other port serves, in this order of priority, a link read by the
streamer or by a walk, a chunk given back (a push), the link from a queue's
tail capsule to a new capsule, and the refill of the top of the stack
(``free_chunk``), which reads the entry of the next free chunk after a pop.
A forward and a flush wait until the link of the last capsule has been
written. A push is made one or more cycles after
the chunk's link has been read, in a cycle in which no link is read and no
refill is under way. The walk steps only while no push waits, and the
streamer gives back at most one chunk every three cycles, so at most two
pushes wait at once. After a reset the stack is filled by a count of its
own, one chunk a cycle, before the engine's init ends.

The address of the other port is chosen from the first term of each user's
grant in the order above, so the grant logic stays off the block RAM
address. A user that is not granted in a cycle leaves the port to one that
comes earlier or to no user at all, and a cycle without a user reads an
entry whose data is not used. The two ports of the chain table, and those
of the table of rings and lists, are written from separate processes, so
synthesis gives neither write priority over the other and builds no
address compare between them. Their writes never meet on one entry.

Receive window
~~~~~~~~~~~~~~

The unit returns receive window to ``conn_state`` (``receive_space_t``) so
that every byte inside the window is backed by chunks that the connection
holds or by the free part of its reservation, and so that the window never
extends more than its cap beyond the last byte received. The cap is two
header parts in variant A (144 bytes, 152 with the header digest) and one in
variant B (72 or 76 bytes). The window offered in the SYN-ACK is the cap
without the header digest, and the connection table starts every connection
number with that window.

After each segment the reassembly engine reports the bytes received and the
bytes still to come of the current PDU (negative, down to -7, when the held
bytes are the start of the next common header, and limited to 255). The queue
engine keeps both in the connection table and moves the right edge to

  received + min(cap, rest + allowance)

where the allowance is what the free part of the reservation backs beyond
the end of the current PDU: two header parts when all 4 chunks of variant A
are free, one header part when at least one chunk is free, and nothing
otherwise. These are the worst cases of the resources chapter's backing
table. While a capsule waits for shared chunks the edge does not move. The
edge is moved again when chunks come back and when a request is served, and
it never moves left. Note that the edge is measured from the bytes that the
unit has received, which never run ahead of ``RCV.NXT``, so the window that
``conn_state`` offers never exceeds the cap.

In normal operation the port's share has room, so every capsule is charged
to it, the reservation stays free and the window returns to the cap after every
segment. A Fabrics Connect with 1,024 bytes of data then arrives in pieces of
the cap (about 8 segments in variant A and 15 in variant B), and a host that
waits for a full window is never held inside a capsule. The test
``icreq_through_small_window`` sends an ICReq, a Connect and a read in
variant B and checks both.

Because every byte of the window is backed, no capsule is dropped for want of
chunks. A capsule with more than 1,024 bytes of data is read and dropped
without taking a chunk, as the Reassembly section says.

Forwarding
----------

A connection with a queued capsule, an open send window and fewer forwarded
commands than ``command_cap`` sits in its port's ring, a FIFO of local
connection numbers. The queue engine serves the ports round robin
and takes the head of the chosen port's ring, so connections within a port
are also served round robin. The port is chosen in one idle cycle and taken
in the next, so that the counts changed by the last job have settled. A port is eligible while the link is up and no
retrain is being settled, it has a free tag, an array command slot and a
completion descriptor, its response and space registers and its drained
report are free, and it is not parked or its count is below the budget.
The port's forwarding count is checked only once the head
capsule has been read. A command with a read length is forwarded only while
the count is below ``forward_budget``. A command without one (a Fabrics
Connect, a write) adds nothing to the count and is forwarded whatever the
count, so it never waits for the reads of other connections of its port.

A connection whose read is refused by the budget goes back to the tail of
the ring, so the ring keeps its order. The first connection refused since
the port's last forward is marked. When the mark comes back to the head and
no connection has joined the ring since it last passed, every connection in
the ring holds a refused read. The mark then stays at the head and the port
is parked, which means that it is not chosen again until its count is below
the budget. The connection refused first is therefore tried first when the
budget opens, and the connections of a port are served round robin under
the budget too. A forward clears the mark, and so does a marked connection
that leaves the ring because it is no longer eligible. A connection that joins the ring,
or an abort of one of the port's connections, unparks the port and sends
the mark round once more. While it goes round, the budget can open for a
connection ahead of it, so the order is kept to within one pass of the
ring. A parked port that is tried on a stale budget result (see below) and
refused again stays parked with the mark at the head. Parking also keeps an
over-budget port from taking engine cycles.

The four port counts are kept in a LUT RAM of 4 x 32 bits with one adder
for all ports. A change is applied in the cycle after its decision, from
registered operands, and the next change of the same port reads the value
that the first one wrote. The budget compare is made for one port a cycle,
on a count read from a second copy of the RAM in the cycle before. A port's
result is cleared when its count change is decided and again when it is
applied, a result whose count was written in its read cycle is dropped, and
the result is made again within five cycles, so a stale result can only
delay a command. The RAM is cleared during the engine's init. The test
``connect_over_budget`` forwards a Connect on a port whose count is above
the budget.

A port's slot count also changes in the cycle after the decision. This is
safe because a forward leaves the streamer busy for longer than that, so no
other forward of the port is chosen before the count is right, and a late
slot that comes back only delays a forward. A change decided in the cycle of
a retrain or a Slots item is dropped, as the new count replaces it. The
budget and retrain part of the forward decision is registered one cycle
ahead, in the last cycle of the walk to the capsule's last chunk, in which
no count changes. A retrain or a link loss in the decision cycle itself is
tested directly. A port's slot count is capped at 64, its
number of tags, which changes nothing because a port never holds more
commands than tags.

Window and closed reports from ``conn_state`` are served round robin over
the ports. Reassembly events are served ahead of Abort done, Close and
closed reports, so that the chunks of a capsule cut off by an abort are
returned before the connection number is cleared.

For the connection at the head of the ring the engine reads SQE words 0, 4
and 5 of the head capsule from the pool, follows the capsule's chain to the
entry of its last chunk, which names the next capsule, and decides by the
rules of the NVMe/TCP chapter. A command with host-to-controller data whose SGL descriptor
1 is not a Data Block descriptor with the Offset subtype (identifier 01h) is
not forwarded. It is answered with SGL Descriptor Type Invalid, and its chunks
are freed. Any other command takes a tag from the port's free tags, a slot
and a descriptor, and its read length (SGL descriptor 1 Length for
controller-to-host commands, limited to 16,777,215, else 0) is added to the
port's count and to the connection's undelivered bytes. The tag entry is
written and the Command streamer is started. The connection goes back to the tail of the ring while it is
still eligible.

For a Fabrics Connect the QID of the command (bytes 42 and 43 of the SQE) is
written to the connection's dword 2 entry with a head pointer of 0, so that
a CQE made before the array's first completion carries it.

The streamer sends the Command message on the return-pair port: the header
word (type 80h, epoch, tag, connection, in-capsule length), the 8 SQE words,
and the data words, with the last data word padded with zero bytes. It
follows the capsule's chunk chain and frees each chunk after its last word.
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
port, and each port's free tags are a FIFO. The 256 entries above the tags,
in the same EBR, hold the reject lists of the four ports (64 entries each),
in which an entry keeps the connection, CID, digest settings and status of a
rejected capsule in the tag entry's fields.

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
it and its own buffer is empty. During the engine's init, which writes every
tag entry through the buffer, a step waits while the router reads or writes
any tag, so that the tag compare of the buffer stays off the init step.

Connection table
~~~~~~~~~~~~~~~~

The connection table has 512 entries of 108 bits in 3 EBR. Reset and Abort
done leave an entry with every field zero except its window (the SYN-ACK
window) and, after Abort done, its life bit, its ring, request and retry
flags and what it still owes.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Content
   * - life
     - 1
     - life bit of the number, flipped at every Abort done
   * - aborting
     - 1
     - Abort requested, Abort done not yet received
   * - window closed
     - 1
     - last window event from ``conn_state`` was closed
   * - in ring
     - 1
     - the connection is in its port's ring
   * - FIN, drained
     - 1, 1
     - FIN reported, drained report made
   * - header digest, data digest
     - 1, 1
     - from the ICReq, the header digest sets the window cap
   * - retry
     - 1
     - the connection is in its port's retry list
   * - ICResp, C2HTermReq, teardown owed
     - 1, 1, 1
     - owed to a full port register (Stalled ports)
   * - teardown reset, reuse owed
     - 1, 1
     - ``reset`` bit of the owed teardown, Abort done not yet reported
   * - broken
     - 1
     - the flush found the queue's chain broken
   * - head, tail
     - 10, 10
     - first chunk of the oldest queued capsule, last chunk of the newest
   * - queued
     - 7
     - capsules in the queue
   * - forwarded
     - 7
     - commands forwarded and not completed
   * - undelivered
     - 25
     - read bytes forwarded and not yet delivered, below 2^25 because a read
       is forwarded only while the port's count is below 2^24
   * - offered
     - 8
     - receive window beyond the last byte received
   * - rest
     - 9
     - bytes still to come of the current PDU, signed
   * - reserved, shared
     - 3, 6
     - chunks counted to the reservation and to the shared part
   * - waiting, requested, need
     - 1, 1, 5
     - a capsule waits for shared chunks, the connection has an entry in
       the request queue, and the chunks still wanted

CQE dword 2 table
~~~~~~~~~~~~~~~~~

A table of 512 entries of 35 bits in 1 EBR keeps dword 2 (SQ identifier and
SQ head pointer) of the last CQE from the array on each connection. It is
written by every completion of a connection that is not aborting, by the
forwarding of a Fabrics Connect, and cleared at Abort done. Every CQE that
the unit makes carries it. A terminated connection needs no CQE, so while
its C2HTermReq is owed the entry holds the request's FES code (3 bits) and
FEI instead, and it is cleared once the request has been given.

Completions
-----------

A completion item names a tag. The engine reads the tag entry, and a tag that
is not valid, or a CQE whose CID is not the entry's, is flagged on
``completion_reject`` so that ``link_rx`` retrains. Otherwise the tag goes
back to the port's free tags, the slot is returned, the command's remaining
read bytes leave the counts, dword 2 of the CQE is recorded, and a
CapsuleResp request with the CQE unchanged goes to the port's builder. The descriptor is returned by ``tx_scheduler``
when the CapsuleResp has been sent, or when it is dropped with the PDUs of
an aborted connection (``descriptor_release``). A release and a descriptor
returned by an abort in the same cycle are both counted.

The CapsuleResp follows the command's last C2HData PDU for this reason. The
link delivers items in order, so the completion leaves ``link_rx`` after the
last data frame. The frame router passes payload through without a buffer,
so ``link_rx`` sees the frame's last word taken in the cycle in which the
builder takes it, before the completion is released. The builder accepts a
response request only after every frame word that it has already taken, and
it builds PDUs in the order in which it took them. The test
``completion_follows_data`` checks the first two steps at the unit's ports.
A completion is taken only while the response register of its tag's port is
free (Stalled ports).

Retrain
-------

``link_retrain`` marks a retrain. Slot counts drop to zero, no command is
decided, and the engine walks all 256 tags. The walk returns to the idle
state after every answer and at the end of each port's 64 tags, and it goes
on at the next tag once that tag's port has a free response register, so the
other jobs are served in between. Each valid tag is freed and its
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
connection aborting, frees every queued capsule (Flush below), marks the
receive context dead, and hands an Abort request for the connection to
``link_rx``. When the
reassembly engine finds a capsule of that connection half written, it
returns the capsule's written chunks to the free list. The chunk counts of
the connection are settled at Abort done, which waits until the streamer is
idle, because the streamer may still be reading a capsule of the connection. A Close
item and the end of an H2CTermReq ask ``conn_state`` to reset the connection
at once, and a C2HTermReq asks it to reset the connection after the
C2HTermReq has been acknowledged. The ``reset`` bit of ``teardown`` tells the
two apart (1 at once, 0 after the acknowledgement), because an idle
connection sends no segment that could carry the acknowledgement. Completions of an aborting connection free their tags but are
not answered, and their descriptors are returned at once.

Flush
~~~~~

The queued capsules of a connection form one chain from the head capsule's
first chunk to the tail capsule's last chunk, and that chain can hold no more
chunks than the connection holds (its reserved and shared counts, at most 36
in variant A and 33 in variant B). The flush follows the chain twice. The
first walk frees nothing and stops at that bound. If it has met the tail's
last chunk, the second walk frees every chunk up to it, two cycles a chunk.

If the first walk reaches the bound without meeting the tail's last chunk,
the chain is broken, and the unit reports it and goes on:

* ``pool_error`` is high for one cycle, and no chunk of the queue is freed,
  so a chunk of another capsule or of the free stack is never freed twice.
* The abort goes on as usual (Abort to ``link_rx``, teardown or closed
  acknowledgement, dead context), and every other connection is unaffected.
* At Abort done the port's share keeps the connection's shared chunks and
  also gives up as many chunks as the reservation held, because those
  chunks are lost to the free stack. The share can go below zero, and its
  requests then wait until chunks come back.
* The lost chunks come back only with a reset of ``clk_core``.

The walks of the streamer and of a forward are bounded by the capsule's own
chunk count, so a broken link there ends the walk at a wrong chunk and is not
detected.

The reassembly engine takes a control request (mark dead, mark fresh) only
between segments, and inside a segment it waits for the queue engine to take
each event that it raises. The queue engine therefore never waits for a
control request to be taken while it holds an event. A closed report, a
Close item or an Abort done is started only when no control request is
pending, and an abort that comes from an event answers the event before it
waits to send its own request. The ``reuse`` report of an Abort done waits
until its fresh mark has been taken, without holding the engine.

A control request takes three cycles of the reassembly engine. In the
first the context is read, in the second its mode is written and the test
for a half-written capsule is registered, and in the third the chunk
return is raised from that register. The test uses the context as read
in the first cycle, before the mode is written.

Abort done and Close items are taken from ``link_rx`` as they arrive, at most
one every two cycles, into one queue of 1,024 entries (one EBR), and the
engine serves the queue in link order at its own pace. The tag walk of an
Abort done takes about 260 cycles and a Close takes about as long as sending
its Abort, while a PHY loss can bring one Abort done for every connection of
the port in a row and the array may close every connection at once. Taken
by the engine, they would hold the frames and completions of the other
ports behind them until the frame buffer of ``link_rx`` overflowed and the
link retrained. Because the array sends nothing for a connection after its
Abort done, no item behind it on the link depends on it. The image sends at
most one Abort per number until its Abort done, and the array sends at most
one Close per connection, so at most 512 items of each kind wait at once
and the queue never fills. ``abort_done_ready`` and ``close_ready`` would
stay low while it is full.

Link order keeps a Close that crossed its number's Abort ahead of that
Abort's Abort done, so the Close meets an aborting connection and is
dropped. An Abort done waits at the head of the queue until the streamer is
idle, and a Close or an Abort done is started only when no control request
is pending, as above. The items behind it wait as well.

At Abort done the engine walks the port's 64 tags and frees every valid tag of
the connection, returning its slot and descriptor and its remaining read bytes
(the walk is skipped when the connection has no forwarded command). It then
clears the connection entry (keeping its ring and request flags and setting
its window to the SYN-ACK window), gives its chunks back, clears its dword 2
entry and the receive context, and tells ``conn_state`` that the number may be reused (``reuse``). An Abort done
for a connection that is not aborting is ignored.

Each connection entry keeps the life bit of its number, which is 0 after a
reset and which Abort done flips. The fresh mark writes the new bit into the
receive context. Segments, FIN reports and closed reports carry the bit that
``conn_state`` gave the connection (conn_state chapter, Teardown and reuse),
and whatever carries the bit of a released life is dropped:

* A segment that finds a fresh context with another bit is taken as for a
  dead connection, and the context is not saved, so it stays fresh for the
  next connection. Segments reach the engine in the order of their verdicts,
  so a segment of an earlier life can meet only a fresh or dead context.
* A FIN report whose bit differs from the entry's is ignored.
* A closed report whose bit differs from the entry's is acknowledged and
  starts no abort.

The Abort request of an abort waits until the streamer is idle. The return
pair sends a waiting Abort ahead of a Command whose first word it holds, so a
Command decided before the abort could otherwise follow its own Abort. The
test ``abort_behind_streamed_command`` holds a Command at the link while its
connection is aborted, and ``late_work_after_release`` sends a capsule, a FIN
and a closed report of a released life.

After a reset every connection number of the variant (local numbers below
``CONNECTIONS_PER_PORT`` on each port, 128 in variant A and 512 in variant B)
starts aborting with a dead receive context, and the engine hands an Abort
for each to ``link_rx`` in ascending order, at a lower priority than every
other job. A number is used again only after its Abort done, as for any other
abort. ``conn_state`` must therefore not open a connection on a number before
the unit has released it with ``reuse``.

Closing
-------

A host closes its connection with a FIN, after which it still receives. The
FIN report from ``rx_parser`` (``fin_*``) marks the connection closing.
Capsules already received stay queued and are forwarded in turn, and
forwarded commands complete as usual. Once a closing connection has no
queued capsule, no forwarded command, no capsule being reassembled and no
capsule waiting for chunks, the unit reports it drained (``drained_*``), and
``conn_state`` then asks for its FIN. The report is made once per connection
number between two Abort dones, and only after the port's last CapsuleResp
request has been taken by ``pdu_builder`` and its reject list is empty, so
every PDU of the connection has been handed to the builder before the
image's FIN is asked for.

The FIN report is ordered behind the payload before it in two steps:

1. ``rx_parser`` raises the report only after every payload word before the
   FIN has been taken on ``rx_word``.
2. The report is taken by the reassembly engine, not by the queue engine.
   The engine takes it only in its idle phase, when no event is held and the
   space return of the last segment has been raised, and passes it to the
   queue engine as an event of its own. The engine returns to idle only after
   it has saved the segment whose last word it took, so the capsule, header
   and space events of that payload all reach the queue engine first. No
   segment is started while a FIN report waits, so a report waits at most for
   the queue engine to take the event in hand.

Without the second step a capsule completed by the segment's last word could
be reported to the queue engine up to nine cycles after the FIN, and the
connection would be reported drained with its last command still queued. The
test ``fin_behind_last_capsule`` raises the FIN one cycle after the last
word for capsules with and without digests and data.

The closed report keeps its meaning: the connection has ended, normally after
the image's FIN has been acknowledged, and the unit aborts it.

Stalled ports
-------------

Each port has one register for each of its outputs (``space``,
``response``, ``teardown``, ``reuse`` and ``drained``), and a port's
``conn_state`` or ``pdu_builder`` may leave it full for any time. No job of
the shared engine waits for one of these registers. An output that cannot
be given at once is owed instead: the connection entry notes what is owed,
and the connection joins the port's retry list once (128 entries a port, one
for each connection number). A retry starts only when every output register
of its port is free, so it never waits either. It gives one owed response
and the owed teardown or reuse report, and, if a space return or drained
report is owed, it then moves the window and makes the drained report as
after a segment. A connection that still owes something joins the back of
the list again.

The answers to reassembly events are always owed in this way (the ICResp,
and the C2HTermReq with its teardown or the teardown of an H2CTermReq), so
the reassembly engine never waits for a port. They leave a few cycles after
the event when the port's registers are free.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Output
     - Not given at once
     - Given later
   * - receive space
     - the window stays where it is
     - by the retry, up to the window target of that moment
   * - drained report
     - the report is not made
     - by the retry, if the connection is still drained
   * - ICResp
     - always owed, and the connection's capsules are not forwarded until
       it has been given
     - by the retry, with the digest settings of the ICReq
   * - C2HTermReq and its teardown (``reset`` 0), teardown of an H2CTermReq
       (``reset`` 1)
     - always owed, FES and FEI kept in the connection's dword 2 entry
     - together, by one retry
   * - teardown of a Close item
     - owed with ``reset`` 1 when the teardown register is full
     - by the retry
   * - reuse report
     - always given by a retry after Abort done
     - after any owed teardown, once the fresh mark has been taken
   * - CapsuleResp of a rejected capsule
     - always kept in the port's reject list (64 entries)
     - when the port's response register is free, a descriptor is left and
       the port's retry list is empty, so that an owed ICResp goes first
   * - CapsuleResp of a completion
     - the completion item is not taken
     - when the port's response register is free
   * - CapsuleResp of a retrain sweep
     - the sweep leaves the port's tags for later
     - when the port's response register is free

A port whose ``space_ready``, ``response_ready``, ``teardown_ready``,
``reuse_ready`` or ``drained_ready`` stays low therefore sees nothing beyond
what its registers hold, and it forwards no command while its response or
space register is full. Once its inputs are high again it receives every
owed output: space that brings each of its connections to its window target,
one ICResp for every ICReq, the C2HTermReq and teardown of every terminated
connection, one CapsuleResp for every rejected capsule, and the reuse report
of every Abort done. The other ports meanwhile go on reassembling,
forwarding and answering as if nothing were held.

Two cases reach other ports. A completion for a port whose response
register is full waits at ``link_rx``, and the items behind it on the link
wait with it, because the link delivers in order. A port whose reject list
holds 64 capsules not yet answered makes the reassembly engine wait at the
next rejected capsule of that port, and so every port. This takes 64
rejected capsules on one port while its response register or its
descriptors are held.

Ports
-----

The parameters are ``CONNECTIONS_PER_PORT`` (32 or 128, default 32),
``TAGS_PER_PORT`` (64), ``DESCRIPTORS_PER_PORT`` (64) and ``POOL_CHUNKS``
(768).

Every valid/ready pair transfers when both are high at a clock edge. Outputs
hold their value until taken. ``rx_ready`` and ``window_ready`` come from
flip-flops and stay high while the unit can take a transfer. Every other
ready that the unit drives is a one-cycle pulse, and the unit looks at that
input again only in the cycle after the pulse. Every valid, ready and data
output of the unit comes from a flip-flop (``lookup_entry`` from the block
RAM's output). Arrays marked [4] have one element per port.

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
   * - ``rx_word`` [4], ``rx_conn`` [4], ``rx_life``, ``rx_valid``,
       ``rx_ready``
     - in
     - ``word_t``, ``conn_t``, 4 bits
     - accepted in-order TCP payload from ``rx_parser``, one segment from
       ``sof`` to ``eof``, first byte in byte 0, ``keep`` partial only on the
       last word, with the life bit of its verdict (read at ``sof``). Only
       bits [6:0] of ``rx_conn`` are used, the port comes from the input.
   * - ``window_valid``, ``window`` [4], ``window_ready``
     - in
     - ``window_event_t``
     - send window opened or closed, from ``conn_state``, taken into a
       one-entry register per port
   * - ``space_valid``, ``space`` [4], ``space_ready``
     - out
     - ``receive_space_t``
     - receive window returned to ``conn_state``
   * - ``closed_valid``, ``closed_conn`` [4], ``closed_life``,
       ``closed_ready``
     - in
     - ``local_t``, 4 bits
     - the TCP connection has ended, from ``conn_state``, with its life bit
   * - ``teardown_valid``, ``teardown`` [4], ``teardown_ready``
     - out
     - ``teardown_t``
     - reset the connection, at once (``reset`` 1) or once the C2HTermReq is acknowledged (0)
   * - ``reuse_valid``, ``reuse_conn`` [4], ``reuse_ready``
     - out
     - ``local_t``
     - Abort done received, the TCB may be reused
   * - ``fin_valid``, ``fin_conn`` [4], ``fin_life``, ``fin_ready``
     - in
     - ``local_t``, 4 bits
     - the host's FIN has arrived in order, after its last payload byte was
       taken on ``rx_word``, from ``rx_parser``, with its life bit
   * - ``drained_valid``, ``drained_conn`` [4], ``drained_ready``
     - out
     - ``local_t``
     - a closing connection has no command left and every PDU of it has
       been handed to ``pdu_builder``
   * - ``response_valid``, ``response`` [4], ``response_ready``
     - out
     - ``response_request_t``
     - ICResp, C2HTermReq and CapsuleResp requests to ``pdu_builder``
   * - ``descriptor_release``
     - in
     - 4 bits
     - one pulse per CapsuleResp sent for the first time or dropped with
       its connection, from ``tx_scheduler``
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
   * - ``pool_error``
     - out
     - pulse
     - a flush found a broken chunk chain (Aborts below)
   * - ``header_digest_error``, ``data_digest_error``
     - out
     - 4 bits
     - one-cycle pulse on the port's bit for each received digest that does
       not match, one cycle after the compare, for the statistics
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
     - 24
     - 6,144 x 72
   * - receive context
     - 5
     - 512 x 180
   * - outstanding command table and reject lists
     - 3
     - 512 x 76
   * - connection table
     - 3
     - 512 x 108
   * - CQE dword 2
     - 1
     - 512 x 35
   * - chunk chain and free chunks (two ports)
     - 1
     - 768 x 10
   * - port rings, retry lists, request queues and free tags (two ports)
     - 1
     - 2,048 x 9 (512 x 7, 512 x 7, 512 x 9 and 256 x 6)
   * - Abort done and Close queue
     - 1
     - 1,024 x 10
   * - total
     - 39
     - budget 32

The Abort done and Close queue is held in EBR because in distributed RAM
its 10,240 bits would take 160 DPR16X4 and a 64-way read multiplexer, about
530 LUT equivalents, while the device has about 70 EBR to spare and no
LUTs. It costs one EBR above the unit's budget.

The pool takes the 2,048 x 9 mode (8 EBR per 2,048 words), so its ninth bits
come free. The receive context, the command table and the connection table
take the 512 x 36 mode, and the two tables with two ports take the 1,024 x 18
and 2,048 x 9 modes, in which each port of a DP16KD reads or writes.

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
     - written only in the init, control and save phases, and a read whose
       data is used is made in the idle or fetch phase, in which nothing is
       written
   * - connection table, CQE dword 2
     - written in the cycle after the state that decides the write, and every
       state that uses a read follows a state that decides none
   * - capsule pool, chunk chain
     - a read that is used is of a chunk held by the queue engine (a queued
       or forwarded capsule, or chunks being freed), which the reassembly
       engine does not write. The reassembly engine's words and links reach
       the tables a cycle after the take, and no capsule is read before its
       event. A push writes the entry of a chunk whose link has already been
       read, and the refill reads the entry of a free chunk in a cycle
       without a push.
   * - port rings, retry lists, request queues, free tags
     - a port does not read in a cycle in which it writes, the two ports serve
       different parts of the memory, and a read that is used is of the head
       of a FIFO that is not empty. The write goes to the tail, which shares
       the head's address only when the FIFO is full and nothing more can be
       written.
   * - Abort done and Close queue
     - the tail shares the head's address only when the queue is empty or
       full. Nothing is written while it is full, and an entry written into
       an empty queue is offered only after the head has been read again in
       the next cycle.
   * - outstanding command table, reject lists
     - the router reads and writes for one frame at a time, and the engine's
       reads and writes wait as described under Outstanding command table.
       A reject list entry is read only at the head of a list that is not
       empty, while the write goes to its tail.

The logic of ``capsule_queue`` and ``frame_router`` together, synthesized
out of context through ``capsule_tb`` in variant A at commit ``b068a49``, is
5,610 LUT4, 466 CCU2C, 34 DPR16X4, 4,234 flip-flops and 39 EBR (6,610 LUT
equivalents). The budget of 3,000 LUT equivalents and 32 EBR for this unit
is not met. Variant A reaches 119.49 MHz (seed 1) and 119.73 MHz (seed 2)
out of context against the 120 MHz target. Variant B (the same testbench
with ``CONNECTIONS_PER_PORT`` at 128) is 5,622 LUT4, 468 CCU2C and 34
DPR16X4 and reaches 118.09 MHz (seed 1) and 116.01 MHz (seed 2). The paths
that miss run from the section flags of the reassembly engine into its
context table and header checks, and from the queue engine's idle dispatch
into the Abort request (run record Forwarding under the port budget and
Close bursts behind frames). The LUT RAM holds the
input FIFO of the reassembly engine (18 cells) and two copies of the port
counts (16).

Departures from the resources chapter
-------------------------------------

The unit follows the resources chapter's pool sizes, reservations, shared
part and window caps, and departs from it in its memories:

* The ninth bits of the pool words hold each capsule's data length and
  digest flags, not the chunk links. A link is known only when the next
  chunk is taken, after the words of the chunk have been written, and a
  DP16KD in its 2,048 x 9 mode writes a ninth bit only together with its
  data byte. The links, the free chunks and the order of the queued
  capsules therefore share one table with two ports (1 EBR).
* The chapter leaves 8 EBR for the receive context, the outstanding command
  table and the connection accounting. The unit needs 11 for these (a
  180-bit context, a 76-bit tag entry and a 108-bit connection entry) and 2
  more for tables that the chapter does not count: the CQE dword 2 table
  (512 x 35 bits, more than the 18,432 bits of one EBR can hold with any
  other table) and the memory of the port rings, the retry lists, the
  request queues and the free tags.

With the pool at 24 EBR the unit uses 39 EBR, 7 more than the unit's
budget of 32 and one more than the 114 (A) and 138 (B) EBR of the
requirements leave for it beside the others.
