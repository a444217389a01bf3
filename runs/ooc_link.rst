Link receiver out-of-context
============================

Size was taken from yosys 0.69 (``read_slang --keep-hierarchy``,
``synth_ecp5 -nowidelut -noflatten``) for the count of every unit, and from
a flattened synthesis of ``link_rx`` for the total. Timing was taken with
nextpnr-ecp5 0.11.1 (``--85k --package CABGA554 --speed 8 --lpf
constraints/plasencia.lpf --placer static``, seed 1) on the timing wrapper
``tests/unit/link/link_timing_top.sv`` through ``make link-pnr``. The wrapper
puts ``link_rx`` on the link pins of the project's constraints, makes
``clk_core`` with the core PLL from ``clk_ref``, and feeds every core-side
input from its own stage of a shift chain on one pin and folds every output
into a second chain on another pin, so every port path runs between
registers and nothing is constant. The SCLK of each side is derived by
nextpnr through ``CLKDIVF`` from the 300 MHz forwarded clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``link_rx`` LUT4 (flattened)
     - 5,068
     - 3,049
   * - CCU2C
     - 208
     - 213
   * - FF
     - 2,876
     - 2,484
   * - DPR16X4
     - 18
     - 30
   * - EBR
     - 11
     - 11
   * - Fmax SCLK right (MHz, floor 200)
     - 125.53
     - 203.05
   * - Fmax SCLK left (MHz, floor 200)
     - 124.12
     - 219.97
   * - Fmax ``clk_core`` (MHz, floor 120)
     - 104.67
     - 127.42

.. list-table::
   :header-rows: 1

   * - Unit (LUT4, hierarchical)
     - Before
     - After
   * - ``link_framer`` with ``crc32_64``
     - 1,835 (CRC 1,239)
     - 1,095 (CRC 335)
   * - ``link_credit``
     - 1,466
     - 802
   * - ``link_return_tx`` with CRC and FIFO
     - 795
     - 338
   * - ``link_side`` with lanes and FIFO, left
     - 454
     - 386
   * - ``link_side`` with lanes and FIFO, right
     - 460
     - 383
   * - ``link_train``
     - 120
     - 116

The "before" timing run was the first place and route of the SCLK logic
since the unit was written. It failed at the link's own 150 MHz::

  ERROR: Max frequency for clock '$glbnet$link.sclk_right': 125.53 MHz (FAIL at 150.01 MHz)
  ERROR: Max frequency for clock  '$glbnet$link.left.sclk': 124.12 MHz (FAIL at 150.01 MHz)
  Info: Max frequency for clock        '$glbnet$clk_core': 104.67 MHz (PASS at 90.00 MHz)

After the fixes below::

  Info: Max frequency for clock '$glbnet$link.sclk_right': 203.05 MHz (PASS at 150.01 MHz)
  Info: Max frequency for clock  '$glbnet$link.left.sclk': 219.97 MHz (PASS at 150.01 MHz)
  Info: Max frequency for clock        '$glbnet$clk_core': 127.42 MHz (PASS at 90.00 MHz)

Cause and fix, size
-------------------

The framer's ``crc32_64`` with byte-masked words built eight update trees
(1,239 LUT4). Every item is whole words except the last payload word of a
frame, so the engine is now the whole-word instance (335 LUT4) and a
byte-serial tail finishes a frame that ends inside a word, forward for 1 to 4
bytes and by removing the zero pad bytes for 5 to 7, within four cycles. The
first version of the tail committed an item that passed in the same cycle as
a failed tail check, and so published a frame with a bad CRC; the new test
of a bad CRC in a frame of 11 bytes followed by a Close found it.

The credit manager's Ready and delivered events waited in one 16-entry queue in
registers that could take two writes in a cycle, which cost about 600 LUT4.
The two kinds of event now have queues of their own in distributed RAM (12
DPR16X4), and the ``grant`` and ``cancel`` payloads are one register each for
the four ports. The return pair's 64-bit message CRC is now a byte CRC on the
serializer's bytes, and the 64-bit word register with its six-way input
multiplexer is gone: each byte is made from the kind of the word and a few
latched fields, and a Command word is read from the source until its last
byte has gone. The frame buffer's two-word output queue is now one register
and the EBR output.

