Transmit scheduler
==================

Each port has one ``tx_scheduler`` on the core clock. It keeps a queue of
complete PDUs for every connection of the port, picks the next connection
round robin among those that have work, cuts the connection's stream of
PDUs into TCP segments, and writes each segment as one Ethernet frame into
the MAC's transmit FIFO. It also sends the control segments that
``conn_state`` asks for, ARP replies and resets for segments that match no
connection, and it resends bytes from the retention ring in SDRAM. The
parameter ``CONNECTIONS_PER_PORT`` is 32 in variant A and 128 in variant B.

A segment passes through three steps. The front end chooses the segment,
asks ``conn_state`` for the connection's context (``tx_context_t``) and
decides its sequence number and length. The executor then makes a checksum
pass, in which the IPv4 header, the TCP pseudo header, the TCP header and
the payload go through the checksum adder and new payload also goes to the
retention ring, and a transmit pass, in which the header words with both
checksums and the payload go to the MAC. The payload is read from TXB, or
from the staging buffer for a retransmission, once in each pass. The front
end decides the next segment while the executor sends the current one.

The front end registers its window arithmetic in three steps before the
decision (flight, gap and the resend PSH test, then the wanted length, then
eligibility and the segment length), so every decision takes three cycles
more than its context query. New data and the resend of rule 1 below share
one compare chain, because only one of them applies to a decision. Every
difference of sequence numbers in it is below 2\ :sup:`21`, so it works on
21 bits.

The checksum pass reads the payload a second time instead of buffering the
frame. A frame buffer with the checksum patched before release would need
two EBR for a double-buffered 1,514-byte frame at 64 bits, and the block
budget of the unit (four per port) then leaves none for the per-connection
records. The TXB read port has 720 MB/s against at most 118.7 MB/s of stream
per port, so the second read costs no rate (see Timing below).

Header pieces
-------------

The header builder produces one piece a cycle, each from lane 0, and the
gearbox behind the word queue packs the bytes of every word in frame order.
Each word enters the queue with its first lane, its byte count and a mark
for the last word of a run, so neither the reader nor the gearbox decodes a
byte mask. The pieces enter the word queue ahead of the payload, and the
payload is read only once the last piece is queued.
An ARP reply issues the address pieces of the IPv4 frame a second time
instead of having pieces of its own.

.. list-table::
   :header-rows: 1

   * - Piece
     - Bytes
     - Frame offset
     - Content
   * - ``PIECE_REMOTE_MAC``
     - 6
     - 0
     - destination MAC, or the ARP target hardware address
   * - ``PIECE_PORT_MAC``
     - 6
     - 6
     - source MAC, or the ARP sender hardware address
   * - ``PIECE_TYPE``
     - 8
     - 12
     - EtherType, version, TOS, total length and identification, or the ARP
       hardware and protocol types and sizes
   * - ``PIECE_FRAGMENT``
     - 6 (ARP 2)
     - 20
     - flags, TTL, protocol and header checksum, or the ARP opcode
   * - ``PIECE_PORT_IP``
     - 4
     - 26
     - source IP, or the ARP sender IP
   * - ``PIECE_REMOTE_IP``
     - 4
     - 30
     - destination IP, or the ARP target IP
   * - ``PIECE_PORTS``
     - 8
     - 34
     - ports and sequence number
   * - ``PIECE_ACK``
     - 8
     - 42
     - acknowledgement, data offset, flags and window
   * - ``PIECE_CHECKSUM``
     - 4 or 8
     - 50
     - TCP checksum, urgent pointer and the MSS option
   * - ``PIECE_SCALE``
     - 4
     - 58
     - NOP and window scale 0
   * - ``PIECE_PSEUDO``
     - 4
     -
     - pseudo header tail (zero, protocol, TCP length)

The transmit pass issues the pieces in table order up to
``PIECE_CHECKSUM``, or up to ``PIECE_SCALE`` for a SYN-ACK with window
scale. An ARP reply issues remote MAC, port MAC, type, fragment, port MAC,
port IP, remote MAC and remote IP. The checksum pass issues type (without
the EtherType), fragment, port IP and remote IP, which are the 20 bytes of
the IPv4 header, and then pseudo, port IP, remote IP, ports, acknowledgement,
checksum and, with window scale, scale. Both checksum fields are zero in the
checksum pass. The checksum adder keeps a 26-bit running sum, enough for
190 words of four 16-bit lanes, and both sums are kept uncomplemented until
the header builder writes them. The last word of a run clears the running
sum and loads the run's total into a separate register, so the adder needs
no select for the first word of a run.

