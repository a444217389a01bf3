Out-of-context runs of rx_parser
================================

Both versions of the parser were run through flow/ooc/run_ooc.sh (yosys
``synth_ecp5 -nowidelut``, registered port ring, nextpnr-ecp5 ``--85k
--package CABGA554 --speed 8 --out-of-context --placer static --freq 120``)
with seeds 1 and 2 placed side by side::

  flow/ooc/run_ooc.sh -f 120 -s "1 2" -o <dir> rx_parser \
    rtl/common/nvmetcp_pkg.sv rtl/core/conn_state_pkg.sv \
    rtl/common/csum16_64.sv rtl/core/rx_parser.sv

The earlier version is the one described in the run record Out-of-context
runs of conn_state and rx_parser, rerun here with the second seed. The cell
counts are those of the unit alone, the Fmax that of the unit in its ring.

.. list-table::
   :header-rows: 1

   * - Version
     - Fmax seed 1
     - Fmax seed 2
     - LUT4
     - CCU2C
     - FF
     - EBR (DP16KD)
   * - captured header, one frame at a time
     - 82.30 MHz
     - 84.47 MHz
     - 4,693
     - 353
     - 2,172
     - 2
   * - streaming parse, three stages
     - 137.87 MHz
     - 129.48 MHz
     - 1,231
     - 254
     - 1,372
     - 2

The target is 120 MHz out of context for the 90 MHz core clock, and the
budget is 1,800 LUTs and 2 EBR per parser. Both seeds meet the target, and
the LUT4 count is within the budget. Counting each CCU2C as two LUTs gives
1,739.

Cause
-----

The earlier version kept the first 12 words of every frame and selected
each header byte from those 96 bytes. The SYN option walk indexed the same
array with a computed byte position and added the option length back in the
same cycle, which gave the critical path (seed 1)::

  clk-to-q  0.40  0.40 Source unit.option_index_TRELLIS_FF_Q.Q
     setup  0.00 12.15 Source unit.option_index_TRELLIS_FF_Q_2_DI_LUT4_D_Z_...

The byte selects of the captured header were also most of its LUTs.

Fix
---

Every header field is now taken at a fixed word position while the frame
streams in. IPv4 options shift the TCP header by whole 4-byte units, which
costs one 64-bit 2:1 select. The options of a SYN are read back from the
frame buffer one byte a cycle. The frame buffer became a ring, so the next
frame is received while one is decided and another delivered, and delivery
reads one buffer word a cycle.

Three further steps were needed for the Fmax. The first placement of the
new version reached 123.47 and 122.41 MHz, with a path from the IP length
counter through the checksum lane mask into the first adder of
``csum16_64``. With the masks registered one word ahead, the next placement
reached 121.46 and 123.89 MHz, with paths from EBR clock-to-out (4.26 ns)
through a LUT that yosys adds behind the EBR to emulate read-first
behaviour (``emulate_read_first`` and ``emulate_transparency`` in the
synthesis log) and on through the option byte select::

  clk-to-q  4.26  4.26 Source unit.memory.0.0.DOB1
     logic  0.18  5.01 Source unit.read_data_LUT4_Z_54.F
     setup  0.00  8.23 Source unit.option_byte_TRELLIS_FF_Q_3.DI

No read of the parser needs a word written in the same cycle, so the
memory is marked ``no_rw_check``, which removed the bypass (100 LUT4 and 141
FF), and the option walk takes its bytes from the register that already
holds each read word for the lookup compare. Finally, range tests on
counters are written on their bits and two subtractions were merged, which
removed 27 CCU2C. The worst paths are now in
the decision control::

  seed 1: Source unit.decide_idle_TRELLIS_FF_Q.Q ... setup 7.25 in_ready_TRELLIS_FF_Q.DI
  seed 2: Source unit.probe_entry_TRELLIS_FF_Q_44.Q ... setup 7.72 probe_found_TRELLIS_FF_Q.LSR

The FIN report (a decision state that waits for the delivery and the
output register, and the ``fin_*`` port) added 8 LUT4 and 2 FF. The parser
line of ``make conn-ooc`` placed it at 137.93 MHz (seed 1) and 138.91 MHz
(seed 2).

Not run
-------

Seeds 3 and 4, timing of the parser together with conn_state and the
capsule queue, and the full design with the new parser.
