conn_state
==========

``conn_state`` holds the TCP state of one port's connections and applies
every event that changes it. There is one instance per port, parameterized
by ``CONNECTIONS_PER_PORT`` (32 in variant A, 128 in variant B), and a local
index of 7 bits names a TCB. The TCP chapter gives the behaviour, this
chapter the structure that implements it.

The unit is a small sequential engine. It takes one event at a time, steps a
32-bit datapath through a short program for the event's kind, and reads and
writes the TCB one field at a time in block RAM. A program reads the fields
that the event needs, compares them with the event's operands, decides, and
writes back only the fields that change.

Event rate
----------

A minimum Ethernet frame takes 84 bytes of wire time (64 bytes, preamble
and gap), which is 672 ns at 1 Gb/s or 60.5 cycles of the 90 MHz core. Each
frame in either direction causes these events:

.. list-table::
   :header-rows: 1

   * - Cause
     - Events
     - Cycles, pick to end
     - Limit checked
   * - segment received
     - one segment event
     - 36 to 73
     - 75
   * - capsule received
     - one space return when the capsule queue frees its bytes
     - 19
     - 21
   * - segment sent (data or control)
     - one query before it, one sent event after it
     - 18, and 28 to 33
     - 20, 35
   * - credited link frame (2 KiB)
     - one grant check
     - 25
     - 28
   * - timer tick
     - one visit per TCB
     - 7 for a free or ended TCB
     - 9
   * - opening SYN
     - one segment event
     - 51
     - 55

The unit test ``event_cycles`` measures these spans in variant A and fails
when one of them exceeds its limit. A timer visit that expires and backs off
takes about 60 cycles. Between two events the engine is idle for one or two
cycles while the next one is picked.

With read traffic a port sends full frames. A frame of 1,538 bytes of wire
time is 1,107 cycles, and it costs one query and one sent event, about 50
cycles. The host answers with at most one ACK per segment and one command
capsule per read. A 512-byte read at line rate carries about 640 bytes of
wire time (data PDU, CapsuleResp and their headers), 460 cycles, and needs a
capsule segment, a space return, a grant, two queries and two sent events
and half an ACK, about 230 cycles, so the engine is busy half the time. A 4
KiB read needs about 420 cycles of events in 3,100 cycles of wire time. A
timer visit to a live TCB whose timer does not expire runs 12 instructions
and the 9 of the epilogue, so a scan of variant B with every TCB live takes
about 3,000 cycles, under 4 % of a tick.

Minimum frames in both directions at once are not sustained. They need a
segment event, a query and a sent event every 60.5 cycles, about 110 cycles
of work. The segment input then fills, ``segment_ready`` stays low and the
receive parser holds its frames, so the receive FIFO backs up to the MAC.
Sent segments are never lost this way, because the scheduler waits for its
query.

Engine
------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - TCB RAM
     - 32 words of 32 bits per TCB at addresses {index, field}, one read
       and one write port. Variant A uses 1,024 words in two EBR, variant B
       4,096 words in eight.
   * - microprogram
     - 323 instructions in a 512-word ROM of two EBR, fetched with the next
       program counter
   * - operand register R
     - the RAM word read two instructions earlier
   * - temporaries
     - four words in distributed RAM, one copy for each operand, and half
       of temporary 1 in a register that loads with it
   * - held operands
     - one register for each operand of the event, the tick count, half of
       temporary 1, each register value and each constant, cleared by its
       synchronous reset unless the next instruction selects it
   * - adder
     - X + Y or X - Y with a carry in, one per cycle, into the result
       register S
   * - comparison pairs
     - the sign and zero of S, latched by name for the decisions
   * - flag word
     - the small fields of the TCB, read at the start of every event and
       written back once

Each instruction names the field that it reads (the RAM read leaves two
cycles ahead of use), the X operand (zero, R or a temporary), the Y operand
(R, R shifted right by two or three bits, a temporary or a held operand),
the operation, a temporary to load, a field to write with S, a latch, a
condition and a branch. The condition gates the loads and the write of the
instruction and the latch of the control sequence number. Every other latch
and every comparison pair takes no condition. Programs branch with one delay
slot: the instruction after a taken branch still executes.

The Y operand is an OR of registers, so that no select of it costs logic.
A held operand is selected with the operand field of the next instruction,
which every microprogram word carries, and its register is cleared by its
synchronous reset when it is not selected. R and its two shifts are
selected the same way with the instruction's own field, from the RAM word
as it is registered into R.

