Floorplan, shell lock and crossing check, first trials
======================================================

The floorplan of the floorplan document was applied to both variants with
``flow/floorplan.py`` on the netlists of commit ``47d98c3`` (the netlists of
``pnr_first.rst``), with nextpnr-ecp5 0.11.1, ``--placer static``, seed 1. The
shell site lock and the crossing check were first run on small inputs and on
the earlier unfloorplanned placement. Results of the trial placements and
routes are below, with what stopped them.

Region fill
-----------

The floorplan script prints the fill of every region before placement. The
first region sizes, those of the earlier floorplan document (27,304 LUT4 of
shell regions, 7,808 of corridors), left the core region 57,768 LUT4 for
60,335 core LUT4 in Variant A, so the script stopped the run. The regions
were resized to the netlists, with the shell regions near 80% and the
corridors two tiles wide. The final table of Variant A (``fill.txt``)::

    region             LUT4 need/have    FF need/have      RAMW need/have   EBR need/have
    mac_left              2754/3280       2265/3280          0/410           4/8
    mac_right             2702/3280       2255/3280          0/410           4/7
    link_left              551/1104        504/1104          8/138           0/1
    link_right             874/1104        704/1104         10/138           0/0
    sdram_top             2923/3672       2047/3672         56/459           8/17
    shell_centre          4081/4800       2110/4800         12/600          12/20
    core                 63099/65824     44071/65824       584/8228         80/155

Variant B needs 64,926 LUT4 in ``core`` (98.6%).

.. list-table:: Region sizing steps
   :header-rows: 1

   * - Step
     - Core LUT4 needed (A)
     - Core LUT4 sites
     - Result
   * - regions of the earlier document
     - 60,335
     - 57,768
     - stopped by the script, core over capacity
   * - shell regions near 80%, corridors three tiles wide
     - 60,343
     - 64,432
     - strict legalization not finished after 31 minutes
   * - packer carry cells constrained with their chains
     - 63,099
     - 64,432
     - 97.9%, regions made smaller
   * - corridors two tiles wide, link strips three columns
     - 63,099
     - 65,824
     - 95.9% (B 98.6%), trial placement

Carry cells
-----------

The first placements left the carry cells that the packer adds to carry
chains (``$nextpnr_CCU2C_``, 3,462 LUT4 in Variant A) without a region. The
heap placer stopped with::

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1493$CCU2_COMB0' of type 'TRELLIS_COMB' after 33487365 attempts, check constraints and

and the static placer was still in its strict legalization of 87,332 cells
after 31 minutes, when it was stopped. Such a cell can be the root of its
chain, and both placers look for sites around the root while the other cells
of the chain must land in their region. The script now gives every carry cell
the region of the nearest named cell of its chain. That was needed, but it
did not change either result, as the trials below show.

Trial placements
----------------

Each trial ran with ``--placer static --seed 1 --no-route`` (or ``--placer
heap``) on the netlists of ``47d98c3``, the floorplan script as
``--pre-place`` hook, and at most two threads. None reached routing.

.. list-table:: Trial placements with the floorplan
   :header-rows: 1

   * - Run
     - Placer
     - Constrained cells
     - Result
   * - A
     - static, 2 threads
     - all, core 95.9%
     - strict legalization of 87,332 cells not finished after 64 minutes,
       stopped
   * - B
     - static, 2 threads
     - all, core 98.6%
     - strict legalization of 89,242 cells not finished after 43 minutes,
       stopped
   * - A, shell only
     - static, 2 threads
     - shell cells (``FLOORPLAN_SHELL_ONLY=1``)
     - not finished after 22 minutes, stopped
   * - A, heap
     - heap, 1 thread
     - all
     - failed twice on ``$nextpnr_CCU2C_1493$CCU2_COMB0`` after 33,487,365
       attempts, first without and then with a region on the carry cells
   * - B, heap
     - heap, 1 thread
     - all
     - failed on ``$nextpnr_CCU2C_1127$CCU2_COMB0`` after 94,002,365
       attempts
   * - A, no floorplan
     - static, 1 thread
     - none
     - global placement about 10 minutes, strict legalization of the same
       87,332 cells under 2.5 minutes, stopped in the annealing refinement