A run of the gearbox ends with the input word marked last. That is the
fourth piece of a checksum pass, and the last payload word of a segment or
its last piece when it carries no payload. The gearbox sets the lanes past
the last byte of a run to zero, so the checksum adder takes both runs of the
checksum pass straight from the gearbox without a mask. The gearbox rotates
its input word in three steps of one, two and four lanes. A lane of its
residue that still holds a byte for the next output word is kept by the
lane's clock enable, and every other lane is loaded from the rotated word.
The first seven words of a checksum pass are header (three for the IPv4 run
and four for the 32 bytes ahead of the payload of a segment without
options), and only the words after them go to the retention ring.

Segment rule
------------

The front end applies these rules to the context of a connection whose
queue holds unsent bytes. *Q* is the number of unsent bytes queued for the
connection, *U* the usable window of the context (``usable``), *F* the flight
``SND.NXT`` - ``SND.UNA`` and *M* the send MSS.

1. A connection whose ``SND.NXT`` differs from ``SND.MAX`` first resends
   from ``SND.NXT`` out of the retention ring, with *G* = ``SND.MAX`` -
   ``SND.NXT`` in place of *Q* in the rules below. New bytes leave only once
   ``SND.NXT`` equals ``SND.MAX``.
2. The wanted length is *L* = min(*M*, *Q*).
3. The connection may send when *U* >= *L*, or when *F* = 0 and *U* > 0.
4. The segment carries min(*L*, *U*) bytes with sequence number
   ``SND.MAX``.
5. Otherwise the connection is blocked. The scheduler reports ``TX_BLOCKED``
   to ``conn_state`` and tries the connection again on a wake or on the next
   retry sweep.

Rule 3 sends a segment shorter than the MSS only when nothing is in flight,
so a window that stays below one MSS cannot stall the connection, and no
ACK-clocked connection sends small segments. A segment may span PDU
boundaries. It carries PSH exactly when its last byte is the last byte of a
PDU. The pattern that the rates chapter uses follows: with the connection's
next PDU already queued when a segment is cut, every segment but the last of
a burst carries *M* bytes (the full pattern), and with the next PDU absent a
2,080-byte PDU leaves as segments of 1,460 and 620 bytes (the split pattern).

Every segment of a connection carries the ACK flag, ``RCV.NXT`` as its
acknowledgement number and the receive window of the context, unscaled
because the image offers a window scale shift of 0. The IPv4 header has
TOS 0, identification 0, DF set and TTL 64. The source port is
``TCP_LISTEN_PORT``. The MAC pads frames shorter than 60 bytes.

Queues
------

A PDU handed over by ``pdu_builder`` (``pdu_ready_t``) is named by its first
TXB block. Because every PDU holds at least one of the 32 blocks, at most 32
PDUs exist at a time, so the descriptors are four tables of 32 entries in
LUT RAM, indexed by the first block:

.. list-table::
   :header-rows: 1

   * - Table
     - Bits
     - Content
   * - info
     - 19
     - PDU length in bytes, block count, credited, an extra credited block,
       length above 15
   * - next
     - 5
     - first block of the connection's next PDU
   * - position
     - 17
     - bytes already sent and the current block, for a partly sent PDU
   * - kind
     - 3
     - CapsuleResp, HDGSTF and DDGSTF, taken from the PDU's first word

Each connection has a 30-bit record in one block RAM in both variants: head
and tail of its PDU list, the unsent byte count *Q* (14 bits), a listed bit,
and five flags (dead, blocked, FIN pending, resend, split). One queue
manager reads, updates and writes records for the builder (enqueue), the
front end, the executor (dequeue, progress), wakes and the retry sweep. An
operation is accepted, reads its record, holds it and then updates and
writes it back, so the manager takes one operation every four cycles. A
connection may hold any number of the 32 PDUs, so the queue is never full.
``pdu_ready`` is low only while the queue manager is busy with another
operation or with the sweep that clears every record after reset (four
cycles a connection). The record RAM is built without read-during-write
logic, because an operation reads its record two cycles after the one before
it has written.