Decisions are made by logic that reads the flag word, the latched
comparison pairs and the event's flags, and they are registered. The test
whether the event has a length is registered as well, so it follows the
event a cycle after the pick, before any decision that reads it can steer
an instruction (every such decision also reads the flag word). A decision
that depends on a comparison latched by instruction *k* can steer
instruction *k* + 2 at the earliest. The sign and zero of S and the state
compares of the flag word are not registered, so an instruction can load a
temporary on the sign of the previous result.

A program must keep these rules, which tests/unit/conn/check_program.py
checks on every path of the program table:

- A field written by instruction *k* is an operand of instruction *k* + 3
  or later. The write and a read started at the same clock edge reach the
  same RAM word, and the word read is then not defined (the RAM is mapped
  without read-during-write logic).
- The first instruction after a pick or a taken branch does not use R,
  because the read for it left for the instruction that would have followed
  in sequence.
- The same instruction does not use a held operand, because that selection
  also follows the sequence. The held operand of the word after the delay
  slot reaches the branch target instead, so the target's result is not
  used unless the target ends the event.
- The instruction right before one that reads the MSS or half of
  temporary 1 does not load it, because a held operand is sampled in the
  cycle before its use.
- Only the latch of the control sequence number takes a condition, except
  that the latch of the event's TCB number takes ``G_HAVE_TCB``, which the
  unit applies itself from the empty free list. This keeps the condition
  select out of the latch enables.

Programs
--------

.. list-table::
   :header-rows: 1

   * - Event
     - Program
   * - segment, lookup hit
     - flag word, then by state: synchronized connections compare the
       sequence and ACK numbers, apply the window, the new ACK (RTT sample,
       congestion window, retransmission timer) or the duplicate ACK (fast
       retransmit), then the data; SYN-RECEIVED checks the handshake ACK;
       other states drop the segment
   * - segment, lookup miss
     - takes the free-list head, writes every field of the new TCB
   * - sent or blocked
     - moves ``SND.NXT`` and ``SND.MAX``, starts the RTT timing and the
       retransmission timer, releases a frame's reservation. On an ended
       TCB a sent segment moves ``SND.MAX`` only.
   * - query
     - reads the context fields and computes the usable window
   * - grant, cancel
     - window check of the frame and reservation, or its release
   * - space
     - returns receive window, saturated at 65,535
   * - teardown, drained, reuse, sweeps
     - flag word only. A teardown with ``teardown_reset`` aborts a
       synchronized connection at once (Teardown and reuse below).
   * - timer visit
     - counts the timer down, recomputes the RTO when a sample is pending,
       and on expiry backs off and retransmits or probes

Every event that writes ends in a common epilogue. It reads ``SND.UNA``,
``SND.MAX`` and ``SND.NXT`` as updated, latches the flight (zero, one,
more), writes the flag word, and picks the sequence number of the control
request (``SND.UNA``, ``SND.UNA`` - 1 for a probe, ``SND.NXT`` for an ACK,
``SND.MAX`` for a FIN or RST). A retransmission timer that runs with a
zero flight is stopped here, because a go-back resend can leave after the
ACK of everything and would otherwise restart it. Only events that need it
go on to the retransmission length, the window-open check, the persist
timer fields, the lookup removal and the free list. A new ACK decides the flight from the
updated numbers, which is the same as ``ACK`` = ``SND.MAX`` before the
update.

Sources and ordering
--------------------

Each source has a one-entry input register, which is emptied when its event
ends. Its ready is a flip-flop that is set in the cycle after the register
empties, so a source can be taken every second cycle at most. The three
requests of ``capsule_queue`` share one register, and only one of their
readies is high at a time, chosen from the valids of the cycle before in the
order teardown, drained, reuse. ``capsule_queue`` holds each valid until its
ready, so an offered request is always taken, and the cycle after an offer
is closed without reading the load; the next offer thus depends on the
valids and the register alone, and a simulation assertion in the unit checks
that every offer is taken. The readies leave from a kept copy of the offer
register, so that the copy read by the input register stays beside it. The valid of every output FIFO is a
flip-flop as well, and no input reaches an output through logic except
``rst``, which gates every ready so that nothing is taken in the first cycle
of a reset. tests/unit/conn/check_ports.py checks both rules on the
netlist. Every cycle in
which one or more registers of sources 0 and 4 to 7 load puts the set of
them into an arrival FIFO, and the engine takes the oldest set and serves
its sources lowest number first. Sent, query and grant events are kept out
of that FIFO. Each of them counts the queued events that arrived before it
and is due when the count is zero, and one bit per pair orders them among
themselves. Events are therefore applied in arrival order, events of one
cycle by source number. An event is picked only while the engine is idle,
and the oldest waiting event is picked within two cycles of the end of the
running one.

