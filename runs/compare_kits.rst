Kit comparison on the sustained workload
========================================

The sky130 block must give the same pixel output and write-back stream as the
IHP SG13G2 reference netlist, bit for bit and at the same latency.
``scripts/compare_kits.sh`` checks this on the testbench's sustained workload
(``+test=workload``). It runs the workload once on each netlist and records
every output pair (``pix_out_valid``) and every accepted write-back beat
(``wb_tvalid`` and ``wb_tready``) with the rising ``clk`` edge that takes it,
counted from time 0. Each record ends with the latency that the testbench
measured for every pair and with the totals. The script passes only when both
testbench runs pass, every recorded pair was timed at one latency, and the two
records are identical line for line. Otherwise it prints ``COMPARE-KITS FAIL``
with the first differing line and exits with 1.

We compare the records directly rather than relying on each testbench run
alone, so that a kit difference shows as one line of data, markers and edge.

Simulation
----------

Both netlists run in Verilator 5.046 (``--binary --timing``, built with 3
threads) under ``tests/kits/tnr_kits_tb.sv``. That wrapper instantiates the
testbench as it stands and samples its port signals at each rising edge, so
the testbench gains no file output. The models are functional and have zero
delay:

- Standard cells are written by Yosys ``read_liberty`` at run time from the
  typical Liberty of each kit (``sky130_fd_sc_hd__tt_025C_1v80`` and
  ``sg13g2_stdcell_typ_1p20V_25C``).
- The clock gates (``sky130_fd_sc_hd__sdlclkp``, ``sg13g2_slgcp_1``) come from
  ``tests/kits``, since the Liberty gives them as a state table only.
- The SRAMs use the kits' own models. The OpenRAM model reads at the falling
  edge, drives ``dout0`` 3 ns later and makes it unknown 1 ns after the next
  rising edge. It runs as a run-time copy with ``VERBOSE`` set to 0, which
  must differ from the kit file in that line alone. The IHP model (with
  ``FUNCTIONAL`` defined) reads at the rising edge.
- Tap and fill instances without connections are left out of the run-time
  netlist copy.

Registers and memories start from random values with a fixed seed
(``+verilator+rand+reset+2 +verilator+seed+5``), so only the reset can bring
the two netlists to one state. Nothing is recorded before ``rst_n`` is first
seen low. The testbench holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0.

Netlists
--------

The final sky130 netlist (``6_final.v``) does not exist yet, because the
block has not been routed. None of the sky130 netlists below is the final
one. They are the synthesis and placement of run r4 (RTL 89faf89) and the
stock clock tree of probe g2 on that placement, the last two written by
OpenROAD ``write_verilog`` from copies of ``3_place.odb`` and ``4_cts.odb``.
The placed and clock-tree netlists carry the scan flip-flops, the stitched
chains and the lockup latch.

The IHP netlist was synthesized afresh by ``make ihp-netlist`` at commit
3662fa2 (RTL of affe801, 2 threads, about 2 minutes) into a folder of its own.
Its RTL differs from r4's only by the rewrite of affe801, which keeps the
logic.

.. list-table::
   :header-rows: 1

   * - netlist
     - kit
     - source
     - instances (without taps)
   * - synth
     - sky130hd
     - r4 ``1_2_yosys.v``
     - 42,396
   * - place
     - sky130hd
     - r4 ``3_place.odb``
     - 44,133
   * - cts
     - sky130hd
     - g2 ``4_cts.odb``
     - 47,559
   * - IHP
     - SG13G2
     - ``1_2_yosys.v`` at 3662fa2
     - 35,005

Results
-------

The runs used the script of commit 39bdbd2, one at a time with 3 threads.

.. list-table::
   :header-rows: 1

   * - sky130 netlist
     - IHP netlist
     - verdict
     - pairs
     - beats
     - latency sky130 / IHP
     - build sky130 / IHP (s)
     - run sky130 / IHP (s)
     - wall (s)
   * - synth
     - IHP
     - PASS
     - 18,432
     - 18,432
     - 14 / 14
     - 96 / 86
     - 1 / 0
     - 184
   * - place
     - IHP
     - PASS
     - 18,432
     - 18,432
     - 14 / 14
     - 98 / 93
     - 1 / 1
     - 194
   * - cts
     - IHP
     - PASS
     - 18,432
     - 18,432
     - 14 / 14
     - 107 / 93
     - 1 / 1
     - 203
   * - place
     - IHP, bit 3 inverted
     - FAIL
     -
     -
     -
     - 99 / 89
     - 1 / 1
     - 190

Each passing run printed::

    COMPARE-KITS PASS 18432 pixel pairs and 18432 write-back beats identical, latency one line plus 14 cycles on sky130 and 14 on IHP

and each testbench run in it ended with::

    FIGURE latency_extra_cycles 14
    FIGURE pixels_per_cycle 2.00
    FIGURE line_pixels 2048
    BENCH PASS

Each record holds 36,866 lines: the pairs and beats from edge 2012 to edge
24610, the line ``latency 14 14 over 18432 pairs`` and the totals. The
latency is one input line plus 14 cycles on both kits, so the full-cycle IHP
read and the sky130 read after the falling edge reach the wrapper's capture
register at the same edge, as the wrappers intend.

Check on a bad input
--------------------

We made a copy of the IHP netlist with bit 3 of ``pix_out_data`` inverted at
the D pin of its output register::

    sed '/\\pix_out_data\[3\]\$_DFF_PN0_/,/);/s/\.D(\(.*\)),/.D(~\1),/' 1_2_yosys.v > ihp_pix3_inverted.v

It changes one line (``.D(_0035_),`` to ``.D(~_0035_),``). Against the placed
sky130 netlist the script failed with exit code 1::

    also: ihp bench: MISMATCH at 26814.674 ns: output pair 0 at edge 1149: data 59a0024498 sof/eol/eof 100, expected 59a0024490 100
    COMPARE-KITS FAIL record line 1: sky130 'pix 2012 59a0024490 100' ihp 'pix 2012 59a0024498 100'

The IHP testbench run ended with ``BENCH FAIL`` (22,815 mismatches). A netlist
path that does not exist fails before any build::

    COMPARE-KITS FAIL missing or empty build/compare-kits/nothing.v

Not covered
-----------

- The final sky130 netlist has not been compared. The comparison must be
  repeated on ``6_final.v`` once the block is routed.
- The models are two-state and have no cell delays, so the runs say nothing
  about timing or unknown values. The SRAM read times are those of the
  models, and the sky130 figures rest on a typical-only macro view.
- Only the workload run is compared. The other testbench runs (raster
  errors, reference faults, stalls, resets) were not run on the netlists
  here.
- The wrapper reads the testbench variables ``lat_min``, ``lat_max`` and
  ``lat_count``. If they are renamed, the build stops and the script fails.