Both variants spend about 10 minutes in global placement, which ignores the
regions, and then the strict legalizer has to move every cell that the
spreading left outside its region. Without regions the same step takes
minutes. The failing heap chain belongs to ``clocks.rx_monitor[1]``, whose 24
carry cells all have the region ``mac_left``. The heap legalizer centres its
random search on the spread location and clamps the window to half the
region's width and height, so a cell spread more than that away from its
region is never placed.

Routers at this fill
--------------------

With no floorplanned placement, router1 and router2 were run side by side on
the unfloorplanned placement of Variant A from ``pnr_first.rst`` run 3
(``placed.json`` loaded with ``--no-pack --no-place``, one thread each, cut
after 45 minutes). The clock constraints sit on the nets before the global
buffers and are lost when a placed design is loaded without packing, so
``flow/placed_clocks.py`` puts them on the global nets again before routing.
The router choice is also stored in the placed design and overrides
``--router``, so each run got a copy with its own router setting.

.. list-table:: Routers on the same placement (Variant A, ``pnr_first.rst`` run 3)
   :header-rows: 1

   * - Router
     - Progress
     - When stopped (45 minutes)
   * - router1
     - 340,024 arcs to route; 205,040 remaining after 23 minutes and
       205,284 after 34 minutes, batches of 1,000 arcs taking 100 to 370 s
     - no further line for the last 11 minutes, 205,284 arcs remaining
   * - router2
     - overused wires 119,037 (iteration 1), 29,737 (iteration 8, the
       lowest), then rising every iteration
     - iteration 18, 63,969 overused wires

Excerpts::

    router1  Info:     185000 |    26898     158003 |  770   230 |    205284|     337.60    2067.50|
    router2  Info:     iter=8 wires=1503614 overused=29737 overuse=30154 archfail=NA
    router2  Info:     iter=18 wires=1609234 overused=63969 overuse=65628 archfail=NA

Neither router converged at this fill. Router2 got much further (about 25%
of its first overuse was left at its best iteration, against 60% of the arcs
for router1). Runs 1 and 2 of ``pnr_first.rst`` showed the same pattern on
their own placements. The cause turned out to be elsewhere: in all of these
runs ``clk_core``, ``clk_sdram`` and ``clk_tx`` had no global line and were
routed on general wires (``pnr_second.rst``). With the clocks on global
lines router1 routes the smaller netlists and router2 does not converge, so
the full runs keep the default router.

Shell site lock
---------------

``scripts/shell_lock.py write`` on the unfloorplanned placement of Variant A
(``pnr_first.rst`` run 3) wrote 24,262 shell cells, 706 of them packer carry
cells named by their chain. ``compare`` against the Variant B placement of
the same run::

    shell_lock: 24262 and 23833 shell cells, 375 on the same site, 33502 differences

Only 13,950 shell cell names of Variant A exist in Variant B, because Yosys
flattens the design before mapping and names the shell logic after the logic
around it. A dry run of the lock on Variant B (the floorplan script with
``FLOORPLAN_LOCK_IN``, stopped before placement) bound 13,797 shell cells,
found 10,003 without a match of name and type, and refused 21 whose site was
taken or whose slice would have been illegal.

The first version of the lock grouped a distributed RAM write port with only
one of its four RAM LUTs, so the second group found the write port's site
taken, and 544 shell cells of Variant A were refused against a lock made
from Variant A itself. The script now takes the four LUTs by the names that
the packer gives them, and the same run bound 24,250 cells and refused none.

