Hold analysis and the hand-off check
====================================

nextpnr-ecp5 0.11.1 checks hold in the timing analysis that follows routing,
and the place-and-route summary now reads that result per clock instead of
reporting hold as unchecked. The same record lists the combinational paths
through the units and across them, on netlists of commit ``82fa1c5``.

How nextpnr checks hold
-----------------------

The binary holds the string ``Hold/min time violations (showing 10 worst
paths)``. In the nextpnr source it is printed by the critical path log of
the timing analyser, after the critical path reports, and only when the
list of min-delay violations is not empty. The analyser computes that list
whenever it runs, but only the analysis after routing prints critical paths,
so that is the only hold report. No command line option turns it on or off.
Every violation is logged as an error, so nextpnr exits with an error unless
``--timing-allow-fail`` is given. The JSON report carries no hold figures.

The analyser checks every register input whose launch clock is the same net
as its capture clock, or a related clock. Two clocks are related when a walk
back through combinational cells finds one common driver, and their
clock-to-clock delay is the difference of the cell delays on that walk. The
hold slack is the least arrival time (routing into the launch clock pin,
least clock-to-output, least routing) minus the routing into the capture
clock pin and the hold time, plus the clock-to-clock delay. A slack of zero
or below is a violation. A global clock net has no routing delay into its
sinks, so a register pair on one global line has a slack of at least the
0.33 ns least clock-to-output less the 0.23 ns hold time of the reports
below, plus its route.

Because nothing is printed when every path passes, the summary
(``scripts/pnr_summary.py``) takes the critical path reports that follow the
last ``Routing complete`` line as the evidence that the analysis ran. A log
without them, or with a violation line that it cannot read, fails as not
checked. For every clock it prints the worst slack of the listed violations
or ``no violation``.

Planted case
------------

``tests/cases/hold/hold_pair.sv`` launches a register on a DCCA global clock
and captures it in the neighbouring column. With ``GATED_CAPTURE`` the
capture clock is that global ANDed with a pin, and ``place.py`` puts the gate
79 columns and 40 rows away, so the gated clock reaches the capture register long after
the data. The capture edge is later than nextpnr computes, since the route
from the global into the gate is not counted, so the violation is real and
larger than reported. ``make flow-hold-test`` runs both cases and then the
summary on each log, on a copy of the clean log cut after ``Routing
complete``, and with the wrong expectation on each case. It took 5 s.

.. list-table:: ``make flow-hold-test``, seed 1
   :header-rows: 1

   * - Case
     - nextpnr exit code
     - Hold lines in the log
     - Summary
   * - clean
     - 0
     - none, 3 critical path reports after routing
     - ``hold clk_capture: no violation``, passes
   * - gated capture
     - 1
     - 1 violation, slack -4.29 ns
     - ``hold clk_capture: worst slack -4.29 ns``, fails
   * - clean log cut after routing
     - 0
     - none, no critical path report
     - ``hold NOT CHECKED (no timing analysis after routing)``, fails

The planted violation as nextpnr prints it::

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge clk_global' -> 'posedge clk_capture':
    Info: clk-to-clk  0.18  0.18 Net  (20,40) -> (21,40)
    Info:   clk-skew -5.02 -4.84 Net  (20,40) -> (21,40)
    Info:   clk-to-q  0.33 -4.51 Source launch_TRELLIS_FF_Q.Q
    Info:    routing  0.46 -4.06 Net launch (20,40) -> (21,40)
    Info:       hold -0.23 -4.29 Source q_TRELLIS_FF_Q.M

Without the site binding the static placer puts the gate next to the
registers, and the slack was -0.20, -1.59 and -0.69 ns on seeds 1 to 3 and
positive on seed 4, which is why the case binds its cells. The target fails
when the case is built without the gate (``HOLD_DEFINES=``), because nextpnr
then exits with 0.

Release logs
------------

The summary was run on the logs of the release run at ``cd68d24``
(``runs/pnr_second.rst``) with ``python3 scripts/pnr_summary.py --variant A
<seed folders>`` and the same for B.

.. list-table:: Hold at ``cd68d24``
   :header-rows: 1

   * - Variant, seed
     - Critical path reports after routing
     - Hold violation lines
     - Clocks reported
   * - A, 1
     - 46
     - none
     - 11, each ``no violation``
   * - A, 2
     - 46
     - none
     - 11, each ``no violation``
   * - B, 1
     - 46
     - none
     - 11, each ``no violation``

No log has a clock-to-clock delay line, so nextpnr found no related clocks
in the design, and every clock is on a global line. The analysis therefore
covers same-clock register pairs only, and those pass by the 0.10 ns margin
above.

What the analysis does not see
------------------------------

- The insertion delay and skew of the global clock network, which nextpnr
  models as zero.
- Paths between unrelated clocks. Every PLL output and every pad clock is a
  driver of its own, so no pair of the design's clocks is related. These
  paths are clock crossings, and the crossing check and the clock and reset
  plan cover them.
- Paths from and to pins. Pads are start and end points without a clock, so
  no such path has a hold check, whatever DDR, gearing or delay cell sits in
  it. The I/O timing budgets cover RGMII, the link, the return pair, SDRAM
  and QSPI.
- A second corner. Hold uses the least clock-to-output of speed grade 8
  (0.33 ns against 0.40 ns for setup) and the routing delays that setup uses
  (0.46 ns on the planted route in both reports), with no fast corner and no
  derate.
