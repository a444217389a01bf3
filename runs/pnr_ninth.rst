Ninth place and route: release run after the core clock cuts
=============================================================

This run placed and routed commit ``6f49412``, which adds to the RTL of
``runs/pnr_eighth.rst`` the request offer of ``conn_state``, the two-half
key compare of the parser and the builder's kept spare flag
(``runs/ooc_release_cuts.rst``). In a clean clone with an empty build
folder, ``make -k -j8 flow-pnr-A PNR_LIMIT=120m SEEDS="1 2 3 4 5 6 7 8"``
placed variant A freely, each link side held at its edge. Seed 6 met every
clock with the highest ``clk_core`` and became the committed seed of A, and
``make -k -j8 flow-pnr-B COMMITTED_SEED_A=6 PNR_LIMIT=120m SEEDS="1 2 3 4
5 6 7 8"`` then wrote the shell lock from its routed design and placed every
seed of B with it, while seed 8 of A was still placing. nextpnr-ecp5 0.11.1
ran with ``--placer static`` and router1, beside top-level simulations on
the machine (load 12 to 23 on 15 cores).

Synthesis
---------

53,115 LUT equivalents in A and 53,393 in B (LUT4 44,495 and 44,699, FF
46,103 and 46,183), 116 and 140 EBR, 53 more and 85 fewer than at
``6b886b8``.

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
     - slowest RXC (125)
     - Every clock and hold
   * - A 1
     - 85.8
     - 128.4
     - 165.5
     - 227.8
     - 233.8
     - 160.3
     - no
   * - A 2
     - 88.0
     - 143.4
     - 139.4
     - 253.4
     - 246.2
     - 157.9
     - no
   * - A 3
     - 91.5
     - 132.4
     - 136.4
     - 234.5
     - 266.1
     - 162.3
     - yes
   * - A 4
     - 84.6
     - 133.2
     - 144.2
     - 226.3
     - 252.8
     - 116.1
     - no
   * - A 5
     - 87.8
     - 133.0
     - 152.9
     - 214.0
     - 246.2
     - 156.3
     - no
   * - A 6 (committed)
     - 91.7
     - 134.1
     - 165.8
     - 248.4
     - 245.9
     - 150.4
     - yes
   * - A 7
     - 91.2
     - 139.8
     - 151.5
     - 233.8
     - 251.1
     - 155.6
     - yes
   * - A 8
     - not placed
     -
     -
     -
     -
     -
     - no
   * - B 1, locked
     - 86.7
     - 138.9
     - 160.7
     - 248.4
     - 245.9
     - 150.4
     - no
   * - B 2, locked
     - 96.6
     - 125.7
     - 156.1
     - 246.2
     - 243.6
     - 151.2
     - yes
   * - B 3, locked
     - 83.1
     - 132.5
     - 156.1
     - 246.2
     - 245.9
     - 151.3
     - no
   * - B 4, locked
     - 87.8
     - 134.1
     - 156.7
     - 245.0
     - 242.4
     - 150.4
     - no
   * - B 5, locked (committed)
     - 94.2
     - 137.1
     - 154.9
     - 246.2
     - 242.4
     - 150.9
     - yes
   * - B 6, locked
     - 92.9
     - 138.1
     - 160.7
     - 246.2
     - 242.3
     - 150.8
     - yes
   * - B 7, locked
     - 80.0
     - 135.4
     - 156.1
     - 246.2
     - 245.9
     - 150.4
     - no
   * - B 8, locked
     - 83.5
     - 137.7
     - 156.1
     - 248.8
     - 245.9
     - 150.5
     - no

