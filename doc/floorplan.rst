Floorplan
=========

The shell is placed once, and both variants use its sites. One placement of
variant A (its committed seed, the project LPF, static placer) fixes the site of every
shell cell, and every place-and-route run of both variants, on every seed,
binds the shell cells to those sites before it places the core. The core is
placed freely around them, so variant B's extra block RAM moves only core
logic. No placement region is applied to the core or to the shell in these
runs, for the reasons given under Regions below.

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

One shell netlist
-----------------

A site lock can bind only cells with the same name and type in both
netlists. ``plasencia_top`` therefore holds two instances:
``plasencia_shell`` (``shell``), which takes no parameter, and
``plasencia_core`` (``core``), which takes ``CONNECTIONS_PER_PORT``. The
core drives the variant's constants into the shell as data: the ring
mapping of ``sdram_ctrl`` (``small_rings``) and the identification and
window default of ``reg_bus`` (``connections_per_port``, ``ring_bits``,
``window_default``).

The flow synthesizes the shell once, from ``rtl/common``, ``rtl/shell`` and
``plasencia_shell.sv`` alone (``build/flow/shell/synth.json``). Each variant
is then synthesized with the shell as a black box, and
``flow/merge_shell.py`` puts the shell module into the variant's netlist,
which gives the hierarchical ``build/flow/<variant>/synth.json`` that
nextpnr reads. nextpnr-ecp5 0.11.1 flattens it on reading and names every
shell cell ``shell.`` followed by its name in the shell netlist, so the
shell cells of both variants have the same names and types. The pads are
not inserted by Yosys (``synth_ecp5`` inserts none on ECP5), and nextpnr
adds them on the top-level ports as before, named after the port
(``sdram_a[3]$tr_io``).

Constants that cross the boundary are not propagated into the shell, so the
shell keeps the logic that both mappings and both identification values
need. No LUTs were counted for this separately.

Lock placement
--------------

The shell is placed by the committed seed of variant A
(``COMMITTED_SEED_A``). Variant B's core routes around that shell with less
wire to spare than A's, so a shell whose clocks meet with a few percent in A
can miss in B. The committed seed of A is therefore chosen for the margin of
its shell clocks as well as of ``clk_core`` (run record Tenth place and
route, where B bound to a shell with 4 % of ``clk_tx`` margin missed that
clock on six of eight seeds). Every seed of variant A is placed and routed without
the lock and with the hook ``flow/floorplan.py``, which holds the logic of each
link side in a rectangle beside its pins and edge clock: the right side
(``shell.link.right``, ``shell.link.return_tx`` and the right clock monitor
and reset, about 1,660 logic cells) in x 110 to 124, y 44 to 80, and the
left side (``shell.link.left`` and the left clock monitor and reset) in
x 2 to 16, y 44 to 80. Without them the static placer spreads a side over
the device, and its SCLK misses 150 MHz on the reset copies of its lanes
(``runs/pnr_second.rst``, ``runs/pnr_sixth.rst``, ``runs/pnr_seventh.rst``).
``scripts/shell_lock.py write`` then writes one line
per shell cell of that routed design, with its name, type and site, to
``build/flow/shell.lock``. A carry cell that the packer adds
(``$nextpnr_CCU2C_<n>``) has a number that differs between netlists, so it is
named by the nearest named cell of its chain and its distance from it.

The lock is taken from a routed design whose every clock is met, so the
shell paths that it fixes are known to close. It therefore depends on the
core of variant A as well as on the shell netlist and the LPF, and any
change of either is placed and closed again in both variants. It is a build
product and is not committed. ``SHELL_LOCKED=0`` places variant B as
variant A is placed.

Applying the lock
-----------------

Every run of ``flow-pnr-B`` passes the lock to the hook
(``FLOORPLAN_LOCK_IN``), which binds each shell cell to its site with user
strength after packing and before placement: the I/O cells, IOLOGIC and
gearing, the PLLs, global buffers, edge clock cells and dividers, the block
RAMs of the MAC FIFOs, the link frame buffer and the SDRAM controller, and
every logic cell of the MACs, ``link_rx``, ``sdram_ctrl``, ``reg_bus``,
``clk_rst`` and the MDIO masters. A carry chain or a distributed RAM is
bound whole. The hook stops the run if any shell cell is missing from the
lock, has another type, or finds its site taken or its slice illegal, so a
run never goes on with a partial lock.

Slice partners
--------------

