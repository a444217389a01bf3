Floorplan
=========

The shell sits on the device edges next to its pins, the core fills the
middle, and three corridors are kept free of core logic so that the link
sides and the SDRAM reach the core without detours. Both variants use the
same regions, and the shell placement of one placement run is bound in every
run of both variants, so Variant B's extra block RAM changes only the core.

Device grid
-----------

nextpnr-ecp5 places the LFE5U-85F on a grid of 127 columns by 96 rows of
tiles (x 0 to 126, y 0 to 95). The architecture plan's 126 by 95 are the
largest coordinates. The grid holds:

* logic tiles in x 2 to 124 and y 2 to 93, except the block rows, 10,455
  tiles of 8 LUT4 each (83,640 LUT4),
* block RAM (DP16KD) in rows 22, 46, 70 and 82, 52 sites per row at x 4 to
  120 (208 sites),
* multipliers in rows 10, 34 and 58 (156 MULT18X18D), which the design does
  not use,
* I/O on x 0, x 126, y 0 and y 95,
* the PLLs in the corners: EHXPLL_UL at X1/Y4, EHXPLL_UR at X125/Y4,
  EHXPLL_LL at X2/Y94 and EHXPLL_LR at X124/Y94,
* the edge clock cells of the left and right banks at y 46 and 47 (ECLKSYNC
  cells of banks 7 and 2 at y 46, of banks 6 and 3 at y 47, CLKDIVF at y 46),
* global buffers (DCCA) at x 3 and x 123 on y 46, and at x 67 on y 0 and
  y 95.

These counts were read from the nextpnr database through its Python
interface.

Pins on the grid
----------------

.. list-table:: Banks on the grid
   :header-rows: 1

   * - Bank
     - Edge
     - Span
     - Used for
   * - 0, 1
     - top (y 0)
     - x 4 to 65, x 69 to 121
     - SDRAM DQ and DQM
   * - 7
     - left (x 0)
     - y 11 to 44
     - RGMII 0 and 1, transmit on y 14 to 20, receive on y 38 to 44
   * - 6
     - left (x 0)
     - y 47 to 92
     - link left on y 47 to 74, QSPI, ``clk_ref``, ``reset_n``, ``irq_n`` on
       y 83 to 92
   * - 2
     - right (x 126)
     - y 11 to 44
     - RGMII 2 and 3, same rows as bank 7
   * - 3
     - right (x 126)
     - y 47 to 92
     - link right on y 47 to 74, return pair on y 77
   * - 8
     - bottom (y 95)
     - x 4 to 18
     - ``sdram_a[12:6]``, boot flash
   * - 4
     - bottom (y 95)
     - x 107 to 121
     - SDRAM clock, command, bank and ``sdram_a[5:0]``

The SDRAM command pins are in the two bottom corners, the whole height of the
device (95 rows) away from the data pins and the controller at the top. That
is the longest path of the shell.

Regions
-------

Rectangles are inclusive tile coordinates. A rectangle on row 22 adds only
the block RAM sites of that row. The LUT4 and EBR columns count the sites
that the region holds, and a corridor's sites count in the region of the
shell unit that may use it.

.. list-table:: Shell regions
   :header-rows: 1

   * - Region
     - Rectangles
     - LUT4
     - EBR sites
     - Contents
   * - ``mac_left``
     - x 2 to 11, y 2 to 45, and row 22 at x 12 to 19
     - 3,280
     - 8
     - ``rgmii_mac`` 0 and 1, MDIO master 0, clock monitors and resets of
       RXC 0 and 1
   * - ``mac_right``
     - x 115 to 124, y 2 to 45, and row 22 at x 107 to 114
     - 3,280
     - 7
     - ``rgmii_mac`` 2 and 3, MDIO master 1, clock monitors and resets of
       RXC 2 and 3
   * - ``link_left``
     - x 2 to 4, y 47 to 78, and the left link corridor
     - 1,104
     - 1
     - ``link_rx`` left side (lanes, FIFO), left clock monitor and reset
   * - ``link_right``
     - x 122 to 124, y 47 to 78, and the right link corridor
     - 1,104
     - 0
     - ``link_rx`` right side and return-pair transmitter, right clock
       monitor and reset
   * - ``sdram_top``
     - x 22 to 104, y 2 to 6, row 22 at x 44 to 82, and the SDRAM corridor
     - 3,672
     - 17
     - ``sdram_ctrl`` except the command registers
   * - ``command_mid_left``, ``command_mid_right``
     - x 18 to 19 and x 107 to 108, y 40 to 45
     - 96 each
     - 0
     - first command register of each command pin
   * - ``command_left``, ``command_right``
     - x 10 to 13 and x 113 to 116, y 88 to 93
     - 192 each
     - 0
     - second command register of each command pin
   * - ``shell_centre``
     - x 52 to 76, y 60 to 85
     - 4,800
     - 20
     - ``link_rx`` framer, credit manager and training, ``reg_bus``, the
       rest of ``clk_rst``

