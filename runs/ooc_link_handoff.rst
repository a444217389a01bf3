Link receiver hand-offs, right SCLK depth and crossing check
============================================================

The second place and route of the whole image missed ``clk_core`` on a
chain that ran from the link credit manager's Abort done queue through the
top-level window event fork into a PDU builder, and missed the right SCLK on
lane history nets that the placer stretched across the device. Both were
worked on in ``link_rx`` alone. The figures below come from the tree of
commit ``82fa1c5`` with these changes, with yosys 0.69 and nextpnr-ecp5
0.11.1. The "before" column is the same commands on the RTL of ``82fa1c5``.

Hand-offs into clk_core
-----------------------

A netlist trace of ``link_rx`` alone (``flow/handoff_depth.py`` on
``synth_ecp5 -nowidelut`` of the flattened unit, ``make link-handoff``)
found three inputs that reached outputs through logic and five handshake
outputs decoded from state::

  input to output: window_ready[0] through 5 levels
  handshake through logic: window_ready[0], 7 levels
  input to output: abort_ready through 3 levels
  input to output: command_ready through 2 levels
  handshake through logic: payload_valid, 1 levels

``window_ready`` and ``abort_ready`` were decoded from the engine state,
the Abort done queue and the valids themselves. Each port's window event and
the Abort are now taken into holding registers with registered readies, and
a held Abort keeps its place among the Abort done events by the queue tail
it saw when it was taken. ``command_ready`` is now the registered ready of a
one-word holding register in front of the return-pair serializer.
``frame_valid``, ``payload_valid`` and the payload word's ``keep`` and
``eof`` come from their own flops. ``link_up`` stays decoded from two state
flops, because it must fall in the cycle in which ``link_retrain`` rises,
before ``capsule_queue`` decides another forward.

Right SCLK
----------

The lane compared its 12 received bits with the marker and fed the result
straight into the lane state (five LUT levels to ``found``), and the deskew
decided on all four holding flags in front of the level updates (five levels
in the second run of the round). The marker compares and the byte are now
registered before the lane state, the deskew's restart condition and its
four-lane decision are registered from the holding flags' next values, and
each half word is registered twice on its way to the side FIFO. The side
FIFO takes a registered full flag (``cdc_fifo`` parameter
``REGISTERED_FULL``), which moved the compare off the write enable. That
path was the critical SCLK path of both seeds once the deskew was cut::

  Info:    routing  0.50  4.49 Net link.right.crossing.wr_enable (65,56) -> (64,55)
  Info:      setup  0.27  4.75 Source link.right.crossing.memory.0.0$DPRAM_COMB3.WRE

Without commits the published write pointer of ``cdc_fifo`` is the pointer
of the cycle before, so its compare and increment are gone too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Deepest input-to-output path of ``link_rx`` (LUT levels)
     - 5 (``window_valid`` to ``window_ready``)
     - none
   * - Valid or ready outputs not straight from a flop
     - 7
     - 0
   * - Right SCLK register inputs behind 4 or more LUT levels
     - 55
     - 5 (FIFO pointer and flag only)
   * - LUT4 (``link_rx`` flattened)
     - 2,820
     - 2,915
   * - CCU2C
     - 228
     - 221
   * - TRELLIS_FF
     - 2,368
     - 2,638
   * - DPR16X4
     - 49
     - 49
   * - EBR
     - 7
     - 7
   * - Right SCLK, seeds 1 / 2 (MHz, floor 200)
     - 221.53 / 216.50
     - 231.21 / 235.68
   * - Left SCLK, seeds 1 / 2 (MHz, floor 200)
     - 246.97 / 233.86
     - 235.57 / 256.54
   * - ``clk_core``, seeds 1 / 2 (MHz, floor 120)
     - 138.70 / 132.07
     - 129.92 / 130.79

The timing figures are ``make link-pnr`` (``link_timing_top`` on the link
pins, ``--placer static``), which now runs seeds 1 and 2 and judges both.
Its check script had stopped finding the SCLK lines, because the own DCCA of
each SCLK removed the ``$glbnet$`` prefix from the clock names. The worst
``clk_core`` path of both seeds after the change runs from the work queue's
EBR output (4.26 ns clock to output) into the credit engine, as before.

Crossing check
--------------

The clock and reset plan now gives every crossing row one bound, and the
check takes the bound of the row whose synchronizer the sink belongs to. It
fails on an unlisted pair, on a crossing whose rows give no bound and on a
crossing over its bound. It traces every block RAM data, address and enable
pin back to the flops that launch it, and a reset synchronizer's input may
pass an inverter but no gate. The training search bit, the link reset
synchronizers and the link clock presence bits are listed.

On the routed release designs of ``cd68d24`` (A seeds 1 and 2, B seed 1) the
check now finds 36, 35 and 36 failures, every one a reset synchronizer input
behind a gate (or the worst path of such a pair). ``clk_rst`` now gives each
domain's synchronizer its own request flop in ``clk_core``. A placement of
``clk_rst`` alone, checked in netlist mode, gave 28 failures with the old
``clk_rst`` and none with the new one. The whole image was not placed again.

Planted cases (``make crossings-test``): a design with a FIFO in block RAM
passes, the same design with a table RAM written from the other clock fails
in netlist mode and in the routed check, and the clean design fails against
a plan with a 0.05 ns bound and against one whose row has no bound. The old
check passed the planted RAM case in netlist mode (0 failures).

Tests
-----

``make link-test`` passes (lint, the unit scenario with the planted bad
Ready, and three ``cdc_fifo`` runs with the registered full flag). A copy of
``cdc_fifo`` whose registered flag compared the current pointer failed the
FIFO testbench with 6,352 errors. ``tb_link_rx`` now silences the array
after the last step, so that the marker loss retrains and the lanes find no
boundary, and expects training to search again (two new searches in 12,000
cycles). A copy of ``link_train`` without the re-search failed it::

  FAIL 563017000: lock time-out: 0 new searches in 12,000 cycles without lock

The top-level CI suite of variant A on this tree (with other units' changes
in progress) passed 29 tests with 4 known misses, and failed
``test_link_right_reset_first_cycle[A]`` ("return pair: message rejected:
type: unknown type 0x38"). It passes with the ``clk_rst`` of ``82fa1c5`` and
in variant B. The right-side reset empties the return-pair crossing and cuts
the word on the pair, and the array model rejects the cut word when it is
not an idle word, so the outcome depends on where the reset lands. The new
reset tree releases the core two to three cycles later after ``reset_n``,
which moved it. A restart of the serializer on the crossing's busy flag was
tried and gave "unknown type 0x00" instead, so it was not kept.

The MAC testbench fails on Verilator seed 4 ("sof inside a frame") with the
new ``clk_rst``. Its receive monitor keeps a frame open through a core
reset, although the RX FIFO drops a frame that is being read. With the
monitor clearing its frame state in reset, Icarus and seeds 2 to 6 pass.

Not run
-------

* Place and route of the whole image, so the right SCLK and ``clk_core``
  figures of the device are unknown.
* The top-level testbench.
* Hold, which nextpnr-ecp5 0.11.1 does not report.
