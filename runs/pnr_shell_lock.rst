Shell netlist and shell site lock
=================================

These runs used commit ``82fa1c5`` with the shell split of this record on
top of it: ``plasencia_top`` instantiating ``plasencia_shell`` and
``plasencia_core``, the parameter-free ``sdram_ctrl`` and ``reg_bus``, and
the flow of ``mk/flow.mk`` that synthesizes the shell once. The units of the
core and of ``link_rx`` are those of ``82fa1c5``. Tools were Yosys 0.69 with
read_slang and nextpnr-ecp5 0.11.1, ``--placer static``, the project LPF.

Synthesis
---------

``make flow-synth-A flow-synth-B`` synthesized the shell once (22,865 cells,
100 s) and each variant's top level and core with the shell as a black box
(about 6 minutes each, side by side), then merged them.
``make flow-netlist-check`` found the shell module of both merged netlists
identical::

    shell_lock: 22865 and 22865 shell cells in the netlists, 0 differences

.. list-table:: Synthesis, LUT equivalents (LUT4 + 2 CCU2C + 2 DPR16X4)
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - EBR
     - LUT equivalents
   * - shell
     - 10,366
     - 998
     - 81
     - 11,094
     - 24
     - 12,524
   * - A, core and top
     - 32,609
     - 2,639
     - 440
     - 28,759
     - 90
     - 38,767
   * - A, total
     - 42,975
     - 3,637
     - 521
     - 39,853
     - 114
     - 51,291
   * - B, total
     - 43,119
     - 3,665
     - 545
     - 39,933
     - 138
     - 51,539
   * - A, flattened as before
     - 42,853
     - 3,648
     - 520
     - 39,815
     - 114
     - 51,189

The boundary costs 102 LUT equivalents in variant A (0.2%), because
constants of the core (the ring mapping, the identification and the window
default) no longer reach the shell's logic, and unused shell outputs are
kept.

Lock placement
--------------

Variant A was placed with ``--placer static --seed 1 --no-route`` and
``FLOORPLAN_RIGHT_LINK=1``, which held 1,531 logic cells of the right link
side in x 110 to 124, y 44 to 80. Strict legalization of all 65,566 logic
cells ran in the usual few minutes, and the whole placement took about
22 minutes. ``scripts/shell_lock.py write`` wrote 25,101 shell cells to the
lock. nextpnr's estimate after this placement was 190.2 MHz for the right
SCLK and 88.3 MHz for the left SCLK (estimates only, no routing).

Locked runs
-----------

Seed 1 of both variants then ran with the lock (``make flow-pnr-A``'s seed
rule, ``SEEDS=1``). The hook bound 25,089 shell cells in each variant, with
no cell missing from the lock, of another type or refused. The other 12
cells of the lock were already placed by the LPF and the packer when the
hook ran.

The first two runs placed both variants in about 12 minutes and then
stopped at the start of routing::

    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: bel != BelId() (/.in/nextpnr/ecp5/arch.cc:282)

A rerun with a listing hook before routing showed three core flip-flops
without a site in each variant, all in ``core.ports[2].builder``::

    diag: 3 cells without a site
    diag: core.ports[2].builder.spill_TRELLIS_FF_Q_68 TRELLIS_FF

The static placer reported nothing about them. Each takes its data from a
core LUT (``spill_TRELLIS_FF_Q_7_DI_LUT4_Z``), so it must sit in that LUT's
slice half. Putting them on the first free flip-flop site let the router
start, but it then failed on their data nets (``Failed to find a route for
arc 8 of net payload_word[6]`` in A). ``flow/place_leftovers.py`` now puts
such a flip-flop beside its LUT, or moves both to the nearest free slice
half.

That version of the hook found the site beside the LUT illegal in both
variants and moved the LUT and the flip-flop together. The LUT was a locked
shell cell (``shell.payload_word_LUT4_Z_4`` in A), so the lock was broken
for three shell LUTs a variant::

    place_leftovers: core.ports[2].builder.spill_TRELLIS_FF_Q_7 placed with its LUT shell.payload_word_LUT4_Z_4 at X60/Y79/SLICEC

Variant B then failed routing on a shell net (``Failed to find a route for
arc 2 of net shell.sdram.engine.funnel_out[12]``). The committed hook never
moves a locked cell. It moves unlocked flip-flops out of the LUT's slice
and stops the run when that is not enough. A trial of variant B with it,
stopped before routing, ended with::

    RuntimeError: place_leftovers: no legal site beside shell.payload_word_LUT4_Z_4 for core.ports[2].builder.spill_TRELLIS_FF_Q_7