.. list-table:: Corridors
   :header-rows: 1

   * - Corridor
     - Rectangle
     - LUT4
     - Open to
   * - link, left
     - x 5 to 28, y 47 to 48
     - 384
     - ``link_left`` (left FIFO read side)
   * - link, right
     - x 98 to 121, y 47 to 48
     - 384
     - ``link_right`` (right FIFO read side, return-pair FIFO)
   * - SDRAM
     - x 63 to 64, y 7 to 30
     - 352
     - ``sdram_top`` (retention, request and return FIFOs)

Every site outside the shell regions and corridors forms the region
``core``: 65,824 LUT4 and 155 EBR sites. The core units are not split into
smaller regions, because at the present fill any split leaves one of them
short of room.

Sizes
-----

The regions are sized on the synthesized netlists at commit ``47d98c3``
(``runs/pnr_floorplan.rst``), with each shell region near 80% full at most
so that the placer keeps some freedom, and the corridors narrow, because
every site that a corridor withholds from the core raises the core fill.

.. list-table:: Fill of the regions (TRELLIS_COMB against LUT4 sites)
   :header-rows: 1

   * - Region
     - Variant A
     - Variant B
     - Sites
   * - ``mac_left``
     - 2,754 (84%)
     - 2,899 (88%)
     - 3,280
   * - ``mac_right``
     - 2,702 (82%)
     - 2,649 (81%)
     - 3,280
   * - ``link_left``
     - 551 (50%)
     - 549 (50%)
     - 1,104
   * - ``link_right``
     - 874 (79%)
     - 878 (80%)
     - 1,104
   * - ``sdram_top``
     - 2,923 (80%)
     - 2,950 (80%)
     - 3,672
   * - ``shell_centre``
     - 4,081 (85%)
     - 3,541 (74%)
     - 4,800
   * - ``core``
     - 63,099 (95.9%)
     - 64,926 (98.6%)
     - 65,824

The counts include the carry cells that the packer adds (3,462 in Variant
A), because they take LUT4 sites like any other. The command regions hold 20
flops each way. Block RAM fits everywhere: the shell takes 28 sites (4 in
each MAC region, 8 in ``sdram_top`` and 12 in ``shell_centre``), and the
core needs 80 (A) and 84 (B) of its 155.

At the specification's budget of 48,700 LUTs the shell is about 14,500 LUTs
and the core about 34,200, which would leave the core region 52% full. The
present netlists are 45% above that budget, so the core region is nearly
full, the shell regions cannot grow, and every corridor site is taken from
the core. When a netlist needs more than a region
holds, the floorplan script stops before placement with its fill table.

SDRAM command path
------------------

``sdram_ctrl`` has two fabric registers between its engine and the IOLOGIC
of each command, bank and address pin (``COMMAND_STAGES`` in its
specification). The first is placed in ``command_mid_left`` or
``command_mid_right`` near y 43, the second in the corner region next to
the pin, so each register-to-register step covers about 45 rows of the
95-row path in one 7.5 ns cycle. DQ, DQM and the DQ enable registers stay in
``sdram_top`` next to their pins. The netlist names of the two stages do not
say which stage a flop belongs to, so the script finds them from the
connections: the flop that drives the IOLOGIC of a command pin is the
second stage, and the flop that drives its data input is the first. The side
of the pin's site chooses between the left and right regions.

The 150 MHz link logic and the 133 MHz SDRAM logic reach the core only
through these pipelines and the FIFOs of the clock and reset plan.

How the regions are applied
---------------------------

nextpnr-ecp5 0.11.1 has no region statement in its LPF reader, so
``flow/floorplan.py`` applies the regions through the Python interface
(``--pre-place``), after packing and before placement:

1. It creates one region a row of the shell table and the region ``core``
   with ``ctx.createRectangularRegion`` and adds every logic and block RAM
   site to the regions that hold it with ``ctx.addBelToRegion``. A corridor
   site goes to the shell region that may use it and to no other.
2. It constrains every TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW and DP16KD cell
   with ``ctx.constrainCellToRegion``: a shell cell, chosen by the instance
   name of the top level that its packed name starts with, to its shell
   region, and every other cell to ``core``.
3. It counts the cells and sites of every region, prints the table, and stops
   the run if a region is over capacity.

