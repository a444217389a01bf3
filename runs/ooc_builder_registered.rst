Out-of-context runs of the registered builder, router and parser hand-offs
==========================================================================

``pdu_builder``, ``frame_router``, ``rx_parser`` and the new ``window_fork``
were placed and routed alone on the working tree above commit ``82fa1c5``,
before and after their hand-offs were registered. Every run used
``flow/ooc/run_ooc.sh -f 120 -s "1 2"`` (yosys ``synth_ecp5 -nowidelut``,
registered port ring, nextpnr-ecp5 ``--85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120``, seeds 1 and 2 side by side).
``make builder-ooc`` makes the builder, router and fork runs, and the parser
runs used the same script with the sources of ``conn-ooc``::

  flow/ooc/run_ooc.sh -f 120 -s "1 2" -o <dir> rx_parser \
    rtl/common/nvmetcp_pkg.sv rtl/core/conn_state_pkg.sv \
    rtl/common/csum16_64.sv rtl/core/rx_parser.sv

The before columns of the builder, router and parser were synthesized from
the files of ``82fa1c5``.

Cause
-----

In the second place and route, the worst ``clk_core`` path of variant A seed
1 stayed inside port 0's builder allocator. It ran from the spare flag
(5.43 ns of routing to its first load) through five LUT levels of the stall
logic to the ``take`` net (6.35 ns of routing) and on into the response
marks of the allocator::

  routing 5.43 alloc.spare_valid_TRELLIS_FF_Q -> alloc.take_LUT4_Z_D_LUT4_Z_1_D...
  routing 6.35 alloc.take_LUT4_Z -> alloc.take_LUT4_D_1  (net builder.take)
  setup   0.00 alloc.response_held_TRELLIS_FF_Q_27

The worst path of variant B ended at the builder's handover register through
the scheduler's ``pdu_ready``, which the top level's window event fork
reaches through the wake input. Elsewhere in the chain the builder passed
``response_valid`` back to ``response_ready`` and ``context_ready``, the
router passed ``payload_valid`` and ``data_ready`` straight through and made
``lookup_valid`` from ``frame_valid``, and the parser's ``out_ready`` drove
its delivery stage. A structural check of the netlists before the change
(``tests/unit/builder/check_ports.py``) listed these::

  pdu_builder: path from input response_valid to output response_ready
  pdu_builder: path from input response_valid to output context_ready
  pdu_builder: path from input context_valid to output overrun
  frame_router: path from input data_ready to output payload_ready
  frame_router: path from input frame_valid to output lookup_valid
  frame_router: path from input payload_valid to output data_valid

Fix
---

The builder takes contexts and response requests into input slots of one
entry with registered readies, and a flag keeps a context that was waiting
first ahead of a later response. ``data_ready`` is one register, and
``overrun`` is registered. The block edge is a register instead of a compare
of ``word_index``, the engine has its own copy of the spare flag, and the
response mark, the chain write and the free count follow a take by one
cycle. The router registers its lookup (one cycle more a frame), its context
valids and ``frame_ready``, and passes the payload through a skid of two
words that carry their port. The parser's output is a skid of two words, so
``out_ready`` moves words only between its two registers. ``window_fork``
replaces the done flags of the top level with a queue of two events and an
output stage whose three valids are registers. Its wake follows the two
takes as before. The top level raised the wake for one cycle and lost it when
the scheduler was busy, and the fork holds it until it is taken or replaced
by the next wake, so that the scheduler never holds the window events.

The first version of the router skid opened the payload input after a
context without looking at the skid, so the first word of a frame could
overwrite a spill register still holding the previous frame's last word. The
capsule queue bench passed with it. The router bench written for the skid
(``make builder-router``) failed on it, and the plant ``skid_overrun`` keeps
that case.

Results
-------

LUT equivalents count a CCU2C and a TRELLIS_DPR16X4 as two LUTs each. The
cell counts are the unit alone, the Fmax that of the unit in its ring.