A queued event is picked only while every output FIFO that its kind can
push has room for one entry (the window FIFO counts only for segment and
cancel events). Sent, query and grant events never wait for room, and they
pass a queued event that has none, because the scheduler and the credit
manager hold their FIFOs while they wait for an answer. A sent or grant
event picked while a FIFO is full makes no push into it. A FIN request or a
reset that waits for everything sent to be acknowledged is then left to a
later event of the TCB (the next timer visit at the latest), and a reopen
to the next acknowledgement, sent event or cancel. A refused grant still
closes the window and its reopen is reported as usual, but the closing
window event is not sent.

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

One event at a time is the only interlock. The model of the engine
(formal/murphi/conn_pipeline.m) shows that a pick while an event runs, a
pick once the running event has reached its epilogue, and a read two
instructions after a write each lose an update.

The free list of local indices is kept in the TCB RAM, one slot word per
position. An opening SYN reads the slot at the list head and takes that TCB,
and an event that frees a TCB writes its index into the slot at the tail.
With the list empty the SYN is refused. The init sweep after a reset writes
every TCB as ENDED and leaves the list empty (Teardown and reuse).

Outputs that have no ready (verdict, grant answer, query context) are
single-cycle pulses in the cycle after the event ends. Control requests,
window events, closed reports and lookup removals go through FIFOs of eight
entries, and each event pushes at most one entry into each. A
retransmission is at most one MSS long, so the control FIFO keeps 11 bits of
its length. The fields of ``context_out`` are loaded while events run, and
only ``context_valid`` marks an answer.

TCB layout
----------

Every field is one word, at the word number below. Wider fields than the
word's bits are never written.

.. list-table::
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - flag word
   * - 1, 2, 3
     - ``SND.UNA``, ``SND.NXT``, ``SND.MAX``
   * - 4, 5
     - ``RCV.NXT``, ``recover``
   * - 6, 7, 8
     - send window (limited to the retention ring), ``cwnd``, ``ssthresh``,
       bytes
   * - 9
     - bytes acknowledged towards the next congestion-avoidance step
   * - 10
     - receive window, bytes
   * - 11, 12, 13
     - SRTT in eighths of a tick, RTTVAR in quarters, RTO in ticks
   * - 14, 15
     - sequence number whose acknowledgement ends the timed segment, tick at
       which it was sent
   * - 16, 17
     - timer, ticks left; persist interval, ticks
   * - 18, 19
     - length of the refused frame; bytes of granted frames not yet sent
   * - 20, 21, 22
     - remote IP address; remote TCP port and MAC address bits 47:32; MAC
       address bits 31:0
   * - 23
     - send MSS
   * - 31
     - free-list slot (the word of TCB *n* holds list position *n*)

.. list-table::
   :header-rows: 1

   * - Flag word bits
     - Field
   * - 2:0
     - state (0 FREE, 1 SYN-RECEIVED, 2 ESTABLISHED, 3 CLOSE-WAIT, 4 LAST-ACK,
       5 ENDED, 6 RESETTING)
   * - 3, 4, 5
     - window scale option received, in recovery, partial ACK seen in this
       recovery
   * - 7:6, 11:8
     - duplicate ACK count, send window shift
   * - 12, 13, 14
     - an RTT sample has been taken, RTO to be recomputed at the next tick,
       a segment is being timed
   * - 16:15
     - timer kind (0 off, 1 retransmission, 2 persist)
   * - 17, 18
     - window closed by a refused grant, scheduler reported a PDU that the
       window does not admit
   * - 19, 20
     - capsule queue reported the connection drained, FIN requested from the
       scheduler
   * - 21, 22
     - reset wanted after a C2HTermReq, the end of the C2HTermReq has been
       sent
   * - 26:23, 30:27
     - retransmissions without progress, delayed-ACK timer in ticks
   * - 31
     - number released by ``capsule_queue`` before the reset has left

Teardown and reuse
------------------

