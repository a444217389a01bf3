pdu_builder
===========

Each port has one ``pdu_builder``. It turns the data frames that the frame
router passes to the port into C2HData PDUs, and the requests of
``capsule_queue`` into CapsuleResp, ICResp and C2HTermReq PDUs. Every PDU is
written whole into the port's transmit buffer (TXB) with its header digest
and data digest, and is then handed to ``tx_scheduler``, which reads it back
for first transmission and gives its blocks back. The unit runs on
``clk_core`` with 64-bit words, and byte *i* of every word is bits
[8i+7:8i].

Operation
---------

One PDU engine builds one PDU at a time, so PDUs are handed over in the
order in which their work was taken. A frame context and a response request
each enter an input slot of one entry first, so that ``context_ready`` and
``response_ready`` come from registers and do not depend on the engine.
Between PDUs the engine takes the request in its slot if the response
reserve has room (see Block allocation), and the context in its slot
otherwise. A context that entered its slot before the request arrived is
taken first (see Order). Work is taken only while the engine holds a spare
block (see Block allocation).

A C2HData PDU is written in stream order. The three header words are formed
from the frame context when it is taken (field values as the NVMe/TCP
chapter gives them, LAST_PDU from the frame's last flag, SUCCESS never set)
and are written in the three cycles that follow. The same words are fed to
the CRC32C engine (``crc32c_64``), whose result is the header digest. The
payload words follow at one a cycle. The data begins at byte 24 of the PDU,
or at byte 28 behind the header digest, so with the header digest on each
TXB word is the low half of the payload word above the high half of the
previous one, and the first such word carries the header digest in its low
half. The CRC engine runs over the payload words as they arrive, unshifted.
It steps eight bytes or one byte at a time, so the last payload word, when
it is partial and the data digest is on, is fed one byte a cycle. The bytes
left over after the last payload word are then written together with the
data digest, which can take one or two words. Bytes of the last word beyond
PLEN are zero.

A CapsuleResp is its header word, the 16-byte CQE of the request unchanged,
and with the header digest a fourth word holding the digest. An ICResp is
128 bytes with the DGST byte taken from the request. A C2HTermReq is 24
bytes with FES and FEI from the request and never has digests, whatever
digest bits the request carries.

Each write goes through one register stage to the RAM. The PDU is handed
over two cycles after its last write, so every byte is in TXB before the
scheduler can read it.

Cycles
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Cycles
   * - enter the input slot
     - 1, hidden when the engine is busy
   * - take the work
     - 1
   * - header words
     - 3
   * - C2HData payload
     - one per payload word, as offered
   * - last partial word with the data digest on
     - one per byte in the word
   * - bytes after the last payload word and the data digest
     - 0, 1 or 2
   * - CapsuleResp digest word, ICResp words 3 to 15
     - 1, 13
   * - trailing empty block (see TXB layout)
     - 1

A 2,048-byte frame with both digests therefore takes 261 cycles (2.9 us) and
an 8-byte frame 6 cycles. The storage link delivers at most one 2,048-byte
frame with its Ready item every 3.5 us (313 core cycles), and one 8-byte
frame with its Ready every 80 ns (7.2 core cycles), so the builder keeps up
with the link at every frame length. The frame router adds five cycles of
its own per frame, which overlap the builder's work on the previous frame
because the next context can wait in the input slot.

Order
~~~~~

A response request is taken only between PDUs. The frame router hands a
frame's context to the builder before the frame's first payload word, and a
completion leaves ``link_rx`` only after the router has taken the last word
of its command's last frame. The context of that frame has therefore
reached the builder, in the engine or in the input slot, before the
CapsuleResp request can arrive. A request that arrives while a context waits
in its slot marks that context as first, and the engine takes it ahead of
the request. The CapsuleResp of a command is thus always handed over behind
the command's last C2HData PDU (see the capsule_queue chapter). A response
that waits for reserve room lets frames of other commands pass.

TXB layout
----------

TXB is 8 KiB, 1,024 words of 64 bits in 4 EBR, in 32 blocks of 256 bytes.
The word address is {block[4:0], word[4:0]}. A PDU starts at byte 0 of its
first block and continues at byte 0 of each next block of its chain. A
C2HData PDU of a frame of *L* bytes owns exactly blocks(*L*) =
ceil((*L* + 32) / 256) blocks, the number that the credit manager took for
the frame. Its PDU is PLEN = *L* + 24 bytes plus 4 for each digest that is
on, and when PLEN needs one block fewer than blocks(*L*) (for example *L*
from 225 to 232 without digests) the engine allocates one more, empty block
at the end of the chain. Every other PDU owns one block.

The scheduler reads a word by its address with one cycle of latency, and
follows a chain through ``txb_chain_next``, which names the block after
``txb_chain_block`` in the same cycle. The chain entry of a PDU's last block
is undefined.

Block allocation
----------------

Free blocks are kept in a 32-bit bitmap in the allocator. The lowest free
block is isolated with the carry chain, encoded and sent to the engine as a
registered fill. The engine keeps two spare slots of its own and takes the
first one when it starts a block, so allocation adds no logic to the write
path and the engine's stall and take logic reads only its own flip-flops.
The stall and take logic reads a kept copy of the first slot's valid flag,
which is loaded as the flag is, so that the loop from the flag through the
take stays beside the engine wherever the flag's other readers pull it; a
simulation assertion checks that the two never differ.
The engine registers each take with its block and kind, and the allocator
registers them again on arrival. Every net between the engine and the
allocator therefore leaves a flip-flop and passes at most one LUT before the
next flip-flop, so the allocator can be placed far from the engine and a long
net costs only its own routing delay. ``make builder-boundary`` checks this
rule on the synthesized netlist.

The allocator counts the blocks that it has sent and not yet seen taken,
fills in flight included, and sends another whenever that count is below two
or a take arrives, so the slots never overflow. A block taken in cycle *t* is
recorded by the allocator in cycle *t* + 2 and replaced in the slots in cycle
*t* + 4. Two slots cover this round trip, because takes are at least four
cycles apart (a PDU has its take cycle and three header words before the
next PDU can be taken, and a block holds 32 words).

A block counts as used from the cycle in which its take is recorded until it
is given back, and only a used block can be given back. The response mark
and the free count follow the recorded take as well.

A block given back on ``txb_free_valid`` is registered at the allocator's
input and set in the bitmap in the next cycle, one a cycle and in the same
cycle as an allocation if need be. Every net from the scheduler into the
allocator then ends at a flip-flop, so a scheduler placed far away adds no
routing to the allocator's own paths. The block number is registered as two
one-hot groups (4 and 8 bits, one LUT each), so every bit of the bitmap
decides its own release from its used bit and two group bits, and only the
free count and the error and response flags wait for the OR of all 32. The late release is safe for three
reasons:

* A block is never given back within two cycles of its take, because it is
  handed over at least two cycles after its last write. The release, which
  the allocator sees one cycle later, therefore finds the block's used bit
  and response mark written.
* A block that stays out of the bitmap for one more cycle can only delay a
  refill. The credit manager takes the same release from the scheduler, and
  the next frame that it grants reaches the builder only after a Credit on
  the return pair and the array's answer, far more than one cycle later.
* The response count falls three cycles after the release, which can only
  delay a response request.

``free_error`` rises, and ``free_blocks`` counts a release, two cycles after
the release. ``free_blocks`` counts a take three cycles after it. In
simulation the allocator stops the run with an error if a block is given
back in the cycle of its take or in the cycle after it.

A bitmap was chosen over a free list because it takes an allocation and a
release in one cycle without sharing a RAM port, and because it shows a
release of a block that is already free.

The blocks of a PDU are chained in a next-block table of 32 entries of 5
bits in distributed RAM (4 TRELLIS_DPR16X4), written by the engine and read
by the scheduler. The table is kept in the TXB module, and its write enable,
address and data come from the engine's registers, so that it can be placed
beside the scheduler, whose chain read runs through it in the same cycle.
Chained blocks were chosen over contiguous ones because a grant reserves a
block count, not a place. Contiguous placement fails on ordinary traffic:
one-block responses in blocks 8, 17 and 26 leave 29 free blocks with no run
longer than 8, so a granted 9-block frame could not be placed. The chain
costs no EBR.

Credits and the response reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C2HData blocks are reserved by the credit manager's grants, but responses
are not credited. ``RESPONSE_BLOCKS`` (default 5) of the 32 blocks are
therefore held for responses. A response request is taken only while fewer
than ``RESPONSE_BLOCKS`` response PDUs are in TXB, and the credit manager
must count ``32 - RESPONSE_BLOCKS`` = 27 blocks per port, not 32. The
engine counts a response PDU when it takes the request, and the allocator
marks each response block and reports it back when it is released.

The completion descriptors cannot set the reserve, because a port holds 64
of them (see the resources chapter) and a one-block response per descriptor
would need twice TXB. The reserve is sized instead to the
responses that arrive while TXB drains. With 27 credited blocks a port holds
at most five 1,056-byte PDUs of 1 KiB reads (5 blocks each), which leave in
44 us at 118.7 MB/s, and 1 KiB reads at line rate complete about 109,500
commands a second, so about 4.9 responses arrive in that time. 1 KiB is the
smallest read at which every port holds line rate (see the rates chapter),
and larger reads bring fewer responses. The 27 credited blocks are also the
27 blocks that the rates chapter shows a port needs at line rate.

``response_ready`` is low only while ``RESPONSE_BLOCKS`` response PDUs are
in TXB and one more request waits in the input slot. A response PDU keeps
its block until the scheduler has read it for first transmission, and a
response of a connection whose send window is closed cannot be read until
the window opens. Five such responses on one port therefore hold the
response input of that port until one of those windows opens or one of
those connections is reset. No time bound can be given, because the image
never ends a persisting connection by itself (TCP chapter, Persist timer).
The builder cannot avoid this alone. A port can have 64 completion
descriptors outstanding, and keeping 64 waiting requests of 187 bits would
take about 190 distributed RAM cells a port, more than TXB room allows or
the budget has. Frames are never held by this case, because they use only
credited blocks, so a full reserve does not stall the payload input. What a
held response input does to other ports is set by ``capsule_queue`` (see
its chapter).

Blocks come back from the scheduler on ``txb_free_valid`` and
``txb_free_block``, one a cycle. The scheduler frees every block of a PDU
once it has read the PDU's last byte for first transmission, the trailing
empty block included, and it returns ``blocks`` to the credit manager for a
PDU marked ``credited``.

Handover
--------

A PDU is handed over as a ``pdu_ready_t`` on ``pdu_valid`` and
``pdu_ready``. The output holds until taken, and one more finished PDU waits
inside the unit, so the engine stalls only when a third PDU ends before the
scheduler has taken the first.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Content
   * - ``conn``
     - 7
     - local connection
   * - ``first_block``
     - 5
     - first block of the chain
   * - ``blocks``
     - 4
     - blocks in the chain, blocks(*L*) for C2HData and 1 otherwise
   * - ``length``
     - 12
     - PLEN, the bytes of the PDU
   * - ``credited``
     - 1
     - C2HData, whose blocks go back to the credit manager

Ports
-----

Every valid/ready pair transfers when both are high at a clock edge.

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
   * - ``context_valid``, ``context_ready``, ``context_in``
     - in, out, in
     - ``frame_context_t``
     - frame context from the frame router. ``context_ready`` comes from a
       register.
   * - ``data_valid``, ``data_ready``, ``data_word``
     - in, out, in
     - ``word_t``
     - frame payload, ``eof`` and a partial ``keep`` on the last word.
       ``data_ready`` comes from a register.
   * - ``response_valid``, ``response_ready``, ``response``
     - in, out, in
     - ``response_request_t``
     - CapsuleResp, ICResp and C2HTermReq requests from ``capsule_queue``.
       ``response_ready`` comes from a register.
   * - ``pdu_valid``, ``pdu_ready``, ``pdu``
     - out, in, out
     - ``pdu_ready_t``
     - finished PDU to ``tx_scheduler``
   * - ``txb_read_enable``, ``txb_read_address``, ``txb_read_data``
     - in, in, out
     - 1, 10, 64 bits
     - TXB read, data in the cycle after the address
   * - ``txb_chain_block``, ``txb_chain_next``
     - in, out
     - 5, 5 bits
     - chain read, next block in the same cycle
   * - ``txb_free_valid``, ``txb_free_block``
     - in
     - 1, 5 bits
     - block given back, one a cycle, always taken
   * - ``overrun``
     - out
     - 1 bit
     - a frame needs a block and none is free
   * - ``free_error``
     - out
     - pulse
     - a block was given back that was free already
   * - ``length_error``
     - out
     - pulse
     - a frame's payload differed from the length in its context
   * - ``free_blocks``
     - out
     - 6 bits
     - blocks in no PDU

Every ready and ``pdu_valid`` is a single register gated only by ``rst``,
and no input reaches an output through logic except the chain read, whose
next block is a distributed RAM read in the same cycle. ``overrun`` is
registered and rises when the engine waits for a block with both spare slots
empty and the allocator reports no block in the bitmap, in flight or in a
slot. Because the allocator sees a take two cycles late, ``overrun`` follows
its cause by one to three cycles. ``overrun`` means that the credits did not
hold. The engine then waits for a
block, with ``data_ready`` low, and completes the PDU when one is freed. A
block given back twice, or given back while it waits in a spare slot, is
ignored. A frame whose payload ends early or late
is written as it arrives and handed over with the length of its context.

Reset
-----

A reset frees every block and drops any PDU in progress, any PDU not yet
taken and the contents of both input slots. ``context_ready``, ``data_ready``, ``response_ready`` and
``pdu_valid`` are low during reset and in the first cycle after it. The TXB
contents and the chain table are not cleared, because a PDU is never read
before it has been written.

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - LUT4
     - FF
     - EBR
     - Distributed RAM
   * - CRC32C engine with 8-byte and 1-byte steps
     - 395
     - 32
     - 0
     - 0
   * - block allocator
     - 290
     - 133
     - 0
     - 0
   * - input slots, payload stage, PDU engine, spare slots and write port
     - 1,259
     - 1,163
     - 0
     - 0
   * - TXB and chain table
     - 21
     - 0
     - 4
     - 4
   * - one port
     - 1,965
     - 1,328
     - 4
     - 4
   * - four ports
     - 7,860
     - 5,312
     - 16
     - 16
   * - budget, four ports
     - 10,000
     -
     - 16
     -

The LUT4 and FF figures are yosys ``synth_ecp5 -nowidelut`` counts. The one
port figures come from a synthesis of ``pdu_builder``, and the CRC and
allocator rows from separate syntheses of ``crc32c_64`` and
``pdu_builder_alloc``. The TXB row is an estimate of the chain table's read
multiplexer and write decode, and the engine row is what remains. The unit also uses 47 CCU2C
carry cells, so one port comes to 2,067 LUT equivalents (a CCU2C and a
distributed RAM cell counted as two). Placed and routed alone at 120 MHz it
reaches 130.41 MHz on the worse of two seeds (run record Release cuts on the
core clock paths), limited inside the engine by
the digest engine's input. The input slots cost 276 flip-flops and no LUT4. The
general ``crc32c_64`` with all eight byte counts would take about 1,270 LUT4,
which is why the last word is fed a byte at a time.

Tests
-----

The testbench (``tests/unit/builder``, cocotb on Verilator) drives the unit
through a flat wrapper, stands in for the scheduler by reading every PDU out
of TXB along its chain, and compares every PDU byte for byte with the PDU
classes of the Python model. Frames wait for credits as the credit manager
would grant them, 27 blocks in all, except where a test says otherwise. Each
test has a planted input that must make it fail, and ``make builder-test``
runs both. Three more plants are changed copies of the RTL (the order flag
of the input slots, the response mark and the free count), each built apart
and run on the test that must catch it. The copy that marks data blocks as
response blocks counts the reserve down when they are released, so the
reserve no longer takes exactly five requests after reuse. A copy that marks
the wrong block is not caught, because every mark is counted back once its
block is released and the count comes out even. ``make
builder-ports`` checks the port rule of Ports on the synthesized netlist, and
fails as it must on a small module with a ready passed back through logic
and on a router copy whose ``payload_ready`` follows ``data_ready``. ``make
builder-boundary`` checks the engine and allocator boundary of Block
allocation on a netlist synthesized with its hierarchy kept, and fails as it
must on a copy that hands the take to the allocator without its register.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - Checks
     - Planted input
   * - ``c2hdata_lengths_and_digests``
     - C2HData with every digest setting, lengths 8 to 2,048 in steps of 8
       and every last-frame length from 1 to 40 and 216 to 271, with
       handover stalls
     - one payload byte flipped
   * - ``responses_every_kind``
     - CapsuleResp with and without header digest, ICResp with each DGST,
       C2HTermReq with the FES and FEI values of the NVMe/TCP chapter
     - one CQE bit flipped
   * - ``back_to_back_frames``
     - frames offered without gaps cost at most 6 cycles each beyond their
       payload words and partial-word digest bytes
     - gaps in the payload
   * - ``txb_full_backpressure``
     - with no block given back, exactly 5 responses are built and a sixth
       waits in the input slot, and frames
       beyond 32 blocks stall with ``overrun`` and complete once blocks return
     - blocks given back at once
   * - ``allocator_free_and_reuse``
     - all 32 blocks in use at once, then 160 PDUs with blocks held back at
       random, every block used, ``free_blocks`` back at 32, the reserve
       again taking exactly 5 responses, and a block given back twice
       flagged
     - one block never given back
   * - ``response_after_data``
     - each CapsuleResp offered as its command's last frame word is taken is
       handed over behind that frame's PDU and behind every frame taken
       before it
     - responses offered ahead of their frames
   * - ``response_behind_waiting_context``
     - one-word frames with both digests and handover stalls, each
       CapsuleResp offered as its frame's word is taken, so that the frame's
       context still waits in the input slot, and every CapsuleResp handed
       over behind its frame
     - RTL copy without the order flag
   * - ``length_mismatch_flagged``
     - a payload shorter than its context raises ``length_error``
     - matching length
   * - ``reset_mid_frame``
     - a reset in mid-frame frees every block, no handshake is taken in
       reset or in the cycle after it, and traffic resumes
     - no reset

Not covered here: the unit with the real ``tx_scheduler``, ``frame_router``
and ``capsule_queue``, and the credit manager's count of 27 blocks, which
``link_rx`` must implement.
