First place and route of both variants
======================================

Both variants were placed on the full LFE5U-85F-8BG554C with the project LPF
and no allow-fail or allow-unconstrained option. Neither routed: the design
fills 92 to 97% of the logic cells, and both routers stalled or diverged on
congestion. No clock is met on the full device, and hold was not reached.
The figures below are the placer's timing estimates and the router's
progress when each run was stopped.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Outcome
   * - 1
     - ``38e3140``
     - ``nextpnr-ecp5 --placer static`` (default router), seeds 1 and 2,
       both variants, from ``make flow-pnr-A`` and ``flow-pnr-B`` rules
     - placed in about 15 minutes (SA placement 855 s); seed 1 routed 238,000
       of 342,833 arcs in variant A in 43 minutes and had slowed to about
       200 s a batch of 1,000 arcs; seed 2 of variant B had passed 8,000
       arcs in 32 minutes; all four stopped
   * - 2
     - ``47d98c3``
     - the same with ``--router router2``, seeds 1 and 2, both variants
     - placed (SA placement 900 s); overused wires fell from 117,778 to
       32,993 by iteration 10 and then grew to 69,056 (A) and 82,044 (B) by
       iteration 18; stopped
   * - 3
     - ``47d98c3``
     - ``--placer static --seed 1 --no-route``, both variants, for the
       placement pictures and estimates below
     - placed, not routed

Resources
---------

From run 3 (placement), against the specification's budget:

.. list-table::
   :header-rows: 1

   * - Cell
     - Variant A
     - Variant B
     - Device
   * - TRELLIS_COMB (LUT4 and carry halves)
     - 76,984
     - 78,392
     - 83,640
   * - LUT equivalents after synthesis (budget 48,700)
     - 70,834
     - 72,312
     -
   * - TRELLIS_FF
     - 53,996
     - 54,420
     - 83,640
   * - DP16KD (budget 114 / 138)
     - 108
     - 112
     - 208
   * - TRELLIS_IO
     - 165
     - 165
     - 365 pads, 259 bonded
   * - EHXPLLL
     - 3
     - 3
     - 4

Estimated frequency after placement
-----------------------------------

The placer's estimates from run 3 (MHz). nextpnr derived the 150 MHz link
side clocks and the 300 MHz edge clocks through CLKDIVF and ECLKSYNCB.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Variant A
     - Variant B
   * - ``clk_core``
     - 90
     - 46.97
     - 49.15
   * - ``clk_sdram``
     - 133.33
     - 100.18
     - 82.29
   * - ``clk_tx``
     - 125
     - 81.05
     - 106.11
   * - ``rgmii_rxc[0..3]``
     - 125
     - 179.24, 117.14, 162.95, 177.84
     - 156.62, 142.55, 177.84, 163.43
   * - ``link.left.sclk``
     - 150
     - 183.69
     - 175.87
   * - ``link.sclk_right``
     - 150
     - 99.68
     - 95.49
   * - ``link_l_clk``, ``link_r_clk`` (edge clocks)
     - 300
     - 836.82, 661.81
     - 758.15, 933.71

Most units meet their out-of-context targets alone, and ``capsule_queue``
reaches 84 to 97 MHz (unit run records), so most of the loss is in the full
device: paths stretched across a
92%-full fabric and the routing detours that congestion forces. The link
right side clock and ``clk_tx`` drive logic near the right and lower edges
that the core crowds, and ``clk_core`` spans the whole die.

Excerpts
--------

Run 1, variant A, seed 1, when stopped::

    Info: Routing 342833 arcs.
    Info:     430000 |    99715     327588 |  393   607 |    104515|     200.37    2572.36|

Run 2, variant A, seed 1::

    Info:     iter=1 wires=1364687 overused=117778 overuse=139691 archfail=NA
    Info:     iter=10 wires=1531716 overused=32993 overuse=33483 archfail=NA
    Info:     iter=18 wires=1619845 overused=69056 overuse=70941 archfail=NA

Run 3, variant A::

    Info:         TRELLIS_COMB:   76984/  83640    92%
    Info: Max frequency for clock                   '$glbnet$clk_core': 46.97 MHz (FAIL at 90.00 MHz)

Pictures
--------

The pictures of run 3 were replaced by those of the release run in the
record of the second place and route. ``scripts/placement_png.py`` draws one
pixel block per tile coloured by the unit that holds most of its cells: MAC
orange, receive parser blue, connection state green, capsule queue magenta,
frame router violet, link receiver yellow, PDU builder red, scheduler light
blue, SDRAM controller brown, register bus light grey, clocks white.

Cause and next steps
--------------------

The design is about 45% above its LUT target, which leaves the router no
room. The fixes, in order: bring ``conn_state``, ``tx_scheduler``,
``capsule_queue``, ``link_rx`` and ``sdram_ctrl`` to their budgets (known
issues in the README), then apply the floorplan regions of the floorplan
document, then route again on four seeds with ``make flow-pnr-A`` and
``make flow-pnr-B``. Not run: hold analysis, the crossing check, and seeds 3
and 4.
