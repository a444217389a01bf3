Register cuts on the core clock paths
=====================================

The release run of ``runs/pnr_sixth.rst`` missed ``clk_core`` on paths that
started at three registers of the per-port units: ``parser.data_offset``
(B seed 1, 2.48 ns logic and 8.65 ns routing), ``connections.s`` (A seed 2,
2.02 ns and 9.09 ns) and ``builder.alloc.returned_block`` (B seed 5, 1.84 ns
and 8.65 ns). The parser and the allocator were changed in commits
``f740b1a`` and ``d89652e``, and ``conn_state`` was left as it is. The base
is commit ``8c4e8a0``.

Each unit was placed and routed alone with ``flow/ooc/run_ooc.sh -f 120 -s
"1 2"``, the script of ``make conn-ooc`` and ``make builder-ooc``, on the
files of the base and of the change. Variant A's core was synthesized as
``make flow-synth-A`` does (yosys ``read_slang`` with
``CONNECTIONS_PER_PORT=32``, ``synth_ecp5 -nowidelut``, the shell as a black
box). The depth of the paths from a register was read from each netlist with
``flow/start_depth.py``, which counts routed nets and LUT levels::

  flow/start_depth.py core.json --top plasencia_top \
    --start 'core.ports\[2\].parser.data_offset'

Cause
-----

The three registers start deep cones, and synthesis of the whole core makes
them deeper than the units alone, because ``abc9`` relaxes every path that
is shorter than the deepest one of the netlist. In the base core of variant
A the deepest path from each register was::

  parser.data_offset          10 nets  9 LUTs  -> parser.option_state
  connections.s               10 nets  9 LUTs  -> connections.half (enable)
  builder.alloc.returned_block 8 nets  7 LUTs  -> alloc.free, used, response_held

``data_offset`` entered the frame verdict (``is_tcp``), which decided the
take of a finished frame, and the take then ran through the decision
stage's next state, the option walk and the ring pointers. The verdict read
header fields that stop changing with the last word of the frame.
``returned_block`` selected one of 32 used bits, the result set or cleared
one bit in each of the 96 bitmap and mark registers, and every one of those
waited for the select. In ``conn_state``, ``s`` gives its zero and sign to
the gate of the next instruction, whose enable writes the TCB RAM, the
temporaries and ``half``.

Fix
---

The parser registers the frame verdict in every cycle from the header
fields and from the next value of its checksum flags. No word is accepted
between the last word and the end of ``RX_FINISH``, so the fields hold still
for at least a cycle before the verdict is read, and the register equals
what the old verdict gave in every ``RX_FINISH`` cycle. An ARP frame is never
a TCP one, so the kept-buffer flag needs only the ARP bit besides the take.
The option walk registers are read only in ``D_WALK`` and now load in every
idle cycle, so the verdict no longer reaches their enables.

The allocator registers a release a second time as two one-hot groups of
the block number (4 and 8 bits, each one LUT from the input). Each bitmap bit
then finds its own release from its used bit and two group bits, and only
the free count, the error and the response pulse wait for the OR of the 32
bits. The release reaches the bitmap in the same cycle as before, and the
boundary check still finds one LUT between the input and the flip-flops.

Two changes to ``conn_state`` were tried and dropped:

* ``s_high_zero`` and ``s_low_zero`` registered beside ``s`` from the sum:
  out of context 125.68 and 127.80 MHz, and the zero flags still reached
  the enable loads after 10 nets, because synthesis rebuilt the gate logic
  around them.
* the enable formed for both values of ``s_zero`` and picked at the end,
  with the two halves kept: 127.03 and 132.71 MHz, and the path from ``s``
  stayed at 7 nets.

The paths from ``s``, from the instruction register ``u`` and from
``gate_held`` all end on the same enable loads at 10 nets in the core. The
64-way gate select, which synthesis maps as a chain, is the deepest part, and
a register there would need the select of the next instruction a cycle
early, from the block RAM of the microprogram or from the gate logic, both
already deep.

