sdram_ctrl
==========

``sdram_ctrl`` keeps the retention rings of every connection in a 64-bit
PC133 SDRAM made of four 256 Mb x16 parts (128 MiB, 4 banks, 8,192 rows, 512
columns). Its core side runs on ``clk_core`` and takes retention writes from
the four ``tx_scheduler`` units and retransmission reads from the same units.
Its SDRAM side runs on ``clk_sdram`` and drives the pins. The two sides meet
only in dual-clock FIFOs: four retention write FIFOs, a read request FIFO and
a read return FIFO, plus a toggle handshake that returns read credits.

Rings and addresses
-------------------

Every connection number {port, local} owns one ring, 1 MiB in variant A and
256 KiB in variant B, so both variants fill the 128 MiB exactly. The ring byte
address of a stream byte is its TCP sequence number modulo the ring size,
that is bits [19:0] in variant A and bits [17:0] in variant B. The core passes
a 20-bit address in both variants and the unit uses the low 20 or 18 bits.

A ring byte sits in the 64-bit SDRAM word

    W = {port[1:0], local[4:0], address[19:3]} (variant A)
    W = {port[1:0], local[6:0], address[17:3]} (variant B)

in lane address[2:0]. The column is W[8:0], the bank W[10:9] and the row
W[23:11], so each 4 KiB of a ring is one row and consecutive rows of a ring
fall in consecutive banks. A burst that runs past the end of its ring wraps
to the start of the same ring, which is always a row boundary.

The unit takes no parameter of the variant, so that both variants share one
shell netlist. The ``small_rings`` input selects the mapping of variant B
and is driven by the core as a constant (0 in variant A, 1 in variant B).
It chooses whether W[21:15] hold {local[4:0], address[19:18]} or
local[6:0], and whether a burst carries from W[14] into W[15]. The two
mappings share the rest of the address path.

Data on both core ports is in stream order (byte 0 of a word is the byte at
the word's address, keep contiguous from byte 0 and partial only on the last
word). The unit moves the bytes into SDRAM lanes itself, and writes mask the
lanes that a segment does not cover, so a segment may start and end on any
byte.

Retention writes
----------------

Each port has its own write interface and FIFO. A segment is the run of words
from the first word after an ``eof`` (or after reset) to the next ``eof``. The
connection and byte address are taken from its first word, and later words
follow at consecutive ring addresses. ``sof`` is not looked at. A segment
carries at most 2,048 bytes.