Cause and fix, timing
---------------------

Both SCLK paths ran through the byte deskew of ``link_side`` (level counter
of one lane, the pop decision of all four lanes, then the clock enables of
the 32 queue registers), ten LUT levels. A first fix that made the pop
decision every second cycle failed the unit test, because a lane that had
waited for its marker could no longer drain and gave the marker up every
block. The deskew now shifts each lane into a delay line on its own byte,
keeps only the newest marker and its followers until all four lanes hold
one, and then reads every lane at the place of its marker every second
cycle, so no decision across the lanes remains once the side is deskewed.
The lane's marker flag is computed with its byte, the match of the marker
search is registered before it reaches the lane state, and the first phase
makes up for that cycle. Intermediate runs gave 196.04 and 180.96 MHz (pop
logic on flags), 173.85 and 179.73 MHz (delay lines) and 200.20 and
191.53 MHz (registered holding flags) for the right and left SCLK.

The first critical path of ``clk_core`` ran from the return pair's marker
counter through the word-load decision into the 64-bit CRC, which the byte
CRC removed (131.94 MHz). Reading the frame buffer without a register in
between brought the EBR output (4.26 ns from the clock) onto the release
decision and cut ``clk_core`` to 109.60 MHz, so the head word is registered
again. The remaining ``clk_core`` path runs from the work queue's EBR output
into the credit engine.

Not run or not met
------------------

* The LUT budget of 2,500 is missed by 549 LUT4, or by about 730 with the
  DPR16X4 counted as six LUT4 sites each. The EBR budget of 8 is missed by
  3. The arithmetic is in the specification chapter on the link receiver.
* Seed 1 is the ``make link-pnr`` run. Seed 2 was run once by hand on the
  same netlist and gave 222.12 MHz (right SCLK), 247.65 MHz (left SCLK) and
  135.45 MHz (``clk_core``). Seeds 3 and 4 were not run. On seed 1 the right
  SCLK passes its floor by 3 MHz only.
* ``make link-ooc`` (the three core-side units alone) was not run again
  after the changes, so its per-unit Fmax figures are from the earlier RTL
  and are left out here.
* nextpnr's timing of the crossings between SCLK and ``clk_core`` was not
  looked at, and hold is not reported by nextpnr-ecp5.
* The ``FREQUENCY NET`` lines of the project constraints for
  ``clk_link_l`` and ``clk_link_r`` match no net of the wrapper (nextpnr
  warns and ignores them), so SCLK is timed at the 150.01 MHz that nextpnr
  derives, and the floor is applied to the reported Fmax.

Return pair, long Command
=========================

The top-level testbench saw the Command message of a Fabrics Connect (1,024
bytes of in-capsule data, 138 words) reach the array with extra bytes from
message byte 88 on, while its CRC word held the CRC of the undamaged message.

Cause
-----

``link_return_tx`` took a Command word (``command_ready``) only after its last
byte had been written into the crossing, and read the byte from the source's
own word until then. ``capsule_queue`` drops ``command_valid`` after each word
and shows the next one three cycles later, so every word took 11 ``clk_core``
cycles (65 MB/s) against the pair's 75 MB/s. Between messages the crossing is
full of idle bytes, which covers the deficit of a few words (seven in the
unit testbench, eleven in the top level). After that the crossing ran empty and the serializer sent zero bytes in the middle of
the message. The CRC was formed on the core side, ahead of the crossing, so
it stayed correct. Short messages and the unit testbench's source, which
showed its next word one cycle after a transfer, never reached the limit.

Fix
---

The serializer now copies a Command word into a 64-bit register and takes
it as its first byte is due, so the source fetches the next word while the
current one is sent. A source that shows its next word within seven cycles
of a transfer now keeps up, and a Command moves 8 bytes every 8 cycles (90 MB/s) until the
crossing fills. The Credit and Abort order at message boundaries is
unchanged. The cost is 64 flip-flops.

Test
----

``tb_link_rx`` sends a Command of 137 words (header, eight SQE words, 128
data words) from a source that drops ``command_valid`` for two cycles after
every word, three at every sixteenth and twelve once, and shows a dummy word
meanwhile. A Ready is sent once 30 words have been taken, and its Credit must
follow the Command's CRC word. The return-pair decoder checks every word and
the CRC, and a monitor counts bytes sent from an empty crossing while the
link is up. The frame of that Credit is then sent and must be released.

