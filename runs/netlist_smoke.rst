Smoke test on the synthesized netlist
=====================================

The smoke test of the top-level testbench runs on the netlist that
``flow-synth-A`` and ``flow-synth-B`` write (``build/flow/<V>/synth.json``).
``run_top.py --netlist`` reads the JSON into Yosys, renames the top module to
``plasencia_netlist`` and writes it with ``write_verilog -noattr``. A wrapper
``netlist_top``, written into the build folder beside it, takes the
``CONNECTIONS_PER_PORT`` parameter of ``tb_top`` and stops the run if it does
not match the variant of the netlist. The testbench is unchanged and sees the
wrapper through ``TB_DUT``. The cells of the netlist are simulated with the
models of ``sim/ecp5``.

The runs were made on a copy of commit ``82fa1c5`` with the models and the
runner of this change, synthesized in the copy with the commands of
``mk/flow.mk`` (variant A: 42,832 LUT4, 3,633 CCU2C, 39,814 TRELLIS_FF,
520 TRELLIS_DPR16X4, 114 DP16KD). The commands were:

.. code-block:: sh

   make flow-synth-A flow-synth-B
   TOP_JOBS=1 python3 tests/top/run_top.py --suite ci --tests test_smoke --variant A --netlist --jobs 1
   TOP_JOBS=1 python3 tests/top/run_top.py --suite ci --tests test_smoke --variant B --netlist --jobs 1
   python3 tests/cases/netlist/check_cells.py --build build/netlist/cells --simulator icarus \
     --simulator verilator --plants --jobs 1 --design build/top/verilator_A_netlist/netlist.v \
     --design build/top/verilator_B_netlist/netlist.v

Cell models
-----------

Each model is written here from the behaviour of its cell as its parameters
define it. A setting
that synthesis never writes and that the model does not cover stops the
simulation with a message instead of being guessed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Modelled
     - Refused
   * - ``LUT4``
     - ``INIT`` indexed by ``{D, C, B, A}``, as a tree of selects so that an
       unknown input that the function ignores gives a known output
     -
   * - ``CCU2C``
     - each half propagates with its LUT4 and generates with the LUT2 of
       ``INIT[3:0]`` on A and B
     - ``INJECT1`` other than ``"NO"``
   * - ``TRELLIS_FF``
     - ``CLKMUX``, ``CEMUX`` (``CE``, ``INV``, ``1``, ``0``), ``LSRMUX``,
       ``SRMODE`` ``LSR_OVER_CE`` and ``ASYNC``, ``REGSET`` as the reset value
       and as the start value
     - ``LSRMODE`` ``PRLD``
   * - ``TRELLIS_DPR16X4``
     - write on the ``WCK`` edge, asynchronous read, ``INITVAL`` four bits a
       word
     -
   * - ``DP16KD``
     - widths 1 to 18 on each port and the 36-bit pseudo dual-port form,
       byte enables, ``WRITEMODE``, ``REGMODE``, ``RESETMODE``,
       ``CSDECODE``, ``CLKAMUX`` and ``CLKBMUX``, ``INITVAL`` as 16 words of
       18 bits in 20-bit slots
     - widths outside the list, width 36 on one port only
   * - ``PFUMX``, ``L6MUX21``
     - two-input selects
     -
   * - ``$_TBUF_``
     - the tristate that synthesis leaves for the pad
     -

Every flip-flop starts at its ``REGSET`` value, as configuration leaves it.
``ECP5_FF_UNKNOWN`` starts them unknown instead.

The models are checked by ``tests/cases/netlist/check_cells.py``. It
synthesizes ``tests/cases/netlist/cells_check.sv`` (adders, every flip-flop
form, LUT RAM, block RAM at every width, read modes, read resets, two write
ports, a 32-to-1 select) with ``synth_ecp5`` without ``-nowidelut``, so that
the wide select cells appear too, and simulates the RTL and the netlist side
by side for 10,000 random cycles, comparing every output each cycle. The
check fails if the netlist lacks one of the modelled cells, and with
``--design`` it also fails if a design netlist sets a cell parameter to a
value that the check netlist never uses.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``test_smoke``, variant A netlist, Verilator
     - pass, 646.9 us simulated
     - build 1,157 s, run 446 s
   * - ``test_smoke``, variant B netlist, Verilator
     - pass, 751.9 us simulated
     - build 1,142 s, run 543 s
   * - cell check, Icarus and Verilator, 9,997 cycles compared each
     - pass
     - 215 s with the plants, one job
   * - 20 planted model faults
     - 19 caught, one equivalent and passing as listed
     -
   * - settings of the variant A and B netlists against the check
     - fail, ``DP16KD`` ``WRITEMODE_B`` ``"NORMAL"`` is not in the check
     -

Verilator at ``-Os`` took about ten minutes for each of the 71 largest
generated files (29 of 183 objects in 14 minutes on two cores), so netlist
builds compile at ``-O0``, where the same files take about half a minute.
Both builds ran with one compiler job while another simulation shared the
machine, and the peak memory was 4.2 GB in each. An earlier run of variant A,
with the LUT4 and TRELLIS_FF models written as generate blocks of the same
function, also passed (260 s for the test). At RTL the smoke
test takes 29 s of wall time (the second top-level runs), so the netlist
runs about 9 to 15 times slower.

Weaknesses
----------

- The models are zero-delay, so the netlist run checks function, not timing.
- The order of the two halves of a 36-bit word in the pseudo dual-port
  form, the placement of the narrow widths in the 18-bit word and the
  ``INITVAL`` layout are those that Yosys assumes. The check confirms that
  the models agree with Yosys, not with the device.
- Two block RAMs of ``capsule_queue`` (``chain`` and ``lists``) set
  ``WRITEMODE_B`` to ``"NORMAL"``, which the check design does not produce,
  although it has a port that reads only while it does not write. The
  model's port B code for that mode is a copy of the port A code that the
  check covers, but it is not checked itself.
- Read-during-write on memories marked ``no_rw_check`` is undefined in the
  RTL and can differ between RTL and netlist runs.
- The asynchronous clear of a block RAM read port is exercised only through
  the synthesized form of an RTL read register with an asynchronous reset.