.. list-table::
   :header-rows: 1

   * - Unit
     - Version
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - LUT equivalents
     - Fmax seed 1 / 2, MHz
   * - ``pdu_builder``
     - before
     - 1,946
     - 47
     - 4
     - 982
     - 2,048
     - 141.60 / 135.94 (run record Out-of-context runs of pdu_builder)
   * - ``pdu_builder``
     - after
     - 1,934
     - 47
     - 4
     - 1,258
     - 2,036
     - 142.17 / 134.14
   * - ``frame_router``
     - before
     - 124
     - 25
     - 0
     - 230
     - 174
     - 187.27 / 182.72
   * - ``frame_router``
     - after
     - 184
     - 25
     - 0
     - 404
     - 234
     - 165.84 / 159.85
   * - ``rx_parser``
     - before
     - 1,239
     - 254
     - 0
     - 1,374
     - 1,747
     - 137.93 / 138.91
   * - ``rx_parser``
     - after
     - 1,333
     - 254
     - 0
     - 1,456
     - 1,841
     - 134.28 / 134.37
   * - ``window_fork``
     - new, one a port
     - 24
     - 0
     - 0
     - 38
     - 24
     - 385.36 / 385.21

Every run meets 120 MHz. The builder's worst paths are now the CRC update
(seed 1 from ``header_word[0]``, seed 2 from ``word_index``, 1.65 ns of logic
and 5.4 to 5.8 ns of routing), the router's the frame check from
``frame_end``, and the parser's the decision state. After
synthesis the ``take`` net drives 11 cells instead of 14, and the response
marks no longer hang on it.

The builder's slots add 276 flip-flops and no LUT4. The router's skid and
registered lookup cost 60 LUT4 and the parser's skid 94, most of it the
choice between the spill register and the new word for each of the 74 or 83
output bits. A skid without that choice would halve the payload rate. The
parser now comes to 1,841 LUT equivalents against its budget of 1,800.

Checks
------

``make builder-ports`` finds no path from an input to an output through
logic in any of the four units, apart from the reset and the builder's chain
read, and every valid and ready at their ports comes from one register,
gated by the reset at most. The check fails on a small module with a ready
passed back through logic and on a router copy whose ``payload_ready``
follows ``data_ready``. The builder bench passes 9 of 9 tests and catches all
11 plants, the window fork bench passes on three seeds and catches 6 plants,
the router bench passes on three seeds and catches 4 plants, the capsule
queue bench (which contains the router) passes, and the
``rx_parser`` tests of the connection state bench pass 12 of 12. Three
changed copies of the parser (a word lost in the spill register, the
delivery waiting for an empty output register, and the FIN report leaving
before the skid has emptied) were each caught by that bench, run by hand
with its plant mechanism and not in CI.

The parser lost about 4 MHz to its skid (137.93 to 134.28 MHz on seed 1) and
keeps a margin of 12%, below the third that the other units keep.

The four units were also run in the top-level testbench on a copy of the
working tree with ``window_fork`` wired into ``plasencia_core`` as the
integration text gives it (not the committed top level): ``test_smoke``,
``test_reads_digests_on``, ``test_stalled_port_rates``,
``test_retrain_mid_traffic``, ``test_segment_loss_short`` and
``test_core_reset_first_cycle`` passed in variant A, and ``test_smoke``,
``test_stalled_port_rates``, ``test_reads_digests_off`` and
``test_close_mid_traffic`` in variant B. An earlier copy of the working tree
failed ``test_stalled_port_rates`` in A, but it held older files of other
units, and the same test passed on a copy with the committed builder, router
and parser, so that run decided nothing.

Not run: the rest of the top-level suites, place and route of the units inside the full design, so the effect on the routed
``clk_core`` paths of either variant is not measured, and seeds other than
1 and 2.
