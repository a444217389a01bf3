conn_state
==========

``conn_state`` holds the TCP state of one port's connections and applies
every event that changes it. There is one instance per port, parameterized
by ``CONNECTIONS_PER_PORT`` (32 in variant A, 128 in variant B), and a local
index of 7 bits names a TCB. The TCP chapter gives the behaviour, this
chapter the structure that implements it.

Every event, whatever its source, passes through one read-modify-write
pipeline over the TCB table. The pipeline issues at most one event every
four cycles, so a port can apply 22.5 million events a second against the
roughly 6 million that a port at line rate produces (segments received and
sent, queries, grants and timer visits). Events on one TCB can follow each
other every twelve cycles, which is still 7.5 million a second.

Pipeline
--------

A TCB is two rows of 288 bits, stored as four words of 144 bits at
addresses {index, word} of one block RAM with one read and one write port
(the TCB layout below gives the words). The cycles of a beat are numbered 0
to 3 by a free-running counter. An event is picked in cycle 3 and issued in
cycle 0, and each stage lasts one beat:

.. list-table::
   :header-rows: 1

   * - Cycle after issue
     - Stage
     - Work
   * - -1
     - pick
     - oldest waiting event, interlock compares, output FIFO room and the
       free-list head for an opening SYN, registered
   * - 0
     - issue
     - word 0 address to the RAM
   * - 1 to 3
     - A
     - word *n* - 1 registered, word *n* address to the RAM
   * - 4
     - A
     - word 3 arrives, event and both rows move to B
   * - 5
     - B, first cycle
     - sequence differences and comparisons registered
   * - 6
     - B, second cycle
     - window, timer and RTT arithmetic and the ACK classes registered
   * - 7
     - B, third cycle
     - update of both rows and of the request fields registered
   * - 8
     - B, fourth cycle
     - persist timer, FIN and reset requests, ACK, abort and free
       overrides, verdict, grant answer and query context registered into C
   * - 9
     - C
     - word 0 written, verdict, answer or context out, output FIFOs pushed
   * - 10
     - C
     - word 1 written, window-open sum registered
   * - 11
     - C
     - word 2 written, window-open compare registered
   * - 12
     - C
     - word 3 written with the window-open flag applied, window-open event
       pushed

An event issued at cycle *t* reads word *n* at the end of cycle *t* + *n*
and writes it at the end of *t* + 9 + *n*. A later event on the same TCB
must therefore issue at *t* + 12 or later, and the pick holds back an event
whose TCB is in stage A or stage B (the two older beats). Stages A and B
keep their events across the edge between pick and issue, so the compares
made at the pick hold for the issue. There is no bypass. Word *n* is read
in cycle *n* of a beat and written in cycle *n* + 1, so a read and a write
never address the same word in one cycle and the undefined read-during-write
data of the block RAM is never seen. The model of this pipeline
(formal/murphi/conn_pipeline.m) checks both facts and shows that either
compare alone loses updates.

The update needs every field of the TCB, so it starts only once word 3 has
arrived. Its four cycles are split so that each has at most one carry chain
and a few LUT levels: the first computes the sequence differences, the
second the window arithmetic and the classes of a segment (acceptable ACK,
new ACK, duplicate ACK) and of a timer visit (timer run out), the third
selects the new fields and the fourth applies the checks that look at the
updated TCB.

Sources and ordering
--------------------

Each source has a one-entry input register with ready equal to "register
empty". The arbiter picks the oldest waiting event, and events that arrived
in the same cycle are ordered by source number. A stalled oldest event
blocks the others, so events on one TCB are applied in arrival order. The
pick is made from the registers as they are in cycle 3, so an event taken in
cycle 3 waits for the next beat. The oldest waiting event issues within
eleven cycles (the model checks this bound, and fails with ten).

.. list-table::
   :header-rows: 1

   * - Number
     - Source
     - Events
   * - 0
     - ``rx_parser``
     - segment (``segment_event_t``), answered by ``segment_verdict_t``
   * - 1
     - ``tx_scheduler``
     - segment sent or sender blocked (``tx_event_t``)
   * - 2
     - ``tx_scheduler``
     - query (local index), answered by ``tx_context_t``
   * - 3
     - credit manager
     - grant request (``grant_request_t``), answered by ``grant_answer_t``
   * - 4
     - credit manager
     - grant cancel after a retrain (``grant_request_t``)
   * - 5
     - ``capsule_queue``
     - receive space returned (``receive_space_t``)
   * - 6
     - ``capsule_queue``
     - teardown, drained or reuse, in that priority
   * - 7
     - internal walker
     - init sweep, PHY-loss sweep, ring-loss sweep, timer scan