A placement of Variant A with seed 2 then ran with this lock and no regions
(``--placer static --threads 2``). The lock bound 24,250 shell cells before
placement, and the strict legalization finished within a few minutes, like
the run without a floorplan. The annealing refinement then stopped nextpnr
after 15 minutes with::

    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)

The refinement tried to bind a cell to a site that was already taken. The
cause was not found in the time of this run. A likely one is a macro of the
packer that holds more cells than the script binds together (for example a
flop packed with a carry LUT), so that part of a macro is locked and the rest
is moved. No placement with the lock has completed, so the compare check has
not yet been run on two placed designs that used it.

The compare check failed on the planted input
``tests/cases/flow/shell_moved_b.json`` (one shell cell moved by one row) and
passed on ``shell_same_b.json`` (only a core cell moved). The region check
(``shell_lock.py regions``) failed on the unfloorplanned placement, with
41,786 of 131,758 constrained cells outside their regions, and on
``tests/cases/flow/core_in_corridor.json``.

Crossing check
--------------

No variant has routed, so ``scripts/check_crossings.py`` was tested on a
small design, ``tests/cases/crossings/crossing_pair.sv``: a ``cdc_fifo`` from
``clk_core`` (90 MHz) to ``clk_sdram`` (133.33 MHz) and a ``sync_bit`` from
``clk_sdram`` to ``clk_core``, placed and routed out of context
(``make flow-crossings-test``).

.. list-table:: Crossing check on the small design
   :header-rows: 1

   * - Input
     - Crossing arcs
     - Failures
     - Result
   * - clean design
     - 64
     - 0
     - pass
   * - ``-DUNSYNCHRONIZED`` (8 flops of ``clk_core`` taken into
       ``clk_sdram``)
     - 80
     - 16
     - fail, every planted flop found in the netlist and in the routed delays
   * - ``-DTHROUGH_LOGIC`` (an XOR of two ``clk_sdram`` flops in front of
       the ``sync_bit``)
     - 65
     - 4
     - fail, logic between the domains, found in the netlist, in the net
       delays and in the worst path of the clock pair
   * - report without ``detailed_net_timings``
     -
     - 1
     - fail
   * - report with empty timing sections
     -
     - 1
     - fail

The last case was found on the real design: a run with ``--no-route`` writes
the report's timing sections empty, and the first version of the check
passed it with no crossings. It now fails such a report.

The netlist part of the check (``--structure-only``, which is not a sign-off
check because it reads no delays) was run on the unfloorplanned placement of
Variant A. It found 903 crossing arcs and 18 that the clock and reset plan
does not allow:

.. list-table:: Crossings of the real design outside the plan
   :header-rows: 1

   * - Arcs
     - Path
     - Cause
   * - 8
     - ``clk_core`` to the link pad clocks (``link_l_clk``, ``link_r_clk``),
       into ``clocks.link_l_sync`` and ``link_r_sync``
     - ``clk_rst`` releases the link side resets on the 300 MHz forwarded
       clock, which also gets a global buffer, and not on ``clk_link_l`` and
       ``clk_link_r``
   * - 4
     - link pad clocks to ``clk_link_l`` and ``clk_link_r``, reset into
       ``link.left.sclk_reset`` and the side FIFO reset
     - the same reset then crosses into the 150 MHz side clocks
   * - 4
     - ``clk_core`` to ``clk_tx`` and ``clk_sdram``, into
       ``clocks.tx_sync`` and ``sdram_sync``
     - the core reset asserts these domains, which the crossing table of the
       plan lists only for the RXC and link domains
   * - 2
     - ``clk_core`` to ``clk_link_l`` and ``clk_link_r``,
       ``link.train.search`` into ``link.left.search_sync``
     - a two-flop synchronizer from the core into the link sides, not in the
       plan

Not run
-------

No routed full design exists, so the routed delays of the real crossings,
hold, and the shell compare on two routed variants were not checked.