A TCB goes back to the free list only when two things have happened:
``capsule_queue`` has released its number with ``reuse`` (after the
array's Abort done), and the scheduler has reported the RST of the
connection (``tx_event_t`` with ``rst`` set). The scheduler makes that
report once the RST has been decided and everything of the connection
decided before it has left, or at once for a quiet RST and for an RST that
finds the TCB free. An abort therefore leaves the TCB in RESETTING, where
it behaves as ENDED. The RST report moves it to ENDED, or to FREE when the
release has already come, which bit 31 of the flag word records. A release
of an ENDED TCB frees it. A data segment decided before the abort can still
be reported in RESETTING and moves ``SND.MAX`` only, and the RST leaves
after it, because the scheduler sends in decision order.

.. list-table::
   :header-rows: 1

   * - Events on one TCB, in order
     - States and outputs
   * - abort, RST report, release
     - RESETTING with the RST request, ENDED, FREE
   * - abort, release, RST report
     - RESETTING with the RST request, RESETTING with bit 31, FREE
   * - teardown without reset, release, end of the C2HTermReq sent and
       acknowledged, RST report
     - bit 21, bits 21 and 31, RESETTING with the RST request, FREE
   * - acknowledgement of the FIN in LAST-ACK, release
     - ENDED with a closed report, FREE
   * - release of a live TCB that has no teardown
     - ignored
   * - init sweep, release
     - ENDED, FREE

A closed report is made only for an end that ``capsule_queue`` has not asked
for: the acknowledgement of the image's FIN, an RST from the host, the last
retransmission time-out and the PHY-loss and ring-loss sweeps. A teardown,
at once or after a C2HTermReq, gets no closed report, because
``capsule_queue`` is already aborting the connection, and a report that
reached it after the Abort done would start a second abort of the number.
A teardown of a TCB in SYN-RECEIVED aborts it with a quiet RST and waits for
the release in the same way.

After a teardown without ``teardown_reset`` the reset waits for the
acknowledgement of the C2HTermReq itself. The scheduler reports the end of a
C2HTermReq PDU (``tx_event_t`` with ``term`` set) after the sent report of
the segment that carries its last byte, and bit 22 records it. The reset
leaves when bits 21 and 22 are set and everything sent is acknowledged. The
report may come before the teardown, so bit 22 is cleared only when the TCB
is opened.

``capsule_queue`` aborts every connection number after a reset. The init
sweep therefore writes every TCB as ENDED, and a TCB joins the free list only
at the release of its number, as after any other abort. A SYN that arrives
before the first release is refused.

Work that ``conn_state`` accepted before an abort can still reach
``capsule_queue`` after the Abort done of the number. A closed report of an
abort that ``conn_state`` made itself may wait in the closed FIFO while a
Close item or a termination makes ``capsule_queue`` abort the same
connection, and payload or a FIN report may still be on its way from
``rx_parser``. Every TCB therefore has a life bit apart from the TCB RAM,
which is flipped when ``reuse`` is taken. Verdicts and closed reports carry
the bit of their TCB, ``rx_parser`` passes it on with the payload and the
FIN report, and ``capsule_queue``, which flips its own copy at Abort done,
drops what carries the bit of a released life (capsule_queue chapter,
Aborts). No event on a number pushes a verdict or a closed report in the
two cycles after its release, because the TCB is not live then, so the bit
is read into a register one cycle behind the flip.

The life bits are kept four to a word in two copies of a small distributed
RAM, one read at ``reuse_conn`` for the flip and one at the event's TCB. A
flip writes the word back into both. Distributed RAM has no reset, so the
init sweep clears each word as it walks past, and every bit is 0 before any
input is ready after a reset.

The transmit side of a reused number is kept apart in the scheduler. The RST
marks the scheduler's record of the connection dead, and only a SYN-ACK that
finds no PDU or retransmission of the previous connection left clears it
(tx_scheduler chapter, Releases and reports).

Timers
------

The tick counter divides the core clock by ``TCP_TICK_CYCLES``. Each tick
starts a scan that visits every TCB in index order. A visit to a free or
ended TCB takes 7 cycles, so a scan of variant B takes about 1,200 cycles
with few live connections, well under the 90,000 cycles of a tick. The
resolution of every timer is one tick. A timer event counts down the
delayed-ACK timer and the single timer field, whose kind says whether it is
the retransmission or the persist timer. An RTT sample updates SRTT and
RTTVAR at once, and the RTO is recomputed from them at the next timer visit.

Sweeps use the same walker. No input is ready until the init sweep has
left the engine. A PHY-loss sweep starts on the rising edge of
``link_down``, and a ring-loss sweep on a ``ring_lost`` pulse. A sweep
pending behind a running scan starts when the scan ends.

The ``phy_sweep`` output is high while a PHY-loss sweep is pending or
walking, and the port takes no frame while it is high. A segment taken
while ``link_down`` or ``phy_sweep`` is high queues one more PHY-loss
sweep, because a SYN that was already in the parser when the port went down
can open a TCB that the running sweep has passed. The sweep frees such a
TCB like any other in SYN-RECEIVED. A rising edge of ``link_down`` while
``phy_sweep`` is high queues nothing, because no frame has been taken since
that sweep was queued. A port that drops again for a few cycles during a
sweep therefore does not hold off the SYNs that follow, and a SYN taken
after the port is up again never meets a sweep queued while it was down.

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
     - port down (PHY receive clock missing, PHY link down or port
       disabled), registered in ``clk_core``
   * - ``phy_sweep``
     - out
     - level
     - PHY-loss sweep pending or walking, the port takes no frame
   * - ``ring_lost``
     - in
     - pulse
     - reset of the SDRAM domain, synchronized to ``clk_core``
   * - ``segment_*``, ``verdict_*``
     - in, out
     - ``segment_event_t``, ``segment_verdict_t``
     - segment from ``rx_parser`` and its verdict, in order. For a lookup
       hit, ``deliver`` means that the payload and the FIN, if any, were
       accepted, and ``life`` is the life bit of the TCB. For a lookup miss, ``deliver`` means that the TCB named in
       ``conn`` was opened and the parser inserts the 4-tuple, otherwise the
       parser answers RST.
   * - ``remove_*``
     - out
     - ``lookup_remove_t``
     - 4-tuple that ``rx_parser`` must forget
   * - ``tx_*``
     - in
     - ``tx_event_t``
     - segment sent (sequence, length, FIN, ACK field, frame released), RST
       left (``rst``), end of a C2HTermReq PDU sent (``term``) or sender
       blocked by the window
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
     - local index, 1 bit
     - the connection has ended (normal close or abort), with the life bit
       of its TCB (``closed_life``)
   * - ``teardown_valid``, ``teardown_conn``, ``teardown_reset``,
       ``teardown_ready``
     - in
     - local index, 1 bit
     - reset the connection. With ``teardown_reset`` at once (Close item,
       end of an H2CTermReq), without it once the C2HTermReq is
       acknowledged. No closed report follows.
   * - ``drained_*``, ``reuse_*``
     - in
     - local index
     - no command left (start the FIN), TCB may be reused after Abort
       done once its RST has left, and its life bit flips
   * - ``open_count``
     - out
     - 8 bits
     - TCBs not on the free list, registered. 0 at reset, then each TCB
       counts from the init sweep's visit until its number's Abort done
   * - ``busy``
     - out
     - level
     - init sweep running

The scheduler reports every segment that it sends, control segments
included, and reports ``release_frame`` with the frame length on the
segment that first carries the last byte of a credited PDU. It reports
every RST request and the end of every C2HTermReq PDU as well (Teardown and
reuse).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Variant A
     - Variant B
   * - TCBs per port
     - 32
     - 128
   * - EBR per port (TCB RAM and microprogram)
     - 2 + 2
     - 8 + 2
   * - EBR budget per port
     - 4
     - 10
   * - LUT4 / CCU2C / DPR16X4 per port (yosys ``synth_ecp5``)
     - 1,315 / 71 / 52
     - 1,332 / 74 / 54
   * - LUT equivalents (LUT4 + 2 CCU2C + 2 DPR16X4)
     - 1,561
     - 1,588
   * - LUT budget per port
     - 1,500
     - 1,500
   * - flip-flops per port
     - 2,018
     - 2,026
   * - Fmax out of context, worse of seeds 1 and 2 (target 120 MHz)
     - 132.08 MHz
     - 132.24 MHz

The figures come from ``make conn-ooc`` (yosys ``synth_ecp5 -nowidelut``
on the unit alone, nextpnr seeds 1 and 2), run record Release cuts on the
core clock paths.

The clock and the EBR budget are met in both variants. The LUT budget is
not, by 4 % in variant A and 6 % in variant B. Most of the LUTs are in
the decision logic and in the OR of the Y operand, and the output FIFOs and
the temporaries take 48 of the DPR16X4. The held operands, the selected
copies of R and half of temporary 1 take about 580 flip-flops, which cost
no LUTs.
