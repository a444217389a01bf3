Out-of-context runs of conn_state and rx_parser
===============================================

Both units are run through flow/ooc/run_ooc.sh (yosys ``synth_ecp5
-nowidelut``, registered port ring, nextpnr-ecp5 ``--85k --package CABGA554
--speed 8 --out-of-context --placer static --freq 120``), which ``make
conn-ooc`` repeats. run_ooc.sh places a unit with its default parameter, so
the target places conn_state variant B from a copy of rtl/core/conn_state.sv
under the build directory whose ``CONNECTIONS_PER_PORT`` default is 128. The
runs below used the same script and commands on the same source.

conn_state
----------

The pipelined unit read a whole TCB (four words of 144 bits), updated every
field in four registered cycles and wrote the TCB back. It met the clock
(124 MHz) but took 3,890 LUT4 + 707 CCU2C + 36 DPR16X4, 5,376 LUT
equivalents against 1,500, because most of its logic selected the new value
of every field among the results of all event kinds.

The unit is now a sequential engine (conn_state chapter). One event at a
time steps a 32-bit adder through a program of 7 to 73 cycles, reading and
writing one 32-bit field per cycle. The TCB is 32 words of 32 bits in block
RAM, the microprogram (323 instructions) sits in two more EBR, and the
new-value selection is gone: a field is written only by the instruction
that computes it.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT equivalents
     - EBR
     - Fmax, seed 1
     - Fmax, seed 2
   * - A, pipelined (before)
     - 3,890
     - 707
     - 36
     - 5,376
     - 4
     - 124.21 MHz
     - 123.95 MHz
   * - B, pipelined (before)
     - 3,954
     - 711
     - 48
     - 5,472
     - 4
     - 123.02 MHz
     - 125.02 MHz
   * - A, sequential
     - 1,431
     - 68
     - 50
     - 1,667
     - 4
     - 127.23 MHz
     - 132.98 MHz
   * - B, sequential
     - 1,422
     - 70
     - 50
     - 1,662
     - 10
     - 129.97 MHz
     - 121.76 MHz

The sequential rows are from ``make conn-ooc`` on the source before the
changes of the last section below. The
clock and the EBR budgets (4 for A, 10 for B) are met. The LUT budget is
not: the unit is 11 % over it in both variants.

The first sequential version decoded its microprogram from the program
counter in LUTs and came to 2,498 LUT4 + 160 CCU2C. Moving the program into
EBR took 630 LUT4 off. Writing every arithmetic operation through one adder
(the per-operation ``case`` had built several), a register file of four
temporaries in distributed RAM, per-source operand inputs instead of
multiplexers by event kind, and the MSS clamp on the adder brought it to
1,400 LUT4 + 60 CCU2C before the timing work.

Timing then took eight placements of variant A, each on seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * - Change
     - Worse seed
     - Worst path before the next change
   * - first sequential version
     - 72.79 MHz
     - held segment fields through the decisions into the branch select
       and the next program counter
   * - decisions registered
     - 96.21 MHz
     - temporary, five-level Y select, adder, result mask
   * - one-hot operand selects, no result mask (32-bit tick count)
     - 102.47 MHz
     - sign and zero of S through the condition select into the enables
   * - S conditions and state compares through pre-decoded select bits
     - 102.91 MHz
     - end of event through the select resets
   * - end of event pre-decoded, held operands selected a cycle ahead
     - 112.41 MHz
     - enable through the latch decode into the clock enables
   * - latch selects pre-decoded
     - 105.23 MHz
     - event kind through the decision logic, nine levels
   * - decisions in two registered stages
     - 118.93 MHz
     - microprogram EBR through the pair-select decode
   * - pair select decoded from its own field
     - 121.61 MHz
     - microprogram EBR through the RAM read address into R
   * - TCB RAM without read-during-write logic (``no_rw_check``)
     - 127.23 MHz
     - instruction register or arbiter through the next program counter
       into the microprogram address

