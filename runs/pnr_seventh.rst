Seventh place and route: link sides held at their edges, a locked variant B
===========================================================================

This run placed and routed commit ``49f768d``, which adds to the RTL of
``runs/pnr_sixth.rst`` the PHY status and MDC fixes (review cases U21 and
U22), a reset copy for each lane and for the crossing FIFO of each link
side, and a placement hook that holds the right link side in x 110 to 124,
y 44 to 80 (``FLOORPLAN_RIGHT_LINK=1``, 1,661 logic cells). ``make -k -j10
flow-pnr-A flow-pnr-B SHELL_LOCKED=0 PNR_LIMIT=110m SEEDS="1 2 3 4"`` ran in
a clean clone, nextpnr-ecp5 0.11.1 with ``--placer static`` and router1,
with simulations and out-of-context runs of other work on the machine
(load 9 to 15 on 15 cores, 40 for its last 20 minutes).

Two trials followed on the same netlists. Variant B seeds 1 and 2 were
placed with the shell bound to the sites of routed A seed 3
(``scripts/shell_lock.py write`` of its ``routed.json``, then the lock
hook and ``flow/place_leftovers.py`` as the locked make rule runs them),
and both variants were tried once with ``--placer heap``.

Synthesis
---------

53,426 LUT equivalents in A and 53,701 in B (LUT4 44,834 and 45,005, FF
45,969 and 46,049), 116 and 140 EBR, within 60 LUT equivalents of
``fc5dfb2``.

Results
-------

.. list-table:: Achieved frequency in MHz after routing
   :header-rows: 1

   * - Run
     - ``clk_core`` (90)
     - left SCLK (150)
     - right SCLK (150)
     - ``clk_tx`` (125)
     - ``clk_sdram`` (133.33)
   * - A 1
     - 82.2
     - 181.7
     - 229.9
     - 144.3
     - 163.0
   * - A 2
     - 79.8
     - 171.8
     - 254.5
     - 152.8
     - 154.4
   * - A 3
     - 87.1
     - 171.4
     - 234.0
     - 144.9
     - 142.4
   * - A 4
     - 81.2
     - 192.1
     - 252.2
     - 122.8
     - 134.4
   * - B 1
     - 82.9
     - 198.7
     - 245.6
     - 154.5
     - 137.9
   * - B 2
     - 92.0
     - 142.0
     - 248.8
     - 148.0
     - 166.4
   * - B 1, shell of A 3
     - 80.6
     - 171.3
     - 241.1
     - 152.4
     - 144.2
   * - B 2, shell of A 3
     - 88.2
     - 170.2
     - 241.1
     - 150.9
     - 144.3

B seed 3 was stopped by the limit with 4,050 arcs left and B seed 4 was
stopped by hand at 70,881 arcs after 97 minutes, both routed under the
heaviest load. Router1 took 1,569 to 2,798 s on the others, the locked
seeds 1,960 and 2,113 s.

The right SCLK was met on every routed seed, with 230 to 255 MHz against
136 to 148 MHz on three seeds of the sixth run, and the right pad clocks
reached 693 to 758 MHz. Every routed seed passed the crossing check (1,371
crossing arcs, no failure), where two seeds of the sixth run exceeded the
bound from the right pad clock's reset synchronizer. Hold showed no
violation on any routed seed. The left side, not held, missed its SCLK on
B seed 2 (142.0 MHz): a lane reset copy drove lane 0's ``found_offset``
through 6.0 ns of routing. ``clk_tx`` missed on A seed 4 (122.8 MHz).

Both locked B seeds bound 27,445 shell cells of the lock (the other 12 are
placed by the LPF and the packer) with no cell refused, placed every other cell, routed, and matched the shell of
A seed 3 site for site (``scripts/shell_lock.py compare``: 27,457 shell
cells, 0 differences). Every shell clock was met. This is the first locked
design that routed; the runs of ``runs/pnr_shell_lock.rst`` took their lock
from an unrouted placement and routed before the core reset had its copies.

The heap placer stopped in both variants during legalization::

   ERROR: Unable to find legal placement for cell 'core.ports[2].connections.held_TRELLIS_FF_Q_229'
   of type 'TRELLIS_FF' after 10001 attempts

No seed met ``clk_core`` except free B seed 2. The worst paths are routing
across a stretched placement, in which one unit's cells lie 40 to 60 tiles
apart::

   A 1 core.ports[1].scheduler.retain_owed -> retain_valid (17,19) -> retain_owed (69,86)   1.04 ns logic, 11.13 ns routing
   A 2 core.ports[1].connections.request_open -> ordered_load -> source_next -> request_open 1.58 ns logic, 10.96 ns routing
   A 4 core.ports[2].builder.spare_valid -> take -> first_block                              1.48 ns logic, 10.83 ns routing
   B 1 core.ports[2].builder.spare_valid -> take -> first_block                              1.48 ns logic, 10.59 ns routing

Changes that followed
---------------------

The left link side is held at its own edge too (x 2 to 16, y 44 to 80,
``FLOORPLAN_LINK_SIDES=1``). The shell lock is written from the routed
committed seed of variant A, and every seed of variant B is placed with it.
The parser's frame verdict and the PDU allocator's release were registered
(``runs/ooc_core_paths.rst``) and the reassembly take planned a cycle ahead
(``runs/ooc_capsule_take.rst``).

Not run: ``make flow-shell-check`` through make (the comparison above was
run by hand on the trial), seeds 5 and 6, out-of-context runs of the link
sides.