The core side puts a header word (connection and address) in front of each
segment, which costs one core cycle a segment with ``write_ready`` low. The
FIFO is 512 words of 72 bits (64 data bits, a header flag, an end flag and a
byte count) in two EBR, which is 4 KiB of data. It publishes a segment to the
SDRAM side only when its last word is in (the FIFO's commit mode), so a write
job never waits for the core in the middle of a segment. When a FIFO is full,
``write_ready`` stays low and the scheduler waits. Nothing is ever dropped
for want of space.

``write_ready`` is a flip-flop set from the state of the next cycle, so a word
can be taken in a cycle in which the FIFO refuses it. Such a word waits in a
skid register of the port, which is written to the FIFO ahead of anything
else, and ``write_ready`` stays low until the skid register is empty again.
A segment therefore passes at one word a cycle while the FIFO has room.

Retransmission reads
--------------------

Each port has a request interface (connection, byte address, length of 1 to
4,096 bytes, request id) and may have one request outstanding. Its
``request_ready`` is low from an accepted request until the cycle after the
last word of the answer has been taken. Requests of the four ports are taken
round robin. The answer comes back on the shared return bus with the port's
``return_valid``, in stream order with ``sof`` on the first word and ``eof``
on the last, the request id, and ``return_error`` low. A request with length
0 or above 4,096 is answered at once by one word with ``eof``, ``keep`` zero
and ``return_error`` high. The data bits of an error word carry no meaning.

``request_ready`` is a one-hot register. It is set for the port that the
round-robin pointer will stand on in the next cycle, if that port has no
request outstanding. The pointer stays on a port that takes a request and
moves on in every other cycle. The request FIFO has 8 entries and can hold
at most one request per port, so ``request_ready`` does not look at its fill
level. A simulation check reports a request taken while the FIFO is full and
not in reset.

Every word of an answer, error words included, passes through one output
register on ``clk_core``, which drives ``return_valid``, ``return_word``,
``return_error`` and ``return_id``. The register is loaded when it is empty
or when its word is taken in the same cycle, so answers stream at one word a
cycle, and a word appears one cycle after it leaves the return FIFO.

The return FIFO has 16 words in distributed RAM. The SDRAM side issues a
READ only while the words it has issued, less those the core has taken,
stay within the FIFO, so the FIFO never overflows. The count of words taken
returns through a toggle handshake. A consumer that holds its
``return_ready`` low stops the other ports' answers too, because the bus is
shared, but never the retention writes (see Scheduling).

A read returns the bytes of every write segment whose ``eof`` was accepted at
least 256 core cycles (2.8 us) before the read request was accepted. For a
segment accepted later than that, or after the request, the order of the
write and the read of the same bytes is free. A retransmission never reads
bytes sent that recently, because it waits at least a round trip or a
retransmission timeout.

Scheduling
----------

The command engine serves one job at a time, in this order of priority:

1. refresh, whenever one is owed,
2. a retention write job (one segment) from the next FIFO in round-robin
   order that holds a whole segment,
3. the read job that was set aside, or a new read request.

A refresh is owed every 1,024 cycles (7.68 us), which keeps 8,192 refreshes
inside 62.9 ms. An owed refresh stops the current job before its next
command, precharges all banks, refreshes, and lets the job go on with its
row opened again. Writes therefore never wait behind a refresh for more than
about 25 cycles, and no refresh waits for a job.

Rows stay open after a job (open-row policy, one open row per bank). A job
checks the row of its first word and of every word that starts a new row. A
hit starts at once, and a miss precharges the bank (after tRAS and tWR) and
activates the row (after tRP, tRC and tRRD). Every column command is a READ
or WRITE of burst length 1, one word each cycle, so a job streams at one word
a cycle inside a row. A WRITE comes at least 5 cycles after the last READ,
which leaves the idle bus cycle that the I/O timing budget asks for.

Writes and reads share one byte funnel, which moves bytes between stream
order and SDRAM lanes. A write job therefore starts only when no read data
is still on its way back from the SDRAM, which is at most ``READ_DELAY`` + 1
cycles after the last READ.

A read job waiting for return credits gives way when a write FIFO holds a
segment, and goes on afterwards from where it stopped. The write job
overwrites the word that an unaligned read keeps in the funnel, so such a
read reads its last word again when it goes on. That word is kept in the
funnel, never returned, and takes no return credit. Strict priority means
that reads get only the cycles that writes leave, which is enough because
writes need 44.5 % of the peak (see below).

Efficiency
----------

A full segment of 1,460 bytes is 183 or 184 SDRAM words. A write job costs 15
cycles beyond its words when its row misses: the take of the header, the
header, the stage register after the FIFO, the row check (two cycles),
PRECHARGE one cycle after the miss is known, tRP, ACTIVATE, tRCD and the job
end. A segment crosses a row boundary with probability 183/512, which costs
a second miss of about 10 cycles. A refresh costs about 23 cycles every
1,024. The controller therefore reaches

    183 / (183 + 15 + 0.36 x 10) x (1 - 23 / 1,024) = 88.7 %

on full segments with every row a miss, against the 70 % of the plan. The
1,460 and 620 byte segment pair comes to 86 %, and a lone 32-byte
CapsuleResp segment to about 21 %. Retention writes need 474.6 MB/s at line
rate, 44.5 % of the 1,066.7 MB/s peak, and 50 % of the cycles at 88.7 %.

The testbench measured 89.2 % of cycles with a column command, and 964 MB/s
of retention writes, with four ports writing full segments back to back to
random connections (run ``sdram_fabric`` of ``make sdram-test``). The write
figure counts whole segments in a fixed window of 6,000 core cycles, so it
moves in steps of 1,460 bytes (24 MB/s).

Timing parameters
-----------------

The values are those of the part assumed in the I/O timing budget (Alliance
Memory AS4C16M16SA, -7 grade), rounded up to whole cycles of 7.5 ns. They are
assumed figures, because the fitted part is not known.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed value
     - Cycles
   * - CAS latency
     - 3
     - 3
   * - tRCD
     - 20 ns
     - 3
   * - tRP
     - 20 ns
     - 3
   * - tRAS (min)
     - 42 ns
     - 6
   * - tRC
     - 63 ns
     - 9
   * - tRRD
     - 14 ns
     - 2
   * - tWR
     - 14 ns
     - 2
   * - tRFC
     - 63 ns
     - 9
   * - tMRD
     - 2 cycles
     - 2
   * - refresh
     - 8,192 rows in 64 ms
     - one every 1,024 cycles
   * - power-up wait
     - 200 us
     - 27,000 (``INIT_CYCLES``)

After reset the engine waits ``INIT_CYCLES`` with CKE high and NOP, then
precharges all banks, gives 8 refreshes and loads the mode register (0x030:
CAS latency 3, burst length 1, sequential). tRAS (max) is met because every
refresh closes all rows.

Pins
----

Every SDRAM output and the DQ capture sit in the IOLOGIC on ``clk_sdram``:
ODDRX1F with D0 = D1 for commands, address, DQM and write data, IDDRX1F for
read data, and BB for DQ, whose tristate control comes from one fabric flop
per byte lane. ``sdram_clk`` comes from ODDRX1F (D0 = 1, D1 = 0) on
``clk_sdram_fwd``, 144 degrees later, as the I/O timing budget sets it.

The clock, command, bank and address pins are on the bottom banks (4 and 8),
95 rows from the engine and the DQ pins at the top, which is too far for one
7.5 ns cycle. ``sdram_a[12]`` is on AB3 at the far left of the bottom edge,
so its path also crosses the device's width. The path therefore has
``COMMAND_STAGES`` (3) fabric registers between the engine's registers and
the IOLOGIC, which the placer spreads along the way. DQ, DQM
and the DQ enable pass through the same number of registers next to the top
pins, so the SDRAM sees every command and its write data on the same edge,
and the engine's timing rules hold at the pins unchanged. Every output leaves
four cycles after the engine decides it.

Read data captured at pin edge *n* + 4 after a READ at pin edge *n* reaches
the engine ten cycles after its decision (``READ_DELAY``, 7 +
``COMMAND_STAGES``). ``IO_CELLS`` = 0 replaces the cells by fabric registers
for out-of-context runs, and then the delay is seven cycles.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers after the engine
   * - command, bank, address, CKE
     - ``COMMAND_STAGES`` in the fabric, then ODDRX1F
   * - DQ, DQM
     - ``COMMAND_STAGES`` in the fabric, then ODDRX1F
   * - DQ enable
     - ``COMMAND_STAGES`` in the fabric, then one flop per byte lane
   * - read data
     - IDDRX1F, then one fabric flop

The stage registers are reset with ``rst_sdram`` to CKE low, COMMAND
INHIBIT and DQM high, so the pins show no command while the engine is in
reset. The registers of each stage carry ``command_stage``, ``data_stage``,
``enable_stage`` and ``mask_stage`` in their names, so that the floorplan
script can constrain them to their regions.

Reset
-----

A reset of ``clk_sdram`` alone:

* empties all six FIFOs on both sides (each reports busy until both sides
  are empty),
* drops ``sdram_ready`` and pulses ``ring_lost`` for one core cycle, both
  one core cycle after the synchronized ready of the SDRAM side falls,
* answers every outstanding read request, whether it was in the request
  FIFO, in the SDRAM or in the return FIFO, with one word carrying
  ``eof``, ``keep`` zero and ``return_error`` high, after any words of its
  answer already delivered. A request whose last word is already in the
  output register gets no error word, and a request taken while the request
  FIFO was busy with the reset is answered in the same way,
* drops words still in the return FIFO and in the skid registers,
* keeps ``write_ready`` and ``request_ready`` low until the device
  initialization has finished and ``sdram_ready`` is high again,
* drops, after that, the rest of any segment that was being written when
  the reset came, and takes the next segment normally.

The content of every ring is lost. ``conn_state`` reacts to ``ring_lost`` as
the TCP chapter says (Aborts and resets). A core reset resets the SDRAM
domain as well. The command engine and the destination of the credit
handshake are reset by the write-side busy flag of the read-return FIFO,
which rises with either reset and falls once both sides have emptied, so a
reset of the core side alone also ends an open write job and clears the
read credits with the core's count of words taken.

Ports
-----

Arrays marked [4] have one element per port. Every valid/ready pair
transfers when both are high at a ``clk_core`` edge. Every output to the core
(``write_ready``, ``request_ready``, ``return_valid``, ``return_word``,
``return_error``, ``return_id``, ``sdram_ready`` and ``ring_lost``) is the
output of a flip-flop with no logic after it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 42

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk_core``, ``rst_core``
     - in
     -
     - core clock and its reset
   * - ``clk_sdram``, ``clk_sdram_fwd``, ``rst_sdram``
     - in
     -
     - SDRAM clock, its 144-degree copy, and the SDRAM domain reset
   * - ``small_rings``
     - in
     - 1 bit
     - 256 KiB rings of variant B, a constant
   * - ``write_valid`` [4], ``write_ready`` [4]
     - in, out
     - 1 bit each
     - retention write handshake
   * - ``write_word`` [4]
     - in
     - ``word_t``
     - data, keep, eof (sof unused) in stream order
   * - ``write_conn`` [4], ``write_address`` [4]
     - in
     - ``conn_t``, 20 bits
     - connection and ring byte address, taken on a segment's first word
   * - ``request_valid`` [4], ``request_ready`` [4]
     - in, out
     - 1 bit each
     - retransmission read request handshake
   * - ``request_conn`` [4], ``request_address`` [4], ``request_length`` [4],
       ``request_id`` [4]
     - in
     - ``conn_t``, 20, 13, 8 bits
     - connection, ring byte address, length 1 to 4,096, id echoed back
   * - ``return_valid`` [4], ``return_ready`` [4]
     - out, in
     - 1 bit each
     - read return handshake of each port
   * - ``return_word``, ``return_error``, ``return_id``
     - out
     - ``word_t``, 1, 8 bits
     - read data in stream order, shared by the four ports
   * - ``sdram_ready``
     - out
     - 1 bit
     - SDRAM initialized, rings usable
   * - ``ring_lost``
     - out
     - pulse
     - every ring was lost (SDRAM domain reset)
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``,
       ``sdram_dqm``, ``sdram_dq``
     - out, inout
     -
     - SDRAM pins

Resources
---------

The four write FIFOs take the 8 EBR of the budget. The request FIFO (8 x 44
bits), the return FIFO (16 x 71 bits) and four read descriptors sit in
distributed RAM. The core side adds a 72-bit skid register per port and the
79-bit output register of the return bus in flops. A request crosses with its span in SDRAM words, which the
core side computes from the offset and length, so the read generator loads
it without an adder. The engine holds the rest in flops: a stage register
after the FIFO heads, the write queue in front of the pins, and the
descriptor of the oldest read. The write queue keeps the word address and
row-start bit of its two entries as a head and a spare entry, so that the
stream decision reads them from flops, and their data and byte enables in
two slots filled and emptied in turn, so that the funnel output is loaded
without a multiplexer. The return realigner derives the last word of a read
from its descriptor (offset and one extra word) instead of counting words
out.

The funnel takes the bytes that start funnel_step + 1 bytes into the pair
of the new word and the held one. A step of 7 passes the new word through,
so the funnel needs no bypass. A write sets the step to 7 less its offset,
and a read takes its step, its offset less one modulo 8, from its
descriptor.

Every column command is decided from registered flags alone: the stream
phase, the owed refresh, the head's valid and row-start bits, the row check,
the read-to-write turn and the return credit. PRECHARGE and ACTIVATE are
issued from flops set one cycle earlier, when their rules are seen to hold
in the next cycle, and the bank and address pins follow the phase without
waiting for the decision, because a NOP ignores them. The row check runs in
two stages, the row compare of every bank and then the bank select, and it
is used once the front has been valid for two cycles in the check phase. A
new read and a new write are both taken from a flop set one cycle after the
idle engine saw them. A refresh that falls due in the cycle of a write take
runs first, and the write job follows it. The out-of-context
figures are in the run record Out-of-context runs of the SDRAM controller
and register bus.

Tests
-----

``make sdram-test`` first synthesizes the unit and checks with
``tests/unit/sdram/check_outputs.py`` that every bit of the outputs to the
core is the Q of a flip-flop. A copy of the unit with ``sdram_ready`` decoded
from two flops must fail that check. It then runs
``tests/unit/sdram/tb_sdram_ctrl.sv`` against the
behavioural SDRAM model ``tests/unit/sdram/sdram_model.sv``, which the
top-level testbench can use as it is. The model checks every timing rule of
the table above in device clock cycles, the initialization order, the mode
value, DQM, commands to idle or open banks, unknown command pins, write data
that is not driven, and two drivers on DQ. It drives read data with tAC,
tOH and tHZ and a scrambled word outside each valid window, so that a capture
on the wrong edge reads wrong data. Its refresh check loses the contents when
a gap exceeds the limit.

The testbench writes random segments on four ports to four connections each
(including the highest local index and segments that wrap the ring), reads
back random ranges of 1 to 4,096 bytes at any byte offset with a stalling
consumer, and compares every byte with a reference. It offers a write and a
read in the first cycle after reset, checks that nothing is taken before
``sdram_ready``, resets the SDRAM domain alone in mid-traffic, and checks
``ring_lost``, the error answers and the traffic after it. It then resets
the core side alone while a write job runs and checks writes and reads
after it. The runs cover
fabric pin registers, the ECP5 I/O cell models at the shortest read round
trip (2.9 ns), and the rings of variant B at the longest (5.6 ns). A fourth run gives the
model a tRCD of 4 cycles and must fail. In simulation the engine also
reports read data that arrives during a write job, and a stream flag that
differs from the phase it stands for.