An opening SYN (lookup miss) takes the TCB at the head of a free list of
local indices at the pick, so the interlock compares the index that it will
use. The free list is popped at issue and pushed in cycle 9, never in cycle
3, so the head does not move between pick and issue. Every input register
is compared with stages A and B in parallel, and the arbiter only selects
the result, to keep the compare out of the arbiter's path. With the free list empty the event is issued without a TCB and
refused. The free list is filled by the init sweep after reset and by reuse.

Outputs that have no ready (verdict, grant answer, query context) are
single-cycle pulses in cycle 9. Control requests, window events, closed
reports and lookup removals go through FIFOs of eight entries, and an event
is picked only while every FIFO holds four or fewer. Each event pushes at
most one entry into each FIFO, and at the pick at most four events can still
push (the one in stage C with a reopened window, those in A and B, and the
picked one). A retransmission is at most one MSS long, so the control FIFO
keeps 11 bits of its length. Every field of a query context is taken from
the TCB as read, whatever the event, and only ``context_valid`` marks an
answer.

The operands of every event kind are carried in one record, placed so that
the kinds share the subtractors and comparators of the first cycle of
stage B. The sequence number of a sent segment sits where the ACK field of
a received segment does and its ACK field where the sequence number does,
the sent length, the payload length and the returned space share one
field, and the released frame length shares one with the grant length.
Operands that only a received segment carries come straight from its input
register. The initial sequence number is the free-running cycle counter
with bit 0 cleared, so that ``SND.NXT`` = ISS + 1 needs no adder.

TCB layout
----------

Row 0 bits 287:144 are word 0 and bits 143:0 word 1, row 1 bits 287:144 are
word 2 and bits 143:0 word 3. Row 0 holds the sequence and window state.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 287:283
     - spare
   * - 282:280
     - state (0 FREE, 1 SYN-RECEIVED, 2 ESTABLISHED, 3 CLOSE-WAIT, 4 LAST-ACK,
       5 ENDED)
   * - 279
     - window scale option received
   * - 278
     - in recovery
   * - 277
     - partial ACK seen in this recovery
   * - 276:275
     - duplicate ACK count
   * - 274:271
     - send window shift
   * - 270:260
     - send MSS
   * - 259:228
     - ``SND.UNA``
   * - 227:196
     - ``SND.NXT``
   * - 195:164
     - ``SND.MAX``
   * - 163:132
     - ``RCV.NXT``
   * - 131:100
     - ``recover``
   * - 99:79
     - send window, bytes, limited to the retention ring
   * - 78:58
     - ``cwnd``, bytes
   * - 57:37
     - ``ssthresh``, bytes
   * - 36:16
     - bytes acknowledged towards the next congestion-avoidance step
   * - 15:0
     - receive window, bytes

Row 1 holds the addresses, the timers and the flags.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 287:273
     - spare
   * - 272:225
     - remote MAC address
   * - 224:193
     - remote IP address
   * - 192:177
     - remote TCP port
   * - 176:158
     - SRTT, eighths of a tick
   * - 157:140
     - RTTVAR, quarters of a tick
   * - 139:124
     - RTO, ticks
   * - 123
     - an RTT sample has been taken
   * - 122
     - RTO to be recomputed at the next tick
   * - 121
     - a segment is being timed
   * - 120:89
     - sequence number whose acknowledgement ends the timed segment
   * - 88:73
     - tick at which the timed segment was sent
   * - 72:71
     - timer kind (0 off, 1 retransmission, 2 persist)
   * - 70:55
     - timer, ticks left
   * - 54:39
     - persist interval, ticks
   * - 38:35
     - retransmissions without progress
   * - 34:31
     - delayed-ACK timer, ticks left
   * - 30
     - window closed by a refused grant
   * - 29
     - scheduler reported a PDU that the window does not admit
   * - 28
     - capsule queue reported the connection drained
   * - 27
     - FIN requested from the scheduler
   * - 26
     - reset wanted after a C2HTermReq
   * - 25
     - a segment has been sent since the reset was wanted
   * - 24:13
     - length of the refused frame
   * - 12:0
     - bytes of granted frames not yet sent

Timers
------

