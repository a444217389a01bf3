rx_parser
=========

``rx_parser`` takes the receive stream of one port's MAC in the core clock
domain, checks every header and checksum, looks the connection up, and hands
each TCP segment to ``conn_state``. Accepted payload goes to the capsule
queue as a word stream tagged with the 9-bit connection number {port, local
index}. One instance serves each port (parameter ``PORT``).

Three stages work on successive frames. The receive stage parses the headers
as the words stream in and writes every word into a ring in the frame
buffer. The decision stage takes one finished frame at a time, walks the
options of a SYN, looks the connection up and talks to ``conn_state``. The
delivery stage reads an accepted payload back out of the ring at one word a
cycle. While a frame is decided, the next one is received, and while a
payload is delivered, the next frame is decided.

Receive
-------

Header fields are taken at fixed word positions as each word is accepted, so
nothing of the header is kept beyond the fields themselves. The Ethernet
header and the first 20 bytes of the IPv4 header always sit at the same
place. The IPv4 header length (IHL, 5 to 15) moves the TCP header by a
multiple of 4 bytes, so the TCP fields are taken from a word that is either
the input word or the upper half of the previous word joined to the lower
half of the input word. For IHL 5 the TCP fields are complete with word 6,
and every option word moves them by half a word.

Both checksums use ``csum16_64``. The IP sum covers the IP header from byte
14, option words included. The TCP sum starts at word 3 and covers the
source and destination address (bytes 26 to 33), which are the address part
of the pseudo header, and the segment up to the IP total length. Bytes past
the total length (Ethernet padding) and the IPv4 option bytes are masked
out. The rest of the pseudo header (protocol 6 and the TCP length, total
length - 4 IHL) enters as the seed. The lane masks are registered one word
ahead, so no comparison lies between a word and the checksum adders.

After the last word the receive stage waits for the TCP sum (5 cycles),
takes its verdict and hands the frame to the decision stage when that stage
is free. Only then is the next frame accepted (``in_ready`` low), and the
MAC's receive FIFO absorbs the wait. A frame that fails a check is dropped
and counted at once (``drop_pulse``) and its words are released. The
verdict is a register, loaded in every cycle from the header fields and from
the value that the checksum flags take at the next edge. The last word
writes the fields at least one cycle before the verdict is read, so the
register holds the same verdict as the fields and flags of that cycle, and
the hand-over decision starts at a flip-flop.

Frame checks
------------

A frame is used only if all of these hold:

* it has at least 8 words and at most 255, ``in_error`` was low on every
  word (the MAC raises it for a bad FCS or a cut frame), and its destination
  is the port's MAC address (or broadcast, for ARP only);
* IPv4: version 4, IHL at least 5, MF clear and fragment offset zero,
  protocol 6, destination equal to ``PORT_IP``, and the datagram (14 + total
  length bytes) within the frame, header checksum correct;
* TCP: data offset at least 5, total length at least 4 IHL + 4 × data
  offset, checksum over the pseudo header and the segment correct.

IPv4 options are covered by the header checksum and otherwise skipped. No
option is acted on.

An ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4,
operation 1) for ``PORT_IP`` produces an ``arp_request_t`` with the sender's
MAC and IP address for the scheduler. Nothing is accepted while ``PORT_IP``
is zero.

Decision
--------

The decision stage copies the fields of a finished frame, so the receive
stage can take the next one. For an ARP request it raises ``arp_valid``. For
a segment it walks the options if the segment is a SYN with a data offset
above 5, then looks up {remote IP, remote port}.

.. list-table::
   :header-rows: 1

   * - Segment
     - Action
   * - key found, listen port
     - ``segment_event_t`` with ``lookup_hit`` and the local index
   * - not found, SYN only, listen port, a free entry in reach
     - ``segment_event_t`` without ``lookup_hit``
   * - not found, RST
     - dropped
   * - any other not found
     - ``reset_request_t`` as the TCP chapter says for no connection