A connection requests service while it has unsent bytes, a resend or a FIN
pending and is not blocked, or while it is dead and still has bytes, which
are then discarded.

Ordering arbiter
----------------

The request bits of all connections are kept in groups of eight (4 in
variant A, 16 in variant B), one row of eight bits a group in LUT RAM, and
one live bit a group in flip-flops that is the OR of its row. A request bit
is written a cycle after its record, as a read-modify-write of its row, and
the queue manager writes at most one record in four cycles. The arbiter
finds the next requesting connection after the last winner in three
registered stages: the live bits and the rest of the last winner's row, the
choice of the group, and the priority encoder inside the chosen row. The
order is exact round robin over connection numbers. After each winner the
arbiter waits three cycles for the stages to see it, which costs nothing
because a decision waits longer than that for its context query alone.

Reset clears the live bits but not the rows. The record sweep after reset
writes the request bit of every connection, so every row is zero when
``busy`` falls, and no row is offered before that because the front end
starts only after the sweep.

Timing
------

The unit test ``full_segment_rate`` measures 791 core cycles per full
1,460-byte segment, with the MAC taking one word in three cycles as
``rgmii_mac`` does. The frame takes 1,538 bytes of wire time, 1,107 cycles
at 125 MB/s, so the port stays at line rate with 28 % margin. By word
count, the checksum pass takes about 200 cycles of it and the transmit pass
about 570.

The transmit pass of new data reads the connection's record again for the
head of its PDU list, and the head's position, while its header pieces are
queued. Both are unchanged since the checksum pass, because only the
transmit pass dequeues PDUs or records progress. A pass over TXB reads the
descriptor of the PDU at the reader's position a cycle after the record
read, and the bytes left in that PDU a cycle later. The reader keeps the
next PDU's first block, length and extra-block bit in registers read a
cycle after the current PDU starts. A PDU holds at least 24 bytes, so a
reader step never reaches the next PDU before these are current. The
descriptor table therefore has two read ports, one at the current PDU and
one at the next.

Transmit events to ``conn_state`` leave from one register, so a report or
release waits until the previous event has been taken.

Retransmission
--------------

The 4 KiB staging buffer (512 words, two EBR) is used as two slots of 2 KiB,
each holding one resent segment of up to 1,460 bytes. It is built without
read-during-write logic, because the slot being filled is never the slot
being read. A slot is taken by a ``CONTROL_RETRANSMIT`` request (at most
1,460 bytes are read) or by rule 1
above, and the read goes to ``sdram_ctrl`` with the slot number as its id.
Slots are read and sent in the order taken, so a read of the next
retransmission overlaps the sending of the current one. A control request
that finds both slots busy waits at the head of the control queue while the
other sources go on. When a resend has been sent, its connection is marked
for another look, so that a connection that went back to ``SND.UNA`` after a
timeout resends one segment after another within its window.

A timeout moves ``SND.NXT`` back and queues a retransmission request for
``SND.UNA`` at once, so rule 1 can take a slot for the same segment just
ahead of the request. A ``CONTROL_RETRANSMIT`` request whose connection has
a busy slot starting at the same sequence number (compared on its low 20
bits, which the ring address also uses) takes no slot and sends nothing, and
it does not wait for a free slot. The segment at ``SND.UNA`` therefore
leaves once after a timeout.

A resent segment gets fresh headers and checksums. Its PSH flag is set when
it ends at ``SND.MAX`` and no PDU of the connection is partly sent (the
split flag of the record), which are the cases in which its end is known to
be a PDU boundary. A resent segment that ends at a PDU boundary below
``SND.MAX`` goes out without PSH. A read that returns with an error is
reported on ``ring_error`` and nothing is sent.

A segment whose checksum pass has written its first retention word when
``ring_open`` falls loses the rest of its ring copy, because ``sdram_ctrl``
drops the cut segment. The segment is still sent and reported, and
``ring_error`` is pulsed once its transmit pass has ended and its report has
left. The ring-loss sweep of ``conn_state`` that the pulse starts then finds
the segment's bytes unacknowledged and resets the connection. The sweep that
``ring_lost`` itself starts can run before the report and miss it.