The tick counter divides the core clock by ``TCP_TICK_CYCLES``. Each tick
starts a scan that issues one timer event for every TCB in index order, so
a scan takes at least 128 cycles in variant A and 512 in variant B, well
under the 90,000 cycles of a tick. The resolution of every timer is one tick. A timer
event counts down the delayed-ACK timer and the one shared timer, whose
kind says whether it is the retransmission or the persist timer (they never
run together, because persist needs nothing unacknowledged). An RTT sample
updates SRTT and RTTVAR at once, and the RTO is recomputed from them at the
next timer visit, so that the 16-bit clamp stays off the ACK path.

Sweeps use the same walker. The init sweep after reset writes every TCB as
FREE and fills the free list, and no input is ready until it has left the
pipeline. A PHY-loss sweep starts on the rising edge of ``link_down``, and a
ring-loss sweep on a ``ring_lost`` pulse. A sweep pending behind a running
scan starts when the scan ends.

Interfaces
----------

Every valid/ready pair transfers when both are high at a clock edge. The
types are those of the common package and of ``conn_state_pkg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``config_in``
     - in
     - ``tcp_config_t``
     - TCP registers of the TCP chapter
   * - ``link_down``
     - in
     - level
     - PHY receive clock missing or link down, synchronized to ``clk_core``
   * - ``ring_lost``
     - in
     - pulse
     - reset of the SDRAM domain, synchronized to ``clk_core``
   * - ``segment_*``, ``verdict_*``
     - in, out
     - ``segment_event_t``, ``segment_verdict_t``
     - segment from ``rx_parser`` and its verdict, in order. For a lookup
       miss, ``deliver`` means that the TCB named in ``conn`` was opened and
       the parser inserts the 4-tuple, otherwise the parser answers RST.
   * - ``remove_*``
     - out
     - ``lookup_remove_t``
     - 4-tuple that ``rx_parser`` must forget
   * - ``tx_*``
     - in
     - ``tx_event_t``
     - segment sent (sequence, length, FIN, ACK field, frame released) or
       sender blocked by the window
   * - ``query_*``, ``context_*``
     - in, out
     - local index, ``tx_context_t``
     - everything that the scheduler needs to pick and segment: state,
       ``SND.UNA``, ``SND.NXT``, ``SND.MAX``, usable window, MSS,
       ``RCV.NXT``, offered window, window scale option, remote addresses
   * - ``control_*``
     - out
     - ``control_request_t``
     - SYN-ACK, ACK, FIN, RST (``quiet`` set: flush the queues and send
       nothing), window probe, retransmission of one segment
   * - ``grant_*``, ``cancel_*``, ``answer_*``
     - in, in, out
     - ``grant_request_t``, ``grant_answer_t``
     - grant check of the storage link chapter, and the cancel of a granted
       frame that will not arrive
   * - ``window_*``
     - out
     - ``window_event_t``
     - send window closed by a refused grant, or open again
   * - ``space_*``
     - in
     - ``receive_space_t``
     - receive window returned by ``capsule_queue``
   * - ``closed_*``
     - out
     - local index
     - the connection has ended (normal close or abort)
   * - ``teardown_*``, ``drained_*``, ``reuse_*``
     - in
     - local index
     - reset at once (``teardown_reset``) or after a C2HTermReq, no command
       left (start the FIN), TCB may be
       reused after Abort done
   * - ``busy``
     - out
     - level
     - init sweep running

The scheduler reports every segment that it sends, control segments
included, and reports ``release_frame`` with the frame length on the
segment that first carries the last byte of a credited PDU.

Sizes
-----

A word of 144 bits takes four EBR in 512 x 36 mode. Variant B fills their
512 addresses exactly (128 TCBs x 4 words x 144 bits = 73,728 bits = 4 x
18,432), and variant A uses 128 of them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Variant A
     - Variant B
   * - TCBs per port
     - 32
     - 128
   * - RAM words used
     - 128
     - 512
   * - EBR per port (144-bit words, 36 bits per EBR)
     - 4
     - 4
   * - EBR budget per port
     - 4
     - 10
   * - LUT4 / CCU2C / DPR16X4 per port (yosys ``synth_ecp5``)
     - 3,890 / 707 / 36
     - 3,954 / 711 / 48
   * - logic cells after packing (nextpnr)
     - 5,810
     - 5,954
   * - LUT budget per port
     - 1,500
     - 1,500
   * - Fmax out of context, worse of seeds 1 and 2 (target 120 MHz)
     - 123.95 MHz
     - 123.02 MHz

The figures come from the run record Out-of-context runs of conn_state and
rx_parser. The clock and the EBR budget are met in both variants. The LUT
budget is not: most of the logic selects the new TCB fields among the
results of the event kinds, and the write port needs a four-to-one select
of 144 bits.
