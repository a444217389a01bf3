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