Each step added registers and up to about 40 LUT4, except the last, which
took 51 LUT4 off. yosys had emulated a read-first TCB RAM with an address
compare and a bypass multiplexer in front of R, which no program needs
because none reads a word at the edge where it is written. The first ``make
conn-ooc`` of the committed source still had that logic and missed in
variant B, seed 1 (119.29 MHz, the same path). The worst paths are now
short in logic and long in routing::

  Info:   clk-to-q  0.40  0.40 Source unit.u.Q
  Info:      setup  0.17  7.86 Source unit.microcode.0.1.ADB11
  Info: 1.83 ns logic, 6.03 ns routing
  Info: Max frequency for clock 'clk': 127.23 MHz (PASS at 120.00 MHz)

  Info:   clk-to-q  0.40  0.40 Source unit.oldest.Q
  Info:      setup  0.17  8.21 Source unit.microcode.0.1.ADB13
  Info: 1.83 ns logic, 6.38 ns routing
  Info: Max frequency for clock 'clk': 121.76 MHz (PASS at 120.00 MHz)

The first is variant A, seed 1, the second variant B, seed 2.

The probes that found the logic replaced parts of the unit and synthesized
it again. Cutting the Y operand select to three inputs removed about 520
LUT4 (before the register file and per-source inputs), its eleven rarely
used inputs about 160, the decision logic without its selects about 60. The
remaining LUTs are spread over the Y operand select (about 30 inputs), the
output FIFOs, the condition selects, the counters and the source registers.
Meeting 1,500 needs fewer or narrower operands (for example the remote
address written by a path of its own) or a smaller output stage.

Not run: timing of conn_state together with rx_parser or the rest of the
core, the top-level testbench with the new unit, and seeds other than 1 and
2.

Teardown reset, late sent segments and the FIN report
-----------------------------------------------------

Three changes came from the top-level testbench. A teardown now carries
``teardown_reset``, and with it a synchronized connection is aborted at
once (an idle connection closed by the array had never sent its RST). A
sent event on an ended TCB moves ``SND.MAX``, which takes a seventh
pre-decoded branch at the start of the sent-event program. For a lookup hit
the verdict's ``deliver`` now also covers an accepted FIN, from which
rx_parser makes its FIN report.

The first ``make conn-ooc`` after these changes missed in variant B, seed 1
(116.32 MHz, seed 2 122.76 MHz). The path ran from the arrival register
through the source priority, the request kind select, the event kind and the
entry decode into the microprogram address::

  Source unit.pick_onehot_LUT4_Z_4.F
  Source unit.request_kind_LUT4_C.F
  Source unit.pick_kind_LUT4_Z.F
  Source unit.pc_next_LUT4_Z_7.F
  setup  0.17  8.60 Source unit.microcode.0.1.ADB10
  2.01 ns logic, 6.59 ns routing

The program entry is now an OR of constants selected by the one-hot source,
with the scan's entry registered when the scan source loads, so neither kind
select is on that path. ``make conn-ooc`` then passed in both variants.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT equivalents
     - Fmax, seed 1
     - Fmax, seed 2
   * - A, before
     - 1,431
     - 68
     - 50
     - 1,667
     - 127.23 MHz
     - 132.98 MHz
   * - A, after
     - 1,451
     - 68
     - 50
     - 1,687
     - 130.58 MHz
     - 127.28 MHz
   * - B, before
     - 1,422
     - 70
     - 50
     - 1,662
     - 129.97 MHz
     - 121.76 MHz
   * - B, first try
     - 1,430
     - 70
     - 50
     - 1,670
     - 116.32 MHz
     - 122.76 MHz
   * - B, after
     - 1,441
     - 70
     - 50
     - 1,681
     - 127.86 MHz
     - 130.86 MHz

The worst path of variant A now ends in the temporaries (seed 2, 2.65 ns
logic and 5.21 ns routing into ``temps_y`` write data). The unit grew by 20
LUT4 in A and 19 in B and stays 12 % over its LUT budget.

Output FIFO deadlock
--------------------

The engine used to pick an event only while all four output FIFOs had
room, in strict arrival order. The scheduler holds ``control_ready`` low
while it waits for a context answer, and the credit manager takes no window
event while it waits for a grant answer, so a query or grant queued behind
an event that needed a full FIFO was never answered and the port stopped.
The new unit tests ``control_full_query`` and ``window_full_grant`` show
this on the previous source (no answer to the query, no grant answer within
400 cycles).