- Clocks derived through logic. The clock-to-clock delay counts only cell
  delays, with the sign that makes a later capture clock look earlier, and
  leaves out the routing into the first cell. In scratch runs whose inputs
  were not kept, a capture clock behind four LUTs showed no violation, a
  launch clock behind four LUTs showed one of -2.88 ns although the launch
  edge is the later one, and a gated capture clock with 16 registers, which
  nextpnr promoted to a global line, showed no violation.

Summary before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Log
     - Before
     - After
   * - release run, every seed
     - ``hold violations not reported``, seed not met
     - ``no violation`` for each clock, with the count of path reports
   * - planted violation
     - the count only
     - worst slack of the capture clock, seed not met
   * - routing not finished
     - ``not reported``
     - ``hold NOT CHECKED``, seed not met

Hand-off check
--------------

``scripts/check_handoffs.py`` follows LUT4, CCU2C, LUT RAM read ports,
DELAYF and DCCA through a Yosys netlist, and flip-flops, block RAM, I/O and
clock cells end a path. A LUT level counts 1, a carry input counts 0. A unit
alone passes when no path leads from an input port to an output port, other
than those in an allowlist with a reason. On a whole design it lists the
longest register-to-register chains whose LUTs lie in two or more units,
with the net names on both sides of each hand-off.

The netlist of ``make flow-synth-A`` is flat, and after flattening a LUT is
named after any net it touches, so units are told apart only roughly there.
The figures below come from ``make handoff-check-A``, run in a ``git archive``
of ``82fa1c5`` with the files of this record added. It synthesizes a netlist
that keeps the hierarchy (``read_slang --keep-hierarchy`` and ``synth_ecp5
-noflatten``) in 407 s, checks each of the 28 unit instances and lists the
chains. The netlist has 48,363 LUT4 against 42,832 in the flat one, since no
logic is merged across units. Glue logic of the top level shows as ``top``, and that of one
port's generate block as ``ports[N]``.

.. list-table:: Units with input-to-output paths, variant A at ``82fa1c5``
   :header-rows: 1

   * - Unit
     - Paths
     - Deepest
   * - ``capsule_queue``
     - 1
     - ``rx_valid`` to ``rx_ready``, 4 levels
   * - ``link_rx``
     - 6
     - ``delivered_valid`` to ``window_ready``, 5 levels
   * - ``pdu_builder`` (each port)
     - 10
     - ``rst`` to ``overrun``, 4 levels
   * - ``tx_scheduler`` (each port)
     - 9
     - ``control_valid`` to ``reset_ready``, 3 levels
   * - ``frame_router``
     - 5
     - ``data_ready`` to ``payload_ready``, 3 levels
   * - ``conn_state`` (each port)
     - 3
     - ``teardown_valid`` to ``reuse_ready``, 2 levels

``rgmii_mac``, ``rx_parser``, ``sdram_ctrl``, ``reg_bus``, ``clk_rst`` and
``mdio_master`` have none.

.. list-table:: Longest chains across units, variant A at ``82fa1c5``
   :header-rows: 1

   * - Levels
     - Units
     - Hand-offs crossed
   * - 14
     - ``ports[3].connections``, top, ``link``, top, ``ports[1]``,
       ``ports[1].scheduler`` (47 more alike)
     - ``window_valid``, ``link.window_valid``, ``link.window_ready``,
       ``window_ready``, ``scheduler.wake_valid``
   * - 14
     - ``capsules``, ``ports[0].parser`` (11 more alike)
     - ``capsules.rx_ready`` into ``parser.out_ready``
   * - 13
     - ``link``, ``capsules``
     - ``link.command_ready``
   * - 13
     - ``link``, top, ``ports[0]``, ``ports[0].scheduler``
     - ``link.window_ready``, ``window_ready``, ``scheduler.wake_valid``
   * - 12
     - ``ports[3].connections``, ``capsules``
     - ``closed_valid``
   * - 12
     - ``ports[1].connections``, top, ``capsules``
     - ``window_valid``, ``capsules.window_valid``
   * - 11
     - ``link``, ``capsules``
     - ``link.link_up``
   * - 11
     - ``sdram``, ``ports[0].scheduler``
     - ``sdram.write_ready`` into ``scheduler.retain_ready``
   * - 11
     - ``ports[3].scheduler``, ``ports[3].connections``
     - ``query_valid``
   * - 10
     - ``router``, ``capsules``
     - ``router.lookup_valid``

The worst chain starts at the tail register of a port's window event FIFO,
passes the window fork of the top level into the link credit manager, comes
back as a window ready and reaches another port's scheduler as
``wake_valid``. On the flat netlist the deepest chains were 16 levels from
``capsules.reassembly`` into the parsers' deliver logic and 15 levels along
the same window path. ``make handoff-check-A`` fails on the 15 unit
instances above.

Variant B was synthesized the same way by hand, with
``CONNECTIONS_PER_PORT=128``. The same 15 unit instances have paths, and the
deepest chains are 14 levels, from the return pair's crossing FIFO through
``link.command_ready`` into ``capsules`` and along the window path above.

``make handoff-test`` runs the check on ``tests/cases/handoffs/pipeline.sv``,
four stages with registered readies and, with ``READY_THROUGH``, with the
ready passed through, as a unit alone, flat and hierarchical. It expects the
planted paths, accepts them with the allowlist, rejects a stale allowlist
entry, a flat netlist given to the per-unit mode, an unknown cell type and a
combinational loop, and took 7 s. It fails when the case is built without
the planted ready (``HANDOFF_DEFINES=``).

Not run
-------

Hold was not run on a netlist after ``cd68d24``, and ``handoff-check-A`` in
the working tree stopped at an elaboration error in RTL being edited at the
time. No hold figure covers a fast
corner or the global network's skew.
