frame_router
============

The frame router sits between the frame buffer of ``link_rx`` and the four
``pdu_builder`` units. ``link_rx`` releases one data frame at a time, after
both of its CRCs have passed, and the router looks up the frame's tag in the
outstanding command table of ``capsule_queue``, checks the frame, and passes
it with its context to the builder of the command's port. It runs on
``clk_core``.

Operation
---------

A frame starts with its header fields on the frame port. In the first cycle
the router registers the tag and raises ``lookup_valid``, in the second the
table is read, in the third the router registers the entry and the frame's
end (offset plus length), and in the fourth it checks the frame against the
entry. The lookup leaves from registers, so that ``frame_valid`` does not
reach the table's read port in ``capsule_queue`` through logic. The entry is
registered before the check because block RAM data arrives late in its
cycle, and the end is summed in that cycle so that the check holds a single
carry chain. The frame is accepted when all of
these hold:

* the entry is valid (the tag names a forwarded command without completion);
* the frame's epoch equals the current epoch;
* the frame's offset equals the entry's next expected offset;
* the offset plus the frame's length does not exceed the command's read
  length.

An accepted frame advances the entry's offset by the frame's length with a
table write in the next cycle, made from registers, reports the length to ``capsule_queue`` for the forwarding budget,
and presents a ``frame_context_t`` to the builder of the entry's port: local
connection, tag, CID, offset, length, last flag and the connection's digest
settings. Once the builder has taken the context, payload words pass from ``link_rx``
to the builder through a skid of two registers until the word with ``eof``.
Each skid entry carries its port, so the next frame can start while the
last words of the previous one are still in the skid. ``payload_ready`` and
every ``data_valid`` come from registers, and ``data_ready`` moves words only
inside the skid. ``link_rx`` can see the last word of a frame taken up to two
cycles before the builder does. The ordering of CapsuleResp behind data still
holds, because the builder has taken the frame's context before the first
payload word leaves the router, and a context that waits in the builder's
input slot goes ahead of a response that arrives after it (pdu_builder
chapter, Order).

A frame that fails a check is rejected. The router takes its header, pulses
``reject`` for one cycle, passes no context and takes no payload. ``link_rx``
then retrains and discards the frame. The router does not check the last
flag against the read length, because a completion subtracts whatever is left
of the command's bytes.

A frame waits at the frame port until the previous frame's length has been
taken by ``capsule_queue``. The router needs five cycles per frame beyond its
payload words and the builder's handshakes, so a frame of 8 bytes takes at
least seven cycles and a frame of 2,048 bytes at least 261. The link delivers
at most one 8-byte frame every 7.2 core cycles, so the router keeps up at
every frame length.

No input reaches an output through logic, and every valid and ready at the
ports comes from a register (``make builder-ports``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 42

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk``, ``rst``
     - in
     -
     - ``clk_core`` and its synchronous reset
   * - ``link_epoch``
     - in
     - ``epoch_t``
     - current epoch
   * - ``frame_valid``, ``frame_ready``
     - in, out
     -
     - frame header handshake, ``frame_ready`` is a one-cycle pulse in the
       check cycle
   * - ``frame_tag``, ``frame_epoch``, ``frame_offset``, ``frame_length``,
       ``frame_last``
     - in
     - 8, 8, 24, 12, 1 bits
     - data frame header fields, held while ``frame_valid`` is high
   * - ``payload_valid``, ``payload_ready``, ``payload_word``
     - in, out, in
     - ``word_t``
     - frame payload, ``eof`` on the last word
   * - ``reject``
     - out
     - pulse
     - the frame was rejected
   * - ``lookup_valid``, ``lookup_tag``, ``lookup_entry``
     - out, out, in
     - ``tag_t``, ``tag_entry_t``
     - table read from registers, entry valid in the next cycle and checked
       in the one after
   * - ``update_valid``, ``update_tag``, ``update_entry``
     - out
     - ``tag_t``, ``tag_entry_t``
     - table write with the advanced offset, in the cycle after the check
   * - ``delivered_valid``, ``delivered_conn``, ``delivered_bytes``,
       ``delivered_ready``
     - out, out, out, in
     - ``conn_t``, 12 bits
     - length of the accepted frame
   * - ``context_valid`` [4], ``context_out`` [4], ``context_ready`` [4]
     - out, out, in
     - ``frame_context_t``
     - frame context to ``pdu_builder``
   * - ``data_valid`` [4], ``data_word`` [4], ``data_ready`` [4]
     - out, out, in
     - ``word_t``
     - frame payload to ``pdu_builder``

Resources
---------

The router has no memory of its own and takes 184 LUT4, 25 CCU2C and 404
flip-flops (yosys ``synth_ecp5 -nowidelut`` of the router alone). The payload
skid and the registered lookup account for about 60 of the LUT4. Placed and
routed alone at 120 MHz it reaches 159.85 MHz on the worse of two seeds (run record Out-of-context runs of the registered builder, router and parser hand-offs).

Tests
-----

The router runs inside the capsule queue bench (``tests/unit/capsule``),
which covers the table checks and rejections with the real queue. Its own
testbench (``tests/unit/builder/tb_frame_router.sv``, Verilator, run by
``make builder-router`` on three seeds) models the table with one cycle of
read latency and sends 3,000 accepted frames of 1 to 96 bytes in each of four
phases, with a frame of a wrong epoch after every 19. Each port's context
and data handshakes stall at random (none, 60% of data cycles, 70% of
context cycles, and 85% of data cycles with 50% of context cycles), and the
bench checks every context and payload word on its port, in order and behind
its context. Each of the following changed copies of the router must make it
fail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plant
     - Change
   * - ``skid_overrun``
     - the payload input opens after a context without looking at the skid
   * - ``spill_port``
     - a word in the spill register takes the port of the word ahead of it
   * - ``eof_open``
     - the payload input stays open after the last word of a frame
   * - ``lookup_late``
     - the entry is registered one cycle early