A flip-flop whose data pin (``DI``) is driven by a LUT must sit in that
LUT's slice half, because ``DI`` is reached only from the LUT output of the
same half. The packer joins the two into one placement group with the LUT as
its root. When a shell LUT feeds a core flip-flop this way, the lock binds
the root alone, and the static placer of nextpnr-ecp5 0.11.1 then treats the
group as fixed and leaves the flip-flop without a site, without a message.
The router stops later on an assertion (``bel != BelId()``). In the other
direction, a locked shell flip-flop whose LUT is in the core is moved with
its LUT by the placer, which breaks the lock.

After the shell cells are bound, the hook therefore binds every core cell
that shares a slice half with a locked cell through ``DI`` (the slice
partner) on that half: the flip-flop beside its LUT (``K0`` with ``FF0``,
``K1`` with ``FF1``), or the LUT beside its flip-flop. The site follows from
the lock, so the lock holds no core cell. The run stops if the partner's
site is taken or the slice becomes illegal, for example because the
partner's clock, clock enable or set/reset differ from those of the other
flip-flop of the slice.

The synthesized netlists of both variants have 45 shell output bits that
are driven by a LUT (listed under Boundary below), and one of them feeds a
core flip-flop on ``DI``:

.. list-table:: Slice partners of shell cells
   :header-rows: 1

   * - Shell LUT
     - Shell output
     - Core flip-flop
   * - ``shell.sdram_ready_LUT4_Z``
     - ``sdram_ready``
     - ``core.ports[3].scheduler.ring_held_TRELLIS_FF_Q``

No shell flip-flop takes its data from a core LUT.

Where a LUT output feeds several flip-flops, the packer gives ``DI`` to
one of them and ``M`` to the others, and the choice can differ between the
variants although the shell netlist is the same. In variant B five shell
flip-flops of the SDRAM retention and return FIFOs take ``DI`` from a LUT
that the lock places in another slice half, so the router cannot reach
them (``Failed to find a route for arc 1 of net
shell.sdram.retention[1].fifo.wr_pointer_after[6]``). The hook moves the
data of such a flip-flop from ``DI`` to ``M`` (``SD`` 0), which the
general routing reaches, and leaves its site as the lock gives it. Only the
data pin of the flip-flop changes, so the logic is the same.

A second hook,
``flow/place_leftovers.py`` (``--pre-route``), stops the run with the names
of any cells that are left without a site, so such a case is reported at the
end of placement and not as a router assertion.

Boundary
--------

.. list-table:: Shell outputs driven by a LUT, both variants
   :header-rows: 1

   * - Port
     - Bits
   * - ``settings``
     - 16
   * - ``tx_ready``
     - 4
   * - ``retain_ready``
     - 4
   * - ``fetch_ready``
     - 4
   * - ``sdram_ready``
     - 1
   * - ``link_up``
     - 1
   * - ``return_valid``
     - 4
   * - ``return_word``
     - 10
   * - ``return_error``
     - 1

The other shell output bits come from flip-flops (1,322), the output
registers of the pins (54), a PLL (1) and constants (4).
``scripts/shell_lock.py boundary`` lists these bits and the slice partners
of a merged netlist.

Checks
------

``make flow-netlist-check`` (CI) compares the shell module of the two
synthesized netlists and fails on any cell name, cell type or port that
differs. ``make flow-lock-test`` (CI) sees it fail on a renamed and a
retyped cell (``tests/cases/flow``), and sees the placement compare fail on
a shell cell moved by one row. ``make flow-shell-check`` compares the shell
sites of the routed designs of the committed seeds of variant A and B, and fails on any
cell that is missing from one of them or sits on another site.

``make flow-partner-test`` (CI) runs the lock on a small design
(``tests/cases/flow/slice_partner.sv``) in which a shell LUT is the only
source of a core flip-flop. It writes a lock from one placement, places
and routes again with the lock, and requires the partner to be bound and
every shell cell to keep its site. It then binds the LUTs of the lock
without their partners (``tests/cases/flow/bind_lut_alone.py``) and
requires ``flow/place_leftovers.py`` to stop the run on the unplaced
flip-flop.

Regions
-------

Neither placer of nextpnr-ecp5 0.11.1 places the present netlists with
regions on the shell and the core. The static placer spreads cells without
regard to regions and then moves every cell that lies outside its region
in its strict legalization, which had not finished after 22 to 64 minutes,
and the heap placer's legalizer stopped on carry chains
(``runs/pnr_floorplan.rst``). The one small region of the lock placement
(1,681 cells) legalized with the rest of the design in the normal run time
(``runs/pnr_shell_lock.rst``). The corridor regions of the earlier floorplan
are not applied, and the core is free to use every site that the shell does
not take.

The SDRAM command and address registers (``COMMAND_STAGES`` of the
specification's ``sdram_ctrl`` chapter) are placed by the lock placement
like any other shell cell.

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
  the shell site lock.