Both variants meet the release check. ``scripts/pnr_summary.py`` reported
"variant A: timing met on seed6 and seed3, seed7" and "variant B: timing
met on seed5 and seed6", each with no hold violation. B seed 2 met every
clock as well ("variant B: timing met on seed2 and seed5, seed6" in the
summary of ``make flow-pnr-B``), but its ``clk_tx`` margin is 0.5 %, so seed
5 became the committed seed of B. ``scripts/shell_lock.py compare`` of A
seed 6 and B seed 5 found 27,457 shell cells on the same site, and the same
for B seed 2. The crossing check passed every routed seed of both variants
(1,371 crossing arcs, no failure), and ecppack packed every routed seed.
Every seed of B and seeds 1 to 7 of A routed (router1 1,237 to 2,904 s).
Seed 8 of A was stopped by the limit in the static placer's strict
legalisation, so ``make flow-pnr-A`` with eight seeds failed on it. In the
eighth run, one seed of A of six and two of B of six met every clock; here
three of seven routed seeds of A and three of eight of B did.

The paths cut in ``runs/ooc_release_cuts.rst`` were the worst path of no A
seed. The worst ``clk_core`` paths are now spread over other units, still
mostly routing::

   A 1 core.ports[2].scheduler.slot_error -> job_next              1.40 ns logic, 10.25 ns routing
   A 4 core.ports[0].connections.s -> half (enable)                2.02 ns logic,  9.80 ns routing
   A 5 core.ports[0].builder.payload_valid -> pending (enable)     2.19 ns logic,  9.20 ns routing
   B 3 core.ports[0].scheduler.retain_owed -> sdram retention FIFO 1.78 ns logic, 10.24 ns routing
   B 7 core.ports[2].parser.probe_found -> probe_found (reset)     1.40 ns logic, 11.10 ns routing

A seed 4 also missed ``rgmii_rxc[1]`` (116.1 MHz), because one receive
byte register was placed at (82,9), 80 tiles from its receiver.

``placement_A.png`` shows A seed 6 and ``placement_B.png`` B seed 5, with
the two link side rectangles outlined.

Reruns during the checks
------------------------

The shell comparison was first started as ``make flow-shell-check
COMMITTED_SEED_A=6 COMMITTED_SEED_B=2`` without ``PNR_LIMIT=120m``. The
nextpnr command, with its time limit, is part of each seed's stamp, so make
placed A seed 6 and then B seed 2 again. The second run of A seed 6 gave
the same figures (``clk_core`` 91.72 MHz) and rewrote its files; the run
of B seed 2 was stopped, after it had overwritten that seed's
``pnr.log``. The figures of B seed 2 above come from the summary printed
by ``make flow-pnr-B`` before, and its routed design is the one of the run.
The summary of ``make flow-pnr-A`` read A seed 6 while it was being placed
again and reported it as not routed; the summary above was taken after.
The comparisons were then run with ``scripts/shell_lock.py compare``.

Other checks of this RTL
------------------------

``make netlist-smoke-A`` and ``netlist-smoke-B`` (``test_smoke`` on the
synthesized netlists) passed, and the cell check of commit ``d9e1037``
found every cell setting of both netlists in its check design. ``make
top-icarus`` passed (``test_no_unknown_after_reset``).

``make handoff-check-A`` failed as before. Every unit's input-to-output
paths are the ``rst`` gates of its readies and valids (1 LUT, 2 in
``mdio_master``), which the check does not yet allow, and two more:
``pdu_builder``'s ``txb_chain_block`` to ``txb_chain_next`` (2 LUTs) and
``reg_bus``'s ``window_default`` to ``config_out`` (1 LUT). The longest cross-unit chains are 10 LUT levels from
``conn_state``'s control FIFO into the scheduler's ``reset_valid`` (523
alike) and from the scheduler's ``check_words`` through ``retain_valid``
into the SDRAM controller's retention FIFO (11 alike), then 9 from
``link_up`` into ``capsule_queue``. ``make handoff-check-B`` found the same
paths and the same three longest chains (1,433 cross-unit arcs against
1,448 in A).

Not run: hold at a fast corner. Coverage is in ``runs/coverage.rst``.