so a locked shell cell holds the slice that the core flip-flop needs. The
cause is the boundary itself: ``payload_word`` leaves ``link_rx`` from a
LUT, and the packer ties the core's capture flip-flop to that LUT's slice
half. The fix is to register every shell output that a core flip-flop
takes directly, or to lock these flip-flops with the shell. Neither was
made in the time of this run.

Variant A, with the three shell LUTs moved, was still routing when it was
stopped to end this run: router1 had 88,467 arcs left after 1,305 s, with
batches of 1,000 arcs taking up to 210 s, so no Fmax of a locked design is
available. The lock placement itself was not routed.

What was not run
----------------

No locked design routed, so ``make flow-shell-check`` has not
compared two routed designs. Seeds 2 to 4, the crossing check of the routed
designs and hold remain as in ``pnr_second.rst``.

Slice partners and data pins
----------------------------

These runs used a copy of commit ``82fa1c5`` with the working tree of the
same session, in which ``link_rx`` registers its outputs to the core. Tools
and options were as above. ``make flow-synth-A flow-synth-B`` gave 53,058
and 53,440 LUT equivalents (114 and 138 EBR), and the merged netlists hold
23,250 shell cells each.

``scripts/shell_lock.py boundary`` found 45 shell output bits driven by a
LUT in both variants (``settings``, ``tx_ready``, ``retain_ready``,
``fetch_ready``, ``sdram_ready``, ``link_up`` and the ``return_*`` bits),
and one core flip-flop on the ``DI`` pin of such a LUT::

    shell_lock: slice partner: shell.sdram_ready_LUT4_Z (sdram_ready[0]) drives core.ports[3].scheduler.ring_held_TRELLIS_FF_Q
    shell_lock: 45 shell output bits driven by a LUT, 1 slice partners

``payload_word`` is no longer among them. No shell flip-flop takes ``DI``
from a core LUT.

The three unplaced flip-flops of the first runs had one cause. The packer
joins a LUT and the flip-flop on its ``DI`` pin into one placement group
with the LUT as root. The lock bound the root alone, and the static placer
then skipped the group and left the flip-flop without a site. A design of
45 cells (``tests/cases/flow/slice_partner.sv``) shows the same thing. The
hook ``flow/floorplan.py`` now binds such a core cell (the slice partner)
on the slice half of its locked shell cell, and ``flow/place_leftovers.py``
no longer places anything but stops the run on any unplaced cell.

The failure of variant B on ``shell.sdram.engine.funnel_out[12]`` in the
first runs, and on ``shell.sdram.retention[1].fifo.wr_pointer_after[6]``
in the first run of this record, has a second cause. Where a LUT feeds two
flip-flops, the packer gives ``DI`` to one and ``M`` to the other, and in
variant B it chose the other flip-flop than in variant A::

    A:  arc 0 shell.sdram.retention[1].fifo.wr_pointer_TRELLIS_FF_Q_6 TRELLIS_FF DI
        arc 1 shell.sdram.retention[1].fifo.wr_published_next_CCU2C_S1_2_B0_TRELLIS_FF_Q TRELLIS_FF M
    B:  arc 0 shell.sdram.retention[1].fifo.wr_pointer_TRELLIS_FF_Q_6 TRELLIS_FF M
        arc 1 shell.sdram.retention[1].fifo.wr_published_next_CCU2C_S1_2_B0_TRELLIS_FF_Q TRELLIS_FF DI

The lock puts ``wr_published_next`` two tiles from its LUT, where no route
reaches ``DI``. The hook now moves such a flip-flop's data from ``DI`` to
``M`` and sets ``SD`` to 0. Variant B needed this for five flip-flops of
the SDRAM retention and return FIFOs, and variant A for none::

    floorplan: 25448 shell cells bound from .../shell.lock, 0 groups not in it or of another type, 0 refused (site taken or slice illegal)
    floorplan: slice partner $PACKER_GND at X14/Y64/SLICEB.K1
    floorplan: slice partner core.ports[3].scheduler.ring_held_TRELLIS_FF_Q at X59/Y11/SLICEA.FF0
    floorplan: 5 flip-flops moved from DI to M

In variant B the packer also ties ``shell.clocks.tx_sync.chain_TRELLIS_FF_Q``
to the constant driver through ``DI``, so the hook binds ``$PACKER_GND``
beside it. In variant A that flip-flop has no ``DI`` connection.