Sent, query and grant events now leave the arrival FIFO. Each counts the
queued events ahead of it, so the order is unchanged while the FIFOs have
room, and it passes a queued event whose FIFOs are full. A queued event
needs room only in the FIFOs that its kind can push. Sent and grant events
can also push (a FIN or reset once the flight is acknowledged, a reopen, the
close of a refused grant), so they skip a push into a full FIFO instead of
waiting. The FIFO full flags became registers.

The first placements of the fix missed the clock. The pick had gained the
room tests and the answer selection in front of the event kind, index and
entry decode. In the first try the worst path of A ran from the closed FIFO
pointers through the full compare into ``conn``, and before the last change
that of B, seed 2, was this::

  Source unit.oldest_TRELLIS_FF_Q_7.Q
  Source unit.window_fifo.full_LUT4_A_Z_LUT4_Z.F
  Source unit.pick_LUT4_Z_D_LUT4_Z.F
  Source unit.pick_entry_LUT4_Z.F
  setup  0.17  9.03 Source unit.microcode.0.0.ADB9
  2.19 ns logic, 6.84 ns routing

The kind and index of the picked event are now one-hot and-or selects, the
window room test reads the oldest set directly, and the decision that the
head is blocked is registered. The answers see it a cycle late, which only
lets one pass early in the cycle after the head got room.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT equivalents
     - Fmax, seed 1
     - Fmax, seed 2
   * - A, before
     - 1,451
     - 68
     - 50
     - 1,687
     - 130.58 MHz
     - 127.28 MHz
   * - A, first try
     - 1,514
     - 68
     - 50
     - 1,750
     - 115.79 MHz
     - 114.25 MHz
   * - A, registered full flags
     - 1,516
     - 68
     - 50
     - 1,752
     - 116.33 MHz
     - 111.96 MHz
   * - A, and-or selects
     - 1,513
     - 68
     - 50
     - 1,749
     - 119.40 MHz
     - 123.62 MHz
   * - A, after
     - 1,527
     - 68
     - 50
     - 1,763
     - 125.49 MHz
     - 127.81 MHz
   * - B, before
     - 1,441
     - 70
     - 50
     - 1,681
     - 127.86 MHz
     - 130.86 MHz
   * - B, registered full flags
     - 1,538
     - 70
     - 50
     - 1,778
     - 111.71 MHz
     - 111.12 MHz
   * - B, and-or selects
     - 1,520
     - 70
     - 50
     - 1,760
     - 127.08 MHz
     - 110.73 MHz
   * - B, after
     - 1,506
     - 70
     - 50
     - 1,746
     - 127.63 MHz
     - 128.02 MHz

The "after" rows are from ``make conn-ooc`` on the final source, the others
from the same script on the intermediate sources (variant B of the first try
was not placed). The clock is met in both variants again. The unit grew by
76 LUT equivalents in A and 65 in B, and is now 18 % over its LUT budget in
A and 16 % in B. A probe
with the full flags as compares again also met the clock (A 1,513 LUT4 at
130.07 and 131.22 MHz, B 1,535 LUT4 at 128.17 and 125.49 MHz) and was not
kept, because B grew by more than A shrank.

The unit tests cover a query and a grant answered against a full FIFO, and
``make conn-plants`` catches a pass that is removed, a head that ignores the
control FIFO (the testbench flags every push into a full FIFO) and a refused
grant that pushes into a full window FIFO. No test reaches a sent or grant
event that skips a FIN or reset, because the event that empties the flight
or asks for the FIN or reset normally makes it itself.

Not run: the top-level testbench with the new pick, and ``make
model-conn``. The model has no output FIFOs, so a head never waits for room
in it, and its arrival order is the one that the unit keeps while the FIFOs
have room.

Reuse after the RST, teardown reports and registered ports
----------------------------------------------------------

A TCB could be freed by the release of ``capsule_queue`` while its RST still
waited in the scheduler. The RST then met a free or reopened TCB and was not
sent. A teardown was also answered with a closed report, which could reach
``capsule_queue`` after the Abort done had cleared the entry and start a
second abort (the top-level miss ``test_close_first_cycle[B]``), and the
reset after a C2HTermReq was armed by any segment sent after the request.