While ``ring_open`` is low the SDRAM is being initialized, which takes far
longer than a segment. A checksum pass of new data then goes on without
waiting for ``retain_ready``, its copy is cut as above and ``ring_error``
follows its report, so the control segments behind it are not held up. No
new data is decided while ``ring_open`` is low. The connection is marked
blocked instead and is tried again by the retry sweep. ``sdram_ctrl`` drops
words after it reopens until the end of a segment, so a copy cut before its
last word was taken is closed with one word that has ``eof`` set and no
bytes once ``ring_open`` is high again, before any other retention word.

Control segments
----------------

Control segments go ahead of data at segment granularity. Every request
except a quiet RST and a retransmission first fetches the connection's
context, and a request for a connection in state FREE sends nothing.
The sequence number of an ACK or RST is taken from that context and never
from the request. A data segment chosen before the request can be reported
sent after the request was formed, and the context query waits for that
report.

.. list-table::
   :header-rows: 1

   * - Request
     - Sequence number
     - Flags
     - Other
   * - ``CONTROL_ACK``
     - ``SND.NXT`` of the context
     - ACK
     -
   * - ``CONTROL_SYN_ACK``
     - request
     - SYN, ACK
     - options 02 04 05 b4, then 01 03 03 00 when the host sent window
       scale; clears the connection's record flags once nothing of the
       number's previous connection is left (Releases and reports)
   * - ``CONTROL_FIN``
     - request
     - FIN, ACK
     - held as FIN pending while bytes are queued, then sent with ``SND.MAX``
   * - ``CONTROL_RST``
     - ``SND.MAX`` of the context
     - RST, ACK
     - window 0; marks the connection dead, so its queued PDUs are dropped;
       ``quiet`` sends nothing; always reported (Releases and reports)
   * - ``CONTROL_PROBE``
     - request (``SND.UNA`` - 1)
     - ACK
     - no data
   * - ``CONTROL_RETRANSMIT``
     - request
     - ACK, PSH as above
     - see Retransmission
   * - ``reset_request_t``
     - request
     - RST, with ACK when ``ack_flag``
     - acknowledgement 0 without ``ack_flag``, window 0, ports of the request
   * - ``arp_request_t``
     -
     -
     - ARP reply from ``port_mac`` and ``port_ip`` to the requester

Sources are served in this order: control requests, ARP requests, resets,
retransmissions whose data has arrived, then the arbiter's winner. A
request that was valid in the cycle before keeps the front end from starting
on a retransmission or a winner, so it is decided behind at most the segment
that the executor is sending and the one decided next. A connection that
always has data and window therefore cannot hold back the ACKs, RSTs and
SYN-ACKs of the port.

Releases and reports
--------------------

In the transmit pass, each TXB block is pushed back to the builder's free
list (``txb_free_valid``, one block a cycle) a cycle after the reader leaves
it. The last block of a PDU, its first block and a block that the builder
added to reach the credited count, which follows the last used block in the
chain, are pushed in that order once the PDU's last byte has been read. The
end of a PDU is registered and its actions follow two or more cycles after
its last byte is read. The reader goes on meanwhile and waits only at the
end of the next PDU or at the next block boundary. At the end of every PDU:

* a credited PDU returns its block count to the credit manager
  (``credit_release``, ``txb_release_t``) and is reported to ``conn_state``
  with ``release_frame`` and ``release_length`` = PDU length - 24 - 4 per
  digest;
* a CapsuleResp pulses ``descriptor_release`` once;
* the PDU leaves the connection's list.

Every segment of a connection is reported to ``conn_state`` as
``TX_SENT`` (``tx_event_t``: sequence number, payload length, FIN, the
acknowledgement number sent) between the two passes, before its blocks are
freed. The report of an RST has ``rst`` set. A quiet RST, and an RST whose
context is FREE, send nothing and are reported from the front end once no
job of the connection is left in the executor. ``conn_state`` frees a TCB
only after this report, so a TCB is never opened again while its RST waits
here. The end of a C2HTermReq PDU (type 03h) is reported at the end of the
PDU in the transmit pass, like a release, with ``term`` set and the end of
the segment as its sequence number. ``conn_state`` tells a retransmission from its sequence number. A
query for a connection is issued only when no transmit event of that
connection is still on its way, so every context reflects every segment
reported before it.

The PDUs of a dead connection are read through in the same way without
output, which frees their blocks, returns their credits and pulses
``descriptor_release`` for each CapsuleResp, with no report to
``conn_state``.

