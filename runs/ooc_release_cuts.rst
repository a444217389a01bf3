Release cuts on the core clock paths
====================================

The release run of ``runs/pnr_eighth.rst`` (commit ``6b886b8``) met every
clock on one seed of variant A only. The worst ``clk_core`` path of each
failing seed of A was read from its ``pnr.log``:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_core`` MHz
     - Path
     - Logic, routing
   * - A 1
     - 68.4
     - ``ports[1].connections``: core reset copy, ``source_load`` of the
       request register, ``source_next``, to ``request_open``; the last net
       ran 3.27 ns from (39,55) to (3,85)
     - 1.94 ns, 12.67 ns
   * - A 3
     - 86.2
     - ``ports[0].parser``: ``decide_ip`` through nine LUTs of the 48-bit
       key compare to ``probe_found``
     - 2.66 ns, 8.94 ns
   * - A 5
     - 83.3
     - ``ports[0].builder``: ``spare_valid`` at (36,5), through the take
       decision at (31,81), back to ``spare_valid``
     - 1.48 ns, 10.53 ns
   * - A 6
     - 82.1
     - ``ports[1].connections``: ``request_open`` at (62,90), beside
       ``capsule_queue``, through ``source_next`` at (14,59) and back
     - 2.12 ns, 10.05 ns

The committed seed 4 (93.5 MHz) had the ``request_open`` loop as its worst
path too (1.94 ns logic, 8.75 ns routing). Seed 2's log was overwritten
(``runs/pnr_eighth.rst``). Three of the five paths are loops inside one
unit whose register is pulled away by readers in another unit or another
part of the same unit: ``request_open`` drives the three readies read by
``capsule_queue``, and ``spare_valid`` is read by the engine's take and by
the idle-state starts beside the slot refill.

Changes
-------

* ``conn_state``: ``capsule_queue`` holds each request valid until its
  ready, so every offer of the request register is taken. The cycle after
  an offer is now closed without reading the load (``request_open ==
  '0``), which is what the old rule gave whenever the offer was taken, and
  the readies leave from a kept copy (``request_ready``). A simulation
  assertion in the unit fails if an offer is not taken or the copies
  differ. Both registers carry ``keep``, and both load one next value:
  without ``keep`` on ``request_open``, synthesis merged the two into the
  kept copy (seen in the first synthesis of this change, 2,015 flip-flops
  instead of 2,018).
* ``rx_parser``: the lookup compares each entry's key in two registered
  halves of 24 bits and decides a cycle later, so a lookup ends at the
  latest 20 cycles after it starts (was 19).
* ``pdu_builder``: the engine's stall and take read a kept copy of the
  first spare slot's valid flag (``spare_here``), loaded as the flag is; a
  simulation assertion checks that the two never differ.

Results
-------

Each unit was placed and routed alone with ``make conn-ooc`` and ``make
builder-ooc`` (``flow/ooc/run_ooc.sh -f 120 -s "1 2"``, yosys
``synth_ecp5 -nowidelut`` on the unit):

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 / CCU2C / DPR16X4, FF
     - Fmax, worse of seeds 1 and 2 (target 120 MHz)
     - Worst path
   * - ``conn_state`` A
     - 1,315 / 71 / 52, 2,018
     - 132.08 MHz
     - microprogram output to ``r_y``
   * - ``conn_state`` B
     - 1,332 / 74 / 54, 2,026
     - 132.24 MHz
     - microprogram output to ``r_y``
   * - ``rx_parser``
     - 1,308 / 254 / 0, 1,483
     - 137.25 MHz
     - ``decide_state`` to ``in_ready``
   * - ``pdu_builder``
     - 1,965 / 47 / 4, 1,328
     - 130.41 MHz
     - ``word_index`` to the digest engine

In variant A's core netlist (``make flow-synth-A``), read with
``flow/start_depth.py``, the key halves are 5 and 4 LUTs deep from
``probe_entry`` and end at their own registers; ``probe_found`` is one LUT
from them. ``spare_here`` reaches the take in four LUTs and the engine's
state in seven, all inside the engine.

The unit benches (``make conn-test``, ``make conn-test-b``, ``make
builder-test``, ``make capsule-test``) passed on these changes with no
assertion message. The top-level CI suites (``make top-test-A``, 62 passed;
``make top-test-B``, 60 passed and its two listed misses) ran on the first
form of the ``conn_state`` change, in which synthesis could merge the two
request registers; the committed form differs only in how the two copies are
written, and ``make conn-test`` passed on it. The place and
route of the whole device is in ``runs/pnr_ninth.rst``.
