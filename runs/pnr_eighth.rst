Eighth place and route: release run with variant B bound to the shell of A
==========================================================================

This run placed and routed commit ``6b886b8``, which adds to the RTL of
``runs/pnr_seventh.rst`` the registered parser verdict and allocator
release (``runs/ooc_core_paths.rst``) and the planned reassembly take
(``runs/ooc_capsule_take.rst``). Each link side was held at its own edge
(``FLOORPLAN_LINK_SIDES=1``). In a clean clone with an empty build folder,
``make -k -j8 flow-pnr-A PNR_LIMIT=110m SEEDS="1 2 3 4 5 6"`` placed
variant A freely. Seed 4 met every clock and became the committed seed of
A, and ``make -k -j8 flow-pnr-B COMMITTED_SEED_A=4 PNR_LIMIT=110m SEEDS="1
2 3 4 5 6"`` then wrote the shell lock from its routed design and placed
every seed of B with it. A second clean clone placed B freely
(``SHELL_LOCKED=0``) beside the A run, for comparison. nextpnr-ecp5 0.11.1
ran with ``--placer static`` and router1, with CI runs, simulations and
out-of-context runs on the machine (load 8 to 40 on 15 cores).

Synthesis
---------

53,062 LUT equivalents in A and 53,478 in B (LUT4 44,464 and 44,784, FF
46,007 and 46,087), 116 and 140 EBR, 364 and 223 below ``49f768d``.

Results
-------

.. list-table:: Achieved frequency in MHz after routing
   :header-rows: 1

   * - Run
     - ``clk_core`` (90)
     - ``clk_tx`` (125)
     - ``clk_sdram`` (133.33)
     - left SCLK (150)
     - right SCLK (150)
     - Every clock and hold
   * - A 1
     - 68.4
     - 139.0
     - 142.5
     - 208.2
     - 246.8
     - no
   * - A 2
     - 87.8
     - 150.8
     - 153.9
     - 223.2
     - 265.2
     - no
   * - A 3
     - 86.2
     - 143.6
     - 135.2
     - 261.4
     - 240.7
     - no
   * - A 4 (committed)
     - 93.5
     - 147.8
     - 149.5
     - 231.2
     - 225.9
     - yes
   * - A 5
     - 83.3
     - 124.1
     - 158.3
     - 211.0
     - 230.9
     - no
   * - A 6
     - 82.1
     - 138.9
     - 150.0
     - 246.4
     - 250.7
     - no
   * - B 1, locked
     - 85.1
     - 151.1
     - 149.7
     - 231.2
     - 244.3
     - no
   * - B 2, locked (committed)
     - 93.6
     - 148.7
     - 151.3
     - 231.5
     - 243.8
     - yes
   * - B 3, locked
     - 83.6
     - 146.5
     - 141.7
     - 238.3
     - 257.4
     - no
   * - B 4, locked
     - 85.6
     - 151.8
     - 145.6
     - 233.6
     - 260.4
     - no
   * - B 5, locked
     - 90.1
     - 142.9
     - 152.3
     - 230.0
     - 225.9
     - yes
   * - B 6, locked
     - 84.3
     - 150.2
     - 147.4
     - 231.2
     - 260.4
     - no
   * - B 1, free
     - 81.1
     - 123.9
     - 154.4
     - 223.1
     - 238.0
     - no
   * - B 2, free
     - 86.2
     - 127.8
     - 149.5
     - 214.4
     - 214.4
     - no (``rgmii_rxc[0]`` 96.8)
   * - B 3, free
     - 90.5
     - 132.9
     - 140.5
     - 223.2
     - 237.5
     - yes
   * - B 6, free
     - 88.3
     - 140.3
     - 137.5
     - 234.1
     - 221.3
     - no

Every seed of A and every locked seed of B routed (router1 2,025 to 2,885
s). Free B seeds 4 and 5 were stopped by the limit with arcs left, and free
seeds 1 and 2 took 5,094 and 5,261 s of router1.

Variant B meets the release check: its committed seed 2 and seed 5 meet
every clock with no hold violation (``scripts/pnr_summary.py``: "variant
B: timing met on seed2 and seed5"). Variant A does not: only its committed
seed meets every clock, and the other five miss ``clk_core`` (68.4 to
87.8 MHz), seed 5 also ``clk_tx``. ``make flow-shell-check
COMMITTED_SEED_A=4 COMMITTED_SEED_B=2`` passed, the first shell comparison
of two routed designs: 27,457 shell cells, all on the same site. The
crossing check passed every seed of both variants (1,371 crossing arcs, no
failure), and ecppack packed every seed. The RXCs (137 to 188 MHz), both
pad clocks (644 MHz or more) and both SCLKs were met on every routed seed
except free B seed 2, whose ``rgmii_rxc[0]`` path from the receiver to its
FIFO block RAM crossed 60 tiles. The locked seeds carry the shell of A
seed 4, so every shell clock met in all of them.

The summary of A reports seed 2 as unreadable. After the run, ``make
flow-pnr-A`` was started again to print the summary, and it placed seed 2
anew, because a seed that misses a clock leaves no stamp; it was stopped,
but had already overwritten ``pnr.log``. Its report, routed design and
bitstream are those of the run, and its figures above were read from the
summary taken before.

The worst ``clk_core`` paths are still routing across a stretched
placement. ``conn_state``'s ``request_open`` register, whose ready leaves
for ``capsule_queue`` and whose next value takes that unit's valid back
through ``source_next``, was worst on three seeds of A::

   A 4 core.ports[1].connections.request_open -> request_open       1.94 ns logic, 8.75 ns routing
   A 5 core.ports[0].builder.spare_valid -> spare_valid             1.48 ns logic, 10.53 ns routing
   B 3 core.ports[3].scheduler.retain_owed -> sdram retention FIFO  1.50 ns logic, 10.46 ns routing
   B 1 core.ports[2].connections.microcode -> x_pick                4.73 ns logic, 7.02 ns routing

``placement_A.png`` shows A seed 4 and ``placement_B.png`` B seed 2, with
the two link side rectangles outlined.

Other checks of this RTL
------------------------

``make netlist-smoke-A`` ran ``test_smoke`` on the synthesized netlist of
A and passed, and the cell models agreed with the RTL over 9,997 cycles
under Icarus. The stage failed on the settings check, because ``DP16KD``
``WRITEMODE_B="NORMAL"`` is not in the cell check. ``make top-icarus``
passed (``test_no_unknown_after_reset``). Not run: ``netlist-smoke-B``,
coverage, the full-size suite, ``make handoff-check-A``, hold at a fast
corner.