A connection stays dead until the SYN-ACK of the next connection on its
number. That SYN-ACK can be decided before the arbiter has offered the dead
connection, because control requests go first, and PDUs of the previous
connection can still be queued or on their way from the builder. The
SYN-ACK therefore reads the record before its decision. When the record is
dead and still has bytes, when a PDU of the connection waits in the
builder's output or in the scheduler's input register, or when a
retransmission slot holds the connection, the SYN-ACK discards the queued
bytes instead and is decided again once the executor has taken that job.
Only a SYN-ACK that finds nothing left clears the flags, so no byte of the
previous connection leaves with the new connection's sequence numbers. In
between, the front end takes nothing but a retransmission whose data has
arrived, and that one is dropped because its TCB is not synchronized. The
second decision uses the SYN-ACK request that the front end still holds,
because the request register is loaded only from the control port and a
slot decision masks its sequence number.

Ports
-----

Every handshake is valid and ready, taken in a cycle where both are high. A
source holds valid and its payload unchanged until the transfer is taken.
``ready`` is low while ``rst`` is high and until the record sweep after reset
has ended (``busy``).

Every ready and every valid at the ports is a flip-flop, gated only by
``rst``, and no other input reaches an output through logic. PDUs and wakes
land in one-entry registers, whose ready is set a cycle after they empty.
Control, ARP and reset requests are offered instead: while the front end is
idle, one of their readies is set for one cycle, chosen in that order from
the valids of the cycle before, and the front end starts with that source
in the next cycle. ``mac_valid`` is a flip-flop of the gearbox that follows
its valid in the transmit pass. The one exception is ``retain_valid``,
which is decoded from registered state. tests/unit/conn/check_ports.py
checks the rules on the netlist. A reset drops every segment, retransmission and
report in flight, and the records are cleared by the sweep.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 40

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``port_mac``, ``port_ip``, ``listen_port``
     - in
     - 48, 32, 16 bits
     - port addresses and ``TCP_LISTEN_PORT``
   * - ``pdu_valid``, ``pdu``, ``pdu_ready``
     - in
     - ``pdu_ready_t``
     - complete PDU in TXB; ``length`` is the PDU's byte count and
       ``blocks`` the length of its chain
   * - ``txb_read_enable``, ``txb_read_address``, ``txb_read_data``
     - out, out, in
     - 1, 10, 64 bits
     - TXB read, address {block, word}, data in the next cycle
   * - ``txb_chain_block``, ``txb_chain_next``
     - out, in
     - 5, 5 bits
     - chain table read; ``txb_chain_block`` is held for two cycles before
       ``txb_chain_next`` is used, so the table may answer in the same or
       the next cycle
   * - ``txb_free_valid``, ``txb_free_block``
     - out
     - 1, 5 bits
     - one block back to the builder's free list, taken every cycle
   * - ``credit_release_valid``, ``credit_release``, ``credit_release_ready``
     - out
     - ``txb_release_t``
     - blocks of a credited PDU back to the credit manager
   * - ``descriptor_release``
     - out
     - pulse
     - one CapsuleResp sent for the first time, or dropped with a dead
       connection, to ``capsule_queue``
   * - ``tx_valid``, ``tx_event``, ``tx_ready``
     - out
     - ``tx_event_t``
     - segment sent, frame released, RST left, end of a C2HTermReq sent, or
       connection blocked
   * - ``query_valid``, ``query_conn``, ``query_ready``
     - out
     - ``local_t``
     - context request, one outstanding
   * - ``context_valid``, ``context_in``
     - in
     - ``tx_context_t``
     - context answer, taken in the cycle it is valid
   * - ``control_valid``, ``control``, ``control_ready``
     - in
     - ``control_request_t``
     - control segments and retransmissions
   * - ``wake_valid``, ``wake_conn``, ``wake_ready``
     - in
     - ``local_t``
     - the connection's window has grown, try it again
   * - ``ring_error_valid``, ``ring_error_conn``
     - out
     - pulse, ``local_t``
     - a retransmission read failed, or a segment's retention write was cut
       by a ring loss
   * - ``arp_valid``, ``arp``, ``arp_ready``
     - in
     - ``arp_request_t``
     - ARP request to answer
   * - ``reset_valid``, ``reset_request``, ``reset_ready``
     - in
     - ``reset_request_t``
     - RST for a segment that matches no connection
   * - ``retain_valid``, ``retain_word``, ``retain_conn``,
       ``retain_address``, ``retain_ready``
     - out
     - ``word_t``, ``conn_t``, 20 bits
     - retention write; one segment from ``sof`` to ``eof``, payload packed
       from byte 0, connection and ring address (sequence number bits 19:0
       of the first byte) valid on every word
   * - ``ring_open``
     - in
     - 1 bit
     - the retention rings are kept (``sdram_ready``)
   * - ``fetch_valid``, ``fetch_conn``, ``fetch_address``, ``fetch_length``,
       ``fetch_id``, ``fetch_ready``
     - out
     - ``conn_t``, 20, 13, 1 bits
     - retransmission read of ``fetch_length`` bytes from ring address
       ``fetch_address``
   * - ``return_valid``, ``return_word``, ``return_error``, ``return_ready``
     - in
     - ``word_t``
     - read data packed from byte 0, ``eof`` on the last word, or one word
       with ``return_error``
   * - ``mac_data``, ``mac_keep``, ``mac_sof``, ``mac_eof``, ``mac_valid``,
       ``mac_ready``
     - out
     - 64, 8 bits
     - frames to the ``rgmii_mac`` transmit stream, without FCS or padding
   * - ``resent``
     - out
     - pulse
     - a resent segment has left for the MAC, to the statistics unit
   * - ``busy``
     - out
     - 1 bit
     - record sweep after reset in progress

