Out-of-context runs of tx_scheduler
===================================

One ``tx_scheduler`` was synthesized (yosys ``synth_ecp5 -nowidelut``) and
placed and routed alone with nextpnr-ecp5 ``--85k --package CABGA554 --speed
8 --out-of-context --placer static --freq 120``, seed 1, once for each
variant through the wrappers ``tx_scheduler_a`` (32 connections) and
``tx_scheduler_b`` (128 connections) in tests/unit/scheduler. The two-level
arbiter for 128 connections was also run alone. Both schedulers miss the
120 MHz target, and both miss the unit's LUT budget of about 2,000 a port.
The arbiter alone meets its target.

The first syntheses had 3,906 LUT4 in variant A and 4,240 in variant B. A
separate synthesis of the header builder gave 1,100 LUT4 of that, because it
picked each byte of a 64-bit word out of a 64-byte header through a window
with a variable base. The checksum pass now feeds the frame words themselves
with byte masks, since every IPv4 and TCP field sits at an even lane in frame
alignment, plus one word for the tail of the pseudo header. Every output bit
is then a mux of nine inputs with fixed byte indices, and the header builder
came down to 361 LUT4.

The first place-and-route attempt for variant B, with the port ring of
``flow/ooc/run_ooc.sh``, stopped in synthesis of the ring. The script now
synthesizes the ring around the unit's mapped netlist, and abc9 found two
loops through flip-flop LSR pins (the arbiter's ``settle`` register through
``winner_take`` in the unit, and ``pending_valid`` through ``load`` inside
``pdu_gearbox``) and failed an assertion::

  Found an SCC: unit.unit.round_robin.settle_TRELLIS_FF_Q ... unit.unit.round_robin.take_LUT4_Z
  Found an SCC: unit.unit.gearbox.pending_valid_TRELLIS_FF_Q ... unit.unit.gearbox.load_LUT4_Z
  ERROR: Assert `!inst_module->get_blackbox_attribute(true )' failed in .../abc9_ops.cc:281.

Both units were therefore placed bare (``run_ooc.sh -n``), so paths from and
to the ports are not timed in the scheduler runs. The arbiter has no such
loop on its own and was placed inside the ring.

The critical path of both variants starts at the reader's byte position and
passes three carry chains in series (bytes left in the PDU, then the two
comparisons that pick the step's byte count), then the PDU-end decision, and
ends at the write of the transmit event queue::

  clk-to-q  0.40  0.40 Source unit.read_position_TRELLIS_FF_Q_2.Q
  ...
  Sink unit.tx_entries.0.24$DPRAM_COMB3.WD
  ERROR: Max frequency for clock 'clk': 69.94 MHz (FAIL at 120.00 MHz)

The fix still to be made is to compute the byte count, the segment end and
the PDU end of the next step one cycle ahead, from registered copies of the
bytes left in the segment and in the PDU, and to register the PDU-end side
effects (free pushes, credit and event pushes, the dequeue) one cycle behind
the step.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4 (unit synthesis)
     - CCU2C
     - TRELLIS_COMB placed
     - FF placed
     - DPR16X4 (RAMW)
     - DP16KD
     - Fmax, MHz
   * - variant A, first header builder (synthesis only)
     - 3,906
     - 290
     -
     - 2,540
     - 98
     - 2
     -
   * - variant B, first header builder (synthesis only)
     - 4,240
     - 292
     -
     - 2,630
     - 82
     - 3
     -
   * - variant B, port ring
     - 3,570
     - 289
     - stopped in ring synthesis
     -
     -
     -
     -
   * - variant A, bare
     - 3,237
     - 287
     - 4,549
     - 2,540
     - 98
     - 2
     - 69.94
   * - variant B, bare
     - 3,570
     - 289
     - 4,790
     - 2,630
     - 82
     - 3
     - 78.96
   * - arbiter, 128 connections, port ring
     - 350
     - 0
     - 351
     - 178
     - 0
     - 0
     - 184.71

Excerpts of the bare variant B run::

  Info:               DP16KD:       3/    208     1%
  Info:           TRELLIS_FF:    2630/  83640     3%
  Info:         TRELLIS_COMB:    4790/  83640     5%
  Info:         TRELLIS_RAMW:      82/  10455     0%
  ERROR: Max frequency for clock 'clk': 78.96 MHz (FAIL at 120.00 MHz)
  tx_scheduler_b synth CCU2C=289 DP16KD=3 LUT4=3570 TRELLIS_DPR16X4=82 TRELLIS_FF=2630

Separate syntheses of the parts (LUT4): ``pdu_gearbox`` with 12-bit lengths
520, ``csum16_64`` 145, ``tx_scheduler_headers`` 361, the arbiter 94 for 32
connections and 350 for 128. The rest, about 2,190 in variant B, is the
front end, the queue manager, the reader, the retransmission slots and the
small queues.

Not run: seed 2 of any unit, the port ring of either scheduler, and any run
after the fixes above. The unit meets its EBR budget (2 in variant A, 3 in
variant B, against 4).

Timing closure with the port ring
---------------------------------

These runs used ``run_ooc.sh`` with its port ring (the ``scheduler-ooc``
targets), seeds 1 and 2 placed side by side, at 120 MHz. The ring no longer
stops in synthesis, because the script now maps only the ring's own
registers around the unit's netlist and runs no abc9 over it. Neither
reported loop needed a change: in the arbiter ``take`` is the synchronous
set of ``settle`` and in ``pdu_gearbox`` ``load`` is the synchronous clear of
``pending_valid``, which are register to LSR paths and only looked like loops
to abc9 reading the mapped flip-flops again. The first ring run of the
unchanged variant A reached 63.4 MHz (seed 1) and 68.8 MHz (seed 2).

The reader decided each step from the 12-bit PDU length less the byte
position, then two comparisons, then the PDU-end actions, which went through
the record operation arbiter into the record RAM, the free queue and the
transmit event queue. The reader now keeps the bytes left in the segment and
in the PDU as registers with copies limited to 15, so a step is decided by
4-bit compares. The next counts are formed from registers alone, because
each one is needed only where the step leaves it in use. The end of a PDU is
registered, and its dequeue, block frees, credit return, release event and
``descriptor_release`` follow two or more cycles later from registered
figures. While one waits, the reader holds at the next PDU end or block
boundary and the other event pushers hold off, so the registered readiness
stays true. Freed blocks leave through a three-entry shift register, one a
cycle, in place of the four-entry queue with three pushes. The extra
credited block and the length above 15 are kept as info bits at enqueue.

The other paths were fixed as follows. The header words and the checksum
input now start from registers: the header select is registered with the
step, the IPv4 and TCP lengths are computed at job load, the header words
enter the word queue ahead of the payload, and a register stands before the
adder. The front end registers its window arithmetic in three steps. The
record operation takes four cycles and reads its record from the accepted
operation, not from the arbiter's choice. The reader start after a record
read waits one cycle for the bytes left in the PDU, and the staging and TXB
words pass one register before the queue. The control request's slot check
is registered, which relies on a request holding while valid.

Excerpts of variant A with the register before the queue, seed 1::

  Info:           TRELLIS_FF:    4019/  83640     4%
  Info:         TRELLIS_COMB:    4963/  83640     5%
  Info:         TRELLIS_RAMW:     106/  10455     1%
  Info: Max frequency for clock 'clk': 130.24 MHz (PASS at 120.00 MHz)
  Info:   clk-to-q  0.40  0.40 Source unit.unit.job_TRELLIS_FF_Q_222.Q
  Info:    routing  1.13  1.53 Net unit.unit.job[226] (59,49) -> (71,49)
  ...
  Info:      setup  0.00  7.68 Source unit.unit.sum_data_TRELLIS_FF_Q_33.DI
  Info: 1.84 ns logic, 5.84 ns routing

Seed 2 of variant B then failed at 110.23 MHz. Its path ran from
``job_valid`` through the start of the front end and the ``reset_ready``
output into ``front_state``, with 4.7 ns of routing out to the port ring and
back. The start condition is now a register (``front_open``), which is safe
because ``job_valid`` rises only in the apply step. The last run of variant B
passes both seeds. Its seed 1 path, at 8.27 ns, runs from the held record
through the byte count update and the request bit into the request vector,
and leaves only 0.06 ns of slack. Registering the request bit update one
cycle behind the record write would widen it.
The last run of variant A has its seed 1 path, at 8.21 ns, from
``exec_state`` through the gearbox's output ready into its ``room_clip``
register, so ``pdu_gearbox`` and the unit's ready logic share the remaining
margin.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - FF (unit)
     - DPR16X4
     - DP16KD
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - A, first cut
     - 3,237
     - 287
     - 2,540
     - 98
     - 2
     - 63.36
     - 68.84
   * - A, reader counts, registered PDU end, header queue, front steps
     - 3,547
     - 307
     - 2,899
     - 110
     - 2
     - 115.00
     - 107.33
   * - B, same
     - 3,870
     - 323
     - 2,989
     - 94
     - 3
     - 104.37
     - 113.24
   * - A, extra block bit, free shift register, decision into ``job_next``
     - 3,464
     - 301
     - 2,667
     - 106
     - 2
     - 124.64
     - 115.85
   * - A, reader start a cycle after the record read
     - 3,516
     - 315
     - 2,692
     - 106
     - 2
     - 122.41
     - 123.44
   * - B, same with ARP and RST jobs built from the base
     - 3,839
     - 310
     - 2,775
     - 90
     - 3
     - 122.28
     - 125.25
   * - A, register before the queue, operation loaded when idle
     - 3,527
     - 315
     - 2,758
     - 106
     - 2
     - 130.24
     - 133.17
   * - B, same
     - 3,887
     - 317
     - 2,848
     - 90
     - 3
     - 125.63
     - 110.23 (fail)
   * - B, front start from a register (last)
     - 3,901
     - 310
     - 2,849
     - 90
     - 3
     - 120.88
     - 125.72
   * - A, same (last)
     - 3,526
     - 301
     - 2,759
     - 106
     - 2
     - 121.86
     - 131.61

LUT4, CCU2C, DPR16X4 and DP16KD come from the unit's synthesis, FF from the
unit's synthesis without the ring's registers. The unit still misses its LUT
budget of about 2,000 a port by about 1,530 in variant A and 1,900 in variant
B. The biggest parts, counted by the registers that each LUT feeds, are the
job decision and its registers (about 470), ``pdu_gearbox`` (about 520), the
header words with the checksum input (about 440), the word queue input
(about 190) and the transmit event queue (about 135). No change made here
reduced that much. The fixes above cost about 290 LUT4 in variant A, mostly
for the counts kept in parallel and the registered decision steps.

``make scheduler-test`` passed after the last change: 14 tests with 32
connections, 3 with 128, and every planted input caught, including those of
the two new tests ``back_pressure`` and ``reset_mid_segment``. A full segment
takes 783 cycles against 777 before. The check that no ``ready`` is high in
reset or in the sweep was seen to fail once with ``pdu_ready`` forced high in
reset. Not run: seeds 3 and 4, the arbiter alone after these changes (it is
unchanged), and the unit in the full design.

Size reduction
--------------

The unit was synthesized again as it stood after the timing runs above
(``synth_ecp5 -nowidelut``, variant A) and every LUT4 and CCU2C of the
netlist was charged to the flip-flops, RAM write ports and output ports that
its output reaches through other logic, split evenly where it reaches more
than one. A CCU2C counts as two LUTs, as in the project's LUT equivalents
(LUT4 + 2 per CCU2C + 2 per DPR16X4). The unit then came to 4,369 LUT
equivalents in variant A (3,527 LUT4, 315 CCU2C, 106 DPR16X4), grouped as
follows.

.. list-table::
   :header-rows: 1

   * - Part (registers fed)
     - LUT equivalents, A
   * - job decision (``job_next``), of which the sequence number 186, the
       remote MAC 96 and IP 64
     - 466
   * - header words into the checksum input and the word path (``sum_data``,
       ``issued_word``)
     - 440
   * - ``pdu_gearbox``
     - 548
   * - reader counts (``left_clip``, ``pdu_left``, ``pdu_clip``,
       ``read_left``, ``read_length``, ``read_position``)
     - 375
   * - front end window arithmetic and the resend PSH test
     - 330
   * - queue manager (``op_held``, request vector, record write data)
     - 265
   * - checksum adder
     - 232
   * - word source select (``landed_data``)
     - 192
   * - transmit event queue, logic and 26 DPR16X4
     - 186
   * - released frame length
     - 62

The changes were these.

* Transmit events leave from one register in place of a two-entry queue in
  LUT RAM. The register is loaded in every cycle in which it is free, so no
  push decision drives its enables.
* The job's sequence number is an OR of holders that are zero unless they
  belong to the decision (request, reset request, retransmission slot, and
  ``SND.NXT`` of the context, which equals ``SND.MAX`` whenever new data is
  decided). The remote MAC and IP are formed the same way from the context,
  the ARP request and the reset request. New data and the resend of rule 1
  share one compare chain, the eligibility test and the segment length come
  from one compare, the wanted length is 11 bits and the resend PSH test 21.
* The released frame length is one subtraction of 24 plus 4 a digest.
* The connection records of variant A are in block RAM, as in variant B.
  The record RAM and the staging buffer carry ``no_rw_check``: yosys had
  built read-old-data logic for them (about 140 flip-flops and 64 LUT4),
  which their access pattern never needs.
* The unit has its own gearbox, ``tx_scheduler_gearbox``. It loads its
  working word straight from the word queue, takes each word whole, ends a
  run at a word marked last instead of counting a cut length, and zeroes
  the lanes past the end of a run. The word queue carries each word's first
  lane and byte count in place of a byte mask.
* The header is built as pieces, each from lane 0, and the gearbox packs
  them. An ARP reply reuses the address pieces of the IPv4 frame. The
  checksum pass sends its pieces through the word queue and the gearbox
  like the transmit pass, so the checksum adder needs neither an input
  select nor byte masks. The unit has its own checksum adder,
  ``tx_scheduler_checksum``, with a 26-bit total and uncomplemented sums.
* The header word and the staging buffer output are zero when not selected
  (the staging read port uses the block RAM output reset), so the word
  source select is an OR with the gated TXB data.
* The request bits are rows of eight in LUT RAM inside the arbiter, with a
  live bit a group in flip-flops, written a cycle after their record. This
  removes the 128-bit request vector, its write decoder and the two group
  selects of the arbiter.
* The transmit pass re-reads the record head instead of keeping copies of
  the reader state from the start of the checksum pass. The next PDU's
  block, length and extra-block bit are read into registers a cycle after
  the PDU starts. The descriptor table is read at the PDU being read in
  place of at the record head and at the finished PDU, which saves one of
  its three read ports. The bytes left in the segment and in the PDU each come from
  one subtraction, the PDU count loaded with the PDU length and reduced by
  the start position in the settle cycle.
* The gearbox's ready, which reaches the word queue in the same cycle, is
  formed from flip-flop copies of the executor state, the job kind and the
  retention gate.

One attempt gave nothing and was undone: forming the rest of every arbiter
group before picking the last one (350 LUT4 before and after).

.. list-table::
   :header-rows: 1

   * - Step, variant A (synthesis only)
     - LUT4
     - CCU2C
     - DPR16X4
     - DP16KD
     - LUT equivalents
   * - before
     - 3,527
     - 315
     - 106
     - 2
     - 4,369
   * - event register, sequence register, shared compares, frame length
     - 3,292
     - 284
     - 80
     - 2
     - 4,020
   * - records in block RAM
     - 3,263
     - 277
     - 64
     - 3
     - 3,945
   * - own gearbox, header words through it, word source as an OR
     - 2,986
     - 290
     - 64
     - 3
     - 3,694
   * - request rows, one compare for eligibility and length
     - 2,950
     - 290
     - 64
     - 3
     - 3,658
   * - header pieces, head re-read, zero-gated address sources
     - 2,677
     - 276
     - 56
     - 3
     - 3,341
   * - run-end marks, next PDU registers, no read-during-write logic
     - 2,576
     - 257
     - 64
     - 3
     - 3,218
   * - reader and window trims, own checksum adder
     - 2,404
     - 203
     - 64
     - 3
     - 2,938
   * - header pieces as an OR, lane and byte count in the queue
     - 2,358
     - 198
     - 64
     - 3
     - 2,882
   * - one descriptor read port at the current PDU
     - 2,363
     - 192
     - 56
     - 3
     - 2,859
   * - ready from flip-flop copies, unused declarations removed (last)
     - 2,369
     - 198
     - 56
     - 3
     - 2,877

Five place-and-route runs on the way failed at 120 MHz and were fixed
before going on.

* With the head re-read, variant A seed 1 reached 107.35 MHz. The path ran
  from the record operation stage through the PDU-end release into the
  clock enables of the whole transmit event register. The register is now
  loaded in every free cycle.
* Variant A then reached 111.19 and 110.23 MHz on a path from a reader step
  through the chained LUT RAM reads of the next PDU (``next_mem``, then
  ``info_mem``) into ``pdu_clip``. The next PDU's figures are now registered.
* Variant B with one subtraction for the segment count reached 117.92 and
  112.78 MHz, from a reader step through the step's byte count and that
  subtraction into ``left_clip``. The byte count no longer waits for the
  segment-end compare, since the count is unused once the segment ends.
* Variant B then reached 118.51 MHz on seed 1 (124.56 on seed 2) from
  the gearbox's ready, through the queue's keep and its lane decode into the
  gearbox's working lane. The queue now carries the lane and byte count.
* Removing an unused register from variant A changed its synthesis by 32
  LUT equivalents, and seed 2 fell from 128.07 to 119.10 MHz on a path from
  ``check_words`` through the retention gate and the gearbox's ready into
  the word queue count. The ready now starts from flip-flop copies.

The last state was placed and routed in both variants with ``make
scheduler-ooc-A`` and ``make scheduler-ooc-B`` (port ring, seeds 1 and 2,
120 MHz), and the arbiter for 128 connections alone with the command of
the ``scheduler-ooc`` target after the request rows were added.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - DPR16X4
     - DP16KD
     - LUT equivalents
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - A, before
     - 3,526
     - 301
     - 106
     - 2
     - 4,340
     - 121.86
     - 131.61
   * - A, last
     - 2,369
     - 198
     - 56
     - 3
     - 2,877
     - 126.90
     - 121.67
   * - B, before
     - 3,901
     - 310
     - 90
     - 3
     - 4,701
     - 120.88
     - 125.72
   * - B, last
     - 2,439
     - 194
     - 62
     - 3
     - 2,951
     - 135.57
     - 131.93
   * - arbiter, 128 connections, before
     - 350
     - 0
     - 0
     - 0
     - 350
     - 184.71
     -
   * - arbiter, 128 connections, last
     - 164
     - 0
     - 6
     - 0
     - 176
     - 201.49
     - 191.83

Excerpts of the last runs::

  tx_scheduler_a synth CCU2C=198 DP16KD=3 LUT4=2369 TRELLIS_DPR16X4=56 TRELLIS_FF=2533
  tx_scheduler_a worst fmax 121.67 MHz against 120.00 MHz PASS
  tx_scheduler_b synth CCU2C=194 DP16KD=3 LUT4=2439 TRELLIS_DPR16X4=62 TRELLIS_FF=2541
  tx_scheduler_b worst fmax 131.93 MHz against 120.00 MHz PASS
  tx_scheduler_arbiter128 synth LUT4=164 TRELLIS_DPR16X4=6 TRELLIS_FF=60
  tx_scheduler_arbiter128 worst fmax 191.83 MHz against 120.00 MHz PASS

The worst path of variant A (seed 2, 8.22 ns, 5.28 ns of it routing) runs
from ``read_position`` through the step's byte count and the segment count
subtraction into ``left_clip``, and so does that of variant B (seed 2, 7.58
ns). The variant A path is 0.1 ns inside the target, and the runs above
show that a small change of the netlist can move a seed by several MHz.

The unit still misses its budget of about 2,000 LUT equivalents a port, by
about 880 in variant A and 950 in variant B. In the last netlist of variant
A, charged as above, the header piece select takes about 280, the job
decision with its sequence holders about 370, the gearbox about 360 (most
of it the 64-bit byte rotation and its two merges), the checksum adder
about 180, the queue manager about 250 and the reader with its release
logic about 460. The front end, the arbiter, the retransmission slots, the
event register and the word source take the remaining 980 or so, and the
LUT RAM 112. The header select and the job decision are near the number of
variable source bits they carry. Reaching the budget needs a narrower word
path (32 bits a cycle would halve the rotation and the adder at a cost in
checksum-pass time), which was not attempted here.

``make scheduler-lint`` and the unit tests passed after the last change (15
tests with 32 connections, 4 with 128, 791 cycles per full segment against
783 before), and every planted input was caught, including that of the new
test ``no_stale_request_after_reset``. That test was also seen to fail on a
copy of the unit whose record sweep left the request rows alone (the stale
connections 21 with 32 connections and 69 with 128 were queried). The
pdu_builder tests were run with the builder unchanged. Not run: seeds 3 and
4, and the unit in the full design.

RST reports, C2HTermReq ends, a closed ring and registered ports
----------------------------------------------------------------

``conn_state`` now frees a TCB only after the scheduler has reported its
RST, so every RST request is reported (``rst``), from the executor between
the passes of the RST segment, or from the front end for a quiet RST and
an RST that finds the TCB free, once no job of the connection is left in
the executor. The end of a C2HTermReq PDU is reported like a release
(``term``), so that ``conn_state`` arms the reset after a C2HTermReq on the
C2HTermReq itself. While ``ring_open`` is low a checksum pass no longer
waits for ``retain_ready``, which held every control segment behind a data
segment for the whole SDRAM initialization. Its copy is cut and reported as
a ring error, no new data is decided until the ring is back, and a copy cut
before its last word is closed with one empty word that has ``eof`` set.

Every ready and valid at the ports is now a flip-flop. PDUs and wakes land
in one-entry registers. The first version did the same for control, ARP and
reset requests (364 flip-flops) and missed the clock on seed 1 of variant A
(116.33 MHz) on the reader path described above, from ``read_position``
through the step count into ``read_position``. Those three are now offered
a cycle ahead of the take while the front end is idle. ``mac_valid`` comes
from a flip-flop in the gearbox.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT equivalents
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - A, before
     - 2,433
     - 198
     - 56
     - 2,941
     -
     -
   * - A, input registers
     - 2,482
     - 198
     - 56
     - 2,990
     - 116.33
     - 123.52
   * - A, after
     - 2,447
     - 198
     - 56
     - 2,955
     - 125.11
     - 122.26
   * - B, before
     - 2,500
     - 200
     - 62
     - 3,024
     -
     -
   * - B, after
     - 2,510
     - 201
     - 62
     - 3,036
     - 131.49
     - 127.91

The "before" rows are yosys ``synth_ecp5 -nowidelut`` of the committed
source, which has grown by 64 LUT4 in A and 61 in B since the last runs
above, and were not placed. The other rows are from the commands of ``make
scheduler-ooc-A`` and ``scheduler-ooc-B``. The change costs 14 LUT
equivalents in A and 12 in B. Worst paths::

  Info:   clk-to-q  0.40  0.40 Source unit.unit.op_held_TRELLIS_FF_Q_35.Q
  Info:      setup  0.00  8.18 Source unit.unit.request_value_TRELLIS_FF_Q.DI
  Info: 2.52 ns logic, 5.66 ns routing

  Info:   clk-to-q  0.40  0.40 Source unit.unit.left_clip_TRELLIS_FF_Q_3.Q
  Info:      setup  0.00  7.82 Source unit.unit.read_position_TRELLIS_FF_Q_6.CE
  Info: 1.84 ns logic, 5.98 ns routing

The first is variant A, seed 2, the second variant B, seed 2. Both are
inside the unit, and the reader path keeps about 2 % of margin in A.

``make scheduler-test`` passed (19 tests with 32 connections and 4 with
128, 791 cycles per full segment, the port check), and all 18 planted inputs
were caught. The three new tests (``rst_reports``, ``term_reported`` and
``control_while_ring_closed``) failed on the previous source. The port
check found 19 problems in the previous source and none in the new one.

Not run: the arbiter placement (unchanged), seeds 3 and 4.
