Shared resources
================

Every resource that the four ports share is split so that a port whose hosts
stall, or whose reads drain slowly, holds only its own part. Tags, array
command slots and completion descriptors are split into four equal port
shares, with a cap per connection. Each port forwards commands only while
its forwarded but undelivered read bytes stay under a budget. Within a port,
the capsule pool and the TCP receive window push back on the hosts, and the
link credits keep every byte in TXB inside its connection's send and
congestion windows, so a host that stops acknowledging holds no TXB.

The tables marked as generated are printed by ``scripts/rates.py``, and
``scripts/rates.py --check doc/spec/resources.rst doc/spec/rates.rst``
compares them with its output.

Port shares
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Resource
     - Total
     - Per port
     - Taken and returned
   * - tags (8 bits)
     - 256
     - 64
     - taken when a command is forwarded, returned by its completion, by
       Abort done, or by a retrain
   * - array command slots
     - the number in Slots
     - a quarter of it, rounded down
     - taken when a command is forwarded, returned by its completion, by
       Abort done, or reset by training
   * - completion descriptors
     - 256
     - 64
     - taken when a command is forwarded or answered by the image, returned
       when its CapsuleResp has been sent for the first time or dropped with
       an aborted connection

A command is forwarded only when its port has a free tag, slot and
descriptor, the connection holds fewer than ``COMMAND_CAP`` commands, and the
forwarding budget below allows it. Ports are served round robin, and within
a port the connections with a queued capsule are served round robin. A
command that the image answers itself takes a descriptor but no tag or
slot. The array must offer at least four slots.

The cap of 8 lets one connection reach line rate with 4 KiB reads at the
assumed array latency (8 × 4,096 = 32 KiB, the default budget) while eight
stalled connections are needed to hold a port's tag share. A stalled
connection keeps its commands until the array's keep-alive timer sends Close.

ICResp and C2HTermReq use one extra descriptor per connection, which can
never be short because a connection has at most one of them pending.

Forwarding budget
-----------------

Each port counts the read bytes of its forwarded commands that have not yet
been delivered. The read length of a command is the Length of its SGL
descriptor 1 when it transfers controller-to-host data, and 0 otherwise (see
the NVMe/TCP chapter). A data frame accepted by the frame router subtracts
its length, and a completion, Abort done or retrain subtracts what is left.
A command with a read length is forwarded only while its port's count is
below ``FORWARD_BUDGET``, so one command can take the count above the budget
by at most its own length, and a 128 KiB read is therefore never held back
for good. A command without read bytes (a Connect or a write) is forwarded
whatever the count.

A connection whose send window is closed, which means that its next frame
does not fit the window (the TCP chapter defines the report), has its
undelivered bytes left out of the port's count, and no new command of that
connection is forwarded until its window opens. When the window opens, its
bytes count again. Without this rule a host that stops reading would hold
the whole budget with bytes that cannot move, and every other connection of
its port would stop.

The budget must cover the bytes that are in flight between forwarding and
TXB at line rate, which is the array's read latency times the port's read
data rate, plus TXB itself. The latency is an assumed figure, and the
register lets a site change it.

Generated:

.. begin rates budget

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - read data rate of one port (2,048-byte frames, full segments)
     - 116.8 MB/s
   * - array read latency (assumed)
     - 200 us
   * - latency times rate
     - 23,367 B
   * - TXB
     - 8,192 B
   * - sum
     - 31,559 B
   * - register default (next power of two)
     - 32,768 B
   * - latency that the default covers at line rate
     - 210 us

.. end rates budget

Capsule pool
------------

The capsule pool holds every received command capsule until it is
forwarded. It is made of 64-byte chunks, each eight 72-bit words, so a
capsule without data is one chunk and its SQE fills it. A capsule occupies
1 + ceil(D / 64) chunks for D bytes of in-capsule data, so a Fabrics Connect
takes 17. The PDU header, digests and padding are checked as the bytes
arrive and are not stored. Each 72-bit word has 8 bits beyond its 64 data
bits (the ninth bit of every EBR byte). Those bits hold the link to the next
chunk of the capsule, or of the free list, so the links cost no RAM of their
own.

Variant B needs at least 512 + 16 chunks, one reserved for each connection
and the data of one Connect capsule shared. The figures below assume that
the pool takes 24 of the 32 EBR of ``capsule_queue`` (48 KiB, 768 chunks).
That leaves 8 EBR for the receive context (4, so at most 144 bits a
connection), the outstanding command table (2), and the queue and window
accounting of each connection (2). Every EBR that the tables need beyond
that comes out of the shared part, 4 KiB (64 chunks) for every two EBR.

Each connection has a reservation of chunks that nobody else can take, and
the rest of the pool is shared. A connection may use its reservation and up
to 32 shared chunks. The shared part is split into four port shares of 64
chunks, so stalled connections on one port cannot take the chunks that a
Connect on another port needs. A share holds the shared chunks of four
Connect capsules at once (13 each in variant A, 16 in variant B). Within a
port, a request that cannot be served moves behind the others, so a
connection at its own limit never holds up smaller requests of its port.

Generated:

.. begin rates pool