The retry sweep clears the blocked flag of every connection once every
``RETRY_CYCLES`` cycles (4,096, 45.5 us), so a connection whose window has
opened is tried again even without a wake. It walks the same index as the
record sweep after reset, which is back at connection 0 when that sweep
ends.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Structure
     - Variant A
     - Variant B
   * - connection records (30 bits)
     - 32, one EBR
     - 128, one EBR
   * - request rows in LUT RAM, arbiter groups
     - 4 of 8 bits
     - 16 of 8 bits
   * - PDU descriptors (44 bits)
     - 32, in LUT RAM
     - 32, in LUT RAM
   * - staging buffer
     - 4 KiB, two EBR
     - 4 KiB, two EBR
   * - EBR per port, budget 4
     - 3
     - 3

Resources
---------

The budget of the requirements is 8,000 LUTs and 16 EBR for four
instances, about 2,000 LUTs and 4 EBR a port. Out of context, with its ports
registered, the unit reaches its 120 MHz target in both variants on seeds 1
and 2 and meets its EBR budget. It does not meet its LUT budget, with 2,958
LUT equivalents in variant A and 3,053 in variant B (LUT4 plus two a CCU2C
and two a DPR16X4). The figures are those of ``make scheduler-ooc``.

.. list-table::
   :header-rows: 1

   * - Variant
     - LUT4
     - CCU2C
     - DPR16X4
     - DP16KD
     - FF
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - A
     - 2,468
     - 189
     - 56
     - 3
     - 2,677
     - 121.17
     - 124.94
   * - B
     - 2,549
     - 190
     - 62
     - 3
     - 2,685
     - 124.92
     - 127.49

Each LUT4 and CCU2C of the variant A netlist was charged to the flip-flops,
RAM write ports and outputs that it reaches through other logic, split
evenly where it reaches several. The LUT RAM itself takes 112 LUT
equivalents more.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT equivalents, A
   * - reader, with the PDU end, block releases and descriptor reads
     - 499
   * - gearbox
     - 307
   * - header piece select
     - 279
   * - queue manager and sweeps
     - 246
   * - job decision (``job_next``)
     - 239
   * - window arithmetic and the resend PSH test
     - 187
   * - checksum adder and sums
     - 153
   * - sequence numbers of the front end and the job end
     - 130
   * - arbiter
     - 129
   * - word source and word queue
     - 80
   * - front end control, slots, events and the rest
     - 596

The job decision takes about one LUT for each bit of ``job_next``, because
most of its fields have two or three sources. The header piece select
takes about three quarters of a LUT for each of its 350 or so variable
source bits, and the gearbox three LUTs a bit for its byte rotation and one
for its output. Meeting the budget therefore needs a narrower word path or
fewer header sources rather than local trimming.

Verification
------------