A segment whose key is found but whose destination port is not the listen
port counts as a miss. The verdict of ``conn_state`` arrives in event order,
one cycle long, and exactly one event is outstanding. For a hit, ``deliver``
means that the segment was accepted in order with its FIN, if it has one.
The payload then goes to the delivery stage (a segment without payload or
FIN ends there), and otherwise the segment is dropped. For a miss, ``deliver``
inserts the key with the index that the verdict names, and otherwise a RST
and ACK answers the SYN. The insertion is written before the next frame is
looked up, so a SYN repeated back to back finds its own entry.

The SYN options are read back from the ring one byte a cycle, with two wait
cycles for each buffer word, from byte 34 + 4 IHL up to the payload. MSS
(kind 2, length 4) and window scale (kind 3, length 3) are taken in any order
and position, NOP is skipped, end of list and a length below 2 end the walk,
and every other option is skipped by its length. An option is taken only if
it ends inside the header, and a later copy of an option replaces an
earlier one. A window scale above 15 is passed on as 15. The 40 option bytes
of a data offset of 15 take at most 52 cycles.

Lookup table
------------

The table maps {remote IP, remote port} to the local index, because every
connection of a port has the port's address and the listen port. It has 256
entries in the upper half of the parser's memory. A key's home entry is the
XOR of its six bytes, and a key is held in one of the 16 entries from its
home onwards (linear probing, wrapping at 256).

* Lookup reads one entry a cycle until it finds the key or has read all 16.
  Each read is compared with the key in two registered halves of 24 bits two
  cycles after its address and decided in the next cycle, so a lookup ends
  at the latest 20 cycles after it starts. The first free entry met is
  remembered.
* Insertion happens when ``conn_state`` accepts an opening SYN, into the
  remembered entry.
* Removal is asked for by ``conn_state`` and done between frames, before the
  next frame is taken: the 16 entries from the key's home are searched for a
  valid entry with the index of the request, and that entry is cleared.

A table write waits for a cycle in which ``in_ready`` is low, because the
frame buffer and the table share one write port.

Collision rule: a SYN whose 16 entries are all in use is answered with RST
and ACK, as for a full connection table. With 128 connections in 256
entries, a run of 16 occupied entries is rare, but hosts whose addresses
and ports XOR to nearby values can meet it.

The table is cleared after every reset (256 cycles, input held off),
because no connection survives a reset of the core.

Payload delivery
----------------

The payload starts at byte 14 + 4 IHL + 4 × data offset, which is 2 or 6
bytes into a buffer word. Each output word joins the upper bytes of one
buffer word to the lower bytes of the next, so one buffer word is read for
each output word after the first, and delivery runs at one word a cycle
(720 MB/s). The first word has ``sof``, the last ``eof`` and a ``keep`` that
is partial only there.

Words leave through a skid of two registers, the output register and a
spill register behind it. ``out_ready`` only moves words between these two,
and the delivery stage sees room whenever the spill register is empty, so
the parser keeps one word a cycle with a ready that is itself registered in
``capsule_queue`` and tolerates a ready that falls without warning. The EBR
output cannot be held, so a word read while the spill register is full is
dropped and read again. A stall of ``out_ready`` therefore costs two cycles
of reading once the spill register has filled. Lookups and option walks of
the next frame take the read port first, and the delivery waits for them.

FIN report
----------

An accepted segment with FIN is reported to the capsule queue on ``fin_*``
once its payload and the payload of every segment before it have been taken
on ``out_*``. The decision stage waits for the delivery stage to finish and
for both skid registers to empty, then raises ``fin_valid`` with the local
index and holds it until ``fin_ready``. The next frame is decided after the
report has been taken. From this report the capsule queue treats the
connection as closing and reports it drained once nothing of it is queued,
so a report ahead of the last payload word could start the image's FIN with
a capsule still to come.

Taking the last word is not the same as having reassembled it. The capsule
queue therefore takes the report in its reassembly engine, behind the events
of the segment that ended with that word (capsule_queue chapter, Closing).
The parser needs no wait beyond the one above.

A FIN is reported once per connection. A repeated FIN lies below
``RCV.NXT``, and ``conn_state`` refuses it, as it refuses every segment with
payload or FIN in CLOSE-WAIT and LAST-ACK.