The same testbench built with the previous ``link_return_tx`` (copied from
the last commit into ``build/link/old``, compiled with the other sources of
``make link-sim``) fails::

  FAIL 70956000: return message 8001090050000400 with bad CRC 94ffc0de007700ed
  FAIL 70956000: long command word 7 is 84540fc0de000700, sent 5384540fc0de0007
  FAIL 72973000: return pair crossing ran empty 167 times

and the later steps fail through the misaligned return pair until the time-out.
With the fix ``make link-test`` passes (lint, the whole scenario, and the
planted bad Ready still caught)::

  long command sent, Credit waited 1001 cycles
  PASS tb_link_rx

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Long Command on the return pair (unit testbench)
     - 167 zero bytes, bad CRC
     - passes
   * - ``link_return_tx`` LUT4 (alone, flattened)
     - 344
     - 333
   * - ``link_return_tx`` FF
     - 202
     - 266
   * - Fmax SCLK right (MHz, ``make link-pnr``, seed 1)
     - 203.05
     - 219.01
   * - Fmax SCLK left (MHz)
     - 219.97
     - 227.38
   * - Fmax ``clk_core`` (MHz)
     - 127.42
     - 132.29

The unit counts come from ``synth_ecp5 -nowidelut`` on ``link_return_tx``
alone, both versions with the same command. The timing figures of the two
columns are single seed-1 runs on different netlists, so their difference is
placement noise as much as design.

The top-level smoke test of variant A with the window cap left out of the
model (``TOP_RELAX=window_cap``, ``--tests test_smoke``) was run once with
the fix. All four Fabrics Connect commands now complete with status 0, and
the test fails later, with "read completions on port 0 not seen within
4000 us" for the first read of 4 KiB. That failure was not looked into.

Not run
-------

* The rest of the top-level suites and variant B were not run.
* The source gap that the crossing covers after the fix was not measured,
  and no test sends a gap longer than 12 cycles.

Frame buffer of 8 KiB, lanes, delay lines and TXB counters
==========================================================

The link receiver took 11 EBR against the specification's 8, because the
16 KiB frame buffer alone took 8. The buffer is now 1,024 words (4 EBR). The
drain-rate arithmetic that allows it is in the link receiver chapter
(Framing and the frame buffer): a frame is released faster than the link
delivers the next one, so store and forward holds 514 words at most, and a
stopped router loses lock after 766 words instead of 1,790.

Three structural changes took LUT4 out. Each lane built its byte with a 4:1
select of all eight bits from the last 12 received bits. It now selects only
the newer nibble and keeps the previous selection in a register as the older
one, which is the same bits one cycle later (56 to 44 LUT4 a lane in a
synthesis that keeps the hierarchy, 58 to 42 for the lane alone). The
free-block counter of each TXB port added three terms, a reservation, a
give-back and a release, each with its own gate. Reservation and give-back
come from the one engine and never in the same cycle, so they are now one
signed adjustment (``link_credit`` 802 to 748 LUT4, 81 to 86 CCU2C). The
four-byte delay lines of the deskew were shift registers read through a
four-way select of every byte (about 94 LUT4 a side). They are now
distributed RAM written in turn and read as many places behind the write as
the lane's marker was (``link_side`` alone, with the new lanes, 346 to 268
LUT4 and 8 to 16 DPR16X4, 120 fewer FF). A byte select split into two
one-bit steps was tried first in the lane and gave 58 LUT4, the same as
before, so it was dropped.

Tests
-----

``tb_link_rx`` now stops its router stub, sends seven frames of 960 bytes
on seven connections of ports 1 to 3 (each behind a marker, so that the
marker interval of the testbench holds), checks that no retrain follows,
lets the router go and checks that all seven are released intact. It then
stops the router again and sends eight, which must end in an overflow loss
with only the frame already offered to the router released. Built with the
old buffer of 2,048 words, the step fails::

  FAIL 328576000: 8 frames behind a stalled router gave 0 retrains, cause 10100000011
  FAIL 330799000: 1 frames of the old epoch released after the overflow