.. list-table::
   :header-rows: 1

   * - Quantity
     - Variant A
     - Variant B
   * - pool (64-byte chunks)
     - 768
     - 768
   * - connections
     - 128
     - 512
   * - receive window cap (no header digest or header digest), bytes
     - 144 or 152
     - 72 or 76
   * - window in the SYN-ACK, bytes
     - 144
     - 72
   * - chunks reserved per connection
     - 4
     - 1
   * - chunks reserved in all
     - 512
     - 512
   * - shared chunks
     - 256
     - 256
   * - chunks of a Fabrics Connect capsule
     - 17
     - 17
   * - Connect capsules whose data fits the shared part at once
     - 16
     - 16
   * - shared chunks one connection may hold
     - 32
     - 32

.. end rates pool

Receive window
--------------

Every byte inside the offered receive window is backed by chunks that the
connection already holds, so a segment inside the window is never dropped
for want of space. The capsule queue opens the window by returning space to
``conn_state`` (``receive_space_t``), and the right edge never moves left.

The queue tracks the known end of each connection, which is the end of the
last capsule whose common header has arrived. Bytes before it belong to
capsules of known size, and all the chunks of such a capsule are taken from
the reservation or the shared part at once, when its common header arrives.
If they cannot be had, the window stays at the end of the capsule's header
part until they can, and the host waits. Bytes beyond the known end are the
unknown region, whose content can be any sequence of capsules. The worst
case of that content sets how many chunks the region needs.

A header part is the common header, the SQE and the header digest (72 or 76
bytes). The table gives, for each digest setting, the length of the region
in bytes and the number of chunks that its worst case needs.

Generated:

.. begin rates backing

.. list-table::
   :header-rows: 1

   * - Unknown region
     - no digests
     - data digest
     - header digest
     - both digests
   * - one header part
     - 72 / 1
     - 72 / 1
     - 76 / 1
     - 76 / 1
   * - 128 bytes
     - 128 / 3
     - 128 / 3
     - 128 / 3
     - 128 / 3
   * - two header parts
     - 144 / 4
     - 144 / 4
     - 152 / 4
     - 152 / 4
   * - 512 bytes
     - 512 / 15
     - 512 / 13
     - 512 / 13
     - 512 / 13

.. end rates backing

The window of a connection never extends more than its cap beyond
``RCV.NXT``, and its unknown region is never longer than the cap. The cap is
two header parts in variant A and one in variant B, whose worst cases are
exactly the reservations of 4 chunks and 1 chunk. A connection whose
capsules have all been forwarded therefore always gets its full window back
from its own reservation, whatever the other connections do. While the
shared part has room, the window is reopened as soon as a capsule has
arrived, and the capsule waits for forwarding in shared chunks.

The cap is also the largest window that the connection ever sees. A sender
that avoids the silly window syndrome may wait until it can send a full
segment or half of the largest window offered (RFC 1122 section 4.2.3.4),
and common stacks wait for the whole window when it is smaller than 536
bytes. The image therefore never offers more than the cap, even inside a
capsule whose chunks are all taken, because a larger window offered once
would have to be offered again to every later segment. A Connect capsule
thus arrives in pieces of the cap.

The window in the SYN-ACK is the cap for a connection without header digests
(144 bytes in variant A, 72 bytes in variant B). The ICReq that follows
is parsed as it arrives and takes no chunk, and in variant B it comes in two
segments. The window scale option is sent with a shift of 0 (the TCP chapter
gives the rule), because the window never exceeds 152 bytes.

The cap limits a connection to one (B) or two (A) command capsules in flight,
so a connection sends one or two commands a round trip. At a round trip of
30 us this is 33,000 or 66,000 commands a second, against the 28,300 that a
port needs for 4 KiB reads at line rate (see the rates chapter). A port with
several connections is not limited by the window.

TXB blocks
----------

Each port's TXB has 32 blocks of 256 bytes. The credit manager in
``link_rx`` counts the free blocks of each port. A grant subtracts
blocks(*L*) = ceil((*L* + 32) / 256) from the count and a release adds them
back, so the blocks of every granted frame are reserved before the frame is
sent.

The block numbers are kept in a free list (32 entries of 5 bits) with a
next-block table of the same size in ``pdu_builder``. The builder pops a
block when it starts each 256 bytes of a PDU and links it to the previous
one, and names the first block and the count in ``pdu_ready_t``. Because
every frame was reserved at its grant, the builder never finds the list
empty, and it reports an error if it does. The scheduler follows the links
as it segments, pushes each block back once its last byte has been read for
first transmission, and reports the freed blocks to the credit manager
(``txb_release_t``). Retransmissions are read from SDRAM, so a block is
never read twice. A retrain adds back the blocks of every granted frame that
has not arrived, and an aborted connection's PDUs are released when the
scheduler drops them.

Credits
-------

The array announces each frame with Ready, and the credit manager grants
frames one at a time, in announced order per connection, with the rules of
the storage link chapter. In short, a frame is granted only when its blocks
are free and its whole PDU fits the connection's send window beyond every
byte already queued or granted, and also its congestion window unless the
connection has nothing unacknowledged or granted. A connection may hold two
granted frames that have not arrived when 18 blocks stay free after the
grant, and one otherwise. Grants go round robin over connections with an announced frame,
and Credit messages go ahead of queued Command messages on the return pair.
A connection whose next frame does not fit its windows is skipped until they
open, and it then also stops counting in the forwarding budget as described
above.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Register
     - Default
     - Meaning
   * - ``FORWARD_BUDGET``
     - 32,768
     - forwarded but undelivered read bytes per port, 1 to 16,777,215
   * - ``COMMAND_CAP``
     - 8
     - commands of one connection forwarded at a time, 1 to 64