Memory and sizes
----------------

The frame buffer (256 words of 64 bits) and the lookup table (256 entries
of 65 bits) share one 512 x 72 memory, which is two EBR, the parser's
budget. The buffer is a ring. A frame keeps its words from its first word
until it is released: at once for a dropped frame, an ARP request or a
segment without payload and without SYN options, and otherwise when its
decision ends or, for a delivered payload, word by word as the payload is
read. The receive stage writes only while the ring has room behind the
oldest word still needed, so a frame of 255 words always fits once the
frames ahead of it are gone.

No read needs a word that is written in the same cycle. The memory is
therefore marked ``no_rw_check``, which keeps yosys from adding a
read-first bypass behind the EBR.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Per parser
     - Budget per parser
   * - EBR
     - 2
     - 2
   * - logic (yosys ``synth_ecp5``)
     - see the run record
     - 1,800 LUTs

The logic figures and the out-of-context Fmax are in the run record
Out-of-context runs of rx_parser, and those of the parser with its output
skid, registered verdict and two-half key compare (1,816 LUT equivalents, 16
above the budget, and 137.25 MHz on the worse of two seeds) in the run record
Release cuts on the core clock paths.

Rates
-----

A minimum frame (60 bytes, 84 on the wire with preamble, FCS and gap) takes
60.5 core cycles at 1 Gb/s, and the MAC offers a 64-bit word every second
cycle at most. The parser takes a minimum frame every 21 cycles when the
frames come at that rate (segments, pure ACKs, ARP requests and bad frames
mixed), so it keeps up with line rate with room to spare. A full frame of
1,514 bytes arrives in at least 380 cycles and its 1,460 bytes of payload
leave in 183.

The capsule queue takes one port's segment at a time. Four ports at
125 MB/s need 4 × 125 / 720 = 69 % of its input at one word a cycle, where
half a word a cycle would need 139 %.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``port_mac``, ``port_ip``, ``listen_port``
     - in
     - 48, 32, 16 bits
     - registers ``PORT_MAC``, ``PORT_IP``, ``TCP_LISTEN_PORT``
   * - ``in_valid``, ``in_word``, ``in_error``, ``in_ready``
     - in
     - ``word_t``, level
     - MAC receive stream, FCS removed, byte 0 first, with the frame error
       flag. ``in_ready`` is registered.
   * - ``segment_*``, ``verdict_*``
     - out, in
     - ``segment_event_t``, ``segment_verdict_t``
     - to and from ``conn_state``
   * - ``remove_*``
     - in
     - ``lookup_remove_t``
     - key to forget, from ``conn_state``, held until ``remove_ready``
   * - ``out_valid``, ``out_word``, ``out_conn``, ``out_life``,
       ``out_ready``
     - out
     - ``word_t``, ``conn_t``, 1 bit
     - accepted payload to ``capsule_queue``, with the life bit of the
       segment's verdict
   * - ``fin_valid``, ``fin_conn``, ``fin_life``, ``fin_ready``
     - out
     - ``local_t``, 1 bit
     - the host's FIN was accepted in order and every payload byte before it
       has been taken on ``out_*``, to ``capsule_queue``, with the life bit
       of its verdict
   * - ``arp_*``
     - out
     - ``arp_request_t``
     - ARP reply wanted, to ``tx_scheduler``
   * - ``reset_*``
     - out
     - ``reset_request_t``
     - RST for a segment without a connection, to ``tx_scheduler``
   * - ``drop_pulse``
     - out
     - pulse
     - a frame was dropped by a check

Every handshake output is low from the first edge of ``rst`` until the
table has been cleared. Every valid and ready at the ports comes from a
register, and no input reaches an output through logic. ``make
builder-ports`` checks both on the synthesized netlist of the parser alone.

Limits
------

The decision stage serves one frame at a time, and a frame's lookup waits
for the verdict of the frame before it. The XOR hash keeps no secret, so a
host can choose keys that share a home entry and fill a run of 16 entries.