nextpnr cannot exclude cells from an area, so the corridors are kept free by
the second step: every core cell is held in ``core``, which does not contain
them. The carry cells that the packer adds at the ends of carry chains
(``$nextpnr_CCU2C_``) have no instance name. Each takes the region of the
nearest named cell of its chain, because such a cell can be the root of the
chain and both placers search for sites around the root. Left unconstrained,
they stopped the heap placer ("Unable to find legal placement for cell
'$nextpnr_CCU2C_1493$CCU2_COMB0'") and kept the static placer's legalizer
busy for more than 30 minutes (``runs/pnr_floorplan.rst``).

The I/O cells, PLLs, edge clock cells and gearing cells are placed by the
LPF and by ``(* BEL *)`` attributes in the RTL, and need no region. For
trials, ``FLOORPLAN_SHELL_ONLY=1`` constrains the shell cells alone and
leaves the core cells free.

Placement with the regions
--------------------------

No placement of the present netlists has completed with the regions. Both
placers of nextpnr-ecp5 0.11.1 spread the cells without regard to regions and
only move them into their regions when they legalize:

* The static placer's strict legalizer searches outwards from each cell's
  spread location until it finds a free site in the cell's region. Without
  regions it legalized the 87,332 cells of Variant A in under 2.5 minutes.
  With the regions it had not finished after 64 minutes (Variant A, core
  region 95.9% full), 43 minutes (Variant B, 98.6%) and 22 minutes (Variant
  A with only the shell constrained), when the runs were stopped.
* The heap placer's strict legalizer centres its search on the spread
  location and clamps the search window to half the width and height of the
  region, so a cell that the spreading left further outside its region than
  that never finds a site. It stopped with "Unable to find legal placement"
  on a carry chain of ``clocks.rx_monitor[1]`` in ``mac_left``.

The release runs therefore place without regions, and ``make flow-pnr-A
FLOORPLAN=1`` applies them and the shell lock below. The make rules stop
every nextpnr run after ``PNR_LIMIT`` (3 hours) and count it as failed, so a
placement that cannot legalize ends the flow instead of running on.

Shell site lock
---------------

Both variants must have one shell placement. It is made once: variant A is
placed with seed 1 and the floorplan, and ``scripts/shell_lock.py write``
writes the site of every shell cell (the MACs with their FIFOs, ``link_rx``,
``sdram_ctrl``, ``reg_bus``, ``clk_rst``, the MDIO masters, the I/O cells and
the global buffers) to ``build/flow/shell.lock``, one line per cell with its
name, type and site. A packer carry cell is named by the nearest named cell
of its chain and its distance from it. Every place-and-route run of both
variants, on every seed, then binds these cells to the same sites before
placement (``FLOORPLAN_LOCK_IN``, with ``FLOORPLAN=1``). A carry chain or distributed RAM is bound
whole or not at all, and a binding that leaves its slice illegal is undone.

The lock file is a build product of that placement run, and the runs of both
variants depend on it in the make rules. It is not committed, because it is
valid only for the netlist that it was made from: every change to the RTL
renames cells in the flattened netlist, so a committed lock would be stale
after the next synthesis and would bind nothing or the wrong cells. The make
rule remakes it whenever the netlist, the LPF or the floorplan script
changes, through the content cache of the flow.

``scripts/shell_lock.py compare`` reads two placed or routed designs and
fails on any shell cell that is present in only one of them, or on another
site. ``make flow-shell-check`` runs it on seed 1 of both variants.

Only cells with the same name and type in both netlists can be bound. Yosys
flattens the design before it maps it, so the names of shell logic depend on
the logic around it and on ``CONNECTIONS_PER_PORT``, which ``sdram_ctrl`` and
``reg_bus`` take as a parameter. At commit ``47d98c3`` 13,950 of the 23,544
shell cell names of Variant A also exist in Variant B
(``runs/pnr_floorplan.rst``). The compare check therefore fails until the
shell is synthesized to the same netlist in both variants.

No placement with the lock has completed yet. With a lock made from Variant
A itself, every shell cell was bound and the placer legalized the rest in
minutes, but its annealing refinement then stopped on an assertion
(``slot == nullptr``), probably because a packer macro holds cells that the
script does not bind with it (``runs/pnr_floorplan.rst``).

Locked sites
------------

These are the same in both variants, and a change to any of them closes both
again:

* every port on its pin, by ``LOCATE`` in the LPF, and with it the IOLOGIC
  of the pin, its IDDRX1F, ODDRX1F, IDDRX2F, ODDRX2F, DELAYF and DELAYG,
* ``pll_tx``, ``pll_core`` and ``pll_sdram`` at EHXPLL_LL, EHXPLL_LR and
  EHXPLL_UL, by ``(* BEL *)`` attributes,
* ECLKSYNCB at X0/Y47/ECLKSYNC0_BK6 and X126/Y47/ECLKSYNC0_BK3, CLKDIVF at
  X0/Y46/CLKDIV0 and X126/Y46/CLKDIV0, by ``(* BEL *)`` attributes,
* the global buffers, the shell's block RAMs and every other shell cell, by
  the shell site lock, and within their regions by the floorplan script.