``make flow-partner-test`` covers both steps. With the call of the
partner binding removed from the hook, the run with the lock stopped with
``place_leftovers: 1 cells were not placed, first ready_seen_TRELLIS_FF_Q``.
With the move to ``M`` removed, the run with a flip-flop locked one slice
away from its LUT failed as variant B did (``Failed to find a route for
arc 0 of net shell.parity_TRELLIS_FF_Q_DI``). Both plants were removed.

Lock placement and locked runs
------------------------------

The lock placement held 1,681 right link cells in their rectangle and took
about 20 minutes. ``scripts/shell_lock.py write`` wrote 25,460 shell cells,
and each locked run bound 25,448 of them (the other 12 are placed by the LPF
and the packer before the hook runs). nextpnr's estimates for the shell
clocks after placement were the same in the lock placement and in both
locked runs, because every shell path is fixed. The lock therefore carries
the estimates of the left SCLK, ``clk_tx`` and ``clk_sdram`` below their
targets into every run, and these are not improved by the core placement:

.. list-table:: Estimates after placement (MHz), no routing
   :header-rows: 1

   * - Clock
     - Target
     - Lock placement
     - Locked A
     - Locked B
   * - right SCLK
     - 150
     - 194.8
     - 194.8
     - 194.8
   * - left SCLK
     - 150
     - 92.2
     - 92.2
     - 92.2
   * - ``clk_tx``
     - 125
     - 88.1
     - 88.1
     - 88.1
   * - ``clk_sdram``
     - 133
     - 93.2
     - 93.2
     - 93.2
   * - ``clk_core``
     - 90
     - 53.4
     - 57.2
     - 54.1

Every cell placed in both variants (``place_leftovers: 0 cells without a
site after placement``), and routing started on 262,611 arcs in A and
265,271 in B. Neither converged in the time of this run:

.. list-table:: router1, arcs left
   :header-rows: 1

   * - Run
     - Arcs left
     - Router time
     - Last batch of 1,000 arcs
   * - free A (``pnr_second.rst``)
     - 0
     - 2,032 s
     -
   * - locked A, first runs
     - 88,467
     - 1,305 s
     - 210 s
   * - free B (``pnr_second.rst``)
     - 0
     - 2,522 s
     -
   * - locked A, this run
     - 25,055
     - 3,128 s
     - 136 s
   * - locked B, this run
     - 52,103
     - 1,786 s
     - 108 s

Locked A fell to 24,712 arcs after 2,521 s and then rose again to 25,055
after 3,128 s, with batches of 43 to 136 s, so router1 was no longer
making progress. Locked B was still falling slowly (59,433 arcs after
1,194 s, 52,103 after 1,786 s). Both runs were stopped to end this run, and no Fmax, shell
compare of routed designs or hold figure was obtained.

Congestion
----------

The cell density of the locked placement is even. In windows of 8 by 8
tiles no window of the lock placement or of locked A uses more than 82% of
its LUTs. A second attempt routed locked A (same
seed and placement) with router2 and ``--router2-heatmap``. Its overuse fell
from 82,930 wires in the first iteration to 6,178 in the twelfth and then
rose again (7,227 in the eighteenth), when it was stopped. The overused
wires were in the lower left quarter (x 16 to 47, y 72 to 93) and around
x 40 to 47, y 16 to 23. 3,382 of the 3,770 LUTs in the lower left area
belong to the PDU builders of ports 0, 1 and 2 (1,446, 1,072 and 864), and
the same area holds 3,500 LUTs of the port logic in the lock placement itself, so the
congestion follows the placement of the builders' digest logic and not the
shell sites. The nets with the most overused wires were ``rst_core`` (50),
``$PACKER_GND_NET`` (33) and builder and parser nets of ports 0 and 3.

A diagnostic that bound every cell of the lock placement and routed it
without placing (``--no-place``) made no progress in 730 s: 262,750 of
262,774 arcs were left, and 985 of every 1,000 routed arcs ripped up
another. That route skips the placer's last steps, so it is not taken as
the lock placement's routability.

What the lock runs left unchecked
---------------------------------

No locked design routed, so ``make flow-shell-check`` has still not
compared two routed designs, and no locked Fmax is known. The lock
placement itself was not routed through the normal flow. Seeds 2 to 4, the
crossing check of the routed designs and hold remain as in
``pnr_second.rst``. The move of a flip-flop's data from ``DI`` to ``M``
was checked by routing only, and the bitstream of such a design was not
compared with the netlist.