The cocotb testbench (``tests/unit/scheduler``, Verilator) drives the unit
with stand-ins for the builder's TXB and chain table, ``conn_state``, the
SDRAM controller and the MAC. Every frame is compared byte for byte with one
built by ``nvmetcp_model.ethernet``. Each test has a planted input that
makes it fail, and ``make scheduler-test`` runs both sets.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
     - Planted input
   * - ``segments_of_one_pdu``
     - 1,460 and 620-byte segments, PSH, retention writes, releases
     - PSH expected on the first segment
   * - ``pdus_span_segments``
     - segments across PDU boundaries, wake after a closed window,
       ``descriptor_release``
     - split pattern expected
   * - ``window_limits_eligibility``
     - rule 3 with data in flight, ``TX_BLOCKED``
     - a window-sized segment expected
   * - ``partial_segment_when_nothing_in_flight``
     - rule 3 with nothing in flight
     - wrong length expected
   * - ``round_robin_fairness``
     - service order over 32 connections spread across all groups, both
       variants
     - reversed order expected
   * - ``control_segments``
     - ACK, SYN-ACK with and without window scale, probe, FIN, RST, quiet RST
     - SYN-ACK without scale expected
   * - ``retransmission_from_ring``
     - resent segments equal the first ones, PSH, read error, ``resent``
       pulsed for each resend that left and not for the failed read
     - one ring byte corrupted
   * - ``timeout_request_behind_go_back``
     - a timeout's request decided while rule 1 fetches the segment at
       ``SND.UNA``, which leaves once
     -
   * - ``reset_mid_discard``
     - reset while a dead connection's PDUs are read through, then an ARP
       reply and a data segment leave
     -
   * - ``go_back_to_snd_nxt``
     - rule 1, then new data
     - resent segments expected in the other order
   * - ``arp_reply``
     - ARP reply
     - wrong sender address expected
   * - ``reset_without_connection``
     - both refusal forms
     - wrong acknowledgement expected
   * - ``abort_discards_pdus``
     - dead connection's PDUs dropped, blocks, credits and the
       CapsuleResp's descriptor returned
     - a frame expected
   * - ``old_pdus_dropped_at_reuse``
     - a quiet RST and the next SYN-ACK of the number decided back to back
       with PDUs queued behind a closed window, then the window opened; no
       data frame, blocks, credits and the CapsuleResp's descriptor returned
     -
   * - ``full_segment_rate``
     - cycles per full segment under the wire time
     - the MAC slowed to one word in seven cycles
   * - ``back_pressure``
     - frames, reports and retained bytes of two connections with
       ``tx_ready`` and ``retain_ready`` stalling in bursts
     - the SDRAM stand-in takes retention words without ``retain_ready``
   * - ``reset_mid_segment``
     - reset while a frame leaves, every ``ready`` low in reset and in the
       sweep, every valid low in reset, a PDU offered from the first cycle
       after reset sent from its start
     - the resumed second segment expected
   * - ``no_stale_request_after_reset``
     - after a reset with connections waiting their turn, a new PDU on a
       connection in a stale connection's group and two retry sweeps, only
       the new connection is queried, both variants
     - the stale connection's query expected
   * - ``rst_reports``
     - an RST leaves and is reported after the segments decided before it,
       a quiet RST reports after the segment in the executor has left, an
       RST for a free TCB is reported without a frame
     - the RST report expected first
   * - ``term_reported``
     - a C2HTermReq PDU behind a data PDU in one segment, its end reported
       after the segment with the segment's end as sequence number
     - a sequence number one byte on
   * - ``control_ahead_of_data``
     - an ACK and a refusal RST leave behind at most two segments of a
       connection that has data and window for five
     - both expected behind one segment
   * - ``control_while_ring_closed``
     - a segment in its checksum pass when the ring closes leaves without
       its copy with a ring error, an ACK leaves while the ring is closed,
       the next segment waits for the ring and is retained whole
     - the frames expected within 100 cycles

The testbench also checks, in every test, that no ``ready`` is high while
``busy`` is. Not tested at this level: a blocked connection tried again by
the retry sweep (the sweeps run in ``no_stale_request_after_reset``, which
checks only that they wake no stale connection), back-pressure from
``credit_release_ready`` and ``fetch_ready``, and two retransmission slots in
use at once.