The first version of the step expected no frame at all after the overflow.
The frame whose header is already offered (``frame_valid`` waiting for
``frame_ready``) is finished by design, so the expectation and the chapter's
sentence on retrains were corrected to say so.

No step of the testbench checked the TXB block count. A copy of
``link_credit`` in which a grant added its blocks instead of subtracting
them passed the whole testbench. A last step now announces three frames of
2,048 bytes (9 blocks each) on port 3, which has 24 blocks free at that
point, and expects two Credits and no third within 3,000 cycles. The same
copy now fails (its counter wraps to zero, and the second Credit never
comes)::

  FAIL tb_link_rx: time-out

With the final RTL ``make link-test`` passes (lint, the scenario and the
planted bad Ready)::

  stalled router: 7 frames held, one more overflows
  TXB blocks: two frames granted, the third waits
  PASS tb_link_rx

Figures
-------

Size from ``synth_ecp5 -nowidelut`` of ``link_rx`` flattened (yosys 0.69),
timing from ``make link-pnr`` (seed 1). The "before" column is the tree this
round started from, with the return-pair change above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT4
     - 3,105
     - 2,836
   * - CCU2C
     - 211
     - 216
   * - DPR16X4
     - 30
     - 46
   * - LUT4 + 2 CCU2C + 2 DPR16X4 (budget 2,500)
     - 3,587
     - 3,360
   * - LUT4 + 2 CCU2C + 6 DPR16X4 (the nextpnr count)
     - 3,707
     - 3,544
   * - FF
     - 2,572
     - 2,350
   * - EBR (budget 8)
     - 11
     - 7
   * - Fmax SCLK right (MHz, floor 200), seeds 1 / 2 / 3 / 4
     - 219.01 / not run
     - 225.73 / 215.15 / 214.92 / 225.02
   * - Fmax SCLK left (MHz, floor 200), seeds 1 / 2 / 3 / 4
     - 227.38 / not run
     - 210.84 / 239.12 / 211.28 / 212.72
   * - Fmax ``clk_core`` (MHz, floor 120), seeds 1 / 2 / 3 / 4
     - 132.29 / not run
     - 137.65 / 139.02 / 135.21 / 135.41

Lines from the reports (seed 1 through ``make link-pnr``, seed 2 by hand on
the same netlist and checked with the same script, seeds 3 and 4 likewise
and not copied here)::

  PASS link.left.sclk: 210.84 MHz, floor 200 MHz
  PASS link.sclk_right: 225.73 MHz, floor 200 MHz
  PASS clk_core: 137.65 MHz, floor 120 MHz
  PASS link.left.sclk: 239.12 MHz, floor 200 MHz
  PASS link.sclk_right: 215.15 MHz, floor 200 MHz
  PASS clk_core: 139.02 MHz, floor 120 MHz

On seed 1 the left SCLK path runs inside a lane, from the received bits
through the marker search into ``found`` (six LUT4, 4.74 ns), and not through
the new delay lines. Intermediate seed-1 runs gave 224.47 / 228.78 / 136.67
MHz (lane change alone) and 242.13 / 224.72 / 134.25 MHz (with the counter
change) for the left SCLK, right SCLK and ``clk_core``.

Where the rest goes
-------------------

Measured by synthesizing changed copies of a unit alone: the byte-serial
tail of the framer's CRC costs about 190 LUT4 (1,091 against 898 with its
two steps replaced by plain registers), the four constant compares of the
word classes about 40, the four-byte delay lines of each side's deskew about
94 before the change above, and the four free-block counters of
``link_credit`` still about 64 (748 against 684 with the counters
replaced by plain registers). A tail that takes its first step a cycle
later would drop the state multiplexer in front of the byte step, but it
would end five cycles after the last word, which the next frame's tail can
reach.

Not run or not met in this round
--------------------------------

* The LUT budget of 2,500 is still missed, by 336 LUT4, and by 860 when
  carry and distributed RAM cells are counted as two LUTs each. In the
  nextpnr count, with six LUT4 for each DPR16X4, the delay lines save
  nothing.
* ``make model`` was not run, because the protocol model holds neither the
  frame buffer nor the block counters.
* The top-level testbench was not run with these changes. The slack of 252
  words beyond the router's normal pace was derived, not measured.
