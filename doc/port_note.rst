Port note on sky130hd and IHP SG13G2
====================================

The block ``tnr_top`` is built from one RTL source on both kits, with
``SEGMENTS`` = 32. Only the kit wrappers differ: the SRAMs, the clock gate and
the synchronizer cell. On sky130hd the block is laid out and handed over. On
IHP SG13G2 it is synthesized as the reference netlist and not laid out.

The cycle latency is identical by design. Both SRAM wrappers return read data
in their capture register at edge n+1 for an access at edge n, so the pipeline
and K = 14 are the same on both kits. On the RTL, the testbench measured one
input line plus 14 cycles on every pair of its ten runs (``make test`` at
commit a5b2a82). On the sustained workload the IHP reference netlist and the
final sky130 netlist of r7 give identical pixel output and write-back streams
(18,432 pairs and 18,432 beats) at one line plus 14 cycles on both
(``make compare-kits``).

How the figures were made
-------------------------

``make ihp-timing`` runs ``scripts/ihp_timing.tcl`` on each kit's
``1_synth.odb``. Clocks are ideal and no wire parasitics are read, so each net
carries only its pin loads. Each kit is timed with its own constraints as
they stand: ``ihp/tnr_ihp.sdc`` on IHP and ``constraints/tnr_func.sdc`` on
sky130. The sky130 SDC adds 5% derates, a 10% derate on the SRAMs, port
drivers and loads, none of which the IHP SDC has, so the sky130 slack is the
more pessimistic of the two. Cell area is the sum of the cell outlines.

Both netlists were synthesized from the RTL of commit affe801 in run v1
(``runs/views.rst``).

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - IHP SG13G2, synthesis
     - sky130hd, synthesis
     - sky130hd, layout
   * - standard cells
     - 34,997
     - 42,399
     - 59,706 (placed, without fill, decap and taps)
   * - standard cells without buffers
     - 32,888
     - 40,586
     - not counted
   * - standard-cell area (um2)
     - 620,652
     - 317,224
     - 473,714
   * - macros
     - 8
     - 8
     - 8
   * - macro area (um2)
     - 1,096,434
     - 2,088,656
     - 2,088,656

The sky130 layout column comes from the whole sign-off run of r7
(``runs/r7_first_pass.rst``), after clock tree, hold repair, antenna diodes and
the ECO.

- An SG13G2 cell is about twice the area of the sky130hd cell of the same
  function (``nand2_1`` 7.26 against 3.75 um2, a flip-flop with reset 49.0
  against 25.0 um2), which accounts for the cell area.
- The cell counts differ because the two syntheses map differently. The
  sky130 flow maps with ``-noabc`` and no adder map, and IHP uses the
  platform's ABC area script.
- The IHP two-port macros take about half the area of the sky130 1RW+1R
  macros (150,650 against 284,540 um2 for 512x32, and 96,267 against 190,713
  um2 for 256x32).

Timing
------

Worst slack in ns for the core clock ``clk`` at 13.333 ns. The slow corner
is ss_100C_1v60 on sky130 and slow_1p08V_125C on IHP. The fast corner is
ff_n40C_1v95 on sky130 and fast_1p32V_m40C (macros fast_1p32V_m55C) on IHP.

.. list-table::
   :header-rows: 1

   * - check
     - IHP SG13G2, synthesis
     - sky130hd, synthesis
     - sky130hd, layout
   * - setup, slow corner
     - 4.411
     - 3.886
     - -2.215
   * - setup, fast corner
     - 5.123
     - 5.129
     - 3.296
   * - hold, slow corner
     - -0.781
     - 0.034
     - 0.057
   * - hold, fast corner
     - -0.318
     - -0.029
     - -0.034
   * - setup into the SRAMs, slow corner
     - 11.564
     - 11.503 (estimate)
     - not split out
   * - setup from the SRAMs, slow corner
     - 6.172
     - 5.587 (estimate)
     - not split out
   * - hold into the SRAMs, fast corner
     - -0.318
     - 0.184 (estimate)
     - not split out

The sky130 SRAMs have a typical Liberty view only, so every sky130 figure on a
path through a macro is an estimate. The IHP macros have slow and fast views.

- The SRAM read binds the paths out of the macros. On sky130 the data leave
  the macro after the falling edge and have half a period to the capture
  register, while on IHP the read has the full period. Both leave over 5 ns
  at the slow corner before wires.
- The hold misses at synthesis are all at the IHP macro inputs, whose hold
  requirement is larger than a register's. Hold is not repaired at
  synthesis, so these figures show where the repair will fall, not a
  failure. The reference netlist is not laid out, so it is never repaired.
- The reset nets carry no buffer tree at synthesis. Their recovery checks and
  the bounded crossings on sky130 are therefore left out here, because at
  this stage they measure only the fanout of the reset synchronizers.

Layout timing
-------------

The layout column is timed with extracted parasitics at ss_100C_1v60 and
ff_n40C_1v95 and is not signed off: setup at the slow corner misses on the
``wb_tready`` paths into the output FIFO's clock gates, and one hold endpoint
misses at the fast corner (``signoff/pending``). Sign-off does not report the
paths into and out of the SRAMs apart.
