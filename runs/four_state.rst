Four-state run on the synthesized netlist
=========================================

``test_no_unknown_after_reset`` holds ``reset_n`` low for 1 us, waits 30 us
for the PLLs to lock and every domain to leave reset, and then samples the
control outputs every 97 ns for 38.8 us. It fails on any unknown bit, and on
a released line except ``mdio`` and ``qspi_io``, which have pull-ups on the
board. Icarus 13 rejects the named struct assignment patterns and the
unpacked array parameters of the RTL, so the run uses the netlist of variant
A instead (``make top-icarus``, which now depends on ``flow-synth-A``), with
the cell models of ``sim/ecp5``.

In the netlist every flip-flop starts at its ``REGSET`` value, as the device
does after configuration, so the plain run cannot find a register that only
configuration sets. Unknown values can still come from the testbench, from
released pads, from undriven nets and from memories. Synthesis writes the
contents of the LUT RAMs as unknown (``INITVAL`` of ``64'hxxxxxxxxxxxxxxxx``),
so these start unknown under Icarus, as in the RTL, while the block RAMs
start at zero. With ``TOP_FF_UNKNOWN=1`` the runner defines
``ECP5_FF_UNKNOWN`` and every flip-flop starts unknown.

The run was made on a copy of commit ``82fa1c5``, and repeated on a second
copy whose ``ODDRX1F`` model takes an unknown value instead of ``D0``, to see
the test fail (``--no-known``, because the test is listed as a known miss):

.. code-block:: sh

   python3 tests/top/run_top.py --suite icarus --variant A --netlist
   python3 tests/top/run_top.py --suite icarus --variant A --netlist --no-known
   TOP_FF_UNKNOWN=1 python3 tests/top/run_top.py --suite icarus --variant A --netlist --no-known

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - netlist of variant A, flip-flops at ``REGSET``
     - pass, 69.8 us simulated
     - build 51 s, run 727 s
   * - the same with a planted fault (the ``ODDRX1F`` model drives an
       unknown first bit)
     - fails, with ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``,
       ``sdram_cke`` and the other outputs driven through ``ODDRX1F``
       unknown at 31,000 ns
     - run 897 s
   * - netlist of variant A, every flip-flop unknown at start
       (``TOP_FF_UNKNOWN=1``)
     - pass, 69.8 us simulated
     - build 80 s, run 699 s

With every flip-flop unknown the test still passes, so each control output
is set by a reset within the first 30 us and none depends on the value that
configuration leaves.

While the LUT4 model was a generate loop of 14 scopes a cell, the Icarus
build of the netlist was stopped after 27 minutes without finishing. With
the select tree written as three vector selects it builds in 51 s.

Not run
-------

The run on the netlist of variant B was not made. The test is not in CI. It takes
about 13 minutes after synthesis, and a CI stage that started its own
synthesis of variant A beside ``flow-pack-A`` would write the same netlist
file at the same time, so it stays the full-size target ``top-icarus``.

The test was listed as a known miss for the RTL, so the runner reports the
pass as an unexpected pass and exits with an error until the entry is taken
out of ``tests/top/known_misses.txt``.