An abort now leaves the TCB in a new state, RESETTING, until the scheduler
reports the RST, and a release that comes first is kept in bit 31 of the
flag word (conn_state chapter, Teardown and reuse). A teardown gets no closed
report. The reset after a C2HTermReq waits for the scheduler's report of the
C2HTermReq's end. Every ready is now a flip-flop (gated by ``rst``), the
three ``capsule_queue`` requests are offered one at a time from the valids
of the cycle before, and the valid of each output FIFO is a flip-flop.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT equivalents
     - Fmax, seed 1
     - Fmax, seed 2
   * - A, before
     - 1,527
     - 68
     - 50
     - 1,763
     - 125.49 MHz
     - 127.81 MHz
   * - A, first try
     - 1,568
     - 68
     - 50
     - 1,804
     - 132.36 MHz
     - 131.80 MHz
   * - A, FIFO valids from push and pop
     - 1,560
     - 68
     - 50
     - 1,796
     - 130.14 MHz
     - 131.56 MHz
   * - A, after
     - 1,542
     - 68
     - 50
     - 1,778
     - 131.96 MHz
     - 126.97 MHz
   * - B, before
     - 1,506
     - 70
     - 50
     - 1,746
     - 127.63 MHz
     - 128.02 MHz
   * - B, FIFO valids from push and pop
     - 1,554
     - 70
     - 50
     - 1,794
     - 122.40 MHz
     - 131.20 MHz
   * - B, after
     - 1,577
     - 70
     - 50
     - 1,817
     - 126.41 MHz
     - 123.02 MHz

The runs used flow/ooc/run_ooc.sh with the commands of ``make conn-ooc``.
The first try computed the FIFO valids from both pointers, the next one sets
them with the push and pop, and the last one only adds a write condition to
the release of a closed TCB, which moved yosys by 18 LUT4 down in A and 23
up in B. The unit grew by 15 LUT equivalents in A and 71 in B, and is 19 %
over its LUT budget in A and 21 % in B. The worst paths stay inside the
engine, from the temporaries through the adder back into them::

  Info:   clk-to-q  0.40  0.40 Source unit.temps_y.0.7_RAD_TRELLIS_FF_Q.Q
  Info: 2.22 ns logic, 5.33 ns routing
  Info: Max frequency for clock 'clk': 130.14 MHz (PASS at 120.00 MHz)

  Info:   clk-to-q  0.40  0.40 Source unit.temps_y.0.5_RAD_TRELLIS_FF_Q_1.Q
  Info: 2.37 ns logic, 5.80 ns routing
  Info: Max frequency for clock 'clk': 122.40 MHz (PASS at 120.00 MHz)

The first is variant A, seed 1, the second variant B, seed 1, both of the
runs before the last.

``make conn-test`` passed (17 conn_state and 12 rx_parser tests, the port
check and the two interlock plants). The four new tests
(``term_sent_arms_reset``, ``reuse_waits_for_rst``,
``release_before_term_ack`` and the rewritten
``teardown_reset_and_late_send``) failed on the previous source with the
new package, and their plants and the three older plants of the teardown
test were caught. tests/unit/conn/check_ports.py found 15 problems in the
previous source (two readies reached from other valids, the readies and
FIFO valids made of two or more flip-flops) and none in the new one.

Not run: ``make conn-test-b``, the full ``make conn-plants`` and ``make
model-conn``. The model keeps one event at a time, which this change does
not touch.

rx_parser
---------

The parser was rebuilt as a streaming parse, and the run record
Out-of-context runs of rx_parser gives both versions. The ``make conn-ooc``
above placed the current one again with the same result: 1,231 LUT4, 254
CCU2C, 1,372 FF and 2 EBR, at 137.87 MHz (seed 1) and 129.48 MHz (seed 2)
against 120 MHz. With the FIN report it takes 1,239 LUT4, 254 CCU2C and
1,374 FF, at 137.93 MHz (seed 1) and 138.91 MHz (seed 2), from the parser
line of ``make conn-ooc`` run alone on the final source. The full ``make
conn-ooc`` before it had a first version of the report, which kept the FIN
segment's buffer words while the report waited (1,247 LUT4, 141.98 and
130.45 MHz). The earlier version, which captured the whole header,
took 4,690 LUT4 and 353 CCU2C and reached 82.66 MHz, with its worst path in
the SYN option walk.

Not run: timing with the parser and conn_state together.