Results
-------

.. list-table:: Out of context, 120 MHz target, seeds 1 and 2
   :header-rows: 1

   * - Unit
     - Fmax seed 1
     - Fmax seed 2
     - LUT4
     - CCU2C
     - FF
   * - ``rx_parser``, base
     - 136.28 MHz
     - 139.78 MHz
     - 1,368
     - 254
     - 1,460
   * - ``rx_parser``, change
     - 137.04 MHz
     - 134.16 MHz
     - 1,327
     - 254
     - 1,463
   * - ``pdu_builder``, base
     - 127.75 MHz
     - 128.75 MHz
     - 2,009
     - 47
     - 1,320
   * - ``pdu_builder``, change
     - 132.73 MHz
     - 139.04 MHz
     - 1,986
     - 47
     - 1,327
   * - ``conn_state`` A, base and change
     - 137.02 MHz
     - 132.98 MHz
     - 1,284
     - 71
     - 2,015

The critical paths out of context lie elsewhere before and after, in the
parser's checksum input or ring space (``word_count`` to
``ip_checksum.pair_low``, ``decide_state`` to ``in_ready``) and in the
builder's digest input (``word_index`` to ``digest.engine.crc``), so the
Fmax moves with the placement and not with the change. The parser lost 41
LUT4 and gained 3 flip-flops, and the builder lost 23 LUT4 and gained 7
flip-flops (the allocator alone 366 to 290 LUT4, 126 to 133 flip-flops).

.. list-table:: Deepest path from the register in the core of variant A
   :header-rows: 1

   * - Start
     - Base
     - Change
   * - ``ports[2].parser.data_offset``
     - 10 nets, 9 LUTs
     - 4 nets, 3 LUTs (to ``frame_take``)
   * - ``ports[2].parser.tcp_sum_ok``
     - 10 nets, 9 LUTs
     - 4 nets, 3 LUTs
   * - ``ports[2].parser.frame_take``
     -
     - 6 nets, 5 LUTs (to ``decide_idle``)
   * - ``ports[1].builder.alloc.returned_block``
     - 8 nets, 7 LUTs
     - removed
   * - ``ports[1].builder.alloc.returned_low`` and ``returned_high``
     -
     - 6 nets, 5 LUTs (to ``response_freed``), 3 to 4 nets to the bitmap
   * - ``ports[0].connections.s``
     - 10 nets, 9 LUTs
     - 10 nets, 9 LUTs

The core of variant A went from 33,542 to 33,241 LUT4, 2,677 to 2,671 CCU2C
and 33,761 to 33,797 flip-flops, 313 LUT equivalents fewer.

``make builder-test`` (9 tests, 11 planted faults caught, the port and
boundary checks with their planted failures), ``make conn-test`` (24
``conn_state`` and 13 ``rx_parser`` tests, 2 planted interlock faults
caught), ``make conn-test-b`` (24 and 13) and the 18 parser plants of
``run_conn.py --plants`` passed on the change. The ``tcp_sum`` plant now
edits the line of the next checksum flag. The top-level CI suites ran on
``f740b1a`` with ``tests/top/run_top.py --suite ci --wall-limit 300``, the
settings of ``make top-test-A`` and ``make top-test-B`` but with 2 jobs
instead of 5, one variant after the other. Variant A passed 58 tests in 25.6
minutes. Variant B passed 56, and its 2 failures are the listed misses
``test_connect_beside_reads[B]`` and ``test_reuse_while_reset_queued[B]``
(24.0 minutes). Both figures are those of the base in the README.

Not run
-------

Place and route of the whole design, so the effect on ``clk_core`` is not
measured. The core of variant B was not synthesized, and ``conn_state`` B
and the other seeds were not placed. ``make conn-plants`` ran only its
parser plants and the two interlock plants of ``make conn-test``.
